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
foreach {name root_name} $::router_sram_clocks {
    if {![dict exists $leaves $root_name]} { dict set leaves $root_name [leaf_buffers [$block findNet $root_name]] }
}

set count 0
foreach {name root_name} $::router_sram_clocks {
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
global_connect
detailed_placement
estimate_parasitics -placement

# Constraints on the built tree
# Port budgets count from the registers' mean clock arrival, so both modes are read again now.
# read_sdc -mode fills the command scene's mode whatever -mode says, so each read is preceded
# by a scene of its mode. The bringup constraints are written out for the later stages.
set ::clock_tree_built 1
sta::set_cmd_scene [sta::find_scene func_slow]
read_sdc -mode func $::env(ROUTER_FUNC_SDC)
# The sign-off helper keeps one table of referenced port delays for the session, though each
# mode has its own constraints, so it is cleared before the second mode's SDC.
sta::set_cmd_scene [sta::find_scene bringup_slow]
set ::clock_arrival::referenced {}
read_sdc -mode bringup $::env(ROUTER_BRINGUP_SDC)
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts_bringup.sdc
sta::set_cmd_scene [sta::find_scene func_slow]

# Timing repair in both modes
repair_timing_helper
detailed_placement
check_placement -verbose
