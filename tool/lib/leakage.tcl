# Typical-corner leakage in nW

namespace eval rl::leakage {
    variable groups {}
    variable functions {}
    variable figures {}
    variable clock_gates {}
    variable parsed 0
    variable activity ""
}

proc rl::leakage::read_text {path} {
    set handle [open $path rb]
    set data [read $handle]
    close $handle
    if {[string range $data 0 1] eq "\x1f\x8b"} {
        set data [zlib gunzip $data]
    }
    return [encoding convertfrom utf-8 $data]
}

proc rl::leakage::unit_nw {text} {
    set unit 1pW
    regexp {leakage_power_unit\s*:\s*"?\s*([0-9.]*\s*[a-zA-Z]+)} $text -> unit
    set unit [string map {" " ""} $unit]
    if {![regexp {^([0-9.]*)([munpf]?)W$} $unit -> scale prefix]} {
        rl::input_error "cannot read the leakage unit '$unit'"
    }
    if {$scale eq ""} {
        set scale 1
    }
    set factor [dict get {m 1e6 u 1e3 n 1.0 p 1e-3 f 1e-6 "" 1e9} $prefix]
    return [expr {$scale * $factor}]
}

# Leakage groups of every cell in one Liberty file, in nW with their when conditions
proc rl::leakage::parse_liberty {path} {
    variable groups
    set text [string map [list "\\\n" " "] [regsub -all {/\*.*?\*/} [read_text $path] ""]]
    set factor [unit_nw $text]
    set starts {}
    set names {}
    foreach {whole name} [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
        lappend starts [lindex $whole 0]
        lappend names [string range $text {*}$name]
    }
    set found {}
    set index -1
    foreach whole [regexp -all -indices -inline {\mleakage_power\s*\(\s*\)\s*\{[^\}]*\}|\mcell_leakage_power\s*:\s*"?[-0-9.eE+]+} $text] {
        set at [lindex $whole 0]
        while {$index + 1 < [llength $starts] && [lindex $starts $index+1] < $at} {
            incr index
        }
        if {$index < 0} continue
        set body [string range $text {*}$whole]
        set cell [lindex $names $index]
        if {![dict exists $found $cell]} {
            dict set found $cell {}
        }
        if {[regexp {^cell_leakage_power\s*:\s*"?([-0-9.eE+]+)} $body -> value]} {
            dict lappend found $cell [list cell [expr {$value * $factor}] ""]
            continue
        }
        if {![regexp {\mvalue\s*:\s*"?([-0-9.eE+]+)} $body -> value]} {
            rl::input_error "a leakage_power group of $cell in $path has no value"
        }
        set when ""
        regexp {\mwhen\s*:\s*"([^"]*)"} $body -> when
        dict lappend found $cell [list [expr {$when eq "" ? "unconditional" : "conditional"}] [expr {$value * $factor}] $when]
    }
    set groups [dict merge $groups $found]

    # Clock-gating pins, which OpenSTA gives a duty of their own
    variable clock_gates
    set index -1
    foreach {whole pin role} [regexp -all -indices -inline {\mpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\{\}]*?\mclock_gate_(out|enable|clock)_pin\s*:\s*true} $text] {
        set at [lindex $whole 0]
        while {$index + 1 < [llength $starts] && [lindex $starts $index+1] < $at} {
            incr index
        }
        if {$index < 0} continue
        dict set clock_gates [lindex $names $index] [string range $text {*}$role] [string range $text {*}$pin]
    }
}

proc rl::leakage::require_groups {} {
    variable parsed
    if {!$parsed} {
        foreach path [rl::config::liberty [rl::config::typical_corner]] {
            parse_liberty $path
        }
        set parsed 1
    }
}

# The timer's leakage of a cell for given pin duties. Each conditional group is weighted by the
# probability of its when, its pins taken as independent, and unconditional groups or
# cell_leakage_power count only where a cell has no conditional group. Because the kit states
# each cell's states on the output pins too, a combinational cell whose pins toggle at random
# counts about half of its mean state leakage, and one with settled pins nearly all of it.
proc rl::leakage::weighted {master duties} {
    variable groups
    set conditional 0.0
    set unconditional 0.0
    set cell ""
    set kinds {}
    foreach group [dict get $groups $master] {
        lassign $group kind value when
        dict set kinds $kind 1
        switch $kind {
            conditional { set conditional [expr {$conditional + $value * [rl::families::probability $when $duties]}] }
            unconditional { set unconditional [expr {$unconditional + $value}] }
            cell { set cell $value }
        }
    }
    if {[dict exists $kinds conditional]} {
        return $conditional
    } elseif {[dict exists $kinds unconditional]} {
        return $unconditional
    } elseif {$cell ne ""} {
        return $cell
    }
    return 0.0
}

# Pin duties of a lone instance: inputs and clocks at 0.5, outputs as their function gives, and a
# clock gate's output as the product of its clock and enable duties
proc rl::leakage::lone_duties {master} {
    variable functions
    variable clock_gates
    if {[dict exists $functions $master]} {
        return [dict get $functions $master]
    }
    set cell [sta::find_liberty_cell $master]
    set duties {}
    set outputs {}
    if {$cell ne "NULL"} {
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            switch [sta::liberty_port_direction $port] {
                input { dict set duties [$port name] 0.5 }
                output - tristate - bidirect { dict set outputs [$port name] [$port function] }
            }
        }
        $iterator finish
    }
    dict for {port function} $outputs {
        set duty 0.5
        if {$function ne "" && [catch {rl::families::probability $function $duties} duty]} {
            set duty 0.5
        }
        dict set duties $port $duty
    }
    if {[dict exists $clock_gates $master] && [llength [dict get $clock_gates $master]] == 6} {
        set gate [dict get $clock_gates $master]
        dict set duties [dict get $gate out] [expr {[dict get $duties [dict get $gate clock]] * [dict get $duties [dict get $gate enable]]}]
    }
    dict set functions $master $duties
    return $duties
}

# Leakage of one instance of a master whose inputs switch at random, as OpenSTA's power report
# gives it for a lone instance. Used to rank moves, where the instance's own pins are not known.
proc rl::leakage::master {name} {
    variable groups
    variable figures
    if {[dict exists $figures $name]} {
        return [dict get $figures $name]
    }
    require_groups
    if {![dict exists $groups $name]} {
        rl::input_error "the typical Liberty gives no leakage for $name"
    }
    dict set figures $name [weighted $name [lone_duties $name]]
    return [dict get $figures $name]
}

# Leakage that a master would have on an instance's pins, with the timer's pin duties at the
# typical scene. A Vt variant or a smaller drive keeps the pin names and function, so the
# duties hold for the target as well.
proc rl::leakage::at_pins {name master} {
    variable groups
    require_groups
    require_activity
    if {![dict exists $groups $master]} {
        rl::input_error "the typical Liberty gives no leakage for $master"
    }
    set inst [sta::find_instance [rl::load::plain $name]]
    if {$inst eq "NULL"} {
        rl::internal_error "no instance $name"
    }
    set duties [lone_duties $master]
    set previous [sta::cmd_scene]
    sta::set_cmd_scene [rl::load::typical_scene]
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        dict set duties [get_property [$pin port] name] [lindex [get_property $pin activity] 1]
    }
    $iterator finish
    sta::set_cmd_scene $previous
    return [weighted $master $duties]
}

# A workload's pin activity, in sign-off's annotation format, for the typical scene. Sign-off
# counts leakage at the duties of its workload, so without them the sums differ from its own.
proc rl::leakage::read_activity {path} {
    variable activity
    if {![file readable $path]} {
        rl::input_error "cannot read the activity file $path"
    }
    set previous [sta::cmd_scene]
    sta::set_cmd_scene [rl::load::typical_scene]
    namespace eval ::so {}
    set code [catch {uplevel #0 [list source $path]} message]
    sta::set_cmd_scene $previous
    if {$code} {
        rl::input_error "the activity file $path: $message"
    }
    set activity $path
}

# The configuration's optional activity file, read once
proc rl::leakage::require_activity {} {
    variable activity
    if {$activity ne "" || [catch {rl::config::get activity} path] || $path eq ""} {
        return
    }
    read_activity [file join [rl::config::folder] $path]
}

# Instance leakage as the timer computes it at the typical scene
proc rl::leakage::instance {name} {
    set inst [sta::find_instance [rl::load::plain $name]]
    if {$inst eq "NULL"} {
        rl::internal_error "no instance $name"
    }
    return [expr {[lindex [sta::instance_power $inst [rl::load::typical_scene]] 2] * 1e9}]
}

proc rl::leakage::is_macro {inst} {
    return [[$inst getMaster] isBlock]
}

# Per-instance table; returns the standard-cell total, macros left out
proc rl::leakage::total {{path ""}} {
    require_activity
    set scene [rl::load::typical_scene]
    set sum 0.0
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![rl::load::has_signal_pins [$inst getMaster]]} continue
        set name [rl::load::plain [$inst getName]]
        set cell [sta::find_instance $name]
        set nw [expr {[lindex [sta::instance_power $cell $scene] 2] * 1e9}]
        set macro [is_macro $inst]
        if {!$macro} {
            set sum [expr {$sum + $nw}]
        }
        lappend rows [format "%s\t%s\t%.4f\t%d" $name [[$inst getMaster] getName] $nw $macro]
    }
    if {$path ne ""} {
        set handle [open $path.tmp w]
        puts $handle "instance\tmaster\tleakage_nw\tis_macro"
        puts $handle [join [lsort $rows] \n]
        close $handle
        file rename -force $path.tmp $path
    }
    return $sum
}
