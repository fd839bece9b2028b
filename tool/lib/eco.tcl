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
# track, then vias and patches at their points
proc rl::eco::wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    variable decoder
    if {![info exists decoder]} {
        set decoder [odb::dbWireDecoder]
    }
    $decoder begin $wire
    set spans {}
    set others {}
    set layer ""
    set last {}
    while 1 {
        set opcode [$decoder next]
        switch -- $opcode {
            0 - 1 - 2 - 3 {
                set layer [[$decoder getLayer] getName]
                set last {}
            }
            4 - 5 {
                set point [lrange [$decoder getPoint] 0 1]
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
                lappend others [list patch $layer $last]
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

# Nets whose wires differ from the table taken before the batch, removed nets aside
proc rl::eco::changed_nets {before} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name shapes} $before {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set now [wire_shapes $net]
        if {$now ne $shapes} {
            lappend changed [list $name [wire_length $shapes] [wire_length $now]]
        }
    }
    return $changed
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

proc rl::eco::access_failures {text} {
    set block [ord::get_db_block]
    set nets {}
    foreach {match pin} [regexp -all -inline {DRT-1231\]\s+Pin\s+(\S+)\s+does not have} $text] {
        set slash [string last "/" $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    return [lsort -unique $nets]
}

# The router's passes 0 to 2 route only nets without wires. Its later repair
# passes rip up any net near a marker, and it sees markers on the kept layout
# that check_drc does not (spacing on the NDR clock nets), so they would reroute
# untouched clock nets all over the die.
set rl::eco::last_iteration 2

# Detailed route; one retry after a stop on pin access
proc rl::eco::detailed_route {folder} {
    set stops 0
    set retry_nets {}
    set attempt 0
    while 1 {
        incr attempt
        set report [file join $folder drc_$attempt.rpt]
        utl::teeStringBegin
        set failed [catch {
            ::detailed_route -output_drc $report -verbose 1 -droute_end_iter $rl::eco::last_iteration
        } message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        incr stops
        set nets [rl::eco::access_failures "$text\n$message"]
        if {$attempt > 1 || [llength $nets] == 0} {
            return [dict create ok 0 stops $stops retry_nets $retry_nets \
                        message "detailed_route stopped: [string trim $message]" report $report]
        }
        lappend retry_nets {*}$nets
        ::global_route -start_incremental
        rl::eco::destroy_wires $nets
        ::global_route -end_incremental
    }
    return [dict create ok 1 stops $stops retry_nets $retry_nets message "" report $report]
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
    set old {}
    if {$reference ne ""} {
        foreach marker [markers $reference] {
            dict set old $marker 1
        }
    }
    set boxes {}
    foreach marker [markers $report] {
        if {![dict exists $old $marker]} {
            lappend boxes [lrange $marker 1 4]
        }
    }
    return $boxes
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
    foreach line $lines {
        if {[regexp {^\s*violation type:\s*(.*?)\s*$} $line -> type]} {
            continue
        }
        if {[regexp {bbox\s*=\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)(?:\s*on Layer\s*(\S+))?} $line -> x1 y1 x2 y2 layer]} {
            lappend found [list $type $x1 $y1 $x2 $y2 $layer]
        }
    }
    return $found
}

# One batch from fill removal to fill: apply, legalize, ECO route, fill, global_connect
proc rl::eco::legalize_and_route {moves {folder ""}} {
    if {$folder eq "" && [info exists ::env(RL_STEP_OUT)]} {
        set folder $::env(RL_STEP_OUT)
    } elseif {$folder eq ""} {
        set folder [pwd]
    }
    file mkdir $folder
    set times {}
    set started [clock milliseconds]
    set wires_before [wire_table]
    set fillers [filler_masters]
    remove_fillers
    ::global_route -start_incremental
    set applied [apply $moves]
    set changed {}
    dict for {index entry} $applied {
        if {[lindex [dict get $entry move] 0] eq "replace_master"} {
            dict set changed [dict get $entry instance] $index
        }
    }
    set result [dict create ok 0 applied $applied stops 0 retry_nets {} times {}]
    if {[catch {legalize $changed} moved]} {
        return [dict merge $result [dict create failure placement message $moved]]
    }
    foreach name $moved {
        set index [dict get $changed $name]
        set nets [concat [dict get $applied $index nets] [signal_nets [[ord::get_db_block] findInst $name]]]
        dict set applied $index nets [lsort -unique $nets]
    }
    dict set result applied $applied
    if {[catch {check_placement -verbose} message]} {
        return [dict merge $result [dict create failure placement message $message]]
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

    set routed [detailed_route $folder]
    lappend times detailed_route [clock milliseconds]
    dict set result stops [dict get $routed stops]
    dict set result retry_nets [dict get $routed retry_nets]
    dict set result report [dict get $routed report]
    if {![dict get $routed ok]} {
        return [dict merge $result [dict create failure router message [dict get $routed message]]]
    }

    if {[llength $fillers]} {
        filler_placement $fillers
    }
    global_connect
    if {[catch {check_placement} message]} {
        return [dict merge $result [dict create failure placement message $message]]
    }
    lappend times fill [clock milliseconds]
    dict set result changed_nets [changed_nets $wires_before]
    lappend times compare [clock milliseconds]
    dict set result ok 1
    dict set result message ""
    set previous $started
    foreach {name stamp} $times {
        dict set result times ${name}_seconds [expr {($stamp - $previous) / 1000.0}]
        set previous $stamp
    }
    return $result
}
