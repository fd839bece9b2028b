# Port budgets and the clocks of their reference registers, on a hand-written netlist

unit::load_tool

set logic [file join $unit::cases logic]
rl::config::read [file join $logic budget.cfg]
suppress_message STA 1212

# Block and views, as the steps set them up
foreach lef [rl::config::get lef_files] {
    read_lef $lef
}
rl::load::read_libraries
read_verilog [file join $logic budget.v]
link_design budget_case
rl::load::scenes
set found [rl::untouched::compute]

proc reason {name} {
    global found
    expr {[dict exists $found $name] ? [dict get $found $name] : "candidate"}
}

# Clock arrival at a register's clock pin in one scene (ps), measured as the
# capture clock of its own checks: early for setup, late for hold
proc clock_arrival {register scene side} {
    set check [dict get {max min min max} $side]
    set ends [find_timing_paths -to [get_pins $register/D] -path_delay $check -scenes $scene]
    if {[llength $ends] != 1} {
        error "no $check check at $register in $scene"
    }
    return [expr {[[lindex $ends 0] target_clk_delay] * 1e12}]
}

# Setup and hold slack of the two port paths in one view (ps)
proc port_slacks {view} {
    set slacks {}
    foreach side {max min} {
        set table [rl::timing::endpoint_slacks $view $side]
        foreach endpoint {far_a/D dout} {
            if {![dict exists $table $endpoint]} {
                error "$endpoint has no $side slack in $view"
            }
            dict set slacks $endpoint $side [dict get $table $endpoint]
        }
    }
    return $slacks
}

# A fresh session at one corner, loaded as sign-off loads a block: the helper
# sourced by the SDC, the tree taken as built, propagated clocks and on-chip
# variation. The swaps made here are made there before the SDC is read.
proc fresh_load {corner swaps {sdc ""}} {
    if {$sdc eq ""} {
        set sdc [lindex [dict get [rl::config::get modes] func sdc] 0]
    }
    set script "suppress_message STA 1212\n"
    foreach lef [rl::config::get lef_files] {
        append script [list read_lef $lef] \n
    }
    foreach path [rl::config::liberty $corner] {
        append script [list read_liberty $path] \n
    }
    append script [list read_verilog [file join $::logic budget.v]] \n
    append script "link_design budget_case\n"
    dict for {name master} $swaps {
        append script "replace_cell \[get_cells $name\] $master\n"
    }
    append script [list set sdc $sdc] \n
    append script {
        set ::clock_tree_built 1
        read_sdc $sdc
        foreach clock [all_clocks] { set_propagated_clock $clock }
        sta::set_analysis_type_cmd on_chip_variation
        puts "PICK [lsort [array names ::clock_arrival::chosen]]"
        foreach {to side} {far_a/D max far_a/D min dout max dout min} {
            set objects [expr {$to eq "dout" ? [get_ports dout] : [get_pins $to]}]
            set end [lindex [find_timing_paths -to $objects -path_delay $side] 0]
            puts "SLACK $to $side [expr {[$end slack] * 1e12}]"
        }
    }
    set result [unit::openroad ports_spec/fresh_$corner $script 0]
    set fresh {}
    foreach line [split [dict get $result output] \n] {
        if {[regexp {^SLACK (\S+) (\S+) (\S+)$} $line -> endpoint side slack]} {
            dict set fresh $endpoint $side $slack
        }
        if {[regexp {^PICK (.*)$} $line -> pick]} {
            dict set fresh pick $pick
        }
    }
    if {[dict get $result status] != 0 || [dict size $fresh] != 3} {
        error "the fresh load at $corner failed:\n[string range [dict get $result output] end-1500 end]"
    }
    return $fresh
}

# Differences over a tolerance, as a list; empty when all agree
proc compare {label expected got {tolerance 0.001}} {
    if {abs($expected - $got) > $tolerance} {
        return [list "$label: expected [format %.4f $expected], got [format %.4f $got]"]
    }
    return {}
}

set views [rl::config::views]
set swaps {}

# Reasons around the reference registers
test ports_spec-reference-leaf {the reference leaf's registers get port_reference, the tree keeps clock_network} -body {
    lmap name {clk_root leaf_near leaf_far near_a near_b near_c near_d far_a far_b din_buf dout_buf} {
        list $name [reason $name]
    }
} -result {{clk_root clock_network} {leaf_near clock_network} {leaf_far clock_network} {near_a port_reference} {near_b port_reference} {near_c port_reference} {near_d port_reference} {far_a candidate} {far_b candidate} {din_buf port_buffer} {dout_buf port_buffer}}

# The premise of the case: sign-off picks a register of the near leaf
test ports_spec-signoff-pick {a fresh sign-off session picks a near-leaf register} -body {
    set pick [dict get [fresh_load slow {}] pick]
    expr {[regexp {^clk,near_[a-d]/CLK$} $pick] ? "near leaf" : $pick}
} -result {near leaf}

# A swap on the far leaf moves the far clock and the mean, not the pick
foreach view $views {
    set scene [rl::config::scene_name $view]
    dict set far_before $view [clock_arrival far_a $scene min]
}
replace_cell [get_cells far_a] DFFHQNx1_ASAP7_75t_R
dict set swaps far_a DFFHQNx1_ASAP7_75t_R

test ports_spec-far-swap {a Vt swap on the far leaf moves no port budget} -body {
    set moved_clock 0
    foreach view $views {
        set scene [rl::config::scene_name $view]
        if {abs([clock_arrival far_a $scene min] - [dict get $far_before $view]) > 0.001} {
            set moved_clock 1
        }
    }
    list far_clock_moved $moved_clock refreshed [rl::load::refresh_port_delays]
} -result {far_clock_moved 1 refreshed {}}

# A swap on the reference leaf moves the reference arrival
foreach view $views {
    set scene [rl::config::scene_name $view]
    dict set before $view slacks [port_slacks $view]
    foreach side {max min} {
        dict set before $view reference $side [clock_arrival near_a $scene $side]
        dict set before $view capture $side [clock_arrival far_a $scene $side]
    }
}
foreach name {near_c near_d} {
    replace_cell [get_cells $name] DFFHQNx1_ASAP7_75t_R
    dict set swaps $name DFFHQNx1_ASAP7_75t_R
}
set refreshed [rl::load::refresh_port_delays]
foreach view $views {
    set scene [rl::config::scene_name $view]
    dict set after $view slacks [port_slacks $view]
    foreach side {max min} {
        dict set after $view reference $side [clock_arrival near_a $scene $side]
        dict set after $view capture $side [clock_arrival far_a $scene $side]
    }
}

test ports_spec-near-swap-moves {a Vt swap on the reference leaf moves the reference arrival in every view} -body {
    set problems {}
    foreach view $views {
        foreach side {max min} {
            set shift [expr {[dict get $after $view reference $side] - [dict get $before $view reference $side]}]
            if {abs($shift) < 0.005} {
                lappend problems "$view $side reference arrival moved only [format %.4f $shift] ps"
            }
            set capture [expr {[dict get $after $view capture $side] - [dict get $before $view capture $side]}]
            if {abs($capture) > 0.0001} {
                lappend problems "$view $side far_a's clock moved by [format %.4f $capture] ps"
            }
        }
    }
    set problems
} -result {}

test ports_spec-near-swap-refresh {refresh reports the moved budgets of din and dout on both sides} -body {
    lsort -unique [lmap entry $refreshed {list [dict get $entry port] [dict get $entry side]}]
} -result {{din max} {din min} {dout max} {dout min}}

# An input launches on the reference arrival, so its setup slack loses what
# the late arrival gained and its hold slack gains what the early one gained.
test ports_spec-input-shift {din's slacks move by the measured reference arrival} -body {
    set problems {}
    foreach view $views {
        set late [expr {[dict get $after $view reference max] - [dict get $before $view reference max]}]
        set early [expr {[dict get $after $view reference min] - [dict get $before $view reference min]}]
        lappend problems {*}[compare "$view setup" \
            [expr {[dict get $before $view slacks far_a/D max] - $late}] [dict get $after $view slacks far_a/D max]]
        lappend problems {*}[compare "$view hold" \
            [expr {[dict get $before $view slacks far_a/D min] + $early}] [dict get $after $view slacks far_a/D min]]
    }
    set problems
} -result {}

test ports_spec-input-fresh {after the refresh din's slacks equal a fresh load's} -body {
    set problems {}
    foreach view $views {
        set fresh [fresh_load [lindex [split $view /] 1] $swaps]
        foreach side {max min} {
            lappend problems {*}[compare "$view $side" [dict get $fresh far_a/D $side] \
                [dict get $after $view slacks far_a/D $side]]
        }
    }
    set problems
} -result {}

# An output is captured on the reference arrival, so its slacks move the
# other way: setup gains what the reference arrival gained, hold loses it.
test ports_spec-output-shift {dout's slacks move against din's, by the measured reference arrival} -body {
    set problems {}
    foreach view $views {
        set late [expr {[dict get $after $view reference max] - [dict get $before $view reference max]}]
        set early [expr {[dict get $after $view reference min] - [dict get $before $view reference min]}]
        set setup [expr {[dict get $after $view slacks dout max] - [dict get $before $view slacks dout max]}]
        set hold [expr {[dict get $after $view slacks dout min] - [dict get $before $view slacks dout min]}]
        set input [expr {[dict get $after $view slacks far_a/D max] - [dict get $before $view slacks far_a/D max]}]
        if {$setup * $input >= 0} {
            lappend problems "$view setup slacks of dout and din moved the same way ([format %.4f $setup], [format %.4f $input])"
        }
        lappend problems {*}[compare "$view setup" $late $setup] {*}[compare "$view hold" [expr {-$early}] $hold]
    }
    set problems
} -result {}

test ports_spec-output-fresh {after the refresh dout's slacks equal a fresh load's} -body {
    set problems {}
    foreach view $views {
        set fresh [fresh_load [lindex [split $view /] 1] $swaps]
        foreach side {max min} {
            lappend problems {*}[compare "$view $side" [dict get $fresh dout $side] \
                [dict get $after $view slacks dout $side]]
        }
    }
    set problems
} -result {}

# Sign-off takes the reference arrival when it times, so derates that the SDC
# sets after its port budgets still count. The load must agree.
test ports_spec-late-derate {with derates set after the budgets, din's slacks at load equal a fresh load's} -body {
    set values [unit::config_values [file join $logic budget.cfg]]
    foreach key {odb verilog noise} {
        dict set values $key [unit::absolute $logic [dict get $values $key]]
    }
    set late_sdc [file join $logic budget_late.sdc]
    dict set values modes [list func [list sdc $late_sdc]]
    set config [unit::write_config [file join [unit::fresh ports_spec/late] budget.cfg] $values]
    set script [string map [list @CONFIG@ [list $config] @VERILOG@ [list [file join $logic budget.v]]] {
        rl::config::read @CONFIG@
        suppress_message STA 1212
        foreach lef [rl::config::get lef_files] {
            read_lef $lef
        }
        rl::load::read_libraries
        read_verilog @VERILOG@
        link_design budget_case
        rl::load::scenes
        foreach side {max min} {
            set table [rl::timing::endpoint_slacks func/slow $side]
            puts "SLACK far_a/D $side [dict get $table far_a/D]"
        }
    }]
    set result [unit::openroad ports_spec/late_load $script]
    set loaded {}
    foreach line [split [dict get $result output] \n] {
        if {[regexp {^SLACK (\S+) (\S+) (\S+)$} $line -> endpoint side slack]} {
            dict set loaded $endpoint $side $slack
        }
    }
    if {[dict get $result status] != 0 || [dict size [dict get $loaded far_a/D]] != 2} {
        error "the load with late derates failed:\n[string range [dict get $result output] end-1500 end]"
    }
    set fresh [fresh_load slow {} $late_sdc]
    set problems {}
    foreach side {max min} {
        lappend problems {*}[compare "din $side" [dict get $fresh far_a/D $side] [dict get $loaded far_a/D $side]]
    }
    set problems
} -result {}
