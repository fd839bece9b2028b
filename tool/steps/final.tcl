# Phase 3: a fresh load of the result, its own extraction and every check against the start
source [file join [file dirname [file dirname [file normalize [info script]]]] lib all.tcl]

rl::step::run {
    set work [rl::step::folder RL_WORK]
    set in [rl::step::folder RL_STEP_IN]
    set out [rl::step::folder RL_STEP_OUT]
    rl::config::read [rl::step::folder RL_CONFIG]
    set start [file join $work start]
    set start_status [rl::step::read_status $start]
    if {[dict get $start_status status] ne "ok"} {
        rl::internal_error "the start step left no usable status"
    }
    set database [file join $in final.odb]
    rl::load::design $database
    rl::step::mark "after read_db"

    # The written netlist must be the database's
    if {[catch {rl::load::check_netlist [file join $in final.v]} message]} {
        rl::internal_error "final.v does not match final.odb: $message"
    }
    set figures [dict create design [rl::config::get design] start_fingerprint [dict get $start_status fingerprint]]
    set verdict PASS

    # Router DRC and placement, before extraction reorders the wires
    set report [file join $out drc.rpt]
    rl::step::mark "before check_drc"
    rl::eco::check_drc $report
    rl::step::mark "after check_drc"
    set drc [rl::eco::count_markers $report]
    set drc_start [dict get $start_status router_drc]
    dict set figures router_drc [list $drc_start $drc [expr {$drc > $drc_start ? "FAIL" : ""}]]
    if {[catch {check_placement -verbose -report_file_name [file join $out placement.rpt]} message]} {
        set count 0
        if {[file readable [file join $out placement.rpt]]} {
            set count [llength [rl::load::read_lines [file join $out placement.rpt]]]
        }
        dict set figures check_placement [list [expr {max($count, 1)}] FAIL]
    } else {
        dict set figures check_placement [list clean ""]
    }

    # Area
    set area [rl::load::std_cell_area]
    set area_start [dict get $start_status std_cell_area_um2]
    dict set figures std_cell_area_start_um2 $area_start
    dict set figures std_cell_area_final_um2 $area
    dict set figures area_verdict [expr {$area > $area_start + 1e-6 ? "FAIL" : ""}]

    # Own extraction and a full retime of every view
    set spef [file join $out spef]
    rl::load::extract $spef
    rl::step::mark "after extraction"
    rl::load::scenes $spef
    rl::step::mark "after read_spef"
    rl::load::check_annotation
    set start_table [rl::timing::read_slacks [file join $start slacks.tsv]]
    set table [rl::timing::write_slacks [file join $out slacks.tsv]]
    rl::timing::set_sram_endpoints [rl::load::read_lines [file join $start sram_endpoints.txt]]
    rl::timing::set_reference $start_table $start_table
    set timing [rl::timing::accept_batch $table]
    set failing {}
    foreach failure [dict get $timing failures] {
        dict set failing [dict get $failure view] [dict get $failure analysis] 1
    }
    set start_summary [rl::timing::view_summary $start_table]
    set summary [rl::timing::view_summary $table]
    set lines {}
    foreach view [rl::config::views] {
        foreach analysis {max min} {
            set before [dict get $start_summary $view $analysis]
            set after [dict get $summary $view $analysis]
            lappend lines [list $view $analysis [dict get $before wns] [dict get $after wns] [dict get $before tns] \
                [dict get $after tns] [dict get $before failing] [dict get $after failing] \
                [expr {[dict exists $failing $view $analysis] ? "FAIL" : ""}]]
        }
    }
    dict set figures views $lines
    set handle [open [file join $out failures.txt] w]
    foreach failure [dict get $timing failures] {
        puts $handle [join [dict values $failure] \t]
    }

    # Limits
    set electrical_start [rl::timing::read_electrical [file join $start electrical.tsv]]
    set electrical [rl::timing::electrical_snapshot]
    rl::timing::write_electrical [file join $out electrical.tsv] $electrical
    set limits [rl::timing::electrical_ok $electrical_start $electrical]
    set broken {}
    foreach failure [dict get $limits failures] {
        dict set broken [dict get $failure kind] 1
        puts $handle [join [dict values $failure] \t]
    }
    close $handle
    foreach kind {max_transition max_capacitance max_fanout} {
        set count [rl::timing::violation_count $electrical $kind]
        set before [dict get $start_status $kind]
        set bad [expr {[dict exists $broken $kind] || $count > $before}]
        dict set figures $kind [list $before $count [expr {$bad ? "FAIL" : ""}]]
    }

    # Leakage
    set leakage [rl::leakage::total [file join $out leakage.tsv]]
    set leakage_start [dict get $start_status leakage_nw]
    dict set figures leakage_start_nw $leakage_start
    dict set figures leakage_final_nw $leakage
    dict set figures leakage_saving_pct [expr {$leakage_start > 0 ? 100.0 * ($leakage_start - $leakage) / $leakage_start : 0.0}]

    # Every instance with signal pins gets a candidate row
    set candidates_path [file join $work candidates.tsv]
    set listed {}
    foreach row [rl::report::read_candidates $candidates_path] {
        dict set listed [dict get $row instance] 1
    }
    rl::families::read [file join $start families.tsv]
    set rows {}
    set unlisted 0
    foreach line [lrange [rl::load::read_lines [file join $start leakage.tsv]] 1 end] {
        lassign [split $line \t] name master
        if {[dict exists $listed $name]} continue
        set usable [lmap other [concat [rl::families::vt_variants $master] [rl::families::smaller_drives $master]] {
            if {![rl::load::timeable $other]} continue
            set other
        }]
        if {![llength $usable]} {
            lappend rows [dict create instance $name master $master move none outcome untouched reason no_variant]
        } else {
            incr unlisted
        }
    }
    rl::report::append_candidates $candidates_path $rows
    set notes {}
    if {$unlisted} {
        lappend notes "$unlisted instances with variants were never considered, because a phase was left out"
    }
    dict set figures notes $notes

    foreach key {views max_transition max_capacitance max_fanout router_drc check_placement} {
        set value [dict get $figures $key]
        if {$key eq "views"} {
            if {[lsearch -exact [lmap line $value {lindex $line end}] FAIL] >= 0} {
                set verdict FAIL
            }
        } elseif {[lindex $value end] eq "FAIL"} {
            set verdict FAIL
        }
    }
    if {[dict get $figures area_verdict] eq "FAIL"} {
        set verdict FAIL
    }
    set handle [open [file join $out figures.tcl] w]
    puts $handle [list set figures $figures]
    close $handle
    rl::step::set_status verdict $verdict
    rl::step::set_status failures [llength [dict get $timing failures]]
}
