# Replay a change list on the start database in a fresh process
source [file join [file dirname [file dirname [file normalize [info script]]]] lib all.tcl]

rl::step::run {
    set out [rl::step::folder RL_STEP_OUT]
    set changes_file [rl::step::folder RL_CHANGES]
    rl::config::read [rl::step::folder RL_CONFIG]
    set changes [rl::changes::parse $changes_file]

    # Start database, families, then every command checked before any is applied
    rl::load::check_inputs
    rl::load::design
    rl::families::build
    set fingerprint [rl::changes::check $changes]
    rl::step::set_status fingerprint $fingerprint

    set results [rl::changes::apply $changes]
    set stops 0
    foreach result $results {
        if {[dict exists $result stops]} {
            incr stops [dict get $result stops]
        }
    }
    rl::step::set_status batches [llength $results]
    rl::step::set_status router_stops $stops

    write_db [file join $out final.odb]
    write_def [file join $out final.def]
    write_verilog -remove_cells [rl::load::physical_masters] [file join $out final.v]
}
