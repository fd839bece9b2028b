#!/usr/bin/env tclsh
# Release record from make release's folder: release_summary.tcl RELEASE_OUT SUMMARY.md
# Every step's time, each block's bar lines, its measured reroute noise beside the committed
# figures, and the whole sign-off's comparison. A missing step, bar line or figure fails.

if {[llength $argv] != 2} {
    puts stderr "usage: release_summary.tcl RELEASE_OUT SUMMARY.md"
    exit 2
}
lassign $argv out summary
set problems {}

proc read_file {path} {
    if {![file readable $path]} { error "$path cannot be read" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Step times
set steps {router-start router-start-signoff router-noise router-start-check
           router-drop-start router-drop-start-signoff router-drop-noise router-drop-start-check
           scratchpad-start scratchpad-start-signoff scratchpad-noise scratchpad-start-check
           router-reduced-start router-reduced-start-signoff router-reduced-noise router-reduced-start-check
           router-reduced-recover router-recover release-full-signoff router-drop-recover scratchpad-recover}
set times [dict create]
if {[catch {read_file [file join $out times.tsv]} text]} {
    lappend problems $text
} else {
    foreach line [split [string trim $text] \n] {
        lassign [split $line \t] step seconds status
        if {![string is integer -strict $seconds] || ![string is integer -strict $status]} {
            lappend problems "times.tsv: unreadable line: $line"
            continue
        }
        dict set times $step [list $seconds $status]
    }
}
set lines [list "# Release run" ""]
if {[catch {string trim [read_file [file join $out commit]]} commit]} {
    lappend problems $commit
    set commit unknown
}
set changes ""
catch {set changes [string trim [read_file [file join $out changes]]]}
lappend lines "Commit $commit[expr {$changes eq "" ? ", clean checkout" : ", with uncommitted changes to tracked files"}]." ""
lappend lines "| Step | Seconds | Exit |" "|---|---|---|"
set total 0
foreach step $steps {
    if {![dict exists $times $step]} {
        lappend problems "step $step did not run"
        continue
    }
    lassign [dict get $times $step] seconds status
    # A start's sign-off gives 1 for the start's own misses, which the README lists
    if {$status != 0 && !([string match *-start-signoff $step] && $status == 1)} {
        lappend problems "step $step exited $status"
    }
    incr total $seconds
    lappend lines "| $step | $seconds | $status |"
}
lappend lines "| sum of steps | $total | |" ""
if {![catch {string trim [read_file [file join $out wall]]} wall]} {
    lappend lines "The starts ran side by side, and then the full-size tool passes side by side, $wall s from first step to last." ""
}

# Bar lines of each block
foreach {block step} {"Full router" router-recover "Router after the netlist drop" router-drop-recover
                      "Scratchpad" scratchpad-recover "Reduced router" router-reduced-recover} {
    lappend lines "## $block" "" "```"
    if {[catch {read_file [file join $out $step.log]} text]} {
        lappend problems $text
        lappend lines "```" ""
        continue
    }
    set found 0
    foreach line [split $text \n] {
        if {[regexp {^bar ([1-4]) +\S+ +(PASS|FAIL) } $line -> number verdict]} {
            lappend lines $line
            incr found
            if {$verdict ne "PASS"} { lappend problems "$block: bar $number failed" }
        } elseif {[regexp {^recover: tool took} $line]} {
            lappend lines $line
        }
    }
    lappend lines "```" ""
    if {$found != 4} { lappend problems "$block: $found bar lines in $step.log, not 4" }
}

# Measured noise against the committed figures, which stay the tolerance
proc noise_table {path} {
    set table [dict create]
    foreach line [split [string trim [read_file $path]] \n] {
        if {[string match "#*" $line] || [string match "view\t*" $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 5} { error "$path: unreadable line: $line" }
        dict set table "[lindex $fields 0] [lindex $fields 1]" [lrange $fields 2 end]
    }
    if {![dict size $table]} { error "$path holds no view" }
    return $table
}
foreach {block measured committed} {
    "Full router" build/router/noise/noise.tsv tests/cases/router/noise.tsv
    "Router after the netlist drop" build/router-drop/noise/noise.tsv tests/cases/router-drop/noise.tsv
    "Scratchpad" build/scratchpad/noise/noise.tsv tests/cases/scratchpad/noise.tsv
    "Reduced router" build/router-reduced/noise/noise.tsv tests/cases/router/noise-reduced.tsv
} {
    if {[catch {list [noise_table $measured] [noise_table $committed]} tables]} {
        lappend problems $tables
        continue
    }
    lassign $tables now fixed
    lappend lines "## $block reroute noise (ps), measured in this run and committed" ""
    lappend lines "| View | Analysis | Endpoint shift | Committed | WNS shift | Committed | TNS shift | Committed |"
    lappend lines "|---|---|---|---|---|---|---|---|"
    dict for {key figures} $fixed {
        if {![dict exists $now $key]} {
            lappend problems "$measured has no row for $key"
            continue
        }
        set row [list {*}$key]
        foreach a [dict get $now $key] b $figures { lappend row $a $b }
        lappend lines "| [join $row { | }] |"
    }
    lappend lines ""
}

# Whole sign-off, start against result
if {[catch {read_file build/router/signoff-full-diff.txt} text]} {
    lappend problems $text
} else {
    lappend lines "## Whole sign-off of the full router, start and result" "" "```" [string trim $text] "```" ""
}

if {[llength $problems]} {
    lappend lines "## Missing or failed" ""
    foreach problem $problems { lappend lines "- $problem" }
}
set channel [open $summary w]
puts $channel [join $lines \n]
close $channel
foreach problem $problems { puts stderr "release_summary: $problem" }
exit [expr {[llength $problems] ? 1 : 0}]
