# Clock-tree structure of an ECO database against its start: every clock net keeps its driver and
# its sinks, and every cell on the tree keeps its place and orientation. A clock buffer may change
# its size (specification, ECO), and nothing else may change. Prints one line per resized buffer
# and FAIL or PASS.
# Usage: START_DB=<start.odb> CHECK_DB=<eco.odb> openroad -no_init -exit scripts/check_frozen_tree.tcl

proc open_block {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return [[$db getChip] getBlock]
}

# Clock nets by name, each as {driver sinks}, where driver and sinks are INSTANCE/PIN names.
# Every cell that drives a clock net is recorded with its master, place and orientation; the
# registers at the sinks may be resized or moved by the ECO's data-path repair.
proc clock_structure {block cells_var} {
    upvar $cells_var cells
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                set driver $pin
                dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            } else {
                lappend sinks $pin
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver [$bterm getName]
            } else {
                lappend sinks [$bterm getName]
            }
        }
        dict set nets [$net getName] [list $driver [lsort $sinks]]
    }
    return $nets
}

set start_cells [dict create]
set check_cells [dict create]
set start_nets [clock_structure [open_block $::env(START_DB)] start_cells]
set check_nets [clock_structure [open_block $::env(CHECK_DB)] check_cells]
set failures 0
set resized 0

# NETS
foreach name [lsort [dict keys $start_nets]] {
    if {![dict exists $check_nets $name]} {
        puts "FAIL clock net $name is gone"
        incr failures
        continue
    }
    lassign [dict get $start_nets $name] driver sinks
    lassign [dict get $check_nets $name] check_driver check_sinks
    if {$driver ne $check_driver} {
        puts "FAIL clock net $name: driver $driver is now $check_driver"
        incr failures
    }
    if {$sinks ne $check_sinks} {
        puts "FAIL clock net $name: [llength $sinks] sinks were [llength $check_sinks]; first difference\
            [lindex [lmap a $sinks b $check_sinks { if {$a ne $b} { list $a $b } else continue }] 0]"
        incr failures
    }
}
foreach name [dict keys $check_nets] {
    if {![dict exists $start_nets $name]} {
        puts "FAIL clock net $name is new"
        incr failures
    }
}

# CELLS
foreach name [lsort [dict keys $start_cells]] {
    if {![dict exists $check_cells $name]} {
        puts "FAIL clock cell $name is gone"
        incr failures
        continue
    }
    lassign [dict get $start_cells $name] master x y orient
    lassign [dict get $check_cells $name] check_master check_x check_y check_orient
    if {[list $x $y $orient] ne [list $check_x $check_y $check_orient]} {
        puts "FAIL clock cell $name moved from ($x $y $orient) to ($check_x $check_y $check_orient)"
        incr failures
    }
    if {$master ne $check_master} {
        if {[string match sg13g2_buf_* $master] && [string match sg13g2_buf_* $check_master]} {
            puts "resized $name $master -> $check_master"
            incr resized
        } else {
            puts "FAIL clock cell $name changed from $master to $check_master"
            incr failures
        }
    }
}
foreach name [dict keys $check_cells] {
    if {![dict exists $start_cells $name]} {
        puts "FAIL clock cell $name is new"
        incr failures
    }
}

puts "clock nets [dict size $start_nets], clock cells [dict size $start_cells], resized buffers $resized"
if {$failures} {
    puts "FAIL frozen clock tree: $failures differences"
    exit 1
}
puts "PASS frozen clock tree"
