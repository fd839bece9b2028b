# Block configuration file

namespace eval rl {}
namespace eval rl::config {
    variable values {}
    variable folder {}
    variable required {design verilog modes corners extraction_rules lef_files dont_use noise estimate_error}
    variable defaults {
        spef {} keep_instances {} keep_nets {} rounds 3 batch_fraction 0.25 screening_minutes 10 total_minutes 120 reroute_halo 1.0
        sram_masters {} vt_trials {}
        derate {cell 0.05 net 0.05 single_view 0.10}
        odb {} def {} via_resistance {} activity {}
    }
    # Sign-off's own derates. A configuration may ask for more, never for less.
    variable least_derate {cell 0.05 net 0.05 single_view 0.10}
}

proc rl::input_error {message} {
    return -code error -errorcode {RL INPUT} "recover_leakage: $message"
}

proc rl::internal_error {message} {
    return -code error -errorcode {RL INTERNAL} "recover_leakage: $message"
}

# Safe reading
proc rl::config::slave_set {slave name args} {
    variable values
    if {[llength $args] > 1 || ![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
        error "use 'set NAME VALUE' with a plain name"
    }
    if {[llength $args] == 1} {
        dict set values $name [lindex $args 0]
    }
    return [$slave invokehidden set $name {*}$args]
}

proc rl::config::file_join {args} {
    if {[lindex $args 0] ne "join"} {
        error "only 'file join' may be used in a configuration file"
    }
    return [file join {*}[lrange $args 1 end]]
}

proc rl::config::read {path} {
    variable values
    variable folder
    variable required
    variable defaults

    if {![file readable $path]} {
        rl::input_error "cannot read the configuration file $path"
    }
    set handle [open $path r]
    set text [::read $handle]
    close $handle
    set folder [file dirname [file normalize $path]]

    set slave [interp create -safe]
    foreach command [$slave eval {info commands}] {
        $slave hide $command
    }
    foreach space [$slave invokehidden namespace children ::] {
        $slave invokehidden namespace delete $space
    }
    set values {}
    $slave alias set rl::config::slave_set $slave
    $slave alias file rl::config::file_join
    foreach name {FLOW_HOME PDK_ROOT} {
        if {[info exists ::env($name)]} {
            $slave invokehidden set $name $::env($name)
        }
    }
    set code [catch {$slave eval $text} message]
    interp delete $slave
    if {$code} {
        rl::input_error "$path: $message"
    }

    foreach key $required {
        if {![dict exists $values $key]} {
            rl::input_error "$path: the key '$key' is missing"
        }
    }
    set values [dict merge $defaults $values]
    if {[dict get $values odb] eq "" && [dict get $values def] eq ""} {
        rl::input_error "$path: give either 'odb' or 'def' (with 'lef_files')"
    }
    check $path
    resolve_paths
    return $values
}

proc rl::config::absolute {name} {
    variable folder
    if {$name eq ""} {
        return ""
    }
    foreach variable {FLOW_HOME PDK_ROOT} {
        if {[string first $variable $name] < 0} continue
        if {![info exists ::env($variable)]} {
            rl::input_error "the configuration names \$$variable, which is not set"
        }
        set name [string map [list \${$variable} $::env($variable) \$$variable $::env($variable)] $name]
    }
    return [file normalize [file join $folder $name]]
}

proc rl::config::resolve_paths {} {
    variable values
    foreach key {odb def verilog extraction_rules noise activity} {
        dict set values $key [absolute [dict get $values $key]]
    }
    dict set values lef_files [lmap name [dict get $values lef_files] {absolute $name}]
    set modes {}
    dict for {mode body} [dict get $values modes] {
        dict set body sdc [lmap name [dict get $body sdc] {absolute $name}]
        dict set modes $mode $body
    }
    dict set values modes $modes
    set corners {}
    dict for {corner body} [dict get $values corners] {
        dict set body liberty [lmap name [dict get $body liberty] {absolute $name}]
        dict set corners $corner $body
    }
    dict set values corners $corners
    set spef {}
    dict for {corner name} [dict get $values spef] {
        dict set spef $corner [absolute $name]
    }
    dict set values spef $spef
}

# Shape of every key
proc rl::config::check {path} {
    variable values
    variable least_derate

    if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} [dict get $values design]]} {
        rl::input_error "$path: 'design' must be the block's name"
    }
    set modes [dict get $values modes]
    if {[catch {dict size $modes}] || [dict size $modes] == 0} {
        rl::input_error "$path: 'modes' must list each mode as NAME {sdc FILES}"
    }
    dict for {mode body} $modes {
        if {![regexp {^[A-Za-z0-9_]+$} $mode] || [catch {dict get $body sdc} sdc] || $sdc eq ""} {
            rl::input_error "$path: mode '$mode' needs a plain name and {sdc FILES}"
        }
    }
    set corners [dict get $values corners]
    if {[catch {dict size $corners}] || [dict size $corners] == 0} {
        rl::input_error "$path: 'corners' must list each corner as NAME {role ROLE liberty FILES}"
    }
    set roles {}
    dict for {corner body} $corners {
        if {![regexp {^[A-Za-z0-9_]+$} $corner] || [catch {dict get $body role} role]
            || $role ni {slow fast typical} || [catch {dict get $body liberty} liberty] || $liberty eq ""} {
            rl::input_error "$path: corner '$corner' needs a plain name, a role (slow, fast or typical) and its liberty files"
        }
        dict lappend roles $role $corner
    }
    foreach role {slow fast} {
        if {![dict exists $roles $role]} {
            rl::input_error "$path: every mode needs a $role corner, and none is given"
        }
    }
    if {![dict exists $roles typical] || [llength [dict get $roles typical]] != 1} {
        rl::input_error "$path: exactly one typical corner is needed, for leakage"
    }
    set spef [dict get $values spef]
    if {[catch {dict size $spef}]} {
        rl::input_error "$path: 'spef' must be empty or list CORNER FILE pairs"
    }
    if {[dict size $spef]} {
        foreach corner [timing_corners] {
            if {![dict exists $spef $corner]} {
                rl::input_error "$path: 'spef' gives no file for the corner $corner"
            }
        }
    }
    set error [dict get $values estimate_error]
    if {[catch {dict get $error max} max] || [catch {dict get $error min} min]
        || ![string is double -strict $max] || ![string is double -strict $min] || $max < 0 || $min < 0} {
        rl::input_error "$path: 'estimate_error' must be {max PS min PS}, each zero or more"
    }
    set derate [dict merge $least_derate [dict get $values derate]]
    dict for {kind least} $least_derate {
        set given [dict get $derate $kind]
        if {![string is double -strict $given] || $given < $least} {
            rl::input_error "$path: derate $kind must be at least $least, as sign-off applies"
        }
    }
    dict set values derate $derate
    set rounds [dict get $values rounds]
    if {![string is integer -strict $rounds] || $rounds < 0} {
        rl::input_error "$path: 'rounds' must be a whole number"
    }
    set fraction [dict get $values batch_fraction]
    if {![string is double -strict $fraction] || $fraction <= 0 || $fraction > 1} {
        rl::input_error "$path: 'batch_fraction' must lie in (0, 1]"
    }
    set minutes [dict get $values screening_minutes]
    if {![string is double -strict $minutes] || $minutes <= 0} {
        rl::input_error "$path: 'screening_minutes' must be a number of minutes above zero"
    }
    set minutes [dict get $values total_minutes]
    if {![string is double -strict $minutes] || $minutes <= 0} {
        rl::input_error "$path: 'total_minutes' must be a number of minutes above zero"
    }
    set trials [dict get $values vt_trials]
    if {$trials ne "" && (![string is integer -strict $trials] || $trials < 0)} {
        rl::input_error "$path: 'vt_trials' must be a whole number of trials, zero or more"
    }
    set halo [dict get $values reroute_halo]
    if {![string is double -strict $halo] || $halo < 0} {
        rl::input_error "$path: 'reroute_halo' must be a number of um, zero or more"
    }
    set vias [dict get $values via_resistance]
    if {[catch {dict size $vias}]} {
        rl::input_error "$path: 'via_resistance' must list LAYER OHMS pairs"
    }
    dict for {layer ohms} $vias {
        if {![string is double -strict $ohms] || $ohms < 0} {
            rl::input_error "$path: via_resistance of $layer must be a number of ohms"
        }
    }
    if {[dict get $values def] ne "" && [dict get $values odb] ne ""} {
        rl::input_error "$path: give 'odb' or 'def', not both"
    }
    if {[llength [dict get $values lef_files]] == 0} {
        rl::input_error "$path: 'lef_files' is empty"
    }
    set activity [absolute [dict get $values activity]]
    if {$activity ne "" && ![file readable $activity]} {
        rl::input_error "$path: the activity file $activity cannot be read"
    }
}

# Access
proc rl::config::folder {} {
    variable folder
    return $folder
}

proc rl::config::get {key} {
    variable values
    if {![dict exists $values $key]} {
        rl::internal_error "no configuration key '$key' (was the configuration read?)"
    }
    return [dict get $values $key]
}

proc rl::config::modes {} {
    return [dict keys [get modes]]
}

proc rl::config::corners_with_role {role} {
    set found {}
    dict for {corner body} [get corners] {
        if {[dict get $body role] eq $role} {
            lappend found $corner
        }
    }
    return $found
}

proc rl::config::timing_corners {} {
    return [concat [corners_with_role slow] [corners_with_role fast]]
}

proc rl::config::typical_corner {} {
    return [lindex [corners_with_role typical] 0]
}

proc rl::config::liberty {corner} {
    return [dict get [get corners] $corner liberty]
}

# Timing views as MODE/CORNER
proc rl::config::views {} {
    set views {}
    foreach mode [modes] {
        foreach corner [timing_corners] {
            lappend views $mode/$corner
        }
    }
    return $views
}

proc rl::config::scene_name {view} {
    return [string map {/ _} $view]
}

# Noise allowance by view and analysis
proc rl::config::noise {} {
    variable noise_table
    if {[info exists noise_table]} {
        return $noise_table
    }
    set path [get noise]
    if {![file readable $path]} {
        rl::input_error "cannot read the noise file $path"
    }
    set handle [open $path r]
    set lines [split [::read $handle] \n]
    close $handle
    set table {}
    set header 0
    set number 0
    foreach line $lines {
        incr number
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        if {!$header} {
            if {$fields ne {view analysis endpoint_shift_ps wns_shift_ps tns_shift_ps}} {
                rl::input_error "$path:$number: the header must be view, analysis, endpoint_shift_ps, wns_shift_ps, tns_shift_ps"
            }
            set header 1
            continue
        }
        lassign $fields view analysis endpoint wns tns
        if {[llength $fields] != 5 || $analysis ni {max min}} {
            rl::input_error "$path:$number: cannot read '$line'"
        }
        foreach shift [list $endpoint $wns $tns] {
            if {![string is double -strict $shift] || $shift < 0} {
                rl::input_error "$path:$number: shifts must be numbers of zero or more"
            }
        }
        dict set table $view $analysis [dict create endpoint $endpoint wns $wns tns $tns]
    }
    foreach view [views] {
        foreach analysis {max min} {
            if {![dict exists $table $view $analysis]} {
                rl::input_error "$path: no noise row for $view $analysis"
            }
        }
    }
    set noise_table $table
    return $table
}
