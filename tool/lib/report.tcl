# Candidate table and summary

namespace eval rl::report {
    variable columns {instance master move target outcome reason view slack_ps saving_nw}
    variable moves {vt downsize remove none}
    variable reasons {
        kept {applied}
        untouched {clock_network synchronizer dont_touch keep_list port_buffer port_reference physical macro no_variant not_buffer}
        rejected {timing sram_path batch_margin electrical backed_out round_limit time_budget screening_budget placement drc superseded port_reference
            timing_estimate trial_budget time_guard}
    }
}

# One row as a dict of the table's columns; missing columns print as -
proc rl::report::candidate_line {row} {
    variable columns
    variable moves
    variable reasons
    set fields {}
    foreach column $columns {
        set value -
        if {[dict exists $row $column] && [dict get $row $column] ne ""} {
            set value [dict get $row $column]
        }
        if {$column eq "slack_ps" && $value ne "-"} {
            set value [format %.2f $value]
        } elseif {$column eq "saving_nw" && $value ne "-"} {
            set value [format %.4f $value]
        }
        lappend fields $value
    }
    lassign $fields instance master move target outcome reason
    if {$move ni $moves || ![dict exists $reasons $outcome] || $reason ni [dict get $reasons $outcome]} {
        rl::internal_error "a candidate row for $instance has move '$move', outcome '$outcome' and reason '$reason'"
    }
    return [join $fields \t]
}

proc rl::report::append_candidates {path rows} {
    variable columns
    set fresh [expr {![file exists $path]}]
    set handle [open $path a]
    if {$fresh} {
        puts $handle [join $columns \t]
    }
    foreach row $rows {
        puts $handle [candidate_line $row]
    }
    close $handle
}

proc rl::report::read_candidates {path} {
    variable columns
    if {![file readable $path]} {
        rl::internal_error "cannot read the candidate table $path"
    }
    set handle [open $path r]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[lindex $lines 0] ne [join $columns \t]} {
        rl::internal_error "$path has no candidate table header"
    }
    set rows {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != [llength $columns]} {
            rl::internal_error "$path: cannot read '$line'"
        }
        set row {}
        foreach column $columns value $fields {
            dict set row $column $value
        }
        lappend rows $row
    }
    return $rows
}

# Step lines of the summary, from {name {seconds peak_mb} ...}
proc rl::report::step_lines {steps} {
    set lines {}
    set largest 0
    foreach {step figures} $steps {
        lassign $figures seconds peak
        if {![string is integer -strict $peak] || $peak <= 0} {
            rl::internal_error "step $step reported no peak memory"
        }
        lappend lines "step $step $seconds peak_mb $peak"
        set largest [expr {max($largest, $peak)}]
    }
    lappend lines "peak_mb $largest"
    return $lines
}

# summary.txt
proc rl::report::write_summary {path figures} {
    set lines {}
    foreach key {design start_fingerprint} {
        lappend lines [format "%-22s %s" $key [dict get $figures $key]]
    }
    foreach key {leakage_start_nw leakage_final_nw} {
        lappend lines [format "%-22s %.4f" $key [dict get $figures $key]]
    }
    lappend lines [format "%-22s %.2f" leakage_saving_pct [dict get $figures leakage_saving_pct]]
    lappend lines [format "std_cell_area_start_um2  %.4f" [dict get $figures std_cell_area_start_um2]]
    lappend lines [verdict [format "std_cell_area_final_um2  %.4f" [dict get $figures std_cell_area_final_um2]] \
        [dict get $figures area_verdict]]
    foreach line [dict get $figures views] {
        lassign $line view analysis wns0 wns tns0 tns failing0 failing verdict
        set text [format "view %s %s wns_start_ps %s wns_final_ps %s tns_start_ps %.2f tns_final_ps %.2f failing_start %d failing_final %d" \
            $view $analysis [printable $wns0] [printable $wns] $tns0 $tns $failing0 $failing]
        lappend lines [verdict $text $verdict]
    }
    foreach kind {max_transition max_capacitance max_fanout router_drc} {
        lassign [dict get $figures $kind] start final verdict
        lappend lines [verdict "${kind}_start $start final $final" $verdict]
    }
    lassign [dict get $figures check_placement] result verdict
    lappend lines [verdict "check_placement $result" $verdict]
    lassign [dict get $figures moves] vt downsize remove
    lappend lines "moves vt $vt downsize $downsize remove $remove"
    lassign [dict get $figures rounds] rounds backed_out stops
    lappend lines "rounds $rounds  backed_out $backed_out  router_stops $stops"
    set pass [dict get $figures vt_pass]
    lappend lines "vt_pass [join [lmap key {waiting refused_estimate retried recovered budget_left guard_left} {list $key [dict get $pass $key]}]]"
    lappend lines {*}[step_lines [dict get $figures steps]]
    lappend lines "total_seconds [dict get $figures total_seconds]"
    foreach note [dict get $figures notes] {
        lappend lines "note $note"
    }
    set handle [open $path.tmp w]
    puts $handle [join $lines \n]
    close $handle
    file rename -force $path.tmp $path
}

proc rl::report::printable {value} {
    if {$value eq ""} {
        return -
    }
    return [format %.2f $value]
}

proc rl::report::verdict {text verdict} {
    if {$verdict eq "FAIL"} {
        return "$text  FAIL"
    }
    return $text
}
