# Judge a rerouted batch on its own extraction; keep it or blame its moves
source [file join [file dirname [file dirname [file normalize [info script]]]] lib all.tcl]

rl::step::run {
    set work [rl::step::folder RL_WORK]
    set out [rl::step::folder RL_STEP_OUT]
    rl::config::read [rl::step::folder RL_CONFIG]
    set round [rl::judge::round_number $out]
    set last [expr {$round >= [rl::judge::round_limit]}]
    set kept [rl::judge::kept_folder $work]
    set batch [rl::phase1::read_queue [file join $out batch.tsv]]
    set queue_path [file join $work queue.tsv]
    set queue [rl::phase1::read_queue $queue_path]
    set candidates_path [file join $work candidates.tsv]
    set route [rl::eco::read_record $out]
    set start_status [rl::eco::read_record [file join $work start] status.tcl]
    set failures {}
    set electrical_noise {0 0.00}
    set blamed {}
    set places {}
    set verdict fail
    set explanations {}
    set unexplained {}
    set explained {}

    if {![dict get $route routed]} {
        # The batch never reached a routed database
        lappend failures [list route [dict get $route failure] [dict get $route message]]
        set moves {}
        if {[file exists [file join $out moves.tsv]]} {
            set moves [rl::judge::read_moves [file join $out moves.tsv]]
        }
        if {[dict get $route failure] eq "placement"} {
            foreach index [lsearch -all -exact [lmap candidate $batch {dict get $candidate move}] downsize] {
                dict set blamed $index placement
            }
        }

        # Route step's own blame: a clock retry net or a rerouted net left open
        set blamed [dict merge $blamed [rl::reach::route_blame $route]]
    } else {
        set database [file join $out routed.odb]
        rl::load::design $database
        rl::load::scenes [file join $out spef] 0
        set start_table [rl::timing::read_slacks [file join $work start slacks.tsv]]
        set kept_table [rl::timing::read_slacks [file join $kept slacks.tsv]]
        rl::timing::set_sram_endpoints [rl::timing::find_sram_endpoints]
        rl::timing::set_reference $start_table $kept_table

        # Timing with the noise allowed
        set current [rl::timing::write_slacks [file join $out slacks.tsv]]
        set timing [rl::timing::accept_batch $current]
        foreach failure [dict get $timing failures] {
            lappend failures [list timing [dict get $failure view] [dict get $failure analysis] \
                                  [dict get $failure endpoint] [dict get $failure rule] \
                                  [format %.2f [dict get $failure slack_ps]] [format %.2f [dict get $failure reference_ps]]]
        }

        # Limits against the kept database
        set before [rl::judge::read_electrical [file join $out electrical_before.tsv]]
        set now [rl::timing::electrical_snapshot]
        set electrical [rl::timing::electrical_ok $before $now]
        set moves [rl::judge::read_moves [file join $out moves.tsv]]
        lassign [rl::judge::electrical_failures [dict get $electrical failures] \
                     [rl::judge::electrical_reach $moves]] counted noise
        set worst 0.0
        foreach failure $noise {
            set worst [expr {max($worst, [dict get $failure start] - [dict get $failure slack])}]
        }
        set electrical_noise [list [llength $noise] [format %.2f $worst]]
        rl::step::set_status electrical_noise $electrical_noise
        set electrical_pins {}
        foreach failure $counted {
            lappend failures [list electrical [dict get $failure kind] [dict get $failure view] [dict get $failure pin]]
            lappend electrical_pins [dict get $failure pin]
        }
        set electrical_nets [rl::judge::electrical_sources [lsort -unique $electrical_pins]]

        # Router markers and placement
        if {![dict exists $start_status router_drc]} {
            rl::internal_error "the start step left no router DRC count"
        }
        set drc [dict get $route router_drc]
        set markers {}

        # Any marker that the kept database's report lacks fails the batch
        set new_markers [rl::eco::new_markers [file join $out drc.rpt] [file join $kept drc.rpt]]
        if {$drc > [dict get $start_status router_drc] || [llength $new_markers]} {
            lappend failures [list drc $drc [dict get $start_status router_drc] [llength $new_markers]]
            set markers [lmap marker $new_markers {lrange $marker 1 4}]
        }
        if {[catch {check_placement} message]} {
            lappend failures [list placement $message]
        }

        # Blame, and an explanation for every failing endpoint
        set reach [rl::judge::downstream $moves]
        set entries [rl::judge::resolve_failures [dict get $timing failures] $current $start_table]
        set endpoints [lsort -unique [lmap entry $entries {lindex $entry 0}]]

        # Reach by coupling to the batch's new wires, and markers blamed by the nets they name
        set reach [rl::reach::extend $reach $moves $kept $out]
        set blamed [rl::judge::blame $moves $reach $endpoints {} $electrical_nets]
        set blamed [dict merge [rl::reach::marker_blame $moves $new_markers] $blamed]
        rl::step::set_status unreached_beyond_noise \
            [rl::reach::unreached_beyond_noise $current $kept_table $reach [file join $out unreached.tsv]]
        rl::phase1::find_clock_nets
        set halo [expr {int(round([rl::config::get reroute_halo] * [[ord::get_db_tech] getDbUnitsPerMicron]))}]
        set changed [rl::judge::changed_nets $out]
        rl::step::set_status changed_nets [expr {$changed eq {} ? "unknown" : [dict size [dict get $changed nets]]}]
        rl::judge::write_picks [file join $out picks.tsv]
        set moved_picks [rl::judge::moved_picks [rl::judge::read_picks [file join $out picks_kept.tsv]] \
                             [rl::judge::read_picks [file join $out picks.tsv]]]
        set explained [rl::judge::explain $entries $moves $reach [rl::judge::move_zones $moves $halo] \
                           $changed $moved_picks]
        dict for {index reason} [rl::judge::explained_moves $explained] {
            if {![dict exists $blamed $index]} {
                dict set blamed $index $reason
            }
        }
        set unexplained {}
        foreach result $explained {
            dict incr explanations [lindex $result 6]
            if {[lindex $result 6] in {unexplained reference_pick}} {
                lappend unexplained [lindex $result 0]
            }
        }
        rl::judge::write_explained [file join $out explained.tsv] $explained
        foreach endpoint [concat $unexplained $electrical_pins] {
            set place [rl::judge::pin_place $endpoint]
            if {$place ne {}} {
                lappend places $place
            }
        }
        foreach box $markers {
            lassign $box x1 y1 x2 y2
            lappend places [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
        }
        if {[llength $failures] == 0} {
            set verdict pass
        }

        # Estimate and noise, for the record
        if {[file exists [file join $out estimate.tsv]]} {
            set estimate [rl::timing::read_slacks [file join $out estimate.tsv]]
            set worst [rl::judge::estimate_error $estimate $current $kept_table $reach [file join $out estimate_error.tsv]]
            rl::step::set_status estimate_loss $worst
        }
    }

    # Verdict, candidate rows and the queue
    set rows {}
    set back {}
    set tail {}
    set retry_limit {}
    if {$verdict eq "pass"} {
        rl::judge::set_kept $work $out
        foreach candidate $batch {
            lappend rows [rl::phase1::row $candidate [dict get $candidate target] kept applied]
        }
    } else {
        set index 0
        set waiting {}
        foreach candidate $batch {
            if {[dict exists $blamed $index]} {
                lappend rows [rl::phase1::row $candidate [dict get $candidate target] rejected [dict get $blamed $index]]
            } else {
                dict set waiting $index $candidate
            }
            incr index
        }
        # Survivors: alone when every failure was explained, else split around what was not
        if {([llength $unexplained] || [dict size $blamed] == 0) && [dict size $waiting] > 1} {
            set positions {}
            if {[info exists moves]} {
                set positions [dict filter $moves key {*}[dict keys $waiting]]
            }
            if {[dict size $positions] == [dict size $waiting]} {
                lassign [rl::judge::split_by_region $positions $places] far near
                set back [lmap index $far {dict get $waiting $index}]
                set tail [lmap index $near {dict get $waiting $index}]
            } else {
                set back [dict values $waiting]
            }
            set retry_limit [expr {max(1, int(ceil([llength $batch] / 2.0)))}]
            set survivors_only 0
        } elseif {[dict size $waiting]} {
            set back [dict values $waiting]
            if {[dict get $route routed]} {
                set retry_limit [llength $back]
                set survivors_only 1
            }
        }
        if {[llength $explained]} {
            rl::step::set_status observed_added \
                [rl::judge::add_observed [file join $work observed.tsv] $explained $round]
        }
    }
    set queue [concat $back $queue $tail]
    set retry_path [file join $work retry.tcl]
    file delete -force $retry_path
    if {$verdict ne "pass" && $retry_limit ne {}} {
        set handle [open $retry_path w]
        puts $handle [list set batch_limit $retry_limit]
        puts $handle [list set survivors_only $survivors_only]
        close $handle
    }
    if {$last} {
        rl::phase1::read_waiting [file join $work waiting.tsv]
        lappend rows {*}[rl::phase1::final_rows $queue round_limit]
        set queue {}
    }
    rl::report::append_candidates $candidates_path $rows
    rl::phase1::write_queue $queue_path $queue

    set handle [open [file join $out verdict.tcl] w]
    puts $handle [list set verdict $verdict]
    puts $handle [list set failures [llength $failures]]
    puts $handle [list set first_failures [lrange $failures 0 9]]
    puts $handle [list set blamed $blamed]
    puts $handle [list set requeued [expr {[llength $back] + [llength $tail]}]]
    puts $handle [list set electrical_noise $electrical_noise]
    puts $handle [list set explanations $explanations]
    puts $handle [list set first_explained [lrange $explained 0 19]]
    close $handle
    rl::step::set_status verdict $verdict
    rl::step::set_status failures [llength $failures]
    rl::step::set_status blamed [dict size $blamed]
    rl::step::set_status queue_left [llength $queue]
    rl::step::set_status explanations $explanations
}
