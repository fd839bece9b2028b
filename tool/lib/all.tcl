# Library of the recover_leakage steps

namespace eval rl {
    variable lib_dir [file dirname [file normalize [info script]]]
    variable tool_dir [file dirname $lib_dir]
}

foreach name {config load timing leakage families untouched changes phase1 eco reach judge phase2 report} {
    set path [file join $rl::lib_dir $name.tcl]
    if {![file readable $path]} {
        error "recover_leakage: the tool is incomplete, $path is missing"
    }
    source $path
}
unset name path

# Step plumbing
namespace eval rl::step {
    variable status {}
    variable started [clock milliseconds]
}

proc rl::step::set_status {key value} {
    variable status
    dict set status $key $value
}

# Resident memory of this process in MB, as {now peak}
proc rl::step::memory {} {
    set now 0
    set peak 0
    set handle [open /proc/self/status r]
    foreach line [split [read $handle] "\n"] {
        regexp {^VmRSS:\s*(\d+)\s*kB} $line -> now
        regexp {^VmHWM:\s*(\d+)\s*kB} $line -> peak
    }
    close $handle
    return [list [expr {$now / 1024}] [expr {$peak / 1024}]]
}

# A line in the step's log with the memory at that point
proc rl::step::mark {label} {
    variable started
    lassign [memory] now peak
    puts [format "memory: %-28s rss_mb %6d peak_mb %6d at %.1f s" $label $now $peak \
              [expr {([clock milliseconds] - $started) / 1000.0}]]
    flush stdout
}

proc rl::step::folder {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        rl::internal_error "the step was started without $name"
    }
    return $::env($name)
}

proc rl::step::write_status {path state message} {
    variable status
    set handle [open $path.tmp w]
    puts $handle [list set status $state]
    if {$message ne ""} {
        puts $handle [list set message $message]
    }
    dict for {key value} $status {
        puts $handle [list set $key $value]
    }
    close $handle
    file rename -force $path.tmp $path
}

proc rl::step::read_status {folder} {
    set path [file join $folder status.tcl]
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
    return $values
}

# Runs a step body, then exits 0, 1 (internal) or 2 (input)
proc rl::step::run {body} {
    set out [folder RL_STEP_OUT]
    file mkdir $out
    set code [catch {uplevel #0 $body} message options]
    mark end
    set_status peak_mb [lindex [memory] 1]
    if {$code == 0 || $code == 2} {
        write_status [file join $out status.tcl] ok ""
        exit 0
    }
    set input [expr {[dict exists $options -errorcode] && [lrange [dict get $options -errorcode] 0 1] eq {RL INPUT}}]
    if {![string match recover_leakage:* $message]} {
        set message "recover_leakage: internal failure: $message"
    }
    puts stderr $message
    if {!$input} {
        puts stderr [dict get $options -errorinfo]
    }
    write_status [file join $out status.tcl] fail $message
    exit [expr {$input ? 2 : 1}]
}
