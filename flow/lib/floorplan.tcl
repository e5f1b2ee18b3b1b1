source flow/lib/load.tcl

read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $sdc_file
check_constraints $report_dir/floorplan_check_setup.txt

# DIE SIZE
# The core holds the synthesized cells and the macros at the target utilization. Its corner sits
# on the site grid at least the core margin inside the die, and the die keeps the aspect ratio.
# A fixed outline, where the block has one, replaces the size derived from the utilization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach library [[ord::get_db] getLibs] {
    set site_object [$library findSite $site]
    if {$site_object ne "NULL"} break
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set linear [expr {2 * $margin_x + 2 * $die_aspect * $margin_y}]
set die_height [expr {($linear + sqrt($linear ** 2 - 4 * $die_aspect * (4 * $margin_x * $margin_y - $core_target))) / (2 * $die_aspect)}]
set core_width [expr {round(($die_aspect * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
if {[info exists die_outline]} {
    set core_width [expr {round(([lindex $die_outline 0] - 2 * $margin_x) / $site_width) * $site_width}]
    set core_height [expr {round(([lindex $die_outline 1] - 2 * $margin_y) / $row_height) * $row_height}]
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set fd [open $report_dir/floorplan_size.txt w]
puts $fd [format "cell area          %10.0f um2" $cell_area]
puts $fd [format "macro area         %10.0f um2" $macro_area]
puts $fd [format "core               %8.2f x %8.2f um" $core_width $core_height]
puts $fd [format "die                %8.2f x %8.2f um (aspect %.3f)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $fd [format "utilization        %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $fd

# TRACKS
# The layers' own pitches miss the cell pins, so every routing layer gets the cell grid of
# 0.48 um across and 0.42 um up. The core corner lies on both grids.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# SCAN FLOPS
# The grid comes after this step because scan_replace crashes on a database with a power grid.
# The flops are replaced ahead of the macros, so that the macro registers are placed at their final width.
# Every scan enable joins the scan_en port now, so that the enable tree is sized with the rest.
# The scan data pins stay open until the chains are stitched.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set plain 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $scan_flops $master_name]} {
        incr plain
    }
    if {$master_name in [dict values $scan_flops]} {
        set pin [$inst findITerm SCE]
        if {[$pin getNet] eq "NULL"} {
            $pin connect $scan_enable
        }
    }
}
if {$plain} {
    error "$plain flops were not replaced by scan flops"
}

# MACROS, BLOCKAGES AND PINS
source flow/$design/floorplan.tcl

write_stage $build_dir/2_1_floorplan.odb
