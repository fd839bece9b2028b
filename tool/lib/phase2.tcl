# Phase 2: Vt swaps on exact parasitics

namespace eval rl::phase2 {
    variable cones {}
    variable current_masters {}
    variable trials 0
    variable checks 0
    variable evaluated 0
    variable group_size 64
    variable references {}
    variable margins {}
    # Margins in ps: an endpoint closer than guard to its reference after the estimated loss is retimed.
    # A register's input capacitance moves its clock by far less than clock_guard, and a slower cell
    # changes hold downstream of its own loads by less than hold_guard.
    variable guard 1.0
    variable clock_guard 0.5
    variable hold_guard 0.5
    # Safety factor on the estimated delay added by a Vt step
    variable estimate_factor 1.5
    # Trials of the one-at-a-time pass when vt_trials is not given: the seconds that the two hours
    # leave it on the full router, over the seconds that a trial cost there per standard cell
    variable pass_seconds 3000.0
    variable trial_seconds_per_cell 10.3e-6
    # Time guard of the pass: 15 minutes from the phase's start at least, else the deadline that the
    # Vt step sets from total_minutes
    variable budget_seconds 900
    variable deadline 0
    # Set by the Vt step: the start's slack table and its count of standard cells with signal pins
    variable start_table {}
    variable standard_cells 0
    variable repair_minutes 5
    # Repair rounds that undo by worst path before whole fan-in cones are taken back
    variable path_rounds 8
    # Repair rounds after which every swap of a clocked cell is taken back
    variable round_limit 40
    # Batches take the candidates with this many times their estimated delay cost to spare. The last
    # takes the rest, because a cell's slack is its worst path's, and the endpoint of that path often
    # has a worse path elsewhere, so that the cell may slow down after all.
    variable batch_room {3.0 1.0 0.0 -1e9}
    variable batch_members {}
    variable ports_moved 0
    variable clocked_taken_back 0
    variable clocked {}
    variable clock_inputs {}
    variable snapshot {}
    variable entries {}
    variable port_cones {}
    variable picks_changed 0
    variable steering_undone 0
    variable fallbacks 0
    variable model_seconds 0.0
    variable verify_seconds 0.0
    variable steering_seconds 0.0
    variable pin_clocks {}
}

proc rl::phase2::sta_instance {name} {
    return [sta::find_instance $name]
}

proc rl::phase2::pins_of {inst direction} {
    set found {}
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_pwr_gnd]} continue
        if {[get_property $pin direction] eq $direction} {
            lappend found $pin
        }
    }
    $iterator finish
    return $found
}

proc rl::phase2::nets_of {inst} {
    set nets {}
    foreach direction {input output} {
        foreach pin [pins_of $inst $direction] {
            set net [$pin net]
            if {$net ne "NULL"} {
                dict set nets [get_full_name $net] $net
            }
        }
    }
    return [dict values $nets]
}

# Endpoints whose timing a swap of the instance can change, in three sets. Direct: its own input
# pins and the loads of its outputs, where its slew and checks act. Data: the fan-out of its outputs
# and of every driver of its input nets, which its input capacitance loads. Clock: on a clock net the
# input capacitance moves the clock at every register below that net, so their checks and launches.
proc rl::phase2::cone {name} {
    variable cones
    if {[dict exists $cones $name]} {
        return [dict get $cones $name]
    }
    set inst [sta_instance $name]
    set direct {}
    foreach pin [pins_of $inst input] {
        dict set direct $pin 1
    }
    set starts [pins_of $inst output]
    foreach pin $starts {
        set net [$pin net]
        if {$net eq "NULL"} continue
        set iterator [$net connected_pin_iterator]
        while {[$iterator has_next]} {
            set other [$iterator next]
            if {[$other is_load]} {
                dict set direct $other 1
            }
        }
        $iterator finish
    }
    set clocked {}
    is_clocked $name
    set clock_nets [dict get $rl::phase2::clock_inputs $name]
    foreach pin [pins_of $inst input] {
        set net [$pin net]
        if {$net eq "NULL"} continue
        if {[get_full_name $net] in $clock_nets} {
            foreach endpoint [clock_cone $net] {
                dict set clocked $endpoint 1
            }
            continue
        }
        set iterator [$net connected_pin_iterator]
        while {[$iterator has_next]} {
            set other [$iterator next]
            if {[$other is_driver]} {
                lappend starts $other
            }
        }
        $iterator finish
    }
    set data {}
    if {[llength $starts]} {
        foreach endpoint [sta::find_fanout_pins $starts 1 1 0 0 1 1] {
            if {![dict exists $direct $endpoint]} {
                dict set data $endpoint 1
            }
        }
    }
    set clock {}
    foreach endpoint [dict keys $clocked] {
        if {![dict exists $direct $endpoint] && ![dict exists $data $endpoint]} {
            lappend clock $endpoint
        }
    }
    set result [list [dict keys $direct] [dict keys $data] $clock]
    dict set cones $name $result
    return $result
}

# Whether a pin carries a clock, which no swap changes. Asked after a swap, the timer first searches
# every arrival again, which takes minutes at full size, so the answers are gathered before any swap.
proc rl::phase2::carries_clock {pin} {
    variable pin_clocks
    set key [get_full_name $pin]
    if {![dict exists $pin_clocks $key]} {
        dict set pin_clocks $key [expr {[llength [get_property $pin clocks]] > 0}]
    }
    return [dict get $pin_clocks $key]
}

proc rl::phase2::gather_clock_pins {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![rl::load::has_signal_pins [$inst getMaster]]} continue
        set sta [sta_instance [rl::load::plain [$inst getName]]]
        if {$sta eq "NULL" || $sta eq ""} continue
        foreach pin [concat [pins_of $sta input] [pins_of $sta output]] {
            carries_clock $pin
        }
    }
}

# A clocked cell has an input that carries a clock, a register's clock pin or a clock used as data.
# The nets of all such inputs are kept, because a swap changes the load there and so moves the clock
# of every register on them.
proc rl::phase2::is_clocked {name} {
    variable clocked
    variable clock_inputs
    if {![dict exists $clocked $name]} {
        set nets {}
        foreach pin [pins_of [sta_instance $name] input] {
            set net [$pin net]
            if {$net ne "NULL" && [carries_clock $pin]} {
                lappend nets [get_full_name $net]
            }
        }
        dict set clocked $name [expr {[llength $nets] > 0}]
        dict set clock_inputs $name $nets
    }
    return [dict get $clocked $name]
}

# Checks and launched paths of every register that a clock net reaches, through the clock tree below it
proc rl::phase2::clock_cone {net} {
    variable clock_cones
    set key [get_full_name $net]
    if {[info exists clock_cones] && [dict exists $clock_cones $key]} {
        return [dict get $clock_cones $key]
    }
    set queue [list $net]
    set seen [dict create $key 1]
    set sinks {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set iterator [$current connected_pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {![$pin is_load] || [$pin is_top_level_port]} continue
            set inst [$pin instance]
            set onward 0
            foreach output [pins_of $inst output] {
                set next [$output net]
                if {$next ne "NULL" && [carries_clock $output]} {
                    set onward 1
                    if {![dict exists $seen [get_full_name $next]]} {
                        dict set seen [get_full_name $next] 1
                        lappend queue $next
                    }
                }
            }
            if {!$onward} {
                dict set sinks [get_full_name $inst] $inst
            }
        }
        $iterator finish
    }
    set endpoints {}
    set launches {}
    dict for {sink inst} $sinks {
        foreach pin [pins_of $inst input] {
            dict set endpoints $pin 1
        }
        lappend launches {*}[pins_of $inst output]
    }
    if {[llength $launches]} {
        foreach pin [sta::find_fanout_pins $launches 1 1 0 0 1 1] {
            dict set endpoints $pin 1
        }
    }
    dict set clock_cones $key [dict keys $endpoints]
    return [dict keys $endpoints]
}

# Cell delay estimate at the worst corner from arrivals, and the setup slack through its outputs, in ps
proc rl::phase2::delay_and_slack {name} {
    set inst [sta_instance $name]
    set latest {}
    foreach pin [pins_of $inst input] {
        foreach property {arrival_max_rise arrival_max_fall} {
            set value [get_property $pin $property]
            if {[string is double -strict $value] && abs($value) < 1e20} {
                if {$latest eq {} || $value > $latest} {
                    set latest $value
                }
            }
        }
    }
    set delay 0.0
    set slack 1e30
    foreach pin [pins_of $inst output] {
        foreach property {arrival_max_rise arrival_max_fall} {
            set value [get_property $pin $property]
            if {$latest ne {} && [string is double -strict $value] && abs($value) < 1e20} {
                set delay [expr {max($delay, $value - $latest)}]
            }
        }
        set value [get_property $pin slack_max]
        if {[string is double -strict $value] && abs($value) < 1e20} {
            set slack [expr {min($slack, $value)}]
        }
    }
    # Properties come in the library's time unit
    set delay [expr {[sta::time_ui_sta $delay] * 1e12}]
    if {$slack < 1e29} {
        set slack [expr {[sta::time_ui_sta $slack] * 1e12}]
    }
    return [list $delay $slack]
}

proc rl::phase2::swap {name master} {
    variable current_masters
    variable trials
    if {![replace_cell [sta_instance $name] $master]} {
        rl::internal_error "cannot replace $name by $master"
    }
    dict set current_masters $name $master
    incr trials
    if {[is_clocked $name]} {
        foreach net [dict get $rl::phase2::clock_inputs $name] {
            rl::load::mark_dirty $net
        }
    }
    rl::load::note_swap [sta_instance $name]
}

# Reference slacks by endpoint pin, and each endpoint's margin over them (the least over views)
proc rl::phase2::setup_margins {table} {
    variable references
    variable margins
    set references {}
    set margins {max {} min {}}
    foreach view [rl::config::views] {
        foreach analysis {max min} {
            set found {}
            dict for {endpoint slack} [dict get $table $view $analysis] {
                set pin [rl::timing::endpoint_pin $endpoint]
                set r [rl::timing::reference $view $analysis $endpoint]
                set met 1
                if {$r eq {}} {
                    set r [rl::timing::floor $view $analysis]
                } else {
                    set met [rl::timing::met_at_start $view $analysis $endpoint]
                }
                dict set found $pin [list $r $met [expr {$analysis eq "min" && [rl::timing::is_sram_endpoint $endpoint]}]]
                set margin [expr {$slack - $r}]
                if {![dict exists $margins $analysis $pin] || $margin < [dict get $margins $analysis $pin]} {
                    dict set margins $analysis $pin $margin
                }
            }
            dict set references [list $view $analysis] $found
        }
    }
}

# Exact slacks of the given endpoints (or of every endpoint) in every view, against their references.
# Returns the failures, worst first, and each evaluated endpoint's margin.
proc rl::phase2::failures {selected} {
    variable references
    variable evaluated
    set resolution $rl::timing::resolution
    set found {}
    set fresh {max {} min {}}
    foreach analysis {max min} {
        if {$selected eq "all"} {
            set pins {}
        } else {
            set pins [dict keys [dict get $selected $analysis]]
            if {![llength $pins]} continue
        }
        incr evaluated [expr {$selected eq "all" ? 1 : [llength $pins]}]
        foreach view [rl::config::views] {
            set scene [rl::load::scene $view]
            # The search takes the exception and frees it, so each call gets its own
            set to NULL
            if {[llength $pins]} {
                set to [sta::make_exception_to $pins {} {} rise_fall rise_fall]
            }
            set ends [sta::find_path_ends NULL {} $to 0 [list $scene] $analysis $sta::group_path_count_max 1 1 0 \
                -1e30 1e30 0 {} {*}[dict get $rl::timing::checks $analysis]]
            set known [dict get $references [list $view $analysis]]
            set slacks {}
            foreach end $ends {
                set slack [$end slack]
                if {abs($slack) > 1e29} continue
                set pin [$end pin]
                set slack [expr {$slack * 1e12}]
                if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
                    dict set slacks $pin $slack
                }
            }
            dict for {pin slack} $slacks {
                if {[dict exists $known $pin]} {
                    lassign [dict get $known $pin] r met sram
                } else {
                    set r [rl::timing::floor $view $analysis]
                    set met 1
                    set sram 0
                }
                set margin [expr {$slack - $r}]
                if {![dict exists $fresh $analysis $pin] || $margin < [dict get $fresh $analysis $pin]} {
                    dict set fresh $analysis $pin $margin
                }
                set tolerance [rl::timing::tolerance $view $analysis $r]
                if {$slack < $r - $tolerance || ($met && $slack < 0)} {
                    set short [expr {$slack < $r - $tolerance ? $r - $slack : -$slack}]
                    lappend found [dict create pin $pin view $view analysis $analysis slack_ps $slack \
                        reference_ps $r met $met short $short reason [expr {$sram ? "sram_path" : "timing"}]]
                }
            }
        }
    }
    # Worst first, ties by view, analysis and endpoint name
    set ordered [lmap item [lsort -real -decreasing -index 1 [lsort -index 2 [lmap failure $found {
        list $failure [dict get $failure short] [list [dict get $failure view] [dict get $failure analysis] \
            [rl::timing::name [dict get $failure pin]]]
    }]]] {lindex $item 0}]
    return [list $ordered $fresh]
}

proc rl::phase2::evaluate {selected} {
    lassign [failures $selected] found fresh
    if {[llength $found]} {
        set worst [lindex $found 0]
        return [dict create accepted 0 reason [dict get $worst reason] view [dict get $worst view] \
            slack_ps [dict get $worst slack_ps] endpoint [rl::timing::name [dict get $worst pin]] \
            analysis [dict get $worst analysis] reference_ps [dict get $worst reference_ps] \
            pin [dict get $worst pin] met [dict get $worst met]]
    }
    return [dict create accepted 1 fresh $fresh]
}

# Timing and electrical check of a group at its targets. An endpoint whose margin cannot be used up by
# the group's estimated delay is not retimed, and its margin is lowered by that estimate instead.
proc rl::phase2::check {group} {
    variable checks
    variable margins
    variable guard
    variable clock_guard
    variable hold_guard
    incr checks
    set selected {max {} min {}}
    set drop {max {} min {}}
    foreach member $group {
        lassign $member name target delta
        lassign [cone $name] direct data clock
        foreach pin $direct {
            dict set selected max $pin 1
            dict set selected min $pin 1
        }
        foreach {pins max min} [list $data $delta $hold_guard $clock $clock_guard $clock_guard] {
            foreach pin $pins {
                foreach analysis {max min} amount [list $max $min] {
                    if {[dict exists $drop $analysis $pin]} {
                        dict set drop $analysis $pin [expr {[dict get $drop $analysis $pin] + $amount}]
                    } else {
                        dict set drop $analysis $pin $amount
                    }
                }
            }
        }
    }
    # Port budgets that the group moves, through the pick or the pick's own clock
    set moved [sync_ports]
    foreach pin [moved_port_endpoints $moved] {
        dict set selected max $pin 1
        dict set selected min $pin 1
    }

    set lowered {max {} min {}}
    dict for {analysis pins} $drop {
        dict for {pin amount} $pins {
            if {[dict exists $selected $analysis $pin]} continue
            if {![dict exists $margins $analysis $pin]} continue
            set margin [expr {[dict get $margins $analysis $pin] - $amount}]
            if {$margin < $guard} {
                dict set selected $analysis $pin 1
            } else {
                dict set lowered $analysis $pin $margin
            }
        }
    }
    set verdict [evaluate $selected]
    if {![dict get $verdict accepted]} {
        if {[llength $moved] && [dict get $verdict reason] eq "timing"} {
            set shifts {}
            foreach delay $moved {
                dict set shifts [dict get $delay index] [dict get $delay shift_ps]
            }
            set b [budget_share [dict get $verdict pin] [dict get $verdict view] [dict get $verdict analysis] $shifts]
            if {$b ne {} && [passes_without $verdict $b]} {
                dict set verdict reason port_reference
            }
        }
        return $verdict
    }

    set nets {}
    foreach member $group {
        foreach net [nets_of [sta_instance [lindex $member 0]]] {
            dict set nets [get_full_name $net] $net
        }
    }
    set failure [rl::timing::net_limits_ok [dict values $nets]]
    if {$failure ne {}} {
        return [dict create accepted 0 reason electrical view [dict get $failure view] slack_ps - \
            endpoint [dict get $failure pin]]
    }
    foreach analysis {max min} {
        set margins [dict replace $margins $analysis [dict merge [dict get $margins $analysis] \
            [dict get $lowered $analysis] [dict get $verdict fresh $analysis]]]
    }
    return [dict create accepted 1]
}

# Tries a group at its targets, keeps what passes and splits what fails
proc rl::phase2::try_group {group} {
    variable current_masters
    set before {}
    foreach member $group {
        lassign $member name target
        dict set before $name [dict get $current_masters $name]
        swap $name $target
    }
    set verdict [check $group]
    if {[dict get $verdict accepted]} {
        return [dict create kept $group failed {}]
    }
    dict for {name master} $before {
        swap $name $master
    }
    sync_ports
    if {[llength $group] == 1} {
        return [dict create kept {} failed [list [list [lindex $group 0] $verdict]]]
    }
    set middle [expr {[llength $group] / 2}]
    set first [try_group [lrange $group 0 $middle-1]]
    set second [try_group [lrange $group $middle end]]
    return [dict create kept [concat [dict get $first kept] [dict get $second kept]] \
        failed [concat [dict get $first failed] [dict get $second failed]]]
}

# Most trials of the one-at-a-time pass, for a block of the given number of standard cells
proc rl::phase2::trial_budget {cells} {
    variable pass_seconds
    variable trial_seconds_per_cell
    set given [rl::config::get vt_trials]
    if {$given ne ""} {
        return $given
    }
    return [expr {int(floor($pass_seconds / ($trial_seconds_per_cell * max($cells, 1))))}]
}

# Estimated delay cost in ps of a candidate's swap to one of its variants, a quarter more delay at the
# slow corner for each Vt step from its original master
proc rl::phase2::variant_cost {name index} {
    variable candidates
    set candidate [dict get $candidates $name]
    set steps [expr {[llength [dict get $candidate variants]] - $index}]
    return [expr {max(1.0, [dict get $candidate delay] * (pow(1.25, $steps) - 1.0))}]
}

# Endpoints on the paths through a cell: its own checks and the fan-out of its outputs
proc rl::phase2::reached {name} {
    set inst [sta_instance $name]
    set pins [pins_of $inst input]
    set outputs [pins_of $inst output]
    if {[llength $outputs]} {
        lappend pins {*}[sta::find_fanout_pins $outputs 1 1 0 0 1 1]
    }
    set names {}
    foreach pin $pins {
        dict set names [rl::timing::name $pin] 1
    }
    return [lsort [dict keys $names]]
}

# Setup room of a cell, the least s(e,v) - min(s0(e,v), F(v)) over the endpoints that it reaches and
# every view: {room view slack endpoint}, with a room of 1e30 when no reached endpoint is timed
proc rl::phase2::room {name table} {
    variable start_table
    set least [list 1e30 - - -]
    foreach endpoint [reached $name] {
        foreach view [rl::config::views] {
            if {![dict exists $table $view max $endpoint]} continue
            set slack [dict get $table $view max $endpoint]
            set floor [rl::timing::floor $view max]
            if {[dict exists $start_table $view max $endpoint]} {
                set floor [expr {min([dict get $start_table $view max $endpoint], $floor)}]
            }
            set room [expr {$slack - $floor}]
            if {$room < [lindex $least 0]} {
                set least [list $room $view $slack $endpoint]
            }
        }
    }
    return $least
}

# Runs the phase; returns {changes ROWS rows ROWS statistics DICT}. Candidates whose outputs have slack
# to spare over the floor go to their least leaky variant together, first those with the most room.
# After each batch the whole design is retimed, and on the worst path to each failing endpoint the
# swaps that saved least per ps are undone until every view passes; an undone swap comes back at its
# next, leakier variant. What is left is tried one at a time, cone by cone, within the trial budget.
proc rl::phase2::run {untouched start_masters electrical table} {
    variable current_masters
    variable candidates
    variable batch_members
    variable estimate_factor
    variable budget_seconds
    variable deadline
    variable standard_cells
    variable batch_room
    rl::timing::set_electrical_start $electrical
    setup_margins $table
    set started [clock seconds]

    # The port budgets' reference registers of this database, which can differ from the start's
    set reference_loads {}
    foreach name [rl::load::reference_clock_loads] {
        if {![dict exists $untouched $name]} {
            dict set reference_loads $name 1
        }
    }

    gather_clock_pins

    # Candidates: variants, estimated delay cost and priority
    set block [ord::get_db_block]
    set candidates {}
    set rows {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![rl::load::has_signal_pins $master]} continue
        set name [rl::load::plain [$inst getName]]
        if {[dict exists $untouched $name]} continue
        if {[dict exists $reference_loads $name]} {
            lappend rows [dict create instance $name master [$master getName] move none outcome untouched \
                reason port_reference]
            continue
        }
        set variants [lmap variant [rl::families::vt_variants [$master getName]] {
            if {![rl::load::timeable $variant]} continue
            set variant
        }]
        if {![llength $variants]} continue
        dict set current_masters $name [$master getName]
        set own [rl::families::leakage [$master getName]]
        set saving [expr {$own - [rl::families::leakage [lindex $variants 0]]}]
        lassign [delay_and_slack $name] delay slack
        # Known before any swap: asked after one, the clocks of a pin make the timer update at once
        is_clocked $name
        # Each Vt step costs roughly a quarter more delay at the slow corner
        set consumed [expr {max(1.0, $delay * (pow(1.25, [llength $variants]) - 1.0))}]
        dict set candidates $name [dict create original [$master getName] variants $variants level -1 tried 0 \
            priority [expr {$saving / $consumed}] consumed $consumed delta [expr {$estimate_factor * $consumed}] \
            verdict {} slack $slack delay $delay]
    }
    puts "vt: [dict size $candidates] candidates"

    # Port delay entries and the pick model that predicts their budgets
    index_entries
    if {[llength $rl::load::port_delays]} {
        set model_started [clock milliseconds]
        rl::load::build_pick_model
        set moved [rl::load::sync_port_delays]
        rl::phase2::add_seconds model_seconds $model_started
        # The delays set at load are a fresh load's, so the model moves none of them unless it is wrong
        if {[llength $moved]} {
            set first [lindex $moved 0]
            puts "vt: the pick model moves [llength $moved] port delays of the load, first [dict get $first port]\
                in [dict get $first mode] by [format %.5f [dict get $first shift_ps]] ps"
            setup_margins [rl::timing::table]
        }
    }
    set floor_max 0.0
    foreach view [rl::config::views] {
        set floor_max [expr {max($floor_max, [rl::timing::floor $view max])}]
    }

    # Batches by room, each followed by repair
    set rounds 0
    set undone 0
    foreach room $batch_room {
        set batch {}
        dict for {name candidate} $candidates {
            if {[dict get $candidate tried]} continue
            set slack [lindex [delay_and_slack $name] 1]
            dict set candidates $name slack $slack
            if {$slack > 1e29 || $slack - $floor_max >= $room * [dict get $candidate consumed]} {
                lappend batch $name
            }
        }
        set batch_members {}
        set rl::phase2::snapshot [rl::load::port_snapshot]
        set picks [picks_now]
        foreach name $batch {
            dict set candidates $name tried 1
            dict set candidates $name level 0
            dict set batch_members $name 1
            swap $name [lindex [dict get $candidates $name variants] 0]
        }
        if {$room > -1e6} {
            puts "vt: batch of [llength $batch] with [format %.1f $room] times their estimated cost to spare"
        } else {
            puts "vt: batch of the [llength $batch] left"
        }
        lassign [repair $started] more again
        incr rounds $more
        incr undone $again
        report_picks $picks
        verify_model
    }
    set table_now [rl::timing::table]
    setup_margins $table_now

    # One at a time, best priority first and ties by name. A swap that steering took back is tried
    # again here, because a trial is judged with the budget that it causes itself. Clocked cells come
    # last: a trial of one moves the clock of every register on its net and retimes all that they
    # launch, which at full size costs far more than a trial of a data cell.
    set waiting [lsort -real -decreasing -index 1 [lsort -index 0 [lmap name [dict keys $candidates] {
        set candidate [dict get $candidates $name]
        if {[dict get $candidate level] == 0} continue
        if {$rl::phase2::clocked_taken_back && [is_clocked $name]} continue
        list $name [dict get $candidate priority]
    }]]]
    set data_cells {}
    set clocked_cells {}
    foreach item $waiting {
        if {[is_clocked [lindex $item 0]]} {
            lappend clocked_cells $item
        } else {
            lappend data_cells $item
        }
    }

    # Refusal by estimate, on the slacks with which the pass begins: each variant whose estimated cost
    # with the estimate factor exceeds the cell's room is left out, and a swap with none left costs no
    # trial
    set refused 0
    set queue {}
    foreach item [concat $data_cells $clocked_cells] {
        set name [lindex $item 0]
        set candidate [dict get $candidates $name]
        set level [dict get $candidate level]
        set last [expr {$level < 0 ? [llength [dict get $candidate variants]] : $level}]
        lassign [room $name $table_now] room view slack endpoint
        set tries {}
        for {set try 0} {$try < $last} {incr try} {
            if {$estimate_factor * [variant_cost $name $try] <= $room} {
                lappend tries $try
            }
        }
        if {[llength $tries]} {
            lappend queue [list $name $tries]
            continue
        }
        incr refused
        if {$level < 0} {
            dict set candidates $name verdict [dict create accepted 0 reason timing_estimate view $view \
                slack_ps $slack endpoint $endpoint]
        }
    }

    set batch_members {}
    set rl::phase2::snapshot [rl::load::port_snapshot]
    set picks [picks_now]
    set budget [trial_budget $standard_cells]
    set until [expr {max($started + $budget_seconds, $deadline)}]
    set planned [expr {min($budget, [llength $queue])}]
    puts "vt: [llength $waiting] swaps to try one at a time, $refused refused by estimate, budget $budget trials"
    set retried 0
    set recovered 0
    set budget_left 0
    set guard_left 0
    foreach item $queue {
        lassign $item name tries

        # Swaps left at the budget or the guard keep their batch verdict, a rejection with its own reason
        set left {}
        if {$guard_left} {
            set left time_guard
        } elseif {$retried >= $budget} {
            set left trial_budget
        } elseif {[clock seconds] >= $until} {
            puts "vt: time guard reached after $retried of $planned trials"
            set left time_guard
        }
        if {$left ne {}} {
            if {$left eq "time_guard"} {
                incr guard_left
            } else {
                incr budget_left
            }
            if {[dict get $candidates $name level] < 0} {
                set verdict [dict merge [dict create accepted 0 view - slack_ps -] [dict get $candidates $name verdict]]
                dict set candidates $name verdict [dict replace $verdict reason $left]
            }
            continue
        }

        set candidate [dict get $candidates $name]
        set variants [dict get $candidate variants]
        incr retried
        dict set candidates $name tried 1
        foreach try $tries {
            set result [try_group [list [list $name [lindex $variants $try] [dict get $candidate delta]]]]
            if {[llength [dict get $result kept]]} {
                dict set candidates $name level $try
                dict set batch_members $name 1
                incr recovered
                break
            }
            if {[dict get $candidates $name verdict] eq {}} {
                dict set candidates $name verdict [lindex [dict get $result failed] 0 1]
            }
        }
        if {$retried % 200 == 0} {
            puts "vt: $retried of $planned tried one at a time, $recovered kept,\
                [expr {[clock seconds] - $started}] s"
        }
    }
    puts "vt: $retried of $planned tried one at a time, $recovered kept,\
        [expr {[clock seconds] - $started}] s"
    lassign [repair $started] more again
    incr rounds $more
    incr undone $again
    report_picks $picks
    verify_model

    # Candidate rows and the change list
    set changes {}
    set kept 0
    set clocked_kept 0
    set clocked_saving 0.0
    set untried 0
    dict for {name candidate} $candidates {
        set start_master [expr {[dict exists $start_masters $name] ? [dict get $start_masters $name] : "-"}]
        set original [dict get $candidate original]
        set level [dict get $candidate level]
        set variants [dict get $candidate variants]
        set row [dict create instance $name master $start_master move vt]
        if {$level >= 0} {
            incr kept
            set target [lindex $variants $level]
            if {[is_clocked $name]} {
                incr clocked_kept
                set clocked_saving [expr {$clocked_saving + [rl::families::leakage $original] - [rl::families::leakage $target]}]
            }
            lappend rows [dict merge $row [dict create target $target outcome kept reason applied \
                saving_nw [expr {[rl::families::leakage $original] - [rl::families::leakage $target]}]]]
            lappend changes [list $name $original $target]
            continue
        }
        set target [lindex $variants 0]
        dict set row target $target
        dict set row outcome rejected
        dict set row saving_nw [expr {[rl::families::leakage $original] - [rl::families::leakage $target]}]
        set verdict [dict get $candidate verdict]
        if {$verdict ne {}} {
            lappend rows [dict merge $row [dict create reason [dict get $verdict reason] view [dict get $verdict view] \
                slack_ps [dict get $verdict slack_ps]]]
        } else {
            # Left before its trial for want of slack through it
            incr untried
            set slack [dict get $candidate slack]
            lappend rows [dict merge $row [dict create reason timing \
                slack_ps [expr {$slack > 1e29 ? "-" : $slack}]]]
        }
    }
    return [dict create changes $changes rows $rows statistics [dict create considered [dict size $candidates] \
        kept $kept repair_rounds $rounds undone $undone waiting [llength $waiting] refused_estimate $refused \
        retried $retried recovered $recovered budget_left $budget_left guard_left $guard_left vt_trials $budget \
        untried $untried \
        trials $rl::phase2::trials checks $rl::phase2::checks port_delays_moved $rl::phase2::ports_moved \
        picks_changed $rl::phase2::picks_changed steering_undone $rl::phase2::steering_undone \
        fallbacks $rl::phase2::fallbacks clocked_taken_back $rl::phase2::clocked_taken_back clocked_kept $clocked_kept \
        clocked_saving_nw [format %.1f $clocked_saving] model_seconds [format %.1f $rl::phase2::model_seconds] \
        model_verify_seconds [format %.1f $rl::phase2::verify_seconds] \
        steering_seconds [format %.1f $rl::phase2::steering_seconds]]]
}

# Retimes the whole design and undoes the blamed swaps until every view passes
proc rl::phase2::repair {started} {
    variable candidates
    variable path_rounds
    variable round_limit
    set rounds 0
    set undone 0
    while 1 {
        incr rounds
        sync_ports
        lassign [failures all] found fresh
        set electrical_failures [dict get [rl::timing::electrical_ok [rl::timing::start_electrical] \
            [rl::timing::electrical_snapshot]] failures]
        puts "vt: round $rounds, [llength $found] endpoint failures and [llength $electrical_failures]\
            limit failures, [expr {[clock seconds] - $started}] s"
        if {![llength $found] && ![llength $electrical_failures]} break
        if {$rounds > $round_limit} {
            if {[take_back_clocked]} {
                continue
            }
            rl::internal_error "Vt swaps still break the rule after $round_limit rounds of repair"
        }

        # A failure that the port budgets' move since the batch began explains alone is steered
        set shifts [budget_shifts]
        set budget {}
        set others {}
        foreach failure $found {
            set b {}
            if {[dict size $shifts]} {
                set b [budget_share [dict get $failure pin] [dict get $failure view] [dict get $failure analysis] $shifts]
            }
            dict set failure budget_ps $b
            if {$b ne {} && [passes_without $failure $b]} {
                lappend budget $failure
            } else {
                lappend others $failure
            }
        }

        # An endpoint with many failing paths gives up one path a round, so later rounds take back every
        # swap on the worst path, and after that every swap on the nets of its fan-in
        set blamed {}
        set changed {}
        if {$rounds > 2 * $path_rounds} {
            dict for {name candidate} $candidates {
                if {[is_swapped $name]} {
                    dict set changed $name 1
                }
            }
        }
        foreach failure $others {
            if {$rounds <= $path_rounds} {
                set names [blame $failure 0]
            } elseif {$rounds <= 2 * $path_rounds} {
                set names [blame $failure 1]
            } else {
                set names [blame_cone $failure $changed]
            }
            # A hold loss that is partly the budget's and finds nothing else to undo is steered too
            if {![llength $names] && [dict get $failure budget_ps] ne {} && [dict get $failure budget_ps] < 0} {
                lappend budget $failure
            }
            foreach name $names {
                if {![dict exists $blamed $name]} {
                    dict set blamed $name [verdict_of $failure]
                }
            }
        }
        set swapped_now {}
        foreach failure $electrical_failures {
            set names [blame_limit $failure]

            # A limit lost through a register's clock pin, or further upstream than blame_limit walks,
            # takes back every swap on the nets of the pin's whole fan-in, the clock network included
            if {![llength $names]} {
                if {![dict size $swapped_now]} {
                    dict for {name candidate} $candidates {
                        if {[is_swapped $name]} {
                            dict set swapped_now $name 1
                        }
                    }
                }
                set pin [sta::find_pin [dict get $failure pin]]
                if {$pin ne "NULL"} {
                    set names [limit_cone $pin $swapped_now]
                }
            }
            foreach name $names {
                if {![dict exists $blamed $name]} {
                    dict set blamed $name [dict create accepted 0 reason electrical view [dict get $failure view] \
                        slack_ps - endpoint [dict get $failure pin]]
                }
            }
        }
        set steered 0
        if {[llength $budget]} {
            set steered [steer $budget $others]
            incr undone $steered
        }
        if {![dict size $blamed] && !$steered} {
            if {[take_back_clocked]} {
                continue
            }
            set first [lindex [concat $found $electrical_failures] 0]
            set where [dict get $first pin]
            catch {set where [rl::timing::name $where]}
            rl::internal_error "[llength $found] endpoints and [llength $electrical_failures] pins fail, and no swap\
                lies on their paths or nets, first $where in [dict get $first view]"
        }
        dict for {name verdict} $blamed {
            if {![is_swapped $name]} continue
            incr undone
            set candidate [dict get $candidates $name]
            if {[dict get $candidate verdict] eq {}} {
                dict set candidates $name verdict $verdict
            }
            set level [expr {[dict get $candidate level] + 1}]
            set variants [dict get $candidate variants]
            if {$level < [llength $variants]} {
                dict set candidates $name level $level
                swap $name [lindex $variants $level]
            } else {
                dict set candidates $name level -1
                swap $name [dict get $candidate original]
            }
        }
    }
    return [list $rounds $undone]
}

# Sign-off sets each port budget from the clock arrival at a register picked near the clock's mean
# arrival, and a swap on any clock net can move that mean or the register's clock. The model predicts
# the pick of a fresh load, and the delays are set from it before each timing check.
proc rl::phase2::sync_ports {} {
    variable ports_moved
    variable model_seconds
    set started [clock milliseconds]
    rl::load::update_pick_model
    set moved [rl::load::sync_port_delays]
    set model_seconds [expr {$model_seconds + ([clock milliseconds] - $started) / 1000.0}]
    if {[llength $moved]} {
        incr ports_moved
    }
    return $moved
}

# Endpoints whose timing a moved port delay changes: the fan-out of a moved input, a moved output itself
proc rl::phase2::moved_port_endpoints {moved} {
    variable port_cones
    set found {}
    foreach delay $moved {
        set entry [lindex $rl::load::port_delays [dict get $delay index]]
        set pin [lindex $entry 3]
        if {[lindex $entry 0] ne "input_delay_cmd"} {
            dict set found $pin 1
            continue
        }
        set port [get_full_name $pin]
        if {![dict exists $port_cones $port]} {
            dict set port_cones $port [sta::find_fanout_pins [list $pin] 1 1 0 0 1 1]
        }
        foreach endpoint [dict get $port_cones $port] {
            dict set found $endpoint 1
        }
    }
    return [dict keys $found]
}

# Shift in ps of every port delay entry since the batch began
proc rl::phase2::budget_shifts {} {
    variable snapshot
    set shifts {}
    set index 0
    foreach before $snapshot after [rl::load::port_snapshot] {
        if {$after != $before} {
            dict set shifts $index [expr {($after - $before) * 1e12}]
        }
        incr index
    }
    return $shifts
}

# Slack in ps that the given port delay shifts take from an endpoint's worst path in a view, or {} when
# that path neither starts at an input nor ends at an output with a shifted delay. An input's setup
# and an output's hold lose what its reference arrival gains.
proc rl::phase2::budget_share {pin view analysis shifts} {
    variable entries
    set ports {}
    if {[$pin is_top_level_port]} {
        lappend ports [get_full_name $pin]
    } else {
        set to [sta::make_exception_to [list $pin] {} {} rise_fall rise_fall]
        set ends [sta::find_path_ends NULL {} $to 0 [list [rl::load::scene $view]] $analysis 1 1 1 0 -1e30 1e30 0 {} \
            {*}[dict get $rl::timing::checks $analysis]]
        if {![llength $ends]} {
            return {}
        }
        foreach path_pin [[[lindex $ends 0] path] pins] {
            if {[$path_pin is_top_level_port]} {
                lappend ports [get_full_name $path_pin]
            }
        }
    }
    set mode [rl::load::mode_of $view]
    set share {}
    foreach port $ports {
        if {![dict exists $entries [list $mode $port $analysis]]} continue
        foreach index [dict get $entries [list $mode $port $analysis]] {
            if {![dict exists $shifts $index]} continue
            set sign [lindex $rl::load::port_delays $index 1]
            set one [expr {($analysis eq "max" ? -1 : 1) * $sign * [dict get $shifts $index]}]
            if {$share eq {} || $one < $share} {
                set share $one
            }
        }
    }
    return $share
}

proc rl::phase2::passes_without {failure share} {
    set slack [expr {[dict get $failure slack_ps] - $share}]
    set r [dict get $failure reference_ps]
    return [expr {$slack >= $r - [rl::timing::tolerance [dict get $failure view] [dict get $failure analysis] $r]
        && (![dict get $failure met] || $slack >= 0)}]
}

# Port paths of every view as timed now, each with its reference, its delay entries and the scene and
# clock of their pick: {view analysis pin slack r met indices pair}
proc rl::phase2::port_paths {} {
    variable entries
    variable references
    set items {}
    foreach view [rl::config::views] {
        set mode [rl::load::mode_of $view]
        set scene [rl::load::scene $view]
        set scene_name [dict get $rl::load::mode_scenes $mode]
        foreach analysis {max min} {
            set inputs {}
            set outputs {}
            dict for {key indices} $entries {
                lassign $key entry_mode port side
                if {$entry_mode ne $mode || $side ne $analysis} continue
                set entry [lindex $rl::load::port_delays [lindex $indices 0]]
                if {[lindex $entry 0] eq "input_delay_cmd"} {
                    lappend inputs [lindex $entry 3]
                } else {
                    lappend outputs [lindex $entry 3]
                }
            }
            set known [dict get $references [list $view $analysis]]
            foreach {from to} [list $inputs {} {} $outputs] {
                if {![llength $from] && ![llength $to]} continue
                set from_exception NULL
                set to_exception NULL
                if {[llength $from]} {
                    set from_exception [sta::make_exception_from $from {} {} rise_fall]
                }
                if {[llength $to]} {
                    set to_exception [sta::make_exception_to $to {} {} rise_fall rise_fall]
                }
                set ends [sta::find_path_ends $from_exception {} $to_exception 0 [list $scene] $analysis \
                    $sta::group_path_count_max 1 1 0 -1e30 1e30 0 {} {*}[dict get $rl::timing::checks $analysis]]
                foreach end $ends {
                    set slack [$end slack]
                    if {abs($slack) > 1e29} continue
                    set pin [$end pin]
                    set port $pin
                    if {![llength $to]} {
                        foreach path_pin [[$end path] pins] {
                            if {[$path_pin is_top_level_port]} {
                                set port $path_pin
                            }
                        }
                    }
                    set key [list $mode [get_full_name $port] $analysis]
                    if {![dict exists $entries $key]} continue
                    set indices [dict get $entries $key]
                    set clock [get_name [lindex $rl::load::port_delays [lindex $indices 0] 5]]
                    if {[dict exists $known $pin]} {
                        lassign [dict get $known $pin] r met
                    } else {
                        set r [rl::timing::floor $view $analysis]
                        set met 1
                    }
                    lappend items [list $view $analysis $pin [expr {$slack * 1e12}] $r $met $indices \
                        [list $scene_name $clock]]
                }
            }
        }
    }
    return $items
}

# Whether a port path passes with its slack moved by the given share (ps)
proc rl::phase2::passes_at_share {item share} {
    lassign $item view analysis pin slack r met
    set moved [expr {$slack + $share}]
    return [expr {$moved >= $r - [rl::timing::tolerance $view $analysis $r] && (!$met || $moved >= 0)}]
}

# Whether a port path would pass with the budgets of the batch's start. One that would not fails
# through the batch's other swaps, which blame takes back, and steering cannot mend it.
proc rl::phase2::passes_at_snapshot {item shifts} {
    lassign $item view analysis pin slack r met indices
    set share {}
    foreach index $indices {
        set shift [expr {[dict exists $shifts $index] ? [dict get $shifts $index] : 0.0}]
        set one [expr {($analysis eq "max" ? -1 : 1) * [lindex $rl::load::port_delays $index 1] * $shift}]
        if {$share eq {} || $one < $share} {
            set share $one
        }
    }
    return [passes_at_share $item [expr {$share eq {} ? 0.0 : -$share}]]
}

# Index of a port path that fails with the arrivals that the model predicts now, or -1 when every
# one passes. The path at index first is tried before the rest: a steering step that fails mostly
# fails on the path that failed the step before, and the full list holds tens of thousands.
proc rl::phase2::predicted_failure {items {first -1}} {
    set arrivals {}
    if {$first >= 0 && $first < [llength $items] && ![predicted_item_passes [lindex $items $first] arrivals]} {
        return $first
    }
    set index 0
    foreach item $items {
        if {$index != $first && ![predicted_item_passes $item arrivals]} {
            return $index
        }
        incr index
    }
    return -1
}

# Shifts of the port delays' predicted arrivals are kept in the caller's arrivals, by entry
proc rl::phase2::predicted_item_passes {item arrivals_name} {
    upvar 1 $arrivals_name arrivals
    lassign $item view analysis pin slack r met indices
    set share {}
    foreach index $indices {
        if {![dict exists $arrivals $index]} {
            set entry [lindex $rl::load::port_delays $index]
            dict set arrivals $index [expr {([rl::load::predicted_arrival $entry] - [lindex $entry end]) * 1e12}]
        }
        set one [expr {($analysis eq "max" ? -1 : 1) * [lindex $rl::load::port_delays $index 1] \
            * [dict get $arrivals $index]}]
        if {$share eq {} || $one < $share} {
            set share $one
        }
    }
    set predicted [expr {$slack + $share}]
    return [expr {!($predicted < $r - [rl::timing::tolerance $view $analysis $r] || ($met && $predicted < 0))}]
}

# Steering. For each clock whose pick moved a budget far enough to fail, the batch's swaps of clocked
# cells on that clock's leaves are undone one at a time, back to the start master, until the model's
# picks give every port path of every scene that those leaves reach its slack back. The pick's own leaf
# goes first, and the leaves of failing input hold endpoints go last, because undoing a swap there
# moves that capture clock later. When nothing is left to undo, the clock's batch swaps have all been
# taken back, which restores its budgets. Returns the number undone.
proc rl::phase2::steer {budget others} {
    variable candidates
    variable steering_undone
    variable steering_seconds
    variable fallbacks
    set started [clock milliseconds]
    set items [port_paths]
    set shifts [budget_shifts]
    set failing {}
    foreach failure $others {
        dict set failing [list [dict get $failure view] [dict get $failure analysis] [dict get $failure pin]] 1
    }

    set keys {}
    foreach failure $budget {
        set mode [rl::load::mode_of [dict get $failure view]]
        foreach item $items {
            lassign $item view analysis pin slack r met indices pair
            if {$view eq [dict get $failure view] && $analysis eq [dict get $failure analysis]
                && $pin eq [dict get $failure pin]} {
                dict lappend keys $pair $failure
            }
        }
    }
    set total 0
    dict for {pair failures} $keys {
        lassign $pair scene name
        set order [steering_order $scene $name $failures]
        if {![llength $order]} continue

        # Port paths whose pick these leaves can move, and that only the budget makes fail or that pass
        set reach {}
        foreach candidate $order {
            foreach net [dict get $rl::phase2::clock_inputs $candidate] {
                foreach leaf [rl::load::leaf_registers $net] {
                    dict set reach [lrange $leaf 0 1] 1
                }
            }
        }
        set checked [lmap item $items {
            lassign $item view analysis pin slack r met indices item_pair
            if {![dict exists $reach $item_pair] || [dict exists $failing [list $view $analysis $pin]]} continue
            if {![passes_at_snapshot $item $shifts]} continue
            if {$item_pair ne $pair && ![passes_at_share $item 0.0]} continue
            set item
        }]
        set failing_item [predicted_failure $checked]
        if {$failing_item < 0} continue

        set mean [dict get [rl::load::predicted_pick $scene $name] mean]
        set first [lindex $failures 0]
        set verdict [dict create accepted 0 reason port_reference view [dict get $first view] \
            slack_ps [dict get $first slack_ps] endpoint [rl::timing::name [dict get $first pin]]]
        set count 0
        set passed 0
        foreach candidate $order {
            dict set candidates $candidate level -1
            dict set candidates $candidate tried 1
            dict set candidates $candidate verdict $verdict
            swap $candidate [dict get $candidates $candidate original]
            incr count
            rl::load::update_pick_model
            set failing_item [predicted_failure $checked $failing_item]
            if {$failing_item < 0} {
                set passed 1
                break
            }
            if {$count % 250 == 0} {
                puts "vt: steering $name in $scene, $count of [llength $order] taken back,\
                    [expr {([clock milliseconds] - $started) / 1000}] s in steering"
            }
        }
        incr total $count
        set moved [expr {([dict get [rl::load::predicted_pick $scene $name] mean] - $mean) * 1e12}]
        puts "vt: steering $name in $scene took back $count of [llength $order] swaps, mean moved by\
            [format %.5f $moved] ps[expr {$passed ? "" : ", every one of them"}]"
        if {!$passed} {
            incr fallbacks
        }
    }
    incr steering_undone $total
    set steering_seconds [expr {$steering_seconds + ([clock milliseconds] - $started) / 1000.0}]
    return $total
}

# Swaps to steer for one scene's clock, in order of undo
proc rl::phase2::steering_order {scene name failures} {
    variable candidates
    set table [rl::load::predicted_pick $scene $name]
    set leaves [rl::load::clock_leaves $scene $name]
    set pick_leaf {}
    if {[llength [dict get $table tied]]} {
        set pick_leaf [dict get $table nets [lindex [dict get $table tied] 0]]
    }
    set capture {}
    foreach failure $failures {
        set pin [dict get $failure pin]
        if {[dict get $failure analysis] ne "min" || [$pin is_top_level_port]} continue
        foreach net [clock_nets [$pin instance]] {
            dict set capture [get_full_name $net] 1
        }
    }
    set first {}
    set middle {}
    set last {}
    dict for {candidate entry} $candidates {
        if {![is_swapped $candidate] || ![is_clocked $candidate]} continue
        set nets [dict get $rl::phase2::clock_inputs $candidate]
        set size 0
        foreach net $nets {
            if {[dict exists $leaves $net]} {
                set size [expr {max($size, [dict get $leaves $net])}]
            }
        }
        if {!$size} continue
        if {$pick_leaf in $nets} {
            lappend first $candidate
        } elseif {[llength [lmap net $nets {if {![dict exists $capture $net]} continue; set net}]]} {
            lappend last $candidate
        } else {
            # Least leakage saved per share of the clock's registers moved
            set saving [expr {[rl::families::leakage [dict get $entry original]]
                - [rl::families::leakage [dict get $rl::phase2::current_masters $candidate]]}]
            lappend middle [list $candidate [expr {$saving / $size}]]
        }
    }
    return [concat $first [lmap item [lsort -real -index 1 [lsort -index 0 $middle]] {lindex $item 0}] $last]
}

# After the round limit, every swap of a clocked cell in the phase is taken back. That restores the
# clocks and port budgets of the load, so repair can always finish.
proc rl::phase2::take_back_clocked {} {
    variable clocked_taken_back
    variable candidates
    variable current_masters
    variable batch_members
    if {$clocked_taken_back} {
        return 0
    }
    set clocked_taken_back 1
    set count 0
    set batch_members {}
    dict for {name candidate} $candidates {
        set swapped [expr {[dict get $current_masters $name] ne [dict get $candidate original]}]
        if {![is_clocked $name]} {
            if {$swapped} {
                dict set batch_members $name 1
            }
            continue
        }
        dict set candidates $name level -1
        dict set candidates $name tried 1
        dict set candidates $name verdict [dict create accepted 0 reason port_reference view - slack_ps -]
        if {$swapped} {
            swap $name [dict get $candidate original]
            incr count
        }
    }
    puts "vt: $count swaps of clocked cells taken back, repair having found no other way"
    return 1
}

# Port delay entries by mode, port and side. Only budgets from a picked register follow the pick, so
# a delay on a reference pin that the SDC names is left to blame as any other path.
proc rl::phase2::index_entries {} {
    variable entries
    set entries {}
    set index 0
    foreach entry $rl::load::port_delays {
        lassign $entry command sign mode pin edge clock clock_edge reference arrival_side side
        if {[rl::load::picked_reference [get_name $clock] $reference]} {
            dict lappend entries [list $mode [get_full_name $pin] $side] $index
        }
        incr index
    }
}

proc rl::phase2::add_seconds {name started} {
    variable $name
    set $name [expr {[set $name] + ([clock milliseconds] - $started) / 1000.0}]
}

# Predicted pick of every scene and clock with its early and late arrival
proc rl::phase2::picks_now {} {
    set picks {}
    foreach entry $rl::load::port_delays {
        lassign $entry command sign mode pin edge clock clock_edge
        set scene [dict get $rl::load::mode_scenes $mode]
        set name [get_name $clock]
        if {[dict exists $picks [list $scene $name]]} continue
        set table [rl::load::predicted_pick $scene $name]
        if {$table eq {} || ![llength [dict get $table tied]]} continue
        set pick [lindex [dict get $table tied] 0]
        set arrivals {}
        foreach side {min max} {
            lappend arrivals [rl::load::pin_arrival $scene $pick $clock $clock_edge $side]
        }
        dict set picks [list $scene $name] [list [dict get $table names $pick] {*}$arrivals]
    }
    return $picks
}

# A line for each pick that a batch has changed for good
proc rl::phase2::report_picks {before} {
    variable picks_changed
    dict for {key now} [picks_now] {
        if {![dict exists $before $key]} continue
        lassign [dict get $before $key] old early late
        lassign $now new early_now late_now
        if {$new eq $old} continue
        incr picks_changed
        set hold [format %+.4f [expr {($early_now - $early) * 1e12}]]
        set setup [format %+.4f [expr {($late_now - $late) * 1e12}]]
        puts "vt: pick of [lindex $key 1] in [lindex $key 0] moved from $old to $new, hold budget $hold ps,\
            setup budget $setup ps"
    }
}

proc rl::phase2::verify_model {} {
    if {![llength $rl::load::port_delays]} return
    set started [clock milliseconds]
    rl::load::verify_pick_model
    add_seconds verify_seconds $started
}

proc rl::phase2::verdict_of {failure} {
    return [dict create accepted 0 reason [dict get $failure reason] view [dict get $failure view] \
        slack_ps [dict get $failure slack_ps] endpoint [rl::timing::name [dict get $failure pin]]]
}

# Only the swaps of the batch under repair are blamed: the earlier ones passed on their own
proc rl::phase2::is_swapped {name} {
    variable candidates
    variable current_masters
    variable batch_members
    return [expr {[dict exists $candidates $name]
        && [dict get $current_masters $name] ne [dict get $candidates $name original]
        && [dict exists $batch_members $name]}]
}

proc rl::phase2::instance_name {inst} {
    return [string map {\\ {}} [get_full_name $inst]]
}

# Swaps to undo for a failing endpoint: its own register; else, on its worst path in the failing view,
# the swaps that saved least per ps until their estimated delay covers the shortfall; else the swaps
# that load the path's nets or share the clock nets of its registers
proc rl::phase2::blame {failure whole} {
    variable candidates
    set pin [dict get $failure pin]
    set port [$pin is_top_level_port]
    set analysis [dict get $failure analysis]
    if {!$port && $analysis eq "min" && [is_swapped [instance_name [$pin instance]]]} {
        return [list [instance_name [$pin instance]]]
    }
    set scene [rl::load::scene [dict get $failure view]]
    set to [sta::make_exception_to [list $pin] {} {} rise_fall rise_fall]
    set ends [sta::find_path_ends NULL {} $to 0 [list $scene] $analysis 1 1 1 0 -1e30 1e30 0 {} \
        {*}[dict get $rl::timing::checks $analysis]]
    set path_pins {}
    if {[llength $ends]} {
        set path_pins [[[lindex $ends 0] path] pins]
    }

    # Registers of the path: the capture register and the launching one
    set registers [expr {$port ? {} : [list [$pin instance]]}]
    foreach path_pin $path_pins {
        if {[$path_pin is_top_level_port]} continue
        set inst [$path_pin instance]
        if {$inst ne "NULL" && [lsearch -exact $registers $inst] < 0 && [is_register $inst]} {
            lappend registers $inst
        }
    }

    # When a moved port budget takes part of a hold loss, the swaps on the capture register's clock net
    # are left alone. They moved the capture clock early and so gave the port path hold slack.
    set capture_kept {}
    if {$analysis eq "min" && !$port && [dict exists $failure budget_ps] && [dict get $failure budget_ps] ne {}
        && [dict get $failure budget_ps] < 0} {
        set capture_kept [$pin instance]
    }

    # A slower cell only adds hold slack, so a hold loss comes from the slew of the endpoint's driver,
    # from a register's own check, or from a register's clock moving with the load on its clock net
    if {$analysis eq "min"} {
        set found {}
        set net [$pin net]
        if {$net ne "NULL"} {
            foreach name [swapped_on_net $net] {
                dict set found $name 1
            }
        }
        foreach inst $registers {
            set name [instance_name $inst]
            if {[is_swapped $name]} {
                dict set found $name 1
            }
            if {$inst eq $capture_kept} continue
            foreach net [clock_nets $inst] {
                foreach name [swapped_on_net $net] {
                    dict set found $name 1
                }
            }
        }
        if {[dict size $found]} {
            return [dict keys $found]
        }
    }

    # On the path: the swaps that saved least per ps, until their estimated delay covers the shortfall
    set on_path {}
    if {!$port && [is_swapped [instance_name [$pin instance]]]} {
        set name [instance_name [$pin instance]]
        dict set on_path $name [dict get $candidates $name priority]
    }
    foreach path_pin $path_pins {
        if {[$path_pin is_top_level_port]} continue
        set inst [$path_pin instance]
        if {$inst eq "NULL"} continue
        set name [instance_name $inst]
        if {[is_swapped $name]} {
            dict set on_path $name [dict get $candidates $name priority]
        }
    }
    if {[dict size $on_path]} {
        set chosen {}
        set covered 0.0
        foreach item [lsort -real -index 1 [lsort -index 0 [lmap {name priority} $on_path {list $name $priority}]]] {
            set name [lindex $item 0]
            lappend chosen $name
            set covered [expr {$covered + [dict get $candidates $name delta]}]
            if {!$whole && $covered >= [dict get $failure short]} break
        }
        return $chosen
    }

    # Loads on the path's nets and on its registers' clock nets
    set nearby {}
    foreach path_pin $path_pins {
        foreach name [swapped_on_net [$path_pin net]] {
            dict set nearby $name 1
        }
    }
    foreach inst $registers {
        if {$inst eq $capture_kept} continue
        foreach net [clock_nets $inst] {
            foreach name [swapped_on_net $net] {
                dict set nearby $name 1
            }
        }
    }
    if {[dict size $nearby]} {
        return [dict keys $nearby]
    }
    set changed {}
    dict for {name candidate} $candidates {
        if {[is_swapped $name]} {
            dict set changed $name 1
        }
    }
    return [suspects [list $pin] $changed]
}

# A register: a clock reaches one of its inputs and none of its outputs
proc rl::phase2::is_register {inst} {
    variable registers
    if {[info exists registers] && [dict exists $registers $inst]} {
        return [dict get $registers $inst]
    }
    set clocked 0
    foreach input [pins_of $inst input] {
        if {[carries_clock $input]} {
            set clocked 1
            break
        }
    }
    set carries 0
    if {$clocked} {
        foreach output [pins_of $inst output] {
            if {[carries_clock $output]} {
                set carries 1
                break
            }
        }
    }
    dict set registers $inst [expr {$clocked && !$carries}]
    return [dict get $registers $inst]
}

# Clock nets of a register's clock pins
proc rl::phase2::clock_nets {inst} {
    variable clock_nets
    if {[info exists clock_nets] && [dict exists $clock_nets $inst]} {
        return [dict get $clock_nets $inst]
    }
    set nets {}
    foreach input [pins_of $inst input] {
        if {[carries_clock $input]} {
            lappend nets [$input net]
        }
    }
    dict set clock_nets $inst $nets
    return $nets
}

proc rl::phase2::blame_cone {failure changed} {
    set pin [dict get $failure pin]
    set found [suspects [list $pin] $changed]
    if {![llength $found]} {
        set found [blame $failure 1]
    }
    return $found
}

proc rl::phase2::swapped_on_net {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set inst [[$iterator next] instance]
        if {$inst eq "NULL"} continue
        set name [instance_name $inst]
        if {[is_swapped $name]} {
            lappend found $name
        }
    }
    $iterator finish
    return $found
}

# Swaps to undo for a limit failure: those on the failing pin's net, else those on the nets that feed
# its driver, a level at a time. A slower cell upstream passes a worse slew on through cells that are
# never swapped, such as port buffers, so a pin that violated at the start can get worse without any
# swap on its own net. Clock inputs are not followed.
proc rl::phase2::blame_limit {failure} {
    set pin [sta::find_pin [dict get $failure pin]]
    if {$pin eq "NULL"} {
        return {}
    }
    set nets [list [$pin net]]
    set seen {}
    for {set level 0} {$level <= 4 && [llength $nets]} {incr level} {
        set found {}
        set upstream {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen [get_full_name $net]]} continue
            dict set seen [get_full_name $net] 1
            lappend found {*}[swapped_on_net $net]
            set iterator [$net connected_pin_iterator]
            while {[$iterator has_next]} {
                set other [$iterator next]
                if {![$other is_driver] || [$other is_top_level_port]} continue
                foreach input [pins_of [$other instance] input] {
                    if {![carries_clock $input]} {
                        lappend upstream [$input net]
                    }
                }
            }
            $iterator finish
        }
        if {[llength $found]} {
            return [lsort -unique $found]
        }
        set nets $upstream
    }
    return {}
}

# Swapped instances on every net of a pin's fan-in and on the clock network above each register
# clock pin of it, sibling loads included. The timer's fan-in stops at a register's clock pin.
proc rl::phase2::limit_cone {pin changed} {
    set nets {}
    set queue {}
    foreach other [concat [list $pin] [sta::find_fanin_pins [list $pin] 1 0 0 0 1 1]] {
        set net [$other net]
        if {$net ne "NULL"} {
            dict set nets [get_full_name $net] $net
        }
        if {![$other is_top_level_port] && [get_property $other direction] eq "input"
            && [carries_clock $other]} {
            lappend queue $other
        }
    }

    # Up the clock tree: each clock pin's net, then the inputs of its driver that carry a clock
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue clock_pin]
        set net [$clock_pin net]
        if {$net eq "NULL" || [dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        dict set nets [get_full_name $net] $net
        set iterator [$net connected_pin_iterator]
        while {[$iterator has_next]} {
            set other [$iterator next]
            if {![$other is_driver] || [$other is_top_level_port]} continue
            foreach input [pins_of [$other instance] input] {
                if {[carries_clock $input]} {
                    lappend queue $input
                }
            }
        }
        $iterator finish
    }

    set found {}
    foreach net [dict values $nets] {
        set iterator [$net connected_pin_iterator]
        while {[$iterator has_next]} {
            set inst [[$iterator next] instance]
            if {$inst eq "NULL"} continue
            set name [string map {\\ {}} [get_full_name $inst]]
            if {[dict exists $changed $name]} {
                dict set found $name 1
            }
        }
        $iterator finish
    }
    return [dict keys $found]
}

# Instances on every net of an endpoint's fan-in, sibling loads included
proc rl::phase2::suspects {pins changed} {
    set found {}
    if {![llength $pins]} {
        return $found
    }
    set nets {}
    foreach pin [concat $pins [sta::find_fanin_pins $pins 1 0 0 0 1 1]] {
        set net [$pin net]
        if {$net ne "NULL"} {
            dict set nets $net 1
        }
    }
    foreach net [dict keys $nets] {
        set iterator [$net connected_pin_iterator]
        while {[$iterator has_next]} {
            set inst [[$iterator next] instance]
            if {$inst eq "NULL"} continue
            set name [string map {\\ {}} [get_full_name $inst]]
            if {[dict exists $changed $name]} {
                dict set found $name 1
            }
        }
        $iterator finish
    }
    return [dict keys $found]
}
