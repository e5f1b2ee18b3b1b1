source flow/lib/load.tcl
read_db $build_dir/2_1_floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pins_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Each Metal5 strap lies on a rail of its own net, so that the via stacks from the rails next
# to it keep their spacing. The first row's bottom rail is VSS, and the strap pitch holds an odd
# number of row pairs, so that the VSS strap half a pitch up also lands on a VSS rail.
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$row_site getHeight]) / [$block getDbUnitsPerMicron]}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
    -offset [expr {$row_height - $metal5_strap_width / 2}] -starts_with POWER
# A rail takes its stacks only where a TopMetal1 strap of its net crosses it, and a row segment
# between a macro's halo and the core's edge can be narrower than the pitch: in run R24's first
# floorplan a 26.9 um segment at the east edge had no VSS strap, and the grid check stopped the
# flow (PSM-0038, PSM-0069). The offset nearest a quarter pitch, in site steps, that puts a strap
# of each net at least a strap width inside every row segment is taken.
proc topmetal1_offset {block pitch width} {
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
    set x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend segments [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
    set segments [lsort -unique $segments]
    set candidates {}
    for {set index 0} {$index * $step < $pitch} {incr index} {
        set offset [expr {$index * $step}]
        lappend candidates [list [expr {abs($offset - $pitch / 4)}] $offset]
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        set offset [lindex $candidate 1]
        set fits 1
        foreach segment $segments {
            lassign $segment left right
            foreach shift {0.0 0.5} {
                set first [expr {$x0 + $offset + $shift * $pitch}]
                set centre [expr {$first + ceil(($left + $width - $first) / $pitch) * $pitch}]
                if {$centre > $right - $width} {
                    set fits 0
                    break
                }
            }
            if {!$fits} break
        }
        if {$fits} {
            puts [format "TopMetal1 strap offset %.2f um over %d row segments" $offset [llength $segments]]
            return $offset
        }
    }
    error "no TopMetal1 strap offset puts a strap of each net inside every row segment"
}
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
    -offset [topmetal1_offset $block $topmetal1_strap_pitch $topmetal1_strap_width]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
# A rail under a Metal5 strap of its own net cannot take a stack to TopMetal1, so it connects to
# the strap. The via is capped to a few cuts, because a stack along the whole strap blocks every
# vertical track on Metal2 to Metal4 there (run R14: 41,900 of 46,200 overflows lay on those rows).
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_rows 1 -max_columns 4

# MACRO GRID
# The SRAM supply pins are Metal4 bars across the rotated macros. The core grid's TopMetal1 straps
# pass over the macros at a pitch that crosses every bar, and reach the bars through via stacks.
define_pdn_grid -name macros -macro -cells $macro_masters -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {Metal4 TopMetal1}

pdngen

# RAILS UNDER A METAL5 STRAP
# pdngen gives a rail that runs under a Metal5 strap of its own net one capped stack for the
# whole overlap, so the rail, up to 2,100 um long, is fed at a single point. Sign-off run S04
# read 41.9 mV (3.49%) on such a rail against 2 mV on its neighbours. The capped stack is
# repeated under every TopMetal1 via on that strap, where the other rails get their stacks too,
# so each rail is fed every TopMetal1 pitch.
proc via_of {sbox} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
    }
    return $via
}

proc repeat_rail_stacks {block} {
    set added 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        foreach swire [$net getSWires] {
            set stacks {}
            set top_vias {}
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set name [[via_of $sbox] getName]
                if {[regexp {^via[1-4]_[2-5]_\d+_\d+_1_4_} $name]} {
                    lappend stacks $sbox
                } elseif {[string match via5_6_* $name]} {
                    lappend top_vias $sbox
                }
            }
            # Group the capped stack's cuts by their rail, then repeat them under every
            # TopMetal1 via that stands over the rail within the overlap.
            foreach sbox $stacks {
                set name [[via_of $sbox] getName]
                regexp {^via[1-4]_[2-5]_(\d+)_} $name -> overlap
                lassign [$sbox getViaXY] x0 y0
                set half [expr {$overlap / 2}]
                foreach top $top_vias {
                    lassign [$top getViaXY] x y
                    if {[$top yMin] > $y0 || [$top yMax] < $y0} continue
                    if {abs($x - $x0) > $half - 2000 || abs($x - $x0) < 5000} continue
                    odb::dbSBox_create $swire [via_of $sbox] $x $y0 [$sbox getWireShapeType]
                    incr added
                }
            }
        }
    }
    return $added
}
puts "rail stacks repeated under TopMetal1 vias: [repeat_rail_stacks $block] vias"

# SUPPLY CHECKS
# check_power_grid stops the flow on a supply pin that the grid does not reach.
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/power_grid_$net.txt
}

write_stage $build_dir/2_floorplan.odb
