# Phase 2: Vt swaps on the kept database and its parasitics
source [file join [file dirname [file dirname [file normalize [info script]]]] lib all.tcl]

rl::step::run {
    set work [rl::step::folder RL_WORK]
    set in [rl::step::folder RL_STEP_IN]
    set out [rl::step::folder RL_STEP_OUT]
    rl::config::read [rl::step::folder RL_CONFIG]
    set start [file join $work start]

    # The time guard of the one-at-a-time swaps: what is left of total_minutes after the final step and
    # a last repair round
    set elapsed 0.0
    foreach step [rl::phase1::read_steps [file join $work steps.tsv]] {
        set elapsed [expr {$elapsed + [lindex $step 1]}]
    }
    set rl::phase2::deadline [expr {[clock seconds] + round(60.0 * [rl::config::get total_minutes] - $elapsed \
        - 60.0 * ($rl::phase1::final_minutes + $rl::phase2::repair_minutes))}]

    # Kept database, timed without the typical scene, which only leakage needs
    set started [clock milliseconds]
    rl::load::design [rl::judge::database $in]
    rl::load::scenes [file join $in spef] 0
    rl::families::read [file join $start families.tsv]
    set untouched [rl::untouched::read [file join $start untouched.tsv]]
    set start_masters {}
    set rl::phase2::standard_cells 0
    foreach line [lrange [rl::load::read_lines [file join $start leakage.tsv]] 1 end] {
        lassign [split $line \t] name master leakage macro
        dict set start_masters $name $master
        if {!$macro} {
            incr rl::phase2::standard_cells
        }
    }
    rl::timing::set_sram_endpoints [rl::load::read_lines [file join $start sram_endpoints.txt]]
    set start_table [rl::timing::read_slacks [file join $start slacks.tsv]]
    set rl::phase2::start_table $start_table
    set kept_table [rl::timing::table]
    rl::timing::set_reference $start_table $kept_table
    set electrical [rl::timing::read_electrical [file join $start electrical.tsv]]
    rl::step::set_status load_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

    # Swaps; with phase 2 left out the kept database only passes through
    set started [clock milliseconds]
    if {[info exists ::env(RL_SKIP_SWAPS)]} {
        set result [dict create changes {} rows {} statistics {}]
    } else {
        set result [rl::phase2::run $untouched $start_masters $electrical $kept_table]
    }
    rl::step::set_status swap_seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    dict for {key value} [dict get $result statistics] {
        rl::step::set_status $key $value
    }

    # The repair leaves every view passing; the whole design is retimed once more for the record
    set started [clock milliseconds]
    set table [rl::timing::table]
    set verdict [rl::timing::accept_incremental $table]
    if {![dict get $verdict accepted]} {
        rl::internal_error "after the Vt swaps [llength [dict get $verdict failures]] endpoints break the rule,\
            first [lindex [dict get $verdict failures] 0]"
    }
    set changes [dict get $result changes]
    set rows [dict get $result rows]
    rl::step::set_status verify_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

    # Results, written before any extraction
    set block [ord::get_db_block]
    write_db [file join $out final.odb]
    write_def [file join $out final.def]
    write_verilog -remove_cells [rl::load::physical_masters] [file join $out final.v]
    rl::timing::write_slacks [file join $out slacks.tsv] $table
    set handle [open [file join $out batch.tcl] w]
    puts $handle "# recover_leakage batch"
    puts $handle "batch vt"
    foreach change $changes {
        puts $handle [join [concat replace_master $change] " "]
    }
    close $handle
    rl::report::append_candidates [file join $work candidates.tsv] $rows
    rl::step::set_status swaps [llength $changes]
}
