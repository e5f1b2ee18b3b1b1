# CORNER PARASITICS
# The slow corner is timed with the maximum capacitance and the fast corner with the minimum, 12%
# above and below nominal, which is how sign-off times its corners ('signoff help timing',
# corners). One extraction is written at nominal, and each corner's copy carries its factor in the
# SPEF's capacitance unit. Extraction alters the wires in the database, so it runs after the
# database and the DEF are written, or in a session of its own.
set corner_cap_factors [dict create slow 1.12 typ 1.0 fast 0.88]

proc write_corner_spefs {stem} {
    global platform_dir corner_libs corner_cap_factors
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $stem.spef
    set fd [open $stem.spef]
    set nominal [read $fd]
    close $fd
    foreach corner [dict keys $corner_libs] {
        set factor [dict get $corner_cap_factors $corner]
        if {![regsub {\n\*C_UNIT 1 PF\n} $nominal "\n*C_UNIT $factor PF\n" scaled]} {
            error "$stem.spef has no line '*C_UNIT 1 PF'"
        }
        set fd [open $stem.$corner.spef w]
        puts -nonewline $fd $scaled
        close $fd
    }
}

proc read_corner_spefs {stem} {
    global corner_libs
    foreach corner [dict keys $corner_libs] {
        read_spef -corner $corner $stem.$corner.spef
    }
}
