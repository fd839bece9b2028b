# Apply a batch, legalize, ECO route and write the routed database
source [file join [file dirname [file dirname [file normalize [info script]]]] lib all.tcl]

rl::step::run {
    set work [rl::step::folder RL_WORK]
    set out [rl::step::folder RL_STEP_OUT]
    rl::config::read [rl::step::folder RL_CONFIG]
    set kept [rl::judge::kept_folder $work]
    set moves [rl::eco::read_batch [file join $out batch.tcl]]
    set threads [expr {[info exists ::env(RL_THREADS)] ? $::env(RL_THREADS) : [exec nproc]}]
    set times {}

    # Database without timing, which routing does not need
    set started [clock milliseconds]
    if {[catch {read_db [rl::judge::database $kept]} message]} {
        rl::internal_error "cannot read the kept database: $message"
    }
    set fillers [rl::eco::filler_masters]
    lappend times load [clock milliseconds]

    # Moves, then legalization with every unchanged cell locked
    remove_fillers
    global_route -start_incremental
    set applied [rl::eco::apply $moves]
    set changed {}
    dict for {index entry} $applied {
        set move [dict get $entry move]
        if {[lindex $move 0] eq "replace_master"} {
            dict set changed [lindex $move 1] $index
        }
    }
    if {[catch {rl::eco::legalize $changed} moved]} {
        rl::eco::record $out routed 0
        rl::eco::record $out failure placement
        rl::eco::record $out message $moved
        return
    }
    foreach name $moved {
        set index [dict get $changed $name]
        set nets [concat [dict get $applied $index nets] [rl::eco::signal_nets [[ord::get_db_block] findInst $name]]]
        dict set applied $index nets [lsort -unique $nets]
    }
    if {[catch {check_placement -verbose} message]} {
        rl::eco::record $out routed 0
        rl::eco::record $out failure placement
        rl::eco::record $out message $message
        return
    }
    lappend times legalize [clock milliseconds]

    # Incremental global route over the nets whose pins changed or moved
    set nets {}
    dict for {index entry} $applied {
        lappend nets {*}[dict get $entry nets]
    }
    set destroyed [rl::eco::destroy_wires [lsort -unique $nets]]
    global_route -end_incremental
    lappend times global_route [clock milliseconds]

    set result [rl::eco::detailed_route $out $threads]
    lappend times detailed_route [clock milliseconds]
    rl::eco::record $out router_stops [dict get $result stops]
    rl::eco::record $out retry_nets [llength [dict get $result retry_nets]]
    rl::judge::write_moves [file join $out moves.tsv] $applied
    if {![dict get $result ok]} {
        rl::eco::record $out routed 0
        rl::eco::record $out failure router
        rl::eco::record $out message [dict get $result message]
        return
    }

    # Fill and supplies, then the database and DEF before any extraction
    if {[llength $fillers]} {
        filler_placement $fillers
    }
    global_connect
    check_placement
    write_db [file join $out routed.odb]
    write_def [file join $out routed.def]
    lappend times fill_write [clock milliseconds]

    rl::eco::record $out routed 1
    rl::eco::record $out moves [llength $moves]
    rl::eco::record $out destroyed_wires $destroyed
    rl::eco::record $out router_drc [rl::eco::count_markers [dict get $result report]]
    set previous $rl::step::started
    foreach {name stamp} $times {
        rl::eco::record $out ${name}_seconds [expr {($stamp - $previous) / 1000.0}]
        set previous $stamp
    }
}
