#!/usr/bin/env tclsh
# Standard-cell leakage of a sign-off run at its typical corner, by threshold flavour
# Usage: leakage_summary.tcl SIGNOFF_OUT SUMMARY.tsv
# Reads sign-off's power/instances.tsv, whose leakage weighs each Liberty state by the
# workload's activity. Macros are left out, and so are taps, fill and decaps, which have no
# Liberty view and leak nothing there.

if {[llength $argv] != 2} {
    puts stderr "usage: leakage_summary.tcl SIGNOFF_OUT SUMMARY.tsv"
    exit 2
}
lassign $argv signoff_out summary
set file [file join $signoff_out power instances.tsv]
if {![file readable $file]} { error "leakage_summary: $file cannot be read (did the power check run?)" }

array set cells {LVT 0 RVT 0 SLVT 0}
array set leakage_of {LVT 0.0 RVT 0.0 SLVT 0.0}
set channel [open $file]
if {[gets $channel] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "leakage_summary: $file has an unknown header"
}
set macros 0
while {[gets $channel line] >= 0} {
    lassign [split $line \t] instance master internal switching leakage
    if {![string is double -strict $leakage]} { error "leakage_summary: $file: unparsed line: $line" }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag]} { incr macros; continue }
    set flavour [dict get {L LVT R RVT SL SLVT} $tag]
    incr cells($flavour)
    set leakage_of($flavour) [expr {$leakage_of($flavour) + $leakage * 1e9}]
}
close $channel

set count [expr {$cells(LVT) + $cells(RVT) + $cells(SLVT)}]
set total [expr {$leakage_of(LVT) + $leakage_of(RVT) + $leakage_of(SLVT)}]
if {!$count || $total <= 0} { error "leakage_summary: $file holds no standard cell with leakage" }
set channel [open $summary.tmp w]
puts $channel "# standard-cell leakage of $signoff_out, by scripts/flow/leakage_summary.tcl ($macros macros left out)"
puts $channel "flavour\tcells\tcell_share_pct\tleakage_nw\tleakage_share_pct"
foreach flavour {LVT RVT SLVT} {
    puts $channel [format "%s\t%d\t%.1f\t%.4f\t%.1f" $flavour $cells($flavour) [expr {100.0 * $cells($flavour) / $count}] \
        $leakage_of($flavour) [expr {100.0 * $leakage_of($flavour) / $total}]]
}
puts $channel [format "total\t%d\t100.0\t%.4f\t100.0" $count $total]
close $channel
file rename -force $summary.tmp $summary
puts [exec cat $summary]
