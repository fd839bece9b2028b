#!/usr/bin/env tclsh
# endpoint_slacks.tcl's table against sign-off's own sessions of the same layout
# Usage: slack_check.tcl SIGNOFF_OUT ENDPOINT_SLACKS.tsv
# Prints per view and analysis both tools' endpoint count, WNS and TNS, and the largest
# difference at any endpoint, all in ps. Exits 1 if an endpoint is in one table only.

if {[llength $argv] != 2} {
    puts stderr "usage: slack_check.tcl SIGNOFF_OUT ENDPOINT_SLACKS.tsv"
    exit 2
}
lassign $argv signoff_out table

# Our table
set ours [dict create]
set channel [open $table]
if {[gets $channel] ne "view\tanalysis\tendpoint\tslack_ps"} { error "slack_check: $table has no header" }
while {[gets $channel line] >= 0} {
    lassign [split $line \t] view analysis endpoint slack
    if {![string is double -strict $slack]} { error "slack_check: $table: unparsed line: $line" }
    dict set ours "$view $analysis" $endpoint $slack
}
close $channel

# Sign-off's, worst over path groups
proc signoff_slacks {file analysis} {
    if {![file readable $file]} { error "slack_check: $file cannot be read" }
    set channel [open $file]
    set found [dict create]
    set ended 0
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "end"} { set ended 1 }
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $analysis} continue
        set slack [expr {[lindex $fields 4] * 1000.0}]
        set endpoint [lindex $fields 5]
        if {![dict exists $found $endpoint] || $slack < [dict get $found $endpoint]} { dict set found $endpoint $slack }
    }
    close $channel
    if {!$ended} { error "slack_check: $file is cut off" }
    return $found
}

proc summary {slacks} {
    set worst Inf
    set total 0.0
    dict for {endpoint slack} $slacks {
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    return [list [dict size $slacks] $worst $total]
}

# MODES names another block's modes
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : {func bringup}}]
set views [concat {*}[lmap mode $modes { list $mode/slow $mode/SS $mode/fast $mode/FF }]]

set status 0
puts [format "%-13s %-4s %7s %7s %9s %9s %10s %10s %9s" view analysis count signoff wns wns_signoff tns tns_signoff max_diff]
foreach {view corner} $views {
    foreach analysis {max min} {
        set theirs [signoff_slacks [file join $signoff_out timing $corner sta.tsv] $analysis]
        set mine [dict get $ours "$view $analysis"]
        set largest 0.0
        set apart 0
        dict for {endpoint slack} $mine {
            if {![dict exists $theirs $endpoint]} { incr apart; continue }
            set largest [expr {max($largest, abs($slack - [dict get $theirs $endpoint]))}]
        }
        dict for {endpoint slack} $theirs { if {![dict exists $mine $endpoint]} { incr apart } }
        if {$apart} { set status 1 }
        lassign [summary $mine] count worst total
        lassign [summary $theirs] count_signoff worst_signoff total_signoff
        puts [format "%-13s %-4s %7d %7d %9.2f %9.2f %10.2f %10.2f %9.2f%s" $view $analysis $count $count_signoff \
            $worst $worst_signoff $total $total_signoff $largest [expr {$apart ? "  ($apart endpoints in one table only)" : ""}]]
    }
}
exit $status
