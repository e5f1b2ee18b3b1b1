# A bad database for the floorplan check: u_inj_beta moves east until its pins straddle a boundary
# of the global router's cells. Applied after rotate_macro.tcl, to the same database.
source flow/avm_bank/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $::env(BAD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell [expr {round($route_cell_size * $dbu)}]
set inst [$block findInst u_inj_beta.u_macro]
set pin [[$inst findITerm {A_DOUT[0]}] getBBox]
set boundary [expr {([$pin xMin] / $cell + 1) * $cell}]
set shift [expr {(($boundary - 100 - [$pin xMin]) / 5) * 5}]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $shift}] $y
$inst setPlacementStatus FIRM
puts "u_inj_beta moved [expr {double($shift) / $dbu}] um east"
write_db $::env(BAD_DB)
