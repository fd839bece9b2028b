# Helpers shared by the unit tests

namespace eval unit {
    variable root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
    variable cases [file join $root tests cases small]
    variable scratch [file join $root build tests]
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
    set folder [file join [fresh $name.script] ]
    set path [file join $folder script.tcl]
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
    $slave eval [slurp $path]
    set values {}
    foreach name [$slave eval {info vars}] {
        if {$name in {FLOW_HOME PDK_ROOT}} continue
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

# The small block's configuration with every path made absolute
proc unit::small_values {} {
    variable cases
    set values [config_values [file join $cases block.cfg]]
    foreach key {odb verilog extraction_rules noise} {
        dict set values $key [absolute $cases [dict get $values $key]]
    }
    dict set values lef_files [lmap name [dict get $values lef_files] {absolute $cases $name}]
    set modes {}
    dict for {mode body} [dict get $values modes] {
        dict set body sdc [lmap name [dict get $body sdc] {absolute $cases $name}]
        dict set modes $mode $body
    }
    dict set values modes $modes
    set corners {}
    dict for {corner body} [dict get $values corners] {
        dict set body liberty [lmap name [dict get $body liberty] {absolute $cases $name}]
        dict set corners $corner $body
    }
    dict set values corners $corners
    return $values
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

# Outcome of a run that must stop on bad input: the exit code, the message
# and every file written, with the input database's hash before and after.
proc unit::bad_run {name values args} {
    set folder [fresh bad/$name]
    set config [write_config [file join $folder block.cfg] $values]
    set out [file join $folder out]
    set odb [dict get $values odb]
    set before [expr {[file exists $odb] ? [sha256 $odb] : "-"}]
    set result [recover -config $config -out $out {*}$args]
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
    if {[dict get $outcome status] != 2} {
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
    if {[info exists ::env(UNIT_TOOL_PARTS)]} {
        namespace eval ::rl {}
        foreach part $::env(UNIT_TOOL_PARTS) {
            uplevel #0 [list source [file join $root tool lib $part.tcl]]
        }
        return
    }
    uplevel #0 [list source [file join $root tool lib all.tcl]]
}
