# Helpers shared by the unit tests

namespace eval unit {
    variable root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
    variable cases [file join $root tests cases small]
    variable scratch [expr {[info exists ::env(UNIT_SCRATCH)] ? $::env(UNIT_SCRATCH) : [file join $root build tests]}]
    variable threads [expr {[info exists ::env(UNIT_THREADS)] ? $::env(UNIT_THREADS) : 4}]
    variable start [file join $root build small start]
    variable tool [file join $root tool recover_leakage]
    variable replay [file join $root tool replay_changes]
}

# Files

proc unit::need {args} {
    foreach path $args {
        if {![file exists $path]} {
            error "missing input $path"
        }
    }
}

proc unit::slurp {path} {
    need $path
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

proc unit::spit {path text} {
    file mkdir [file dirname $path]
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
    return $path
}

proc unit::sha256 {path} {
    need $path
    return [lindex [exec sha256sum $path] 0]
}

# An empty scratch folder of a test
proc unit::fresh {name} {
    variable scratch
    set folder [file join $scratch $name]
    file delete -force $folder
    file mkdir $folder
    return $folder
}

# Every file below a folder, as paths relative to it
proc unit::files {folder} {
    set found {}
    foreach path [glob -nocomplain -directory $folder *] {
        set name [file tail $path]
        if {[file isdirectory $path]} {
            foreach inner [files $path] {
                lappend found [file join $name $inner]
            }
        } else {
            lappend found $name
        }
    }
    return [lsort $found]
}

# Tab-separated table with a header, as a list of dicts. Comment lines are
# skipped, and a row of the wrong width is an error.
proc unit::read_tsv {path} {
    set rows {}
    set header {}
    set number 0
    foreach line [split [string trimright [slurp $path] \n] \n] {
        incr number
        if {[string index $line 0] eq "#"} continue
        set fields [split $line \t]
        if {$header eq {}} {
            set header $fields
            continue
        }
        if {[llength $fields] != [llength $header]} {
            error "$path:$number has [llength $fields] fields, the header [llength $header]"
        }
        set row {}
        foreach key $header value $fields {
            dict set row $key $value
        }
        lappend rows $row
    }
    if {$header eq {}} {
        error "$path has no header"
    }
    return [list $header $rows]
}

# Programs

proc unit::run {args} {
    set code [catch {exec {*}$args 2>@1} output options]
    set status 0
    if {$code} {
        set status 1
        set errorcode [dict get $options -errorcode]
        if {[lindex $errorcode 0] eq "CHILDSTATUS"} {
            set status [lindex $errorcode 2]
        } elseif {[lindex $errorcode 0] eq "NONE"} {
            set status 0
        }
    }
    return [dict create status $status output $output]
}

# A script in a fresh OpenROAD process, with the tool's library loaded first
proc unit::openroad {name script {with_tool 1}} {
    variable root
    set path [file join [fresh $name.script] script.tcl]
    set text ""
    if {$with_tool} {
        append text [list source [file join $root tool lib all.tcl]] \n
    }
    append text $script \n
    spit $path $text
    return [run openroad -no_splash -no_init -exit $path]
}

proc unit::recover {args} {
    variable tool
    need $tool
    return [run $tool {*}$args]
}

proc unit::replay {args} {
    variable replay
    need $replay
    return [run $replay {*}$args]
}

# Configurations

# Values of a configuration file, read as the tool's format allows
proc unit::config_values {path} {
    set slave [interp create -safe]
    $slave alias file apply {{command args} {
        if {$command ne "join"} {
            error "only 'file join' may be used"
        }
        return [file join {*}$args]
    }}
    foreach name {FLOW_HOME PDK_ROOT} {
        if {[info exists ::env($name)]} {
            $slave eval [list set $name $::env($name)]
        }
    }
    set before [$slave eval {info vars}]
    $slave eval [slurp $path]
    set values {}
    foreach name [$slave eval {info vars}] {
        if {$name in $before} continue
        dict set values $name [$slave eval [list set $name]]
    }
    interp delete $slave
    return $values
}

proc unit::absolute {folder name} {
    if {$name eq ""} {
        return ""
    }
    return [file normalize [file join $folder $name]]
}

# A case's configuration with every path made absolute
proc unit::case_values {folder} {
    set values [config_values [file join $folder block.cfg]]
    foreach key {odb verilog extraction_rules noise} {
        dict set values $key [absolute $folder [dict get $values $key]]
    }
    dict set values lef_files [lmap name [dict get $values lef_files] {absolute $folder $name}]
    set modes {}
    dict for {mode body} [dict get $values modes] {
        dict set body sdc [lmap name [dict get $body sdc] {absolute $folder $name}]
        dict set modes $mode $body
    }
    dict set values modes $modes
    set corners {}
    dict for {corner body} [dict get $values corners] {
        dict set body liberty [lmap name [dict get $body liberty] {absolute $folder $name}]
        dict set corners $corner $body
    }
    dict set values corners $corners
    return $values
}

proc unit::small_values {} {
    variable cases
    return [case_values $cases]
}

proc unit::write_config {path values} {
    set text "# written by the unit tests from the small block's configuration\n"
    dict for {key value} $values {
        append text [list set $key $value] \n
    }
    return [spit $path $text]
}

# The small block's start database and netlist must have been built
proc unit::need_small_block {} {
    set values [small_values]
    need [dict get $values odb] [dict get $values verilog]
    return $values
}

# A hand-written case of tests/cases, placed and routed by its own build.tcl
# into build/NAME when the netlist, the script or OpenROAD has changed. Test
# files run side by side, so the first to come builds it under a lock.
proc unit::routed_case_values {name design} {
    variable root
    set case [file join $root tests cases $name]
    set out [file join $root build $name]
    set build [file join $case build.tcl]
    set stamp [lindex [exec sha256sum << "[slurp [file join $case $design.v]][slurp $build][exec openroad -version]"] 0]
    file mkdir $out
    set lock [file join $out build.lock]
    set waited 0
    while {[catch {open $lock {WRONLY CREAT EXCL}} handle]} {
        if {![catch {string trim [slurp $lock]} owner] && [string is integer -strict $owner]
            && ![file exists /proc/$owner]} {
            file delete $lock
            continue
        }
        after 1000
        if {[incr waited] > 600} {
            error "waited 10 minutes for the $name case's lock $lock"
        }
    }
    puts $handle [pid]
    close $handle
    try {
        set stamp_path [file join $out stamp]
        if {![file exists $stamp_path] || [string trim [slurp $stamp_path]] ne $stamp} {
            file delete [file join $out stamp]
            set ::env(OUT) $out
            set result [run openroad -no_splash -no_init -exit -threads 2 $build]
            unset ::env(OUT)
            spit [file join $out build.log] [dict get $result output]
            if {[dict get $result status] != 0 || ![file exists [file join $out $design.odb]]} {
                error "the $name case did not build:\n[string range [dict get $result output] end-1500 end]"
            }
            spit $stamp_path $stamp\n
        }
    } finally {
        file delete $lock
    }
    return [case_values $case]
}

# The divided-clock case
proc unit::divclk_values {} {
    return [routed_case_values divclk divclk_block]
}

# The case with a clock output port as a named reference pin
proc unit::refpin_values {} {
    return [routed_case_values refpin refpin_block]
}

# Outcome of a run that must stop on bad input: the exit code, the message
# and every file written, with the input database's hash before and after.
proc unit::bad_run {name values args} {
    set folder [fresh bad/$name]
    set config [write_config [file join $folder block.cfg] $values]
    set out [file join $folder out]
    set odb [dict get $values odb]
    set before [expr {[file exists $odb] ? [sha256 $odb] : "-"}]

    # Bad input must stop the start step, so a run that goes on is cut short
    variable tool
    set result [run timeout 300 $tool -config $config -out $out {*}$args]
    set after [expr {[file exists $odb] ? [sha256 $odb] : "-"}]
    set written [expr {[file isdirectory $out] ? [files $out] : {}}]
    set message ""
    if {[file exists [file join $out error.txt]]} {
        set message [string trim [slurp [file join $out error.txt]]]
    }
    return [dict create status [dict get $result status] output [dict get $result output] \
        written $written message $message unchanged [expr {$before eq $after}]]
}

# The verdict a bad-input test expects: exit 2, only error.txt written, one
# message line naming the fault, and the database's bytes as they were.
proc unit::bad_verdict {outcome pattern} {
    set problems {}
    if {[dict get $outcome status] == 124} {
        lappend problems "the run went on past 300 s instead of stopping"
    } elseif {[dict get $outcome status] != 2} {
        lappend problems "exit code [dict get $outcome status], not 2"
    }
    if {[dict get $outcome written] ne {error.txt}} {
        lappend problems "wrote {[dict get $outcome written]}, not only error.txt"
    }
    set message [dict get $outcome message]
    if {[llength [split $message \n]] != 1 || ![string match recover_leakage:* $message]} {
        lappend problems "error.txt is not one recover_leakage message: '$message'"
    } elseif {![regexp -nocase -- $pattern $message]} {
        lappend problems "the message does not match '$pattern': '$message'"
    }
    if {![dict get $outcome unchanged]} {
        lappend problems "the input database changed"
    }
    if {[llength $problems]} {
        return "[join $problems {; }]\n[string range [dict get $outcome output] end-1500 end]"
    }
    return ok
}

# The tool's library, as the steps load it
proc unit::load_tool {} {
    variable root
    uplevel #0 [list source [file join $root tool lib all.tcl]]
}

# Hash of the tool, a configuration's values and the OpenROAD build
proc unit::run_key {values} {
    variable root
    set paths {}
    foreach path [files [file join $root tool]] {
        lappend paths [file join $root tool $path]
    }
    set text [exec sha256sum {*}$paths]
    append text \n $values \n [sha256 [dict get $values odb]] \n [exec openroad -version]
    return [lindex [exec sha256sum << $text] 0]
}

# One run of the tool on the small block with its work folder kept, shared
# by every test file and made again when its key changes. Test files run side
# by side, so the first to come makes it under a lock and the rest wait.
proc unit::shared_run {} {
    variable scratch
    variable threads
    set values [need_small_block]
    set folder [file join $scratch shared]
    set lock [file join $scratch shared.lock]
    file mkdir $scratch
    set key [run_key $values]

    set waited 0
    while {[catch {open $lock {WRONLY CREAT EXCL}} handle]} {
        if {![catch {string trim [slurp $lock]} owner] && [string is integer -strict $owner]
            && $owner ne "" && ![file exists /proc/$owner]} {
            file delete $lock
            continue
        }
        after 2000
        if {[incr waited 2] > 1800} {
            error "waited 30 minutes for the shared run's lock $lock"
        }
    }
    puts $handle [pid]
    close $handle
    try {
        set key_path [file join $folder key]
        if {![file exists $key_path] || [slurp $key_path] ne $key} {
            file delete -force $folder
            file mkdir $folder
            set config [write_config [file join $folder block.cfg] $values]
            set result [recover -config $config -out [file join $folder out] -keep_work -threads $threads]
            spit [file join $folder result.tcl] [list set result $result]
            spit $key_path $key
        }
    } finally {
        file delete $lock
    }
    set reader [interp create -safe]
    $reader eval [slurp [file join $folder result.tcl]]
    set result [$reader eval {set result}]
    interp delete $reader
    return [dict merge $result [dict create folder $folder out [file join $folder out] \
        work [file join $folder out work] config [file join $folder block.cfg] values $values]]
}

# One step of the tool as the driver starts it; returns the exit code and the
# step's status values
proc unit::step {name config work in out {rounds 1}} {
    variable root
    variable threads
    file mkdir $out
    foreach {key value} [list RL_CONFIG $config RL_WORK $work RL_STEP_IN $in RL_STEP_OUT $out RL_ROUNDS $rounds] {
        set ::env($key) $value
    }
    set result [run openroad -no_splash -no_init -exit -threads $threads [file join $root tool steps $name.tcl]]
    foreach key {RL_CONFIG RL_WORK RL_STEP_IN RL_STEP_OUT RL_ROUNDS} {
        unset ::env($key)
    }
    spit [file join $out $name.unit.log] [dict get $result output]
    set status {}
    set path [file join $out status.tcl]
    if {[file exists $path]} {
        set reader [interp create -safe]
        set before [$reader eval {info vars}]
        $reader eval [slurp $path]
        foreach variable [$reader eval {info vars}] {
            if {$variable ni $before} {
                dict set status $variable [$reader eval [list set $variable]]
            }
        }
        interp delete $reader
    }
    if {[dict get $result status] != 0 || ![dict exists $status status] || [dict get $status status] ne "ok"} {
        error "the $name step failed:\n[string range [dict get $result output] end-2000 end]"
    }
    return $status
}

# A hand-written netlist placed and routed in a small die, with parasitics
# that carry no capacitance or resistance for every net, so that its timing
# does not depend on where the cells landed. Returns the folder that holds
# NAME.odb, NAME.v and NAME.spef.
proc unit::build_case {name verilog top lef_files} {
    set folder [fresh $name]
    set script [string map [list @LEFS@ [list $lef_files] @VERILOG@ [list $verilog] @TOP@ $top \
        @ODB@ [list [file join $folder $name.odb]] @NETLIST@ [list [file join $folder $name.v]] \
        @SPEF@ [list [file join $folder $name.spef]]] {
        set_thread_count 2
        foreach lef @LEFS@ {
            read_lef $lef
        }
        read_verilog @VERILOG@
        link_design @TOP@
        initialize_floorplan -die_area {0 0 24 24} -core_area {2.16 2.16 21.84 21.6} -site asap7sc7p5t
        source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
        place_pins -hor_layers M4 -ver_layers M5
        global_placement -skip_io -density 0.5
        detailed_placement
        check_placement
        set_routing_layers -signal M2-M7 -clock M4-M7
        global_route
        detailed_route -droute_end_iter 10 -verbose 0
        write_db @ODB@
        write_verilog @NETLIST@

        set handle [open @SPEF@ w]
        puts $handle "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"@TOP@\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\""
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
    set built [openroad $name.build $script 0]
    if {[dict get $built status] != 0 || ![file exists [file join $folder $name.spef]]} {
        error "the case $name did not build:\n[string range [dict get $built output] end-1500 end]"
    }
    return $folder
}

# The Vt step of every tool run started while this is in force loads hooks
# first. A shim named openroad ahead of the real one on PATH swaps the step's
# script for one that sources the hooks and then the step. Returns the old PATH.
proc unit::hook_vt_step {name hooks} {
    variable root
    set folder [fresh $name.shim]
    set real [lindex [auto_execok openroad] 0]
    if {$real eq ""} {
        error "openroad is not on PATH"
    }
    set step [file join $root tool steps vt.tcl]
    spit [file join $folder hooked_vt.tcl] "$hooks\nsource [list $step]\n"
    spit [file join $folder openroad] [string map [list @REAL@ $real @STEP@ $step \
        @HOOKED@ [file join $folder hooked_vt.tcl]] {#!/bin/sh
last=""
for argument in "$@"; do last="$argument"; done
if [ "$last" = "@STEP@" ]; then
    count=$#
    index=0
    for argument in "$@"; do
        index=$((index + 1))
        if [ $index -lt $count ]; then set -- "$@" "$argument"; fi
    done
    shift $count
    exec @REAL@ "$@" "@HOOKED@"
fi
exec @REAL@ "$@"
}]
    file attributes [file join $folder openroad] -permissions 0755
    set before $::env(PATH)
    set ::env(PATH) "$folder:$before"
    return $before
}
