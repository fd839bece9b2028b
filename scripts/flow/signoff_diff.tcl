#!/usr/bin/env tclsh
# Two whole sign-off runs, start and result: signoff_diff.tcl START_OUT RESULT_OUT
# Prints each check's status in both runs, the failing items of each, and the DRC deck's
# markers by rule, stock rules included. Exits 1 when the result fails a check that the start
# passes or has more markers of any rule, 2 when a report or marker file cannot be read.

package require json

if {[llength $argv] != 2} {
    puts stderr "usage: signoff_diff.tcl START_OUT RESULT_OUT"
    exit 2
}
lassign $argv start_out result_out

proc read_report {out} {
    set path [file join $out report.json]
    if {![file readable $path]} { error "$path cannot be read" }
    set channel [open $path]
    set report [json::json2dict [read $channel]]
    close $channel
    if {![dict exists $report checks] || ![dict exists $report verdict]} { error "$path has no checks or verdict" }
    return $report
}

# Markers by rule, from the deck's list of RULE X1 Y1 X2 Y2 lines
proc markers {out} {
    set path [file join $out drc violations.txt]
    if {![file readable $path]} { error "$path cannot be read" }
    set counts [dict create]
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq ""} continue
        set fields [regexp -inline -all {\S+} $line]
        if {[llength $fields] != 5} { close $channel; error "$path: unreadable line: $line" }
        dict incr counts [lindex $fields 0]
    }
    close $channel
    return $counts
}

if {[catch {
    set start [read_report $start_out]
    set result [read_report $result_out]
    set start_markers [markers $start_out]
    set result_markers [markers $result_out]
} message]} {
    puts stderr "signoff_diff: $message"
    exit 2
}

set worse 0
puts [format "%-12s %-8s %-8s" check start result]
set names [lsort -unique [concat [dict keys [dict get $start checks]] [dict keys [dict get $result checks]]]]
foreach name $names {
    set before missing
    set after missing
    catch {set before [dict get $start checks $name status]}
    catch {set after [dict get $result checks $name status]}
    set mark ""
    if {$after ne $before && $after ni {pass n/a na}} {
        set mark "  worse"
        incr worse
    }
    puts [format "%-12s %-8s %-8s%s" $name $before $after $mark]
}

foreach {label report} [list start $start result $result] {
    dict for {name check} [dict get $report checks] {
        if {![dict exists $check items]} continue
        foreach item [dict get $check items] {
            if {[dict get $item status] in {pass n/a na}} continue
            puts "$label $name [dict get $item status] [dict get $item name]: [string range [dict get $item text] 0 300]"
        }
    }
}

puts [format "%-24s %8s %8s" "DRC rule" start result]
foreach rule [lsort -unique [concat [dict keys $start_markers] [dict keys $result_markers]]] {
    set before 0
    set after 0
    if {[dict exists $start_markers $rule]} { set before [dict get $start_markers $rule] }
    if {[dict exists $result_markers $rule]} { set after [dict get $result_markers $rule] }
    set mark ""
    if {$after > $before} {
        set mark "  more"
        incr worse
    }
    puts [format "%-24s %8d %8d%s" $rule $before $after $mark]
}
puts "verdict: start [dict get $start verdict], result [dict get $result verdict]"
exit [expr {$worse ? 1 : 0}]
