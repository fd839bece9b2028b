# Apply a batch, legalize, ECO route and write the routed database
source [file join [file dirname [file dirname [file normalize [info script]]]] lib all.tcl]

rl::step::run {
    set work [rl::step::folder RL_WORK]
    set out [rl::step::folder RL_STEP_OUT]
    rl::config::read [rl::step::folder RL_CONFIG]
    set kept [rl::judge::kept_folder $work]
    set moves [rl::eco::read_batch [file join $out batch.tcl]]

    # Routing needs no timing, so the database is read without Liberty
    if {[catch {read_db [rl::judge::database $kept]} message]} {
        rl::internal_error "cannot read the kept database: $message"
    }
    rl::eco::record $out load_seconds [expr {([clock milliseconds] - $rl::step::started) / 1000.0}]

    set result [rl::eco::legalize_and_route $moves $out]
    rl::judge::write_moves [file join $out moves.tsv] [dict get $result applied]
    rl::eco::record $out router_stops [dict get $result stops]
    rl::eco::record $out retry_nets [llength [dict get $result retry_nets]]
    dict for {name seconds} [dict get $result times] {
        rl::eco::record $out $name $seconds
    }
    if {![dict get $result ok]} {
        # A batch that cannot be placed or routed is judged as failed, not the run
        rl::eco::record $out failure [dict get $result failure]
        rl::eco::record $out message [dict get $result message]
        rl::eco::record $out routed 0
        return
    }

    # Database and DEF before any extraction
    set started [clock milliseconds]
    write_db [file join $out routed.odb]
    write_def [file join $out routed.def]
    rl::eco::record $out write_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

    # Markers counted as the start's were, after fill and on the written layout
    set started [clock milliseconds]
    set report [file join $out drc.rpt]
    drt::check_drc -output_file $report -marker_name recover_leakage
    rl::eco::record $out router_drc [rl::eco::count_markers $report]
    rl::eco::record $out router_drc_after_route [rl::eco::count_markers [dict get $result report]]
    rl::eco::record $out check_drc_seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    rl::eco::record $out moves [llength $moves]
    rl::eco::record $out destroyed_wires [dict get $result destroyed]

    # Nets whose wires changed, and those of them that the batch did not destroy
    set destroyed [dict get $result destroyed_nets]
    set others 0
    set handle [open [file join $out changed_nets.tsv] w]
    puts $handle [join {net destroyed length_before_um length_after_um} \t]
    foreach entry [dict get $result changed_nets] {
        lassign $entry name before after
        set own [expr {$name in $destroyed || $name in [dict get $result retry_nets]}]
        if {!$own} {
            incr others
        }
        puts $handle [join [list [string map {\\ {}} $name] $own [format %.3f $before] [format %.3f $after]] \t]
    }
    close $handle
    rl::eco::record $out changed_nets [llength [dict get $result changed_nets]]
    rl::eco::record $out changed_nets_not_destroyed $others
    rl::eco::record $out routed 1
}
