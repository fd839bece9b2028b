# A rebuilt start held to its committed sign-off figures and noise table

set script [file join [file dirname $unit_dir] .. scripts flow start_figures.tcl]
set folder [unit::fresh start_figures]

set report [unit::spit [file join $folder report.json] {{
  "version": "1.6d", "verdict": "FAIL",
  "figures": {"cell_area_um2": 5430.78756, "setup_slack_func_SS_ns": 0.100728, "hold_slack_func_FF_ns": 0.009157}
}}]
set noise_text "# reroute noise\nview\tanalysis\tendpoint_shift_ps\twns_shift_ps\ttns_shift_ps\nfunc/slow\tmax\t3.87\t0.00\t0.00\nfunc/fast\tmin\t2.95\t0.00\t0.00\n"
set noise [unit::spit [file join $folder noise.tsv] $noise_text]
set measured [unit::spit [file join $folder measured.tsv] [string map {"# reroute noise" "# measured again"} $noise_text]]
set figures [file join $folder figures.tsv]
exec tclsh $script write $report $figures "figures of a test start"

# Exit status and output of a check
proc start_check {args} {
    global script
    set status 0
    if {[catch {exec tclsh $script check {*}$args 2>@1} output options]} {
        set status [lindex [dict get $options -errorcode] end]
    }
    return [list $status $output]
}

test start-figures-equal {the same report and noise pass, comments aside} -body {
    lassign [start_check $figures $report $noise $measured] status output
    list $status [regexp {5 sign-off figures and 2 noise rows equal} $output]
} -result {0 1}

test start-figures-noise-changed {a changed noise table fails} -body {
    set changed [unit::spit [file join $folder changed.tsv] [string map {3.87 3.91} $noise_text]]
    lassign [start_check $figures $report $noise $changed] status output
    list $status [regexp {noise: 'func/slow\tmax\t3.87\t0.00\t0.00' committed, 'func/slow\tmax\t3.91} $output]
} -result {1 1}

test start-figures-noise-row-missing {a noise table with a row less fails} -body {
    set short [unit::spit [file join $folder short.tsv] [join [lrange [split $noise_text \n] 0 2] \n]\n]
    lassign [start_check $figures $report $noise $short] status output
    list $status [regexp {2 rows committed, 1 measured} $output]
} -result {1 1}

test start-figures-figure-changed {a rebuilt start with another slack fails} -body {
    set other [unit::spit [file join $folder other.json] [string map {0.100728 0.100731} [unit::slurp $report]]]
    lassign [start_check $figures $other $noise $measured] status output
    list $status [regexp {setup_slack_func_SS_ns: 0.100728 committed, 0.100731 rebuilt} $output]
} -result {1 1}

test start-figures-verdict-changed {a rebuilt start with another verdict fails} -body {
    set other [unit::spit [file join $folder verdict.json] [string map {FAIL PASS} [unit::slurp $report]]]
    lassign [start_check $figures $other $noise $measured] status output
    list $status [regexp {verdict: FAIL committed, PASS rebuilt} $output]
} -result {1 1}

test start-figures-missing-report {a missing report is an error, not a pass} -body {
    lassign [start_check $figures [file join $folder none.json] $noise $measured] status output
    list $status [regexp {cannot read} $output]
} -result {2 1}

test start-figures-unparsed-noise {a noise line that can't be read is an error} -body {
    set broken [unit::spit [file join $folder broken.tsv] "$noise_text\nfunc/slow max 3.87\n"]
    lassign [start_check $figures $report $noise $broken] status output
    list $status [regexp {cannot read 'func/slow max 3.87'} $output]
} -result {2 1}


test start-figures-alone-equal {the figures alone pass on the same report} -body {
    set status 0
    catch {exec tclsh $script figures $figures $report 2>@1} output options
    if {[dict exists $options -errorcode] && [lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
        set status [lindex [dict get $options -errorcode] end]
    }
    list $status [regexp {5 sign-off figures equal} $output]
} -result {0 1}

test start-figures-alone-changed {the figures alone fail on another cell area} -body {
    set other [unit::spit [file join $folder area.json] [string map {5430.78756 5430.79} [unit::slurp $report]]]
    set status 0
    catch {exec tclsh $script figures $figures $other 2>@1} output options
    if {[dict exists $options -errorcode] && [lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
        set status [lindex [dict get $options -errorcode] end]
    }
    list $status [regexp {cell_area_um2: 5430.78756 committed, 5430.79 rebuilt} $output]
} -result {1 1}
