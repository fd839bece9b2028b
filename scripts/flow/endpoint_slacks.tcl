# Slack of every constrained endpoint in every view, as a TSV (view, analysis, endpoint, slack_ps).
# Run as: ODB=... SPEF=... FUNC_SDC=... BRINGUP_SDC=... OUT=... openroad -exit endpoint_slacks.tcl
# Another block names its modes and SRAM masters in MODES and MACROS, and each mode's SDC in
# MODE_SDC (TEST_SDC for test). The SDCs carry the derates (5% on cells and nets, 10% on the
# SRAMs). ASAP7 has one set of RC rules, so one SPEF serves both corners.

set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : {func bringup}}]
set macros [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : {fakeram7_256x32}}]
set sdcs [lmap mode $modes { string cat [string toupper $mode] _SDC }]
foreach name [list ODB SPEF {*}$sdcs OUT] {
    if {![info exists ::env($name)]} { error "endpoint_slacks: $name is not set" }
}
foreach name [list ODB SPEF {*}$sdcs] {
    if {![file readable $::env($name)]} { error "endpoint_slacks: $::env($name) cannot be read" }
    set ::env($name) [file normalize $::env($name)]
}

# Libraries, as sign-off names them
set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
proc corner_libraries {corner} {
    global folder macros
    set files {}
    foreach flavour {LVT RVT SLVT} {
        foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            lappend files $folder/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_$date
        }
    }
    foreach macro $macros { lappend files $folder/$macro.lib }
    return $files
}
set corners [dict create slow [corner_libraries SS] fast [corner_libraries FF]]
suppress_message STA 1212
foreach file [lsort -unique [concat {*}[dict values $corners]]] { read_liberty $file }
read_db $::env(ODB)

# The kit's RVT fast-corner XOR, XNOR and half-adder cells have other arc conditions than the
# slow corner's, and one session keeps one set of arcs for both, so such a cell would be
# timed wrongly at one corner. A layout that holds one is refused.
set mismatched {XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XOR2xp5_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
                XNOR2x2_ASAP7_75t_R XNOR2xp5_ASAP7_75t_R HAxp5_ASAP7_75t_R}
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getName] in $mismatched} {
        error "endpoint_slacks: [$instance getName] is a [[$instance getMaster] getName], whose corners cannot share a session"
    }
}

# One scene per mode and corner
# read_sdc -mode fills the command scene's mode, so both modes are made empty before the
# scenes, and each SDC is read once the parasitics are in and a scene of its mode is current.
foreach mode $modes { read_sdc -mode $mode /dev/null }
set divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
sta::set_path_divider $divider
foreach mode $modes {
    dict for {corner libraries} $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries
        read_spef -corner ${mode}_$corner $::env(SPEF)
    }
}
sta::set_path_divider /

set ::clock_tree_built 1
# The sign-off helper looks up the clock of every arrival at a register in the command scene's
# mode, and the arrivals of an earlier mode can name a clock that a later mode lacks (the
# scratchpad's test mode has no clk_div2). Such a clock is found in the mode that has it.
rename ::sta::find_clock ::endpoint_slacks_find_clock
proc ::sta::find_clock {name} {
    set clock [::endpoint_slacks_find_clock $name]
    if {$clock ne "NULL"} { return $clock }
    set scene [sta::cmd_scene]
    foreach mode $::modes {
        sta::set_cmd_scene [sta::find_scene ${mode}_slow]
        set clock [::endpoint_slacks_find_clock $name]
        if {$clock ne "NULL"} break
    }
    sta::set_cmd_scene $scene
    return $clock
}
# The sign-off helper keeps one table of referenced port delays for the session, though each
# mode has its own constraints, so it is cleared before each mode's SDC.
foreach mode $modes {
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
    if {[namespace exists ::clock_arrival]} { set ::clock_arrival::referenced {} }
    read_sdc -mode $mode $::env([string toupper $mode]_SDC)
    set_propagated_clock [all_clocks]
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Worst slack of each endpoint, over its path groups
set out [open $::env(OUT).tmp w]
puts $out "view\tanalysis\tendpoint\tslack_ps"
foreach mode $modes {
    foreach corner {slow fast} {
        foreach analysis {max min} {
            set worst [dict create]
            foreach path [find_timing_paths -path_delay $analysis -group_path_count 100000000 -scenes ${mode}_$corner] {
                set pin [get_full_name [$path pin]]
                set slack [expr {[$path slack] * 1e12}]
                if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} { dict set worst $pin $slack }
            }
            if {![dict size $worst]} { error "endpoint_slacks: no $analysis path in $mode/$corner" }
            dict for {pin slack} $worst {
                puts $out [format "%s/%s\t%s\t%s\t%.2f" $mode $corner $analysis $pin $slack]
            }
            puts [format "%s/%s %s: %d endpoints" $mode $corner $analysis [dict size $worst]]
        }
    }
}
close $out
file rename -force $::env(OUT).tmp $::env(OUT)
