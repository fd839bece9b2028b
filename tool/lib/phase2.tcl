# Phase 2: Vt swaps on exact parasitics

namespace eval rl::phase2 {
    variable cones {}
    variable current_masters {}
    variable trials 0
    variable checks 0
    variable group_size 64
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

# Endpoints whose timing a swap of the instance can change: the fan-out of every driver of its input
# nets (its input capacitance loads them) and of its own outputs. On a clock net the input capacitance
# moves the clock at every register below that net, so their checks and launches count too.
proc rl::phase2::cone {name} {
    variable cones
    if {[dict exists $cones $name]} {
        return [dict get $cones $name]
    }
    set inst [sta_instance $name]
    set starts [pins_of $inst output]
    set endpoints {}
    foreach pin [pins_of $inst input] {
        set net [$pin net]
        if {$net eq "NULL"} continue
        if {[llength [get_property $pin clocks]]} {
            foreach endpoint [clock_cone $net] {
                dict set endpoints $endpoint 1
            }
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
    if {[llength $starts]} {
        foreach endpoint [sta::find_fanout_pins $starts 1 1 0 0 1 1] {
            dict set endpoints $endpoint 1
        }
    }
    dict set cones $name [dict keys $endpoints]
    return [dict keys $endpoints]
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
                if {$next ne "NULL" && [llength [get_property $output clocks]]} {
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

# Cell delay estimate at the worst corner from arrivals, and the setup slack through its outputs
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
    return [list $delay $slack]
}

proc rl::phase2::swap {name master} {
    variable current_masters
    variable trials
    set cell [get_lib_cells -quiet */$master]
    if {[llength $cell] == 0} {
        rl::internal_error "no Liberty cell $master for $name"
    }
    if {![replace_cell [sta_instance $name] $master]} {
        rl::internal_error "cannot replace $name by $master"
    }
    dict set current_masters $name $master
    incr trials
}

# Timing and electrical check of the current state over the given instances' cones
proc rl::phase2::check {names} {
    variable checks
    incr checks
    set endpoints {}
    foreach name $names {
        foreach pin [cone $name] {
            dict set endpoints $pin 1
        }
    }
    set current {}
    if {[dict size $endpoints]} {
        set pins [dict keys $endpoints]
        foreach view [rl::config::views] {
            foreach analysis {max min} {
                dict set current $view $analysis [rl::timing::endpoint_slacks $view $analysis $pins]
            }
        }
    }
    set verdict [rl::timing::accept_incremental $current]
    if {![dict get $verdict accepted]} {
        set failure [lindex [dict get $verdict failures] 0]
        set reason [expr {[dict get $failure rule] eq "sram" ? "sram_path" : "timing"}]
        return [dict create accepted 0 reason $reason view [dict get $failure view] \
            slack_ps [dict get $failure slack_ps] endpoint [dict get $failure endpoint]]
    }

    set nets {}
    foreach name $names {
        foreach net [nets_of [sta_instance $name]] {
            dict set nets [get_full_name $net] $net
        }
    }
    set failure [rl::timing::net_limits_ok [dict values $nets]]
    if {$failure ne {}} {
        return [dict create accepted 0 reason electrical view [dict get $failure view] slack_ps - \
            endpoint [dict get $failure pin]]
    }
    return [dict create accepted 1]
}

# Tries a group at its targets, keeps what passes and splits what fails
proc rl::phase2::try_group {group} {
    variable current_masters
    set before {}
    foreach item $group {
        lassign $item name target
        dict set before $name [dict get $current_masters $name]
        swap $name $target
    }
    set verdict [check [lmap item $group {lindex $item 0}]]
    if {[dict get $verdict accepted]} {
        return [dict create kept $group failed {}]
    }
    dict for {name master} $before {
        swap $name $master
    }
    if {[llength $group] == 1} {
        return [dict create kept {} failed [list [list [lindex $group 0] $verdict]]]
    }
    set middle [expr {[llength $group] / 2}]
    set first [try_group [lrange $group 0 $middle-1]]
    set second [try_group [lrange $group $middle end]]
    return [dict create kept [concat [dict get $first kept] [dict get $second kept]] \
        failed [concat [dict get $first failed] [dict get $second failed]]]
}

# Runs the phase; returns {changes ROWS rows ROWS statistics DICT}
proc rl::phase2::run {untouched start_masters electrical} {
    variable current_masters
    variable group_size
    rl::timing::set_electrical_start $electrical

    # Candidates and their order
    set block [ord::get_db_block]
    set easy {}
    set hard {}
    set floor_max 0.0
    foreach view [rl::config::views] {
        set floor_max [expr {max($floor_max, [rl::timing::floor $view max])}]
    }
    set considered 0
    set originals {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![rl::load::has_signal_pins $master]} continue
        set name [rl::load::plain [$inst getName]]
        if {[dict exists $untouched $name]} continue
        set variants [rl::families::vt_variants [$master getName]]
        if {![llength $variants]} continue
        dict set current_masters $name [$master getName]
        dict set originals $name [$master getName]
        incr considered
        set own [rl::families::leakage [$master getName]]
        set target [lindex $variants 0]
        set saving [expr {$own - [rl::families::leakage $target]}]
        lassign [delay_and_slack $name] delay slack
        # Each Vt step costs roughly a quarter more delay at the slow corner
        set consumed [expr {max(1.0, [rl::timing::ps $delay] * (pow(1.25, [llength $variants]) - 1.0))}]
        set priority [expr {$saving / $consumed}]
        set headroom [expr {$slack > 1e29 ? 1e30 : [rl::timing::ps $slack] - $floor_max}]
        set entry [list $name $target $priority $variants]
        if {$headroom >= 2.0 * $consumed} {
            lappend easy $entry
        } else {
            lappend hard $entry
        }
    }
    set easy [lsort -real -decreasing -index 2 $easy]
    set hard [lsort -real -decreasing -index 2 $hard]

    # Groups of the easy ones at their least leaky variant
    set kept {}
    set retry {}
    set size $group_size
    set index 0
    while {$index < [llength $easy]} {
        set group [lmap entry [lrange $easy $index [expr {$index + $size - 1}]] {lrange $entry 0 1}]
        incr index [llength $group]
        set result [try_group $group]
        foreach item [dict get $result kept] {
            dict set kept [lindex $item 0] [lindex $item 1]
        }
        foreach failed [dict get $result failed] {
            lappend retry [lindex $failed 0 0]
        }
        if {[llength [dict get $result failed]] == 0} {
            set size [expr {min(4 * $group_size, $size * 2)}]
        } else {
            set size [expr {max(4, $size / 2)}]
        }
    }

    # One at a time: the rest, each from its least leaky variant up
    set variants_of {}
    foreach entry [concat $easy $hard] {
        dict set variants_of [lindex $entry 0] [lindex $entry 3]
    }
    set singles [concat $retry [lmap entry $hard {lindex $entry 0}]]
    set failures {}
    foreach name $singles {
        set verdict {}
        foreach target [dict get $variants_of $name] {
            set result [try_group [list [list $name $target]]]
            if {[llength [dict get $result kept]]} {
                dict set kept $name $target
                break
            }
            if {$verdict eq {}} {
                set verdict [lindex [dict get $result failed] 0 1]
            }
        }
        if {![dict exists $kept $name]} {
            dict set failures $name $verdict
        }
    }

    # Candidate rows and the change list
    set rows {}
    set changes {}
    dict for {name variants} $variants_of {
        set start_master [expr {[dict exists $start_masters $name] ? [dict get $start_masters $name] : "-"}]
        set original [dict get $originals $name]
        if {[dict exists $kept $name]} {
            set target [dict get $kept $name]
            lappend rows [dict create instance $name master $start_master move vt target $target outcome kept \
                reason applied saving_nw [expr {[rl::families::leakage $original] - [rl::families::leakage $target]}]]
            lappend changes [list $name $original $target]
        } else {
            set verdict [dict get $failures $name]
            set target [lindex $variants 0]
            lappend rows [dict create instance $name master $start_master move vt target $target outcome rejected \
                reason [dict get $verdict reason] view [dict get $verdict view] slack_ps [dict get $verdict slack_ps] \
                saving_nw [expr {[rl::families::leakage $original] - [rl::families::leakage $target]}]]
        }
    }
    return [dict create changes $changes rows $rows statistics [dict create considered $considered \
        easy [llength $easy] hard [llength $hard] kept [dict size $kept] trials $rl::phase2::trials checks $rl::phase2::checks]]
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

# Full retime of what was kept; swaps in the cones of any failure are undone until every view passes
proc rl::phase2::verify {changes} {
    set changed {}
    foreach change $changes {
        lassign $change name original target
        dict set changed $name $change
    }
    set start [rl::timing::start_electrical]
    set undone {}
    for {set round 1} {$round <= 8} {incr round} {
        set table [rl::timing::table]
        set timing [rl::timing::accept_incremental $table]
        set electrical [rl::timing::electrical_ok $start [rl::timing::electrical_snapshot]]
        if {[dict get $timing accepted] && [dict get $electrical accepted]} {
            break
        }
        set blamed {}
        foreach failure [lrange [dict get $timing failures] 0 499] {
            set pin [rl::timing::endpoint_pin [dict get $failure endpoint]]
            set reason [expr {[dict get $failure rule] eq "sram" ? "sram_path" : "timing"}]
            foreach name [suspects [list $pin] $changed] {
                if {![dict exists $blamed $name]} {
                    dict set blamed $name [dict create accepted 0 reason $reason view [dict get $failure view] \
                        slack_ps [dict get $failure slack_ps] endpoint [dict get $failure endpoint]]
                }
            }
        }
        foreach failure [dict get $electrical failures] {
            set pin [sta::find_pin [dict get $failure pin]]
            if {$pin eq "NULL"} continue
            foreach name [suspects [list $pin] $changed] {
                if {![dict exists $blamed $name]} {
                    dict set blamed $name [dict create accepted 0 reason electrical view [dict get $failure view] \
                        slack_ps - endpoint [dict get $failure pin]]
                }
            }
        }
        if {![dict size $blamed]} {
            rl::internal_error "the kept swaps break the rule at [llength [dict get $timing failures]] endpoints and\
                [llength [dict get $electrical failures]] pins, and none of them lies in a failing cone"
        }
        dict for {name verdict} $blamed {
            swap $name [lindex [dict get $changed $name] 1]
            dict unset changed $name
            dict set undone $name $verdict
        }
    }
    if {$round > 8} {
        rl::internal_error "the kept swaps still break the rule after undoing [dict size $undone] of them"
    }
    set kept [lmap change $changes {
        if {[dict exists $undone [lindex $change 0]]} continue
        set change
    }]
    return [dict create changes $kept undone $undone table $table]
}

proc rl::phase2::final_rows {rows undone} {
    return [lmap row $rows {
        set name [dict get $row instance]
        if {[dict exists $undone $name] && [dict get $row outcome] eq "kept"} {
            set verdict [dict get $undone $name]
            dict set row outcome rejected
            dict set row reason [dict get $verdict reason]
            dict set row view [dict get $verdict view]
            dict set row slack_ps [dict get $verdict slack_ps]
        }
        set row
    }]
}
