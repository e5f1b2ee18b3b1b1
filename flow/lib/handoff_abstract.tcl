source flow/lib/handoff.tcl
load_block

# ABSTRACT
# Every layer that the block uses is obstructed over its whole area, and TopMetal2 stays free.
# write_abstract_lef writes no antenna data, which abstract_antenna.py adds to this copy.
write_abstract_lef -bloat_occupied_layers $check_dir/${design}_abstract.lef

# NETLISTS
# Fill cells are the only physical-only cells that the netlist leaves out. The antenna diodes
# have no function either, but the SPEF annotates their pins and their load, so they stay, and
# tie cells drive constant nets. The physical netlist holds every cell and the supply
# connections, for LVS.
write_verilog -remove_cells $fill_cells $handoff_dir/$design.v
write_verilog -include_pwr_gnd $handoff_dir/${design}_physical.v

# ANTENNA RATIOS AT THE INPUTS
# The router's own check of each input pin's net inside the block, with the pin open. Its worst
# cumulative ratio on a metal layer, against that layer's limit, is what the chip's wire to the
# pin may still add. abstract_antenna.py lists it with the pin's areas.
set block [ord::get_db_block]
set fd [open $check_dir/antenna_ratios.txt w]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {[llength [$net getITerms]] == 0} continue
    utl::redirectStringBegin
    check_antennas -net [$net getName] -verbose
    set text [utl::redirectStringEnd]
    set worst {0.0 0.0 ""}
    foreach {-> layer ratio limit} [regexp -all -inline \
            {Layer: (Metal\d)\n[^\n]*\n[^\n]*\n\s*Cumulative area ratio:\s*([\d.]+)\n\s*Required ratio:\s*([\d.]+) \(Cumulative area\)} $text] {
        if {$limit > 0 && $ratio / $limit > [lindex $worst 0] / max([lindex $worst 1], 1e-9)} {
            set worst [list $ratio $limit $layer]
        }
    }
    puts $fd "[$bterm getName] [join $worst { }]"
}
close $fd

# SCAN CHAINS
# Each chain is traced from its scan_in port through the scan data pins of its flops to its
# scan_out port, across the buffers and delay cells that repair put on it.
proc chain_successors {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

# The clock port of a flop, found back through the clock buffers and gates.
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
        set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set fd [open $handoff_dir/${design}_scan_chains.txt w]
puts $fd [format "%-5s %-11s %-12s %-5s %6s  %s" chain scan_in scan_out clock length "first flop, last flop"]
set chain 0
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set next [chain_successors $net]
        if {[llength $next] != 1} {
            error "scan chain $chain after [llength $flops] flops: [llength $next] successors ($next)"
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} break
        lappend flops $object
        set net [[$object findITerm Q] getNet]
    }
    if {$object ne "scan_out\[$chain\]"} {
        error "scan chain $chain ends at $object"
    }
    set clocks [lsort -unique [lmap flop $flops { clock_port $flop }]]
    set ends [lmap flop [list [lindex $flops 0] [lindex $flops end]] { string map {\\ ""} [$flop getName] }]
    puts $fd [format "%-5d %-11s %-12s %-5s %6d  %s" $chain "scan_in\[$chain\]" $object [join $clocks /] \
        [llength $flops] [join $ends {, }]]
    incr chain
}
close $fd
