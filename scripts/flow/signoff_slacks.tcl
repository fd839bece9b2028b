#!/usr/bin/env tclsh
# Endpoint slack table from a sign-off run's own timing: signoff_slacks.tcl SIGNOFF_OUT TABLE
#
# The table has the tool's format (view, analysis, endpoint, slack_ps) with sign-off's corners
# named by role, so that the bars compare sign-off's own endpoint slacks and nothing re-timed.
# Only the slow and fast corners are written; the typical corner is for leakage.

if {[llength $argv] != 2} {
    puts stderr "usage: signoff_slacks.tcl SIGNOFF_OUT TABLE"
    exit 2
}
lassign $argv out table
set corners {SS slow FF fast}

set modes [lsort [glob -nocomplain -tails -type d -directory [file join $out timing] *]]
if {![llength $modes]} {
    puts stderr "signoff_slacks: $out has no timing folder"
    exit 1
}
set rows 0
set channel [open $table.tmp w]
puts $channel [join {view analysis endpoint slack_ps} \t]
foreach mode $modes {
    foreach {corner role} $corners {
        set file [file join $out timing $mode $corner sta.tsv]
        if {![file readable $file]} {
            puts stderr "signoff_slacks: $file cannot be read"
            exit 1
        }
        set input [open $file]
        set worst [dict create max {} min {}]
        set ended 0
        while {[gets $input line] >= 0} {
            set fields [split $line \t]
            if {[lindex $fields 0] eq "end"} {
                set ended 1
            }
            if {[lindex $fields 0] ne "slack"} continue
            lassign $fields - analysis - - value endpoint
            if {$analysis ni {max min} || ![string is double -strict $value] || $endpoint eq {}} {
                puts stderr "signoff_slacks: $file: unparsed line: $line"
                exit 1
            }
            set slack [expr {$value * 1000.0}]
            if {![dict exists $worst $analysis $endpoint] || $slack < [dict get $worst $analysis $endpoint]} {
                dict set worst $analysis $endpoint $slack
            }
        }
        close $input
        if {!$ended} {
            puts stderr "signoff_slacks: $file is cut off"
            exit 1
        }
        foreach analysis {max min} {
            if {![dict size [dict get $worst $analysis]]} {
                puts stderr "signoff_slacks: $file has no $analysis slack"
                exit 1
            }
            dict for {endpoint slack} [dict get $worst $analysis] {
                puts $channel [format "%s/%s\t%s\t%s\t%.3f" $mode $role $analysis $endpoint $slack]
                incr rows
            }
        }
    }
}
close $channel
file rename -force $table.tmp $table
puts "signoff_slacks: $rows rows from $out"
