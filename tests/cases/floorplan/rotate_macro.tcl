source flow/avm_bank/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Pins of u_state_1 turned away from its channel
set inst [$block findInst u_state_1.u_macro]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setLocation $x $y
$inst setPlacementStatus FIRM
# One read register of u_state_2 moved out of its channel
set register [$block findInst {u_state_2.rdata\[0\]$_DFF_P_}]
$register setPlacementStatus PLACED
set macro_box [[$block findInst u_state_2.u_macro] getBBox]
$register setLocation [expr {[$macro_box xMin] - 60000}] [[$register getBBox] yMin]
write_db $::env(BAD_DB)
