# Replay of the small block's change list

set run [unit::shared_run]
set out [dict get $run out]
set values [dict get $run values]
set changes [file join $out changes.tcl]

# Canonical text of a database (instances, masters, placement, pins, die), by
# the tool's own fingerprint writer in a process of its own
proc canonical {name database} {
    set folder [unit::fresh $name]
    set text [file join $folder canonical.txt]
    set result [unit::openroad $name.canonical "read_db [list $database]\nrl::changes::fingerprint [list $text]"]
    if {![file exists $text]} {
        error "no canonical text of $database:\n[string range [dict get $result output] end-1500 end]"
    }
    return [split [string trimright [unit::slurp $text] \n] \n]
}

proc first_difference {a b} {
    set index 0
    foreach left $a right $b {
        if {$left ne $right} {
            return "line [expr {$index + 1}]: '$left' against '$right'"
        }
        incr index
    }
    return ""
}

# The commands of the change list, as lists of words
proc commands {path} {
    lmap line [split [unit::slurp $path] \n] {
        expr {[lindex $line 0] in {replace_master remove_buffer} ? $line : [continue]}
    }
}

test replay-r5-same-result {replay on the start gives the tool's netlist and placement} -body {
    set folder [unit::fresh replay/right]
    set result [unit::replay -config [dict get $run config] -changes $changes -out [file join $folder out] -threads 4]
    if {[dict get $result status] != 0} {
        error "replay failed:\n[string range [dict get $result output] end-1500 end]"
    }
    set tool [canonical replay/tool_text [file join $out final.odb]]
    set replayed [canonical replay/replayed_text [file join $folder out final.odb]]
    list [expr {[llength [commands $changes]] > 0}] [first_difference $tool $replayed]
} -result {1 {}}

# R5: the same change list on a database where one changed instance has another
# name, with a netlist written as the flow writes it (physical cells left out)
test replay-r5-renamed-instance {replay onto a database with one instance renamed stops with exit 2} -body {
    set folder [unit::fresh replay/renamed]
    set first [lindex [commands $changes] 0]
    if {$first eq ""} {
        error "the change list holds no command"
    }
    set name [lindex $first 1]
    set database [file join $folder renamed.odb]
    set netlist [file join $folder renamed.v]
    set script [string map [list @START@ [list [dict get $values odb]] @NAME@ [list $name] \
        @DB@ [list $database] @V@ [list $netlist]] {
        read_db @START@
        set inst [[ord::get_db_block] findInst @NAME@]
        if {$inst eq "NULL"} {
            error "no instance @NAME@ in the start"
        }
        $inst rename renamed_instance
        write_db @DB@
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set signal 0
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ni {POWER GROUND}} {
                        set signal 1
                    }
                }
                if {!$signal} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical @V@
    }]
    set made [unit::openroad replay/rename $script 0]
    unit::need $database $netlist
    set broken $values
    dict set broken odb $database
    dict set broken verilog $netlist
    set config [unit::write_config [file join $folder block.cfg] $broken]
    set before [unit::sha256 $database]
    set result [unit::replay -config $config -changes $changes -out [file join $folder out] -threads 4]
    set written [unit::files [file join $folder out]]
    set message [string trim [unit::slurp [file join $folder out error.txt]]]
    list [dict get $result status] $written [regexp -nocase {fingerprint} $message] \
        [expr {[unit::sha256 $database] eq $before}]
} -result {2 error.txt 1 1}

# R5: a removal whose instance and master match but whose nets do not, placed
# after a good command, stops the replay before anything is applied
test replay-r5-wrong-nets {a removal on the wrong nets stops the replay with nothing applied} -body {
    set folder [unit::fresh replay/wrong_nets]
    set text [canonical replay/start_text [dict get $values odb]]
    set buffer ""
    foreach line $text {
        if {[regexp {^(\S+) BUFx2_ASAP7_75t_L } $line -> name]} {
            set buffer $name
            set pins {}
        } elseif {$buffer ne "" && [regexp {^  (A|Y) (\S+)$} $line -> pin net]} {
            dict set pins $pin $net
            if {[dict size $pins] == 2} break
        }
    }
    if {$buffer eq "" || [dict size $pins] != 2} {
        error "the start holds no BUFx2 with both pins connected"
    }
    set lines [split [unit::slurp $changes] \n]
    set good [lindex [commands $changes] 0]
    set crafted [list [lindex $lines 0] [lindex $lines 1] "batch 1 eco" [join $good " "] \
        "remove_buffer $buffer BUFx2_ASAP7_75t_L [dict get $pins Y] [dict get $pins A]" eco_route]
    set list [unit::spit [file join $folder changes.tcl] "[join $crafted \n]\n"]
    set result [unit::replay -config [dict get $run config] -changes $list -out [file join $folder out] -threads 4]
    set message [string trim [unit::slurp [file join $folder out error.txt]]]
    list [dict get $result status] [unit::files [file join $folder out]] [string match *$buffer* $message]
} -result {2 error.txt 1}

# The change list reader refuses a line it does not know
test replay-unknown-command {a change list with an unknown command stops the replay} -body {
    set folder [unit::fresh replay/unknown]
    set text [unit::slurp $changes]
    set list [unit::spit [file join $folder changes.tcl] "${text}resize_cell u1 BUFx2_ASAP7_75t_L\n"]
    set result [unit::replay -config [dict get $run config] -changes $list -out [file join $folder out] -threads 4]
    list [dict get $result status] [unit::files [file join $folder out]]
} -result {2 error.txt}
