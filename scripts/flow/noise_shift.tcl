#!/usr/bin/env tclsh
# Reroute noise per view, from two sign-off runs of the same cells: the start and its reroute.
# Usage: noise_shift.tcl START_OUT REROUTE_OUT RESULT.tsv RUN_NAME
# A shift is a loss in ps, start less reroute, and a gain counts as no loss, since the figures
# are tolerances. endpoint_shift is the largest loss at any endpoint, tns sums negative slacks.

if {[llength $argv] != 4} {
    puts stderr "usage: noise_shift.tcl START_OUT REROUTE_OUT RESULT.tsv RUN_NAME"
    exit 2
}
lassign $argv start_out reroute_out result run_name
# MODES names another block's modes, in the order of the table
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : {func bringup}}]
set views [concat {*}[lmap mode $modes { list $mode/slow $mode/SS $mode/fast $mode/FF }]]

# {endpoint slack_ps} of one analysis, worst over path groups, from sign-off's sta.tsv
proc slacks {out view analysis} {
    set file [file join $out timing $view sta.tsv]
    if {![file readable $file]} { error "noise_shift: $file cannot be read" }
    set channel [open $file]
    set found [dict create]
    set ended 0
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "end"} { set ended 1 }
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $analysis} continue
        set value [lindex $fields 4]
        if {![string is double -strict $value]} { error "noise_shift: $file: unreadable slack in: $line" }
        set slack [expr {$value * 1000.0}]
        set endpoint [lindex $fields 5]
        if {![dict exists $found $endpoint] || $slack < [dict get $found $endpoint]} { dict set found $endpoint $slack }
    }
    close $channel
    if {!$ended} { error "noise_shift: $file is cut off" }
    if {![dict size $found]} { error "noise_shift: $file has no $analysis slack" }
    return $found
}

proc worst_and_total {found} {
    set worst Inf
    set total 0.0
    dict for {endpoint slack} $found {
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    return [list $worst $total]
}

set rows {}
foreach {view corner} $views {
    foreach analysis {max min} {
        set before [slacks $start_out $corner $analysis]
        set after [slacks $reroute_out $corner $analysis]
        set missing [lmap endpoint [dict keys $before] { if {[dict exists $after $endpoint]} continue; set endpoint }]
        set extra [lmap endpoint [dict keys $after] { if {[dict exists $before $endpoint]} continue; set endpoint }]
        if {[llength $missing] || [llength $extra]} {
            error "noise_shift: $view $analysis: [llength $missing] endpoints only in the start and [llength $extra] only in the reroute, such as [lindex [concat $missing $extra] 0]"
        }
        set largest -Inf
        dict for {endpoint slack} $before {
            set largest [expr {max($largest, $slack - [dict get $after $endpoint])}]
        }
        lassign [worst_and_total $before] worst_before total_before
        lassign [worst_and_total $after] worst_after total_after
        lappend rows [format "%s\t%s\t%.2f\t%.2f\t%.2f" $view $analysis [expr {max(0.0, $largest)}] \
            [expr {max(0.0, $worst_before - $worst_after)}] [expr {max(0.0, $total_before - $total_after)}]]
    }
}

set channel [open $result.tmp w]
puts $channel "# reroute noise of $run_name, by scripts/flow/noise_shift.tcl from sign-off runs $start_out and $reroute_out"
puts $channel "view\tanalysis\tendpoint_shift_ps\twns_shift_ps\ttns_shift_ps"
puts $channel [join $rows \n]
close $channel
file rename -force $result.tmp $result
puts [join $rows \n]
