# Typical-corner leakage in nW

namespace eval rl::leakage {
    variable masters {}
    variable parsed 0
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

# Master leakage from the typical Liberty, averaged over states as Liberty's unconditional group gives it
proc rl::leakage::parse_liberty {path} {
    variable masters
    set text [read_text $path]
    set factor [unit_nw $text]
    set starts {}
    set names {}
    foreach {whole name} [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
        lappend starts [lindex $whole 0]
        lappend names [string range $text {*}$name]
    }
    set found {}
    foreach {kind pattern} {group {leakage_power\s*\(\s*\)\s*\{[^\}]*\}} cell {\mcell_leakage_power\s*:\s*"?[-0-9.eE+]+}} {
        set index -1
        foreach whole [regexp -all -indices -inline $pattern $text] {
            set at [lindex $whole 0]
            while {$index + 1 < [llength $starts] && [lindex $starts $index+1] < $at} {
                incr index
            }
            if {$index < 0} continue
            set body [string range $text {*}$whole]
            if {![regexp {(?:value|cell_leakage_power)\s*:\s*"?([-0-9.eE+]+)} $body -> value]} continue
            set cell [lindex $names $index]
            set part $kind
            if {$kind eq "group"} {
                set part [expr {[regexp {when\s*:} $body] ? "conditional" : "unconditional"}]
            }
            dict set found $cell $part [concat [expr {[dict exists $found $cell $part] ? [dict get $found $cell $part] : {}}] $value]
        }
    }
    # The timer weighs each state group (on every supply pin) by its probability and divides by their sum,
    # so with every state equally likely a cell leaks the mean of its state groups.
    dict for {name parts} $found {
        if {[dict exists $parts conditional]} {
            set values [dict get $parts conditional]
            set nw [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        } elseif {[dict exists $parts unconditional]} {
            set nw [tcl::mathop::+ {*}[dict get $parts unconditional]]
        } else {
            set nw [lindex [dict get $parts cell] 0]
        }
        dict set masters $name [expr {$nw * $factor}]
    }
}

proc rl::leakage::master {name} {
    variable masters
    variable parsed
    if {!$parsed} {
        foreach path [rl::config::liberty [rl::config::typical_corner]] {
            parse_liberty $path
        }
        set parsed 1
    }
    if {![dict exists $masters $name]} {
        rl::input_error "the typical Liberty gives no leakage for $name"
    }
    return [dict get $masters $name]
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
