# Register Vt swaps that move the port budgets' reference pick, judged by a fresh sign-off load

set logic [file join $unit::cases logic]
set folder [unit::fresh ports_pick_spec]
set resolution 0.005

# Placed and routed block
#
# Wires would make the two twin leaves differ by a few tenths of a ps, so the
# case carries parasitics without capacitance or resistance, written here for
# every net. The tool reads them as given SPEF and sign-off's sessions below
# read the same file, so both see the exact tie of the twin leaves.
set build [string map [list @LEFS@ [list [dict get [unit::config_values [file join $logic pick.cfg]] lef_files]] \
    @VERILOG@ [list [file join $logic pick.v]] @FOLDER@ [list $folder]] {
    set_thread_count 2
    foreach lef @LEFS@ {
        read_lef $lef
    }
    read_verilog @VERILOG@
    link_design pick_case
    initialize_floorplan -die_area {0 0 24 24} -core_area {2.16 2.16 21.84 21.6} -site asap7sc7p5t
    source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
    place_pins -hor_layers M4 -ver_layers M5
    global_placement -skip_io -density 0.5
    detailed_placement
    check_placement
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route
    detailed_route -droute_end_iter 10 -verbose 0
    write_db @FOLDER@/pick.odb
    write_verilog @FOLDER@/pick.v

    set handle [open @FOLDER@/pick.spef w]
    puts $handle "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"pick_case\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\""
    puts $handle "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*PORTS"
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} continue
        puts $handle "[$bterm getName] [expr {[$bterm getIoType] eq "INPUT" ? "I" : "O"}]"
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        puts $handle "\n*D_NET [$net getName] 0\n*CONN"
        set driver ""
        set loads {}
        foreach bterm [$net getBTerms] {
            puts $handle "*P [$bterm getName] [expr {[$bterm getIoType] eq "INPUT" ? "I" : "O"}]"
            if {[$bterm getIoType] eq "INPUT"} {
                set driver [$bterm getName]
            } else {
                lappend loads [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            set node [[$iterm getInst] getName]:[[$iterm getMTerm] getName]
            set input [expr {[[$iterm getMTerm] getIoType] eq "INPUT"}]
            puts $handle "*I $node [expr {$input ? "I" : "O"}]"
            if {$input} {
                lappend loads $node
            } else {
                set driver $node
            }
        }
        puts $handle "*CAP\n1 $driver 0\n*RES"
        set number 0
        foreach load $loads {
            puts $handle "[incr number] $driver $load 0"
        }
        puts $handle "*END"
    }
    close $handle
}]
set built [unit::openroad ports_pick_spec/build $build 0]
if {[dict get $built status] != 0 || ![file exists [file join $folder pick.spef]]} {
    error "the case did not build:\n[string range [dict get $built output] end-1500 end]"
}

# Configuration with absolute paths
set values [unit::config_values [file join $logic pick.cfg]]
dict set values odb [file join $folder pick.odb]
dict set values verilog [file join $folder pick.v]
dict set values noise [file join $logic pick_noise.tsv]
dict set values modes [list func [list sdc [list [file join $logic pick.sdc]]]]
set spef [file join $folder pick.spef]
dict set values spef [list slow $spef fast $spef typical $spef]
set corners {slow SS fast FF}

# The tool on the case, phase 2 and the final check only. Phase 3 extracts the
# routed wires, which the given parasitics leave out, so its verdict may fail
# and the exit code is then 1 with every output written. An internal failure
# leaves error.txt instead.
proc recover_case {name keep {sdcs {func pick.sdc}}} {
    global folder values logic
    set values_here $values
    dict set values_here keep_instances $keep
    set modes {}
    dict for {mode sdc} $sdcs {
        dict set modes $mode [list sdc [list [file join $logic $sdc]]]
    }
    dict set values_here modes $modes
    set config [unit::write_config [file join $folder $name.cfg] $values_here]
    set out [file join $folder $name]
    set result [unit::recover -config $config -out $out -rounds 0 -phases {2 3} -threads 2 -keep_work]
    unit::spit [file join $folder $name.log] [dict get $result output]
    if {[file exists [file join $out error.txt]] || [dict get $result status] ni {0 1}
        || ![file exists [file join $out summary.txt]]} {
        error "the tool stopped on $name (exit [dict get $result status]):\n[string range [dict get $result output] end-1500 end]"
    }
    set rows {}
    foreach row [lindex [unit::read_tsv [file join $out candidates.tsv]] 1] {
        if {[dict get $row move] eq "vt" || [dict get $row move] eq "none"} {
            dict set rows [dict get $row instance] $row
        }
    }
    return [dict create out $out rows $rows changes [unit::slurp [file join $out changes.tcl]]]
}

# A fresh session at one corner, loaded as sign-off's timing loads a block:
# Liberty, the database and its parasitics, the helper, the tree taken as
# built, the SDC, propagated clocks and on-chip variation. Swaps are made
# before the SDC is read. Returns each clock's pick, the masters of the
# registers, and the slack of every constrained endpoint.
proc fresh_load {database corner {swaps {}} {sdc pick.sdc}} {
    global logic spef
    set libraries [dict get [signoff_liberty] $corner]
    set script "suppress_message STA 1212\n"
    foreach path $libraries {
        append script [list read_liberty $path] \n
    }
    append script [list read_db $database] \n [list read_spef $spef] \n
    foreach {name master} $swaps {
        append script "replace_cell \[get_cells [list $name]\] $master\n"
    }
    append script [list source /opt/signoff/sdc.tcl] \n
    append script [list set sdc [file join $logic $sdc]] \n [list set spef $spef] \n
    append script {
        set ::clock_tree_built 1
        read_sdc $sdc
        foreach clock [all_clocks] { set_propagated_clock $clock }
        sta::set_analysis_type_cmd on_chip_variation
        sta::set_recovery_removal_checks_enabled 1
        sta::set_gated_clk_checks_enabled 1
        read_spef $spef
        foreach key [array names ::clock_arrival::chosen] {
            puts "PICK [lindex [split $key ,] 0] [lindex [split $key ,] 1]"
        }
        foreach inst [get_cells *] {
            puts "MASTER [get_full_name $inst] [get_property $inst ref_name]"
        }
        set endpoints [concat [all_registers -data_pins] [all_outputs]]
        foreach endpoint $endpoints {
            foreach side {max min} {
                set ends [find_timing_paths -to $endpoint -path_delay $side]
                if {[llength $ends] == 0} continue
                puts "SLACK [get_full_name $endpoint] $side [format %.6f [expr {[[lindex $ends 0] slack] * 1e12}]]"
            }
        }
        puts "LOADED"
    }
    set name ports_pick_spec/fresh_[file tail [file dirname $database]]_$corner
    set result [unit::openroad $name $script 0]
    set fresh [dict create pick {} master {} slack {}]
    set loaded 0
    foreach line [split [dict get $result output] \n] {
        if {[regexp {^PICK (\S+) (\S+)$} $line -> clock pin]} {
            dict set fresh pick $clock $pin
        } elseif {[regexp {^MASTER (\S+) (\S+)$} $line -> inst master]} {
            dict set fresh master $inst $master
        } elseif {[regexp {^SLACK (\S+) (\S+) (\S+)$} $line -> endpoint side slack]} {
            dict set fresh slack $side $endpoint $slack
        } elseif {$line eq "LOADED"} {
            set loaded 1
        }
    }
    if {[dict get $result status] != 0 || !$loaded || [dict size [dict get $fresh pick]] == 0} {
        error "the fresh load of $database at $corner failed:\n[string range [dict get $result output] end-1500 end]"
    }
    return $fresh
}

# Liberty files of each sign-off corner, as the case's configuration lists them
proc signoff_liberty {} {
    global values corners
    set found {}
    dict for {corner signoff} $corners {
        dict set found $signoff [dict get $values corners $corner liberty]
    }
    return $found
}

# Reference slack of the acceptance rule, with no reroute round: min(s0, F)
proc reference_slacks {start view} {
    global logic values
    lassign [unit::read_tsv [file join $logic pick_noise.tsv]] header rows
    set references {}
    foreach side {max min} {
        set noise {}
        foreach row $rows {
            if {[dict get $row view] eq $view && [dict get $row analysis] eq $side} {
                set noise [dict get $row endpoint_shift_ps]
            }
        }
        if {$noise eq {}} {
            error "the noise file has no row for $view $side"
        }
        set worst [tcl::mathfunc::min {*}[dict values [dict get $start slack $side]]]
        set floor [expr {max($worst, 0) + $noise + [dict get $values estimate_error $side]}]
        dict for {endpoint slack} [dict get $start slack $side] {
            dict set references $side $endpoint [expr {min($slack, $floor)}]
        }
    }
    return $references
}

# Every endpoint of a result against its fresh start: one that met still
# meets, and none falls below its reference slack
proc judge {start result view} {
    global resolution
    set problems {}
    set references [reference_slacks $start $view]
    foreach side {max min} {
        dict for {endpoint before} [dict get $start slack $side] {
            if {![dict exists $result slack $side $endpoint]} {
                lappend problems "$view $side $endpoint has no slack in the result"
                continue
            }
            set after [dict get $result slack $side $endpoint]
            if {$before >= 0 && $after < 0} {
                lappend problems "$view $side $endpoint met at [format %.4f $before] and fails at [format %.4f $after]"
            } elseif {$after < [dict get $references $side $endpoint] - $resolution} {
                lappend problems "$view $side $endpoint fell from [format %.4f $before] to [format %.4f $after]"
            }
        }
    }
    return $problems
}

proc verdict {rows name} {
    if {![dict exists $rows $name]} {
        return "no row"
    }
    set row [dict get $rows $name]
    return "[dict get $row move] [dict get $row outcome] [dict get $row reason]"
}

set rvt DFFHQNx1_ASAP7_75t_R
set start_load [dict create]
foreach {corner signoff} $corners {
    dict set start_load func/$corner [fresh_load [file join $folder pick.odb] $signoff]
}

# The case: an exact tie between the twin leaves, broken by pin name, which
# one swap on twin_b decides for twin_b at the cost of din_a's hold slack. A
# register swap does it, and so does a swap of the data cell on twin_b's clock
# net. Swaps on the early leaves move the mean but not the pick.
test ports_pick_spec-case {sign-off's pick on the case, and what a twin_b or an early swap does to it} -body {
    set problems {}
    foreach {corner signoff} $corners {
        set start [dict get $start_load func/$corner]
        set twin [fresh_load [file join $folder pick.odb] $signoff [list twin_b_1 $rvt]]
        set tap [fresh_load [file join $folder pick.odb] $signoff [list twin_b_tap BUFx2_ASAP7_75t_R]]
        if {![string match twin_b_* [dict get $tap pick clk_a]]} {
            lappend problems "$corner pick after a swap of twin_b_tap [dict get $tap pick clk_a]"
        }
        set early [fresh_load [file join $folder pick.odb] $signoff \
            [concat {*}[lmap name {early_0 early_3 early_4 early_7} {list $name $rvt}]]]
        if {[dict get $start pick clk_a] ne "twin_a_0/CLK"} {
            lappend problems "$corner start pick [dict get $start pick clk_a]"
        }
        if {![string match twin_b_* [dict get $twin pick clk_a]]} {
            lappend problems "$corner pick after a twin_b swap [dict get $twin pick clk_a]"
        }
        set loss [expr {[dict get $start slack min capture/D] - [dict get $twin slack min capture/D]}]
        if {$loss < 0.02} {
            lappend problems "$corner din_a hold lost only [format %.4f $loss] ps to a twin_b swap"
        }
        if {[dict get $early pick clk_a] ne "twin_a_0/CLK"} {
            lappend problems "$corner pick after early swaps [dict get $early pick clk_a]"
        }
        foreach side {max min} {
            if {[dict get $early slack $side capture/D] != [dict get $start slack $side capture/D]} {
                lappend problems "$corner din_a $side slack moved with early swaps"
            }
        }
        set worst [tcl::mathfunc::min {*}[dict values [dict get $start slack min]]]
        if {[dict get $start slack min capture/D] != $worst} {
            lappend problems "$corner din_a is not the worst hold endpoint"
        }
    }
    set problems
} -result {}

# Run with the late leaf kept, so that neither din_a's capture clock nor
# dout_a's launch clock moves and a twin_b swap only costs the clk_a ports
set steer [recover_case steer {late_*}]
set steer_load [dict create]
foreach {corner signoff} $corners {
    dict set steer_load func/$corner [fresh_load [file join [dict get $steer out] final.odb] $signoff]
}

# The start's own slack table holds the acceptance rule's s0, so its port
# paths must carry the budgets of sign-off's pick, at two decimals. Sign-off
# takes the reference arrival when it times, so an SDC that sets the input
# transition of its clock ports after the budgets must give the same slacks.
proc start_budget_problems {run sdc} {
    global folder corners resolution
    lassign [unit::read_tsv [file join [dict get $run out] work start slacks.tsv]] header rows
    set fresh {}
    foreach {corner signoff} $corners {
        dict set fresh func/$corner [fresh_load [file join $folder pick.odb] $signoff {} $sdc]
    }
    set problems {}
    set compared 0
    foreach row $rows {
        set endpoint [dict get $row endpoint]
        if {$endpoint ni {capture/D dout_a}} continue
        incr compared
        set expected [dict get $fresh [dict get $row view] slack [dict get $row analysis] $endpoint]
        if {abs($expected - [dict get $row slack_ps]) > 0.005 + $resolution} {
            lappend problems "[dict get $row view] [dict get $row analysis] $endpoint [dict get $row slack_ps], fresh [format %.4f $expected]"
        }
    }
    if {$compared != 8} {
        lappend problems "the start's slack table has $compared rows of din_a and dout_a, not 8"
    }
    return $problems
}

test ports_pick_spec-start-budgets {the start's slacks of the clk_a port paths equal a fresh load's} -body {
    start_budget_problems $steer pick.sdc
} -result {}

set late [recover_case late {late_*} {func pick_late.sdc}]

test ports_pick_spec-start-budgets-late {with the clock ports' transition set after the budgets, the start's port slacks still equal a fresh load's} -body {
    start_budget_problems $late pick_late.sdc
} -result {}

test ports_pick_spec-met-still-meet {with the fresh load's own pick, every endpoint keeps its reference slack} -body {
    set problems {}
    foreach view [dict keys $start_load] {
        lappend problems {*}[judge [dict get $start_load $view] [dict get $steer_load $view] $view]
    }
    set problems
} -result {}

test ports_pick_spec-harmless-kept {register swaps that move no budget are kept} -body {
    lmap name {early_0 early_1 early_2 early_3 early_4 early_5 early_6 early_7} {
        list $name [verdict [dict get $steer rows] $name]
    }
} -result {{early_0 {vt kept applied}} {early_1 {vt kept applied}} {early_2 {vt kept applied}} {early_3 {vt kept applied}} {early_4 {vt kept applied}} {early_5 {vt kept applied}} {early_6 {vt kept applied}} {early_7 {vt kept applied}}}

test ports_pick_spec-other-clock-kept {clk_b's register swaps stay while clk_a's pick is repaired} -body {
    lmap name {side_0 side_1} {
        list $name [verdict [dict get $steer rows] $name]
    }
} -result {{side_0 {vt kept applied}} {side_1 {vt kept applied}}}

test ports_pick_spec-pick-swaps-taken-back {every twin_b swap is taken back as port_reference, and no other swap is} -body {
    set problems {}
    dict for {name row} [dict get $steer rows] {
        set taken [expr {[dict get $row outcome] eq "rejected" && [dict get $row reason] eq "port_reference"}]
        if {[string match twin_b_* $name] != $taken} {
            lappend problems "$name: [verdict [dict get $steer rows] $name]"
        }
    }
    foreach name {twin_b_0 twin_b_1 twin_b_2 twin_b_3 twin_b_tap} {
        if {![dict exists $steer rows $name]} {
            lappend problems "$name has no vt row"
        }
    }
    set problems
} -result {}

test ports_pick_spec-taken-back-reverted {a swap reported as taken back is absent from the change list and the result} -body {
    set problems {}
    set masters [dict get $steer_load func/slow master]
    set changed [lmap line [split [dict get $steer changes] \n] {
        expr {[lindex $line 0] eq "replace_master" ? [lindex $line 1] : [continue]}
    }]
    dict for {name row} [dict get $steer rows] {
        set listed [expr {$name in $changed}]
        set kept [expr {[dict get $row outcome] eq "kept"}]
        if {$listed != $kept} {
            lappend problems "$name is [dict get $row outcome] but [expr {$listed ? "" : "not "}]in changes.tcl"
        }
        set now [dict get $masters $name]
        set expected [expr {$kept ? [dict get $row target] : [dict get $row master]}]
        if {$now ne $expected} {
            lappend problems "$name is $now in the result, not $expected"
        }
    }
    set kept [llength [lmap row [dict values [dict get $steer rows]] {
        expr {[dict get $row outcome] eq "kept" ? 1 : [continue]}
    }]]
    if {![regexp -line {^moves vt (\d+) } [unit::slurp [file join [dict get $steer out] summary.txt]] -> counted]} {
        lappend problems "summary.txt has no moves line"
    } elseif {$counted != $kept} {
        lappend problems "summary.txt counts $counted vt moves, candidates.tsv keeps $kept"
    }
    set problems
} -result {}

test ports_pick_spec-capture-swap-refused {din_a's capture register, whose own swap costs din_a hold, is not kept} -body {
    verdict [dict get $steer rows] capture
} -result {vt rejected timing}

# The twin leaves tie exactly, and sign-off takes the name-first pin, which
# sits on twin_a although twin_b comes first in the netlist
test ports_pick_spec-exact-tie {the tool takes the same twin as sign-off for the reference leaf} -body {
    lmap name {twin_a_0 twin_a_1 twin_a_2 twin_a_3 twin_a_tap twin_b_0 twin_b_tap} {
        set row [dict get [dict get $steer rows] $name]
        list $name [dict get $row move] [expr {[dict get $row move] eq "none" ? [dict get $row reason] : "-"}]
    }
} -result {{twin_a_0 none port_reference} {twin_a_1 none port_reference} {twin_a_2 none port_reference} {twin_a_3 none port_reference} {twin_a_tap none port_reference} {twin_b_0 vt -} {twin_b_tap vt -}}

# Run with every swap allowed. Swaps on din_a's capture leaf bring its clock
# early, which gives din_a hold slack, so repair must not take them back for
# a budget that moved.
set open [recover_case open {}]
set open_load [dict create]
foreach {corner signoff} $corners {
    dict set open_load func/$corner [fresh_load [file join [dict get $open out] final.odb] $signoff]
}

test ports_pick_spec-open-met-still-meet {with capture leaf swaps allowed, every endpoint keeps its reference slack} -body {
    set problems {}
    foreach view [dict keys $start_load] {
        lappend problems {*}[judge [dict get $start_load $view] [dict get $open_load $view] $view]
    }
    set problems
} -result {}

test ports_pick_spec-capture-leaf-kept {swaps on din_a's capture leaf and on clk_b stay} -body {
    lmap name {late_1 late_2 late_3 late_4 side_0 side_1} {
        list $name [verdict [dict get $open rows] $name]
    }
} -result {{late_1 {vt kept applied}} {late_2 {vt kept applied}} {late_3 {vt kept applied}} {late_4 {vt kept applied}} {side_0 {vt kept applied}} {side_1 {vt kept applied}}}

# A second mode in which one clock reaches both domains and every port counts
# from its pick. Repair in func must leave bringup's budgets passing too.
test ports_pick_spec-two-modes {with a mode whose clock reaches both domains, every endpoint of both modes keeps its reference slack} -body {
    set both [recover_case both {late_*} {func pick.sdc bringup pick_bringup.sdc}]
    set problems {}
    foreach {mode sdc} {func pick.sdc bringup pick_bringup.sdc} {
        foreach {corner signoff} $corners {
            set start [fresh_load [file join $folder pick.odb] $signoff {} $sdc]
            set result [fresh_load [file join [dict get $both out] final.odb] $signoff {} $sdc]
            lappend problems {*}[judge $start $result $mode/$corner]
        }
    }
    set problems
} -result {}

# The same with a clock mux, as a block with a bringup mode has it: clk_a
# reaches both domains through the mux while sel is high
test ports_pick_spec-two-modes-mux {with a mode in which the mux passes clk_a to both domains, every endpoint of both modes keeps its reference slack} -body {
    set both [recover_case mux {late_*} {func pick.sdc bringup pick_mux.sdc}]
    set problems {}
    foreach {mode sdc} {func pick.sdc bringup pick_mux.sdc} {
        foreach {corner signoff} $corners {
            set start [fresh_load [file join $folder pick.odb] $signoff {} $sdc]
            set result [fresh_load [file join [dict get $both out] final.odb] $signoff {} $sdc]
            lappend problems {*}[judge $start $result $mode/$corner]
        }
    }
    set problems
} -result {}

# The same again with clk_b defined in bringup too, although the mux passes
# it nowhere, so that both modes name the same clocks
test ports_pick_spec-two-modes-named {with both clocks named in bringup, every endpoint of both modes keeps its reference slack} -body {
    set both [recover_case named {late_*} {func pick.sdc bringup pick_mux_named.sdc}]
    set problems {}
    foreach {mode sdc} {func pick.sdc bringup pick_mux_named.sdc} {
        foreach {corner signoff} $corners {
            set start [fresh_load [file join $folder pick.odb] $signoff {} $sdc]
            set result [fresh_load [file join [dict get $both out] final.odb] $signoff {} $sdc]
            lappend problems {*}[judge $start $result $mode/$corner]
        }
    }
    set problems
} -result {}
