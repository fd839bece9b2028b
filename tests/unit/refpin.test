# The reference-pin case: budgets from a clock output port that the SDC names, and output loads at
# the fast corner

set values [unit::refpin_values]
set folder [unit::fresh refpin]
set views {func/slow func/fast test/slow test/fast}
set host_ends {host_capture/D host_dout}
set output_ends {host_dout core_dout}

# One tool run with its work folder kept. Only the start step and the final check are needed, so
# no phase moves a cell.
set config [unit::write_config [file join $folder refpin.cfg] $values]
set out [file join $folder run]
set run [unit::recover -config $config -out $out -threads 2 -keep_work -rounds 0 -phases 3]
unit::spit [file join $folder run.log] [dict get $run output]
set start [file join $out work start]

# A run that stopped fails each test that reads it, with the run's own message
proc run_file {path} {
    global run
    if {![file exists $path]} {
        error "the tool run left no $path (exit [dict get $run status]):\n[string range [dict get $run output] end-1500 end]"
    }
    return $path
}

# The start's slack table as "view analysis endpoint" -> slack
proc start_table {} {
    global start
    set table {}
    foreach row [lindex [unit::read_tsv [run_file [file join $start slacks.tsv]]] 1] {
        dict set table "[dict get $row view] [dict get $row analysis] [dict get $row endpoint]" [dict get $row slack_ps]
    }
    return $table
}

# A fresh session of one mode and corner, loaded as sign-off loads a block: Liberty, the database, the
# start step's own parasitics, the helper, the tree taken as built, the SDC with the mode's variables,
# propagated clocks, on-chip variation and the parasitics read again. It prints every endpoint's worst
# slack, the clock arrival at host_clk and at the register that at_mean_arrival picks for the same
# clock, and the facts that the untouched check needs.
proc fresh_script {mode corner} {
    global values start
    set spef [run_file [file join $start spef $corner.spef]]
    set script "suppress_message STA 1212\n"
    foreach path [dict get $values corners $corner liberty] {
        append script [list read_liberty $path] \n
    }
    append script [list read_db [dict get $values odb]] \n [list read_spef $spef] \n
    append script [list source /opt/signoff/sdc.tcl] \n [list set ::clock_tree_built 1] \n
    foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $values corners $corner role]] {
        append script [list set ::$name $value] \n [list set ::env($name) $value] \n
    }
    append script [list source [lindex [dict get $values modes $mode sdc] 0]] \n
    append script {
        foreach clock [all_clocks] {
            if {![$clock is_virtual]} {
                set_propagated_clock $clock
            }
        }
        sta::set_analysis_type_cmd on_chip_variation
        sta::set_recovery_removal_checks_enabled 1
        sta::set_gated_clk_checks_enabled 1
    }
    append script [list read_spef $spef] \n
    append script {
        # worst slack of every endpoint
        foreach side {max min} {
            set worst {}
            foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                    -unique_paths_to_endpoint] {
                set name [get_full_name [$end pin]]
                set slack [expr {[$end slack] * 1e12}]
                if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
                    dict set worst $name $slack
                }
            }
            dict for {name slack} $worst {
                puts "SLACK $side $name [format %.6f $slack]"
            }
        }

        # clock arrival at the named pin and at the pick for the same clock
        set port_pin [sta::get_port_pin [get_ports host_clk]]
        set host_clock [get_full_name [lindex [get_property $port_pin clocks] 0]]
        set picked [lindex [at_mean_arrival $host_clock] end]
        foreach {label pin} [list host_clk $port_pin pick $picked] {
            set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            puts "ARRIVAL $label [get_full_name $pin] [expr {[lindex [dict get $arrival $host_clock] 1] * 1e12}]"
        }

        proc pins_of {inst direction} {
            lmap pin [get_pins -of_objects $inst] {
                expr {[get_property $pin direction] eq $direction ? $pin : [continue]}
            }
        }
        # A top-level port's net is its term's
        proc pin_net {pin} {
            if {![$pin is_top_level_port]} {
                return [$pin net]
            }
            set term [$pin term]
            return [expr {$term eq "NULL" ? "NULL" : [$term net]}]
        }
        proc net_pins {net} {
            if {$net eq "NULL"} {
                return {}
            }
            set found {}
            set iterator [$net connected_pin_iterator]
            while {[$iterator has_next]} {
                lappend found [$iterator next]
            }
            $iterator finish
            return $found
        }
        proc driver_of {pin} {
            foreach other [net_pins [pin_net $pin]] {
                if {[$other is_top_level_port] ? [get_property $other direction] eq "input" :
                    [get_property $other direction] eq "output"} {
                    return $other
                }
            }
            return ""
        }
        set registers [lmap cell [all_registers -cells] {get_full_name $cell}]
        puts "REGISTERS [list [lsort $registers]]"

        # Inputs of a generated clock's source cell that lead back through single-input cells to a
        # register, and the inputs on the way: the divider's path
        set divider_inputs {}
        set divider_cells {}
        set sources {}
        foreach clock [all_clocks] {
            foreach pin [get_property $clock sources] {
                lappend sources $pin
                if {[$pin is_top_level_port]} continue
                foreach input [pins_of [$pin instance] input] {
                    set path [list $input]
                    set cells [list [get_full_name [$pin instance]]]
                    set driver [driver_of $input]
                    while {$driver ne "" && ![$driver is_top_level_port]} {
                        set inst [$driver instance]
                        lappend cells [get_full_name $inst]
                        if {[get_full_name $inst] in $registers} {
                            lappend divider_inputs {*}$path
                            lappend divider_cells {*}$cells
                            break
                        }
                        set inputs [pins_of $inst input]
                        if {[llength $inputs] != 1} break
                        lappend path [lindex $inputs 0]
                        set driver [driver_of [lindex $inputs 0]]
                    }
                }
            }
        }
        puts "DIVIDER [list [lsort -unique $divider_cells]]"

        # Back from host_clk over the nets that carry its clock: every cell on them, driver or load
        set chain {}
        set seen {}
        set queue [list $port_pin]
        while {[llength $queue]} {
            set queue [lassign $queue pin]
            set net [pin_net $pin]
            if {$net eq "NULL" || [dict exists $seen [get_full_name $net]]} continue
            dict set seen [get_full_name $net] 1
            foreach other [net_pins $net] {
                if {[$other is_top_level_port]} continue
                set inst [$other instance]
                dict set chain [get_full_name $inst] 1
                if {[get_property $other direction] ne "output"} continue
                foreach input [pins_of $inst input] {
                    if {[llength [get_property $input clocks]] || $input in $divider_inputs} {
                        lappend queue $input
                    }
                }
            }
        }
        puts "CHAIN [list [lsort [dict keys $chain]]]"

        # Cells on a path from a clock source to register clock pins, through the netlist alone
        set forward {}
        set nets [lmap pin $sources {pin_net $pin}]
        set seen {}
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL" || [dict exists $seen [get_full_name $net]]} continue
            dict set seen [get_full_name $net] 1
            foreach pin [net_pins $net] {
                if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
                set name [get_full_name [$pin instance]]
                if {$name in $registers} continue
                dict set forward $name 1
                foreach output [pins_of [$pin instance] output] {
                    lappend nets [$output net]
                }
            }
        }
        set backward {}
        set queue [all_registers -clock_pins]
        set seen {}
        while {[llength $queue]} {
            set queue [lassign $queue pin]
            set driver [driver_of $pin]
            if {$driver eq "" || [$driver is_top_level_port]} continue
            set name [get_full_name [$driver instance]]
            if {$name in $registers || [dict exists $seen $name]} continue
            dict set seen $name 1
            dict set backward $name 1
            lappend queue {*}[pins_of [$driver instance] input]
        }
        puts "CLOCK_PATH [list [lsort [lmap name [dict keys $forward] {
            expr {[dict exists $backward $name] ? $name : [continue]}
        }]]]"

        # Cells that drive an output port or load an input port
        set port_cells {}
        foreach port [get_ports *] {
            foreach pin [net_pins [pin_net [sta::get_port_pin $port]]] {
                if {![$pin is_top_level_port]} {
                    dict set port_cells [get_full_name [$pin instance]] 1
                }
            }
        }
        puts "PORT_CELLS [list [lsort [dict keys $port_cells]]]"
    }
    return $script
}

# Every view's fresh session, run once and kept
set fresh_views {}
proc fresh {view} {
    global fresh_views
    if {![dict exists $fresh_views $view]} {
        lassign [split $view /] mode corner
        set result [unit::openroad refpin/fresh_${mode}_$corner [fresh_script $mode $corner] 0]
        set found [dict create slacks {} arrivals {}]
        foreach line [split [dict get $result output] \n] {
            if {[regexp {^SLACK (\S+) (\S+) (\S+)$} $line -> side endpoint slack]} {
                dict set found slacks "$view $side $endpoint" $slack
            } elseif {[regexp {^ARRIVAL (\S+) (\S+) (\S+)$} $line -> label pin arrival]} {
                dict set found arrivals $label [list $pin $arrival]
            } elseif {[regexp {^(REGISTERS|DIVIDER|CHAIN|CLOCK_PATH|PORT_CELLS) (.*)$} $line -> key value]} {
                dict set found $key [lindex $value 0]
            }
        }
        if {[dict size [dict get $found slacks]] == 0 || [dict size [dict get $found arrivals]] != 2
                || [dict size $found] != 7} {
            error "the fresh load of $view failed:\n[string range [dict get $result output] end-1500 end]"
        }
        dict set fresh_views $view $found
    }
    return [dict get $fresh_views $view]
}

# Differences over 0.01 ps between a slack table of the start and the fresh loads, for the endpoints
# given (all when empty) in the views given, both ways round
proc table_problems {table views endpoints} {
    set problems {}
    foreach view $views {
        set expected [dict get [fresh $view] slacks]
        dict for {key slack} $expected {
            if {[llength $endpoints] && [lindex $key 2] ni $endpoints} continue
            if {![dict exists $table $key]} {
                lappend problems "$key has no row in the start's slack table, fresh load [format %.4f $slack]"
            } elseif {abs([dict get $table $key] - $slack) > 0.01} {
                lappend problems "$key: start [dict get $table $key], fresh load [format %.4f $slack]"
            }
        }
        dict for {key slack} $table {
            if {[lindex $key 0] ne $view || ([llength $endpoints] && [lindex $key 2] ni $endpoints)} continue
            if {![dict exists $expected $key]} {
                lappend problems "$key: start $slack, no path in the fresh load"
            }
        }
    }
    return $problems
}

# The case tells a named pin from a pick: in every view the clock reaches host_clk well after the
# register that at_mean_arrival picks for the same clock, and both port directions are timed from it
test refpin-case {host_clk's clock arrival differs from the pick's by over 5 ps in every view, and its ports have setup and hold paths} -body {
    set problems {}
    foreach view $views {
        set arrivals [dict get [fresh $view] arrivals]
        lassign [dict get $arrivals host_clk] - named
        lassign [dict get $arrivals pick] pin picked
        if {abs($named - $picked) <= 5.0} {
            lappend problems "$view: host_clk at [format %.2f $named] ps, pick $pin at [format %.2f $picked] ps"
        }
        foreach side {max min} {
            foreach endpoint $::host_ends {
                if {![dict exists [dict get [fresh $view] slacks] "$view $side $endpoint"]} {
                    lappend problems "$view: no $side path to $endpoint"
                }
            }
        }
    }
    set problems
} -result {}

# A delay whose reference pin the SDC names counts from that pin in each view
test refpin-start-named-pin {the start's setup and hold slacks of the host port paths equal a fresh single-mode load's in every view} -body {
    table_problems [start_table] $views $host_ends
} -result {}

# Each mode's output loads at the fast corner, where the first timing update of a session with every
# mode could reduce the nets before a later SDC set their loads
test refpin-start-output-fast {the start's slacks of every output port path at the fast corner equal a fresh single-mode load's} -body {
    table_problems [start_table] {func/fast test/fast} $output_ends
} -result {}

test refpin-start-table {the start's whole slack table equals fresh single-mode loads, endpoint for endpoint, in every view} -body {
    table_problems [start_table] $views {}
} -result {}

# The comparison's own bad input: a table copied from the fresh loads passes, and the same table
# with one host slack moved by 1 ps fails at that row alone
test refpin-start-compare-bad-input {the comparison passes a copy of the fresh loads' table and finds one host slack planted 1 ps off in it} -body {
    set table {}
    foreach view $views {
        set table [dict merge $table [dict get [fresh $view] slacks]]
    }
    set before [table_problems $table $views $host_ends]
    set key "func/fast min host_capture/D"
    dict set table $key [expr {[dict get $table $key] + 1.0}]
    list $before [lmap problem [table_problems $table $views $host_ends] {lindex [split $problem :] 0}]
} -result {{} {{func/fast min host_capture/D}}}

# The cells on the clock nets that lead to host_clk, and the other loads of those nets, stay as they
# are. Where the specification's other untouched sets hold a cell, their reason may stand instead.
proc chain_facts {} {
    global views
    set facts {}
    foreach view $views {
        foreach key {REGISTERS DIVIDER CHAIN CLOCK_PATH PORT_CELLS} {
            dict lappend facts $key {*}[dict get [fresh $view] $key]
        }
    }
    return [dict map {key names} $facts {lsort -unique $names}]
}

proc chain_problems {rows} {
    set facts [chain_facts]
    set untouched {}
    foreach row $rows {
        if {[dict get $row move] eq "none"} {
            dict set untouched [dict get $row instance] [dict get $row reason]
        }
    }
    set problems {}
    foreach name [dict get $facts CHAIN] {
        set allowed port_reference
        if {$name in [dict get $facts CLOCK_PATH] || $name in [dict get $facts DIVIDER]} {
            lappend allowed clock_network
        }
        if {$name in [dict get $facts PORT_CELLS]} {
            lappend allowed port_buffer
        }
        if {![dict exists $untouched $name]} {
            lappend problems "$name is not untouched, wanted [join $allowed { or }]"
        } elseif {[dict get $untouched $name] ni $allowed} {
            lappend problems "$name [dict get $untouched $name], wanted [join $allowed { or }]"
        }
    }
    return $problems
}

test refpin-named-pin-untouched {every cell on the clock nets that lead to host_clk, and every other load of them, is untouched, with port_reference where no other set holds it} -body {
    set rows [lindex [unit::read_tsv [run_file [file join $out candidates.tsv]]] 1]
    set facts [chain_facts]
    set only [lmap name [dict get $facts CHAIN] {
        expr {$name in [concat [dict get $facts CLOCK_PATH] [dict get $facts DIVIDER] [dict get $facts PORT_CELLS]]
            ? [continue] : $name}
    }]
    list [expr {"host_out_0" in $only && "host_out_1" in $only}] [chain_problems $rows]
} -result {1 {}}

# The check's own bad input: rows that leave every cell of the chain untouched pass, and the same
# rows with host_out_1 given a move fail at host_out_1 alone
test refpin-named-pin-untouched-bad-input {the untouched check passes rows that keep the chain and finds host_out_1 planted with a move} -body {
    set rows [lmap name [dict get [chain_facts] CHAIN] {
        dict create instance $name move none reason port_reference
    }]
    set planted [lmap row $rows {
        expr {[dict get $row instance] eq "host_out_1" ? [dict set row move remove] : $row}
    }]
    list [chain_problems $rows] [chain_problems $planted]
} -result {{} {{host_out_1 is not untouched, wanted port_reference}}}

# The Vt phase and the final check on the same start. A swap on a clock net that leads to host_clk
# would move every host budget, so none may be kept, and the pick model of clk's budgets must follow
# every swap. A phase 3 verdict may fail with every output written (exit 1).
set vt_out [file join $folder vt]
set vt_run [unit::recover -config $config -out $vt_out -threads 2 -keep_work -rounds 0 -phases {2 3}]
unit::spit [file join $folder vt.log] [dict get $vt_run output]

test refpin-vt-run {a run with the Vt phase ends with its outputs written and keeps no move on host_clk's clock nets} -body {
    set error [file join $vt_out error.txt]
    if {[file exists $error] || [dict get $vt_run status] ni {0 1} || ![file exists [file join $vt_out candidates.tsv]]} {
        set message [expr {[file exists $error] ? [string trim [unit::slurp $error]] : [string range [dict get $vt_run output] end-600 end]}]
        return "exit [dict get $vt_run status]: $message"
    }
    set chain [dict get [chain_facts] CHAIN]
    lmap row [lindex [unit::read_tsv [file join $vt_out candidates.tsv]] 1] {
        expr {[dict get $row outcome] eq "kept" && [dict get $row instance] in $chain
            ? "[dict get $row instance] [dict get $row move] [dict get $row target]" : [continue]}
    }
} -result {}
