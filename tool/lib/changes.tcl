# Change list: fingerprint, writer, strict reader, check and replay

namespace eval rl::changes {
    variable header "# recover_leakage change list"
    variable instances {}
    variable nets {}
}

# Fingerprint of the loaded database

proc rl::changes::fingerprint {path} {
    set block [ord::get_db_block]
    set rows {}
    foreach inst [$block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set net_name -
            if {$net ne "NULL"} {
                set net_name [rl::load::plain [$net getName]]
            }
            lappend pins [list [[$iterm getMTerm] getName] $net_name]
        }
        lassign [$inst getLocation] x y
        set line [list [rl::load::plain [$inst getName]] [[$inst getMaster] getName] $x $y \
                      [$inst getOrient] [$inst getPlacementStatus]]
        foreach pin [lsort -index 0 $pins] {
            append line "\n  [join $pin { }]"
        }
        lappend rows [list [rl::load::plain [$inst getName]] $line]
    }
    set die [$block getDieArea]
    set handle [open $path w]
    foreach row [lsort -index 0 $rows] {
        puts $handle [lindex $row 1]
    }
    puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
    close $handle
    if {[catch {exec sha256sum $path} output]} {
        rl::internal_error "sha256sum failed on $path: $output"
    }
    set hex [lindex $output 0]
    if {![regexp {^[0-9a-f]{64}$} $hex]} {
        rl::internal_error "sha256sum gave no hash for $path: $output"
    }
    return sha256:$hex
}

# Writer; each batch is {number kind moves}

proc rl::changes::write {path fingerprint batches} {
    variable header
    set lines [list $header "fingerprint $fingerprint"]
    foreach batch $batches {
        lassign $batch number kind moves
        lappend lines [list batch $number $kind]
        foreach move $moves {
            set words [lmap word $move {rl::load::plain $word}]
            lappend lines [list {*}$words]
        }
        if {$kind eq "eco"} {
            lappend lines eco_route
        }
    }
    set text "[join $lines \n]\n"
    parse_text $text $path
    set handle [open $path.tmp w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $path.tmp $path
}

# Strict reader: any other line is an error that names it

proc rl::changes::parse {path} {
    if {![file readable $path]} {
        rl::input_error "cannot read the change list $path"
    }
    set handle [open $path r]
    set text [::read $handle]
    close $handle
    return [parse_text $text $path]
}

proc rl::changes::parse_text {text path} {
    variable header
    set lines [split [string trimright $text \n] \n]
    if {[lindex $lines 0] ne $header} {
        rl::input_error "$path line 1 is not '$header'"
    }
    if {![regexp {^fingerprint (sha256:[0-9a-f]{64})$} [lindex $lines 1] -> fingerprint]} {
        rl::input_error "$path line 2 is not 'fingerprint sha256:HEX'"
    }
    set batches {}
    set open 0
    set number 2
    foreach line [lrange $lines 2 end] {
        incr number
        set where "$path line $number"
        if {[string trim $line] eq "" || [string index [string trimleft $line] 0] eq "#"} continue
        if {![string is list $line]} {
            rl::input_error "$where cannot be read: $line"
        }
        set words $line
        set command [lindex $words 0]
        set current {}
        if {[llength $batches]} {
            set current [lindex $batches end]
        }
        switch -- $command {
            batch {
                set expected [expr {[llength $batches] + 1}]
                if {$open} {
                    rl::input_error "$where starts a batch before batch [lindex $current 0] ends with eco_route"
                }
                if {$current ne {} && [llength [lindex $current 2]] == 0} {
                    rl::input_error "$where follows batch [lindex $current 0], which holds no change"
                }
                if {[llength $words] != 3 || [lindex $words 2] ni {eco vt} || [lindex $words 1] ne $expected} {
                    rl::input_error "$where must read 'batch $expected eco' or 'batch $expected vt': $line"
                }
                lappend batches [list $expected [lindex $words 2] {}]
                set open [expr {[lindex $words 2] eq "eco"}]
            }
            replace_master - remove_buffer {
                if {$current eq {} || ([lindex $current 1] eq "eco" && !$open)} {
                    rl::input_error "$where lies outside any batch: $line"
                }
                set count [expr {$command eq "replace_master" ? 4 : 5}]
                if {[llength $words] != $count} {
                    rl::input_error "$where needs [expr {$count - 1}] arguments: $line"
                }
                if {$command eq "remove_buffer" && [lindex $current 1] ne "eco"} {
                    rl::input_error "$where removes a buffer in a vt batch, which has no reroute: $line"
                }
                foreach word [lrange $words 1 end] {
                    if {$word eq ""} {
                        rl::input_error "$where has an empty name: $line"
                    }
                }
                lset batches end 2 [linsert [lindex $current 2] end [list {*}$words]]
            }
            eco_route {
                if {[llength $words] != 1 || !$open} {
                    rl::input_error "$where has an eco_route that ends no eco batch: $line"
                }
                if {[llength [lindex $current 2]] == 0} {
                    rl::input_error "$where ends batch [lindex $current 0], which holds no change"
                }
                set open 0
            }
            default {
                rl::input_error "$where has the unknown command '$command'"
            }
        }
    }
    if {$open} {
        rl::input_error "$path ends inside batch [lindex $batches end 0], which has no eco_route"
    }
    if {[llength $batches] && [llength [lindex $batches end 2]] == 0} {
        rl::input_error "$path: batch [lindex $batches end 0] holds no change"
    }
    return [dict create fingerprint $fingerprint batches $batches]
}

# Names as the tool writes them, mapped to the database's escaped ones

proc rl::changes::index_names {} {
    variable instances
    variable nets
    set block [ord::get_db_block]
    set instances {}
    foreach inst [$block getInsts] {
        set name [rl::load::plain [$inst getName]]
        if {[dict exists $instances $name]} {
            rl::input_error "two instances of the database read $name once unescaped"
        }
        dict set instances $name $inst
    }
    set nets {}
    foreach net [$block getNets] {
        set name [rl::load::plain [$net getName]]
        if {[dict exists $nets $name]} {
            rl::input_error "two nets of the database read $name once unescaped"
        }
        dict set nets $name $net
    }
}

proc rl::changes::buffer_nets {inst} {
    set input {}
    set output {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            lappend input $iterm
        } elseif {[$iterm isOutputSignal]} {
            lappend output $iterm
        }
    }
    if {[llength $input] != 1 || [llength $output] != 1} {
        return {}
    }
    set names {}
    foreach iterm [list {*}$input {*}$output] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        lappend names [rl::load::plain [$net getName]]
    }
    return $names
}

# Every command against the database, with earlier removals followed and
# nothing applied. Returns the problems found, in list order.
proc rl::changes::problems {changes} {
    variable instances
    variable nets
    index_names
    set masters {}
    set removed {}
    set merged {}
    set problems {}
    foreach batch [dict get $changes batches] {
        lassign $batch number kind moves
        foreach move $moves {
            lassign $move command name expected
            set where "batch $number, $command $name"
            if {[dict exists $removed $name]} {
                lappend problems "$where: the instance was removed earlier in the list"
                continue
            }
            if {![dict exists $instances $name]} {
                lappend problems "$where: no such instance in the database"
                continue
            }
            set inst [dict get $instances $name]
            set master [[$inst getMaster] getName]
            if {[dict exists $masters $name]} {
                set master [dict get $masters $name]
            }
            if {$master ne $expected} {
                lappend problems "$where: the instance is $master, the list expects $expected"
                continue
            }
            if {$command eq "replace_master"} {
                set target [lindex $move 3]
                set problem [target_problem $expected $target $kind]
                if {$problem ne ""} {
                    lappend problems "$where: $problem"
                    continue
                }
                dict set masters $name $target
                continue
            }
            lassign [lrange $move 3 4] input_name output_name
            if {![rl::families::is_buffer $expected]} {
                lappend problems "$where: $expected is no single-input non-inverting cell"
                continue
            }
            set found [buffer_nets $inst]
            if {$found eq {}} {
                lappend problems "$where: the instance has no connected input and output"
                continue
            }
            lassign [lmap net $found {follow $merged $net}] input_net output_net
            if {$input_net ne $input_name || $output_net ne $output_name} {
                lappend problems "$where: the instance sits between $input_net and $output_net, the list names $input_name and $output_name"
                continue
            }
            if {$input_net eq $output_net} {
                lappend problems "$where: its input and output are one net"
                continue
            }
            if {[llength [[dict get $nets $output_net] getBTerms]] > 0} {
                lappend problems "$where: the output net $output_net drives a port"
                continue
            }
            dict set removed $name 1
            dict set merged $output_net $input_net
        }
    }
    return $problems
}

proc rl::changes::follow {merged net} {
    while {[dict exists $merged $net]} {
        set net [dict get $merged $net]
    }
    return $net
}

# A vt batch keeps the footprint, so its target must share the Vt group. An
# eco target stays in the family and never grows the area.
proc rl::changes::target_problem {expected target kind} {
    if {[[ord::get_db] findMaster $target] eq "NULL"} {
        return "no master $target"
    }
    set old [rl::families::row $expected]
    set new [rl::families::row $target]
    if {$old eq {} || $new eq {}} {
        return "$expected or $target has no cell family"
    }
    if {[dict get $new dont_use]} {
        return "$target is on the don't-use list"
    }
    if {[dict get $new family] != [dict get $old family]} {
        return "$target is not of the family of $expected"
    }
    if {$kind eq "vt" && [dict get $new vt_group] != [dict get $old vt_group]} {
        return "$target does not share the layout of $expected, so it needs a reroute"
    }
    if {[dict get $new area_um2] > [dict get $old area_um2] + 1e-9} {
        return "$target is larger than $expected"
    }
    return ""
}

proc rl::changes::check {changes} {
    set scratch [file tempfile text_path]
    close $scratch
    set code [catch {fingerprint $text_path} found]
    file delete $text_path
    if {$code} {
        return -code error -errorcode $::errorCode $found
    }
    set problems [problems $changes]
    if {$found ne [dict get $changes fingerprint]} {
        set first [expr {[llength $problems] ? ", and it first differs at [lindex $problems 0]" : ""}]
        rl::input_error "the change list was made on another database: its fingerprint is [dict get $changes fingerprint], the database's is $found$first"
    }
    if {[llength $problems]} {
        set more [expr {[llength $problems] > 1 ? " ([llength $problems] problems in all)" : ""}]
        rl::input_error "the change list does not match the database at [lindex $problems 0]$more"
    }
    return $found
}

# Apply in order. An eco batch goes through the route step's own procedure,
# with the database's escaped names.
proc rl::changes::apply {changes} {
    variable instances
    variable nets
    if {![dict size $instances]} {
        rl::internal_error "the change list is applied before it was checked"
    }
    set db [ord::get_db]
    set results {}
    foreach batch [dict get $changes batches] {
        lassign $batch number kind moves
        if {$kind eq "vt"} {
            foreach move $moves {
                lassign $move command name expected target
                set inst [dict get $instances $name]
                if {![$inst swapMaster [$db findMaster $target]]} {
                    rl::internal_error "swapMaster refused $name to $target"
                }
            }
            lappend results [dict create batch $number kind vt ok 1]
            continue
        }
        set raw {}
        foreach move $moves {
            lassign $move command name
            set words [list $command [[dict get $instances $name] getName] [lindex $move 2]]
            if {$command eq "replace_master"} {
                lappend words [lindex $move 3]
            } else {
                foreach net [lrange $move 3 4] {
                    lappend words [[dict get $nets $net] getName]
                }
            }
            lappend raw $words
        }
        set result [rl::eco::legalize_and_route $raw]
        if {![dict get $result ok]} {
            rl::internal_error "batch $number failed to route on replay: [dict get $result message]"
        }
        lappend results [dict merge $result [dict create batch $number kind eco]]
    }
    return $results
}
