# SRAMs on the register tree
# Each SRAM gets a clock buffer of its own, driven from the branch that feeds the register
# leaf buffer nearest to its clock pin, so the SRAM is clocked at the same depth as the
# registers around it.
set block [ord::get_db_block]

proc leaf_buffers {root} {
    set leaves {}
    set waiting [list $root]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        set registers 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set instance [$load getInst]
            if {[string match BUF* [[$instance getMaster] getName]]} {
                foreach pin [$instance getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend waiting [$pin getNet] }
                }
            } elseif {[[$load getMTerm] getSigType] eq "CLOCK"} {
                incr registers
            }
        }
        if {$registers} { lappend leaves [[$net getFirstOutput] getInst] }
    }
    return $leaves
}

# The leaves are listed before any SRAM buffer exists, since a new buffer would count as a
# leaf and the next SRAM could hang on a branch from the far side of the die.
set leaves [dict create]
foreach {name root_name} $::scratchpad_sram_clocks {
    if {![dict exists $leaves $root_name]} { dict set leaves $root_name [leaf_buffers [$block findNet $root_name]] }
}

set count 0
foreach {name root_name} $::scratchpad_sram_clocks {
    set sram [$block findInst $name]
    set clock_pin [$sram findITerm clk]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set nearest ""
    foreach leaf [dict get $leaves $root_name] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} { set nearest $leaf; set best $distance }
    }
    if {$nearest eq ""} { error "no register leaf buffer on $root_name for $name" }
    set branch [[$nearest findITerm A] getNet]

    set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_ram_$count]
    set net [odb::dbNet_create $block clknet_ram_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net

    # beside the pin edge, on the logic side
    set width [[$buffer getMaster] getWidth]
    set offset [$block micronsToDbu 1.0]
    if {$pin_x > [[$sram getBBox] xMin] + [[$sram getBBox] getDX] / 2} {
        $buffer setLocation [expr {$pin_x + $offset}] $pin_y
    } else {
        $buffer setLocation [expr {$pin_x - $offset - $width}] $pin_y
    }
    $buffer setPlacementStatus PLACED
    puts "$name: clock from [$branch getName] by clkbuf_ram_$count, beside [$nearest getName]"
    incr count
}

# host_clk port buffer on the host clock's tree
# Hung on the branch that feeds the leaf buffer nearest to it, so that the clock at the port
# has about the host registers' latency, and the host port's budgets, which count from that
# port, see little skew.
lassign $::scratchpad_port_buffer name root_name
set buffer [$block findInst $name]
lassign [$buffer getLocation] buffer_x buffer_y
set nearest ""
foreach leaf [leaf_buffers [$block findNet $root_name]] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$nearest eq "" || $distance < $best} { set nearest $leaf; set best $distance }
}
if {$nearest eq ""} { error "no register leaf buffer on $root_name for $name" }
[$buffer findITerm A] connect [[$nearest findITerm A] getNet]
puts "$name: host_clk from [[[$nearest findITerm A] getNet] getName], beside [$nearest getName]"

global_connect
detailed_placement
estimate_parasitics -placement

# Host clock at the bank registers' depth
# The tree builder hangs the divider and the clock mux's clk input on the clk tree like any
# register, and clk_div2 then adds the divider's clock-to-output arc, the mux and a tree of
# its own, so the host registers would be clocked far behind the bank side. That costs hold
# buffers on every path from the bank side into the host side, setup on every path back, and
# the host port's registers break the port skew limit in test mode. The divider's clock pin
# and the mux's clk input are moved up the clk tree, each to the net whose clock arrival
# puts the host registers nearest the bank registers' mean arrival at the slow corner.
# Arrivals come from the sign-off helper, which propagates the stage's func clocks once the
# tree is marked as built.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
sta::set_cmd_scene [sta::find_scene func_slow]
set mux [$block findInst u_clocks.u_clk_mux]
set divider_clock [[[[[$mux findITerm A1] getNet] getFirstOutput] getInst] findITerm CLK]
set mux_clock [$mux findITerm B1]

proc arrival {name clock} {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    return [dict get [::clock_arrival::at_vertex $vertex rise] $clock func_slow]
}
proc mean_arrival {clock} {
    return [dict get [lindex [::clock_arrival::measure $clock] 2] func_slow]
}
proc pin_name {pin} {
    return [[$pin getInst] getName]/[[$pin getMTerm] getName]
}

set bank_mean [mean_arrival clk]
set host_mean [mean_arrival clk_div2]

# Every net of the clk tree, with the clock's arrival at its driver
set ::scratchpad_clock_tree {}
set waiting [list [[$block findBTerm clk] getNet]]
while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    set driver [$net getFirstOutput]
    set at [expr {$driver eq "NULL" ? 0.0 : [arrival [pin_name $driver] clk]}]
    lappend ::scratchpad_clock_tree [list $net $at]
    foreach load [$net getITerms] {
        set instance [$load getInst]
        if {![$load isInputSignal] || ![string match BUF* [[$instance getMaster] getName]]} continue
        foreach pin [$instance getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend waiting [$pin getNet] }
        }
    }
}

proc hang {pin target} {
    set best ""
    foreach entry $::scratchpad_clock_tree {
        lassign $entry net at
        if {$best eq "" || abs($at - $target) < $error} { set best [list $net $at]; set error [expr {abs($at - $target)}] }
    }
    $pin disconnect
    $pin connect [lindex $best 0]
    estimate_parasitics -placement
    return [list [[lindex $best 0] getName] [expr {[lindex $best 1] * 1e12}]]
}

set divider_at [arrival [pin_name $divider_clock] clk]
puts [format "Host registers at %.1f ps, bank registers at %.1f ps" [expr {$host_mean * 1e12}] [expr {$bank_mean * 1e12}]]
lassign [hang $divider_clock [expr {$divider_at - ($host_mean - $bank_mean)}]] net at
puts [format "Divider clocked from %s (%.1f ps): host registers at %.1f ps" $net $at [expr {[mean_arrival clk_div2] * 1e12}]]

# In test mode the mux's clk input takes the place of the divider, so it hangs where the
# divided clock reaches the mux output, short of the mux's own arc.
set output_at [arrival [$mux getName]/Y clk_div2]
lassign [hang $mux_clock $output_at] net at
puts [format "Clock mux's clk input from %s (%.1f ps), divided clock at the mux output at %.1f ps" $net $at [expr {$output_at * 1e12}]]

# Constraints on the built tree
# Port budgets count from the registers' mean clock arrival, so both modes are read again now.
# read_sdc -mode fills the command scene's mode whatever -mode says, so each read is preceded
# by a scene of its mode. The test constraints are written out for the later stages.
set ::clock_tree_built 1
sta::set_cmd_scene [sta::find_scene func_slow]
read_sdc -mode func $::env(SCRATCHPAD_FUNC_SDC)
# The sign-off helper keeps one table of referenced port delays for the session, though each
# mode has its own constraints, so it is cleared before the second mode's SDC.
sta::set_cmd_scene [sta::find_scene test_slow]
set ::clock_arrival::referenced {}
# The helper also looks up the clocks of the func scenes' arrivals in the command scene's
# mode, and the test mode has no clk_div2. While the test constraints are read, a clock that
# the test mode lacks is found in the func mode.
rename ::sta::find_clock ::scratchpad_find_clock
proc ::sta::find_clock {name} {
    set clock [::scratchpad_find_clock $name]
    if {$clock eq "NULL"} {
        set scene [sta::cmd_scene]
        sta::set_cmd_scene [sta::find_scene func_slow]
        set clock [::scratchpad_find_clock $name]
        sta::set_cmd_scene $scene
    }
    return $clock
}
read_sdc -mode test $::env(SCRATCHPAD_TEST_SDC)
rename ::sta::find_clock {}
rename ::scratchpad_find_clock ::sta::find_clock
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts_test.sdc
sta::set_cmd_scene [sta::find_scene func_slow]

# Timing repair in both modes
repair_timing_helper
detailed_placement
check_placement -verbose
