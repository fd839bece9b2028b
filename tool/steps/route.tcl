# Apply a batch, legalize, ECO route and write the routed database
source [file join [file dirname [file dirname [file normalize [info script]]]] lib all.tcl]

proc write_names {path names} {
    set handle [open $path.tmp w]
    foreach name $names {
        puts $handle [string map {\\ {}} $name]
    }
    close $handle
    file rename -force $path.tmp $path
}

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
    rl::step::mark "after read_db"
    rl::eco::record $out load_seconds [expr {([clock milliseconds] - $rl::step::started) / 1000.0}]

    # Clock nets are never rerouted for a pin access stop
    set untouched [rl::untouched::read [file join $work start untouched.tsv]]
    set clock_nets [rl::reach::clock_nets $untouched]
    set reference [file join $kept drc.rpt]
    set result [rl::eco::legalize_and_route $moves $out $reference $clock_nets]
    rl::judge::write_moves [file join $out moves.tsv] [dict get $result applied]
    rl::eco::record $out moves [llength $moves]
    rl::eco::record $out router_stops [dict get $result stops]
    rl::eco::record $out retry_nets [llength [dict get $result retry_nets]]
    rl::eco::record $out destroyed_nets [llength [dict get $result destroyed_nets]]
    rl::eco::record $out repair_nets [llength [dict get $result repair_nets]]
    rl::eco::record $out restored_nets [llength [dict get $result restored_nets]]
    rl::eco::record $out blamed [dict get $result blamed]
    dict for {name seconds} [dict get $result times] {
        rl::eco::record $out $name $seconds
    }
    write_names [file join $out destroyed_nets.txt] [dict get $result destroyed_nets]
    write_names [file join $out retry_nets.txt] [dict get $result retry_nets]

    # Pin access and each pass of every router run, as {run pass seconds violations}
    set pin_access {}
    set passes {}
    foreach run [dict get $result runs] {
        lappend pin_access [dict get $run run] [dict get $run pin_access]
        foreach pass [dict get $run passes] {
            lappend passes [list [dict get $run run] {*}$pass]
        }
    }
    rl::eco::record $out pin_access_seconds $pin_access
    rl::eco::record $out router_passes $passes
    if {![dict get $result ok]} {
        # A batch that cannot be placed or routed is judged as failed, not the run
        rl::eco::record $out failure [dict get $result failure]
        rl::eco::record $out message [dict get $result message]
        rl::eco::record $out routed 0
        return
    }

    rl::step::mark "after route_batch"

    # Database and DEF before any extraction
    set started [clock milliseconds]
    write_db [file join $out routed.odb]
    write_def [file join $out routed.def]
    rl::eco::record $out write_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

    # Markers after fill, against the kept database's own report
    set report [dict get $result drc_report]
    set kept_markers [rl::eco::count_markers $reference]
    rl::eco::record $out router_drc [rl::eco::count_markers $report]
    rl::eco::record $out router_drc_kept $kept_markers
    rl::eco::record $out router_drc_before_repair [dict get $result drc_before_repair]
    rl::eco::record $out new_markers [llength [rl::eco::new_markers $report $reference]]
    rl::eco::record $out router_drc_after_route [rl::eco::count_markers [dict get $result report]]
    rl::eco::record $out destroyed_wires [dict get $result destroyed]

    # Nets whose wires changed, and those of them that the batch did not destroy
    set own {}
    foreach name [concat [dict get $result destroyed_nets] [dict get $result retry_nets]] {
        dict set own $name 1
    }
    set others 0
    set changed {}
    set handle [open [file join $out changed_nets.tsv] w]
    puts $handle [join {net destroyed length_before_um length_after_um} \t]
    foreach entry [dict get $result changed_nets] {
        lassign $entry name before after
        set mine [dict exists $own $name]
        if {!$mine} {
            incr others
        }
        lappend changed $name
        puts $handle [join [list [string map {\\ {}} $name] $mine [format %.3f $before] [format %.3f $after]] \t]
    }
    close $handle
    write_names [file join $out changed_nets.txt] $changed
    rl::eco::record $out changed_nets [llength $changed]
    rl::eco::record $out changed_nets_not_destroyed $others
    rl::eco::record $out routed 1
}
