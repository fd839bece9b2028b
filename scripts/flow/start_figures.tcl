#!/usr/bin/env tclsh
# A rebuilt start against its committed figures
#
#   start_figures.tcl write REPORT_JSON OUT NOTE
#   start_figures.tcl check FIGURES REPORT_JSON NOISE MEASURED_NOISE
#   start_figures.tcl figures FIGURES REPORT_JSON
#
# The reroute noise is a property of one layout, so the bars may use the committed noise table only
# when the rebuilt start is the layout it was measured on. check exits 1 on any difference in a
# sign-off figure, the verdict or a noise row, and 2 when a file is missing or a line can't be read.
# figures compares the sign-off figures alone, for a start whose noise is not measured again.

package require json

proc fail {message} {
    puts stderr "start_figures: $message"
    exit 2
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

# Sign-off's verdict and figures, as written in its report
proc report_figures {path} {
    if {[catch {json::json2dict [read_text $path]} report]} {
        fail "$path is no JSON report: $report"
    }
    if {![dict exists $report figures] || ![dict exists $report verdict]} {
        fail "$path has no figures or no verdict"
    }
    set figures [dict create verdict [dict get $report verdict] version [dict get $report version]]
    dict for {name value} [dict get $report figures] {
        dict set figures $name $value
    }
    return $figures
}

proc read_figures {path} {
    set figures [dict create]
    set header 0
    foreach line [split [read_text $path] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        if {[llength $fields] != 2} {
            fail "$path: cannot read '$line'"
        }
        if {!$header} {
            if {$fields ne {figure value}} {
                fail "$path: header is '$line'"
            }
            set header 1
            continue
        }
        dict set figures {*}$fields
    }
    if {!$header || [dict size $figures] == 0} {
        fail "$path holds no figures"
    }
    return $figures
}

# Noise rows: every line but comments, in order
proc noise_rows {path} {
    set rows {}
    foreach line [split [read_text $path] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength [split $line \t]] != 5} {
            fail "$path: cannot read '$line'"
        }
        lappend rows $line
    }
    if {[llength $rows] < 2} {
        fail "$path holds no noise rows"
    }
    return $rows
}

# Differences between committed and rebuilt figures
proc figure_differences {expected rebuilt} {
    set differences {}
    foreach name [lsort [dict keys $expected]] {
        if {![dict exists $rebuilt $name]} {
            lappend differences "$name: [dict get $expected $name] committed, none in the rebuilt start"
        } elseif {[dict get $rebuilt $name] ne [dict get $expected $name]} {
            lappend differences "$name: [dict get $expected $name] committed, [dict get $rebuilt $name] rebuilt"
        }
    }
    foreach name [lsort [dict keys $rebuilt]] {
        if {![dict exists $expected $name]} {
            lappend differences "$name: not committed, [dict get $rebuilt $name] rebuilt"
        }
    }
    return $differences
}

proc report_differences {differences} {
    if {[llength $differences] == 0} {
        return
    }
    puts "start_figures: the rebuilt start differs from the committed one in [llength $differences] figure(s)"
    foreach line $differences {
        puts "  $line"
    }
    exit 1
}

lassign $argv command
switch -- $command {
    write {
        if {[llength $argv] != 4} {
            fail "usage: start_figures.tcl write REPORT_JSON OUT NOTE"
        }
        lassign $argv - report out note
        set figures [report_figures $report]
        set handle [open $out w]
        puts $handle "# $note, written by scripts/flow/start_figures.tcl from sign-off's report"
        puts $handle "figure\tvalue"
        foreach name [lsort [dict keys $figures]] {
            puts $handle "$name\t[dict get $figures $name]"
        }
        close $handle
    }
    check {
        if {[llength $argv] != 5} {
            fail "usage: start_figures.tcl check FIGURES REPORT_JSON NOISE MEASURED_NOISE"
        }
        lassign $argv - committed report noise measured
        set expected [read_figures $committed]
        set differences [figure_differences $expected [report_figures $report]]

        set noise_expected [noise_rows $noise]
        set noise_measured [noise_rows $measured]
        if {[llength $noise_expected] != [llength $noise_measured]} {
            lappend differences "noise: [expr {[llength $noise_expected] - 1}] rows committed, [expr {[llength $noise_measured] - 1}] measured"
        }
        foreach want $noise_expected got $noise_measured {
            if {$want ne $got} {
                lappend differences "noise: '$want' committed, '$got' measured"
            }
        }

        report_differences $differences
        puts "start_figures: [dict size $expected] sign-off figures and [expr {[llength $noise_expected] - 1}] noise rows equal the committed ones"
    }
    figures {
        if {[llength $argv] != 3} {
            fail "usage: start_figures.tcl figures FIGURES REPORT_JSON"
        }
        lassign $argv - committed report
        set expected [read_figures $committed]
        report_differences [figure_differences $expected [report_figures $report]]
        puts "start_figures: [dict size $expected] sign-off figures equal the committed ones"
    }
    default {
        fail "unknown command '$command'"
    }
}
