yosys -import
set top $::env(ECO_TOP)

# LIBRARIES
# Every cell is read as a black box first, then again with its function. A cell whose function
# Liberty cannot express (the clock gates' statetable) keeps the black box.
foreach lib $::env(ECO_MACRO_LIBS) {
    read_liberty -lib $lib
}
read_liberty -lib $::env(ECO_CELL_LIB)
read_liberty -overwrite -ignore_miss_func $::env(ECO_CELL_LIB)
blackbox {*}$::env(ECO_STATE_CELLS)

# NETLIST
read_verilog $::env(ECO_NETLIST)
hierarchy -check -top $top
flatten -noscopeinfo

# CUT AT REGISTERS AND MACROS
# Each remaining instance becomes ports named instance.pin: its outputs are inputs of the cones,
# its inputs are compare points.
expose -evert $top/t:*
# Flattening names a wire after every cell pin. Only the netlist's own nets keep a public name.
yosys rename -hide $top/a:hdlname
opt_clean
# A net without a driver becomes an input named after it, which must then match a net of the
# same name on the other side.
setundef -undriven -expose

# Only simple gates may remain, so the model holds no state.
set selection [list $top/t:*]
foreach gate {$_AND_ $_OR_ $_NOT_ $_XOR_ $_MUX_ $_NAND_ $_NOR_ $_XNOR_ $_ANDNOT_ $_ORNOT_ $_BUF_} {
    lappend selection $top/t:$gate %d
}
yosys select -assert-none {*}$selection
write_blif $::env(ECO_BLIF)
