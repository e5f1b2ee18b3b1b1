# Deliberate test bug: the first two-input AND of the netlist, by name, whose inputs are two
# different nets becomes an OR of the same size, which the round check must report.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set gates [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_and2_1"} continue
    set a [[$inst findITerm A] getNet]
    set b [[$inst findITerm B] getNet]
    set x [[$inst findITerm X] getNet]
    if {$a eq "NULL" || $x eq "NULL" || $a eq $b} continue
    $inst getName
}]]
set gate [$block findInst [lindex $gates 0]]
$gate swapMaster [[ord::get_db] findMaster sg13g2_or2_1]
puts "[$gate getName] is now [[$gate getMaster] getName]"
write_db $::env(BAD_DB)
