#!/usr/bin/env tclsh
# Plants each fault of faults/table.tsv in a copy of the tree and runs its catch command there.
# tclsh scripts/faults/plant.tcl [-only ID] [-table FILE] [-out DIR]
#
# Rows marked equivalent stay listed and are not planted. Every other row must
# be caught (its command exits non-zero), and every catch command must pass on
# an unchanged copy first, or the run fails.

set options [dict create -only {} -table faults/table.tsv -out build/faults -timeout 1800]
foreach {key value} $argv {
    if {![dict exists $options $key]} {
        puts stderr "plant: unknown option $key"
        exit 2
    }
    dict set options $key $value
}
set root [pwd]
set out [file normalize [dict get $options -out]]
set build [file normalize [file join $root build]]

proc read_rows {path} {
    if {![file exists $path]} {
        error "plant: no fault table at $path"
    }
    set handle [open $path r]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    set header [split [lindex $lines 0] "\t"]
    if {$header ne {id file proc line operator from to catch status note}} {
        error "plant: unexpected header in $path"
    }
    set rows {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line "\t"]
        if {[llength $fields] != 10} {
            error "plant: row '$line' has [llength $fields] fields, not 10"
        }
        set row {}
        foreach name $header value $fields {
            dict set row $name $value
        }
        lappend rows $row
    }
    if {![llength $rows]} {
        error "plant: the fault table is empty"
    }
    return $rows
}

# Tracked files into a fresh folder, with build/ shared
proc copy_tree {folder} {
    global root build
    file delete -force $folder
    file mkdir $folder
    foreach path [split [string trim [exec git -C $root ls-files]] "\n"] {
        if {$path eq "build"} continue
        file mkdir [file dirname [file join $folder $path]]
        file copy -force [file join $root $path] [file join $folder $path]
    }
    file link -symbolic [file join $folder build] $build
}

proc mutate {folder row} {
    set path [file join $folder [dict get $row file]]
    if {![file exists $path]} {
        error "fault [dict get $row id]: [dict get $row file] is gone; its row must be followed to the line's new place"
    }
    set handle [open $path r]
    set lines [split [read $handle] "\n"]
    close $handle
    set proc_name -
    set matches {}
    set index -1
    foreach line $lines {
        incr index
        if {[regexp {^\s*proc\s+(\S+)} $line -> name]} {
            set proc_name $name
        }
        if {[string trim $line] eq [dict get $row line] && $proc_name eq [dict get $row proc]} {
            lappend matches $index
        }
    }
    if {[llength $matches] != 1} {
        error "fault [dict get $row id]: [llength $matches] lines of [dict get $row file] match '[dict get $row line]' in [dict get $row proc]"
    }
    set index [lindex $matches 0]
    set line [lindex $lines $index]
    set from [dict get $row from]
    set to [dict get $row to]
    if {[dict get $row operator] eq "number_halve"} {
        set pattern "(^|\[\\s{(\])[string map {. \\.} $from](?=\[\\s})\\\];\]|$)"
        if {![regsub $pattern $line "\\1$to" changed]} {
            error "fault [dict get $row id]: number $from not found"
        }
    } else {
        set at [string first $from $line]
        if {$at < 0} {
            error "fault [dict get $row id]: '$from' not found in its line"
        }
        set changed [string replace $line $at [expr {$at + [string length $from] - 1}] $to]
    }
    lset lines $index $changed
    set handle [open $path w]
    puts -nonewline $handle [join $lines "\n"]
    close $handle
}

proc run_catch {folder command log} {
    global options
    set script [file rootname $log].sh
    set handle [open $script w]
    puts $handle "cd '$folder'"
    puts $handle $command
    close $handle
    set code [catch {exec timeout [dict get $options -timeout] bash $script >& $log} message]
    if {!$code} {
        return 0
    }
    if {[lindex $::errorCode 0] eq "CHILDSTATUS"} {
        return [lindex $::errorCode 2]
    }
    error "could not run '$command': $message"
}

set rows [read_rows [dict get $options -table]]
if {[dict get $options -only] ne {}} {
    set rows [lmap row $rows {
        if {[dict get $row id] ne [dict get $options -only]} continue
        set row
    }]
}
file mkdir $out

# Each catch command on an unchanged copy
set clean [file join $out clean]
copy_tree $clean
set commands {}
foreach row $rows {
    if {[dict get $row status] ne "equivalent"} {
        dict set commands [dict get $row catch] 1
    }
}
set number 0
set failed 0
foreach command [dict keys $commands] {
    incr number
    set log [file join $out clean-$number.log]
    set status [run_catch $clean $command $log]
    if {$status != 0} {
        puts "faults: '$command' fails on an unchanged copy (exit $status, log $log)"
        incr failed
    }
}

# Each fault in its own copy
set caught 0
set missed 0
foreach row $rows {
    set id [dict get $row id]
    if {[dict get $row status] eq "equivalent"} {
        puts "fault $id: listed as equivalent, not planted ([dict get $row note])"
        continue
    }
    set folder [file join $out fault-$id]
    copy_tree $folder
    if {[catch {mutate $folder $row} message]} {
        puts "fault $id: $message"
        incr missed
        continue
    }
    set log [file join $out fault-$id.log]
    set status [run_catch $folder [dict get $row catch] $log]
    if {$status != 0} {
        puts "fault $id caught: [dict get $row file] ([dict get $row proc]) [dict get $row operator], exit $status"
        incr caught
    } else {
        puts "fault $id MISSED: [dict get $row file] ([dict get $row proc]) [dict get $row operator]; log $log"
        incr missed
    }
    file delete -force $folder
}
file delete -force $clean
puts "$caught passed, [expr {$missed + $failed}] failed"
exit [expr {$missed + $failed > 0}]
