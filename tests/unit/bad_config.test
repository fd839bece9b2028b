# Bad input found in the configuration and its files

set values [unit::need_small_block]
set lib_dir [file join $env(FLOW_HOME) platforms asap7 lib NLDM]

test bad-missing-file {a Liberty file that does not exist stops the run} -body {
    set broken $values
    set liberty [dict get $values corners fast liberty]
    lappend liberty [file join $lib_dir asap7sc7p5t_SEQ_LVT_FF_nldm_missing.lib]
    dict set broken corners fast liberty $liberty
    unit::bad_verdict [unit::bad_run missing_file $broken -threads 2] {asap7sc7p5t_SEQ_LVT_FF_nldm_missing\.lib}
} -result ok

test bad-no-fast-corner {a mode without a fast corner stops the run} -body {
    set broken $values
    dict unset broken corners fast
    unit::bad_verdict [unit::bad_run no_fast_corner $broken -threads 2] {fast corner}
} -result ok

test bad-no-slow-corner {a mode without a slow corner stops the run} -body {
    set broken $values
    dict unset broken corners slow
    unit::bad_verdict [unit::bad_run no_slow_corner $broken -threads 2] {slow corner}
} -result ok

test bad-no-dont-use {a configuration without the don't-use list stops the run} -body {
    set broken $values
    dict unset broken dont_use
    unit::bad_verdict [unit::bad_run no_dont_use $broken -threads 2] {dont_use}
} -result ok

test bad-noise-row-missing {a noise file without a row for bringup/fast min stops the run} -body {
    set folder [unit::fresh bad/noise_file]
    set lines [lmap line [split [string trimright [unit::slurp [dict get $values noise]] \n] \n] {
        if {[string match "bringup/fast\tmin\t*" $line]} continue
        set line
    }]
    set broken $values
    dict set broken noise [unit::spit [file join $folder noise.tsv] "[join $lines \n]\n"]
    unit::bad_verdict [unit::bad_run noise_row $broken -threads 2] {bringup/fast min}
} -result ok

test bad-screening-minutes {a screening budget of zero minutes stops the run} -body {
    set broken $values
    dict set broken screening_minutes 0
    unit::bad_verdict [unit::bad_run screening_minutes $broken -threads 2] {screening_minutes}
} -result ok

test bad-activity-file {an activity file that cannot be read stops the run} -body {
    set broken $values
    dict set broken activity [file join [unit::fresh bad/activity] missing_activity.tcl]
    unit::bad_verdict [unit::bad_run activity $broken -threads 2] {missing_activity\.tcl}
} -result ok

test bad-reroute-halo {a negative or non-numeric reroute_halo stops the run} -body {
    set results {}
    foreach {name value} {negative -1 word x} {
        set broken $values
        dict set broken reroute_halo $value
        lappend results [unit::bad_verdict [unit::bad_run reroute_halo_$name $broken -threads 2] {reroute_halo}]
    }
    set results
} -result {ok ok}

test bad-total-minutes {a total_minutes of zero stops the run} -body {
    set broken $values
    dict set broken total_minutes 0
    unit::bad_verdict [unit::bad_run total_minutes $broken -threads 2] {total_minutes}
} -result ok
