source flow/$::env(BLOCK)/setup.tcl
set database [expr {[info exists ::env(PIN_DB)] ? $::env(PIN_DB) : "$build_dir/6_final.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# FLOORPLAN PIN LIST
# The pins come from the block's own floorplan script: its opening lines (the core box), the
# lines that set the core width and the macro list, and its PINS section, which runs here with
# place_pin recorded instead of applied. A section that can no longer be found stops the script.
set floorplan_file flow/$design/floorplan.tcl
set fd [open $floorplan_file]
set floorplan [read $fd]
close $fd
if {![regexp {^(.*?)\nproc } $floorplan -> opening]} {
    error "$floorplan_file: no opening lines before its first proc"
}
set sections [list $opening]
foreach pattern {{\nset core_width [^\n]*} {\nset macros [^\n]*}} {
    if {![regexp $pattern $floorplan line]} {
        error "$floorplan_file: no line matches '$pattern'"
    }
    lappend sections $line
}
set start [string first "\n# PINS\n" $floorplan]
if {$start < 0} {
    error "$floorplan_file: no PINS section"
}
lappend sections [string range $floorplan $start end]

set placed {}
proc place_pin {args} {
    lappend ::placed $args
}
foreach section $sections {
    eval $section
}

# EDGES AND ORDER
# A pin's edge follows from its location, and its order is the order of the floorplan's list:
# west to east on the south edge, south to north on the east and west edges.
set rows {}
set counts [dict create south 0 east 0 west 0]
set failures {}
foreach call $placed {
    set name [dict get $call -pin_name]
    set layer [dict get $call -layer]
    lassign [dict get $call -location] x y
    lassign [dict get $call -pin_size] width height
    if {$y == 0.5} {
        set edge south
    } elseif {$x == 0.5} {
        set edge west
    } elseif {$x == $die_width - 0.5} {
        set edge east
    } else {
        error "$name at $x $y lies on no edge"
    }
    dict incr counts $edge
    set order [dict get $counts $edge]

    # FINAL DATABASE
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend failures "$name: not in $database"
        continue
    }
    set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
    if {[llength $boxes] != 1} {
        lappend failures "$name: [llength $boxes] pin shapes"
        continue
    }
    set box [lindex $boxes 0]
    set expected [list $layer \
        [expr {round(($x - $width / 2) * $dbu)}] [expr {round(($y - $height / 2) * $dbu)}] \
        [expr {round(($x + $width / 2) * $dbu)}] [expr {round(($y + $height / 2) * $dbu)}]]
    set found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$expected ne $found} {
        lappend failures "$name: floorplan $expected, database $found"
    }
    lappend rows [list $name [string tolower [$bterm getIoType]] $edge $order $layer \
        [format %.3f $x] [format %.3f $y]]
}

set listed [lmap row $rows { lindex $row 0 }]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $listed} {
        lappend failures "[$bterm getName]: in $database but not in the floorplan's pin list"
    }
}
if {[llength $failures]} {
    puts [join $failures \n]
    error "[llength $failures] pins of $database differ from the floorplan's pin list"
}
puts "$database: [llength $rows] pins as the floorplan places them ([join [lmap {edge count} $counts { string cat "$edge $count" }] {, }])"

# VIEW
if {[info exists ::env(PIN_ORDER_OUTPUT)]} {
    set fd [open $::env(PIN_ORDER_OUTPUT) w]
    puts $fd "pin,direction,edge,order,layer,x_um,y_um"
    foreach row $rows {
        puts $fd [join $row ,]
    }
    close $fd
    puts "wrote $::env(PIN_ORDER_OUTPUT)"
}
