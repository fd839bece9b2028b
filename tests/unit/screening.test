# The screening budget of phase 1: candidates still waiting when it runs out are rejected with
# the reason screening_budget, best score first screened, and a run within budget has none.

set run [unit::shared_run]
set values [dict get $run values]
set folder [unit::fresh screening]
set work [file join $folder work]
file mkdir $work
file copy [file join [dict get $run work] start] [file join $work start]
unit::spit [file join $work kept] "start\n"

proc reasons {path} {
    set counts {}
    foreach row [lindex [unit::read_tsv $path] 1] {
        if {[dict get $row move] ni {remove downsize}} continue
        dict incr counts [dict get $row reason]
    }
    return $counts
}

# A budget of about a tenth of a second
dict set values screening_minutes 0.002
set config [unit::write_config [file join $folder block.cfg] $values]
set round1 [file join $work round1]
set status [unit::step evaluate $config $work "" $round1 1]
set counts [reasons [file join $work candidates.tsv]]

test screening-budget-rows {candidates left when the budget runs out are rejected with screening_budget} -body {
    expr {[dict exists $counts screening_budget] && [dict get $counts screening_budget] > 0
          && [dict get $status unscreened] == [dict get $counts screening_budget]}
} -result 1

test screening-budget-each-once {each move left by the budget has one row, and none of them was queued} -body {
    set seen {}
    set problems {}
    foreach row [lindex [unit::read_tsv [file join $work candidates.tsv]] 1] {
        if {[dict get $row reason] ne "screening_budget"} continue
        set key [dict get $row instance]/[dict get $row move]
        if {[dict exists $seen $key]} {
            lappend problems "$key twice"
        }
        dict set seen $key 1
    }
    set queued [concat [lrange [split [string trim [unit::slurp [file join $work queue.tsv]]] \n] 1 end] \
        [lrange [split [string trim [unit::slurp [file join $round1 batch.tsv]]] \n] 1 end]]
    foreach line $queued {
        set name [lindex [split $line \t] 0]
        foreach move {remove downsize} {
            if {[dict exists $seen $name/$move]} {
                lappend problems "$name/$move queued and left by the budget"
            }
        }
    }
    set problems
} -result {}

test screening-within-budget {the shared run, screened within its ten minutes, has no screening_budget row} -body {
    dict exists [reasons [file join [dict get $run work] candidates.tsv]] screening_budget
} -result 0

# Limit counts of a trial. Tight slew and capacitance limits give the small
# block hundreds of violating pins, and every trial's count from the nets it
# can reach must equal the timer's count over the whole design. Note that no
# trial here changes a pin's verdict beyond the nets it touches, so a count
# over the touched nets alone would pass as well.
set script [format {
    rl::config::read %s
    set start %s
    rl::load::design [rl::judge::database $start]
    rl::load::scenes [file join $start spef] 0
    rl::families::read [file join $start families.tsv]
    set table [rl::timing::read_slacks [file join $start slacks.tsv]]
    foreach view [rl::config::views] {
        set_mode [rl::load::mode_of $view]
        set_max_transition 25 [current_design]
        set_max_capacitance 1.5 [current_design]
    }
    rl::phase1::setup $table $table
    puts "COUNTS $rl::phase1::violation_counts"

    set checked 0
    set mismatches {}
    rename rl::phase1::count_violation rl::phase1::count_violation_local
    proc rl::phase1::count_violation {touched reached fresh_name} {
        upvar 1 $fresh_name fresh
        set grew [rl::phase1::count_violation_local $touched $reached fresh]
        set now [rl::phase1::violation_counts]
        foreach kind {max_transition max_capacitance} {
            if {![dict exists $fresh $kind]} continue
            set count [dict get $rl::phase1::violators $kind count]
            dict for {name pins} [dict get $fresh $kind] {
                if {[dict exists $rl::phase1::violators $kind nets $name]} {
                    incr count -[llength [dict get $rl::phase1::violators $kind nets $name]]
                }
                incr count [llength $pins]
            }
            if {$count != [dict get $now $kind]} {
                lappend ::mismatches "$kind $count [dict get $now $kind]"
            }
        }
        incr ::checked
        return $grew
    }
    set untouched [rl::untouched::read [file join $start untouched.tsv]]
    rl::phase1::screen [rl::phase1::candidates $untouched]
    puts "CHECKED $checked"
    puts "MISMATCHES [llength $mismatches] [lrange $mismatches 0 2]"

    # A violation that the setup's table lacks must stop it
    set pin {}
    dict for {view found} [dict get $rl::phase1::electrical max_transition] {
        if {[dict size $found]} {
            set pin [lindex [dict keys $found] 0]
        }
    }
    foreach view [dict keys [dict get $rl::phase1::electrical max_transition]] {
        dict unset rl::phase1::electrical max_transition $view $pin
    }
    set code [catch {rl::phase1::set_violators} message]
    puts "MISSING $code $message"
} [list [dict get $run config]] [list [file join [dict get $run work] start]]]
set counted [unit::openroad screening/counts $script]
set output [dict get $counted output]

test screening-counts-violations {the tight limits give violating pins of both kinds} -body {
    expr {[regexp {COUNTS max_transition (\d+) max_capacitance (\d+)} $output -> slews caps] && $slews > 0 && $caps > 0}
} -result 1

test screening-counts-local {every counted trial's local limit counts equal the timer's whole-design counts} -body {
    expr {[regexp {CHECKED (\d+)} $output -> checked] && $checked > 0 && [regexp {MISMATCHES 0 } $output]}
} -result 1

test screening-counts-missing-violation {a violating pin that the setup's table lacks is an internal error} -body {
    regexp {MISSING 1 recover_leakage: the max_transition report lists} $output
} -result 1

# Phase 1 time budget: with a total far below one round's cost, evaluate starts no round and the
# screened moves end as time_budget, or with the rule that kept them out
set budget_values [dict get $run values]
dict set budget_values total_minutes 0.01
set budget_folder [unit::fresh screening_time_budget]
set budget_work [file join $budget_folder work]
file mkdir $budget_work
file copy [file join [dict get $run work] start] [file join $budget_work start]
unit::spit [file join $budget_work kept] "start\n"
set budget_config [unit::write_config [file join $budget_folder block.cfg] $budget_values]
set budget_status [unit::step evaluate $budget_config $budget_work "" [file join $budget_work round1] 1]

test budget-evaluate-no-round {a round that does not fit the total is not started, and no move is left waiting} -body {
    set counts [reasons [file join $budget_work candidates.tsv]]
    set queued [llength [lindex [unit::read_tsv [file join $budget_work queue.tsv]] 1]]
    list [dict get $budget_status budget_fits] [dict get $budget_status batch_size] $queued \
        [expr {[dict exists $counts time_budget] && [dict get $counts time_budget] > 0}] \
        [dict exists $counts round_limit]
} -result {0 0 0 1 0}
