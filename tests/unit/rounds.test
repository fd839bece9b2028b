# A failed reroute round and the round after it, step by step

set values [unit::need_small_block]
set folder [unit::fresh rounds]
set config [unit::write_config [file join $folder block.cfg] $values]
set work [file join $folder work]
set start [file join $work start]

# Start, with the kept database named as the driver names it
unit::step start $config $work "" $start 2
unit::spit [file join $work kept] "start\n"
set start_hash [unit::sha256 [file join $start design.odb]]

# The buffer whose removal gives its driver the largest fanout. The SDC allows
# 16, so removing one of the flow's fanout buffers breaks the limit for sure.
read_db [file join $start design.odb]
proc plain {name} {
    string map {\\ {}} $name
}
proc loads {net} {
    llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]
}
set victim {}
set widest 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set input {}
    set output {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$input eq {} || $output eq {} || $input eq "NULL" || $output eq "NULL"} continue
    if {[llength [$output getBTerms]] || [llength [$input getBTerms]]} continue
    set merged [expr {[loads $input] - 1 + [loads $output]}]
    if {$merged > $widest} {
        set widest $merged
        set victim [list [plain [$inst getName]] [[$inst getMaster] getName] \
            [plain [$input getName]] [plain [$output getName]]]
    }
}

# Round 1: evaluate, then the batch is replaced by that one removal
set round1 [file join $work round1]
unit::step evaluate $config $work "" $round1 2
set batch [unit::spit [file join $round1 batch.tcl] \
    "# recover_leakage batch\nbatch 1 eco\nremove_buffer [join $victim { }]\neco_route\n"]
unit::spit [file join $round1 batch.tsv] \
    "instance\tmaster\tmove\ttarget\tsaving_nw\tscore\n[lindex $victim 0]\t[lindex $victim 1]\tremove\t-\t0.0100\t1.0\n"
file delete [file join $round1 estimate.tsv]
set routed1 [unit::step route $config $work "" $round1 2]
if {[file exists [file join $round1 routed.odb]]} {
    unit::step extract $config $work $round1 $round1 2
}
set judged1 [unit::step judge $config $work "" $round1 2]
set kept_after [string trim [unit::slurp [file join $work kept]]]

# Round 2 from whatever the driver would start it from
set round2 [file join $work round2]
unit::step evaluate $config $work "" $round2 2
set chosen [lmap line [split [unit::slurp [file join $round2 batch.tcl]] \n] {
    expr {[lindex $line 0] in {replace_master remove_buffer} ? [lindex $line 1] : [continue]}
}]
unit::step route $config $work "" $round2 2

# Placement lines of the cells that round 2 left alone, fill aside
proc placements {name database skip} {
    set text [file join [unit::fresh $name] canonical.txt]
    unit::openroad $name.canonical "read_db [list $database]\nrl::changes::fingerprint [list $text]"
    set found {}
    foreach line [split [unit::slurp $text] \n] {
        if {[string match " *" $line] || [string match "die *" $line]} continue
        lassign $line instance master
        if {$instance in $skip || [regexp {^(FILLER|DECAP)} $master]} continue
        dict set found $instance $line
    }
    return $found
}

test rounds-r2-victim {the start has a buffer whose removal breaks the fanout limit} -body {
    list [expr {$widest > 16}] [llength $victim]
} -result {1 4}

test rounds-r2-batch-fails {the batch with that removal fails and its move is blamed} -body {
    set verdict [unit::slurp [file join $round1 verdict.tcl]]
    list [dict get $judged1 verdict] [regexp {set blamed \{?0 backed_out} $verdict]
} -result {fail 1}

# R2: nothing of the failed round reaches the kept database
test rounds-r2-kept-unchanged {after the failed round the kept database is the start, byte for byte} -body {
    list $kept_after [expr {[unit::sha256 [file join $start design.odb]] eq $start_hash}]
} -result {start 1}

# R2: the next round's database is the kept one with only its own moves applied
test rounds-r2-next-round {round 2 starts from the kept database, with the removed buffer back} -body {
    set before [placements rounds/start_text [file join $start design.odb] $chosen]
    set failed [placements rounds/round1_text [file join $round1 routed.odb] {}]
    set after [placements rounds/round2_text [file join $round2 routed.odb] $chosen]
    set differing {}
    dict for {instance line} $before {
        if {![dict exists $after $instance] || [dict get $after $instance] ne $line} {
            lappend differing $instance
        }
    }
    set name [lindex $victim 0]
    list [dict exists $failed $name] [dict exists $after $name] [llength $differing] [lrange $differing 0 4]
} -result {0 1 0 {}}

# R7: every net whose wires a move had destroyed is listed for blame. A
# downsized cell's nets all are, and a removed buffer's loads join its input
# net, which keeps its name, so that net is.
test rounds-r7-destroyed-nets {each move of round 2 lists the nets that it rerouted} -body {
    lassign [unit::read_tsv [file join $round2 moves.tsv]] header rows
    set short {}
    foreach row $rows {
        set move [dict get $row command]
        set inst [[ord::get_db_block] findInst [lindex $move 1]]
        if {$inst eq "NULL"} {
            lappend short "[lindex $move 1] not in the start"
            continue
        }
        set expected {}
        if {[lindex $move 0] eq "remove_buffer"} {
            set expected [list [lindex $move 3]]
        } else {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                lappend expected [plain [$net getName]]
            }
        }
        foreach net $expected {
            if {$net ni [dict get $row nets]} {
                lappend short "[lindex $move 1] $net"
            }
        }
    }
    list [expr {[llength $rows] > 0}] $short
} -result {1 {}}
