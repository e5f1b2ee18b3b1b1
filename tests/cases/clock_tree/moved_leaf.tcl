# Deliberate test bug: one leaf buffer of the clock tree is resized and a second one is moved by
# 10 um, which the frozen-tree check must report. The resize alone is allowed.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set leaves [lsort [lmap inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    $inst getName
}]]
[$block findInst [lindex $leaves 0]] swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
set moved [$block findInst [lindex $leaves 1]]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 10000}] $y
write_db $::env(BAD_DB)
