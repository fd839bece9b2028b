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
    rl::judge::write_picks [file join $out picks_kept.tsv]
    rl::eco::record $out load_seconds [expr {([clock milliseconds] - $started) / 1000.0}] evaluate_result.tcl

    # Exposure to the batch rule
    set started [clock milliseconds]
    set waiting_path [file join $work waiting.tsv]
    rl::phase1::read_waiting $waiting_path
    set kept_round [expr {[file tail $kept] eq "start" ? 0 : [rl::judge::round_number $kept]}]
    lassign [rl::judge::observed_slacks [rl::judge::read_observed [file join $work observed.tsv]] $kept_round] \
        observed sensitive
    set exposure [rl::phase1::exposure $start_table $kept_table $observed $sensitive]
    rl::eco::record $out exposed_noise [dict get $exposure noise] evaluate_result.tcl
    rl::eco::record $out exposed_noise_nets [dict size [dict get $exposure noise_nets]] evaluate_result.tcl
    rl::eco::record $out exposed_sram [dict size [dict get $exposure sram]] evaluate_result.tcl
    rl::eco::record $out exposed_sensitive [dict get $exposure sensitive] evaluate_result.tcl
    rl::eco::record $out exposed_regions [llength [dict get $exposure regions]] evaluate_result.tcl
    rl::eco::record $out exposure_seconds [expr {([clock milliseconds] - $started) / 1000.0}] evaluate_result.tcl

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

    # Batch size: after a failed round, the retry limit that the judge left
    set size [expr {int(ceil([rl::config::get batch_fraction] * $queue_start))}]
    set retry_path [file join $work retry.tcl]
    set later {}
    if {[file exists $retry_path]} {
        set retry [rl::eco::read_record $work retry.tcl]
        set size [expr {min($size, [dict get $retry batch_limit])}]
        if {[dict get $retry survivors_only]} {
            set later [lrange $queue $size end]
            set queue [lrange $queue 0 $size-1]
        }
    }

    # Time budget
    set budget [rl::phase1::round_budget [rl::phase1::read_steps [file join $work steps.tsv]] $round \
                    [expr {([clock milliseconds] - $rl::step::started) / 1000.0}]]
    dict for {key value} $budget {
        rl::eco::record $out budget_$key [expr {[string is double -strict $value] ? round($value) : $value}] \
            evaluate_result.tcl
    }

    # Batch, spread over the die and tried together
    set started [clock milliseconds]
    rl::eco::record $out estimate_margin_flat [rl::phase1::flat_margin_count $queue] evaluate_result.tcl
    rl::eco::record $out queue_examined [llength $queue] evaluate_result.tcl
    if {[dict get $budget fits]} {
        rl::phase1::limit_fence [llength $queue]
        lassign [rl::phase1::choose $queue $size] batch commands rest rows
        rl::eco::record $out fenced [dict size $rl::phase1::fenced] evaluate_result.tcl
        rl::eco::record $out fence_limit $rl::phase1::fence_limit evaluate_result.tcl
        set rest [concat $rest $later]
    } else {
        puts "evaluate: no round $round, since [format %.0f [dict get $budget needed]] s would be needed\
            of [format %.0f [dict get $budget total]] s"
        lassign [list {} {} [concat $queue $later] {}] batch commands rest rows
    }
    rl::report::append_candidates $candidates_path $rows
    if {[info exists rl::phase1::margin_waits]} {
        rl::eco::record $out estimate_margin_waits $rl::phase1::margin_waits evaluate_result.tcl
    }
    dict for {rule count} [rl::phase1::waiting_counts] {
        rl::eco::record $out excluded_$rule $count evaluate_result.tcl
    }

    # Phase 1 ends here when no batch is left: waiting moves get their rows now
    if {[llength $batch] == 0} {
        set reason [expr {[dict get $budget fits] ? "round_limit" : "time_budget"}]
        rl::report::append_candidates $candidates_path [rl::phase1::final_rows $rest $reason]
        set rest {}
    }
    rl::phase1::write_waiting $waiting_path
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
