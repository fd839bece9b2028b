# Keep patterns that match nothing in the database

set values [unit::need_small_block]

# Names that the start does have, so that only the stale pattern can stop the run
set netlist [unit::slurp [dict get $values verilog]]
if {![regexp -line {^\s*\S+_ASAP7_75t_\S+\s+(\S+)\s*\(} $netlist -> instance]} {
    error "no instance found in [dict get $values verilog]"
}
if {![regexp -line {^\s*wire\s+(\S+);} $netlist -> net]} {
    error "no wire found in [dict get $values verilog]"
}

# After a netlist drop, patterns that named synthesized instances and nets match nothing
test bad-keep-instances-stale {a keep_instances pattern that matches nothing stops the run and names the pattern} -body {
    set broken $values
    dict set broken keep_instances [list $instance u_host_sync/meta_reg_*]
    unit::bad_verdict [unit::bad_run keep_instances $broken -threads 2] {u_host_sync/meta_reg_\*}
} -result ok

test bad-keep-nets-stale {a keep_nets pattern that matches nothing stops the run and names the pattern} -body {
    set broken $values
    dict set broken keep_nets [list $net u_host_sync/meta_q_*]
    unit::bad_verdict [unit::bad_run keep_nets $broken -threads 2] {u_host_sync/meta_q_\*}
} -result ok

test bad-keep-exact-name {a keep_instances name without a wildcard that matches nothing stops the run as well} -body {
    set broken $values
    dict set broken keep_instances [list $instance ${instance}_renamed]
    unit::bad_verdict [unit::bad_run keep_exact $broken -threads 2] ${instance}_renamed
} -result ok
