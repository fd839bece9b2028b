# Acceptance rule on made-up slack tables

unit::load_tool
rl::config::read [file join $unit::cases accept accept.cfg]

# func/fast min is the specification's worked example: W0 = 1.5, n = 0.3,
# estimate error 2.0, so g = 2.3 and F = 3.8. The other views are easy.
set start {
    func/slow {max {P 50.00 Q 0.10} min {R 20.00}}
    func/fast {max {S 60.00} min {A 25.00 B 2.40 C 1.50}}
}

# The start table with some slacks changed
proc changed {table view analysis args} {
    foreach {endpoint slack} $args {
        dict set table $view $analysis $endpoint $slack
    }
    return $table
}

proc incremental {args} {
    dict get [rl::timing::accept_incremental [changed $::start {*}$args]] accepted
}

proc batch {args} {
    dict get [rl::timing::accept_batch [changed $::start {*}$args]] accepted
}

proc failing {result} {
    lsort -unique [lmap failure [dict get $result failures] {dict get $failure endpoint}]
}

rl::timing::set_sram_endpoints {}
rl::timing::set_reference $start $start

test acceptance-floor {the floor of the worked example is 3.8 ps} -body {
    format %.2f [rl::timing::floor func/fast min]
} -result 3.80

test acceptance-unchanged {the start itself passes both rules} -body {
    list [incremental func/fast min] [batch func/fast min]
} -result {1 1}

# Worked example, screening: A may drop to the floor, B not at all
test acceptance-example-screening {A to 3.8 passes, to 3.79 fails, B below 2.4 fails} -body {
    list [incremental func/fast min A 3.80] [incremental func/fast min A 3.79] \
        [incremental func/fast min B 2.40] [incremental func/fast min B 2.39]
} -result {1 0 1 0}

# Worked example, after the reroute: A keeps 3.5 and B keeps 2.1
test acceptance-example-batch {A down to 3.5 and B down to 2.1 pass, a hundredth less fails} -body {
    list [batch func/fast min A 3.50] [batch func/fast min A 3.49] \
        [batch func/fast min B 2.10] [batch func/fast min B 2.09]
} -result {1 0 1 0}

# R1: a batch whose only losses lie within the noise is kept
test acceptance-r1-noise-kept {losses under n on the hold wall keep the batch} -body {
    batch func/fast min B 2.20 C 1.30
} -result 1

# R1: an endpoint that met and now fails backs the batch out, even within the noise
test acceptance-r1-met-now-fails {Q from 0.10 to -0.05 backs the batch out} -body {
    set result [rl::timing::accept_batch [changed $start func/slow max Q -0.05]]
    list [dict get $result accepted] [failing $result]
} -result {0 Q}

# Batch rule: the view's worst slack keeps within the WNS noise
test acceptance-batch-wns {a failing endpoint may lose n, but WNS only its own allowance} -body {
    set failing_start [changed $start func/slow max E -10.00]
    rl::timing::set_reference $failing_start $failing_start
    set within [dict get [rl::timing::accept_batch [changed $failing_start func/slow max E -10.40]] accepted]
    set beyond [dict get [rl::timing::accept_batch [changed $failing_start func/slow max E -10.60]] accepted]
    list $within $beyond
} -cleanup {
    rl::timing::set_reference $start $start
} -result {1 0}

# Batch rule: TNS keeps within the TNS noise
test acceptance-batch-tns {five endpoints each within n can still break the TNS allowance} -body {
    set failing_start [changed $start func/slow max E0 -5.00 E1 -1.00 E2 -1.00 E3 -1.00 E4 -1.00 E5 -1.00]
    rl::timing::set_reference $failing_start $failing_start
    set within [dict get [rl::timing::accept_batch [changed $failing_start func/slow max \
        E1 -1.50 E2 -1.50 E3 -1.50 E4 -1.50 E5 -1.50]] accepted]
    set beyond [dict get [rl::timing::accept_batch [changed $failing_start func/slow max \
        E1 -1.90 E2 -1.90 E3 -1.90 E4 -1.90 E5 -1.90]] accepted]
    list $within $beyond
} -cleanup {
    rl::timing::set_reference $start $start
} -result {1 0}

# S4: noise accepted with round 1 left B at 2.2, so round 2 compares B with 2.2
test acceptance-s4-kept-slack {after a kept batch left B at 2.2, a swap that keeps B at 2.2 passes} -body {
    set kept [changed $start func/fast min B 2.20]
    rl::timing::set_reference $start $kept
    list [dict get [rl::timing::accept_incremental $kept] accepted] \
        [dict get [rl::timing::accept_incremental [changed $kept func/fast min B 2.19]] accepted]
} -cleanup {
    rl::timing::set_reference $start $start
} -result {1 0}

# S1: no move may lower hold slack at an SRAM pin, however far above the floor
test acceptance-s1-sram-screening {an SRAM endpoint may not lose 0.01 ps where a cell endpoint may} -body {
    set cell [incremental func/fast min A 24.99]
    rl::timing::set_sram_endpoints {A}
    rl::timing::set_reference $start $start
    set sram [incremental func/fast min A 24.99]
    list $cell $sram
} -cleanup {
    rl::timing::set_sram_endpoints {}
    rl::timing::set_reference $start $start
} -result {1 0}

# S1: after a reroute an SRAM endpoint is held to its own slack less the noise,
# not to the floor
test acceptance-s1-sram-batch {an SRAM endpoint 0.4 ps down fails a batch that a cell endpoint passes} -body {
    set cell [batch func/fast min A 24.60]
    rl::timing::set_sram_endpoints {A}
    rl::timing::set_reference $start $start
    set sram [batch func/fast min A 24.60]
    list $cell $sram
} -cleanup {
    rl::timing::set_sram_endpoints {}
    rl::timing::set_reference $start $start
} -result {1 0}

# An endpoint that the start timed and a batch no longer times fails
test acceptance-untimed-endpoint {a met endpoint without a row after the reroute fails the batch} -body {
    set table $start
    dict unset table func/fast min A
    dict get [rl::timing::accept_batch $table] accepted
} -result 0

# Slack tables: the written file reads back, and a damaged line is an error
test acceptance-slack-table {write_slacks and read_slacks round trip, a bad line fails} -body {
    set folder [unit::fresh acceptance]
    set path [file join $folder slacks.tsv]
    rl::timing::write_slacks $path $start
    set back [rl::timing::read_slacks $path]
    set same [expr {[dict get $back func/fast min B] == 2.4 && [dict get $back func/slow max Q] == 0.1}]
    set text [unit::slurp $path]
    unit::spit $path [string map [list "\tB\t2.40" "\tB\tabc"] $text]
    set code [catch {rl::timing::read_slacks $path} message]
    list $same [string match {*cannot read*} $message] [lindex [split $text \n] 0]
} -result [list 1 1 "view\tanalysis\tendpoint\tslack_ps"]

# Electrical rule on made-up snapshots (kind, view, pin, slack)
set electrical_start {
    max_transition {func/slow {u1/A -2.00} func/fast {}}
    max_capacitance {func/slow {} func/fast {}}
    max_fanout {func/slow {} func/fast {}}
}

test acceptance-electrical-new-violation {a pin that gains a violation fails} -body {
    set now $electrical_start
    dict set now max_fanout func/slow u2/Y -1.00
    dict get [rl::timing::electrical_ok $electrical_start $now] accepted
} -result 0

test acceptance-electrical-worse {a violating pin that gets worse fails, one that holds passes} -body {
    set worse $electrical_start
    dict set worse max_transition func/slow u1/A -2.50
    set better $electrical_start
    dict set better max_transition func/slow u1/A -1.50
    list [dict get [rl::timing::electrical_ok $electrical_start $worse] accepted] \
        [dict get [rl::timing::electrical_ok $electrical_start $electrical_start] accepted] \
        [dict get [rl::timing::electrical_ok $electrical_start $better] accepted]
} -result {0 1 1}
