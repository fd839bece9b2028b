# Phase 1 screening and the next batch
source [file join [file dirname [file dirname [file normalize [info script]]]] lib all.tcl]

rl::step::run {
    set work [rl::step::folder RL_WORK]
    set out [rl::step::folder RL_STEP_OUT]
    rl::config::read [rl::step::folder RL_CONFIG]
    set round [rl::judge::round_number $out]
    set kept [rl::judge::kept_folder $work]

    # Kept database and its parasitics
    set started [clock milliseconds]
    rl::load::design [rl::judge::database $kept]
    rl::load::scenes [file join $kept spef] 0
    rl::families::read [file join $work start families.tsv]
    set start_table [rl::timing::read_slacks [file join $work start slacks.tsv]]
    set kept_table [rl::timing::read_slacks [file join $kept slacks.tsv]]
    rl::phase1::setup $start_table $kept_table
    rl::judge::write_electrical [file join $out electrical_before.tsv] $rl::phase1::electrical
    rl::eco::record $out load_seconds [expr {([clock milliseconds] - $started) / 1000.0}] evaluate_result.tcl

    # Screening on the first round, the waiting queue after it
    set started [clock milliseconds]
    set queue_path [file join $work queue.tsv]
    set candidates_path [file join $work candidates.tsv]
    if {![file exists $queue_path]} {
        set untouched [rl::untouched::read [file join $work start untouched.tsv]]
        set candidates [rl::phase1::candidates $untouched]
        puts "evaluate: [llength $candidates] phase 1 candidates in\
            [expr {([clock milliseconds] - $started) / 1000.0}] s"
        rl::eco::record $out candidates_seconds [expr {([clock milliseconds] - $started) / 1000.0}] \
            evaluate_result.tcl
        lassign [rl::phase1::screen $candidates [expr {60.0 * [rl::config::get screening_minutes]}]] queue rows
        rl::report::append_candidates $candidates_path $rows
        rl::eco::record $out candidates [llength $candidates] evaluate_result.tcl
        rl::eco::record $out unscreened $rl::phase1::unscreened evaluate_result.tcl
        rl::eco::record $out queue_start [llength $queue] evaluate_result.tcl
        set queue_start [llength $queue]
    } else {
        set queue [rl::phase1::read_queue $queue_path]
        set queue_start [dict get [rl::eco::read_record [file join $work round1] evaluate_result.tcl] queue_start]
    }
    rl::eco::record $out screen_seconds [expr {([clock milliseconds] - $started) / 1000.0}] evaluate_result.tcl

    # Batch, spread over the die and tried together
    set started [clock milliseconds]
    set size [expr {int(ceil([rl::config::get batch_fraction] * $queue_start))}]
    lassign [rl::phase1::choose $queue $size] batch commands rest rows
    rl::report::append_candidates $candidates_path $rows
    rl::eco::write_batch [file join $out batch.tcl] $round $commands
    rl::judge::write_batch_table [file join $out batch.tsv] $batch
    rl::phase1::write_queue $queue_path $rest
    if {[llength $batch]} {
        rl::timing::write_slacks [file join $out estimate.tsv]
    }
    rl::eco::record $out batch_size [llength $batch] evaluate_result.tcl
    rl::eco::record $out queue_left [llength $rest] evaluate_result.tcl
    rl::eco::record $out choose_seconds [expr {([clock milliseconds] - $started) / 1000.0}] evaluate_result.tcl
}
