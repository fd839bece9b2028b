# The Vt phase's one-at-a-time pass, run as the driver runs the Vt step on the small block

set shared [unit::shared_run]
set shared_work [dict get $shared work]

# Hooks loaded ahead of the Vt step. They write one Tcl list per event to VT_PASS_TRACE: every
# swap with the count of clock queries so far, the pass's log line with the candidates as they
# stand then, its time guard warning, and at exit whether asking about clocks after the swaps
# reaches the timer again.
set hooks {
    set ::vt_trace [open $::env(VT_PASS_TRACE) w]
    proc ::vt_note {args} {
        puts $::vt_trace [list [clock milliseconds] {*}$args]
        flush $::vt_trace
    }
    vt_note begin

    # Clock queries that reach the timer. The test's own go to the original command.
    set ::vt_clock_queries 0
    rename ::get_property ::vt_get_property
    proc ::get_property {args} {
        if {[lindex $args end] eq "clocks"} {
            incr ::vt_clock_queries
        }
        return [uplevel 1 [list ::vt_get_property {*}$args]]
    }

    # Which pins of the candidates carry a clock and which candidates are clocked, asked by the test
    # itself
    proc ::vt_clock_table {} {
        set pins {}
        set clocked {}
        foreach name [dict keys $::rl::phase2::candidates] {
            set any 0
            foreach pin [get_pins -of_objects [::rl::phase2::sta_instance $name]] {
                set direction [::vt_get_property $pin direction]
                if {$direction ni {input output}} continue
                set carries [expr {[llength [::vt_get_property $pin clocks]] > 0}]
                dict set pins [get_full_name $pin] $carries
                if {$direction eq "input" && $carries} {
                    set any 1
                }
            }
            dict set clocked $name $any
        }
        return [list $pins $clocked]
    }

    # Swaps, and the first one's view of the clocks
    set ::vt_swaps 0
    proc ::vt_wrap_swap {} {
        if {[string match "*vt_original_swap*" [info body ::rl::phase2::swap]]} return
        catch {rename ::rl::phase2::vt_original_swap {}}
        rename ::rl::phase2::swap ::rl::phase2::vt_original_swap
        proc ::rl::phase2::swap {name master} {
            if {[incr ::vt_swaps] == 1} {
                lassign [::vt_clock_table] ::vt_pins ::vt_clocked
                vt_note first_swap $::vt_clock_queries $::vt_pins $::vt_clocked
            }
            set result [::rl::phase2::vt_original_swap $name $master]
            vt_note swap $name $master $::vt_clock_queries
            return $result
        }
    }

    # The pass's log line, with every candidate's state and the family leakage of its masters
    rename ::puts ::vt_puts
    proc ::puts {args} {
        set text [lindex $args end]
        if {[llength $args] == 1
            && [regexp {^vt: time guard reached after (\d+) of (\d+) trials$} $text -> done planned]} {
            vt_note guard $done $planned
        }
        if {[llength $args] == 1 && [regexp {^vt: (\d+) swaps to try one at a time, (\d+) refused by estimate,\
                budget (\d+) trials$} $text -> count refused budget]} {
            set leakage {}
            dict for {name candidate} $::rl::phase2::candidates {
                foreach master [concat [dict get $candidate original] [dict get $candidate variants] \
                        [dict get $::rl::phase2::current_masters $name]] {
                    dict set leakage $master [dict get $::rl::families::table $master leakage_nw]
                }
            }
            vt_note pass $count $refused $::rl::phase2::candidates $::rl::phase2::current_masters $leakage \
                $budget
        }
        return [uplevel 1 [list ::vt_puts {*}$args]]
    }

    # The Vt step sets the deadline after the library is loaded and before any swap
    namespace eval ::rl::phase2 {variable deadline 0}
    proc ::vt_deadline_set {args} {
        if {[info commands ::rl::phase2::swap] eq ""} return
        ::vt_wrap_swap
        if {[info exists ::env(VT_PASS_SET)]} {
            dict for {name value} $::env(VT_PASS_SET) {
                set ::rl::phase2::$name $value
            }
        }
        vt_note deadline $::rl::phase2::deadline $::rl::phase2::budget_seconds
        if {[info exists ::env(VT_PASS_AT_DEADLINE)] && ![info exists ::vt_at_deadline]} {
            set ::vt_at_deadline 1
            trace add variable ::rl::phase2::deadline read ::vt_deadline_now
        }
    }
    trace add variable ::rl::phase2::deadline write ::vt_deadline_set

    # The deadline is now, whenever the phase asks for it
    proc ::vt_deadline_now {args} {
        trace remove variable ::rl::phase2::deadline write ::vt_deadline_set
        set ::rl::phase2::deadline [clock seconds]
        trace add variable ::rl::phase2::deadline write ::vt_deadline_set
        vt_note deadline_read $::rl::phase2::deadline
    }

    # After the swaps, every pin asked again
    proc ::vt_final {} {
        if {[info exists ::vt_final_done] || ![info exists ::vt_pins]} return
        set ::vt_final_done 1
        set before $::vt_clock_queries
        set differ {}
        foreach name [dict keys $::rl::phase2::candidates] {
            foreach pin [get_pins -of_objects [::rl::phase2::sta_instance $name]] {
                set key [get_full_name $pin]
                if {![dict exists $::vt_pins $key]} continue
                if {[catch {::rl::phase2::carries_clock $pin} answer] || $answer != [dict get $::vt_pins $key]} {
                    lappend differ $key
                }
            }
        }
        vt_note end [expr {$::vt_clock_queries - $before}] $differ
    }
    rename ::exit ::vt_exit
    proc ::exit {args} {
        ::vt_final
        close $::vt_trace
        ::vt_exit {*}$args
    }
}

# One Vt step on a copy of the shared run's kept database. The run so far is given as the time of
# the steps before it. Settings, if given, replace variables of the Vt phase before it begins, and
# at_deadline makes the deadline the very second in which the phase reads it.
proc vt_step {name total_minutes elapsed {settings {}} {at_deadline 0}} {
    global shared shared_work hooks
    set folder [unit::fresh vt_pass/$name]
    set work [file join $folder work]
    file mkdir $work
    set kept [string trim [unit::slurp [file join $shared_work kept]]]
    foreach item [list start $kept kept] {
        file copy [file join $shared_work $item] [file join $work $item]
    }
    unit::spit [file join $work steps.tsv] "start/start\t$elapsed\t0\t1000\n"

    # Rows up to the Vt step
    set text ""
    foreach line [split [string trimright [unit::slurp [file join $shared_work candidates.tsv]] \n] \n] {
        if {[lindex [split $line \t] 2] ne "vt"} {
            append text $line \n
        }
    }
    unit::spit [file join $work candidates.tsv] $text

    set values [dict get $shared values]
    dict set values total_minutes $total_minutes
    set config [unit::write_config [file join $folder block.cfg] $values]
    set script [unit::spit [file join $folder vt_hooked.tcl] \
        "$hooks\nsource [list [file join $unit::root tool steps vt.tcl]]\n::vt_final\n"]
    set out [file join $work vt]
    file mkdir $out

    set trace [file join $folder trace.txt]
    set ::env(VT_PASS_TRACE) $trace
    if {[dict size $settings]} {
        set ::env(VT_PASS_SET) $settings
    }
    if {$at_deadline} {
        set ::env(VT_PASS_AT_DEADLINE) 1
    }
    foreach {key value} [list RL_CONFIG $config RL_WORK $work RL_STEP_IN [file join $work $kept] RL_STEP_OUT $out] {
        set ::env($key) $value
    }
    set result [unit::run openroad -no_splash -no_init -exit -threads $unit::threads $script]
    foreach key {RL_CONFIG RL_WORK RL_STEP_IN RL_STEP_OUT VT_PASS_TRACE VT_PASS_SET VT_PASS_AT_DEADLINE} {
        unset -nocomplain ::env($key)
    }
    unit::spit [file join $folder step.log] [dict get $result output]

    set status {}
    if {[file exists [file join $out status.tcl]]} {
        set reader [interp create -safe]
        set names [$reader eval {info vars}]
        $reader eval [unit::slurp [file join $out status.tcl]]
        foreach variable [$reader eval {info vars}] {
            if {$variable ni $names} {
                dict set status $variable [$reader eval [list set $variable]]
            }
        }
        interp delete $reader
    }
    if {[dict get $result status] != 0 || ![dict exists $status status] || [dict get $status status] ne "ok"} {
        error "the Vt step failed:\n[string range [dict get $result output] end-2000 end]"
    }

    set events [lmap line [split [string trimright [unit::slurp $trace] \n] \n] {set line}]
    lassign [unit::read_tsv [file join $work candidates.tsv]] header rows
    set vt_rows {}
    foreach row $rows {
        if {[dict get $row move] eq "vt"} {
            dict set vt_rows [dict get $row instance] $row
        }
    }
    set lines [regexp -all -inline -line {^vt: \d+ swaps to try one at a time, \d+ refused by estimate, budget \d+ trials$} \
        [dict get $result output]]
    set guard_lines [regexp -all -inline -line {^vt: time guard reached after \d+ of \d+ trials$} [dict get $result output]]
    return [dict create status $status events $events rows $vt_rows log_lines $lines guard_lines $guard_lines \
        folder $folder]
}

# The events of one kind
proc events_of {run kind} {
    set found {}
    foreach event [dict get $run events] {
        if {[lindex $event 1] eq $kind} {
            lappend found $event
        }
    }
    return $found
}

proc one_event {run kind} {
    set found [events_of $run $kind]
    if {[llength $found] != 1} {
        error "[llength $found] '$kind' events in [dict get $run folder], not one"
    }
    return [lindex $found 0]
}

# The candidates not at their least leaky variant when the pass begins, from its event
proc waiting_set {run} {
    lassign [one_event $run pass] - - count left candidates masters leakage
    set names {}
    dict for {name candidate} $candidates {
        set least [::tcl::mathfunc::min {*}[lmap master [concat [dict get $candidate original] \
            [dict get $candidate variants]] {dict get $leakage $master}]]
        if {[dict get $leakage [dict get $masters $name]] > $least} {
            lappend names $name
        }
    }
    return $names
}

# The pass's trials in order: swaps after its log line that lower an instance's leakage. An undo
# or a repair moves the other way.
proc trials {run} {
    lassign [one_event $run pass] - - count left candidates masters leakage
    set tried {}
    set open 0
    foreach event [dict get $run events] {
        lassign $event time kind name master
        if {$kind eq "pass"} {
            set open 1
        }
        if {!$open || $kind ne "swap"} continue
        if {[dict get $leakage $master] < [dict get $leakage [dict get $masters $name]]} {
            lappend tried $name
        }
        dict set masters $name $master
    }
    return $tried
}

# The log line's swaps to try and swaps refused by estimate. The line's N counts every waiting swap,
# the refused ones among them.
proc pass_line {run} {
    lassign [one_event $run pass] time - count refused
    return [list [expr {$count - $refused}] $refused]
}

# Seconds from the Vt step's setting of the deadline to the deadline itself
proc guard_seconds {run} {
    lassign [one_event $run deadline] time - deadline
    return [expr {$deadline - $time / 1000.0}]
}

# The final step's 7 minutes and the closing repair round's 5 come off total_minutes
set reserve [expr {60 * (7 + 5)}]

# Unbounded: total_minutes far ahead of the run so far, and no floor
set unbounded [vt_step unbounded 600 600.0 {budget_seconds 0}]

# Past total_minutes with the floor a minute before the phase's start, which leaves the deadline
# alone to decide
set stopped [vt_step stopped 120 7200.0 {budget_seconds -60}]

# Repair that takes back whole fan-in cones from its first round undoes swaps that pass on their own.
# With the normal repair every swap that the small block leaves to the pass is refused by estimate,
# so the time guard is shown with this repair, which leaves the pass swaps to try.
set coarse [vt_step coarse 600 600.0 {budget_seconds 0 path_rounds 0}]
set coarse_stopped [vt_step coarse_stopped 120 7200.0 {budget_seconds -60 path_rounds 0}]

# The deadline reached just as the pass begins
set reached [vt_step reached 600 600.0 {budget_seconds -60 path_rounds 0} 1]

# Past total_minutes with the 15 minutes from the phase's start left as they are
set floor [vt_step floor 120 7200.0 {path_rounds 0}]

# 60 s short of the reserve, and 60 s beyond it
set short [vt_step short 20 [expr {1200.0 - $reserve + 60}] {budget_seconds -60 path_rounds 0}]
set inside [vt_step inside 20 [expr {1200.0 - $reserve - 60}] {budget_seconds -60 path_rounds 0}]

proc clocked_of {run} {
    lindex [one_event $run first_swap] 4
}

test vt_pass-case-has-both-kinds {the small block leaves data and clocked cells to the pass, and some pass alone} -body {
    set kinds [lsort -unique [lmap name [waiting_set $unbounded] {dict get [clocked_of $unbounded] $name}]]
    list [expr {[llength [waiting_set $unbounded]] > 0}] $kinds [expr {[dict get $coarse status recovered] > 0}]
} -result {1 {0 1} 1}

# What is tried, and in which order
test vt_pass-tries-every-waiting-once {with time and trials to spare, every candidate not at its least leaky variant and not refused by estimate is tried once, no other} -body {
    lmap run [list $unbounded $coarse] {
        set tried [trials $run]
        set waiting [waiting_set $run]
        lassign [pass_line $run] count refused
        set outside [lmap name $tried {if {$name in $waiting} continue; set name}]
        list [llength $outside] [expr {[llength $tried] == [llength [lsort -unique $tried]]}] \
            [expr {[llength $tried] == $count}] [expr {$count + $refused == [llength $waiting]}]
    }
} -result {{0 1 1 1} {0 1 1 1}}

test vt_pass-data-before-clocked {every data cell is tried before every clocked cell} -body {
    lmap run [list $unbounded $coarse] {
        set kinds [lmap name [trials $run] {dict get [clocked_of $run] $name}]
        set first_clocked [lsearch $kinds 1]
        set data [lsearch -all $kinds 0]
        expr {$first_clocked < 0 || [llength $data] == 0 || [lindex $data end] < $first_clocked ? "ok" : $kinds}
    }
} -result {ok ok}

test vt_pass-priority-order {within data and within clocked cells, trials go by falling priority} -body {
    lmap run [list $unbounded $coarse] {
        lassign [one_event $run pass] - - - - candidates
        set problems {}
        set last {0 Inf 1 Inf}
        foreach name [trials $run] {
            set kind [dict get [clocked_of $run] $name]
            set priority [dict get $candidates $name priority]
            if {$priority > [dict get $last $kind]} {
                lappend problems "$name at $priority after [dict get $last $kind]"
            }
            dict set last $kind $priority
        }
        set problems
    }
} -result {{} {}}

test vt_pass-priority-is-saving-per-ps {a waiting candidate's priority is its leakage saved at the least leaky variant per ps consumed} -body {
    lmap run [list $unbounded $coarse] {
        lassign [one_event $run pass] - - - - candidates masters leakage
        set problems {}
        foreach name [waiting_set $run] {
            set candidate [dict get $candidates $name]
            set least [::tcl::mathfunc::min {*}[lmap master [dict get $candidate variants] {dict get $leakage $master}]]
            set saving [expr {[dict get $leakage [dict get $candidate original]] - $least}]
            set expected [expr {$saving / [dict get $candidate consumed]}]
            if {abs([dict get $candidate priority] - $expected) > 1e-9 * max(1.0, abs($expected))} {
                lappend problems "$name [dict get $candidate priority] against $expected"
            }
        }
        set problems
    }
} -result {{} {}}

# Time guard
test vt_pass-unbounded-left {far ahead, the time guard lies at total_minutes less the run so far and the reserve} -body {
    set expected [expr {600 * 60 - 600.0 - $reserve}]
    set seconds [guard_seconds $unbounded]
    list [expr {abs($seconds - $expected) <= 2 ? "ok" : "guard $seconds s ahead, $expected expected"}] \
        [llength [dict get $unbounded guard_lines]] [dict get $unbounded status guard_left]
} -result {ok 0 0}

test vt_pass-none-at-deadline {with the guard reached as the pass begins, no trial begins, and the warning says so} -body {
    lassign [pass_line $reached] count refused
    set status [dict get $reached status]
    list [expr {$count + $refused == [llength [waiting_set $reached]] && $count > 0}] [llength [trials $reached]] \
        [dict get $status retried] [expr {[dict get $status guard_left] == $count}] \
        [expr {[dict get $reached guard_lines] eq [list "vt: time guard reached after 0 of $count trials"]}]
} -result {1 0 0 1 1}

test vt_pass-stopped-when-past {past total_minutes and past the floor, nothing is tried} -body {
    lmap run [list $stopped $coarse_stopped] {
        lassign [pass_line $run] count refused
        list [expr {$count + $refused == [llength [waiting_set $run]]}] [llength [trials $run]] \
            [expr {[dict get $run status guard_left] == $count}] [llength [dict get $run guard_lines]]
    }
} -result {{1 0 1 0} {1 0 1 1}}

test vt_pass-reserve-seven-and-five {60 s short of the reserve nothing is tried, 60 s beyond it every swap that the estimate allows is} -body {
    set seconds [guard_seconds $inside]
    list [llength [trials $short]] [llength [dict get $short guard_lines]] \
        [expr {[llength [trials $inside]] == [lindex [pass_line $inside] 0]}] [llength [dict get $inside guard_lines]] \
        [expr {$seconds > 0 && $seconds <= 61}]
} -result {0 1 1 0 1}

test vt_pass-floor {past total_minutes, the pass still has 15 minutes from the phase's start} -body {
    list [expr {[llength [trials $floor]] == [lindex [pass_line $floor] 0]}] [llength [dict get $floor guard_lines]] \
        [dict get $floor status guard_left]
} -result {1 0 0}

test vt_pass-waiting-keeps-batch-verdict {a candidate still waiting at the guard keeps its batch verdict's view and slack in candidates.tsv, with the reason time_guard, and one refused by estimate has the reason timing_estimate} -body {
    lmap run [list $stopped $coarse_stopped] {
        lassign [one_event $run pass] - - - - candidates
        set rows [dict get $run rows]
        set problems {}
        foreach name [waiting_set $run] {
            set verdict [dict get $candidates $name verdict]
            if {![dict exists $rows $name]} {
                lappend problems "$name has no vt row"
                continue
            }
            set row [dict get $rows $name]
            set reason time_guard
            if {$verdict ne {} && [dict get $verdict reason] eq "timing_estimate"} {
                set reason timing_estimate
            }
            if {[dict get $row outcome] ne "rejected" || $verdict eq {}
                || [dict get $row reason] ne $reason || [dict get $row view] ne [dict get $verdict view]
                || ![string is double -strict [dict get $row slack_ps]]
                || abs([dict get $row slack_ps] - [dict get $verdict slack_ps]) > 0.006} {
                lappend problems "$name: [dict get $row outcome] [dict get $row reason] [dict get $row view]\
                    [dict get $row slack_ps], batch verdict {$verdict}"
            }
        }
        list [expr {[llength [waiting_set $run]] > 0}] $problems
    }
} -result {{1 {}} {1 {}}}

# Clock pins, asked before the first swap and never again
test vt_pass-clocks-before-first-swap {no clock query reaches the timer after the first swap} -body {
    lmap run [list $unbounded $coarse] {
        set before [lindex [one_event $run first_swap] 2]
        set after [expr {[lindex [events_of $run swap] end 4] - $before}]
        list [expr {$before > 0}] $after
    }
} -result {{1 0} {1 0}}

test vt_pass-clocks-same-after-swaps {asked after the swaps, every pin gives its answer from before, with no timing query} -body {
    lassign [one_event $unbounded end] time - queries differ
    list $queries [llength $differ] [expr {[llength [events_of $unbounded swap]] > 0}]
} -result {0 0 1}

# Status counts
proc counts {run} {
    set status [dict get $run status]
    lmap key {waiting retried recovered refused_estimate budget_left guard_left} {expr {[dict exists $status $key] ? [dict get $status $key] : "missing"}}
}

proc kept_rows {run} {
    set count 0
    dict for {name row} [dict get $run rows] {
        incr count [expr {[dict get $row outcome] eq "kept"}]
    }
    return $count
}

test vt_pass-status-tried {waiting and refused_estimate are the log's N and R, every one waiting and not refused is retried, none is left, and recovered counts the trials kept} -body {
    lmap {run without} [list $unbounded $stopped $coarse $coarse_stopped] {
        lassign [counts $run] waiting retried recovered refused budget_left guard_left
        set kept_tried 0
        foreach name [trials $run] {
            incr kept_tried [expr {[dict get $run rows $name outcome] eq "kept"}]
        }
        list [expr {$waiting == [lindex [pass_line $run] 0] + $refused}] [expr {$retried == [llength [trials $run]]}] \
            [expr {$retried == $waiting - $refused}] [expr {$recovered == $kept_tried}] \
            [expr {[kept_rows $run] == [kept_rows $without] + $recovered}] \
            [expr {$refused == [lindex [pass_line $run] 1]}] $budget_left $guard_left
    }
} -result {{1 1 1 1 1 1 0 0} {1 1 1 1 1 1 0 0}}

test vt_pass-status-stopped {with no time the log's N still waits, none retried, none recovered, every one left at the guard} -body {
    lmap run [list $coarse_stopped $reached] {
        lassign [counts $run] waiting retried recovered refused budget_left guard_left
        list [expr {$waiting == [lindex [pass_line $run] 0] + $refused && $waiting > $refused}] $retried \
            $recovered $budget_left [expr {$guard_left == $waiting - $refused}]
    }
} -result {{1 0 0 0 1} {1 0 0 0 1}}

test vt_pass-log-line-once {the Vt step logs the pass's line exactly once} -body {
    lmap run [list $unbounded $reached $stopped $floor $coarse] {llength [dict get $run log_lines]}
} -result {1 1 1 1 1}
