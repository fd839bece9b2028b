# Judging a rerouted batch: verdict, blame and split

namespace eval rl::judge {
    variable batch_columns {instance master move target saving_nw score}
}

# Kept database
proc rl::judge::kept_folder {work} {
    set path [file join $work kept]
    if {![file readable $path]} {
        rl::internal_error "$path is missing, so no kept database is known"
    }
    set handle [open $path r]
    set name [string trim [read $handle]]
    close $handle
    set folder [file join $work $name]
    if {$name eq "" || ![file isdirectory $folder]} {
        rl::internal_error "$path names '$name', which is no folder of $work"
    }
    return $folder
}

proc rl::judge::set_kept {work folder} {
    set path [file join $work kept]
    set handle [open $path.tmp w]
    puts $handle [file tail $folder]
    close $handle
    file rename -force $path.tmp $path
}

proc rl::judge::database {folder} {
    foreach name {routed.odb design.odb} {
        set path [file join $folder $name]
        if {[file readable $path]} {
            return $path
        }
    }
    rl::internal_error "$folder holds no database"
}

proc rl::judge::round_number {folder} {
    if {![regexp {round(\d+)$} [file tail $folder] -> number]} {
        rl::internal_error "$folder is no round folder"
    }
    return $number
}

proc rl::judge::round_limit {} {
    if {[info exists ::env(RL_ROUNDS)] && $::env(RL_ROUNDS) ne ""} {
        return $::env(RL_ROUNDS)
    }
    return [rl::config::get rounds]
}

# Moves of a batch, as evaluate chose them and route applied them
proc rl::judge::write_batch_table {path queue} {
    rl::phase1::write_queue $path $queue
}

proc rl::judge::write_moves {path applied} {
    set handle [open $path.tmp w]
    puts $handle [join {index command x y nets} \t]
    dict for {index entry} $applied {
        puts $handle [join [list $index [dict get $entry move] [dict get $entry x] [dict get $entry y] \
                                [dict get $entry nets]] \t]
    }
    close $handle
    file rename -force $path.tmp $path
}

proc rl::judge::read_moves {path} {
    if {![file readable $path]} {
        rl::internal_error "the move table $path is missing"
    }
    set handle [open $path r]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[lindex $lines 0] ne [join {index command x y nets} \t]} {
        rl::internal_error "$path has no move table header"
    }
    set moves {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 5} {
            rl::internal_error "$path: cannot read '$line'"
        }
        lassign $fields index command x y nets
        dict set moves $index [dict create move $command x $x y $y nets $nets]
    }
    return $moves
}

# Electrical snapshot of a kept database, violations only
proc rl::judge::write_electrical {path snapshot} {
    set handle [open $path.tmp w]
    puts $handle [join {kind view pin slack} \t]
    dict for {kind views} $snapshot {
        dict for {view found} $views {
            dict for {pin slack} $found {
                if {$slack < 0} {
                    puts $handle [join [list $kind $view $pin $slack] \t]
                }
            }
        }
    }
    close $handle
    file rename -force $path.tmp $path
}

proc rl::judge::read_electrical {path} {
    if {![file readable $path]} {
        rl::internal_error "the electrical snapshot $path is missing"
    }
    set handle [open $path r]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[lindex $lines 0] ne [join {kind view pin slack} \t]} {
        rl::internal_error "$path has no electrical snapshot header"
    }
    set snapshot {}
    foreach kind {max_transition max_capacitance max_fanout} {
        foreach view [rl::config::views] {
            dict set snapshot $kind $view {}
        }
    }
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        lassign $fields kind view pin slack
        if {[llength $fields] != 4 || ![string is double -strict $slack]} {
            rl::internal_error "$path: cannot read '$line'"
        }
        dict set snapshot $kind $view $pin $slack
    }
    return $snapshot
}

# Endpoints downstream of each move's rerouted nets, sibling loads included
proc rl::judge::downstream {moves} {
    set reach {}
    dict for {index entry} $moves {
        set found {}
        foreach name [dict get $entry nets] {
            set net [sta::find_net [string map {\\ {}} $name]]
            if {$net eq "NULL"} continue
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
                lappend drivers [sta::get_port_pin $port]
            }
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            set sources [expr {[llength $drivers] ? $drivers : $loads}]
            if {[llength $sources] == 0} continue
            foreach pin [sta::find_fanout_pins $sources 1 1 0 0 1 1] {
                dict set found [rl::timing::name $pin] 1
            }
            foreach pin $loads {
                dict set found [rl::timing::name $pin] 1
            }
            foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
                dict set found [get_full_name $port] 1
            }
        }
        dict set reach $index [dict keys $found]
    }
    return $reach
}

# Endpoints that a failed batch rule names, with the view totals resolved to
# the endpoints that lost slack there
proc rl::judge::failing_endpoints {failures current start} {
    set endpoints {}
    foreach failure $failures {
        set endpoint [dict get $failure endpoint]
        if {$endpoint ne "-"} {
            dict set endpoints $endpoint 1
            continue
        }
        set view [dict get $failure view]
        set analysis [dict get $failure analysis]
        set before [dict get $start $view $analysis]
        dict for {name slack} [dict get $current $view $analysis] {
            if {$slack < 0 && (![dict exists $before $name] || $slack < [dict get $before $name] - 0.01)} {
                dict set endpoints $name 1
            }
        }
    }
    return [dict keys $endpoints]
}

proc rl::judge::box_distance {box x y} {
    lassign $box x1 y1 x2 y2
    set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0.0)}]
    set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0.0)}]
    return [expr {hypot($dx, $dy)}]
}

# Blame: failing endpoints downstream of a move's nets, DRC markers near it,
# and limit violations on its nets
proc rl::judge::blame {moves reach endpoints markers electrical_nets} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set failing {}
    foreach endpoint $endpoints {
        dict set failing $endpoint 1
    }
    set blamed {}
    dict for {index entry} $moves {
        foreach endpoint [dict get $reach $index] {
            if {[dict exists $failing $endpoint]} {
                dict set blamed $index backed_out
                break
            }
        }
        if {[dict exists $blamed $index]} continue
        foreach net [dict get $entry nets] {
            if {[string map {\\ {}} $net] in $electrical_nets} {
                dict set blamed $index backed_out
                break
            }
        }
        if {[dict exists $blamed $index]} continue
        set x [expr {double([dict get $entry x]) / $dbu}]
        set y [expr {double([dict get $entry y]) / $dbu}]
        foreach box $markers {
            if {[box_distance $box $x $y] <= 5.0} {
                dict set blamed $index drc
                break
            }
        }
    }
    return $blamed
}

# Nets that a move touched, and those a few stages behind them, where a move
# can have slowed an edge or added load
proc rl::judge::electrical_reach {moves} {
    set found {}
    set drivers {}
    dict for {index entry} $moves {
        foreach name [dict get $entry nets] {
            set net [sta::find_net [string map {\\ {}} $name]]
            if {$net eq "NULL"} continue
            dict set found [rl::timing::name $net] 1
            set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
            foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
                lappend pins [sta::get_port_pin $port]
            }
            lappend drivers {*}$pins
        }
    }
    if {[llength $drivers]} {
        foreach pin [sta::find_fanout_pins $drivers 1 0 3 0 1 1] {
            set net [$pin net]
            if {$net ne "NULL"} {
                dict set found [rl::timing::name $net] 1
            }
        }
    }
    return $found
}

# A pin that broke a limit at the kept database and is a little worse now, on a
# net that no move reaches, has moved through reroute noise, which the noise
# allowance covers as it does for timing. Every new violation counts.
proc rl::judge::electrical_failures {failures reach} {
    set counted {}
    set noise {}
    foreach failure $failures {
        set pin [sta::find_pin [dict get $failure pin]]
        set net ""
        if {$pin ne "NULL" && [$pin net] ne "NULL"} {
            set net [rl::timing::name [$pin net]]
        }
        if {[dict get $failure start] < 0 && ($net eq "" || ![dict exists $reach $net])} {
            lappend noise $failure
        } else {
            lappend counted $failure
        }
    }
    return [list $counted $noise]
}

# Nets a few stages upstream of pins that break a limit, where a move can have slowed the edge
proc rl::judge::electrical_sources {pins} {
    set found {}
    set objects {}
    foreach name $pins {
        set pin [sta::find_pin $name]
        if {$pin ne "NULL"} {
            lappend objects $pin
        }
    }
    if {[llength $objects] == 0} {
        return {}
    }
    foreach pin [concat $objects [sta::find_fanin_pins $objects 1 0 3 0 1 1]] {
        set net [$pin net]
        if {$net ne "NULL"} {
            dict set found [rl::timing::name $net] 1
        }
    }
    return [dict keys $found]
}

# With nobody blamed: the half of the batch nearest the trouble waits at the back
proc rl::judge::split_by_region {moves places} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set keyed {}
    dict for {index entry} $moves {
        set x [expr {double([dict get $entry x]) / $dbu}]
        set y [expr {double([dict get $entry y]) / $dbu}]
        set nearest 1e30
        foreach place $places {
            lassign $place px py
            set nearest [expr {min($nearest, hypot($x - $px, $y - $py))}]
        }
        lappend keyed [list $index $nearest]
    }
    set ordered [lmap pair [lsort -real -index 1 $keyed] {lindex $pair 0}]
    set half [expr {([llength $ordered] + 1) / 2}]
    return [list [lrange $ordered $half end] [lrange $ordered 0 $half-1]]
}

proc rl::judge::pin_place {name} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && ![$pin is_top_level_port]} {
        set inst [rl::eco::find_inst [ord::get_db_block] [get_full_name [$pin instance]]]
        if {$inst ne "NULL"} {
            set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
            lassign [$inst getLocation] x y
            return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    return {}
}

# Estimate against re-extraction on the endpoints that the batch reaches,
# and the noise on the rest
proc rl::judge::estimate_error {estimate current kept reach path} {
    set reached {}
    dict for {index endpoints} $reach {
        foreach endpoint $endpoints {
            dict set reached $endpoint 1
        }
    }
    set handle [open $path.tmp w]
    puts $handle [join {view analysis group endpoints worst_loss_ps mean_loss_ps} \t]
    set worst {}
    foreach view [rl::config::views] {
        foreach analysis {max min} {
            set now [dict get $current $view $analysis]
            foreach {group reference} [list reached [dict get $estimate $view $analysis] \
                                          unreached [dict get $kept $view $analysis]] {
                set count 0
                set sum 0.0
                set loss -1e30
                dict for {endpoint slack} $now {
                    if {[dict exists $reached $endpoint] != ($group eq "reached")} continue
                    if {![dict exists $reference $endpoint]} continue
                    set difference [expr {[dict get $reference $endpoint] - $slack}]
                    incr count
                    set sum [expr {$sum + $difference}]
                    set loss [expr {max($loss, $difference)}]
                }
                if {$count == 0} {
                    puts $handle [join [list $view $analysis $group 0 - -] \t]
                    continue
                }
                puts $handle [join [list $view $analysis $group $count [format %.2f $loss] \
                                        [format %.2f [expr {$sum / $count}]]] \t]
                dict set worst $group $analysis [expr {max($loss, [expr {[dict exists $worst $group $analysis] ? [dict get $worst $group $analysis] : -1e30}])}]
            }
        }
    }
    close $handle
    file rename -force $path.tmp $path
    return $worst
}
