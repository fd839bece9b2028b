#!/usr/bin/env tclsh
# Release bars of a result against its start, from two sign-off runs
package require json

proc usage {} {
    puts stderr "usage: compare_bars.tcl -start RUN -result RUN -start_slacks FILE -result_slacks FILE -noise FILE\
        \[-start_leakage FILE -result_leakage FILE\] \[-corners {TABLE_CORNER SIGNOFF_CORNER ...}\]"
    exit 2
}

array set arg {-corners {}}
if {[llength $argv] % 2} usage
foreach {name value} $argv {
    if {$name ni {-start -result -start_slacks -result_slacks -noise -start_leakage -result_leakage -corners}} usage
    set arg($name) $value
}
foreach name {-start -result -start_slacks -result_slacks -noise} {
    if {![info exists arg($name)]} usage
}
if {[catch {dict size $arg(-corners)}]} usage

# The slack tables print 2 decimals and sign-off 6 decimals of a ns, so a table written from
# sign-off's own parasitics and constraints agrees with its worst slack to well within this.
set agree_ps 0.01
set leakage_cut_pct 15.0
set epsilon 1e-6

# file reading

proc lines_of {file} {
    if {![file readable $file]} { error "$file is missing or unreadable" }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set lines [split [string trimright $text \n] \n]
    if {![llength $lines] || [lindex $lines 0] eq ""} { error "$file is empty" }
    return $lines
}

# Tcl also reads Inf and NaN as doubles, which no report should hold
proc is_number {word} {
    regexp {^[-+]?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][-+]?[0-9]+)?$} $word
}

proc number {word file line} {
    if {![is_number $word]} { error "$file: no number in line: $line" }
    return $word
}

proc table_rows {file header} {
    set lines [lines_of $file]
    while {[string match #* [lindex $lines 0]]} { set lines [lrange $lines 1 end] }
    if {[lindex $lines 0] ne [join $header \t]} { error "$file: the header is not [join $header { }]" }
    set rows {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} { error "$file: unparsed line: $line" }
        lappend rows $fields
    }
    if {![llength $rows]} { error "$file has no rows" }
    return $rows
}

# sign-off reports

proc report {side} {
    global arg report_cache
    if {![info exists report_cache($side)]} {
        set file [file join $arg(-$side) report.json]
        set text [join [lines_of $file] \n]
        if {[catch {json::json2dict $text} parsed]} { error "$file is not JSON: $parsed" }
        set report_cache($side) $parsed
    }
    return $report_cache($side)
}

proc section {side check} {
    set checks {}
    if {[dict exists [report $side] checks]} { set checks [dict get [report $side] checks] }
    if {![dict exists $checks $check]} { error "the $side run has no $check check" }
    set found [dict get $checks $check]
    if {![dict exists $found items]} { error "the $side run's $check check has no items" }
    foreach item [dict get $found items] {
        if {[dict get $item status] eq "error"} {
            error "sign-off could not run $check in the $side run ([dict get $item name]: [dict get $item text])"
        }
    }
    return $found
}

proc figure {side check name} {
    set found [section $side $check]
    if {![dict exists $found figures $name value]} { error "the $side run gives no $name in its $check check" }
    set value [dict get $found figures $name value]
    if {![is_number $value]} { error "the $side run's $name is not a number: $value" }
    return $value
}

# Counts from item texts such as "3 pins over; worst ..." or "0 shorts", by item name
proc counts {side check pattern} {
    set found {}
    foreach item [dict get [section $side $check] items] {
        set name [dict get $item name]
        if {![regexp $pattern $name]} continue
        if {![regexp {^(\d+) } [dict get $item text] -> count]} {
            error "the $side run's item $check $name gives no count: [dict get $item text]"
        }
        dict set found $name $count
    }
    return $found
}

# slack and noise tables

proc read_slacks {file} {
    set table {}
    foreach row [table_rows $file {view analysis endpoint slack_ps}] {
        lassign $row view analysis endpoint slack
        if {[llength [split $view /]] != 2 || $analysis ni {max min} || $endpoint eq ""} {
            error "$file: unparsed line: [join $row \t]"
        }
        if {[dict exists $table "$view $analysis" $endpoint]} { error "$file: $view $analysis $endpoint appears twice" }
        dict set table "$view $analysis" $endpoint [number $slack $file [join $row \t]]
    }
    return $table
}

proc read_noise {file} {
    set lines [lines_of $file]
    set first [lindex $lines 0]
    if {![regexp {^# run: \S} $first] && ![regexp {^#.*\mruns/[^ ()]+\.md} $first]} {
        error "$file does not name the run that measured it (# run: ...)"
    }
    set noise {}
    foreach row [table_rows $file {view analysis endpoint_shift_ps wns_shift_ps tns_shift_ps}] {
        set line [join $row \t]
        lassign $row view analysis endpoint wns tns
        if {$analysis ni {max min}} { error "$file: unparsed line: $line" }
        foreach value [lrange $row 2 end] {
            if {[number $value $file $line] < 0} { error "$file: a shift is negative: $line" }
        }
        if {[dict exists $noise "$view $analysis"]} { error "$file: $view $analysis appears twice" }
        dict set noise "$view $analysis" [dict create wns $wns tns $tns]
    }
    return $noise
}

# Every worst slack that sign-off reports must be in the table and agree with it, and the reverse.
# The tables may name corners as the tool does, and -corners maps those names to sign-off's.
proc agree_with_signoff {side table} {
    global agree_ps epsilon arg
    set figures [dict get [section $side slack] figures]
    # Only the timing corners that -corners names are sign-off views of the bars. The typical
    # corner is there for leakage, and its slack is printed but not judged.
    set judged [lmap {own theirs} $arg(-corners) {set theirs}]
    foreach name [dict keys $figures] {
        if {![regexp {^(setup|hold)_slack_(.+)_ns$} $name -> word view]} continue
        if {[llength $judged] && [lindex [split $view _] end] ni $judged} {
            puts [format "note: %s at %s is %.1f ps, not judged" $word $view [expr {1000.0 * [dict get $figures $name value]}]]
            continue
        }
        dict set wanted "$word $view" $name
    }
    foreach key [dict keys $table] {
        lassign [split [lindex $key 0] /] mode corner
        if {[dict exists $arg(-corners) $corner]} { set corner [dict get $arg(-corners) $corner] }
        set word [expr {[lindex $key 1] eq "max" ? "setup" : "hold"}]
        set name ${word}_slack_${mode}_${corner}_ns
        set signoff [expr {1000.0 * [figure $side slack $name]}]
        set worst [tcl::mathfunc::min {*}[dict values [dict get $table $key]]]
        if {abs($worst - $signoff) > $agree_ps + $epsilon} {
            error [format "the %s slack table's worst %s is %.2f ps, and sign-off's %.3f ps" $side $key $worst $signoff]
        }
        dict unset wanted "$word ${mode}_${corner}"
    }
    if {[dict size $wanted]} {
        error "the $side slack table has no rows for sign-off's [join [dict values $wanted] {, }]"
    }
}

# standard-cell leakage

proc signoff_leakage {side} {
    global arg
    set folder $arg(-$side)
    set total ""
    foreach item [dict get [section $side power] items] {
        if {[dict get $item name] eq "total"} { set total [dict get $item text] }
    }
    if {![regexp {, corner (\S+)$} $total -> corner]} { error "the $side run's power check names no corner" }

    # Sign-off measures clock slew only at the typical corner, so its items tell which corner that is.
    set typical 0
    foreach item [dict get [section $side clocks] items] {
        if {[string match slew/*/$corner [dict get $item name]]} { set typical 1 }
    }
    if {!$typical} { error "the $side run's power corner $corner is not its typical corner" }

    set survey [file join $folder placement survey.tsv]
    set kind {}
    foreach line [lines_of $survey] {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "master"} continue
        if {[llength $fields] != 5} { error "$survey: unparsed line: $line" }
        dict set kind [lindex $fields 1] [lindex $fields 2]
    }

    set file [file join $folder power instances.tsv]
    set cells 0.0
    set macros 0.0
    foreach row [table_rows $file {instance cell internal_w switching_w leakage_w total_w}] {
        set watts [number [lindex $row 4] $file [join $row \t]]
        set master [lindex $row 1]
        if {![dict exists $kind $master]} { error "$file: $master is not in the layout's masters" }
        if {[string match BLOCK* [dict get $kind $master]]} {
            set macros [expr {$macros + $watts * 1e9}]
        } else {
            set cells [expr {$cells + $watts * 1e9}]
        }
    }
    return [list $cells $macros "sign-off's power table at corner $corner"]
}

# The flow's table lists every instance in nW with a macro flag, or only standard cells in pW
proc flow_leakage {side} {
    global arg
    if {![info exists arg(-${side}_leakage)]} { error "no -${side}_leakage table was given" }
    set file $arg(-${side}_leakage)
    set cells 0.0
    set macros 0.0
    if {[lindex [lines_of $file] 0] eq "instance\tmaster\tflavour\tarea_um2\tleakage_pw"} {
        foreach row [table_rows $file {instance master flavour area_um2 leakage_pw}] {
            set cells [expr {$cells + [number [lindex $row 4] $file [join $row \t]] / 1000.0}]
        }
        return [list $cells {} "the flow's leakage tables, which hold standard cells only"]
    }
    foreach row [table_rows $file {instance master leakage_nw is_macro}] {
        set nanowatts [number [lindex $row 2] $file [join $row \t]]
        switch -- [lindex $row 3] {
            1 { set macros [expr {$macros + $nanowatts}] }
            0 { set cells [expr {$cells + $nanowatts}] }
            default { error "$file: unparsed line: [join $row \t]" }
        }
    }
    return [list $cells $macros "the flow's leakage tables"]
}

# bars

proc bar_leakage {} {
    global leakage_cut_pct epsilon
    set why ""
    if {[catch {
        set start [signoff_leakage start]
        set result [signoff_leakage result]
        if {[lindex $start 2] ne [lindex $result 2]} { error "the runs measured power at different corners" }
    } message]} {
        set why " (sign-off's power table: $message)"
        if {[catch {
            set start [flow_leakage start]
            set result [flow_leakage result]
        } flow]} {
            error "sign-off's power table: $message; the flow's leakage tables: $flow"
        }
    }
    lassign $start before macros_before source
    lassign $result after macros_after other
    if {$source ne $other} { error "the start's and the result's leakage tables differ in form" }
    if {$before <= 0} { error "the start's standard-cell leakage is not above zero" }
    set cut [expr {100.0 * ($before - $after) / $before}]
    set text [format "standard-cell leakage %.4f -> %.4f nW, %.2f%% below the start (at least %.0f%%)" \
        $before $after $cut $leakage_cut_pct]
    if {$macros_before ne ""} { append text [format ", macros %.4f -> %.4f nW left out" $macros_before $macros_after] }
    append text ", from $source$why"
    list [expr {$before - $after + $epsilon >= $leakage_cut_pct / 100.0 * $before}] $text
}

proc bar_timing {} {
    global arg epsilon
    set start [read_slacks $arg(-start_slacks)]
    set result [read_slacks $arg(-result_slacks)]
    set noise [read_noise $arg(-noise)]
    agree_with_signoff start $start
    agree_with_signoff result $result
    foreach key [dict keys $result] {
        if {![dict exists $start $key]} { error "$key is timed in the result and not at the start" }
    }

    set met 0
    set broken {}
    set lost {}
    set worse {}
    set closest ""
    foreach key [lsort [dict keys $start]] {
        if {![dict exists $noise $key]} { error "the noise file has no row for $key" }
        if {![dict exists $result $key]} { error "$key is timed at the start and not in the result" }
        set before [dict get $start $key]
        set after [dict get $result $key]

        # endpoints that met, and endpoints no longer timed
        dict for {endpoint slack} $before {
            if {$slack >= 0} { incr met }
            if {![dict exists $after $endpoint]} {
                lappend lost [format "%s %s %.2f -> no row" $key $endpoint $slack]
            } elseif {$slack >= 0 && [dict get $after $endpoint] < 0} {
                lappend broken [format "%s %s %.2f -> %.2f" $key $endpoint $slack [dict get $after $endpoint]]
            }
        }

        # WNS and TNS, within the noise
        set wns_before [tcl::mathfunc::min {*}[dict values $before]]
        set wns_after [tcl::mathfunc::min {*}[dict values $after]]
        set tns_before 0.0
        foreach slack [dict values $before] { set tns_before [expr {$tns_before + min($slack, 0.0)}] }
        set tns_after 0.0
        foreach slack [dict values $after] { set tns_after [expr {$tns_after + min($slack, 0.0)}] }
        foreach measure {wns tns} {
            set from [set ${measure}_before]
            set to [set ${measure}_after]
            set allowed [dict get $noise $key $measure]
            set margin [expr {$to - ($from - $allowed)}]
            if {$margin < -$epsilon} {
                lappend worse [format "%s %s %.2f -> %.2f ps (noise %.2f)" $key [string toupper $measure] $from $to $allowed]
            }
            if {$closest eq "" || $margin < [lindex $closest 0]} {
                set closest [list $margin [format "%s %s %.2f -> %.2f ps, noise %.2f" $key [string toupper $measure] $from $to $allowed]]
            }
        }
    }

    set text "[dict size $start] views and analyses, $met endpoints met at the start"
    if {[llength $broken]} {
        append text ", [llength $broken] of them fail now: [join [lrange $broken 0 2] {, }]"
        if {[llength $broken] > 3} { append text " and [expr {[llength $broken] - 3}] more" }
    } else {
        append text " and none of them fails now"
    }
    if {[llength $lost]} {
        append text "; [llength $lost] endpoints are no longer timed: [join [lrange $lost 0 2] {, }]"
        if {[llength $lost] > 3} { append text " and [expr {[llength $lost] - 3}] more" }
    }
    if {[llength $worse]} {
        append text "; beyond the noise: [join $worse {, }]"
    } else {
        append text "; WNS and TNS within the noise, closest [lindex $closest 1]"
    }
    list [expr {![llength $broken] && ![llength $lost] && ![llength $worse]}] $text
}

proc bar_electrical {} {
    set ok 1
    set parts {}
    foreach {label pattern} {max-transition {^slew/} max-capacitance {^capacitance/}} {
        set before [counts start electrical $pattern]
        set after [counts result electrical $pattern]
        if {![dict size $before]} { error "the start run reports no $label items" }
        if {[lsort [dict keys $before]] ne [lsort [dict keys $after]]} { error "the runs report $label in different views" }
        set total_before 0
        set total_after 0
        dict for {view count} $before {
            incr total_before $count
            incr total_after [dict get $after $view]
            if {[dict get $after $view] > $count} {
                set ok 0
                lappend parts "$label $view $count -> [dict get $after $view]"
            }
        }
        lappend parts "$label $total_before -> $total_after"
    }

    set before [figure start routing router_violations]
    set after [figure result routing router_violations]
    if {$after > $before} { set ok 0 }
    lappend parts "router markers [expr {int($before)}] -> [expr {int($after)}]"
    foreach name {shorts opens} {
        set before [counts start routing ^$name\$]
        set after [counts result routing ^$name\$]
        if {![dict size $before] || ![dict size $after]} { error "a run's routing check has no $name item" }
        if {[dict get $after $name] > [dict get $before $name]} { set ok 0 }
        lappend parts "$name [dict get $before $name] -> [dict get $after $name]"
    }
    list $ok [join $parts {, }]
}

proc bar_area {} {
    global epsilon
    set before [figure start placement cell_area_um2]
    set after [figure result placement cell_area_um2]
    set text [format "standard-cell area %.2f -> %.2f um2 (%+.2f%%)" $before $after [expr {100.0 * ($after - $before) / $before}]]
    list [expr {$after <= $before + $epsilon}] $text
}

# verdicts

set passed 0
set failed 0
foreach {number name} {1 leakage 2 timing 3 electrical 4 area} {
    if {[catch {bar_$name} outcome]} {
        set outcome [list 0 "cannot judge: $outcome"]
    }
    lassign $outcome ok text
    puts [format "bar %d %-10s %s  %s" $number $name [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {$ok} { incr passed } else { incr failed }
}
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
