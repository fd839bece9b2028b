#!/usr/bin/env tclsh
# Draws planted-fault rows: tclsh scripts/faults/draw.tcl -seed N -file PATH -catch COMMAND [-procs LIST] [-count K] [-table FILE]
#
# A row names a line by its file, the proc around it and its exact text, so the
# fault follows the line when it moves. Rows are only ever appended.

set options [dict create -seed 1 -count 1 -table faults/table.tsv -file {} -catch {} -procs {}]
foreach {key value} $argv {
    if {![dict exists $options $key]} {
        puts stderr "draw: unknown option $key"
        exit 2
    }
    dict set options $key $value
}
foreach key {-file -catch} {
    if {[dict get $options $key] eq {}} {
        puts stderr "draw: $key is required"
        exit 2
    }
}

# Operators, in a fixed order
set operators {
    relation_flip   {{>=} {<}  {<=} {>}  {<} {>=}  {>} {<=}}
    relation_strict {{>=} {>}  {<=} {<}  {>} {>=}  {<} {<=}}
    logic_swap      {{&&} {||}  {||} {&&}}
    min_max_swap    {{min(} {max(}  {max(} {min(}}
    sign_swap       {{ + } { - }  { - } { + }}
    number_halve    {}
}

proc candidates {text} {
    global operators
    set found {}
    dict for {name pairs} $operators {
        if {$name eq "number_halve"} {
            if {[regexp {(?:^|[\s{(])(-?[0-9]+\.[0-9]+|[1-9][0-9]*)(?=[\s})\];]|$)} $text -> number]} {
                set halved [expr {$number / 2.0}]
                if {[string is integer $number]} {
                    set halved [expr {$number / 2}]
                }
                lappend found [list $name $number $halved]
            }
            continue
        }
        foreach {from to} $pairs {
            if {[string first $from $text] >= 0} {
                lappend found [list $name $from $to]
                break
            }
        }
    }
    return $found
}

# Lines that can carry a fault: code, not comments or blank lines
set path [dict get $options -file]
set handle [open $path r]
set lines [split [read $handle] "\n"]
close $handle
set eligible {}
set proc_name -
set number 0
foreach line $lines {
    incr number
    if {[regexp {^\s*proc\s+(\S+)} $line -> name]} {
        set proc_name $name
    }
    set text [string trim $line]
    if {$text eq {} || [string index $text 0] eq "#"} continue
    if {[llength [dict get $options -procs]] && $proc_name ni [dict get $options -procs]} continue
    foreach candidate [candidates $text] {
        lappend eligible [list $number $proc_name $text {*}$candidate]
    }
}
if {![llength $eligible]} {
    puts stderr "draw: no line of $path takes any operator"
    exit 1
}

# Next id and rows already drawn
set table [dict get $options -table]
set next 1
set taken {}
if {[file exists $table]} {
    set handle [open $table r]
    foreach row [lrange [split [string trimright [read $handle] "\n"] "\n"] 1 end] {
        set fields [split $row "\t"]
        set next [expr {max($next, [lindex $fields 0] + 1)}]
        dict set taken [join [lrange $fields 1 3] "\t"] 1
    }
    close $handle
} else {
    set handle [open $table w]
    puts $handle [join {id file proc line operator from to catch status note} "\t"]
    close $handle
}

expr {srand([dict get $options -seed])}
set handle [open $table a]
set drawn 0
set tries 0
while {$drawn < [dict get $options -count] && $tries < 1000} {
    incr tries
    lassign [lindex $eligible [expr {int(rand() * [llength $eligible])}]] number proc_name text operator from to
    set key [join [list $path $proc_name $text] "\t"]
    if {[dict exists $taken $key]} continue
    dict set taken $key 1
    puts $handle [join [list $next $path $proc_name $text $operator $from $to [dict get $options -catch] drawn -] "\t"]
    puts "drew fault $next: $path line $number ($proc_name), $operator '$from' -> '$to'"
    incr next
    incr drawn
}
close $handle
if {$drawn < [dict get $options -count]} {
    puts stderr "draw: only $drawn new rows could be drawn"
    exit 1
}
