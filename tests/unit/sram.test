# SRAM paths of the small block after a run

set run [unit::shared_run]
set out [dict get $run out]
set work [dict get $run work]
set values [dict get $run values]

# Start netlist from the database alone: SRAM pins, the buffers on paths that
# leave an SRAM output or end at an SRAM input, and those paths' endpoints
read_db [file join $work start design.odb]
set block [ord::get_db_block]

proc plain {name} {
    string map {\\ {}} $name
}

proc signal_iterms {inst direction} {
    lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {$direction eq "input" && ![$iterm isInputSignal]} continue
        if {$direction eq "output" && ![$iterm isOutputSignal]} continue
        set iterm
    }
}

proc is_register {inst} {
    string match DFF* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set buffers {}
set endpoints {}

# Forward from the SRAM outputs to registers and ports
set queue {}
foreach sram $srams {
    lappend queue {*}[lmap iterm [signal_iterms $sram output] {$iterm getNet}]
}
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict set endpoints [plain [$bterm getName]] 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst] || [[$inst getMaster] isBlock]} {
            dict set endpoints [plain [$inst getName]]/[[$iterm getMTerm] getName] 1
            continue
        }
        if {[is_buffer $inst]} {
            dict set buffers [plain [$inst getName]] output
        }
        lappend queue {*}[lmap output [signal_iterms $inst output] {$output getNet}]
    }
}

# Backward from the SRAM inputs, through buffers only
foreach sram $srams {
    foreach iterm [signal_iterms $sram input] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "clk"} continue
        dict set endpoints [plain [$sram getName]]/$pin 1
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver NULL
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "NULL" || ![is_buffer $driver]} break
            dict set buffers [plain [$driver getName]] input
            set net [[lindex [signal_iterms $driver input] 0] getNet]
        }
    }
}

# Hold slack at those endpoints in every view, by a timer set up here: the
# SDCs, 5% derates and 10% on the SRAM, every mode at both timing corners
proc hold_slacks {name database spef_dir} {
    global values endpoints
    set modes [dict get $values modes]
    set script [list set modes $modes]\n
    append script [list set corners [dict get $values corners]]\n
    append script [list set endpoints [dict keys $endpoints]]\n
    append script [list read_db $database]\n
    append script [list set spef_dir $spef_dir]\n
    append script [list set srams [lmap sram $::srams {plain [$sram getName]}]]\n
    append script {
        suppress_message STA 1111
        set ::clock_tree_built 1
        set done {}
        foreach corner {slow fast} {
            foreach path [dict get $corners $corner liberty] {
                if {![dict exists $done $path]} {
                    read_liberty $path
                    dict set done $path 1
                }
            }
            read_spef -name rc_$corner [file join $spef_dir $corner.spef]
        }
        dict for {mode body} $modes {
            set_mode $mode
            foreach sdc [dict get $body sdc] {
                read_sdc -mode $mode $sdc
            }
            set_propagated_clock [all_clocks]
            set_timing_derate -early 0.95
            set_timing_derate -late 1.05
            foreach sram $srams {
                set_timing_derate -cell_delay -early 0.90 [get_cells $sram]
                set_timing_derate -cell_delay -late 1.10 [get_cells $sram]
            }
            foreach corner {slow fast} {
                define_scene ${mode}_$corner -mode $mode -liberty [dict get $corners $corner liberty] -spef rc_$corner
            }
        }
        set pins {}
        foreach pin [get_pins */*] {
            dict set pins [string map {\\ {}} [get_full_name $pin]] $pin
        }
        foreach port [get_ports *] {
            dict set pins [string map {\\ {}} [get_full_name $port]] [sta::get_port_pin $port]
        }
        foreach mode [dict keys $modes] {
            foreach corner {slow fast} {
                set scene [sta::find_scene ${mode}_$corner]
                foreach endpoint $endpoints {
                    if {![dict exists $pins $endpoint]} {
                        puts "MISSING $endpoint"
                        continue
                    }
                    set to [sta::make_exception_to [list [dict get $pins $endpoint]] {} {} rise_fall rise_fall]
                    set slack untimed
                    foreach end [sta::find_path_ends NULL {} $to 0 [list $scene] min \
                                     $sta::group_path_count_max 1 1 0 -1e30 1e30 0 {} 0 1 0 1 0 1] {
                        set value [expr {[$end slack] * 1e12}]
                        if {$slack eq "untimed" || $value < $slack} {
                            set slack [format %.3f $value]
                        }
                    }
                    puts "SLACK $mode/$corner $endpoint $slack"
                }
            }
        }
    }
    set result [unit::openroad $name $script 0]
    set slacks {}
    foreach line [split [dict get $result output] \n] {
        if {[regexp {^SLACK (\S+) (\S+) (\S+)$} $line -> view endpoint slack]} {
            dict set slacks $view $endpoint $slack
        } elseif {[string match MISSING* $line]} {
            error "the timer has no $line"
        }
    }
    if {[dict size $slacks] == 0} {
        error "no slack from the $name timer:\n[string range [dict get $result output] end-2000 end]"
    }
    return $slacks
}

test sram-s1-cases-present {the block has buffers on both kinds of SRAM path} -body {
    set kinds [lsort -unique [dict values $buffers]]
    list [llength $srams] $kinds [expr {[dict size $endpoints] > 8}]
} -result {1 {input output} 1}

# S1: no hold cell or buffer on an SRAM path is removed
test sram-s1-buffers-kept {no buffer on an SRAM path is in the change list as a removal} -body {
    set removed {}
    foreach line [split [unit::slurp [file join $out changes.tcl]] \n] {
        if {[lindex $line 0] eq "remove_buffer" && [dict exists $buffers [lindex $line 1]]} {
            lappend removed [lindex $line 1]
        }
    }
    set removed
} -result {}

# S1: a removal of such a buffer that was considered is rejected as sram_path
test sram-s1-reason {every considered removal of an SRAM path buffer is rejected with sram_path} -body {
    lassign [unit::read_tsv [file join $out candidates.tsv]] header rows
    set wrong {}
    set considered 0
    foreach row $rows {
        if {![dict exists $buffers [dict get $row instance]] || [dict get $row move] ne "remove"} continue
        incr considered
        if {[dict get $row outcome] ne "rejected" || [dict get $row reason] ne "sram_path"} {
            lappend wrong "[dict get $row instance] [dict get $row outcome] [dict get $row reason]"
        }
    }
    list [expr {$considered > 0}] $wrong
} -result {1 {}}

# S1: no move in either phase lowered hold slack on an SRAM path
test sram-s1-hold-slack {hold slack at every SRAM path endpoint is no lower than at the start} -body {
    set before [hold_slacks sram_start [file join $work start design.odb] [file join $work start spef]]
    set after [hold_slacks sram_final [file join $out final.odb] [file join $out parasitics]]
    set lower {}
    set compared 0
    dict for {view slacks} $before {
        dict for {endpoint slack} $slacks {
            if {![string is double -strict $slack]} continue
            incr compared
            set now [dict get $after $view $endpoint]
            if {![string is double -strict $now] || $now < $slack - 0.005} {
                lappend lower "$view $endpoint [format %.2f $slack] -> $now"
            }
        }
    }
    list [expr {$compared > 30}] [lrange $lower 0 9]
} -result {1 {}}
