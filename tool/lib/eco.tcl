# ECO application, legalization and incremental routing of a phase 1 batch

namespace eval rl::eco {}

# Step facts, kept apart from status.tcl, which the next step of the round rewrites
proc rl::eco::record {folder key value {file route_result.tcl}} {
    rl::step::set_status $key $value
    set path [file join $folder $file]
    set handle [open $path.tmp w]
    dict for {name entry} $rl::step::status {
        puts $handle [list set $name $entry]
    }
    close $handle
    file rename -force $path.tmp $path
}

proc rl::eco::read_record {folder {file route_result.tcl}} {
    set path [file join $folder $file]
    if {![file readable $path]} {
        rl::internal_error "$path is missing"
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

# Batch file
proc rl::eco::read_batch {file} {
    if {![file readable $file]} {
        error "recover_leakage: batch file $file cannot be read" {} {RL INPUT}
    }
    set moves {}
    set channel [open $file r]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set words [split [regsub -all {\s+} $line " "] " "]
        switch -- [lindex $words 0] {
            batch - eco_route {}
            replace_master {
                if {[llength $words] != 4} {
                    close $channel
                    error "recover_leakage: $file line $number: replace_master needs 3 arguments" {} {RL INPUT}
                }
                lappend moves $words
            }
            remove_buffer {
                if {[llength $words] != 5} {
                    close $channel
                    error "recover_leakage: $file line $number: remove_buffer needs 4 arguments" {} {RL INPUT}
                }
                lappend moves $words
            }
            default {
                close $channel
                error "recover_leakage: $file line $number: unknown command [lindex $words 0]" {} {RL INPUT}
            }
        }
    }
    close $channel
    return $moves
}

proc rl::eco::write_batch {file round moves} {
    set channel [open $file w]
    puts $channel "# recover_leakage batch"
    puts $channel "batch $round eco"
    foreach move $moves {
        puts $channel [join $move " "]
    }
    puts $channel "eco_route"
    close $channel
}

proc rl::eco::signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend nets [$net getName]
    }
    return [lsort -unique $nets]
}

proc rl::eco::buffer_terms {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            if {$input ne ""} {
                return {}
            }
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            if {$output ne ""} {
                return {}
            }
            set output $iterm
        }
    }
    if {$input eq "" || $output eq ""} {
        return {}
    }
    return [list $input $output]
}

# Names as the change list writes them (unescaped) or as the database holds them
proc rl::eco::find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc rl::eco::find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc rl::eco::plain_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    return [string map {\\ {}} [$net getName]]
}

# Check one move against the database
proc rl::eco::check_move {block move} {
    lassign $move command name expected
    set inst [find_inst $block $name]
    if {$inst eq "NULL"} {
        return "instance $name not found"
    }
    set master [[$inst getMaster] getName]
    if {$master ne $expected} {
        return "instance $name is $master, expected $expected"
    }
    if {$command eq "replace_master"} {
        set target [lindex $move 3]
        set new [[ord::get_db] findMaster $target]
        if {$new eq "NULL"} {
            return "master $target not found"
        }
        return ""
    }
    lassign [lrange $move 3 4] input_name output_name
    set terms [rl::eco::buffer_terms $inst]
    if {$terms eq {}} {
        return "instance $name is not a single-input single-output cell"
    }
    lassign $terms input output
    if {[plain_net $input] ne [string map {\\ {}} $input_name]} {
        return "instance $name input is not on net $input_name"
    }
    if {[plain_net $output] ne [string map {\\ {}} $output_name]} {
        return "instance $name output is not on net $output_name"
    }
    if {[llength [[$output getNet] getBTerms]] > 0} {
        return "net $output_name drives a port"
    }
    return ""
}

# Apply moves, each checked just before; returns a dict per move index with its touched nets
proc rl::eco::apply {moves} {
    set block [ord::get_db_block]
    set result {}
    set index 0
    foreach move $moves {
        set problem [check_move $block $move]
        if {$problem ne ""} {
            rl::internal_error "the batch does not match the database: $problem"
        }
        lassign $move command name expected
        set inst [find_inst $block $name]
        set database_name [$inst getName]
        lassign [$inst getLocation] x y
        if {$command eq "replace_master"} {
            set nets [rl::eco::signal_nets $inst]
            if {![$inst swapMaster [[ord::get_db] findMaster [lindex $move 3]]]} {
                error "recover_leakage: swapMaster refused $name to [lindex $move 3]"
            }
        } else {
            lassign [rl::eco::buffer_terms $inst] input output
            set input_net [$input getNet]
            set output_net [$output getNet]
            foreach load [$output_net getITerms] {
                if {[$load getInst] eq $inst} {
                    continue
                }
                $load disconnect
                $load connect $input_net
            }
            $input disconnect
            $output disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
            set nets [list [$input_net getName]]
        }
        dict set result $index [dict create move $move instance $database_name x $x y $y nets $nets]
        incr index
    }
    return $result
}

# Legalize with every unchanged cell locked
proc rl::eco::legalize {changed} {
    set block [ord::get_db_block]
    set locked {}
    set before {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set before $name [$inst getLocation]
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    set failed [catch {detailed_placement} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        error "recover_leakage: legalization failed: $message"
    }

    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
            lappend moved $name
        }
    }
    return $moved
}

# Wire geometry of a net independent of path order: merged spans per layer and
# track, then vias, patches, extensions, terminals and rules at their points
proc rl::eco::wire_shapes {net} {
    set rule ""
    if {[$net getNonDefaultRule] ne "NULL"} {
        set rule [[$net getNonDefaultRule] getName]
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [expr {$rule eq "" ? {} : [list {} [list [list net_rule $rule]]]}]
    }
    variable decoder
    if {![info exists decoder]} {
        set decoder [odb::dbWireDecoder]
    }

    # The decoder cannot hand a patch's rectangle to Tcl, so the raw words of
    # each patch are taken from the wire in the order the decoder meets them
    # (raw opcode 14 is a rectangle, 11 an operand of it).
    set patches {}
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) != 14} continue
        set words [list [$wire getData $index]]
        while {$index + 1 < $count && ([$wire getOpcode [expr {$index + 1}]] & 0x1f) == 11} {
            incr index
            lappend words [$wire getData $index]
        }
        lappend patches $words
    }

    $decoder begin $wire
    set spans {}
    set others {}
    if {$rule ne ""} {
        lappend others [list net_rule $rule]
    }
    set layer ""
    set last {}
    set patch 0
    while 1 {
        set opcode [$decoder next]
        switch -- $opcode {
            0 - 1 - 2 - 3 {
                set layer [[$decoder getLayer] getName]
                set last {}
            }
            4 - 5 {
                set point [lrange [$decoder getPoint] 0 1]
                if {$opcode == 5} {
                    lappend others [list extension $layer {*}[$decoder getPoint_ext]]
                }
                if {[llength $last] && $point ne $last} {
                    lassign $last x1 y1
                    lassign $point x2 y2
                    if {$x1 == $x2} {
                        dict lappend spans [list $layer V $x1] [lsort -integer [list $y1 $y2]]
                    } else {
                        dict lappend spans [list $layer H $y1] [lsort -integer [list $x1 $x2]]
                    }
                }
                set last $point
            }
            6 {
                lappend others [list via [[$decoder getVia] getName] $last]
                set layer [[$decoder getLayer] getName]
            }
            7 {
                lappend others [list via [[$decoder getTechVia] getName] $last]
                set layer [[$decoder getLayer] getName]
            }
            8 {
                lappend others [list patch $layer $last [lindex $patches $patch]]
                incr patch
            }
            9 {
                set iterm [$decoder getITerm]
                lappend others [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName] $last]
            }
            10 {
                lappend others [list bterm [[$decoder getBTerm] getName] $last]
            }
            11 {
                set layer_rule [$decoder getRule]
                set name [[$layer_rule getLayer] getName]
                if {[$layer_rule getNonDefaultRule] ne "NULL"} {
                    append name " " [[$layer_rule getNonDefaultRule] getName]
                }
                lappend others [list rule $layer $name]
            }
            12 {
                break
            }
        }
    }
    set merged {}
    foreach key [lsort [dict keys $spans]] {
        set joined {}
        foreach span [lsort -integer -index 0 [dict get $spans $key]] {
            lassign $span low high
            if {[llength $joined] && $low <= [lindex $joined end 1]} {
                lset joined end 1 [expr {max([lindex $joined end 1], $high)}]
            } else {
                lappend joined [list $low $high]
            }
        }
        lappend merged $key $joined
    }
    return [list $merged [lsort $others]]
}

proc rl::eco::wire_table {} {
    set table {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set table [$net getName] [wire_shapes $net]
    }
    return $table
}

proc rl::eco::wire_length {shapes} {
    set length 0
    foreach {key spans} [lindex $shapes 0] {
        foreach span $spans {
            incr length [expr {[lindex $span 1] - [lindex $span 0]}]
        }
    }
    return [expr {double($length) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Nets whose wires differ from the table taken before the batch. Only a net
# that the batch removed may be missing.
proc rl::eco::changed_nets {before {removed {}}} {
    set block [ord::get_db_block]
    set changed {}
    set missing {}
    set gone {}
    foreach name $removed {
        dict set gone [string map {\\ {}} $name] 1
    }
    dict for {name shapes} $before {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            if {![dict exists $gone [string map {\\ {}} $name]]} {
                lappend missing $name
            }
            continue
        }
        set now [wire_shapes $net]
        if {$now ne $shapes} {
            lappend changed [list $name [wire_length $shapes] [wire_length $now]]
        }
    }
    return [list $changed $missing]
}

# Rerouted nets with two or more pins that carry no wire
proc rl::eco::unrouted_nets {names} {
    set block [ord::get_db_block]
    set open {}
    foreach name $names {
        set net [find_net $block $name]
        if {$net eq "NULL"} continue
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins >= 2 && [$net getWire] eq "NULL"} {
            lappend open $name
        }
    }
    return $open
}

proc rl::eco::destroy_wires {net_names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

proc rl::eco::filler_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            dict set masters [$master getName] 1
        }
    }
    return [lsort [dict keys $masters]]
}

# Pins named by DRT-1231 stops, with their nets
proc rl::eco::access_failures {text} {
    set block [ord::get_db_block]
    set found {}
    foreach {match pin} [regexp -all -inline {DRT-1231\]\s+Pin\s+(\S+)\s+does not have} $text] {
        set slash [string last "/" $pin]
        set inst [find_inst $block [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend found [list $pin [[$iterm getNet] getName] $inst]
        }
    }
    return [lsort -unique $found]
}

# The move whose cell lies nearest an instance
proc rl::eco::nearest_move {applied inst} {
    lassign [$inst getLocation] x y
    set best ""
    set distance 1e30
    dict for {index entry} $applied {
        set here [expr {hypot(double([dict get $entry x]) - $x, double([dict get $entry y]) - $y)}]
        if {$here < $distance} {
            set distance $here
            set best $index
        }
    }
    return $best
}

# Seconds of pin access and of each pass, from the router's log
proc rl::eco::router_times {text} {
    set pin_access ""
    set passes {}
    set pass ""
    set violations ""
    set waiting ""
    foreach line [split $text \n] {
        if {[string match {*DRT-0166]*Complete pin access*} $line]} {
            set waiting pin_access
        } elseif {[regexp {DRT-0195\]\s+Start (\d+)\w* optimization iteration} $line -> pass]} {
            set violations ""
        } elseif {[regexp {DRT-0199\]\s+Number of violations = (\d+)} $line -> violations]} {
            set waiting pass
        } elseif {$waiting ne "" && [regexp {DRT-0267\].*elapsed time = (\d+):(\d+):(\d+)} $line -> hours minutes seconds]} {
            set elapsed [expr {[scan $hours %d] * 3600 + [scan $minutes %d] * 60 + [scan $seconds %d]}]
            if {$waiting eq "pin_access"} {
                set pin_access $elapsed
            } else {
                lappend passes [list $pass $elapsed $violations]
            }
            set waiting ""
        }
    }
    return [dict create pin_access $pin_access passes $passes]
}

# Retry nets of a pin access stop, each given to the move nearest its pin.
# A clock net is blamed on that move instead.
proc rl::eco::retry_plan {failures applied clock_nets} {
    set nets {}
    set owners {}
    set blamed {}
    set clocks {}
    foreach failure $failures {
        lassign $failure pin net inst
        set owner [nearest_move $applied $inst]
        if {[dict exists $clock_nets [string map {\\ {}} $net]]} {
            lappend clocks "$pin on clock net $net"
            if {$owner ne ""} {
                dict set blamed $owner backed_out
            }
            continue
        }
        lappend nets $net
        if {$owner ne ""} {
            dict lappend owners $owner $net
        }
    }
    return [dict create nets [lsort -unique $nets] owners $owners blamed $blamed clocks $clocks]
}

# The router's passes 0 to 2 route only nets without wires. Its later repair
# passes rip up any net near a marker, and it sees markers on the kept layout
# that check_drc does not (spacing on the NDR clock nets), so they would reroute
# untouched clock nets all over the die.
set rl::eco::last_iteration 2

# Detailed route with one retry after a stop on pin access. A clock net is
# never rerouted for it, because every register on it would see its clock move.
proc rl::eco::detailed_route {folder {applied {}} {clock_nets {}} {label ""}} {
    set stops 0
    set retry_nets {}
    set owners {}
    set runs {}
    set attempt 0
    while 1 {
        incr attempt
        set report [file join $folder drc_$label$attempt.rpt]
        utl::teeStringBegin
        set failed [catch {
            ::detailed_route -output_drc $report -verbose 1 -droute_end_iter $rl::eco::last_iteration
        } message]
        set text [utl::teeStringEnd]
        lappend runs [dict merge [dict create run $label$attempt] [router_times $text]]
        set result [dict create ok 1 stops $stops retry_nets $retry_nets owners $owners \
                        message "" report $report runs $runs blamed {}]
        if {!$failed} {
            return $result
        }
        incr stops
        dict set result stops $stops
        dict set result ok 0
        dict set result message "detailed_route stopped: [string trim $message]"
        set failures [access_failures "$text\n$message"]
        if {$attempt > 1 || [llength $failures] == 0} {
            return $result
        }
        set plan [retry_plan $failures $applied $clock_nets]
        set owners [dict merge $owners [dict get $plan owners]]
        dict set result owners $owners
        dict set result blamed [dict get $plan blamed]
        if {[llength [dict get $plan clocks]]} {
            dict set result message "detailed_route stopped on pin access of a clock net: [join [dict get $plan clocks] {, }]"
            return $result
        }
        set nets [dict get $plan nets]
        set nets [lsort -unique $nets]
        lappend retry_nets {*}$nets
        ::global_route -start_incremental
        rl::eco::destroy_wires $nets
        ::global_route -end_incremental
    }
}

proc rl::eco::count_markers {report} {
    if {![file readable $report]} {
        error "recover_leakage: router DRC report $report is missing"
    }
    set channel [open $report r]
    set text [read $channel]
    close $channel
    return [regexp -all -line {^\s*violation type:} $text]
}

# Marker boxes of a check_drc report, less those that the reference report
# holds with the same type, box and layer
proc rl::eco::marker_boxes {report {reference ""}} {
    return [lmap marker [new_markers $report $reference] {lrange $marker 1 4}]
}

# Markers of a report that the reference report does not hold with the same
# type, layer and box, each as {type x1 y1 x2 y2 layer source_nets}
proc rl::eco::new_markers {report {reference ""}} {
    set old {}
    if {$reference ne ""} {
        foreach marker [markers $reference] {
            dict set old [lrange $marker 0 5] 1
        }
    }
    set found {}
    foreach marker [markers $report] {
        if {![dict exists $old [lrange $marker 0 5]]} {
            lappend found $marker
        }
    }
    return $found
}

proc rl::eco::markers {report} {
    if {![file readable $report]} {
        rl::internal_error "router DRC report $report is missing"
    }
    set channel [open $report r]
    set lines [split [read $channel] "\n"]
    close $channel
    set found {}
    set type ""
    set sources {}
    foreach line $lines {
        if {[regexp {^\s*violation type:\s*(.*?)\s*$} $line -> type]} {
            set sources {}
            continue
        }
        if {[regexp {^\s*srcs:(.*)$} $line -> names]} {
            foreach word [regexp -all -inline {\S+} $names] {
                if {[string match net:* $word]} {
                    lappend sources [string map {\\ {}} [string range $word 4 end]]
                }
            }
            continue
        }
        if {[regexp {bbox\s*=\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)(?:\s*on Layer\s*(\S+))?} $line -> x1 y1 x2 y2 layer]} {
            lappend found [list $type $x1 $y1 $x2 $y2 $layer $sources]
        }
    }
    return $found
}

# Unattached copies of the wires of every net with a non-default rule
proc rl::eco::rule_wires {} {
    set block [ord::get_db_block]
    set copies {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
        set copy [odb::dbWire_create $block]
        $copy append [$net getWire]
        dict set copies [$net getName] $copy
    }
    return $copies
}

# The router writes a net's non-default rule onto every path it writes back,
# also onto the paths that the flow left at default width (TAPER in DEF), and
# so widens wires of untouched clock nets. Such a net gets its kept wire back
# when nothing but those rules changed.
proc rl::eco::restore_rule_wires {copies before own} {
    set block [ord::get_db_block]
    set restored {}
    dict for {name copy} $copies {
        if {[dict exists $own $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set now [wire_shapes $net]
        set was [dict get $before $name]
        if {$now eq $was} continue
        if {[without_rules $now] ne [without_rules $was]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set fresh [odb::dbWire_create $block]
        $fresh append $copy
        $fresh attach $net
        lappend restored $name
    }
    return $restored
}

proc rl::eco::without_rules {shapes} {
    list [lindex $shapes 0] [lsearch -all -inline -not -index 0 [lindex $shapes 1] rule]
}

proc rl::eco::drop_wires {copies} {
    dict for {name copy} $copies {
        odb::dbWire_destroy $copy
    }
}

# The router's check makes a checker for every 7 by 7 gcells of its box and
# keeps them all until the box is done, about 0.7 MB a gcell, so a whole-die
# check of the full router needs over 30 GB. We check the block in parts of at
# most drc_part_gcells on a side instead, with edges on checker edges. Each
# part is checked with a margin of one checker on every side, because a
# checker also reports markers just past its own edge, and keeps the markers
# whose lower left corner lies in it.
set rl::eco::drc_checker_gcells 7
set rl::eco::drc_part_gcells 56

# Edges of the parts along one axis, as gcell line indices on checker edges
proc rl::eco::part_edges {count} {
    variable drc_checker_gcells
    variable drc_part_gcells
    set parts [expr {max(1, ($count + $drc_part_gcells - 1) / $drc_part_gcells)}]
    set edges 0
    for {set part 1} {$part < $parts} {incr part} {
        set edge [expr {round(double($count) * $part / $parts / $drc_checker_gcells) * $drc_checker_gcells}]
        if {$edge > [lindex $edges end] && $edge < $count} {
            lappend edges $edge
        }
    }
    lappend edges $count
    return $edges
}

# Parts of the block's bounding box, each as {part box, checked box} in DBU
proc rl::eco::drc_parts {} {
    variable drc_checker_gcells
    set block [ord::get_db_block]
    set bbox [$block getBBox]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        set whole [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        return [list [list $whole $whole]]
    }
    set axes {}
    foreach {lines low high} [list [$grid getGridX] [$bbox xMin] [$bbox xMax] [$grid getGridY] [$bbox yMin] [$bbox yMax]] {
        set count [llength $lines]
        set spans {}
        set edges [part_edges $count]
        for {set index 1} {$index < [llength $edges]} {incr index} {
            set first [lindex $edges $index-1]
            set last [lindex $edges $index]
            set span {}
            foreach line [list $first $last [expr {$first - $drc_checker_gcells}] [expr {$last + $drc_checker_gcells}]] {
                lappend span [expr {$line <= 0 ? $low : ($line >= $count ? $high : [lindex $lines $line])}]
            }
            lappend spans $span
        }
        lappend axes $spans
    }
    set parts {}
    foreach x [lindex $axes 0] {
        foreach y [lindex $axes 1] {
            lassign $x x1 x2 cx1 cx2
            lassign $y y1 y2 cy1 cy2
            lappend parts [list [list $x1 $y1 $x2 $y2] [list $cx1 $cy1 $cx2 $cy2]]
        }
    }
    return $parts
}

# Marker entries of a router report, each its lines from "violation type" on
proc rl::eco::report_entries {path} {
    set channel [open $path r]
    set lines [split [read $channel] "\n"]
    close $channel
    set entries {}
    set entry {}
    foreach line $lines {
        if {[regexp {^\s*violation type:} $line] && [llength $entry]} {
            lappend entries [join $entry \n]
            set entry {}
        }
        if {[string trim $line] ne ""} {
            lappend entry $line
        }
    }
    if {[llength $entry]} {
        lappend entries [join $entry \n]
    }
    return $entries
}

# Whole-block check, part by part. The block's marker category is made again
# from the joined report, as one whole-block check would leave it.
proc rl::eco::check_drc {report} {
    set parts [drc_parts]
    if {[llength $parts] == 1} {
        drt::check_drc -output_file $report -marker_name recover_leakage
        return
    }
    set block [ord::get_db_block]
    set bbox [$block getBBox]
    set units [$block getDbUnitsPerMicron]
    set checked $report.part
    set seen {}
    set entries {}
    foreach part $parts {
        lassign $part box margin
        lassign $box x1 y1 x2 y2
        drt::check_drc -box $margin -output_file $checked -marker_name recover_leakage
        foreach entry [report_entries $checked] {
            if {![regexp {bbox\s*=\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $entry -> x y]} {
                rl::internal_error "router DRC report $checked has a marker without a box: $entry"
            }
            set x [expr {round($x * $units)}]
            set y [expr {round($y * $units)}]
            # Half-open parts, open past the block's own edges
            if {($x < $x1 && $x1 > [$bbox xMin]) || ($x >= $x2 && $x2 < [$bbox xMax])
                || ($y < $y1 && $y1 > [$bbox yMin]) || ($y >= $y2 && $y2 < [$bbox yMax])} continue
            if {![dict exists $seen $entry]} {
                dict set seen $entry 1
                lappend entries $entry
            }
        }
    }
    file delete $checked
    set handle [open $report w]
    if {[llength $entries]} {
        puts $handle [join $entries \n]
    }
    close $handle
    set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] recover_leakage $report]
    foreach kind [concat [list $category] [$category getMarkerCategories]] {
        $kind setSource DRT
    }
}

# Memory mark in the step's log, skipped when the unit tests run this library on its own
proc rl::eco::memory_mark {label} {
    if {[llength [info commands ::rl::step::mark]]} {
        rl::step::mark $label
    }
}

proc rl::eco::fill_and_connect {fillers} {
    if {[llength $fillers]} {
        filler_placement $fillers
    }
    global_connect
}

proc rl::eco::add_router_result {result routed} {
    dict set result stops [expr {[dict get $result stops] + [dict get $routed stops]}]
    dict set result retry_nets [lsort -unique [concat [dict get $result retry_nets] [dict get $routed retry_nets]]]
    dict set result report [dict get $routed report]
    dict lappend result runs {*}[dict get $routed runs]
    dict for {index nets} [dict get $routed owners] {
        set entry [dict get $result applied $index]
        dict set result applied $index nets [lsort -unique [concat [dict get $entry nets] $nets]]
    }
    dict set result blamed [dict merge [dict get $result blamed] [dict get $routed blamed]]
    return $result
}

# One batch from fill removal to fill: apply, legalize, ECO route, fill,
# global_connect. With a reference report, the layout is checked against it
# and the batch nets named by new markers are routed once more.
proc rl::eco::legalize_and_route {moves {folder ""} {reference ""} {clock_nets {}}} {
    variable rule_copies {}
    try {
        return [route_batch $moves $folder $reference $clock_nets]
    } finally {
        drop_wires $rule_copies
        set rule_copies {}
    }
}

proc rl::eco::route_batch {moves folder reference clock_nets} {
    variable rule_copies
    if {$folder eq "" && [info exists ::env(RL_STEP_OUT)]} {
        set folder $::env(RL_STEP_OUT)
    } elseif {$folder eq ""} {
        set folder [pwd]
    }
    file mkdir $folder
    set times {}
    set started [clock milliseconds]
    set wires_before [wire_table]
    set rule_copies [rule_wires]
    set fillers [filler_masters]
    remove_fillers
    ::global_route -start_incremental
    set applied [apply $moves]
    set changed {}
    set removed {}
    dict for {index entry} $applied {
        set move [dict get $entry move]
        if {[lindex $move 0] eq "replace_master"} {
            dict set changed [dict get $entry instance] $index
        } else {
            lappend removed [lindex $move 4]
        }
    }
    set result [dict create ok 0 applied $applied stops 0 retry_nets {} times {} runs {} blamed {} \
                    destroyed_nets {} removed_nets $removed repair_nets {} restored_nets {}]
    if {[catch {legalize $changed} moved]} {
        return [timed [dict merge $result [dict create failure placement message $moved]] $started $times]
    }
    foreach name $moved {
        set index [dict get $changed $name]
        set nets [concat [dict get $applied $index nets] [signal_nets [[ord::get_db_block] findInst $name]]]
        dict set applied $index nets [lsort -unique $nets]
    }
    dict set result applied $applied
    if {[catch {check_placement -verbose} message]} {
        return [timed [dict merge $result [dict create failure placement message $message]] $started $times]
    }
    lappend times legalize [clock milliseconds]

    # Incremental global route over the nets whose pins changed or moved
    set nets {}
    dict for {index entry} $applied {
        lappend nets {*}[dict get $entry nets]
    }
    set nets [lsort -unique $nets]
    dict set result destroyed_nets $nets
    dict set result destroyed [destroy_wires $nets]
    ::global_route -end_incremental
    lappend times global_route [clock milliseconds]

    memory_mark "before detailed_route"
    set routed [detailed_route $folder $applied $clock_nets]
    memory_mark "after detailed_route"
    set result [add_router_result $result $routed]
    lappend times detailed_route [clock milliseconds]
    if {![dict get $routed ok]} {
        return [timed [dict merge $result [dict create failure router message [dict get $routed message]]] $started $times]
    }
    dict set result restored_nets [restore_rule_wires $rule_copies $wires_before [own_nets $result]]

    fill_and_connect $fillers
    if {[catch {check_placement} message]} {
        return [timed [dict merge $result [dict create failure placement message $message]] $started $times]
    }
    lappend times fill [clock milliseconds]

    # One repair of the batch nets that new markers name
    if {$reference ne ""} {
        set report [file join $folder drc.rpt]
        memory_mark "before check_drc"
        check_drc $report
        memory_mark "after check_drc"
        set own {}
        foreach name [concat [dict get $result destroyed_nets] [dict get $result retry_nets]] {
            dict set own [string map {\\ {}} $name] $name
        }
        set repair {}
        foreach marker [new_markers $report $reference] {
            foreach source [lindex $marker 6] {
                if {[dict exists $own $source]} {
                    lappend repair [dict get $own $source]
                }
            }
        }
        set repair [lsort -unique $repair]
        dict set result repair_nets $repair
        dict set result drc_before_repair [llength [markers $report]]
        lappend times check_drc [clock milliseconds]
        if {[llength $repair]} {
            file rename -force $report [file join $folder drc_before_repair.rpt]
            remove_fillers
            ::global_route -start_incremental
            destroy_wires $repair
            ::global_route -end_incremental
            set routed [detailed_route $folder [dict get $result applied] $clock_nets repair_]
            memory_mark "after repair route"
            set result [add_router_result $result $routed]
            if {![dict get $routed ok]} {
                return [timed [dict merge $result [dict create failure router message [dict get $routed message]]] $started $times]
            }
            set again [restore_rule_wires $rule_copies $wires_before [own_nets $result]]
            dict set result restored_nets [lsort -unique [concat [dict get $result restored_nets] $again]]
            fill_and_connect $fillers
            if {[catch {check_placement} message]} {
                return [timed [dict merge $result [dict create failure placement message $message]] $started $times]
            }
            check_drc $report
            memory_mark "after repair check_drc"
        }
        dict set result drc_report $report
        lappend times repair [clock milliseconds]
    }

    # Every rerouted net with two or more pins must carry a wire
    set rerouted [concat [dict get $result destroyed_nets] [dict get $result retry_nets]]
    set open [unrouted_nets $rerouted]
    if {[llength $open]} {
        dict for {index entry} [dict get $result applied] {
            foreach net [dict get $entry nets] {
                if {$net in $open} {
                    dict set result blamed $index backed_out
                }
            }
        }
        return [timed [dict merge $result [dict create failure unrouted message "rerouted nets left without a wire: [join $open {, }]"]] $started $times]
    }

    lassign [changed_nets $wires_before $removed] changed_nets missing
    dict set result changed_nets $changed_nets
    lappend times compare [clock milliseconds]
    if {[llength $missing]} {
        return [timed [dict merge $result [dict create failure wires message "nets gone that no move removed: [join $missing {, }]"]] $started $times]
    }
    dict set result ok 1
    dict set result message ""
    return [timed $result $started $times]
}

proc rl::eco::own_nets {result} {
    set own {}
    foreach name [concat [dict get $result destroyed_nets] [dict get $result retry_nets]] {
        dict set own $name 1
    }
    return $own
}

proc rl::eco::timed {result started times} {
    set previous $started
    foreach {name stamp} $times {
        dict set result times ${name}_seconds [expr {($stamp - $previous) / 1000.0}]
        set previous $stamp
    }
    dict set result times route_seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    return $result
}
