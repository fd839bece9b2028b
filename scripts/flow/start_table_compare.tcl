#!/usr/bin/env tclsh
# The tool's start slack table against sign-off's: start_table_compare.tcl TOOL_TABLE SIGNOFF_TABLE [LIMIT_PS]
#
# Both tables have the format view, analysis, endpoint, slack_ps (the tool's work/start/slacks.tsv and
# the table of signoff_slacks.tcl). Prints, per view and analysis, the endpoints compared, the largest
# difference and where, and the endpoints that one table has met and the other failing. With a limit,
# exits 1 when a difference exceeds it or an endpoint is met in one table and failing in the other.

if {[llength $argv] ni {2 3}} {
    puts stderr "usage: start_table_compare.tcl TOOL_TABLE SIGNOFF_TABLE \[LIMIT_PS\]"
    exit 2
}
lassign $argv tool_path signoff_path limit
if {$limit ne "" && (![string is double -strict $limit] || $limit < 0)} {
    puts stderr "start_table_compare: the limit $limit is no number of ps"
    exit 2
}

proc read_table {path} {
    if {![file readable $path]} {
        puts stderr "start_table_compare: $path cannot be read"
        exit 1
    }
    set channel [open $path]
    set header [gets $channel]
    if {[split $header \t] ne {view analysis endpoint slack_ps}} {
        puts stderr "start_table_compare: $path: unexpected header: $header"
        exit 1
    }
    set table {}
    while {[gets $channel line] >= 0} {
        if {$line eq ""} continue
        set fields [split $line \t]
        lassign $fields view analysis endpoint slack
        if {[llength $fields] != 4 || $analysis ni {max min} || ![string is double -strict $slack]} {
            puts stderr "start_table_compare: $path: unparsed line: $line"
            exit 1
        }
        dict set table [list $view $analysis] $endpoint $slack
    }
    close $channel
    if {![dict size $table]} {
        puts stderr "start_table_compare: $path has no rows"
        exit 1
    }
    return $table
}

set tool [read_table $tool_path]
set signoff [read_table $signoff_path]

set failed 0
puts [format "%-12s %-4s %9s %9s %10s %9s %9s  %s" view ana compared missing max_diff over_1ps disagree worst]
foreach key [lsort [dict keys $signoff]] {
    lassign $key view analysis
    if {![dict exists $tool $key]} {
        puts stderr "start_table_compare: the tool's table has no $analysis slacks in $view"
        exit 1
    }
    set compared 0
    set missing 0
    set largest 0.0
    set worst -
    set over 0
    set disagree 0
    dict for {endpoint slack} [dict get $signoff $key] {
        if {![dict exists $tool $key $endpoint]} {
            incr missing
            continue
        }
        set own [dict get $tool $key $endpoint]
        set difference [expr {$own - $slack}]
        incr compared
        if {abs($difference) > 1.0} {
            incr over
        }
        if {($own < 0) != ($slack < 0)} {
            incr disagree
        }
        if {abs($difference) > abs($largest)} {
            set largest $difference
            set worst "$endpoint (tool [format %.3f $own], sign-off [format %.3f $slack])"
        }
    }
    puts [format "%-12s %-4s %9d %9d %10.3f %9d %9d  %s" $view $analysis $compared $missing $largest $over $disagree $worst]
    if {$limit ne "" && (abs($largest) > $limit || $disagree > 0)} {
        set failed 1
    }
}
if {$failed} {
    puts "start_table_compare: the tables differ by more than $limit ps or disagree on met and failing"
    exit 1
}
