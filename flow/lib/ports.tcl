# PORT BUFFERS
# Sign-off wants a buffer or pad on every digital port (S06: 25 output ports were wired straight
# to logic after the repairs). A port whose net reaches anything but a buffer gets a buffer of
# its own at its pin: the net keeps the port and its name, and the logic moves to a new net
# behind the buffer. insert_buffer crashed on port nets (signal 11 in makeNewInstName, R21
# trial), so the buffers are made by database edits. The caller legalises them and routes the
# changed nets. Returns the number of buffers added.
proc buffer_bare_ports {master_name prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "port buffer master $master_name not found"
    }
    set core [$block getCoreArea]
    set added 0
    # Names go on from the last one in use: the 125 MHz revision adds port buffers to a database
    # whose routed repair already has some, and dbInst_create gives NULL for a name in use.
    set index 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set bare 0
        foreach iterm [$net getITerms] {
            if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {!$bare || ![llength [$net getITerms]]} continue
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
            incr index
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set logic [odb::dbNet_create $block ${prefix}_net_$index]
        $logic setSigType SIGNAL
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $logic
        }
        if {[$bterm getIoType] eq "INPUT"} {
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $logic
        } else {
            [$inst findITerm A] connect $logic
            [$inst findITerm X] connect $net
        }
        incr added
    }
    return $added
}

# MACRO OUTPUT LOADS
# The electrical repair leaves the nets that macro outputs drive as they are: in run R26 it
# reported 28 capacitance violations in both rounds and left u_inj_beta's A_DOUT[14] at 66.5 fF
# (63.9 fF of it wire, 230 um down the channel to its read register) for the 64 fF limit.
# A macro output whose net reaches (1 - margin) of the limit gets a buffer at its pin, so that
# the pin drives the buffer alone and the buffer drives the wire to the read register. The
# caller legalizes the buffers and routes the changed nets. Returns the names of the nets.
proc buffer_macro_outputs {buffer limit margin prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            set name [$net getName]
            # the largest load over the corners, in pF
            set sta_net [get_nets -quiet [string map {\\ {}} $name]]
            if {$sta_net eq ""} {
                error "net $name not found in timing"
            }
            set high 0.0
            foreach scene [sta::scenes] {
                set cap [expr {[$sta_net capacitance [sta::find_scene $scene] max] * 1e12}]
                set high [expr {max($high, $cap)}]
            }
            if {$high < $limit * (1.0 - $margin)} continue
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            # insert_buffer appends a number to each name
            insert_buffer -buffer_cell $buffer -net $sta_net -location [list $x $y] \
                -buffer_name $prefix -net_name ${prefix}_net
            puts [format "macro output %s/%s: %.1f fF, buffered" [$inst getName] [[$iterm getMTerm] getName] \
                [expr {$high * 1000.0}]]
            lappend nets $name
        }
    }
    return $nets
}
