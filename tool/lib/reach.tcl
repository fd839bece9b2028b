# Reach of a rerouted batch beyond its own nets: router markers, retry nets and coupling

namespace eval rl::reach {
    # Largest coupling change that extraction alone gives a net with no wire change, in fF
    variable coupling_threshold 0.02
}

# Nets of the untouched clock network: driven by one of its cells, or a clock
# root that feeds one
proc rl::reach::clock_nets {untouched} {
    set block [ord::get_db_block]
    set nets {}
    dict for {name reason} $untouched {
        if {$reason ne "clock_network"} continue
        set inst [rl::eco::find_inst $block $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal] || [llength [$net getBTerms]]} {
                dict set nets [string map {\\ {}} [$net getName]] 1
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            dict set nets [string map {\\ {}} [$net getName]] 1
        }
    }
    return $nets
}

# Moves that the route step blamed (clock retry, unrouted net)
proc rl::reach::route_blame {route} {
    if {[dict exists $route blamed]} {
        return [dict get $route blamed]
    }
    return {}
}

# A marker blames the moves whose nets it names, and only without such a move
# the moves within 5 um of it
proc rl::reach::marker_blame {moves markers} {
    set owners {}
    dict for {index entry} $moves {
        foreach net [dict get $entry nets] {
            dict lappend owners [string map {\\ {}} $net] $index
        }
    }
    set blamed {}
    foreach marker $markers {
        set named 0
        foreach source [lindex $marker 6] {
            if {[dict exists $owners $source]} {
                foreach index [dict get $owners $source] {
                    dict set blamed $index drc
                    set named 1
                }
            }
        }
        if {!$named} {
            set blamed [dict merge $blamed [rl::judge::blame $moves [dict map {index entry} $moves {list}] {} \
                                                 [list [lrange $marker 1 4]] {}]]
        }
    }
    return $blamed
}

# SPEF reading: the name map and the coupling of a few nets
proc rl::reach::spef_text {path} {
    if {![file readable $path]} {
        rl::internal_error "SPEF $path is missing"
    }
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

proc rl::reach::name_map {text} {
    set end [string first "\n*D_NET " $text]
    set ports [string first "\n*PORTS" $text]
    if {$ports >= 0 && ($end < 0 || $ports < $end)} {
        set end $ports
    }
    set header [string range $text 0 $end]
    set map {}
    foreach {match index name} [regexp -all -line -inline {^\*(\d+)\s+(\S+)\s*$} $header] {
        dict set map $index $name
    }
    set scale 1.0
    if {[regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $header -> value unit]} {
        set scale [expr {$value * [dict get {FF 1.0 PF 1000.0 NF 1e6 UF 1e9} [string toupper $unit]]}]
    }
    return [list $map $scale]
}

# Net of a SPEF node: a net's own node (*net:3), an instance pin (*inst:A) or a port
proc rl::reach::node_net {node map cache} {
    upvar 1 $cache known
    if {[info exists known($node)]} {
        return $known($node)
    }
    set block [ord::get_db_block]
    set name ""
    set colon [string last ":" $node]
    set head [expr {$colon < 0 ? $node : [string range $node 0 $colon-1]}]
    set tail [expr {$colon < 0 ? "" : [string range $node $colon+1 end]}]
    if {[string index $head 0] eq "*" && [dict exists $map [string range $head 1 end]]} {
        set head [dict get $map [string range $head 1 end]]
    }
    if {$tail eq "" || [string is integer -strict $tail]} {
        set net [rl::eco::find_net $block $head]
        if {$net ne "NULL"} {
            set name [$net getName]
        } elseif {$tail ne ""} {
            set name $head
        }
    } else {
        set inst [rl::eco::find_inst $block $head]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm $tail]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set name [[$iterm getNet] getName]
            }
        }
    }
    set name [string map {\\ {}} $name]
    set known($node) $name
    return $name
}

# Coupling of each named net to its neighbours in fF, as {net {neighbour fF ...}}
proc rl::reach::coupling {path nets} {
    set text [spef_text $path]
    lassign [name_map $text] map scale
    set index_of {}
    dict for {index name} $map {
        dict set index_of [string map {\\ {}} $name] $index
    }
    array set cache {}
    set result {}
    foreach net $nets {
        set plain [string map {\\ {}} $net]
        if {![dict exists $index_of $plain]} continue
        set begin [string first "\n*D_NET *[dict get $index_of $plain] " $text]
        if {$begin < 0} continue
        set finish [string first "\n*END" $text $begin]
        set section [string range $text $begin $finish]
        set caps [string first "\n*CAP" $section]
        set resistances [string first "\n*RES" $section]
        if {$caps < 0} continue
        set neighbours {}
        foreach line [split [string range $section $caps [expr {$resistances < 0 ? "end" : $resistances}]] \n] {
            set fields [regexp -all -inline {\S+} $line]
            if {[llength $fields] != 4} continue
            lassign $fields id first second value
            set one [node_net $first $map cache]
            set two [node_net $second $map cache]
            set other [expr {$one eq $plain ? $two : $one}]
            if {$other eq "" || $other eq $plain} continue
            dict set neighbours $other [expr {([dict exists $neighbours $other] ? [dict get $neighbours $other] : 0.0) \
                                                  + $value * $scale}]
        }
        dict set result $plain $neighbours
    }
    return $result
}

# Untouched nets whose coupling to a move's rerouted or removed nets moved by
# more than the threshold, per move, between the kept and the new extraction
proc rl::reach::coupling_victims {moves kept_spef new_spef {extra {}}} {
    variable coupling_threshold
    set owners {}
    set own {}
    dict for {index entry} $moves {
        set names [dict get $entry nets]
        set move [dict get $entry move]
        if {[lindex $move 0] eq "remove_buffer"} {
            lappend names [lindex $move 4]
        }
        foreach name $names {
            set plain [string map {\\ {}} $name]
            dict lappend owners $plain $index
            dict set own $plain 1
        }
    }
    foreach name $extra {
        dict set own [string map {\\ {}} $name] 1
    }
    set before [coupling $kept_spef [dict keys $owners]]
    set after [coupling $new_spef [dict keys $owners]]
    set victims {}
    dict for {net indices} $owners {
        set old [expr {[dict exists $before $net] ? [dict get $before $net] : {}}]
        set new [expr {[dict exists $after $net] ? [dict get $after $net] : {}}]
        foreach neighbour [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
            if {[dict exists $own $neighbour]} continue
            set was [expr {[dict exists $old $neighbour] ? [dict get $old $neighbour] : 0.0}]
            set now [expr {[dict exists $new $neighbour] ? [dict get $new $neighbour] : 0.0}]
            if {abs($now - $was) <= $coupling_threshold} continue
            foreach index $indices {
                dict set victims $index $neighbour 1
            }
        }
    }
    return [dict map {index found} $victims {dict keys $found}]
}

# Reach of blame with the coupling victims and the nets that changed without
# being destroyed. Those nets belong to no move, so every move reaches them.
proc rl::reach::extend {reach moves kept out} {
    set started [clock milliseconds]
    set spef_dir [file join $kept spef]
    set victims {}
    set corners 0
    foreach path [lsort [glob -nocomplain -directory [file join $out spef] *.spef]] {
        set reference [file join $spef_dir [file tail $path]]
        if {![file readable $reference]} continue
        incr corners
        set retry [lindex [changed_nets $out] 1]
        dict for {index nets} [coupling_victims $moves $reference $path $retry] {
            dict lappend victims $index {*}$nets
        }
    }
    if {$corners == 0} {
        rl::internal_error "no SPEF of $out has its kept counterpart in $spef_dir"
    }
    lassign [changed_nets $out] stray
    set added [dict create]
    dict for {index entry} $moves {
        set nets $stray
        if {[dict exists $victims $index]} {
            lappend nets {*}[dict get $victims $index]
        }
        set nets [lsort -unique $nets]
        foreach net $nets {
            dict set added $net 1
        }
        if {[llength $nets] == 0} continue
        set more [rl::judge::downstream [dict create $index [dict create nets $nets]]]
        dict set reach $index [lsort -unique [concat [dict get $reach $index] [dict get $more $index]]]
    }
    rl::step::set_status coupling_nets [dict size $added]
    rl::step::set_status coupling_seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    return $reach
}

# Changed nets that no move destroyed, and the retry nets, from the route step's table
proc rl::reach::changed_nets {folder} {
    set path [file join $folder changed_nets.tsv]
    if {![file readable $path]} {
        rl::internal_error "the route step left no $path"
    }
    set handle [open $path r]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[lindex $lines 0] ne [join {net destroyed length_before_um length_after_um} \t]} {
        rl::internal_error "$path has no changed-net header"
    }
    set stray {}
    foreach line [lrange $lines 1 end] {
        lassign [split $line \t] net own
        if {$own eq "0"} {
            lappend stray $net
        }
    }
    set retry {}
    set path [file join $folder retry_nets.txt]
    if {[file readable $path]} {
        set handle [open $path r]
        set retry [split [string trim [read $handle]] \n]
        close $handle
    }
    return [list $stray $retry]
}

# Endpoints outside every move's reach that lost more than the view's endpoint
# noise against the kept database, written to a table; returns their count
proc rl::reach::unreached_beyond_noise {current kept reach path} {
    set reached {}
    dict for {index endpoints} $reach {
        foreach endpoint $endpoints {
            dict set reached $endpoint 1
        }
    }
    set noise [rl::config::noise]
    set handle [open $path.tmp w]
    puts $handle [join {view analysis endpoint loss_ps noise_ps} \t]
    set count 0
    foreach view [rl::config::views] {
        foreach analysis {max min} {
            set allowed [dict get $noise $view $analysis endpoint]
            set before [dict get $kept $view $analysis]
            dict for {endpoint slack} [dict get $current $view $analysis] {
                if {[dict exists $reached $endpoint] || ![dict exists $before $endpoint]} continue
                set loss [expr {[dict get $before $endpoint] - $slack}]
                if {$loss > $allowed} {
                    puts $handle [join [list $view $analysis $endpoint [format %.2f $loss] $allowed] \t]
                    incr count
                }
            }
        }
    }
    close $handle
    file rename -force $path.tmp $path
    return $count
}
