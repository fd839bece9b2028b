# Hold cells, clock buffers and other buffers of a routed block, with their typical-corner leakage
# Run as: START_ODB=... OUT=... [LEAKAGE=...] [RESULT_ODB=... [RESULT_LEAKAGE=...] [CANDIDATES=...]]
#         openroad -no_splash -no_init -exit buffer_inventory.tcl
# LEAKAGE and RESULT_LEAKAGE are sign-off's power/instances.tsv of each database. Without LEAKAGE
# the start's leakage comes from OpenSTA at the kit's typical corner with default pin activity.

proc fail {message} {
    puts stderr "buffer_inventory: $message"
    exit 2
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc given {name} {
    return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

foreach name {START_ODB OUT} {
    if {![given $name]} { fail "$name is not set" }
}
foreach name {START_ODB LEAKAGE RESULT_ODB RESULT_LEAKAGE CANDIDATES} {
    if {[given $name] && ![file readable $::env($name)]} { fail "$name: $::env($name) cannot be read" }
}
foreach name {RESULT_LEAKAGE CANDIDATES} {
    if {[given $name] && ![given RESULT_ODB]} { fail "$name needs RESULT_ODB" }
}

# Typical Liberty
set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach flavour {LVT RVT SLVT} {
    foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty $folder/asap7sc7p5t_${part}_${flavour}_TT_nldm_$date
    }
}

# The SRAMs' Liberty names their clock pins, which their LEF does not
foreach path [glob -nocomplain $folder/fakeram*.lib] { read_liberty $path }
read_db $::env(START_ODB)
set block [ord::get_db_block]

# Cell kinds from Liberty
proc liberty_kind {master} {
    global kinds
    if {[dict exists $kinds $master]} { return [dict get $kinds $master] }
    set cell [sta::find_liberty_cell $master]
    set kind none
    if {$cell ne "NULL"} {
        set inputs {}
        set functions {}
        set clocks {}
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            switch [sta::liberty_port_direction $port] {
                input {
                    lappend inputs [$port name]
                    if {[get_property $port is_register_clock] || [get_property $port is_clock]} { lappend clocks [$port name] }
                }
                output - tristate { lappend functions [$port function] }
            }
        }
        $iterator finish
        if {[llength $clocks]} {
            set kind [list clocked $clocks]
        } elseif {[llength $inputs] == 1 && $functions eq $inputs} {
            set kind buffer
        } elseif {[llength $functions] && "" ni $functions} {
            set kind logic
        }
    }
    dict set kinds $master $kind
    return $kind
}
set kinds {}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Clock-tree cells: every combinational cell upstream of a register or macro clock pin. The walk
# stops at ports and at clocked cells, so a divider's flop ends it.
set clock_cells {}
set waiting {}
foreach inst [$block getInsts] {
    set kind [liberty_kind [[$inst getMaster] getName]]
    if {[lindex $kind 0] ne "clocked"} continue
    foreach pin [lindex $kind 1] {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend waiting [$iterm getNet] }
    }
}
set seen_nets {}
while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen_nets [$net getId]]} continue
    dict set seen_nets [$net getId] 1
    set driver [driver_of $net]
    if {$driver eq "" || [lindex [liberty_kind [[$driver getMaster] getName]] 0] ni {buffer logic}} continue
    dict set clock_cells [plain [$driver getName]] 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend waiting [$iterm getNet] }
    }
}

# A buffer that only loads a clock net is a dummy load of the tree
foreach inst [$block getInsts] {
    if {[liberty_kind [[$inst getMaster] getName]] ne "buffer"} continue
    set input ""
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isInputSignal]} {
            set input $net
        } elseif {[$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$input ne "" && !$loads && [dict exists $seen_nets [$input getId]]} {
        dict set clock_cells [plain [$inst getName]] 1
    }
}

# Sign-off's power table: instance to leakage in nW
proc read_power_table {path} {
    set handle [open $path r]
    set header [gets $handle]
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        close $handle
        fail "$path is not a sign-off power table (header '$header')"
    }
    set table {}
    set number 1
    while {[gets $handle line] >= 0} {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 4]]} {
            close $handle
            fail "$path line $number: unparsed line '$line'"
        }
        dict set table [lindex $fields 0] [list [lindex $fields 1] [expr {[lindex $fields 4] * 1e9}]]
    }
    close $handle
    return $table
}

# Buffers of the start and their leakage
set source "OpenSTA at the kit's typical corner, default activity"
if {[given LEAKAGE]} {
    set power [read_power_table $::env(LEAKAGE)]
    set source "sign-off's power table $::env(LEAKAGE)"
} else {
    set power {}
    foreach inst [sta::network_leaf_instances] {
        dict set power [plain [get_full_name $inst]] [list [get_property $inst ref_name] \
            [expr {[lindex [sta::instance_power $inst [sta::cmd_scene]] 2] * 1e9}]]
    }
}
set buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[liberty_kind $master] ne "buffer"} continue
    set name [plain [$inst getName]]
    if {[regexp {^hold[0-9]+$} $name]} {
        set kind hold
    } elseif {[dict exists $clock_cells $name]} {
        set kind clock
    } else {
        set kind other
    }
    if {![dict exists $power $name]} { fail "no leakage for $name in $source" }
    lassign [dict get $power $name] listed leakage
    if {$listed ne $master} { fail "$name is a $master in the database and a $listed in $source" }
    dict set buffers $name [dict create kind $kind master $master leakage $leakage]
}
if {![dict size $buffers]} { fail "$::env(START_ODB) holds no buffer" }

# The result: each start buffer removed, downsized, swapped to another Vt or kept
proc base_of {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}

if {[given RESULT_ODB]} {
    set result_db [odb::dbDatabase_create]
    odb::read_db $result_db $::env(RESULT_ODB)
    set result_block [[$result_db getChip] getBlock]
    set result_power {}
    if {[given RESULT_LEAKAGE]} { set result_power [read_power_table $::env(RESULT_LEAKAGE)] }
    set result_names {}
    foreach inst [$result_block getInsts] {
        dict set result_names [plain [$inst getName]] [[$inst getMaster] getName]
    }
    dict for {name buffer} $buffers {
        set master [dict get $buffer master]
        set now ""
        if {[dict exists $result_names $name]} { set now [dict get $result_names $name] }
        if {$now eq ""} {
            set outcome removed
        } elseif {$now eq $master} {
            set outcome kept
        } elseif {[base_of $now] eq [base_of $master]} {
            set outcome vt_swap
        } else {
            set outcome downsized
        }
        set after -
        if {[given RESULT_LEAKAGE] && $now ne ""} {
            if {![dict exists $result_power $name]} { fail "no leakage for $name in $::env(RESULT_LEAKAGE)" }
            set after [lindex [dict get $result_power $name] 1]
        } elseif {[given RESULT_LEAKAGE]} {
            set after 0.0
        }
        dict set buffers $name outcome $outcome
        dict set buffers $name now $now
        dict set buffers $name after $after
    }
    set added 0
    dict for {name master} $result_names {
        if {![dict exists $buffers $name] && [$block findInst $name] eq "NULL" && [liberty_kind $master] eq "buffer"} { incr added }
    }
}

# Why a kept buffer was kept: its removal row, else its untouched row
if {[given CANDIDATES]} {
    set handle [open $::env(CANDIDATES) r]
    set header [gets $handle]
    if {$header ne "instance\tmaster\tmove\ttarget\toutcome\treason\tview\tslack_ps\tsaving_nw"} {
        close $handle
        fail "$::env(CANDIDATES) is not a candidate table (header '$header')"
    }
    set reasons {}
    set number 1
    while {[gets $handle line] >= 0} {
        incr number
        set fields [split $line \t]
        lassign $fields instance master move target outcome reason
        if {[llength $fields] != 9 || $move ni {vt downsize remove none} || $outcome ni {kept rejected untouched}} {
            close $handle
            fail "$::env(CANDIDATES) line $number: unparsed line '$line'"
        }
        if {$move in {remove none} || ![dict exists $reasons $instance]} { dict set reasons $instance $reason }
    }
    close $handle
    dict for {name buffer} $buffers {
        if {[dict get $buffer outcome] ne "kept"} continue
        if {![dict exists $reasons $name]} { fail "$::env(CANDIDATES) has no row for $name" }
        dict set buffers $name reason [dict get $reasons $name]
    }
}

# Tables by kind
proc add {key leakage after} {
    global totals
    if {![dict exists $totals $key]} { dict set totals $key [list 0 0.0 0.0] }
    lassign [dict get $totals $key] count sum sum_after
    if {$after ne "-"} { set sum_after [expr {$sum_after + $after}] }
    dict set totals $key [list [incr count] [expr {$sum + $leakage}] $sum_after]
}
set totals {}
# The loops above leave these set, and dict with below only sets the keys that a buffer has
unset -nocomplain kind master leakage after outcome now reason prefix
dict for {name buffer} $buffers {
    dict with buffer {
        set after [expr {[info exists after] ? $after : "-"}]
        add [list master $kind $master] $leakage $after
        add [list kind $kind total] $leakage $after
        set prefix -
        regexp {^[A-Za-z]+} $name prefix
        add [list prefix $kind $prefix] $leakage $after
        if {[info exists outcome]} { add [list outcome $kind $outcome] $leakage $after }
        if {[info exists reason]} { add [list kept_reason $kind $reason] $leakage $after }
    }
    unset -nocomplain kind master leakage after outcome now reason prefix
}

set handle [open $::env(OUT).tmp w]
puts $handle "# buffers of $::env(START_ODB), leakage from $source, by scripts/flow/buffer_inventory.tcl"
if {[given RESULT_ODB]} {
    puts $handle "# result $::env(RESULT_ODB), $added buffers not in the start"
}
set with_after [given RESULT_LEAKAGE]
puts $handle "table\tkind\titem\tcount\tleakage_nw\tresult_leakage_nw"
foreach table {kind master outcome kept_reason prefix} {
    foreach kind {hold clock other} {
        foreach key [lsort [dict keys $totals [list $table $kind *]]] {
            lassign [dict get $totals $key] count sum sum_after
            puts $handle [format "%s\t%s\t%s\t%d\t%.4f\t%s" $table $kind [lindex $key 2] $count $sum \
                [expr {$with_after ? [format %.4f $sum_after] : "-"}]]
        }
    }
}
close $handle
file rename -force $::env(OUT).tmp $::env(OUT)
puts [exec cat $::env(OUT)]
