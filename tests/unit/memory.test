# Peak resident memory of every step, in steps.tsv and summary.txt

set run [unit::shared_run]
set out [dict get $run out]
unit::load_tool

# Problems of a run's peak memory figures: every step line of the summary and
# every row of steps.tsv carries a positive whole number of MB, and the
# summary's peak_mb line is the largest of them
proc peak_problems {summary steps} {
    set problems {}
    set largest 0
    set count 0
    foreach line [split [unit::slurp $summary] \n] {
        if {![string match "step *" $line]} continue
        incr count
        if {![regexp {^step \S+ \S+ peak_mb (\d+)$} $line -> peak] || $peak <= 0} {
            lappend problems "summary: no peak in '$line'"
            continue
        }
        set largest [expr {max($largest, $peak)}]
    }
    if {$count == 0} {
        lappend problems "summary: no step line"
    }
    if {![regexp -line {^peak_mb (\d+)$} [unit::slurp $summary] -> reported]} {
        lappend problems "summary: no peak_mb line"
    } elseif {$reported != $largest} {
        lappend problems "summary: peak_mb $reported, the largest step $largest"
    }
    set rows 0
    foreach line [split [string trimright [unit::slurp $steps] \n] \n] {
        incr rows
        set fields [split $line \t]
        set peak [lindex $fields 3]
        if {[llength $fields] != 4 || ![string is integer -strict $peak] || $peak <= 0} {
            lappend problems "steps.tsv: no peak in '$line'"
        }
    }
    if {$rows != $count} {
        lappend problems "steps.tsv has $rows rows, the summary $count step lines"
    }
    return $problems
}

test memory-peaks {every step of the run on the small block reports its peak memory} -body {
    peak_problems [file join $out summary.txt] [file join $out logs steps.tsv]
} -result {}

test memory-peak-is-the-process-peak {the start step's figure is its own VmHWM, above what read_db alone needs} -body {
    set status [rl::step::read_status [file join [dict get $run work] start]]
    set peak [dict get $status peak_mb]
    list [string is integer -strict $peak] [expr {$peak > 100}] [expr {$peak < 64 * 1024}]
} -result {1 1 1}

test memory-checker-fails {the check finds a zero, a missing and a wrong peak} -body {
    set folder [unit::fresh memory]
    set summary [unit::slurp [file join $out summary.txt]]
    set steps [unit::slurp [file join $out logs steps.tsv]]
    set zero [regsub -line {^(step start \S+) peak_mb \d+$} $summary {\1 peak_mb 0}]
    set missing [regsub -line {^peak_mb \d+\n} $summary {}]
    set short [regsub -line {^(start/start\t[^\t]+\t\d+)\t\d+$} $steps {\1}]
    set wrong [regsub -line {^peak_mb \d+$} $summary {peak_mb 1}]
    list \
        [peak_problems [unit::spit [file join $folder zero.txt] $zero] [file join $out logs steps.tsv]] \
        [peak_problems [unit::spit [file join $folder missing.txt] $missing] [file join $out logs steps.tsv]] \
        [llength [peak_problems [file join $out summary.txt] [unit::spit [file join $folder steps.tsv] $short]]] \
        [string match "summary: peak_mb 1, *" [lindex [peak_problems [unit::spit [file join $folder wrong.txt] $wrong] \
            [file join $out logs steps.tsv]] 0]]
} -match glob -result {{{summary: no peak in 'step start * peak_mb 0'}} {{summary: no peak_mb line}} 1 1}

test memory-summary-refuses-missing-peak {the summary is not written for a step without a peak} -body {
    list [rl::report::step_lines {start {12.0 900} vt {30.5 1200}}] \
        [catch {rl::report::step_lines {start {12.0 900} vt {30.5 -}}} message] \
        [string match "*step vt reported no peak memory*" $message]
} -result {{{step start 12.0 peak_mb 900} {step vt 30.5 peak_mb 1200} {peak_mb 1200}} 1 1}

test memory-steps-table-needs-peak {a steps.tsv row without its peak column is refused} -body {
    set path [unit::spit [file join [unit::fresh memory-steps] steps.tsv] "start/start\t12.0\t0\n"]
    list [catch {rl::phase1::read_steps $path} message] [string match "*cannot read*" $message]
} -result {1 1}

