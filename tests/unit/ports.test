# Port budgets measured from a reference register's clock

unit::load_tool

set platform [file join $env(FLOW_HOME) platforms asap7]
set logic [file join $unit::cases logic]

# Liberty of the groups that the netlist uses
set liberty {}
foreach group {INVBUF SIMPLE SEQ} {
    foreach vt {LVT RVT} {
        lappend liberty {*}[glob [file join $platform lib NLDM asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]]
    }
}
suppress_message STA 1212

read_lef [file join $platform lef asap7_tech_1x_201209.lef]
read_lef [file join $platform lef asap7sc7p5t_28_L_1x_220121a.lef]
read_lef [file join $platform lef asap7sc7p5t_28_R_1x_220121a.lef]
foreach path $liberty {
    read_liberty $path
}
read_verilog [file join $logic reference.v]
link_design reference_case

# One mode and scene, read through the tool's hooks as the start step reads them
rl::load::install_hooks
set rl::load::mode_scenes {func func_slow}
set_mode func
define_scene func_slow -mode func -liberty $liberty
sta::set_cmd_scene [sta::find_scene func_slow]
read_sdc -mode func [file join $logic reference.sdc]
set found [rl::untouched::compute -scenes {func func_slow} -config 0]

proc hold_slack {pin} {
    set ends [sta::find_path_ends NULL {} [sta::make_exception_to [list [get_pins $pin]] {} {} rise_fall rise_fall] \
        0 [list [sta::find_scene func_slow]] min 1 1 1 0 -1e30 1e30 0 {} {*}[dict get $rl::timing::checks min]]
    return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Clock arrival at a pin in ps, early or late, as a fresh measurement
proc clock_arrival {pin side} {
    unset -nocomplain rl::load::reference_arrivals
    set arrival [lindex [rl::load::measure_reference func_slow [get_pins $pin] [sta::find_clock clk] rise $side] 1]
    unset -nocomplain rl::load::reference_arrivals
    return [expr {$arrival * 1e12}]
}

test ports-reference-untouched {every register on the reference register's clock net is port_reference} -body {
    lmap name {clk_buf ref_reg capture_reg other_reg din_buf} {
        expr {[dict exists $found $name] ? "$name [dict get $found $name]" : "$name candidate"}
    }
} -result {{clk_buf clock_network} {ref_reg port_reference} {capture_reg port_reference} {other_reg port_reference} {din_buf port_buffer}}

test ports-unchanged-clock {without a change on the clock nets no port delay moves} -body {
    rl::load::refresh_port_delays
} -result {}

# A swap on the leaf moves ref_reg's clock; the budgets of din must follow it
set before [dict create max [clock_arrival ref_reg/CLK max] min [clock_arrival ref_reg/CLK min]]
replace_cell [sta::find_instance other_reg] DFFHQNx1_ASAP7_75t_R
set slack_stale [hold_slack capture_reg/D]
set moved [rl::load::refresh_port_delays]
set after [dict create max [clock_arrival ref_reg/CLK max] min [clock_arrival ref_reg/CLK min]]
set slack_after [hold_slack capture_reg/D]
set shift [dict create max [expr {[dict get $after max] - [dict get $before max]}] \
    min [expr {[dict get $after min] - [dict get $before min]}]]

test ports-swap-moves-clock {the swap moves the reference register's clock} -body {
    expr {abs([dict get $shift min]) > 1e-3 && abs([dict get $shift max]) > 1e-3}
} -result 1

# An input budget follows the late arrival for setup and the early one for hold
test ports-refresh-reports {both budgets of din are set again, each by its side's shift} -body {
    set problems {}
    foreach delay $moved {
        if {[dict get $delay port] ne "din"} {
            lappend problems "moved [dict get $delay port]"
        }
        set side [dict get $delay side]
        if {abs([dict get $delay shift_ps] - [dict get $shift $side]) > 1e-4} {
            lappend problems "$side shift [dict get $delay shift_ps]"
        }
    }
    list [llength $moved] $problems
} -result {2 {}}

# The capture clock moved with the leaf before the refresh. The budget's move comes on top of it.
test ports-refresh-retimes {the refresh moves the hold slack at capture_reg by the early shift} -body {
    set change [expr {$slack_after - $slack_stale}]
    expr {abs($change - [dict get $shift min]) < 1e-4 ? "ok" : "hold slack moved by $change"}
} -result ok

test ports-refresh-settles {a second refresh finds nothing to move} -body {
    rl::load::refresh_port_delays
} -result {}

# The pick model, in a session of its own on the three-leaf case, loaded through the tool as the Vt
# step loads a block. The session prints one tagged line per check.
set steering_setup {
    set logic [file join $unit::cases logic]
    rl::config::read [file join $logic steering.cfg]
    suppress_message STA 1212
    foreach lef [rl::config::get lef_files] {
        read_lef $lef
    }
    rl::load::read_libraries
    read_verilog [file join $logic steering.v]
    link_design steering_case
    rl::load::scenes {} 0
    set low DFFHQNx1_ASAP7_75t_L
    set high DFFHQNx1_ASAP7_75t_R
    foreach name {far_a far_b near_a near_b near_c near_d mid_a mid_b mid_c clk_probe} {
        dict set rl::phase2::current_masters $name $low
        rl::phase2::is_clocked $name
    }
    rl::phase2::index_entries
    rl::load::build_pick_model
    puts "LOADED [llength [rl::load::sync_port_delays]]"

    proc verdict {script} {
        if {[catch {uplevel 1 $script} message options]} {
            return [list error [dict get $options -errorcode]]
        }
        return [list ok $message]
    }
    proc arrival {pin side} {
        unset -nocomplain rl::load::reference_arrivals
        set pin [get_pins $pin]
        set arrival [rl::load::pin_arrival func_slow $pin [sta::find_clock clk] rise $side]
        unset -nocomplain rl::load::reference_arrivals
        return $arrival
    }
}
set model_script [string map [list {$unit::cases} [list $unit::cases]] $steering_setup]
append model_script {
    # Swaps and undos on every leaf, one of them through a data pin
    foreach {name master} [list near_b $high far_a $high near_b $low mid_a $high clk_probe $high] {
        rl::phase2::swap $name $master
        rl::phase2::sync_ports
    }
    puts "MATCH [verdict {rl::load::verify_pick_model}]"

    # One latency off by an attosecond
    set table [rl::load::predicted_pick func_slow clk]
    set pin [lindex [dict get $table pins] 0]
    set kept [dict get $table latency $pin]
    dict set rl::load::pick_model func_slow clk latency $pin [expr {$kept + 1e-18}]
    puts "OFF [verdict {rl::load::verify_pick_model}]"
    dict set rl::load::pick_model func_slow clk latency $pin $kept

    # clk_probe loads clk_mid through its D pin. With only its clock pin's net marked, the model misses it.
    replace_cell [sta::find_instance clk_probe] $low
    rl::load::mark_dirty clk_near
    rl::load::update_pick_model
    puts "CLOCK_PIN_ONLY [verdict {rl::load::verify_pick_model}]"
    rl::load::mark_dirty clk_mid
    rl::phase2::sync_ports
    puts "BOTH_NETS [verdict {rl::load::verify_pick_model}]"

    # A swap on a leaf other than the pick's moves no budget, one on the pick's leaf moves every entry
    set pick [lindex [dict get [rl::load::predicted_pick func_slow clk] tied] 0]
    set pick_name [get_full_name $pick]
    set before [list [arrival $pick_name min] [arrival $pick_name max]]
    rl::phase2::swap far_b $high
    puts "FAR [llength [rl::phase2::sync_ports]]"
    set pick_instance [lindex [split $pick_name /] 0]
    rl::phase2::swap $pick_instance [expr {[dict get $rl::phase2::current_masters $pick_instance] eq $low ? $high : $low}]
    set moved [rl::phase2::sync_ports]
    set after [list [arrival $pick_name min] [arrival $pick_name max]]
    set problems {}
    foreach delay $moved {
        if {[dict get $delay mode] ne "func"} continue
        set side [dict get $delay side]
        set expected [expr {([lindex $after [expr {$side eq "max"}]] - [lindex $before [expr {$side eq "max"}]]) * 1e12}]
        if {abs([dict get $delay shift_ps] - $expected) > 1e-9 || $expected == 0} {
            lappend problems "[dict get $delay port] $side [dict get $delay shift_ps] against $expected"
        }
    }
    puts "PICK_LEAF [llength $moved] [list $problems] [llength [rl::phase2::sync_ports]]"
    puts "SETTLED [verdict {rl::load::verify_pick_model}]"

    # Each budget's share of a failure, by the sign rules: input setup and output hold lose what the
    # reference arrival gains
    set shifts {0 0.1 1 0.1 2 0.1 3 0.1}
    set shares {}
    foreach {pin analysis} {far_a/D max far_a/D min dout max dout min} {
        set object [expr {$pin eq "dout" ? [sta::find_pin dout] : [get_pins $pin]}]
        lappend shares [format %.2f [rl::phase2::budget_share $object func/slow $analysis $shifts]]
    }
    puts "SHARES $shares"

    # A hold path that lost 0.1 ps of budget and is 0.05 ps short would pass at the batch's start
    # budgets, so steering may mend it. At 0.15 ps short it would not, and blame must.
    puts "AT_START [rl::phase2::passes_at_snapshot {func/slow min - 5.0 5.05 1 1} {1 -0.1}]\
        [rl::phase2::passes_at_snapshot {func/slow min - 5.0 5.15 1 1} {1 -0.1}]"
}
set model_run [unit::openroad ports_model $model_script]
set first_run $model_run
set model_lines {}
foreach line [split [dict get $model_run output] \n] {
    if {[regexp {^([A-Z_]+) (.*)$} $line -> tag rest]} {
        dict set model_lines $tag $rest
    }
}
proc model_line {tag} {
    global model_lines model_run
    if {![dict exists $model_lines $tag]} {
        return "no $tag line:\n[string range [dict get $model_run output] end-2000 end]"
    }
    return [dict get $model_lines $tag]
}

test ports-model-loads-as-sdc {the model moves none of the delays set at load} -body {
    model_line LOADED
} -result 0

test ports-model-matches-helper {after swaps and undos on every leaf the model equals a fresh measurement} -body {
    model_line MATCH
} -result {ok 1}

test ports-model-verify-fails {a latency off by 1e-18 s is an internal error} -body {
    model_line OFF
} -result {error {RL INTERNAL}}

test ports-model-clock-as-data {a swap that loads a leaf through a data pin must mark that leaf} -body {
    list [model_line CLOCK_PIN_ONLY] [model_line BOTH_NETS]
} -result {{error {RL INTERNAL}} {ok 1}}

test ports-sync-only-moved {only the pick's own leaf moves budgets, each entry by its side's arrival shift} -body {
    list [model_line FAR] [model_line PICK_LEAF] [model_line SETTLED]
} -result {0 {8 {} 0} {ok 1}}

test ports-budget-share {a budget's share of a port path's slack follows the delay's sign and side} -body {
    model_line SHARES
} -result {-0.10 0.10 0.10 -0.10}

# Repair of a batch whose pick change takes hold slack from din. Every endpoint but far_a/D has a
# reference far below its slack, and far_a/D's reference is its slack before the batch.
set repair_script [string map [list {$unit::cases} [list $unit::cases]] $steering_setup]
append repair_script {
    set rl::families::table [dict create $low {leakage_nw 1.11} $high {leakage_nw 0.115}]
    foreach view [rl::config::views] {
        dict set rl::timing::floor $view {max -1e9 min -1e9}
        foreach analysis {max min} {
            # clk_probe samples a clock, so its D check fails from the start
            dict set rl::phase2::references [list $view $analysis] [dict create [get_pins clk_probe/D] {-1e9 0 0}]
        }
    }
    rl::timing::set_electrical_start [rl::timing::electrical_snapshot]
    proc hold_slack {} {
        set ends [sta::find_path_ends NULL {} [sta::make_exception_to [list [get_pins far_a/D]] {} {} rise_fall rise_fall] \
            0 [list [rl::load::scene func/slow]] min 1 1 1 0 -1e30 1e30 0 {} {*}[dict get $rl::timing::checks min]]
        return [expr {[[lindex $ends 0] slack] * 1e12}]
    }
    set start [hold_slack]
    dict set rl::phase2::references {func/slow min} [get_pins far_a/D] [list $start 1 0]
    proc batch {names} {
        set rl::phase2::candidates {}
        set rl::phase2::batch_members {}
        foreach name $names {
            dict set rl::phase2::candidates $name [dict create original $::low variants [list $::high] level 0 tried 1 \
                priority 1.0 consumed 1.0 delta 1.5 verdict {} slack 100]
            dict set rl::phase2::batch_members $name 1
        }
        set rl::phase2::snapshot [rl::load::port_snapshot]
        foreach name $names {
            rl::phase2::swap $name $::high
        }
        rl::phase2::sync_ports
    }
    proc outcome {} {
        set found {}
        dict for {name candidate} $rl::phase2::candidates {
            set verdict [dict get $candidate verdict]
            lappend found $name [expr {$verdict eq {} ? "kept" : [dict get $verdict reason]}]
        }
        return $found
    }

    # The pick sits on the mid leaf, and clk_probe loads that leaf through its D pin
    batch {near_a far_b mid_b clk_probe near_c}
    set failure [dict create pin [get_pins far_a/D] analysis min view func/slow]
    puts "ORDER [rl::phase2::steering_order func_slow clk [list $failure]]"
    puts "PICK_LEAF [dict get [rl::load::predicted_pick func_slow clk] nets [lindex [dict get [rl::load::predicted_pick func_slow clk] tied] 0]]"
    foreach name {near_a far_b mid_b clk_probe near_c} {
        rl::phase2::swap $name $low
    }
    rl::phase2::sync_ports

    batch {near_a mid_b clk_probe}
    puts "LOST [expr {[hold_slack] < $start}]"
    lassign [rl::phase2::repair [clock seconds]] rounds undone
    puts "STEERED $rounds $undone [expr {[hold_slack] >= $start}] $rl::phase2::steering_undone $rl::phase2::fallbacks [list [outcome]]"
    puts "STEERED_MODEL [verdict {rl::load::verify_pick_model}]"
    foreach name {near_a mid_b clk_probe} {
        rl::phase2::swap $name $low
    }
    rl::phase2::sync_ports

    # A trial of a swap on the pick's leaf is judged with the budget that it moves
    set rl::phase2::candidates [dict create mid_b [dict create original $low variants [list $high] level -1 tried 0 \
        priority 1.0 consumed 1.0 delta 1.5 verdict {} slack 100]]
    set rl::phase2::batch_members {}
    set result [rl::phase2::try_group [list [list mid_b $high 1.5]]]
    puts "TRIAL [llength [dict get $result kept]] [dict get [lindex [dict get $result failed] 0 1] reason]\
        [dict get $rl::phase2::current_masters mid_b] [expr {[hold_slack] >= $start}] [verdict {rl::load::verify_pick_model}]"

    # With the round limit at zero the first failing round takes back every clocked swap
    set rl::phase2::round_limit 0
    batch {near_a mid_b clk_probe}
    lassign [rl::phase2::repair [clock seconds]] rounds undone
    puts "LIMIT $rounds [expr {[hold_slack] >= $start}] $rl::phase2::clocked_taken_back [list [outcome]]\
        [lsort -unique [lmap name {near_a mid_b clk_probe} {dict get $rl::phase2::current_masters $name}]]"
}
set repair_run [unit::openroad ports_repair $repair_script]
foreach line [split [dict get $repair_run output] \n] {
    if {[regexp {^([A-Z_]+) (.*)$} $line -> tag rest]} {
        dict set model_lines $tag $rest
    }
}
set model_run $repair_run

test ports-steering-order {the pick's own leaf comes first, then least saving per register moved, the capture leaf last} -body {
    list [model_line PICK_LEAF] [model_line ORDER]
} -result {clk_mid {mid_b clk_probe near_a near_c far_b}}

test ports-steering-repair {steering takes back the swaps on the pick's leaf and keeps near_a} -body {
    list [model_line LOST] [model_line STEERED] [model_line STEERED_MODEL]
} -result {1 {2 2 1 2 0 {near_a kept mid_b port_reference clk_probe port_reference}} {ok 1}}

test ports-round-limit-take-back {past the round limit every clocked swap is taken back and counted} -body {
    model_line LIMIT
} -result {2 1 1 {near_a port_reference mid_b port_reference clk_probe port_reference} DFFHQNx1_ASAP7_75t_L}

set model_run $first_run

test ports-steering-mends-budget-only {steering counts a port path only where the batch's start budgets pass it} -body {
    model_line AT_START
} -result {1 0}

set model_run $repair_run
test ports-trial-sees-budget {a trial that moves din's budget past its reference is refused as port_reference and undone} -body {
    model_line TRIAL
} -result {0 port_reference DFFHQNx1_ASAP7_75t_L 1 ok 1}
