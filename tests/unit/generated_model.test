# The divided-clock case: the pick model after a swap on the clock mux's select, and declared groups

set values [unit::divclk_values]
set folder [unit::fresh generated_model]

proc reasons {path} {
    set found {}
    foreach row [lindex [unit::read_tsv $path] 1] {
        dict set found [dict get $row instance] [dict get $row reason]
    }
    return $found
}

proc with_reason {found wanted} {
    set names {}
    dict for {name reason} $found {
        if {$reason eq $wanted} {
            lappend names $name
        }
    }
    return [lsort $names]
}

# With every clk net kept, the Vt phase swaps the mux select's inverter, which makes the timer find
# clk_div2's source latency anew. The run must pass the pick model's check after it.
set kept $values
dict set kept keep_nets {clk_*}
set config [unit::write_config [file join $folder kept.cfg] $kept]
set out [file join $folder kept]
set result [unit::recover -config $config -out $out -threads 2 -keep_work]
unit::spit [file join $folder kept.log] [dict get $result output]

test generated_model-constant-net-swap {a swap on the mux select leaves the pick model equal to a fresh measurement} -body {
    set problems {}
    if {[dict get $result status] != 0 || [file exists [file join $out error.txt]]} {
        lappend problems "exit [dict get $result status]: [string range [dict get $result output] end-600 end]"
    } else {
        set rows [lindex [unit::read_tsv [file join $out candidates.tsv]] 1]
        set swapped [lmap row $rows {
            expr {[dict get $row instance] eq "test_inv" && [dict get $row move] eq "vt" ? [dict get $row outcome] : [continue]}
        }]
        if {$swapped ne "kept"} {
            lappend problems "test_inv's swap is '$swapped', so the case no longer swaps on a constant net"
        }
    }
    set problems
} -result {}

# The start's slacks of the port paths against a fresh load of one mode and corner, as sign-off loads
# the block: Liberty, the database, the start's parasitics, the helper, the tree taken as built, the
# SDC, propagated clocks, on-chip variation and the parasitics read again
proc fresh_slacks {start mode corner} {
    global values
    set script "suppress_message STA 1212\n"
    foreach path [dict get $values corners $corner liberty] {
        append script [list read_liberty $path] \n
    }
    set spef [file join $start spef $corner.spef]
    append script [list read_db [file join $start design.odb]] \n [list read_spef $spef] \n
    append script [list source /opt/signoff/sdc.tcl] \n [list set ::clock_tree_built 1] \n
    append script [list read_sdc [lindex [dict get $values modes $mode sdc] 0]] \n
    append script {
        foreach clock [all_clocks] { set_propagated_clock $clock }
        sta::set_analysis_type_cmd on_chip_variation
        sta::set_recovery_removal_checks_enabled 1
        sta::set_gated_clk_checks_enabled 1
    }
    append script [list read_spef $spef] \n
    append script {
        foreach endpoint {a_capture/D b_capture/D dout_a dout_b} {
            foreach side {max min} {
                set ends [find_timing_paths -to $endpoint -path_delay $side]
                puts "SLACK $endpoint $side [format %.6f [expr {[[lindex $ends 0] slack] * 1e12}]]"
            }
        }
    }
    set result [unit::openroad generated_model/fresh_${mode}_$corner $script 0]
    set found {}
    foreach line [split [dict get $result output] \n] {
        if {[regexp {^SLACK (\S+) (\S+) (\S+)$} $line -> endpoint side slack]} {
            dict set found $endpoint $side $slack
        }
    }
    if {[dict size $found] != 4} {
        error "the fresh load of $mode at $corner failed:\n[string range [dict get $result output] end-1500 end]"
    }
    return $found
}

# Differences over 0.005 ps between the start's slack table and fresh loads, for the given endpoints
# at the given corners
proc port_slack_problems {corners endpoints} {
    global out
    set start [file join $out work start]
    lassign [unit::read_tsv [file join $start slacks.tsv]] header rows
    set problems {}
    foreach mode {func test} {
        foreach corner $corners {
            set fresh [fresh_slacks $start $mode $corner]
            foreach row $rows {
                if {[dict get $row view] ne "$mode/$corner" || [dict get $row endpoint] ni $endpoints} continue
                set expected [dict get $fresh [dict get $row endpoint] [dict get $row analysis]]
                if {abs($expected - [dict get $row slack_ps]) > 0.005} {
                    lappend problems "$mode/$corner [dict get $row analysis] [dict get $row endpoint]\
                        [dict get $row slack_ps], fresh [format %.4f $expected]"
                }
            }
        }
    }
    return $problems
}

# clk_div2's budgets count from a reference arrival that holds the divider's source latency, which the
# timer must not add once more
test generated_model-start-port-slacks {the start's port slacks of both clocks equal a fresh load's at the slow corner, and its inputs' at the fast corner too} -body {
    concat [port_slack_problems slow {a_capture/D b_capture/D dout_a dout_b}] \
        [port_slack_problems fast {a_capture/D b_capture/D}]
} -result {}

test generated_model-start-output-slacks-fast {the start's output port slacks equal a fresh load's at the fast corner} -body {
    port_slack_problems fast {dout_a dout_b}
} -result {}

# The same clocks declared asynchronous in func, read by the start step alone
set sdc [unit::slurp [dict get $values modes func sdc]]
set grouped [string map [list "set_case_analysis 0 \[get_ports test_mode\]\n" \
    "set_case_analysis 0 \[get_ports test_mode\]\n# both clocks declared unrelated\nset_clock_groups -asynchronous -group clk -group clk_div2\n"] $sdc]
set declared $values
dict set declared modes func sdc [list [unit::spit [file join $folder declared func.sdc] $grouped]]
set config [unit::write_config [file join $folder declared.cfg] $declared]
set work [file join $folder declared work]
unit::step start $config $work "" [file join $work start] 2
set found [reasons [file join $work start untouched.tsv]]

test generated_model-declared-groups {clk and clk_div2 declared asynchronous make their crossing registers synchronizers} -body {
    list [expr {$grouped ne $sdc}] [with_reason $found synchronizer] [dict get $found div_reg]
} -result {1 {a_launch a_mix_reg b_launch b_mid mix_hold} clock_network}
