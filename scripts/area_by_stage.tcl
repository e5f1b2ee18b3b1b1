# Standard-cell count and area of each stage's database, by kind of cell. The standard-cell
# total counts antenna diodes, as the sign-off cell area does, and leaves out fill.
# Usage: AREA_BUILD=<build folder> AREA_STAGES="1 2 ..." openroad -no_init -exit scripts/area_by_stage.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/route.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

proc cell_kind {inst} {
    global fill_cells
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master isBlock]} { return macro }
    if {$cell in $fill_cells || [string match *fill* $cell] || [string match *decap* $cell]} { return fill }
    if {[string match *antenna* $cell]} { return diode }
    if {[string match *tap* $cell]} { return tap }
    if {[string match *tie* $cell]} { return tie }
    if {[$master isSequential] && ![string match *lgcp* $cell]} { return register }
    if {[string match *lgcp* $cell] || [string match clk* $name] || [string match *clkbuf* $name]} { return clock }
    if {[string match *dlygate* $cell] || [string match hold* $name]} { return hold }
    if {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell] && ![string match _* $name]} { return repeater }
    return logic
}

set kinds {logic register repeater hold clock tie diode tap fill}
set out [open $::env(AREA_OUT) w]
puts $out "stage,[join [lmap k $kinds { string cat ${k}_cells,${k}_um2 }] ,],standard_cells,standard_um2,macro_um2,core_um2,utilization_pct"
foreach stage $::env(AREA_STAGES) {
    set db_file $::env(AREA_BUILD)/$stage.odb
    if {![file exists $db_file]} {
        error "no database $db_file"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $db_file
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    foreach k $kinds { set count($k) 0; set area($k) 0.0 }
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set k [cell_kind $inst]
        set master [$inst getMaster]
        if {$k eq "macro"} {
            set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            continue
        }
        incr count($k)
        set area($k) [expr {$area($k) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set std_count 0
    set std_area 0.0
    foreach k {logic register repeater hold clock tie diode} {
        incr std_count $count($k)
        set std_area [expr {$std_area + $area($k)}]
    }
    # utilization: standard cells and macros over the core
    set core [expr {double([[$block getCoreArea] area]) / $dbu / $dbu}]
    puts $out "$stage,[join [lmap k $kinds { format %d,%.0f $count($k) $area($k) }] ,],$std_count,[format %.0f $std_area],[format %.0f $macro_area],[format %.0f $core],[format %.1f [expr {100.0 * ($std_area + $macro_area) / $core}]]"
    flush $out
    odb::dbDatabase_destroy $db
}
close $out
