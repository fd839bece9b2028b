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
set result [unit::recover -config $config -out $out -threads 2]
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
