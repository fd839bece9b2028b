# Start: input checks, own extraction, start slacks, untouched sets, families and fingerprint
source [file join [file dirname [file dirname [file normalize [info script]]]] lib all.tcl]

rl::step::run {
    set work [rl::step::folder RL_WORK]
    set out [rl::step::folder RL_STEP_OUT]
    rl::config::read [rl::step::folder RL_CONFIG]

    # Inputs, checked before anything is written
    rl::load::check_inputs
    rl::step::mark "before read_db"
    set block [rl::load::design]
    rl::step::mark "after read_db"
    set started [clock milliseconds]

    rl::load::record_inputs [file join $out inputs.sha256]

    # The input database is copied, never written
    if {[rl::config::get odb] ne ""} {
        file copy -force [rl::config::get odb] [file join $out design.odb]
    } else {
        write_db [file join $out design.odb]
    }
    rl::step::set_status fingerprint [rl::changes::fingerprint [file join $out fingerprint.txt]]
    rl::step::set_status instances [llength [$block getInsts]]
    rl::step::set_status std_cell_area_um2 [rl::load::std_cell_area]

    # Router DRC count, before extraction reorders the wires
    set report [file join $out drc.rpt]
    rl::step::mark "before check_drc"
    rl::eco::check_drc $report
    rl::step::mark "after check_drc"
    rl::step::set_status router_drc [rl::eco::count_markers $report]

    # Parasitics: the given SPEF, or our own extraction
    set spef [file join $out spef]
    file mkdir $spef
    if {[dict size [rl::config::get spef]]} {
        dict for {corner path} [rl::config::get spef] {
            file copy -force $path [file join $spef $corner.spef]
        }
    } else {
        rl::step::mark "before extraction"
        rl::load::extract $spef
        rl::step::mark "after extraction"
    }
    rl::step::set_status extract_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

    # Views and the start's own figures
    set started [clock milliseconds]
    rl::load::scenes $spef
    rl::step::mark "after read_spef"
    rl::load::check_annotation
    set table [rl::timing::write_slacks [file join $out slacks.tsv]]
    rl::step::mark "after timing update"
    set electrical [rl::timing::electrical_snapshot]
    rl::timing::write_electrical [file join $out electrical.tsv] $electrical
    foreach kind {max_transition max_capacitance max_fanout} {
        rl::step::set_status $kind [rl::timing::violation_count $electrical $kind]
    }
    set sram [rl::timing::find_sram_endpoints]
    rl::load::write_lines [file join $out sram_endpoints.txt] $sram
    rl::step::set_status leakage_nw [rl::leakage::total [file join $out leakage.tsv]]
    rl::step::set_status timing_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

    rl::step::mark "after leakage"

    # Cell families and untouched instances
    rl::families::build -out [file join $out families.tsv]
    set untouched [rl::untouched::compute -out [file join $out untouched.tsv]]
    set rows {}
    dict for {name reason} $untouched {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            set inst [sta::sta_to_db_inst [sta::find_instance $name]]
        }
        if {![rl::load::has_signal_pins [$inst getMaster]]} continue
        lappend rows [dict create instance $name master [[$inst getMaster] getName] move none outcome untouched reason $reason]
    }
    file delete -force [file join $work candidates.tsv]
    rl::report::append_candidates [file join $work candidates.tsv] [lsort -index 1 $rows]
    rl::step::set_status untouched [dict size $untouched]
}
