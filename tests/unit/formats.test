# Output formats of a run on the small block

set run [unit::shared_run]
set out [dict get $run out]
set views {func/slow func/fast bringup/slow bringup/fast}
set corners {slow fast typical}

# Start database, for its instances
read_db [dict get $run values odb]
unit::load_tool
set block [ord::get_db_block]
set signal_instances {}
set start_masters {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    dict set start_masters $name [[$inst getMaster] getName]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            dict set signal_instances $name 1
            break
        }
    }
}

# The fixed lists of the candidate table
set moves {vt downsize remove none}
set reasons {
    kept {applied}
    untouched {clock_network synchronizer dont_touch keep_list port_buffer port_reference physical macro no_variant not_buffer}
    rejected {timing sram_path batch_margin electrical backed_out round_limit time_budget screening_budget placement drc superseded port_reference
        timing_estimate trial_budget time_guard}
}

# Problems of a candidate table against the start's instances
proc candidate_problems {path} {
    global moves reasons views corners start_masters
    set problems {}
    lassign [unit::read_tsv $path] header rows
    if {$header ne {instance master move target outcome reason view slack_ps saving_nw}} {
        lappend problems "header is '$header'"
    }
    foreach row $rows {
        dict with row {}
        set where "$instance ($move $outcome $reason)"
        if {![dict exists $start_masters $instance]} {
            lappend problems "$where: no such instance at the start"
        } elseif {[dict get $start_masters $instance] ne $master} {
            lappend problems "$where: master $master, at the start [dict get $start_masters $instance]"
        }
        if {$move ni $moves} {
            lappend problems "$where: unknown move"
        }
        if {![dict exists $reasons $outcome] || $reason ni [dict get $reasons $outcome]} {
            lappend problems "$where: reason not allowed with this outcome"
        }
        if {($move eq "none") != ($outcome eq "untouched")} {
            lappend problems "$where: move none goes with outcome untouched, and only it"
        }
        if {$move in {vt downsize}} {
            if {$target eq "-" || $target eq $master} {
                lappend problems "$where: target '$target'"
            }
        } elseif {$target ne "-"} {
            lappend problems "$where: target '$target' where none belongs"
        }
        if {$view ne "-" && $view ni $views && $view ni $corners} {
            lappend problems "$where: view '$view'"
        }
        if {$slack_ps ne "-" && ![regexp {^-?\d+\.\d\d$} $slack_ps]} {
            lappend problems "$where: slack '$slack_ps'"
        }
        if {$reason eq "timing" && ($view eq "-" || $slack_ps eq "-")} {
            lappend problems "$where: a timing rejection names no view and slack"
        }
        if {$saving_nw ne "-" && ![regexp {^-?\d+\.\d{4}$} $saving_nw]} {
            lappend problems "$where: saving '$saving_nw'"
        }
        if {$outcome eq "kept" && ($saving_nw eq "-" || $saving_nw <= 0)} {
            lappend problems "$where: a kept move saves '$saving_nw'"
        }
    }
    return [list $rows $problems]
}

# Problems of a summary: every label, one view line per view and analysis
proc summary_problems {path} {
    global views
    set text [unit::slurp $path]
    set problems {}
    set number {-?\d+(\.\d+)?}
    foreach {label pattern} [list \
        design {^design\s+\S+$} \
        start_fingerprint {^start_fingerprint\s+sha256:[0-9a-f]{64}$} \
        leakage_start_nw "^leakage_start_nw\\s+\\d+\\.\\d{4}\$" \
        leakage_final_nw "^leakage_final_nw\\s+\\d+\\.\\d{4}\$" \
        leakage_saving_pct "^leakage_saving_pct\\s+${number}\$" \
        std_cell_area_start_um2 "^std_cell_area_start_um2\\s+${number}\$" \
        std_cell_area_final_um2 "^std_cell_area_final_um2\\s+${number}(\\s+FAIL)?\$" \
        max_transition {^max_transition_start \d+ final \d+(\s+FAIL)?$} \
        max_capacitance {^max_capacitance_start \d+ final \d+(\s+FAIL)?$} \
        max_fanout {^max_fanout_start \d+ final \d+(\s+FAIL)?$} \
        router_drc {^router_drc_start \d+ final \d+(\s+FAIL)?$} \
        check_placement {^check_placement (clean|\d+)(\s+FAIL)?$} \
        moves {^moves vt \d+ downsize \d+ remove \d+$} \
        rounds {^rounds \d+\s+backed_out \d+\s+router_stops \d+$} \
        vt_pass {^vt_pass waiting \d+ refused_estimate \d+ retried \d+ recovered \d+ budget_left \d+ guard_left \d+$} \
        step {^step \S+ \d+(\.\d+)? peak_mb \d+$} \
        peak_mb {^peak_mb \d+$} \
        total_seconds {^total_seconds \d+(\.\d+)?$}] {
        if {![regexp -line -- $pattern $text]} {
            lappend problems "no line for $label"
        }
    }
    foreach view $views {
        foreach analysis {max min} {
            set pattern "^view $view $analysis wns_start_ps (-|${number}) wns_final_ps (-|${number}) tns_start_ps ${number} tns_final_ps ${number} failing_start \\d+ failing_final \\d+(\\s+FAIL)?\$"
            if {[llength [regexp -all -line -inline -- $pattern $text]] == 0} {
                lappend problems "no view line for $view $analysis"
            }
        }
    }
    return $problems
}

test formats-run-ends {the run on the small block ends with exit code 0} -body {
    list [dict get $run status] [file exists [file join $out summary.txt]]
} -result {0 1}

# R12: the block holds taps, fill and decap, none of which has Liberty
test formats-r12-physical-cells {the start step passes on a block with taps, fill and decap} -body {
    set physical {}
    dict for {name master} $start_masters {
        foreach prefix {TAPCELL FILLER DECAP} {
            if {[string match ${prefix}* $master]} {
                dict incr physical $prefix
            }
        }
    }
    set status [unit::slurp [file join [dict get $run work] start status.tcl]]
    list [lsort [dict keys $physical]] [regexp -line {^set status ok$} $status]
} -result {{DECAP FILLER TAPCELL} 1}

test formats-candidates {candidates.tsv uses the fixed columns, moves and reasons} -body {
    lindex [candidate_problems [file join $out candidates.tsv]] 1
} -result {}

test formats-candidates-every-instance {every instance with signal pins has a row} -body {
    set rows [lindex [candidate_problems [file join $out candidates.tsv]] 0]
    set seen {}
    foreach row $rows {
        dict set seen [dict get $row instance] 1
    }
    set missing [lmap name [dict keys $signal_instances] {
        if {[dict exists $seen $name]} continue
        set name
    }]
    list [expr {[dict size $signal_instances] > 300}] [llength $missing] [lrange $missing 0 9]
} -result {1 0 {}}

test formats-candidates-checker-fails {the candidate check finds a made-up reason and a bad target} -body {
    set folder [unit::fresh formats]
    set lines [split [string trimright [unit::slurp [file join $out candidates.tsv]] \n] \n]
    set row [split [lindex $lines 1] \t]
    set bad [lreplace $row 5 5 slow_path]
    set none [lreplace $row 2 3 vt -]
    set path [unit::spit [file join $folder candidates.tsv] \
        "[join [list [lindex $lines 0] [join $bad \t] [join $none \t]] \n]\n"]
    set problems [lindex [candidate_problems $path] 1]
    list [llength [lsearch -all $problems {*reason not allowed*}]] [llength [lsearch -all $problems {*target '-'*}]]
} -result {1 1}

test formats-summary {summary.txt has every label and a line per view and analysis} -body {
    summary_problems [file join $out summary.txt]
} -result {}

test formats-summary-checker-fails {the summary check finds a missing view line} -body {
    set folder [unit::fresh formats-summary]
    set text [unit::slurp [file join $out summary.txt]]
    set text [regsub -line {^view bringup/fast min .*$} $text {}]
    summary_problems [unit::spit [file join $folder summary.txt] $text]
} -result {{no view line for bringup/fast min}}

test formats-changes-head {changes.tcl starts with its title and the start's fingerprint} -body {
    set lines [split [unit::slurp [file join $out changes.tcl]] \n]
    set summary [unit::slurp [file join $out summary.txt]]
    regexp -line {^start_fingerprint\s+(\S+)$} $summary -> reported
    set start [rl::changes::fingerprint [file join [unit::fresh formats-head] canonical.txt]]
    list [lindex $lines 0] [expr {[lindex $lines 1] eq "fingerprint $start"}] [expr {$reported eq $start}]
} -result {{# recover_leakage change list} 1 1}

test formats-changes-commands {every change is a known command on an instance of the start} -body {
    set problems {}
    set batch 0
    foreach line [lrange [split [string trimright [unit::slurp [file join $out changes.tcl]] \n] \n] 2 end] {
        switch -- [lindex $line 0] {
            batch {
                if {[lindex $line 1] != [incr batch] || [lindex $line 2] ni {eco vt}} {
                    lappend problems "bad batch line '$line'"
                }
            }
            eco_route {}
            replace_master - remove_buffer {
                set name [lindex $line 1]
                if {![dict exists $start_masters $name] || [dict get $start_masters $name] ne [lindex $line 2]} {
                    lappend problems "'$line' does not match the start"
                }
            }
            default {
                lappend problems "unknown line '$line'"
            }
        }
    }
    set problems
} -result {}

# Every kept row is in the change list and every change has its kept row
test formats-kept-rows-are-changes {the kept rows of candidates.tsv are the change list's commands} -body {
    set rows [lindex [candidate_problems [file join $out candidates.tsv]] 0]
    set kept {}
    foreach row $rows {
        if {[dict get $row outcome] eq "kept"} {
            dict set kept [dict get $row instance] [dict get $row move]
        }
    }
    set changed {}
    foreach line [split [unit::slurp [file join $out changes.tcl]] \n] {
        if {[lindex $line 0] in {replace_master remove_buffer}} {
            dict lappend changed [lindex $line 1] [lindex $line 0]
        }
    }
    set missing [lmap name [dict keys $kept] {expr {[dict exists $changed $name] ? [continue] : $name}}]
    set extra [lmap name [dict keys $changed] {expr {[dict exists $kept $name] ? [continue] : $name}}]
    list [expr {[dict size $kept] > 0}] $missing $extra
} -result {1 {} {}}

# Fingerprint of the start: each part of the canonical text moves it
test formats-fingerprint {renaming, moving, swapping or reconnecting one instance changes the fingerprint} -body {
    set folder [unit::fresh fingerprint]
    set text [file join $folder canonical.txt]
    set base [rl::changes::fingerprint $text]
    set own "sha256:[unit::sha256 $text]"

    set inst {}
    foreach candidate [$block getInsts] {
        if {[[$candidate getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
            set inst $candidate
            break
        }
    }
    set name [$inst getName]
    set changed {}
    $inst rename ${name}_renamed
    lappend changed [expr {[rl::changes::fingerprint $text] ne $base}]
    $inst rename $name
    lappend changed [expr {[rl::changes::fingerprint $text] ne $base}]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
    lappend changed [expr {[rl::changes::fingerprint $text] ne $base}]
    $inst setLocation $x $y
    $inst swapMaster [[ord::get_db] findMaster BUFx3_ASAP7_75t_L]
    lappend changed [expr {[rl::changes::fingerprint $text] ne $base}]
    $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
    $input disconnect
    lappend changed [expr {[rl::changes::fingerprint $text] ne $base}]
    $input connect $net
    lappend changed [expr {[rl::changes::fingerprint $text] ne $base}]
    list [expr {$base eq $own}] $changed
} -result {1 {1 0 1 1 1 0}}
