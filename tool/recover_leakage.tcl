# recover_leakage driver: every step runs as a fresh OpenROAD process, and state passes through files

namespace eval rl::driver {
    variable tool [file dirname [file normalize [info script]]]
    variable usage "usage: recover_leakage -config FILE -out DIR \[-rounds N\] \[-threads N\] \[-phases {1 2 3}\] \[-keep_work\]"
}

foreach name {config load report changes} {
    source [file join $rl::driver::tool lib $name.tcl]
}
unset name

proc rl::driver::input_failure {message} {
    return -code error -errorcode {RL INPUT} $message
}

proc rl::driver::arguments {words} {
    variable usage
    set options [dict create -config "" -out "" -rounds "" -threads "" -phases {1 2 3} -keep_work 0]
    while {[llength $words]} {
        set words [lassign $words option]
        if {$option eq "-keep_work"} {
            dict set options -keep_work 1
            continue
        }
        if {![dict exists $options $option] || ![llength $words]} {
            input_failure "recover_leakage: unknown option or missing value '$option'\n$usage"
        }
        set words [lassign $words value]
        dict set options $option $value
    }
    foreach option {-config -out} {
        if {[dict get $options $option] eq ""} {
            input_failure "recover_leakage: $option is required\n$usage"
        }
    }
    set rounds [dict get $options -rounds]
    if {$rounds ne "" && (![string is integer -strict $rounds] || $rounds < 0)} {
        input_failure "recover_leakage: -rounds must be a whole number"
    }
    set threads [dict get $options -threads]
    if {$threads eq ""} {
        dict set options -threads [exec nproc]
    } elseif {![string is integer -strict $threads] || $threads < 1} {
        input_failure "recover_leakage: -threads must be a whole number of at least 1"
    }
    set phases [dict get $options -phases]
    if {![llength $phases] || [llength [lsearch -all -inline -not -regexp $phases {^[123]$}]]} {
        input_failure "recover_leakage: -phases takes a list of 1, 2 and 3"
    }
    return $options
}

# One step as its own process; returns its status dict, or raises with the step's message
proc rl::driver::step {name in out} {
    variable tool
    variable context
    file mkdir $out
    file delete -force [file join $out status.tcl]
    set environment [dict create RL_CONFIG [dict get $context config] RL_WORK [dict get $context work] \
        RL_STEP_IN $in RL_STEP_OUT $out RL_ROUNDS [dict get $context rounds]]
    set saved {}
    dict for {key value} $environment {
        if {[info exists ::env($key)]} {
            dict set saved $key $::env($key)
        }
        set ::env($key) $value
    }
    set log [file join $out $name.log]
    set command [list openroad -no_splash -no_init -exit -threads [dict get $context threads] \
        [file join $tool steps $name.tcl]]

    # Side-by-side runs that name the same lock files run at most one heavy step per file at a time.
    # The start and final steps check the routing and the route step routes, and they take the most
    # memory. Exit status 75 means a slot is busy.
    set locked [expr {$name in {start route final} && [info exists ::env(RL_STEP_SLOTS)]
        && [llength $::env(RL_STEP_SLOTS)]}]
    if {$locked} {
        set command [list sh -c {
            while :; do
                for slot in $RL_STEP_SLOTS; do
                    flock -n -E 75 "$slot" sh -c 'echo "lock: held from $(date +%s%3N) on $0"; exec "$@"' "$slot" "$@"
                    status=$?
                    [ $status -ne 75 ] && exit $status
                done
                sleep 5
            done
        } route {*}$command]
    }
    set started [clock milliseconds]
    set code [catch {
        exec {*}$command >& $log
    } result options]
    set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    if {$locked} {
        set handle [open $log r]
        set first [gets $handle]
        close $handle
        if {[regexp {^lock: held from (\d+) on (.*)$} $first -> held slot]} {
            set waited [expr {($held - $started) / 1000.0}]
            set seconds [expr {$seconds - $waited}]
            puts "recover_leakage: the $name step in [file tail $out] waited [format %.0f $waited] s for $slot"
        }
    }
    dict for {key value} $environment {
        if {[dict exists $saved $key]} {
            set ::env($key) [dict get $saved $key]
        } else {
            unset ::env($key)
        }
    }
    set exit 0
    if {$code} {
        set exit 1
        set errorcode [dict get $options -errorcode]
        if {[lindex $errorcode 0] eq "CHILDSTATUS"} {
            set exit [lindex $errorcode 2]
        }
    }
    if {[catch {record $out status.tcl} status]} {
        set status {}
    }

    # The step reports its own peak resident memory; a step that left no status has none
    set peak -
    if {[dict exists $status peak_mb] && [string is integer -strict [dict get $status peak_mb]]} {
        set peak [dict get $status peak_mb]
    }
    set handle [open [file join [dict get $context work] steps.tsv] a]
    puts $handle [format "%s\t%.1f\t%d\t%s" [file tail $out]/$name $seconds $exit $peak]
    close $handle
    dict lappend context steps $name [list $seconds $peak]
    if {$exit != 0 || ![dict exists $status status] || [dict get $status status] ne "ok"} {
        set message "recover_leakage: the $name step failed (exit $exit); see $log"
        if {[dict exists $status message]} {
            set message [dict get $status message]
        } elseif {![dict exists $status status]} {
            set message "recover_leakage: the $name step left no status (exit $exit); see $log"
        }
        # Only the start step judges the inputs; a later step that calls its input bad has found a fault of ours
        set kind [expr {$exit == 2 && $name eq "start" ? "RL INPUT" : "RL INTERNAL"}]
        return -code error -errorcode $kind $message
    }
    return $status
}

proc rl::driver::record {folder file} {
    set path [file join $folder $file]
    if {![file readable $path]} {
        return {}
    }
    set reader [interp create -safe]
    set before [$reader eval {info vars}]
    set code [catch {$reader invokehidden source $path} message]
    set values {}
    if {!$code} {
        foreach name [$reader eval {info vars}] {
            if {$name ni $before} {
                dict set values $name [$reader eval [list set $name]]
            }
        }
    }
    interp delete $reader
    if {$code} {
        rl::internal_error "cannot read $path: $message"
    }
    return $values
}

proc rl::driver::write_file {path text} {
    set handle [open $path.tmp w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $path.tmp $path
}

# Phase 1: evaluate, route, extract and judge, up to the round limit
proc rl::driver::phase1 {work} {
    variable context
    set rounds 0
    for {set round 1} {$round <= [dict get $context rounds]} {incr round} {
        set folder [file join $work round$round]
        file delete -force $folder
        step evaluate "" $folder
        set evaluated [record $folder evaluate_result.tcl]
        if {![dict exists $evaluated batch_size] || [dict get $evaluated batch_size] == 0} {
            file delete -force $folder
            break
        }
        incr rounds
        step route "" $folder
        set routed [record $folder route_result.tcl]
        if {[dict exists $routed router_stops]} {
            dict incr context router_stops [dict get $routed router_stops]
        }
        if {[dict exists $routed routed] && [dict get $routed routed]} {
            step extract $folder $folder
        }
        step judge "" $folder
        set queue [file join $work queue.tsv]
        if {![file exists $queue] || [llength [rl::load::read_lines $queue]] <= 1} {
            break
        }
    }
    dict set context rounds_run $rounds
}

# Kept changes in order: every passed round, then the Vt batch
proc rl::driver::change_batches {work} {
    set batches {}
    set number 0
    foreach folder [lsort -dictionary [glob -nocomplain -directory $work -type d round*]] {
        set verdict [record $folder verdict.tcl]
        if {![dict exists $verdict verdict] || [dict get $verdict verdict] ne "pass"} continue
        set moves {}
        set lines [rl::load::read_lines [file join $folder moves.tsv]]
        foreach line [lsort -integer -index 0 [lmap line [lrange $lines 1 end] {split $line \t}]] {
            lappend moves [lindex $line 1]
        }
        lappend batches [list [incr number] eco $moves]
    }
    set vt [file join $work vt batch.tcl]
    if {[file exists $vt]} {
        set moves {}
        foreach line [rl::load::read_lines $vt] {
            if {[lindex $line 0] eq "replace_master"} {
                lappend moves $line
            }
        }
        if {[llength $moves]} {
            lappend batches [list [incr number] vt $moves]
        }
    }
    return $batches
}

proc rl::driver::run {words} {
    variable context
    set options [arguments $words]
    set config [file normalize [dict get $options -config]]
    set out [file normalize [dict get $options -out]]
    set work [file join $out work]
    set started [clock milliseconds]

    # Earlier results in DIR would be mistaken for this run's
    file mkdir $out
    foreach name {final.odb final.def final.v parasitics candidates.tsv summary.txt changes.tcl error.txt logs work} {
        file delete -force [file join $out $name]
    }

    # The configuration and its files are checked here first, and again with the design in the start step
    rl::config::read $config
    rl::load::check_inputs
    set rounds [dict get $options -rounds]
    if {$rounds eq ""} {
        set rounds [rl::config::get rounds]
    }
    set context [dict create config $config work $work threads [dict get $options -threads] rounds $rounds \
        steps {} router_stops 0 rounds_run 0]
    set phases [dict get $options -phases]

    file mkdir $work
    set start [step start "" [file join $work start]]
    write_file [file join $work kept] "start\n"

    if {1 in $phases && $rounds > 0} {
        phase1 $work
    }
    set kept [file join $work [string trim [lindex [rl::load::read_lines [file join $work kept]] 0]]]
    if {!(2 in $phases)} {
        set ::env(RL_SKIP_SWAPS) 1
    }
    set code [catch {step vt $kept [file join $work vt]} message failure]
    unset -nocomplain ::env(RL_SKIP_SWAPS)
    if {$code} {
        return -options $failure $message
    }

    # Results
    set vt [file join $work vt]
    foreach name {final.odb final.def final.v} {
        file copy -force [file join $vt $name] [file join $out $name]
    }
    set verdict PASS
    if {3 in $phases} {
        set final [step final $vt [file join $work final]]
        set verdict [dict get $final verdict]
        set spef [file join $work final spef]
    } else {
        step extract $vt $vt
        set spef [file join $vt spef]
    }
    file mkdir [file join $out parasitics]
    foreach path [glob -directory $spef *.spef] {
        file copy -force $path [file join $out parasitics [file tail $path]]
    }
    file copy -force [file join $work candidates.tsv] [file join $out candidates.tsv]
    rl::changes::write [file join $out changes.tcl] [dict get $start fingerprint] [change_batches $work]

    # Summary, with every step's time
    if {3 in $phases} {
        set figures [dict get [record [file join $work final] figures.tcl] figures]
        set moves {vt 0 downsize 0 remove 0}
        set backed_out 0
        foreach row [rl::report::read_candidates [file join $out candidates.tsv]] {
            if {[dict get $row outcome] eq "kept"} {
                dict incr moves [dict get $row move]
            }
            if {[dict get $row reason] eq "backed_out"} {
                incr backed_out
            }
        }
        dict set figures moves [list [dict get $moves vt] [dict get $moves downsize] [dict get $moves remove]]
        dict set figures rounds [list [dict get $context rounds_run] $backed_out [dict get $context router_stops]]
        set vt_status [record $vt status.tcl]
        set pass {}
        foreach key {waiting refused_estimate retried recovered budget_left guard_left} {
            dict set pass $key [expr {[dict exists $vt_status $key] ? [dict get $vt_status $key] : 0}]
        }
        dict set figures vt_pass $pass
        if {[dict get $pass guard_left]} {
            dict lappend figures notes "the Vt pass reached its time guard with [dict get $pass guard_left] swaps left"
        }
        dict set figures steps [dict get $context steps]
        dict set figures total_seconds [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]]
        rl::report::write_summary [file join $out summary.txt] $figures
    }
    # Step logs and status files outlive the work folder
    file mkdir [file join $out logs]
    foreach path [glob -nocomplain -directory $work -type f */*.log */status.tcl */*_result.tcl */verdict.tcl \
            steps.tsv] {
        set name [string map {/ .} [string range $path [string length $work]+1 end]]
        file copy -force $path [file join $out logs $name]
    }
    if {![dict get $options -keep_work]} {
        file delete -force $work
    }
    return [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Entry point: returns the exit code, and writes error.txt on failure
proc recover_leakage {args} {
    set out ""
    set position [lsearch -exact $args -out]
    if {$position >= 0 && $position + 1 < [llength $args]} {
        set out [file normalize [lindex $args $position+1]]
    }
    set code [catch {rl::driver::run $args} result options]
    if {!$code} {
        if {$result != 0} {
            puts stderr "recover_leakage: phase 3 found a rule broken; see $out/summary.txt"
        }
        return $result
    }
    set errorcode [dict get $options -errorcode]
    set input [expr {[lrange $errorcode 0 1] eq {RL INPUT}}]
    if {![string match recover_leakage:* $result]} {
        set result "recover_leakage: internal failure: $result"
        if {!$input} {
            append result "\n[dict get $options -errorinfo]"
        }
    }
    puts stderr $result
    if {$out ne ""} {
        if {$input} {
            # Bad input leaves nothing in DIR but the message
            file delete -force [file join $out work]
        }
        file mkdir $out
        rl::driver::write_file [file join $out error.txt] "$result\n"
    }
    return [expr {$input ? 2 : 1}]
}
