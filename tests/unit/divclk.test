# The divided-clock case: the generated clock's network, its synchronizer rule, register drives and
# the pick model of its port budgets

set values [unit::divclk_values]
set case [file join $unit::root tests cases divclk]
set folder [unit::fresh divclk]

# A tool run with its work folder kept. A phase 3 verdict may fail with every output written (exit 1).
proc tool_run {name values args} {
    global folder
    set config [unit::write_config [file join $folder $name.cfg] $values]
    set out [file join $folder $name]
    set result [unit::recover -config $config -out $out -threads 2 -keep_work {*}$args]
    unit::spit [file join $folder $name.log] [dict get $result output]
    if {[file exists [file join $out error.txt]] || [dict get $result status] ni {0 1}
        || ![file exists [file join $out candidates.tsv]]} {
        error "the tool stopped on $name (exit [dict get $result status]):\n[string range [dict get $result output] end-1500 end]"
    }
    return [dict create out $out rows [lindex [unit::read_tsv [file join $out candidates.tsv]] 1]]
}

# A run that stopped fails each test that reads it, with the run's own message
proc tool_run_or_error {name values args} {
    if {[catch {tool_run $name $values {*}$args} run]} {
        return [dict create error $run]
    }
    return $run
}

proc rows_of {run} {
    if {[dict exists $run error]} {
        error [dict get $run error]
    }
    return [dict get $run rows]
}

# Reasons of the rows with move none, by instance
proc untouched {run} {
    set found {}
    foreach row [rows_of $run] {
        if {[dict get $row move] eq "none"} {
            dict set found [dict get $row instance] [dict get $row reason]
        }
    }
    return $found
}

proc reason_of {run name} {
    set found [untouched $run]
    expr {[dict exists $found $name] ? [dict get $found $name] : "candidate"}
}

# Facts of the case from a session of sign-off's kind at the slow corner in func: its registers, the
# registers on each side of a path between the two clocks, the generated clock's source pins, the
# cells from there back to the register that drives them, and every cell from a clock source to
# register clock pins, traced through the netlist with case analysis left out
set facts_script [string map [list @LIBERTY@ [list [dict get $values corners slow liberty]] \
    @ODB@ [list [dict get $values odb]] @SDC@ [list [lindex [dict get $values modes func sdc] 0]]] {
    suppress_message STA 1212
    foreach path @LIBERTY@ {
        read_liberty $path
    }
    read_db @ODB@
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    read_sdc @SDC@
    set_propagated_clock [all_clocks]
    set registers [lsort [lmap cell [all_registers -cells] {get_full_name $cell}]]
    puts "REGISTERS [list $registers]"

    foreach {from to} {clk clk_div2 clk_div2 clk} {
        set launch {}
        set capture {}
        foreach side {max min} {
            foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                    -group_path_count 1000 -endpoint_path_count 10] {
                set start [get_property $end startpoint]
                if {![$start is_top_level_port]} {
                    lappend launch [get_full_name [$start instance]]
                }
                if {![[$end pin] is_top_level_port]} {
                    lappend capture [get_full_name [[$end pin] instance]]
                }
            }
        }
        puts "CROSS $from $to [list [lsort -unique $launch]] [list [lsort -unique $capture]]"
    }

    proc pins_of {inst direction} {
        lmap pin [get_pins -of_objects $inst] {
            expr {[get_property $pin direction] eq $direction ? $pin : [continue]}
        }
    }
    proc drivers {pin} {
        set net [$pin net]
        if {$net eq "NULL"} {
            return {}
        }
        lmap other [get_pins -of_objects $net] {
            expr {[get_property $other direction] eq "output" ? $other : [continue]}
        }
    }

    # Back from each source pin of clk_div2 through combinational cells to a register
    set sources [get_property [get_clocks clk_div2] sources]
    puts "SOURCES [list [lmap pin $sources {get_full_name $pin}]]"
    set cone {}
    set waiting [lmap pin $sources {$pin instance}]
    while {[llength $waiting]} {
        set inst [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        set name [get_full_name $inst]
        if {[dict exists $cone $name]} continue
        dict set cone $name 1
        if {$name in $registers} continue
        foreach pin [pins_of $inst input] {
            foreach driver [drivers $pin] {
                lappend waiting [$driver instance]
            }
        }
    }
    puts "SOURCE_CONE [list [lsort [dict keys $cone]]]"

    # Forward from the clock port and from clk_div2's sources to register clock pins
    set tree {}
    set nets [list [[sta::find_pin clk] net]]
    foreach pin $sources {
        lappend nets [$pin net]
    }
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -of_objects $net] {
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
            set name [get_full_name [$pin instance]]
            if {$name in $registers} continue
            dict set tree $name 1
            foreach output [pins_of [$pin instance] output] {
                lappend nets [$output net]
            }
        }
    }
    puts "TREE [list [lsort [dict keys $tree]]]"

    # Registers on the clock net of sign-off's pick for clk_div2
    set leaf {}
    foreach key [array names ::clock_arrival::chosen] {
        lassign [split $key ,] clock pin
        if {$clock ne "clk_div2"} continue
        foreach other [get_pins -of_objects [[get_pins $pin] net]] {
            if {![$other is_top_level_port] && [get_full_name [$other instance]] in $registers} {
                lappend leaf [get_full_name [$other instance]]
            }
        }
    }
    puts "PICK_LEAF [list [lsort -unique $leaf]]"
}]
set facts_run [unit::openroad divclk/facts $facts_script 0]
set facts {}
foreach line [split [dict get $facts_run output] \n] {
    if {[regexp {^(REGISTERS|SOURCES|SOURCE_CONE|TREE|PICK_LEAF) (.*)$} $line -> key value]} {
        dict set facts $key [lindex $value 0]
    } elseif {[regexp {^CROSS (\S+) (\S+) (.*)$} $line -> from to value]} {
        dict set facts cross $from $to $value
    }
}
if {[dict size $facts] != 6} {
    error "the facts session failed:\n[string range [dict get $facts_run output] end-1500 end]"
}

# Registers that launch or capture a path between clk and clk_div2, and those that capture one
set crossing {}
set capturing {}
dict for {from targets} [dict get $facts cross] {
    dict for {to sides} $targets {
        lassign $sides launch capture
        lappend crossing {*}$launch {*}$capture
        lappend capturing {*}$capture
    }
}
set crossing [lsort -unique $crossing]
set capturing [lsort -unique $capturing]

set full [tool_run_or_error full $values]
set async_values $values
dict set async_values modes func sdc [list [file join $case func_async.sdc]]
set async [tool_run_or_error async $async_values -rounds 0 -phases {2 3}]

# Clock network of a generated clock
test divclk-case {the case has registers on both sides of paths between the clocks, and a divider behind clk_div2's source} -body {
    set divider [lmap name [dict get $facts SOURCE_CONE] {expr {$name in [dict get $facts REGISTERS] ? $name : [continue]}}]
    list [expr {[llength $capturing] > 0 && [llength $crossing] > [llength $capturing]}] [llength $divider] \
        [expr {[llength [dict get $facts SOURCE_CONE]] > 1}]
} -result {1 1 1}

proc not_clock_network {run names} {
    lmap name $names {
        expr {[reason_of $run $name] eq "clock_network" ? [continue] : "$name [reason_of $run $name]"}
    }
}

test divclk-divider-clock-network {the divider register and the cells between it and clk_div2's source are clock_network} -body {
    not_clock_network $full [dict get $facts SOURCE_CONE]
} -result {}

test divclk-tree-clock-network {every cell from a clock source to register clock pins, the mux's both branches included, is clock_network} -body {
    not_clock_network $full [dict get $facts TREE]
} -result {}

test divclk-clock-network-bad-input {the clock network check finds a tree cell and the divider left as candidates in a planted table} -body {
    set planted [lmap row [rows_of $full] {
        expr {[dict get $row instance] in {div_root div_reg} ? [continue] : $row}
    }]
    not_clock_network [dict create rows $planted] [concat [dict get $facts SOURCE_CONE] [dict get $facts TREE]]
} -result {{div_reg candidate} {div_root candidate}}

# The generated clock's own registers are its reference set, so the leaf of sign-off's pick for
# clk_div2 holds clk_div2 registers, and the tool leaves them alone
test divclk-generated-pick-leaf {the registers on the clock net of sign-off's clk_div2 pick are clk_div2's own and port_reference} -body {
    list [dict get $facts PICK_LEAF] [lmap name [dict get $facts PICK_LEAF] {
        expr {[reason_of $full $name] eq "port_reference" ? [continue] : "$name [reason_of $full $name]"}
    }]
} -result {{b_capture b_launch b_mid} {}}

# Synchronizers only between asynchronous clocks
test divclk-no-synchronizer {no register between clk and clk_div2 has the reason synchronizer} -body {
    lmap name $crossing {
        expr {[reason_of $full $name] eq "synchronizer" ? $name : [continue]}
    }
} -result {}

# The check's own bad input: the same SDC with the clocks declared asynchronous
test divclk-async-synchronizer {with the clocks declared asynchronous, the registers that capture between them are synchronizers} -body {
    lmap name $capturing {
        expr {[reason_of $async $name] eq "synchronizer" ? [continue] : "$name [reason_of $async $name]"}
    }
} -result {}

# No drive change for a register in phase 1
proc register_downsizes {rows registers} {
    lmap row $rows {
        expr {[dict get $row move] eq "downsize" && [dict get $row instance] in $registers
            ? "[dict get $row instance] [dict get $row master] [dict get $row target]" : [continue]}
    }
}

# Registers of the small block, from its netlist and Liberty
proc small_registers {values} {
    set script "suppress_message STA 1212\n"
    foreach path [dict get $values lef_files] {
        append script [list read_lef $path] \n
    }
    foreach path [dict get $values corners slow liberty] {
        append script [list read_liberty $path] \n
    }
    append script [list read_verilog [dict get $values verilog]] \n
    append script [list link_design [dict get $values design]] \n
    append script {puts "REGISTERS [list [lsort [lmap cell [all_registers -cells] {get_full_name $cell}]]]"}
    set result [unit::openroad divclk/small_registers $script 0]
    if {![regexp -line {^REGISTERS (.*)$} [dict get $result output] -> names]} {
        error "the small block's registers were not found:\n[string range [dict get $result output] end-1500 end]"
    }
    return [lindex $names 0]
}

test divclk-register-downsize-offered {a register that stays a candidate has a smaller drive of its family, so a downsize would be on offer} -body {
    set offered {}
    foreach name [dict get $facts REGISTERS] {
        if {[reason_of $full $name] ne "candidate"} continue
        foreach row [rows_of $full] {
            if {[dict get $row instance] eq $name && [regexp {x([2-9])_ASAP7} [dict get $row master]]} {
                lappend offered $name
            }
        }
    }
    expr {[llength $offered] > 0}
} -result 1

test divclk-no-register-downsize {phase 1 gives no register of the divided-clock case a drive change} -body {
    register_downsizes [rows_of $full] [dict get $facts REGISTERS]
} -result {}

test divclk-small-no-register-downsize {phase 1 gives no register of the small block a drive change} -body {
    set shared [unit::shared_run]
    set rows [lindex [unit::read_tsv [file join [dict get $shared out] candidates.tsv]] 1]
    list [expr {[llength [small_registers [dict get $shared values]]] > 0}] \
        [register_downsizes $rows [small_registers [dict get $shared values]]]
} -result {1 {}}

test divclk-downsize-check-bad-input {the register check finds a downsize row planted for a register} -body {
    set planted [list [dict create instance a_mix_reg master DFFHQNx2_ASAP7_75t_L move downsize \
        target DFFHQNx1_ASAP7_75t_L outcome kept reason applied view - slack_ps - saving_nw 1.0]]
    register_downsizes $planted [dict get $facts REGISTERS]
} -result {{a_mix_reg DFFHQNx2_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L}}

# The pick model of a generated clock against sign-off's rule. The model is loaded through the tool
# as the Vt step loads a block, without parasitics, and registers on clk_div2's leaf and on the
# divider's leaf are swapped in it. A fresh load of sign-off's kind at one corner, with the same
# swaps made before its SDC is read, must give every port path the same slack.
set swaps {b_mid DFFHQNx2_ASAP7_75t_R b_launch DFFHQNx1_ASAP7_75t_R a_mix_reg DFFHQNx2_ASAP7_75t_R}
set port_ends {a_capture/D dout_a b_capture/D dout_b}
set model_config [unit::write_config [file join $folder model.cfg] $values]

proc port_slack_lines {scene_option} {
    global port_ends
    return [string map [list @SCENE@ $scene_option @ENDS@ [list $port_ends]] {
        foreach endpoint @ENDS@ {
            set object [expr {[string match */* $endpoint] ? [get_pins $endpoint] : [get_ports $endpoint]}]
            foreach side {max min} {
                set end [lindex [find_timing_paths -to $object -path_delay $side @SCENE@] 0]
                if {$end eq ""} continue
                puts "SLACK $scene $endpoint $side [format %.6f [expr {[$end slack] * 1e12}]]"
            }
        }
    }]
}

set model_script [string map [list @CONFIG@ [list $model_config] @VERILOG@ [list [dict get $values verilog]] \
    @SWAPS@ [list $swaps] @SLACKS@ [port_slack_lines {-scenes [list $scene]}]] {
    rl::config::read @CONFIG@
    suppress_message STA 1212
    foreach lef [rl::config::get lef_files] {
        read_lef $lef
    }
    rl::load::read_libraries
    read_verilog @VERILOG@
    link_design divclk_block
    rl::load::scenes {} 0
    foreach inst [get_cells *] {
        set name [get_full_name $inst]
        dict set rl::phase2::current_masters $name [get_property $inst ref_name]
        rl::phase2::is_clocked $name
    }
    rl::phase2::index_entries
    rl::load::build_pick_model
    rl::load::sync_port_delays
    foreach {name master} @SWAPS@ {
        rl::phase2::swap $name $master
        rl::phase2::sync_ports
    }
    foreach scene {func_slow func_fast test_slow test_fast} {
        @SLACKS@
    }
}]

proc fresh_script {mode corner} {
    global values swaps port_ends
    set libraries [dict get $values corners $corner liberty]
    set sdc [lindex [dict get $values modes $mode sdc] 0]
    set script "suppress_message STA 1212\n"
    foreach lef [dict get $values lef_files] {
        append script [list read_lef $lef] \n
    }
    foreach path $libraries {
        append script [list read_liberty $path] \n
    }
    append script [list read_verilog [dict get $values verilog]] \n "link_design divclk_block\n"
    foreach {name master} $swaps {
        append script "replace_cell \[get_cells [list $name]\] $master\n"
    }
    append script [list set scene ${mode}_$corner] \n [list set sdc $sdc] \n
    append script {
        source /opt/signoff/sdc.tcl
        set ::clock_tree_built 1
        read_sdc $sdc
        foreach clock [all_clocks] { set_propagated_clock $clock }
        sta::set_analysis_type_cmd on_chip_variation
        sta::set_recovery_removal_checks_enabled 1
        sta::set_gated_clk_checks_enabled 1
    }
    append script [port_slack_lines {}]
    return $script
}

proc slack_lines {output} {
    set found {}
    foreach {- scene endpoint side slack} [regexp -all -inline -line {^SLACK (\S+) (\S+) (\S+) (\S+)$} $output] {
        dict set found "$scene $endpoint $side" $slack
    }
    return $found
}

test divclk-pick-model {after swaps on clk_div2's leaf and the divider's, the model's port slacks equal a fresh load's in both modes} -body {
    set model [unit::openroad divclk/model $model_script]
    set predicted [slack_lines [dict get $model output]]
    if {[dict size $predicted] == 0} {
        error "the model session failed:\n[string range [dict get $model output] end-1500 end]"
    }
    set problems {}
    foreach mode {func test} {
        foreach corner {slow fast} {
            set fresh_run [unit::openroad divclk/fresh_${mode}_$corner [fresh_script $mode $corner] 0]
            set fresh [slack_lines [dict get $fresh_run output]]
            if {[dict size $fresh] == 0} {
                error "the fresh load of $mode at $corner failed:\n[string range [dict get $fresh_run output] end-1500 end]"
            }
            dict for {key slack} $fresh {
                if {![dict exists $predicted $key]} {
                    lappend problems "$key: no slack in the model's session"
                } elseif {abs([dict get $predicted $key] - $slack) > 1e-3} {
                    lappend problems "$key: model [dict get $predicted $key], fresh load $slack"
                }
            }
        }
    }
    set problems
} -result {}

# The start's own slack table holds the acceptance rule's s0, so its port paths must carry the
# budgets of sign-off's pick. A fresh load of sign-off's kind reads the start step's own parasitics.
proc start_port_problems {run modes endpoints} {
    global values port_ends
    set start [file join [dict get $run out] work start]
    lassign [unit::read_tsv [file join $start slacks.tsv]] header rows
    set tool {}
    foreach row $rows {
        dict set tool "[dict get $row view] [dict get $row analysis] [dict get $row endpoint]" [dict get $row slack_ps]
    }
    set problems {}
    foreach mode $modes {
        foreach corner {slow fast} {
            set script "suppress_message STA 1212\n"
            foreach path [dict get $values corners $corner liberty] {
                append script [list read_liberty $path] \n
            }
            append script [list read_db [dict get $values odb]] \n [list read_spef [file join $start spef $corner.spef]] \n
            append script [list set scene $mode/$corner] \n [list set sdc [lindex [dict get $values modes $mode sdc] 0]] \n
            append script {
                source /opt/signoff/sdc.tcl
                set ::clock_tree_built 1
                read_sdc $sdc
                foreach clock [all_clocks] { set_propagated_clock $clock }
                sta::set_analysis_type_cmd on_chip_variation
                sta::set_recovery_removal_checks_enabled 1
                sta::set_gated_clk_checks_enabled 1
            }
            append script [port_slack_lines {}]
            set fresh_run [unit::openroad divclk/start_${mode}_$corner $script 0]
            set fresh [slack_lines [dict get $fresh_run output]]
            if {[dict size $fresh] == 0} {
                error "the fresh load of the start in $mode at $corner failed:\n[string range [dict get $fresh_run output] end-1500 end]"
            }
            dict for {key slack} $fresh {
                lassign $key view endpoint side
                if {$endpoint ni $endpoints} continue
                set name "$view $side $endpoint"
                if {![dict exists $tool $name]} {
                    lappend problems "$name has no row in the start's slack table"
                } elseif {abs([dict get $tool $name] - $slack) > 0.01} {
                    lappend problems "$name: start [dict get $tool $name], fresh load [format %.4f $slack]"
                }
            }
        }
    }
    return $problems
}

test divclk-start-budgets-generated {the start's slacks of clk_div2's port paths in func equal a fresh sign-off load's} -body {
    start_port_problems $full func {b_capture/D dout_b}
} -result {}

test divclk-start-budgets-other {the start's slacks of clk's port paths in func, and of every port path in test, equal a fresh sign-off load's} -body {
    concat [start_port_problems $full func {a_capture/D dout_a}] [start_port_problems $full test $port_ends]
} -result {}
