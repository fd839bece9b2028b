# Reach and blame of a rerouted batch beyond its own nets, on the small block

unit::load_tool
set values [unit::need_small_block]
read_db [dict get $values odb]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set folder [unit::fresh reach]

proc report {name markers} {
    variable folder
    set text ""
    foreach marker $markers {
        lassign $marker type box layer sources
        lassign $box x1 y1 x2 y2
        append text "violation type: $type\n\tsrcs: [lmap net $sources {string cat net: $net}]\n"
        append text [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer %s\n" $x1 $y1 $x2 $y2 $layer]
    }
    return [unit::spit [file join $folder $name.rpt] $text]
}

proc placed {args} {
    variable dbu
    set moves {}
    foreach {index x nets} $args {
        dict set moves $index [dict create move {replace_master cell A B} x [expr {$x * $dbu}] y 0 nets $nets]
    }
    return $moves
}

# E1: markers are matched by rule, layer and box, not counted
set kept_report [report kept {
    {{Metal Spacing} {12.9470 3.9600 12.9550 3.9780} M2 {clk_leaf}}
    {{Metal Spacing} {16.0790 39.8700 16.0870 39.8880} M2 {n1}}
    {{Short} {20.4710 39.8700 20.4790 39.8880} M3 {n2 n3}}
}]
set swapped_report [report swapped {
    {{Metal Spacing} {12.9470 3.9600 12.9550 3.9780} M2 {clk_leaf}}
    {{Short} {20.4710 39.8700 20.4790 39.8880} M3 {n2 n3}}
    {{Metal Spacing} {31.9320 4.3790 31.9500 4.3870} M3 {n4}}
}]

test reach-e1-swapped-marker {equal counts with one marker swapped still give a new marker} -body {
    list [rl::eco::count_markers $kept_report] [rl::eco::count_markers $swapped_report] \
        [rl::eco::new_markers $swapped_report $kept_report]
} -result {3 3 {{{Metal Spacing} 31.9320 4.3790 31.9500 4.3870 M3 n4}}}

test reach-e1-same-markers {the kept report against itself gives no new marker} -body {
    rl::eco::new_markers $kept_report $kept_report
} -result {}

test reach-e1-layer-counts {a marker on another layer at the same box is new} -body {
    set moved [report moved_layer {
        {{Metal Spacing} {12.9470 3.9600 12.9550 3.9780} M3 {clk_leaf}}
    }]
    llength [rl::eco::new_markers $moved $kept_report]
} -result 1

# E6: the nets that a marker names come first, distance only without them
test reach-e6-blame-by-source {a marker naming move 1's net 20 um away blames move 1, not move 2 beside it} -body {
    set moves [placed 1 10 {net_far} 2 30 {other}]
    rl::reach::marker_blame $moves {{{Metal Spacing} 30.5 -0.5 31.0 0.5 M2 {net_far}}}
} -result {1 drc}

test reach-e6-distance-fallback {a marker naming no move's net blames the move within 5 um} -body {
    set moves [placed 1 10 {net_far} 2 30 {other}]
    rl::reach::marker_blame $moves {{{Metal Spacing} 30.5 -0.5 31.0 0.5 M2 {unrelated}}}
} -result {2 drc}

# E2: a flop of the small block and the nets on its clock and data pins
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set clock_pin [$inst findITerm CLK]
    set data_pin [$inst findITerm D]
    if {$clock_pin ne "NULL" && $data_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [$data_pin getNet] ne "NULL"} {
        set flop $inst
        break
    }
}
set clock_net [$clock_pin getNet]
set untouched {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        dict set untouched [string map {\\ {}} [[$iterm getInst] getName]] clock_network
    }
}
set clock_nets [rl::reach::clock_nets $untouched]
lassign [$flop getLocation] flop_x flop_y
set applied [dict create \
    0 [dict create move {} x [expr {$flop_x + $dbu}] y $flop_y nets {}] \
    1 [dict create move {} x [expr {$flop_x + 40 * $dbu}] y $flop_y nets {}]]
set flop_name [string map {\\ {}} [$flop getName]]

test reach-e2-clock-pin {a pin access stop on a clock pin fails the batch and blames the nearest move} -body {
    set failures [rl::eco::access_failures "\[ERROR DRT-1231\] Pin $flop_name/CLK does not have access point"]
    set plan [rl::eco::retry_plan $failures $applied $clock_nets]
    list [dict exists $clock_nets [string map {\\ {}} [$clock_net getName]]] [dict get $plan nets] \
        [dict get $plan blamed] [llength [dict get $plan clocks]]
} -result {1 {} {0 backed_out} 1}

test reach-e2-data-pin {a retry net off the clock network is given to the nearest move} -body {
    set failures [rl::eco::access_failures "\[ERROR DRT-1231\] Pin $flop_name/D does not have access point"]
    set plan [rl::eco::retry_plan $failures $applied $clock_nets]
    set net [[$data_pin getNet] getName]
    list [expr {[dict get $plan nets] eq [list $net]}] [expr {[dict get $plan owners] eq [list 0 [list $net]]}] \
        [dict get $plan blamed] [dict get $plan clocks]
} -result {1 1 {} {}}

# E4: pin access and pass times from the router's log
test reach-e4-router-times {pin access and each pass are read from the router's log lines} -body {
    rl::eco::router_times {
[INFO DRT-0166] Complete pin access.
[INFO DRT-0267] cpu time = 00:02:24, elapsed time = 00:01:12, memory = 372.62 (MB), peak = 372.37 (MB)
[INFO DRT-0195] Start 0th optimization iteration.
    Completing 100% with 72 violations.
    elapsed time = 00:02:17, memory = 1989.80 (MB).
[INFO DRT-0199]   Number of violations = 93.
[INFO DRT-0267] cpu time = 00:04:29, elapsed time = 00:02:17, memory = 1989.86 (MB), peak = 2439.96 (MB)
[INFO DRT-0195] Start 1st optimization iteration.
[INFO DRT-0199]   Number of violations = 17.
[INFO DRT-0267] cpu time = 00:04:30, elapsed time = 01:00:05, memory = 2019.73 (MB), peak = 2471.18 (MB)
}
} -result {pin_access 72 passes {{0 137 93} {1 3605 17}}}

# E5: the wire comparison sees patches, extensions and rules
set layer [[ord::get_db_tech] findLayer M3]
set probe [odb::dbNet_create $block reach_probe]
set encoder [odb::dbWireEncoder]
proc probe_wire {extension rectangle} {
    variable probe
    variable encoder
    variable layer
    if {[$probe getWire] ne "NULL"} {
        odb::dbWire_destroy [$probe getWire]
    }
    $encoder begin [odb::dbWire_create $probe]
    $encoder newPath $layer ROUTED
    if {$extension eq ""} {
        $encoder addPoint 1000 2000
    } else {
        $encoder addPoint 1000 2000 $extension
    }
    $encoder addPoint 1000 3000
    $encoder addRect {*}$rectangle
    $encoder end
    return [rl::eco::wire_shapes $probe]
}

test reach-e5-patch-only {a patch that grew changes the wire} -body {
    set before [probe_wire "" {-10 -10 10 20}]
    set after [probe_wire "" {-10 -10 10 30}]
    list [expr {[lindex $before 0] eq [lindex $after 0]}] [expr {$before eq $after}]
} -result {1 0}

test reach-e5-extension {a changed end extension changes the wire} -body {
    expr {[probe_wire 15 {-10 -10 10 20}] eq [probe_wire 20 {-10 -10 10 20}]}
} -result 0

test reach-e5-rule {a net that gains a non-default rule has changed} -body {
    set before [probe_wire "" {-10 -10 10 20}]
    set rule [lindex [$block getNonDefaultRules] 0]
    $probe setNonDefaultRule $rule
    set after [rl::eco::wire_shapes $probe]
    list [expr {$rule ne ""}] [expr {$before eq $after}]
} -result {1 0}

test reach-e5-same-wire {the same wire built twice compares equal} -body {
    expr {[probe_wire 15 {-10 -10 10 20}] eq [probe_wire 15 {-10 -10 10 20}]}
} -result 1

test reach-e5-missing-net {a net that is gone counts only if the batch removed it} -body {
    list [rl::eco::changed_nets {ghost_net {}}] [rl::eco::changed_nets {ghost_net {}} {ghost_net}]
} -result {{{} ghost_net} {{} {}}}

# A routed two-pin signal net of the block
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] == 2
        && ![string match *\\\\* [$net getName]]} {
        set routed $net
        break
    }
}

test reach-e5-unrouted {a rerouted net with two pins and no wire is reported} -body {
    set name [$routed getName]
    set before [rl::eco::unrouted_nets [list $name]]
    odb::dbWire_destroy [$routed getWire]
    list $before [rl::eco::unrouted_nets [list $name]]
} -result [list {} [list [$routed getName]]]

# E3: coupling victims between two extractions. The names are three signal
# nets of the block, so that the nodes resolve in the database.
set names {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$net getSigType] eq "SIGNAL" && ![string match *\\\\* [$net getName]] && [llength $names] < 3} {
        lappend names [$net getName]
    }
}
lassign $names rerouted near far
proc spef {name near_pf far_pf} {
    variable folder
    lassign $::names rerouted near far
    set text "*SPEF \"ieee 1481-1999\"\n*C_UNIT 1 PF\n\n*NAME_MAP\n*1 $rerouted\n*2 $near\n*3 $far\n\n"
    append text "*D_NET *1 0.001\n*CONN\n*CAP\n1 *1:1 2e-05\n2 *1:1 *2:4 $near_pf\n3 *1:2 *3:7 $far_pf\n*RES\n1 *1:1 *1:2 1.0\n*END\n\n"
    append text "*D_NET *2 0.001\n*CONN\n*CAP\n1 *2:4 *1:1 $near_pf\n*END\n"
    return [unit::spit [file join $folder $name.spef] $text]
}

test reach-e3-coupling-victim {a neighbour whose coupling moved by 0.035 fF joins the reach, one at 0.015 fF does not} -body {
    set kept [spef kept 1.0e-05 1.0e-05]
    set new [spef new 4.5e-05 2.5e-05]
    set moves [dict create 4 [dict create move {replace_master cell A B} x 0 y 0 nets [list $rerouted]]]
    list [expr {[rl::reach::coupling_victims $moves $kept $new] eq [list 4 [list $near]]}] \
        [rl::reach::coupling_victims $moves $kept $kept]
} -result {1 {}}

test reach-e3-coupling-values {coupling is summed per neighbour and given in fF} -body {
    set values [dict get [rl::reach::coupling [spef new 4.5e-05 2.5e-05] [list $rerouted]] $rerouted]
    lmap name [list $near $far] {format %.3f [dict get $values $name]}
} -result {0.045 0.025}
