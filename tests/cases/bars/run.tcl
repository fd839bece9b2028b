#!/usr/bin/env tclsh
# Bar comparison test: each case edits the passing inputs and names the verdicts it must get
set here [file normalize [file dirname [info script]]]
set root [file normalize [file join $here .. .. ..]]
set cases_file [expr {[llength $argv] ? [lindex $argv 0] : [file join $here cases.tcl]}]
set work [file join $root build bars selftest]

proc read_file {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

proc write_file {file text} {
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
}

# case edits

proc replace {file from to} {
    set path [file join $::folder $file]
    set text [read_file $path]
    set from [subst -nocommands -novariables $from]
    set to [subst -nocommands -novariables $to]
    # An edit that no longer matches would leave the case equal to the passing one.
    set count 0
    for {set at [string first $from $text]} {$at >= 0} {set at [string first $from $text [incr at]]} { incr count }
    if {$count != 1} {
        error "$file does not hold exactly one \"$from\""
    }
    write_file $path [string map [list $from $to] $text]
}

proc delete {file} {
    set path [file join $::folder $file]
    if {![file exists $path]} { error "$file does not exist" }
    file delete $path
}

proc options {args} {
    lappend ::extra {*}[lmap word $args { string map [list @ $::folder/] $word }]
}

# cases

set cases {}
proc case {name verdicts says edits} {
    lappend ::cases [list $name $verdicts $says $edits]
}
source $cases_file

set passed 0
set failed 0
foreach entry $cases {
    lassign $entry name verdicts says edits
    set folder [file join $work $name]
    set extra [list -corners {slow SS fast FF}]
    file delete -force $folder
    file mkdir $folder
    foreach part {start result noise.tsv} {
        file copy [file join $here $part] $folder
    }

    set problems {}
    if {[catch $edits message]} {
        lappend problems "the case cannot be built: $message"
    } else {
        set command [list tclsh [file join $root scripts compare_bars.tcl] \
            -start $folder/start -result $folder/result \
            -start_slacks $folder/start/slacks.tsv -result_slacks $folder/result/slacks.tsv \
            -noise $folder/noise.tsv {*}$extra]
        set status 0
        if {[catch {exec {*}$command 2>@1} output options]} {
            set status [lindex [dict get $options -errorcode] end]
            regsub {\nchild process exited abnormally$} $output {} output
        }
        write_file [file join $folder output.txt] $output\n

        set seen {}
        foreach number {1 2 3 4} {
            if {[regexp -line "^bar $number \\S+\\s+(PASS|FAIL)  " $output -> verdict]} {
                lappend seen $verdict
            } else {
                lappend seen none
            }
        }
        if {$seen ne $verdicts} { lappend problems "verdicts $seen, expected $verdicts" }
        set fails [llength [lsearch -all $verdicts FAIL]]
        if {![regexp -line "^[expr {4 - $fails}] passed, $fails failed\$" $output]} { lappend problems "no closing line for $fails failures" }
        if {($status == 0) != ($fails == 0)} { lappend problems "exit code $status" }
        if {$says ne "" && [string first $says $output] < 0} { lappend problems "the output does not say \"$says\"" }
    }

    if {[llength $problems]} {
        incr failed
        puts "MISS $name: [join $problems {; }] (see [file join $folder output.txt])"
    } else {
        incr passed
        puts "ok   $name"
    }
}
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
