# Unit test runner: openroad -no_splash -no_init -exit tests/unit/run.tcl

set unit_dir [file dirname [file normalize [info script]]]

# Worker: one test file
if {[info exists ::env(UNIT_TEST_FILE)]} {
    package require tcltest 2.5
    namespace import ::tcltest::*
    tcltest::configure -verbose {body error}
    source [file join $unit_dir support.tcl]

    set file $::env(UNIT_TEST_FILE)
    set load_failures 0
    if {[catch {source $file} message options]} {
        puts "UNIT-ERROR [file tail $file] stopped while loading: $message"
        puts [dict get $options -errorinfo]
        set handle [open $file r]
        set written [regexp -all -line {^\s*test\s+\S+} [read $handle]]
        close $handle
        set load_failures [expr {max(1, $written - $::tcltest::numTests(Total))}]
    }
    puts [format "UNIT-COUNT %d %d %d" $::tcltest::numTests(Passed) \
        [expr {$::tcltest::numTests(Failed) + $load_failures}] $::tcltest::numTests(Skipped)]
    foreach {constraint tests} [array get ::tcltest::skippedBecause] {
        puts "UNIT-SKIP $tests test(s) need the constraint $constraint"
    }
    flush stdout
    exit 0
}

# Parent: each file in a process of its own, because a process holds only one
# design. UNIT_ONLY (a glob on the file's root name) picks files.
set selected [expr {[info exists ::env(UNIT_ONLY)] ? $::env(UNIT_ONLY) : "*"}]
set jobs [expr {[info exists ::env(UNIT_JOBS)] ? $::env(UNIT_JOBS) : 8}]
set timeout [expr {[info exists ::env(UNIT_TIMEOUT)] ? $::env(UNIT_TIMEOUT) : 1800}]
set files [lmap path [lsort [glob -nocomplain -directory $unit_dir *.test]] {
    if {![string match $selected [file rootname [file tail $path]]]} continue
    set path
}]

# Files that start the most tool runs go first, so that the long ones do not
# wait for a free job behind the quick ones.
proc tool_runs {path} {
    set handle [open $path r]
    set count [regexp -all {unit::(step|replay|recover|shared_run|bad_run)\M} [read $handle]]
    close $handle
    return $count
}
set ranked [lsort -integer -decreasing -index 1 [lmap path $files {list $path [tool_runs $path]}]]
set files [lmap entry $ranked {lindex $entry 0}]
if {[llength $files] == 0} {
    puts "no test file matches '$selected'"
    puts "0 passed, 1 failed"
    exit 1
}

set started [clock seconds]
set waiting $files
set running {}
set results {}

proc test_count {path} {
    set handle [open $path r]
    set count [regexp -all -line {^\s*test\s+\S+} [read $handle]]
    close $handle
    return [expr {max($count, 1)}]
}

proc launch {} {
    global waiting running jobs unit_dir timeout
    while {[llength $waiting] && [dict size $running] < $jobs} {
        set path [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        set ::env(UNIT_TEST_FILE) $path
        set channel [open |[list openroad -no_splash -no_init -exit [file join $unit_dir run.tcl] 2>@1] r]
        unset ::env(UNIT_TEST_FILE)
        fconfigure $channel -blocking 0 -buffering line
        set timer [after [expr {$timeout * 1000}] [list expire $channel]]
        dict set running $channel [dict create path $path timer $timer begun [clock seconds]]
        set ::output($channel) ""
        set ::expired($channel) 0
        fileevent $channel readable [list collect $channel]
    }
    if {[dict size $running] == 0} {
        set ::finished 1
    }
}

proc expire {channel} {
    set ::expired($channel) 1
    catch {exec kill [pid $channel]}
}

proc collect {channel} {
    global running
    append ::output($channel) [read $channel]
    if {![eof $channel]} return

    set entry [dict get $running $channel]
    dict set entry text $::output($channel)
    dict set entry expired $::expired($channel)
    unset ::output($channel) ::expired($channel)
    after cancel [dict get $entry timer]
    fconfigure $channel -blocking 1
    catch {close $channel}
    dict unset running $channel
    report $entry
    launch
}

# Failure blocks, skip reasons and the file's counts
proc report {entry} {
    global results
    set name [file tail [dict get $entry path]]
    set seconds [expr {[clock seconds] - [dict get $entry begun]}]
    set counts {}
    set printing 0
    foreach line [split [dict get $entry text] \n] {
        if {[regexp {^==== \S+ .*FAILED$} $line] || [string match "UNIT-ERROR *" $line]} {
            set printing 1
        }
        if {$printing} {
            puts $line
        }
        if {[regexp {^==== (\S+) FAILED$} $line -> test_name]} {
            set printing 0
            puts ""
            lappend ::failed_names $test_name
        }
        if {[string match "UNIT-SKIP *" $line]} {
            puts "$name: skipped: [string range $line 10 end]"
        }
        regexp {^UNIT-COUNT (\d+) (\d+) (\d+)$} $line -> passed failed skipped
        if {[info exists passed]} {
            set counts [list $passed $failed $skipped]
        }
    }
    if {$counts eq {}} {
        set why [expr {[dict get $entry expired] ? "timed out" : "ended without a result"}]
        set tail [lrange [split [string trimright [dict get $entry text] \n] \n] end-15 end]
        puts "$name $why after $seconds s, so each of its tests counts as failed. Its last lines:"
        puts [join $tail \n]
        set counts [list 0 [test_count [dict get $entry path]] 0]
    }
    lassign $counts passed failed skipped
    puts [format "%-28s %3d passed %3d failed %3d skipped %4d s" $name $passed $failed $skipped $seconds]
    dict set results $name $counts
}

# A fault in the runner itself must not hang or pass
interp bgerror {} [list apply {{message options} {
    puts "runner error: $message"
    puts [dict get $options -errorinfo]
    puts "0 passed, 1 failed"
    exit 1
}}]

launch
if {![info exists finished]} {
    vwait finished
}

set passed 0
set failed 0
set skipped 0
dict for {name counts} $results {
    incr passed [lindex $counts 0]
    incr failed [lindex $counts 1]
    incr skipped [lindex $counts 2]
}
# Listed misses: failing tests that stay in, each with its reason in known_misses.tsv. Only a
# failure that is not listed, or one that has no test name (a crashed file), fails the run.
set listed {}
set handle [open [file join $unit_dir known_misses.tsv] r]
foreach line [split [read $handle] \n] {
    if {$line eq {} || [string index $line 0] eq "#"} continue
    lassign [split $line \t] test_name reason
    dict set listed $test_name $reason
}
close $handle
set failed_names [expr {[info exists failed_names] ? $failed_names : {}}]
set unlisted [expr {$failed - [llength $failed_names]}]
foreach test_name $failed_names {
    if {[dict exists $listed $test_name]} {
        puts "listed miss: $test_name: [dict get $listed $test_name]"
    } else {
        incr unlisted
    }
}
dict for {test_name reason} $listed {
    if {$test_name ni $failed_names && [string match $selected [lindex [split $test_name -] 0]]} {
        puts "note: listed miss $test_name did not fail in this run"
    }
}

puts "unit tests took [expr {[clock seconds] - $started}] s"
if {$skipped} {
    puts "$passed passed, $failed failed, $skipped skipped"
} else {
    puts "$passed passed, $failed failed"
}
exit [expr {$unlisted > 0}]
