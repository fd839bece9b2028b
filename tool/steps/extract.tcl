# Extraction in a process of its own; its database is never written
source [file join [file dirname [file dirname [file normalize [info script]]]] lib all.tcl]

rl::step::run {
    set in [rl::step::folder RL_STEP_IN]
    set out [rl::step::folder RL_STEP_OUT]
    rl::config::read [rl::step::folder RL_CONFIG]

    # Extraction needs no Liberty
    set database [rl::judge::database $in]
    if {[catch {read_db $database} message]} {
        rl::internal_error "cannot read $database: $message"
    }
    rl::load::extract [file join $out spef]
    rl::step::set_status database $database
}
