source flow/avm_bank/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# The APB clock port drives its tree's root directly, around the buffer at its pin
set port_net [[$block findBTerm pclk] getNet]
set buffer [[lindex [lmap iterm [$port_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0] getInst]
set buffer_net [[$buffer findITerm X] getNet]
set loads [lmap iterm [$buffer_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $port_net
}
odb::dbInst_destroy $buffer
puts "[llength $loads] loads of [$buffer_net getName] moved to [$port_net getName]"
write_db $::env(BAD_DB)
