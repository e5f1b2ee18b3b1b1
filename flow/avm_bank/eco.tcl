# ROUTED REPAIR
# Settings common to every routed-repair round of both revisions, and read by the finish stage.
# Each round's own settings are in a file of their own (eco_round1.tcl to eco_round3.tcl for the
# base, eco_revision1.tcl and eco_revision2.tcl for the 125 MHz revision), which flow/lib/eco.tcl
# reads after this one, so that a change to one round redoes that round and what follows it only.
set eco_output $build_dir/5_2_eco.odb
set eco_max_buffer_percent 4 ;# of all cells, the share that the 8.0 ns revision may add or move
# Touched nets above which the routed repair routes the block anew. A side trial on R24's routes
# routed 1,494 nets incrementally with 102 violations left at 70% of the first pass, where R24's
# full route of 6,860 changed nets took 8,002 s.
set eco_incremental_nets 1500
if {[info exists ::env(CLK_PERIOD)]} {
    # 125 MHZ REVISION
    set clk_period $::env(CLK_PERIOD)
}
