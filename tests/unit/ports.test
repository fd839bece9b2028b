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
