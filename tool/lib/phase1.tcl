# Phase 1: removal and downsizing candidates, screening and batch choice

namespace eval rl::phase1 {
    variable scenes {}
    variable sram_pins {}
    variable sram_cone {}
    variable estimates {}
    variable cones {}
    variable electrical {}
    variable clock_nets {}
    variable violator_nets {}
    variable violation_counts {}
    variable violators {}
    variable counted 1
    variable trigger_nets {}
    variable reaches {}
    variable applied 0
}

proc rl::phase1::ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# Endpoint slacks below a threshold, rounded as the slack tables are, so that
# an unchanged endpoint compares equal to its own row
proc rl::phase1::below {view analysis threshold {pins {}}} {
    set scene [rl::load::scene $view]
    set to NULL
    if {[llength $pins]} {
        set to [sta::make_exception_to $pins {} {} rise_fall rise_fall]
    }
    set ends [sta::find_path_ends NULL {} $to 0 [list $scene] $analysis $sta::group_path_count_max 1 1 0 \
                  -1e30 [expr {$threshold * 1e-12}] 0 {} {*}[dict get $rl::timing::checks $analysis]]
    set found {}
    foreach end $ends {
        set slack [$end slack]
        if {$slack > 1e29 || $slack < -1e29} continue
        set endpoint [rl::timing::name [$end pin]]
        set slack [format %.4f [ps $slack]]
        if {![dict exists $found $endpoint] || $slack < [dict get $found $endpoint]} {
            dict set found $endpoint $slack
        }
    }
    return $found
}

# Reference slacks, SRAM endpoints and the cells in their cones
proc rl::phase1::setup {start kept} {
    variable scenes
    variable sram_pins
    variable sram_cone
    set scenes {}
    foreach view [rl::config::views] {
        dict set scenes $view [rl::load::scene $view]
    }
    set endpoints [rl::timing::find_sram_endpoints]
    rl::timing::set_sram_endpoints $endpoints
    rl::timing::set_reference $start $kept
    variable electrical [rl::timing::electrical_snapshot]
    variable violator_nets {}
    dict for {kind views} $electrical {
        dict for {view found} $views {
            dict for {pin slack} $found {
                set object [sta::find_pin $pin]
                if {$object eq "NULL"} continue
                set net [$object net]
                if {$net ne "NULL"} {
                    dict set violator_nets [get_full_name $net] $net
                }
            }
        }
    }
    variable violation_counts [violation_counts]
    set_violators
    find_trigger_nets
    variable reaches {}
    variable applied 0
    variable cones {}
    variable clock_nets {}
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [rl::load::plain [$net getName]] 1
    }

    set sram_pins {}
    set sram_cone {}
    foreach name $endpoints {
        set pin [sta::find_pin $name]
        if {$pin ne "NULL"} {
            lappend sram_pins $pin
        }
    }
    if {[llength $sram_pins] == 0} {
        return
    }
    foreach inst [get_fanin -to $sram_pins -flat -only_cells] {
        dict set sram_cone [rl::timing::name $inst] 1
    }
    set outputs {}
    foreach name [rl::load::single_view_instances] {
        lappend outputs {*}[get_pins -quiet -of_objects [get_cells [rl::load::plain $name]] -filter "direction == output"]
    }
    if {[llength $outputs]} {
        foreach inst [get_fanout -from $outputs -flat -only_cells] {
            dict set sram_cone [rl::timing::name $inst] 1
        }
    }
}

proc rl::phase1::guards_sram {name} {
    variable sram_cone
    return [dict exists $sram_cone $name]
}

# Endpoints in the fan-out of the given drivers, which are all that a trial can move
proc rl::phase1::cone {drivers} {
    variable cones
    set found {}
    foreach driver $drivers {
        set name [get_full_name $driver]
        if {![dict exists $cones $name]} {
            dict set cones $name [sta::find_fanout_pins [list $driver] 1 1 0 0 1 1]
        }
        foreach pin [dict get $cones $name] {
            dict set found $pin 1
        }
    }
    return [dict keys $found]
}

# Incremental rule after a trial; returns {} or {reason view slack}
proc rl::phase1::timing_violation {drivers} {
    variable sram_pins
    set pins [cone $drivers]
    if {[llength $pins] == 0} {
        return {}
    }
    set sram {}
    foreach pin $pins {
        if {[rl::timing::is_sram_endpoint [rl::timing::name $pin]]} {
            lappend sram $pin
        }
    }
    set current {}
    foreach view [rl::config::views] {
        foreach analysis {max min} {
            set slacks [below $view $analysis [rl::timing::floor $view $analysis] $pins]
            if {$analysis eq "min" && [llength $sram]} {
                dict for {endpoint slack} [below $view min 1e30 $sram] {
                    dict set slacks $endpoint $slack
                }
            }
            dict set current $view $analysis $slacks
        }
    }
    set verdict [rl::timing::accept_incremental $current]
    if {[dict get $verdict accepted]} {
        return {}
    }
    set first [lindex [dict get $verdict failures] 0]
    set reason [expr {[dict get $first rule] eq "sram" ? "sram_path" : "timing"}]
    return [list $reason [dict get $first view] [dict get $first slack_ps]]
}

proc rl::phase1::violation_counts {} {
    return [dict create max_transition [sta::max_slew_violation_count] \
                max_capacitance [sta::max_capacitance_violation_count]]
}

# Violating pins of the kept database by limit and net. The design's counts
# are kept up to date from the nets that each trial can change, so no trial
# has to count over the whole design.
proc rl::phase1::set_violators {} {
    variable electrical
    variable violation_counts
    variable violators {}
    foreach kind {max_transition max_capacitance} {
        set pins {}
        dict for {view found} [dict get $electrical $kind] {
            foreach pin [dict keys $found] {
                dict set pins $pin 1
            }
        }
        if {[dict size $pins] != [dict get $violation_counts $kind]} {
            rl::internal_error "the $kind report lists [dict size $pins] violating pins,\
                the timer counts [dict get $violation_counts $kind]"
        }
        set by_net {}
        foreach pin [dict keys $pins] {
            set object [sta::find_pin $pin]
            if {$object eq "NULL"} {
                rl::internal_error "the $kind violation at $pin names no pin"
            }
            # Ports and unconnected outputs go under no net, since a trial that
            # reaches them is counted over the whole design
            set net ""
            if {[$object net] ne "NULL"} {
                set net [get_full_name [$object net]]
            }
            dict lappend by_net $net $pin
        }
        dict set violators $kind [dict create count [dict size $pins] nets $by_net]
    }
    variable counted 1
}

# Nets whose limits a net's own report does not show in full: those that
# feed a sequential arc (a register's clock, set or clear, or a latch), where
# the fan-out search stops although a slew change still passes on, and those
# that reach a port, whose pin the report leaves out. A trial that reaches
# one is counted over the whole design.
proc rl::phase1::find_trigger_nets {} {
    variable trigger_nets {}
    foreach net [get_nets -quiet *] {
        set db_net [sta::sta_to_db_net $net]
        if {$db_net ne "NULL" && [llength [$db_net getBTerms]]} {
            dict set trigger_nets [get_full_name $net] 1
        }
    }
    set ports_of {}
    foreach inst [get_cells -hierarchical *] {
        set cell [$inst liberty_cell]
        if {$cell eq "NULL"} continue
        set master [get_name $cell]
        if {![dict exists $ports_of $master]} {
            set ports {}
            foreach arc_set [$cell timing_arc_sets] {
                set role [$arc_set role]
                if {$role ni {combinational {tristate enable} {tristate disable}} && ![sta::timing_role_is_check $role]} {
                    dict set ports [[$arc_set from] name] 1
                }
            }
            dict set ports_of $master $ports
        }
        set ports [dict get $ports_of $master]
        if {[dict size $ports] == 0} continue
        set iterator [$inst pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[dict exists $ports [$pin port_name]] && [$pin net] ne "NULL"} {
                dict set trigger_nets [get_full_name [$pin net]] 1
            }
        }
        $iterator finish
    }
}

# Every net with a pin in the fan-out of the given pins, through any number of
# levels, and whether it reaches past a sequential cell or an unconnected
# output. Computed on the database as it is before the trial's edit, and kept
# only while no trial is applied.
proc rl::phase1::reach {roots} {
    variable reaches
    variable trigger_nets
    variable applied
    set nets {}
    set past 0
    foreach root $roots {
        set name [get_full_name $root]
        if {$applied == 0 && [dict exists $reaches $name]} {
            lassign [dict get $reaches $name] found hit
        } else {
            set found {}
            set hit 0
            foreach pin [sta::find_fanout_pins [list $root] 1 0 0 0 1 1] {
                set net [$pin net]
                if {$net eq "NULL"} {
                    if {[sta::pin_direction $pin] ne "input"} {
                        set hit 1
                    }
                    continue
                }
                set net_name [get_full_name $net]
                if {![dict exists $found $net_name]} {
                    dict set found $net_name $net
                    if {[dict exists $trigger_nets $net_name]} {
                        set hit 1
                    }
                }
            }
            if {$applied == 0} {
                dict set reaches $name [list $found $hit]
            }
        }
        set nets [dict merge $nets $found]
        set past [expr {$past || $hit}]
    }
    return [list $nets $past]
}

# The report lists violations only, as the timer counts them, so a slack that
# prints as -0.00 still counts
proc rl::phase1::violating_pins {kind net} {
    variable scenes
    return [dict keys [rl::timing::limit_report $kind $net [dict values $scenes] 1]]
}

# Design counts after a trial, from the nets it can change: every reached net
# for slew, and the touched nets for capacitance, whose load and limit do not
# depend on slews. Returns 1 when a count grew, and the nets' new violations
# in fresh.
proc rl::phase1::count_violation {touched reached fresh_name} {
    variable violators
    variable violation_counts
    upvar 1 $fresh_name fresh
    set fresh {}
    foreach kind {max_transition max_capacitance} {
        set nets $touched
        if {$kind eq "max_transition"} {
            set nets [dict merge $reached $touched]
        }
        set count [dict get $violators $kind count]
        dict for {name net} $nets {
            if {[dict exists $violators $kind nets $name]} {
                incr count -[llength [dict get $violators $kind nets $name]]
            }
            set pins [violating_pins $kind $net]
            incr count [llength $pins]
            dict set fresh $kind $name $pins
        }
        if {$count > [dict get $violation_counts $kind]} {
            return 1
        }
    }
    return 0
}

# Counts kept with an applied trial; returns what undo needs to restore them.
# A trial counted over the whole design leaves the per-net table unknown until
# it is undone.
proc rl::phase1::note_violations {fresh} {
    variable violators
    variable counted
    variable applied
    incr applied
    set saved [list $violators $counted]
    if {$fresh eq "uncounted"} {
        set counted 0
        return $saved
    }
    dict for {kind nets} $fresh {
        set count [dict get $violators $kind count]
        dict for {name pins} $nets {
            if {[dict exists $violators $kind nets $name]} {
                incr count -[llength [dict get $violators $kind nets $name]]
                dict unset violators $kind nets $name
            }
            if {[llength $pins]} {
                dict set violators $kind nets $name $pins
            }
            incr count [llength $pins]
        }
        dict set violators $kind count $count
    }
    return $saved
}

proc rl::phase1::restore_violations {saved} {
    variable violators
    variable counted
    variable applied
    incr applied -1
    lassign $saved violators counted
}

# Limits of the touched nets, and of every net near them in the fan-out that
# already violates, against the kept database. A slower edge travels on
# through the fan-out, so the design's counts of violations may not grow
# either. Returns {} or {problem {}}, or {{} fresh} when it passes.
proc rl::phase1::electrical_violation {nets drivers touched reached} {
    variable electrical
    variable violator_nets
    variable violation_counts
    variable counted
    set check {}
    foreach net $nets {
        dict set check [get_full_name $net] $net
    }
    if {[dict size $violator_nets] && [llength $drivers]} {
        foreach pin [sta::find_fanout_pins $drivers 1 0 3 0 1 1] {
            set net [$pin net]
            if {$net ne "NULL" && [dict exists $violator_nets [get_full_name $net]]} {
                dict set check [get_full_name $net] $net
            }
        }
    }
    set after [rl::timing::electrical_snapshot [dict values $check]]
    set verdict [rl::timing::electrical_ok $electrical $after]
    if {![dict get $verdict accepted]} {
        set first [lindex [dict get $verdict failures] 0]
        return [list [list electrical [lindex [split [dict get $first view] /] 1] -] {}]
    }
    variable trigger_nets
    lassign $reached reached_nets past
    foreach name [dict keys $touched] {
        if {[dict exists $trigger_nets $name]} {
            set past 1
        }
    }
    if {$past || !$counted} {
        dict for {kind count} [violation_counts] {
            if {$count > [dict get $violation_counts $kind]} {
                return [list [list electrical - -] {}]
            }
        }
        return [list {} uncounted]
    }
    if {[count_violation $touched $reached_nets fresh]} {
        return [list [list electrical - -] {}]
    }
    return [list {} $fresh]
}

# Pin helpers
proc rl::phase1::driver_of {net} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return $pin
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
        return [sta::get_port_pin $port]
    }
    return ""
}

proc rl::phase1::loads_of {net} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        lappend loads [sta::get_port_pin $port]
    }
    return $loads
}

proc rl::phase1::buffer_pins {inst} {
    set input ""
    set output ""
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_pwr_gnd]} continue
        switch [sta::pin_direction $pin] {
            input {set input $pin}
            output {set output $pin}
        }
    }
    $iterator finish
    return [list $input $output]
}

proc rl::phase1::delay_through {input output analysis} {
    set in_path [sta::vertex_worst_arrival_path [lindex [$input vertices] 0] $analysis]
    set out_path [sta::vertex_worst_arrival_path [lindex [$output vertices] 0] $analysis]
    if {$in_path eq "NULL" || $out_path eq "NULL" || $in_path eq "" || $out_path eq ""} {
        return 0.0
    }
    return [ps [expr {[$out_path arrival] - [$in_path arrival]}]]
}

# Worst slack through a pin, with the view that sets it
proc rl::phase1::pin_slack {pin analysis} {
    set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $analysis]
    if {$path eq "NULL" || $path eq ""} {
        return [list 1e30 -]
    }
    set slack [ps [$path slack]]
    set view -
    set scene [lindex [$path tag] 1]
    foreach candidate [rl::config::views] {
        if {[rl::config::scene_name $candidate] eq $scene} {
            set view $candidate
        }
    }
    return [list $slack $view]
}

# A move that would clearly take the slack through its cell below the floor
# is not worth a trial. Only the clear cases go: what is close is tried.
proc rl::phase1::clearly_fails {through consumed analysis} {
    lassign $through slack view
    if {$view eq "-"} {
        return 0
    }
    set floor [rl::timing::floor $view $analysis]
    if {$slack <= $floor} {
        return [expr {$consumed > 0.5}]
    }
    return [expr {$slack - $consumed < $floor - 1.0}]
}

# Pi models of a driver, per scene, analysis and edge, in SI units
proc rl::phase1::save_parasitics {driver loads} {
    variable scenes
    set saved {}
    dict for {view scene} $scenes {
        sta::set_cmd_scene $scene
        foreach analysis {max min} {
            foreach edge {rise fall} {
                set pi [sta::find_pi_elmore $driver $edge $analysis]
                if {[llength $pi] != 3} {
                    # An earlier edit dropped the reduction, and only a delay update makes it again
                    sta::find_delays
                    set pi [sta::find_pi_elmore $driver $edge $analysis]
                }
                if {[llength $pi] != 3} {
                    return {}
                }
                set elmore {}
                foreach load $loads {
                    dict set elmore [get_full_name $load] [sta::find_elmore $driver $load $edge $analysis]
                }
                dict set saved $view $analysis $edge [dict create pi $pi elmore $elmore]
            }
        }
    }
    return $saved
}

proc rl::phase1::set_parasitics {driver saved} {
    variable scenes
    dict for {view scene} $scenes {
        if {![dict exists $saved $view]} continue
        sta::set_cmd_scene $scene
        foreach analysis {max min} {
            foreach edge {rise fall} {
                set model [dict get $saved $view $analysis $edge]
                lassign [dict get $model pi] c2 rpi c1
                sta::set_pi_model_cmd $driver $edge $analysis $c2 $rpi $c1
                dict for {load delay} [dict get $model elmore] {
                    set pin [sta::find_pin $load]
                    sta::set_elmore_cmd $driver $pin $edge $analysis $delay
                }
            }
        }
    }
}

# Merged net of a removal. Max takes the downstream net's charge at the driver
# and a series resistance of twice the pi resistance, min hides it behind the pi
# resistance and adds no delay, so each side leans to its pessimistic end.
proc rl::phase1::merged_parasitics {upstream downstream input_pin} {
    variable scenes
    set merged {}
    set input_name [get_full_name $input_pin]
    set port [$input_pin liberty_port]
    dict for {view scene} $scenes {
        foreach analysis {max min} {
            set pin_cap [$port capacitance $scene $analysis]
            foreach edge {rise fall} {
                set a [dict get $upstream $view $analysis $edge]
                set b [dict get $downstream $view $analysis $edge]
                lassign [dict get $a pi] c2a rpia c1a
                lassign [dict get $b pi] c2b rpib c1b
                set charge [expr {$c2b + $c1b}]
                set tap [dict get $a elmore $input_name]
                if {$analysis eq "max"} {
                    set pi [list [expr {$c2a + $charge}] $rpia [expr {max($c1a - $pin_cap, 0.0)}]]
                    set extra [expr {2.0 * $rpia * $charge}]
                } else {
                    set pi [list $c2a $rpia [expr {max($c1a - $pin_cap, 0.0) + $charge}]]
                    set extra 0.0
                }
                set elmore {}
                dict for {load delay} [dict get $a elmore] {
                    if {$load ne $input_name} {
                        dict set elmore $load [expr {$delay + $extra}]
                    }
                }
                dict for {load delay} [dict get $b elmore] {
                    dict set elmore $load [expr {$tap + $extra + $delay}]
                }
                dict set merged $view $analysis $edge [dict create pi $pi elmore $elmore]
            }
        }
    }
    return $merged
}

# Estimates set so far, re-applied when an edit drops them
proc rl::phase1::reapply_estimates {nets} {
    variable estimates
    foreach net $nets {
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set name [get_full_name $driver]
        if {[dict exists $estimates $name]} {
            set_parasitics $driver [dict get $estimates $name]
        }
    }
}

# Trials
proc rl::phase1::try_remove {name} {
    variable estimates
    set inst [sta::find_instance $name]
    if {$inst eq "NULL"} {
        return [list fail superseded - -]
    }
    lassign [buffer_pins $inst] input output
    set input_net [$input net]
    set output_net [$output net]
    if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [get_ports -quiet -of_objects $output_net]]} {
        return [list fail timing - -]
    }
    set driver [driver_of $input_net]
    if {$driver eq ""} {
        return [list fail timing - -]
    }
    set upstream [save_parasitics $driver [loads_of $input_net]]
    set downstream [save_parasitics $output [loads_of $output_net]]
    if {$upstream eq {} || $downstream eq {}} {
        rl::internal_error "no reduced parasitics at [get_full_name $driver] or [get_full_name $output]"
    }
    set reached [reach [list $driver $output]]
    set touched [dict create [get_full_name $input_net] $input_net [get_full_name $output_net] $output_net]

    set block [ord::get_db_block]
    set db_inst [rl::eco::find_inst $block $name]
    set db_input [$db_inst findITerm [$input port_name]]
    set db_output [$db_inst findITerm [$output port_name]]
    set db_input_net [$db_input getNet]
    set db_output_net [$db_output getNet]
    set moved {}
    foreach iterm [$db_output_net getITerms] {
        if {$iterm eq $db_output} continue
        $iterm disconnect
        $iterm connect $db_input_net
        lappend moved $iterm
    }
    $db_input disconnect
    set merged [merged_parasitics $upstream $downstream $input]
    set_parasitics $driver $merged

    set undo [list remove $name $db_input $db_input_net $db_output_net $moved $driver $upstream $output $downstream {}]
    set problem [timing_violation [list $driver]]
    if {$problem eq {}} {
        lassign [electrical_violation [list $input_net] [list $driver] $touched $reached] problem fresh
    }
    if {$problem ne {}} {
        undo $undo
        return [list fail {*}$problem]
    }
    dict set estimates [get_full_name $driver] $merged
    lset undo end [note_violations $fresh]
    return [list ok $undo [list remove_buffer $name [get_name [$inst liberty_cell]] \
                               [rl::load::plain [$db_input_net getName]] [rl::load::plain [$db_output_net getName]]]]
}

proc rl::phase1::try_downsize {name target} {
    set inst [sta::find_instance $name]
    if {$inst eq "NULL"} {
        return [list fail superseded - -]
    }
    set master [get_name [$inst liberty_cell]]
    set nets {}
    set input_nets {}
    set outputs {}
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        lappend nets [$pin net]
        if {[sta::pin_direction $pin] ne "output"} {
            lappend input_nets [$pin net]
        } else {
            lappend outputs $pin
        }
    }
    $iterator finish
    set drivers {}
    foreach net $input_nets {
        set driver [driver_of $net]
        if {$driver ne ""} {
            lappend drivers $driver
        }
    }
    set reached [reach [concat $drivers $outputs]]
    set touched {}
    foreach net $nets {
        dict set touched [get_full_name $net] $net
    }

    if {![replace_cell $name $target]} {
        return [list fail timing - -]
    }
    reapply_estimates $input_nets
    set undo [list downsize $name $master $input_nets {}]
    set problem [timing_violation $drivers]
    if {$problem eq {}} {
        lassign [electrical_violation $nets $drivers $touched $reached] problem fresh
    }
    if {$problem ne {}} {
        undo $undo
        return [list fail {*}$problem]
    }
    lset undo end [note_violations $fresh]
    return [list ok $undo [list replace_master $name $master $target]]
}

proc rl::phase1::undo {record} {
    variable estimates
    switch [lindex $record 0] {
        remove {
            lassign $record - name db_input db_input_net db_output_net moved driver upstream output downstream counts
            foreach iterm $moved {
                $iterm disconnect
                $iterm connect $db_output_net
            }
            $db_input connect $db_input_net
            set_parasitics $driver $upstream
            set_parasitics $output $downstream
            dict unset estimates [get_full_name $driver]
        }
        downsize {
            lassign $record - name master input_nets counts
            replace_cell $name $master
            reapply_estimates $input_nets
        }
    }
    if {$counts ne {}} {
        restore_violations $counts
    }
}

# A cell on a clock net moves clock arrivals, which the fan-out cone of a
# trial does not cover, so such cells are left to the Vt phase
proc rl::phase1::on_clock_net {inst} {
    variable clock_nets
    set iterator [$inst pin_iterator]
    set found 0
    while {[$iterator has_next]} {
        set pin [$iterator next]
        set net [$pin net]
        if {$net ne "NULL" && [dict exists $clock_nets [rl::load::plain [get_full_name $net]]]} {
            set found 1
            break
        }
    }
    $iterator finish
    return $found
}

# Setup that a removal costs the driver's other loads: the driver's own delay
# grows with the charge that the buffer had shielded
proc rl::phase1::driver_load {input output} {
    set driver [driver_of [$input net]]
    if {$driver eq "" || [$driver is_top_level_port]} {
        return [list 0.0 [list 1e30 -]]
    }
    set scene [dict get $rl::phase1::scenes [lindex [rl::config::views] 0]]
    set upstream [[$input net] capacitance $scene max]
    set downstream [[$output net] capacitance $scene max]
    set shielded [expr {$downstream - [[$input liberty_port] capacitance $scene max]}]
    set slowest 0.0
    set iterator [[$driver instance] pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_pwr_gnd] || [sta::pin_direction $pin] ne "input"} continue
        set slowest [expr {max($slowest, [delay_through $pin $driver max])}]
    }
    $iterator finish
    set loaded [expr {$upstream > 0 ? $slowest * max($shielded, 0.0) / $upstream : 0.0}]
    return [list $loaded [pin_slack $driver max]]
}

# A removal needs a driven input net and an output net without ports
proc rl::phase1::removable {inst} {
    lassign [buffer_pins $inst] input output
    if {$input eq "" || $output eq "" || [$input net] eq "NULL" || [$output net] eq "NULL"} {
        return 0
    }
    if {[llength [get_ports -quiet -of_objects [$output net]]] || [driver_of [$input net]] eq ""} {
        return 0
    }
    return 1
}

# Candidate moves, best saving per ps first
proc rl::phase1::dont_use {master} {
    foreach pattern [rl::config::get dont_use] {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc rl::phase1::candidates {untouched} {
    sta::find_requireds
    set found {}
    foreach db_inst [[ord::get_db_block] getInsts] {
        set name [rl::load::plain [$db_inst getName]]
        if {[dict exists $untouched $name]} continue
        set master [[$db_inst getMaster] getName]
        set inst [sta::find_instance $name]
        if {$inst eq "NULL" || [$inst liberty_cell] eq "NULL" || [on_clock_net $inst]} continue
        set leakage [rl::leakage::master $master]

        if {[rl::families::is_buffer $master] && [removable $inst]} {
            lassign [buffer_pins $inst] input output
            set consumed [delay_through $input $output min]
            lassign [driver_load $input $output] loaded driver_through
            lappend found [dict create instance $name master $master move remove target - \
                               targets {} saving $leakage score [expr {$leakage / max($consumed, $loaded, 0.1)}] \
                               consumed $consumed through [pin_slack $output min] \
                               loaded $loaded driver_through $driver_through]
        }

        # A register keeps its drive, because new pins would reroute its clock leaf net, whose
        # coupling the reroute noise never measured
        set targets {}
        set drives [rl::families::smaller_drives $master]
        if {[dict get [rl::untouched::master_class [$db_inst getMaster]] kind] eq "sequential"} {
            set drives {}
        }
        foreach target $drives {
            if {[dont_use $target]} continue
            set saving [expr {$leakage - [rl::leakage::master $target]}]
            if {$saving > 0} {
                lappend targets [list $target $saving]
            }
        }
        if {[llength $targets]} {
            set targets [lsort -real -decreasing -index 1 $targets]
            set best [lindex $targets 0]
            set output ""
            set input ""
            set iterator [$inst pin_iterator]
            while {[$iterator has_next]} {
                set pin [$iterator next]
                if {[$pin is_pwr_gnd]} continue
                if {[sta::pin_direction $pin] eq "output"} {
                    set output $pin
                } elseif {$input eq ""} {
                    set input $pin
                }
            }
            $iterator finish
            set delay 1.0
            if {$input ne "" && $output ne ""} {
                set delay [delay_through $input $output max]
            }
            set consumed {}
            foreach pair $targets {
                set ratio [expr {$leakage / max([rl::leakage::master [lindex $pair 0]], 1e-9)}]
                lappend consumed [expr {$delay * max($ratio - 1.0, 0.0)}]
            }
            set through [list 1e30 -]
            if {$output ne ""} {
                set through [pin_slack $output max]
            }
            lappend found [dict create instance $name master $master move downsize target [lindex $best 0] \
                               targets $targets consumed $consumed through $through saving [lindex $best 1] \
                               score [expr {[lindex $best 1] / max([lindex $consumed 0], 0.1)}]]
        }
    }
    return [lsort -decreasing -command rl::phase1::by_score $found]
}

proc rl::phase1::by_score {a b} {
    return [expr {[dict get $a score] < [dict get $b score] ? -1 : [dict get $a score] > [dict get $b score] ? 1 : 0}]
}

# Candidate table rows
proc rl::phase1::row {candidate target outcome reason {view -} {slack -}} {
    return [dict create instance [dict get $candidate instance] master [dict get $candidate master] \
                move [dict get $candidate move] target $target outcome $outcome reason $reason \
                view $view slack_ps $slack saving_nw [dict get $candidate saving]]
}

# Pass 1: every candidate alone, each trial undone, best score first. Each move still waiting when
# the screening budget (seconds from the first trial) has run out is rejected with the reason
# screening_budget.
proc rl::phase1::screen {candidates {budget_seconds 1e9}} {
    variable unscreened 0
    set queue {}
    set rows {}
    set done {}
    set started [clock milliseconds]
    set seen_count 0
    foreach candidate $candidates {
        set name [dict get $candidate instance]
        if {[dict exists $done $name]} {
            continue
        }
        if {[incr seen_count] % 100 == 0 && !$unscreened} {
            puts "evaluate: $seen_count candidates screened, [llength $queue] passed,\
                [expr {([clock milliseconds] - $started) / 1000}] s"
        }
        if {([clock milliseconds] - $started) / 1000.0 > $budget_seconds} {
            if {[dict get $candidate move] eq "remove"} {
                lappend rows [row $candidate - rejected screening_budget]
            } else {
                lappend rows [row $candidate [dict get $candidate target] rejected screening_budget]
            }
            incr unscreened
            continue
        }
        if {[exclude $candidate queue done]} continue
        if {[dict get $candidate move] eq "remove"} {
            if {[guards_sram $name]} {
                lappend rows [row $candidate - rejected sram_path]
                continue
            }
            set through {}
            if {[clearly_fails [dict get $candidate through] [dict get $candidate consumed] min]} {
                set through [dict get $candidate through]
            } elseif {[clearly_fails [dict get $candidate driver_through] [dict get $candidate loaded] max]} {
                set through [dict get $candidate driver_through]
            }
            if {$through ne {}} {
                lassign $through slack view
                lappend rows [row $candidate - rejected timing $view $slack]
                continue
            }
            set result [try_remove $name]
            if {[lindex $result 0] eq "ok"} {
                undo [lindex $result 1]
                lappend queue $candidate
                dict set done $name 1
            } else {
                lappend rows [rejected_row $candidate - [lrange $result 1 end]]
            }
            continue
        }
        set passed 0
        lassign [dict get $candidate through] slack view
        set last [list timing $view $slack]
        set tried 0
        foreach pair [dict get $candidate targets] consumed [dict get $candidate consumed] {
            if {$tried == 2} break
            if {[clearly_fails [dict get $candidate through] [expr {0.5 * $consumed}] max]} continue
            incr tried
            lassign $pair target saving
            set result [try_downsize $name $target]
            if {[lindex $result 0] eq "ok"} {
                undo [lindex $result 1]
                dict set candidate target $target
                dict set candidate saving $saving
                lappend queue $candidate
                dict set done $name 1
                set passed 1
                break
            }
            set last [lrange $result 1 end]
        }
        if {!$passed} {
            lappend rows [rejected_row $candidate [dict get $candidate target] $last]
        }
    }
    return [list $queue $rows]
}

proc rl::phase1::rejected_row {candidate target problem} {
    lassign $problem reason where slack
    if {$reason eq "electrical" || $slack eq ""} {
        set slack -
    }
    if {$where eq ""} {
        set where -
    }
    return [row $candidate $target rejected $reason $where $slack]
}

# Spread over the die: no two moves whose changed nets' boxes overlap
proc rl::phase1::move_box {candidate} {
    set block [ord::get_db_block]
    set inst [rl::eco::find_inst $block [dict get $candidate instance]]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            lassign [[$other getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
        }
    }
    if {[llength $xs] == 0} {
        lassign [$inst getLocation] x y
        return [list $x $y $x $y]
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc rl::phase1::grid_cells {box pitch} {
    lassign $box x1 y1 x2 y2
    set cells {}
    for {set i [expr {$x1 / $pitch}]} {$i <= $x2 / $pitch} {incr i} {
        for {set j [expr {$y1 / $pitch}]} {$j <= $y2 / $pitch} {incr j} {
            lappend cells $i,$j
        }
    }
    return $cells
}

proc rl::phase1::boxes_overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# Pass 2: the batch, tried together in queue order. Rules 1 to 3 are checked again before each
# trial and rule 4 after it, and a move that they keep out waits with its reason noted.
proc rl::phase1::choose {queue size} {
    variable margin_waits 0
    set block [ord::get_db_block]
    set pitch [expr {[$block micronsToDbu 10.0]}]
    set used {}
    set batch {}
    set commands {}
    set rest {}
    set rows {}
    foreach candidate $queue {
        if {[llength $batch] >= $size} {
            lappend rest $candidate
            continue
        }
        set name [dict get $candidate instance]
        if {[rl::eco::find_inst $block $name] eq "NULL"} {
            forget_waiting $candidate
            lappend rows [row $candidate [dict get $candidate target] rejected superseded]
            continue
        }
        set problem [exposed $candidate]
        if {$problem ne {}} {
            note_waiting $candidate $problem
            lappend rest $candidate
            continue
        }
        forget_waiting $candidate
        set box [move_box $candidate]
        set cells [grid_cells $box $pitch]
        set clash 0
        foreach cell $cells {
            if {![dict exists $used $cell]} continue
            foreach other [dict get $used $cell] {
                if {[boxes_overlap $box $other]} {
                    set clash 1
                    break
                }
            }
            if {$clash} break
        }
        if {$clash} {
            lappend rest $candidate
            continue
        }
        set moved [disturbs $candidate]
        set before [load_arrivals [dict get $moved nets]]
        if {[dict get $candidate move] eq "remove"} {
            set result [try_remove $name]
        } else {
            set result [try_downsize $name [dict get $candidate target]]
        }
        if {[lindex $result 0] ne "ok"} {
            if {[llength $batch] == 0} {
                # Alone on the kept database, so this is its own verdict
                lappend rows [rejected_row $candidate [dict get $candidate target] [lrange $result 1 end]]
            } else {
                # It may pass in a batch without these neighbours
                lappend rest $candidate
            }
            continue
        }
        set change [arrival_change $before [load_arrivals [dict get $moved nets]]]
        set problem [estimate_margin $moved $change]
        if {$problem ne {}} {
            undo [lindex $result 1]
            incr margin_waits
            if {[llength $batch] == 0} {
                note_waiting $candidate $problem
            }
            lappend rest $candidate
            continue
        }
        foreach cell $cells {
            dict lappend used $cell $box
        }
        lappend batch $candidate
        lappend commands [lindex $result 2]
    }
    return [list $batch $commands $rest $rows]
}

# Exposure of a batch to the batch rule. N holds the endpoints whose room under the batch bound
# is less than the reroute noise, S the SRAM hold endpoints and O the endpoints that a failed
# round left unexplained. Rule 2 fences the nets of every path of an N endpoint within the noise
# and the estimate error of its worst, and the pin boxes of those within the noise, and rule 3 the
# branches of the near-worst paths of O.
proc rl::phase1::exposure {start kept observed sensitive} {
    variable exposure
    variable disturbed {}
    variable waiting
    if {![info exists waiting]} {
        set waiting {}
    }
    set error [rl::config::get estimate_error]
    set noise [rl::config::noise]
    set bounds [rl::timing::batch_bounds $start $kept $observed]

    # N and its path nets
    set exposed [rl::timing::noise_exposed $bounds]
    set noise_nets {}
    set noise_regions {}
    set block [ord::get_db_block]
    foreach entry $exposed {
        lassign $entry view analysis endpoint slack
        set n [dict get $noise $view $analysis endpoint]
        set window [expr {$n + [dict get $error $analysis]}]
        foreach branch [endpoint_paths $view $analysis $endpoint $window] {
            set net [lindex $branch 0]
            if {![dict exists $noise_nets $net] || $slack < [lindex [dict get $noise_nets $net] 2]} {
                dict set noise_nets $net [list $endpoint $view $slack]
            }
        }

        # A rerouted wire beside an untouched path net changes its coupling, which is reroute noise
        # and not an estimate, so the window is the noise alone. The whole net's pin box counts,
        # because the load and slew of every branch reach the path's delay.
        foreach branch [endpoint_paths $view $analysis $endpoint $n] {
            set net [lindex $branch 0]
            if {[dict exists $noise_regions $net] && $slack >= [lindex [dict get $noise_regions $net] 3]} continue
            set db_net [rl::eco::find_net $block $net]
            if {$db_net eq "NULL"} continue
            set bounds_box [$db_net getTermBBox]
            dict set noise_regions $net [list [list [$bounds_box xMin] [$bounds_box yMin] [$bounds_box xMax] \
                                                   [$bounds_box yMax]] $endpoint $view $slack]
        }
    }

    # S
    set sram {}
    dict for {view analyses} $bounds {
        dict for {endpoint entry} [dict get $analyses min] {
            if {![rl::timing::is_sram_endpoint $endpoint]} continue
            set slack [lindex $entry 2]
            if {![dict exists $sram $endpoint] || $slack < [lindex [dict get $sram $endpoint] 1]} {
                dict set sram $endpoint [list $view $slack]
            }
        }
    }

    # O and its path branches
    set regions {}
    foreach entry $sensitive {
        lassign $entry view analysis endpoint slack
        if {![dict exists $bounds $view $analysis]} continue
        set window [dict get $noise $view $analysis endpoint]
        foreach branch [endpoint_paths $view $analysis $endpoint $window] {
            lassign $branch net box
            if {$box ne {}} {
                lappend regions [list $box $net $endpoint $view $slack]
            }
        }
    }

    set halo [expr {int(round([rl::config::get reroute_halo] * [[ord::get_db_tech] getDbUnitsPerMicron]))}]
    limit_fence 1000000000
    set exposure [dict create bounds $bounds noise [llength $exposed] noise_nets $noise_nets \
                      noise_regions $noise_regions sram $sram sensitive [llength $sensitive] regions $regions \
                      halo $halo]
    return $exposure
}

# Nets of the paths to an endpoint within a window of its worst, each with its branch box (the
# driving and the loading instance), back to the launching clock leaf, and the capturing leaf
proc rl::phase1::endpoint_paths {view analysis endpoint window} {
    variable clock_nets
    set pin [sta::find_pin $endpoint]
    if {$pin eq "NULL"} {
        return {}
    }
    set to [sta::make_exception_to [list $pin] {} {} rise_fall rise_fall]
    set ends [sta::find_path_ends NULL {} $to 0 [list [rl::load::scene $view]] $analysis 10 10 1 0 \
                  -1e30 1e30 0 {} {*}[dict get $rl::timing::checks $analysis]]
    set worst 1e30
    foreach end $ends {
        set worst [expr {min($worst, [ps [$end slack]])}]
    }
    set found {}
    foreach end $ends {
        if {[ps [$end slack]] > $worst + $window} continue
        set previous ""
        foreach current [[$end path] pins] {
            set net [$current net]
            if {$net ne "NULL" && [dict exists $clock_nets [rl::load::plain [get_full_name $net]]]} {
                set driver [driver_of $net]
                dict set found [list [rl::load::plain [get_full_name $net]] [pins_box [list $current $driver]]] 1
                break
            }
            if {$previous ne ""} {
                set shared [shared_net $previous $current]
                if {$shared ne ""} {
                    dict set found [list $shared [pins_box [list $current $previous]]] 1
                }
            }
            set previous $current
        }
    }
    if {[llength $ends] && ![$pin is_top_level_port]} {
        set iterator [[$pin instance] pin_iterator]
        while {[$iterator has_next]} {
            set other [$iterator next]
            if {[$other is_pwr_gnd] || [$other net] eq "NULL"} continue
            set net [$other net]
            if {[dict exists $clock_nets [rl::load::plain [get_full_name $net]]]} {
                dict set found [list [rl::load::plain [get_full_name $net]] [pins_box [list $other [driver_of $net]]]] 1
                break
            }
        }
        $iterator finish
    }
    return [dict keys $found]
}

# Net that joins two neighbouring pins of a path. A top-level port has no net of its own here, so
# it takes the net of the pin beside it.
proc rl::phase1::shared_net {first second} {
    set one [$first net]
    set two [$second net]
    if {$one ne "NULL" && $two ne "NULL"} {
        if {[get_full_name $one] eq [get_full_name $two]} {
            return [rl::load::plain [get_full_name $one]]
        }
        return ""
    }
    if {$one eq "NULL" && $two ne "NULL" && [$first is_top_level_port]} {
        return [rl::load::plain [get_full_name $two]]
    }
    if {$two eq "NULL" && $one ne "NULL" && [$second is_top_level_port]} {
        return [rl::load::plain [get_full_name $one]]
    }
    return ""
}

# Box of the instances of some pins, in database units
proc rl::phase1::pins_box {pins} {
    set box {}
    foreach pin $pins {
        if {$pin eq "" || [$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL"} continue
        set bounds [$inst getBBox]
        set next [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
        if {$box eq {}} {
            set box $next
        } else {
            lassign $box x1 y1 x2 y2
            lassign $next u1 v1 u2 v2
            set box [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
        }
    }
    return $box
}

# What a move disturbs: the nets whose wires the route step destroys, the endpoints behind them
# with sibling loads, and each net's pin box grown by the reroute halo
proc rl::phase1::disturbs {candidate} {
    variable disturbed
    variable exposure
    set name [dict get $candidate instance]
    if {[info exists disturbed] && [dict exists $disturbed $name]} {
        return [dict get $disturbed $name]
    }
    set block [ord::get_db_block]
    set inst [rl::eco::find_inst $block $name]
    set result [dict create nets {} reach {} boxes {}]
    if {$inst ne "NULL"} {
        set nets [lmap net [rl::eco::signal_nets $inst] {rl::load::plain $net}]
        set reach [dict get [rl::judge::downstream [dict create 0 [dict create nets $nets]]] 0]
        set halo 0
        if {[info exists exposure] && [dict exists $exposure halo]} {
            set halo [dict get $exposure halo]
        }
        set boxes {}
        foreach net $nets {
            set db_net [rl::eco::find_net $block $net]
            if {$db_net eq "NULL"} continue
            set bounds [$db_net getTermBBox]
            lappend boxes [list [expr {[$bounds xMin] - $halo}] [expr {[$bounds yMin] - $halo}] \
                               [expr {[$bounds xMax] + $halo}] [expr {[$bounds yMax] + $halo}]]
        }
        set result [dict create nets $nets reach $reach boxes $boxes]
    }
    dict set disturbed $name $result
    return $result
}

# Rules 1 to 3, which need no trial; returns {} or {reason view slack rule endpoint}
proc rl::phase1::exposed {candidate} {
    variable exposure
    if {![info exists exposure] || $exposure eq {}} {
        return {}
    }
    set moved [disturbs $candidate]

    # 1. SRAM cone
    foreach endpoint [dict get $moved reach] {
        if {[dict exists $exposure sram $endpoint]} {
            lassign [dict get $exposure sram $endpoint] view slack
            return [list sram_path $view [format %.2f $slack] sram_cone $endpoint]
        }
    }

    # 2. Noise path, and the zone of a rerouted net over an untouched one
    foreach net [dict get $moved nets] {
        if {[dict exists $exposure noise_nets $net]} {
            lassign [dict get $exposure noise_nets $net] endpoint view slack
            return [list batch_margin $view [format %.2f $slack] noise_path $endpoint]
        }
    }
    if {[dict exists $exposure noise_regions]} {
        dict for {net region} [dict get $exposure noise_regions] {
            if {$net in [dict get $moved nets]} continue
            lassign $region box endpoint view slack
            foreach zone [dict get $moved boxes] {
                if {[boxes_overlap $zone $box]} {
                    return [list batch_margin $view [format %.2f $slack] noise_region $endpoint]
                }
            }
        }
    }

    # 3. Observed region, on at most the fence limit's count of moves in one round
    variable fenced
    variable fence_limit
    set name [dict get $candidate instance]
    if {![dict exists $fenced $name] && [dict size $fenced] >= $fence_limit} {
        return {}
    }
    foreach region [dict get $exposure regions] {
        lassign $region box net endpoint view slack
        if {$net in [dict get $moved nets]} continue
        foreach zone [dict get $moved boxes] {
            if {[boxes_overlap $zone $box]} {
                dict set fenced $name 1
                return [list batch_margin $view [format %.2f $slack] observed_region $endpoint]
            }
        }
    }
    return {}
}

# Rule 3 may keep out at most half of the queue in one round, so that a failed round cannot fence
# most of what is left
proc rl::phase1::limit_fence {queue_length} {
    variable fenced {}
    variable fence_limit [expr {$queue_length / 2}]
}

# Worst arrival of each analysis at the loads of a move's nets, in ps
proc rl::phase1::load_arrivals {nets} {
    set found {}
    foreach name $nets {
        set net [sta::find_net $name]
        if {$net eq "NULL"} continue
        foreach pin [loads_of $net] {
            set vertex [lindex [$pin vertices] 0]
            if {$vertex eq ""} continue
            foreach analysis {max min} {
                set path [sta::vertex_worst_arrival_path $vertex $analysis]
                if {$path eq "NULL" || $path eq ""} continue
                dict set found [get_full_name $pin] $analysis [ps [$path arrival]]
            }
        }
    }
    return $found
}

proc rl::phase1::arrival_change {before after} {
    set change {max 0.0 min 0.0}
    dict for {pin analyses} $before {
        dict for {analysis arrival} $analyses {
            if {![dict exists $after $pin $analysis]} continue
            set moved [expr {abs([dict get $after $pin $analysis] - $arrival)}]
            dict set change $analysis [expr {max([dict get $change $analysis], $moved)}]
        }
    }
    return $change
}

# Rule 4, after a trial: every endpoint that the move reaches must keep the estimate error and the
# noise above its batch bound, whichever way its estimate moved. The error is bounded per move by
# the largest arrival change that the trial made at the loads of its nets, because an estimate
# cannot be off by more than the change that it estimates, and the configured error caps it.
proc rl::phase1::estimate_margin {moved change} {
    variable exposure
    if {![info exists exposure] || $exposure eq {}} {
        return {}
    }
    set resolution $rl::timing::resolution
    set error [rl::config::get estimate_error]
    set noise [rl::config::noise]
    set bounds [dict get $exposure bounds]
    set worst {}
    foreach view [rl::config::views] {
        foreach analysis {max min} {
            set entries [dict get $bounds $view $analysis]
            set pins {}
            foreach endpoint [dict get $moved reach] {
                if {[dict exists $entries $endpoint]} {
                    set pin [sta::find_pin $endpoint]
                    if {$pin ne "NULL"} {
                        lappend pins $pin
                    }
                }
            }
            if {[llength $pins] == 0} continue
            set margin [expr {[dict get $noise $view $analysis endpoint]
                              + min([dict get $error $analysis], [dict get $change $analysis])}]
            dict for {endpoint slack} [below $view $analysis 1e30 $pins] {
                if {![dict exists $entries $endpoint]} continue
                set short [expr {$slack - [lindex [dict get $entries $endpoint] 0] - $margin}]
                if {$short < -$resolution && ($worst eq {} || $short < [lindex $worst 0])} {
                    set worst [list $short $view $slack $endpoint]
                }
            }
        }
    }
    if {$worst eq {}} {
        return {}
    }
    lassign $worst short view slack endpoint
    return [list batch_margin $view [format %.2f $slack] estimate_margin $endpoint]
}

# Moves kept out by a rule wait in the queue. The note of the last decision becomes the move's row
# only when phase 1 ends, because a later kept round can lift the exposure.
proc rl::phase1::note_waiting {candidate problem} {
    variable waiting
    dict set waiting [list [dict get $candidate instance] [dict get $candidate move]] $problem
}

proc rl::phase1::forget_waiting {candidate} {
    variable waiting
    if {[info exists waiting]} {
        dict unset waiting [list [dict get $candidate instance] [dict get $candidate move]]
    }
}

# A move that rules 1 to 3 keep out goes to the queue untried, with its reason noted
proc rl::phase1::exclude {candidate queue_name done_name} {
    upvar 1 $queue_name queue $done_name done
    set problem [exposed $candidate]
    if {$problem eq {}} {
        return 0
    }
    note_waiting $candidate $problem
    lappend queue $candidate
    dict set done [dict get $candidate instance] 1
    return 1
}

proc rl::phase1::write_waiting {path} {
    variable waiting
    set handle [open $path.tmp w]
    puts $handle [join {instance move reason view slack_ps rule endpoint} \t]
    if {[info exists waiting]} {
        dict for {key problem} $waiting {
            puts $handle [join [concat $key $problem] \t]
        }
    }
    close $handle
    file rename -force $path.tmp $path
}

proc rl::phase1::read_waiting {path} {
    variable waiting {}
    if {![file exists $path]} {
        return $waiting
    }
    set handle [open $path r]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[lindex $lines 0] ne [join {instance move reason view slack_ps rule endpoint} \t]} {
        rl::internal_error "$path has an unknown header"
    }
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 7} {
            rl::internal_error "$path: cannot read '$line'"
        }
        dict set waiting [lrange $fields 0 1] [lrange $fields 2 end]
    }
    return $waiting
}

# Rows of the moves still waiting when phase 1 ends: a noted exclusion gives its own row, any
# other move the reason given
proc rl::phase1::final_rows {queue reason} {
    variable waiting
    set rows {}
    foreach candidate $queue {
        set key [list [dict get $candidate instance] [dict get $candidate move]]
        if {[info exists waiting] && [dict exists $waiting $key]} {
            lassign [dict get $waiting $key] why view slack
            lappend rows [row $candidate [dict get $candidate target] rejected $why $view $slack]
        } else {
            lappend rows [row $candidate [dict get $candidate target] rejected $reason]
        }
    }
    return $rows
}

# Exclusions by rule among the moves that have a note
proc rl::phase1::waiting_counts {} {
    variable waiting
    set counts {}
    if {[info exists waiting]} {
        dict for {key problem} $waiting {
            dict incr counts [lindex $problem 3]
        }
    }
    return $counts
}

# Phase 1 time budget. A round starts only if its expected cost, the Vt phase and the final step
# still fit in total_minutes. The expected cost is the last round's measured time, or for the first
# round the specification's full-size figure.
namespace eval rl::phase1 {
    variable first_round_minutes 29
    variable vt_minutes 23
    variable final_minutes 7
}

proc rl::phase1::read_steps {path} {
    set steps {}
    if {![file exists $path]} {
        return $steps
    }
    set handle [open $path r]
    foreach line [split [string trimright [read $handle] \n] \n] {
        if {$line eq ""} continue
        set fields [split $line \t]
        if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]} {
            rl::internal_error "$path: cannot read '$line'"
        }
        lappend steps [lrange $fields 0 1]
    }
    close $handle
    return $steps
}

proc rl::phase1::round_budget {steps round running} {
    variable first_round_minutes
    variable vt_minutes
    variable final_minutes
    set elapsed $running
    set last 0.0
    foreach step $steps {
        lassign $step name seconds
        set elapsed [expr {$elapsed + $seconds}]
        if {[string match "round[expr {$round - 1}]/*" $name]} {
            set last [expr {$last + $seconds}]
        }
    }
    set expected [expr {$round > 1 && $last > 0 ? $last : 60.0 * $first_round_minutes}]
    set needed [expr {$elapsed + $expected + 60.0 * ($vt_minutes + $final_minutes)}]
    set total [expr {60.0 * [rl::config::get total_minutes]}]
    return [dict create elapsed $elapsed expected $expected needed $needed total $total \
                fits [expr {$needed <= $total}]]
}

# Queue file
proc rl::phase1::write_queue {path queue} {
    set handle [open $path.tmp w]
    puts $handle [join {instance master move target saving_nw score} \t]
    foreach candidate $queue {
        puts $handle [join [list [dict get $candidate instance] [dict get $candidate master] \
                                [dict get $candidate move] [dict get $candidate target] \
                                [format %.4f [dict get $candidate saving]] [dict get $candidate score]] \t]
    }
    close $handle
    file rename -force $path.tmp $path
}

proc rl::phase1::read_queue {path} {
    if {![file readable $path]} {
        rl::internal_error "the queue $path is missing"
    }
    set handle [open $path r]
    set lines [split [read $handle] \n]
    close $handle
    if {[lindex $lines 0] ne [join {instance master move target saving_nw score} \t]} {
        rl::internal_error "$path has an unknown header"
    }
    set queue {}
    foreach line [lrange $lines 1 end] {
        if {$line eq ""} continue
        lassign [split $line \t] instance master move target saving score
        lappend queue [dict create instance $instance master $master move $move target $target \
                           targets [list [list $target $saving]] saving $saving score $score]
    }
    return $queue
}

# Waiting moves that rule 4 would keep out with the configured estimate error in full, judged
# without a trial from the batch bounds of the endpoints that they reach
proc rl::phase1::flat_margin_count {queue} {
    variable exposure
    if {![info exists exposure] || $exposure eq {}} {
        return 0
    }
    set error [rl::config::get estimate_error]
    set noise [rl::config::noise]
    set count 0
    foreach candidate $queue {
        set reach [dict get [disturbs $candidate] reach]
        set short 0
        dict for {view analyses} [dict get $exposure bounds] {
            dict for {analysis entries} $analyses {
                set margin [expr {[dict get $noise $view $analysis endpoint] + [dict get $error $analysis]}]
                foreach endpoint $reach {
                    if {[dict exists $entries $endpoint]
                        && [lindex [dict get $entries $endpoint] 1] < $margin - $rl::timing::resolution} {
                        set short 1
                        break
                    }
                }
                if {$short} break
            }
            if {$short} break
        }
        incr count $short
    }
    return $count
}

proc rl::phase1::find_clock_nets {} {
    variable clock_nets {}
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [rl::load::plain [$net getName]] 1
    }
}
