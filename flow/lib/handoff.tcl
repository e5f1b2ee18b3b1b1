source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/route.tcl
set handoff_dir $build_dir/handoff
set check_dir $handoff_dir/check
file mkdir $handoff_dir $check_dir

# CORNERS
# The hand-off corners are the locked ones. The flow itself times only slow and fast, so the
# typical corner is defined here, with the kit's 25 C views of the cells and the SRAMs. The SRAMs
# have no -40 C view, and the fast corner keeps the flow's -55 C SRAM view.
dict set corner_libs typ [concat $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    [lmap master $macro_masters { string cat $sram_dir/lib/${master}_typ_1p20V_25C.lib }]]
set corner_names [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set corner_spefs [dict create slow $build_dir/6_final.slow.spef typ $build_dir/6_final.spef \
    fast $build_dir/6_final.fast.spef]

# The 125 MHz revision is handed off at its own period.
if {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
}

# SESSION
# A session loads only the corners that it names, because with several corners loaded a timing
# view would take the clock-to-output of the slowest.
set corners [expr {[info exists ::env(HANDOFF_CORNERS)] ? $::env(HANDOFF_CORNERS) : {}}]

proc load_block {} {
    global corners corner_libs tech_lef cell_lef macro_lefs build_dir
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    if {[llength $corners]} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        foreach lib [dict get $corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $build_dir/6_final.odb
    set ::clock_tree_built 1
}

proc read_block_spefs {} {
    global corners corner_spefs
    foreach corner $corners {
        read_spef -corner $corner [dict get $corner_spefs $corner]
    }
}

# PORT PATHS
# The figures that write_timing_model puts in a view, measured on the block's own paths: for an
# input, the setup and hold margins against its own clock at the clock pin (data delay from the
# port less clock delay plus setup time, or clock delay less data delay plus hold time, the
# largest over the port's endpoints); for an output, the latest and earliest arrival after the
# launching clock edge at the clock pin. Times are in ns.
set compared_inputs {step_strobe clk sv_valid clk apb_psel pclk}
set compared_outputs {inj_valid clk probe_data[95] clk apb_pready pclk}

proc port_figures {} {
    global compared_inputs compared_outputs
    set figures {}
    dict for {port clock} $compared_inputs {
        foreach {figure side} {setup max hold min} {
            set worst {}
            foreach end [find_timing_paths -from [get_ports $port] -path_delay $side \
                             -group_path_count 100000 -endpoint_path_count 1] {
                if {[$end is_unconstrained] || [$end is_path_delay] || ![$end is_check]
                        || [get_name [$end target_clk]] ne $clock} continue
                set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                set latency [$end target_clk_delay]
                set value [expr {$side eq "max" ? $data - $latency : $latency - $data}]
                lappend worst [expr {$value + [$end margin]}]
            }
            if {![llength $worst]} {
                error "$port: no $figure check against $clock"
            }
            dict set figures $port $figure [sta::time_sta_ui [tcl::mathfunc::max {*}$worst]]
        }
    }
    dict for {port clock} $compared_outputs {
        foreach {figure side} {late max early min} {
            set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
            if {![llength $ends] || [[lindex $ends 0] is_unconstrained]} {
                error "$port: no $side path"
            }
            dict set figures $port $figure [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
        }
    }
    return $figures
}
