# The Vt pass's refusal by estimate against room, and its budget of trials

set logic [file join $unit::cases logic]
set base [unit::config_values [file join $logic room.cfg]]
set folder [unit::build_case room [file join $logic room.v] room_case [dict get $base lef_files]]
set spef [file join $folder room.spef]

set values $base
dict set values odb [file join $folder room.odb]
dict set values verilog [file join $folder room.v]
dict set values noise [file join $logic room_noise.tsv]
dict set values modes [list func [list sdc [list [file join $logic room.sdc]]]]
dict set values spef [list slow $spef fast $spef typical $spef]

# Every master that the Vt step gives an instance after the pass's opening line, and that line
set hooks {
    set ::room_trace [open $::env(ROOM_TRACE) w]
    set ::room_open 0
    rename ::puts ::room_puts
    proc ::puts {args} {
        set text [lindex $args end]
        if {[llength $args] == 1 && [string match "vt: * swaps to try one at a time*" $text]} {
            set ::room_open 1
            ::room_puts $::room_trace [list open $text]
            flush $::room_trace
        }
        return [uplevel 1 [list ::room_puts {*}$args]]
    }
    rename ::replace_cell ::room_replace_cell
    proc ::replace_cell {instances master} {
        if {$::room_open} {
            foreach inst $instances {
                if {[catch {get_full_name $inst} name]} {
                    set name $inst
                }
                set from [get_property [get_cells $name] ref_name]
                ::room_puts $::room_trace [list swap $name $from $master]
                flush $::room_trace
            }
        }
        return [uplevel 1 [list ::room_replace_cell $instances $master]]
    }
}

# Phase 2 and the final check only. Phase 3 extracts the routed wires, which
# the given parasitics leave out, so its verdict may fail with every output
# written (exit 1).
proc room_run {name settings} {
    global folder values hooks
    set here $values
    dict for {key value} $settings {
        dict set here $key $value
    }
    set config [unit::write_config [file join $folder $name.cfg] $here]
    set out [file join $folder $name]
    set trace [file join $folder $name.trace]
    set ::env(ROOM_TRACE) $trace
    set path [unit::hook_vt_step room_$name $hooks]
    try {
        set result [unit::recover -config $config -out $out -rounds 0 -phases {2 3} -threads 2 -keep_work]
    } finally {
        set ::env(PATH) $path
        unset ::env(ROOM_TRACE)
    }
    unit::spit [file join $folder $name.log] [dict get $result output]
    if {[file exists [file join $out error.txt]] || [dict get $result status] ni {0 1}
        || ![file exists [file join $out summary.txt]]} {
        error "the tool stopped on $name (exit [dict get $result status]):\n[string range [dict get $result output] end-1500 end]"
    }

    set rows {}
    foreach row [lindex [unit::read_tsv [file join $out candidates.tsv]] 1] {
        if {[dict get $row move] eq "vt"} {
            dict set rows [dict get $row instance] $row
        }
    }
    set status {}
    set reader [interp create -safe]
    set names [$reader eval {info vars}]
    $reader eval [unit::slurp [file join $out work vt status.tcl]]
    foreach variable [$reader eval {info vars}] {
        if {$variable ni $names} {
            dict set status $variable [$reader eval [list set $variable]]
        }
    }
    interp delete $reader

    # A trial moves an instance to a less leaky Vt (LVT to RVT in this case), an undo the other way
    set opening {}
    set trials {}
    if {[file exists $trace]} {
        foreach line [split [string trim [unit::slurp $trace]] \n] {
            if {[lindex $line 0] eq "open"} {
                lappend opening [lindex $line 1]
            } elseif {[lindex $line 0] eq "swap" && [string match *_L [lindex $line 2]]
                    && [string match *_R [lindex $line 3]]} {
                lappend trials [lindex $line 1]
            }
        }
    }
    return [dict create out $out rows $rows status $status opening $opening trials $trials \
        summary [unit::slurp [file join $out summary.txt]] start [file join $out work start slacks.tsv]]
}

proc status_of {run key} {
    expr {[dict exists $run status $key] ? [dict get $run status $key] : "missing"}
}

proc reason {run name} {
    set row [dict get $run rows $name]
    return "[dict get $row outcome] [dict get $row reason]"
}

# The start's slacks in ps by view, analysis and endpoint, with each view's floor
proc start_slacks {run} {
    global values logic
    lassign [unit::read_tsv [dict get $run start]] header rows
    set slacks {}
    foreach row $rows {
        dict set slacks [dict get $row view] [dict get $row analysis] [dict get $row endpoint] [dict get $row slack_ps]
    }
    lassign [unit::read_tsv [file join $logic room_noise.tsv]] header noise
    set floors {}
    foreach row $noise {
        set view [dict get $row view]
        set analysis [dict get $row analysis]
        if {![dict exists $slacks $view $analysis]} continue
        set worst [tcl::mathfunc::min {*}[dict values [dict get $slacks $view $analysis]]]
        dict set floors $view $analysis [expr {max($worst, 0) + [dict get $row endpoint_shift_ps]
            + [dict get $values estimate_error $analysis]}]
    }
    return [list $slacks $floors]
}

# A fresh session at the slow corner: the cost of tail and of fan_1 on their
# own paths, and the slew of fan_1's net, each with the LVT and the RVT cell
set probe [string map [list @LIBERTY@ [list [dict get $values corners slow liberty]] \
    @ODB@ [list [dict get $values odb]] @SPEF@ [list $spef] @SDC@ [list [file join $logic room.sdc]]] {
    suppress_message STA 1212
    foreach path @LIBERTY@ {
        read_liberty $path
    }
    read_db @ODB@
    read_spef @SPEF@
    read_sdc @SDC@
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation
    foreach vt {L R} {
        replace_cell [get_cells tail] INVx1_ASAP7_75t_$vt
        replace_cell [get_cells fan_1] INVx1_ASAP7_75t_$vt
        set slacks {}
        foreach endpoint {p_capture/D e1_capture/D} {
            set end [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max] 0]
            lappend slacks [expr {[$end slack] * 1e12}]
        }
        puts "PROBE $vt $slacks [get_property [get_pins e1_capture/D] slew_max]"
    }
}]
set probed [unit::openroad vt_budget/probe $probe 0]
set probe_values {}
foreach {- vt tail_slack fan_slack slew} [regexp -all -inline -line {^PROBE (\S+) (\S+) (\S+) (\S+)$} [dict get $probed output]] {
    dict set probe_values $vt [list $tail_slack $fan_slack $slew]
}
if {[dict size $probe_values] != 2} {
    error "the probe of the case failed:\n[string range [dict get $probed output] end-1500 end]"
}
lassign [dict get $probe_values L] tail_lvt fan_lvt slew_lvt
lassign [dict get $probe_values R] tail_rvt fan_rvt slew_rvt
set tail_cost [expr {$tail_lvt - $tail_rvt}]
set fan_cost [expr {$fan_lvt - $fan_rvt}]

set open [room_run open {}]
set budget [room_run budget {vt_trials 1}]

# The case: tail's path has large slack but less room in func/slow than half
# tail's own cost, and the fan-out drivers' paths have room for three times
# their cost in every view and analysis, though an RVT driver breaks the
# net's slew limit
test vt_budget-case {tail has slack but no room, the fan-out drivers have room but an RVT driver breaks the slew limit} -body {
    lassign [start_slacks $open] slacks floors
    set problems {}
    set slack [dict get $slacks func/slow max p_capture/D]
    set room [expr {$slack - [dict get $floors func/slow max]}]
    if {$slack < 50 || $room <= 0 || $room >= 0.5 * $tail_cost} {
        lappend problems "tail's path: slack $slack, room $room over the floor, cost $tail_cost"
    }
    foreach view {func/slow func/fast} {
        foreach analysis {max min} {
            foreach endpoint {e1_capture/D e2_capture/D e1_sink_0/D e2_sink_0/D} {
                set slack [dict get $slacks $view $analysis $endpoint]
                set room [expr {$slack - min($slack, [dict get $floors $view $analysis])}]
                if {$room < 3 * $fan_cost} {
                    lappend problems "$endpoint in $view $analysis has [format %.2f $room] ps of room for a cost of [format %.2f $fan_cost]"
                }
            }
        }
    }
    set limit 59.0
    if {!($slew_lvt < $limit - 2 && $slew_rvt > $limit + 2)} {
        lappend problems "fan-out slew [format %.2f $slew_lvt] ps with LVT and [format %.2f $slew_rvt] with RVT against $limit"
    }
    set problems
} -result {}

# Refusal by estimate against room
test vt_budget-refused-by-room {a swap with slack but no room is refused by estimate and never tried} -body {
    list [reason $open tail] [expr {"tail" in [dict get $open trials]}] [status_of $open refused_estimate]
} -result {{rejected timing_estimate} 0 1}

test vt_budget-room-tried {swaps with room are tried, each once} -body {
    lmap name {fan_1 fan_2} {
        list $name [reason $open $name] [llength [lsearch -all -exact [dict get $open trials] $name]]
    }
} -result {{fan_1 {rejected electrical} 1} {fan_2 {rejected electrical} 1}}

# The budget in trials
test vt_budget-stops-at-count {with vt_trials 1 exactly one trial is made and the other waiting swap gets trial_budget} -body {
    set tried [dict get $budget trials]
    set left [lmap name {fan_1 fan_2} {expr {$name in $tried ? [continue] : $name}}]
    list [llength $tried] [expr {[lindex $tried 0] in {fan_1 fan_2}}] [lmap name $left {reason $budget $name}] \
        [reason $budget tail] [status_of $budget retried] [status_of $budget budget_left]
} -result {1 1 {{rejected trial_budget}} {rejected timing_estimate} 1 1}

# The default budget: floor(3000 / (10.3e-6 * N)) for N standard cells with signal pins
test vt_budget-default {without vt_trials, the log gives the default budget from the block's size} -body {
    set cells [regexp -all -line {^\s*\S+_ASAP7_75t_[LR]\s+\S+\s*\(} [unit::slurp [file join $logic room.v]]]
    set expected [expr {int(floor(3000 / (10.3e-6 * $cells)))}]
    set line [lindex [dict get $open opening] 0]
    if {![regexp {budget (\d+) trials} $line -> logged]} {
        set logged "no budget in '$line'"
    }
    expr {$logged == $expected ? "ok" : "$logged, expected $expected for $cells cells"}
} -result ok

# Counts in the log, status.tcl, summary.txt and candidates.tsv
set count_keys {waiting refused_estimate retried recovered budget_left guard_left}

proc count_problems {run trials} {
    global count_keys
    set status [dict get $run status]
    set problems {}
    foreach key $count_keys {
        if {![dict exists $status $key]} {
            lappend problems "status.tcl has no $key"
            dict set status $key -1
        }
    }
    if {[llength [dict get $run opening]] != 1} {
        lappend problems "[llength [dict get $run opening]] opening lines, not one"
    } elseif {![regexp {^vt: (\d+) swaps to try one at a time, (\d+) refused by estimate, budget (\d+) trials$} \
            [lindex [dict get $run opening] 0] -> waiting refused logged]} {
        lappend problems "opening line '[lindex [dict get $run opening] 0]'"
    } else {
        if {$waiting != [dict get $status waiting] || $refused != [dict get $status refused_estimate]} {
            lappend problems "the log gives $waiting waiting and $refused refused, status.tcl\
                [dict get $status waiting] and [dict get $status refused_estimate]"
        }
        if {$trials ne {} && $logged != $trials} {
            lappend problems "the log gives a budget of $logged trials, not $trials"
        }
    }
    set counted {}
    dict for {name row} [dict get $run rows] {
        dict incr counted [dict get $row reason]
    }
    foreach {reason key} {timing_estimate refused_estimate trial_budget budget_left time_guard guard_left} {
        set rows [expr {[dict exists $counted $reason] ? [dict get $counted $reason] : 0}]
        if {$rows != [dict get $status $key]} {
            lappend problems "candidates.tsv has $rows $reason rows, status.tcl $key [dict get $status $key]"
        }
    }
    set tried [llength [dict get $run trials]]
    if {$tried != [dict get $status retried]} {
        lappend problems "$tried trials made, status.tcl retried [dict get $status retried]"
    }
    set kept 0
    foreach name [dict get $run trials] {
        incr kept [expr {[dict get $run rows $name outcome] eq "kept"}]
    }
    if {$kept != [dict get $status recovered]} {
        lappend problems "$kept trials kept, status.tcl recovered [dict get $status recovered]"
    }
    return $problems
}

test vt_budget-counts-agree {the log, status.tcl, candidates.tsv and the trials made give the same counts} -body {
    list [count_problems $open {}] [count_problems $budget 1]
} -result {{} {}}

test vt_budget-summary-line {the summary's vt_pass line carries every count of status.tcl under its name} -body {
    lmap run [list $open $budget] {
        if {![regexp -line {^vt_pass\s+(.*)$} [dict get $run summary] -> line]} {
            list "summary.txt has no vt_pass line"
        } else {
            lmap key $count_keys {
                set index [lsearch -exact $line $key]
                expr {$index >= 0 && [lindex $line $index+1] eq [status_of $run $key] ? [continue]
                    : "'$line' does not give $key [status_of $run $key]"}
            }
        }
    }
} -result {{} {}}

# Every candidate not at its least leaky variant when the pass begins is waiting, and each is refused,
# tried or left at the budget or the guard, once
test vt_budget-waiting-accounted {refused, tried and left add up to the swaps waiting, the refused among them} -body {
    lmap run [list $open $budget] {
        set sum [expr {[status_of $run refused_estimate] + [status_of $run retried]
            + [status_of $run budget_left] + [status_of $run guard_left]}]
        list [status_of $run waiting] $sum
    }
} -result {{3 3} {3 3}}

test vt_budget-counts {the pass's counts on the case, without a budget and with vt_trials 1} -body {
    lmap run [list $open $budget] {
        lmap key {refused_estimate retried recovered budget_left guard_left} {status_of $run $key}
    }
} -result {{1 2 0 0 0} {1 1 0 1 0}}
