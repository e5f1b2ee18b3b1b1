# A bad database for the floorplan check: one signal net gets a wire on TopMetal1, above the
# flow's top routing layer. Applied after rotate_macro.tcl, to the same database.
source flow/avm_bank/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $::env(BAD_DB)
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
set net [$block findNet rst_n]
if {$net eq "NULL"} {
    error "no net rst_n"
}
if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 200000 100000
$encoder end
write_db $::env(BAD_DB)
