yosys -import
package require json
source flow/$::env(BLOCK)/setup.tcl
file mkdir $build_dir $report_dir

# SOURCES
set fd [open $design_json]
set description [json::json2dict [read $fd]]
close $fd
set top [dict get $description top]
set slang_args [list -D SYNTHESIS --top $top]
foreach dir [dict get $description inc] {
    lappend slang_args -I$dir
}
if {[dict exists $description defines] && [dict get $description defines] ne "null"} {
    foreach define [dict get $description defines] {
        lappend slang_args -D $define
    }
}

set slow_libs [dict get $corner_libs slow]
set cell_lib [lindex $slow_libs 0]
foreach lib $slow_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_slang {*}$slang_args {*}[dict get $description files]
setattr -unset init
hierarchy -check -top $top

# Per-lane control registers stay apart. Merged, one flop and its buffer tree would serve
# every lane with an equal table across the die.
setattr -set keep 1 $top/w:gen_lane*.ctl_* %ci1 t:\$dff %i

# GENERIC SYNTHESIS
# Booth multipliers and Kogge-Stone carry networks, because the default ripple adders of Yosys
# cannot close an accumulate in one cycle. Wide carry networks are built from library cells,
# because ABC turned the generic prefix trees back into carry chains of a dozen stages.
set fast_arithmetic [list -booth -extra-map flow/lib/lcu_cells.v \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $top -run :fine {*}$fast_arithmetic
synth -top $top -run fine:check {*}$fast_arithmetic
chformal -remove
delete t:\$print

# Flops take the name of the register they hold, so that equivalence and scan keep RTL names.
splitnets
yosys rename -wire t:*DFF*
opt_clean

# MAPPING
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

setundef -zero
set constraint_file $build_dir/abc.constr
set fd [open $constraint_file w]
puts $fd "set_driving_cell $abc_driver"
puts $fd "set_load $abc_load_ff"
close $fd
# The mapping script leaves out ABC's buffering and sizing. Those added about 40 % of the cell
# area as buffers, which would size the die, and the placement repair buffers the nets anyway.
# The mapper relaxes every path to the depth of the deepest one and turns prefix adders into
# ripple chains. One area-flow round instead of four keeps more of their depth, and the delay
# target is the logic's share of the cycle.
set abc_delay [expr {[info exists ::env(ABC_DELAY)] ? $::env(ABC_DELAY) : $abc_delay_target}]
# The script goes inline, because Yosys puts the target into {D} only there.
set fd [open [expr {[info exists ::env(ABC_SCRIPT)] ? $::env(ABC_SCRIPT) : "flow/lib/abc_delay.script"}]]
set abc_commands [join [split [string trim [read $fd]] "\n"] ";"]
close $fd
abc -script +$abc_commands -liberty $cell_lib {*}$dont_use_args \
    -constr $constraint_file -D $abc_delay

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# CHECKS
tee -o $report_dir/synth_check.txt check -mapped
check -assert -mapped
foreach cell [lmap gate [split [tee -q -s result.string select -list t:$clock_gate_cell] "\n"] { string trim $gate }] {
    if {$cell ne "" && ![string match */u_cell $cell] && ![string match *.u_cell $cell]} {
        error "$clock_gate_cell outside avm_clock_gate: $cell"
    }
}

# REPORTS
set stat_args {}
foreach lib $slow_libs {
    lappend stat_args -liberty $lib
}
tee -q -o $build_dir/synth_stat.json stat -json {*}$stat_args
set fd [open $build_dir/synth_stat.json]
set statistics [json::json2dict [read $fd]]
close $fd
set counts [dict get $statistics design num_cells_by_type]
set logic 0
set flops 0
set buffers 0
set ties 0
set macros 0
foreach {type count} $counts {
    switch -glob -- $type {
        sg13g2_buf_* - sg13g2_dlygate* { incr buffers $count }
        sg13g2_tie* { incr ties $count }
        sg13g2_*df* { incr flops $count; incr logic $count }
        RM_IHPSG13_* { incr macros $count }
        default { incr logic $count }
    }
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
set fd [open $report_dir/synth_stat.txt a]
puts $fd ""
puts $fd "logic cells (no buffers or ties): $logic"
puts $fd "flip-flops: $flops"
puts $fd "buffers: $buffers"
puts $fd "tie cells: $ties"
puts $fd "macros: $macros"
puts $fd "chip area (um2, macros included): [dict get $statistics design area]"
close $fd

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
