# Loading the block, its views and its parasitics

namespace eval rl::load {
    variable library_files {}
    variable corner_cells {}
    variable cell_files {}
    variable single_view_masters {}
    variable scenes {}
    variable derates {}
    variable spef_name {}
    variable inconsistent {}
    variable port_delays {}
    variable reference_calls {}
    variable pick_model {}
    variable leaf_pins {}
    variable dirty_nets {}
    variable triggers {}
    variable synced 0
    # Reference pins that an SDC names itself, and whether a swap may have moved their arrivals
    variable fixed_references {}
    variable fixed_stale 0
    # Registers this close to the nearest one (seconds) count as tied with it
    variable tie_margin 1e-18
}

# Input files
proc rl::load::check_inputs {} {
    set files [list [rl::config::get verilog] [rl::config::get extraction_rules] [rl::config::get noise]]
    if {[rl::config::get odb] ne ""} {
        lappend files [rl::config::get odb]
    } else {
        lappend files [rl::config::get def]
    }
    lappend files {*}[rl::config::get lef_files]
    dict for {mode body} [rl::config::get modes] {
        lappend files {*}[dict get $body sdc]
    }
    dict for {corner body} [rl::config::get corners] {
        lappend files {*}[dict get $body liberty]
    }
    dict for {corner path} [rl::config::get spef] {
        lappend files $path
    }
    foreach path $files {
        if {![file isfile $path] || ![file readable $path]} {
            rl::input_error "cannot read $path"
        }
    }
    rl::config::noise
}

# Liberty, one library per file
proc rl::load::read_libraries {} {
    variable library_files
    variable corner_cells
    variable cell_files

    set done {}
    set arcs {}
    dict for {corner body} [rl::config::get corners] {
        foreach path [dict get $body liberty] {
            if {[dict exists $done $path]} {
                set libraries [dict get $done $path]
            } else {
                set before [get_libs -quiet *]
                if {[catch {read_liberty $path} message] || [llength [get_libs -quiet *]] == [llength $before]} {
                    rl::input_error "cannot read the Liberty file $path: $message"
                }
                set libraries [lmap library [get_libs -quiet *] {
                    if {$library in $before} continue
                    set library
                }]
                dict set done $path $libraries
            }
            foreach library $libraries {
                foreach cell [$library find_liberty_cells_matching * 0 0] {
                    dict set corner_cells $corner [$cell name] 1
                    dict set cell_files $corner [$cell name] $path
                    if {[dict get $body role] ne "typical"} {
                        dict set arcs [$cell name] $corner [lsort [lmap set [$cell timing_arc_sets] {$set full_name}]]
                    }
                }
            }
        }
    }
    set library_files $done

    # A cell whose timing arcs differ between corners cannot be timed in one session, which keeps
    # one set of arcs for every scene (the kit's RVT XOR, XNOR and half adder at the fast corner)
    variable inconsistent
    set inconsistent {}
    dict for {name by_corner} $arcs {
        if {[llength [lsort -unique [dict values $by_corner]]] > 1} {
            dict set inconsistent $name 1
        }
    }
}

proc rl::load::timeable {master} {
    variable inconsistent
    return [expr {![dict exists $inconsistent $master]}]
}

# Block and netlist
proc rl::load::design {{odb ""}} {
    suppress_message STA 1111
    suppress_message STA 1212
    suppress_message ODB 0227
    read_libraries

    set start [expr {$odb eq ""}]
    if {$start && [rl::config::get odb] ne ""} {
        set odb [rl::config::get odb]
    }
    if {$odb ne ""} {
        if {[catch {read_db $odb} message]} {
            rl::input_error "cannot read the database $odb: $message"
        }
    } else {
        foreach lef [rl::config::get lef_files] {
            if {[catch {read_lef $lef} message]} {
                rl::input_error "cannot read $lef: $message"
            }
        }
        if {[catch {read_def [rl::config::get def]} message]} {
            rl::input_error "cannot read [rl::config::get def]: $message"
        }
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        rl::input_error "the database holds no block"
    }
    if {[$block getName] ne [rl::config::get design]} {
        rl::input_error "the database holds [$block getName], and the configuration names [rl::config::get design]"
    }
    if {[[ord::get_db] hasHierarchy]} {
        rl::input_error "the database is hierarchical; give the flat routed database"
    }
    check_liberty
    if {$start} {
        check_netlist [rl::config::get verilog]
        check_keep_patterns
    }
    find_single_view_masters
    return $block
}

proc rl::load::has_signal_pins {master} {
    foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}

proc rl::load::plain {name} {
    return [string map {\\ {}} $name]
}

proc rl::load::check_liberty {} {
    variable corner_cells
    set missing {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[dict exists $missing $name] || ![has_signal_pins $master]} continue
        dict for {corner cells} $corner_cells {
            if {![dict exists $cells $name]} {
                dict set missing $name "$corner ([plain [$inst getName]])"
            }
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![timeable $name]} {
            rl::input_error "$name ([plain [$inst getName]]) has other timing arcs at one timing corner than at another,\
                so one session cannot time every view of it"
        }
    }
    if {[dict size $missing]} {
        set first [lindex [dict keys $missing] 0]
        set more [expr {[dict size $missing] > 1 ? ", and [expr {[dict size $missing] - 1}] more cells lack one" : ""}]
        rl::input_error "no Liberty view of $first at the corner [dict get $missing $first]$more"
    }
}

# A keep pattern that matches nothing would keep nothing without a word, as after a netlist drop
# that renamed the instances it named
proc rl::load::check_keep_patterns {} {
    set block [ord::get_db_block]
    set stale {}
    foreach {key objects} [list keep_instances [$block getInsts] keep_nets [$block getNets]] {
        set patterns [rl::config::get $key]
        if {![llength $patterns]} continue
        set names [lmap object $objects {plain [$object getName]}]
        foreach pattern $patterns {
            set matched 0
            foreach name $names {
                if {[string match $pattern $name]} {
                    set matched 1
                    break
                }
            }
            if {!$matched} {
                lappend stale [list $key $pattern]
            }
        }
    }
    if {[llength $stale]} {
        lassign [lindex $stale 0] key pattern
        set kind [expr {$key eq "keep_nets" ? "net" : "instance"}]
        set more [expr {[llength $stale] > 1 ? ", and [expr {[llength $stale] - 1}] more keep patterns match nothing" : ""}]
        rl::input_error "the $key pattern '$pattern' matches no $kind in the database$more"
    }
}

# Masters whose single Liberty file serves every corner
proc rl::load::find_single_view_masters {} {
    variable cell_files
    variable single_view_masters
    set single_view_masters {}
    set given [rl::config::get sram_masters]
    set corners [dict keys [rl::config::get corners]]
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
        if {[llength $given]} {
            if {$master in $given} {
                lappend single_view_masters $master
            }
            continue
        }
        set db_master [[ord::get_db] findMaster $master]
        if {![$db_master isBlock]} continue
        set files [lsort -unique [lmap corner $corners {dict get $cell_files $corner $master}]]
        if {[llength $files] == 1} {
            lappend single_view_masters $master
        }
    }
    return $single_view_masters
}

proc rl::load::single_view_instances {} {
    variable single_view_masters
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $single_view_masters} {
            lappend found [$inst getName]
        }
    }
    return $found
}

# Verilog, flattened from the top module
proc rl::load::parse_verilog {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all -line {//.*$} $text { } text
    set starts [regexp -all -indices -inline {\mmodule\s+(?:\\\S+|[A-Za-z_][\w$]*)} $text]
    set ends [regexp -all -indices -inline {\mendmodule\M} $text]
    if {[llength $starts] != [llength $ends]} {
        rl::input_error "the netlist $path has [llength $starts] module headers and [llength $ends] endmodule lines"
    }
    set modules {}
    foreach start $starts end $ends {
        set body [string range $text [lindex $start 0] [expr {[lindex $end 0] - 1}]]
        set statements [split $body ";"]
        regexp {^module\s+(\S+)} [lindex $statements 0] -> name
        set instances {}
        foreach statement [lrange $statements 1 end] {
            set statement [string trimleft $statement]
            if {![regexp {^(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\([^;]*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(} $statement -> master instance]} continue
            if {$master in {input output inout wire reg assign supply0 supply1 tri wand wor parameter localparam}} continue
            lappend instances [string trimleft $master \\] [string trimleft $instance \\]
        }
        dict set modules [string trimleft [string trimright $name "("] \\] $instances
    }
    return $modules
}

proc rl::load::flatten {modules module prefix result} {
    upvar 1 $result found
    foreach {master instance} [dict get $modules $module] {
        if {[dict exists $modules $master]} {
            flatten $modules $master $prefix$instance/ found
        } else {
            dict set found $prefix$instance $master
        }
    }
}

proc rl::load::check_netlist {path} {
    set modules [parse_verilog $path]
    set top [rl::config::get design]
    if {![dict exists $modules $top]} {
        rl::input_error "the netlist $path has no module $top"
    }
    set netlist {}
    flatten $modules $top "" netlist
    set database {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![has_signal_pins $master]} continue
        dict set database [plain [$inst getName]] [$master getName]
    }
    set differences {}
    dict for {name master} $database {
        if {![dict exists $netlist $name]} {
            lappend differences "$name is in the database only"
        } elseif {[dict get $netlist $name] ne $master} {
            lappend differences "$name is $master in the database and [dict get $netlist $name] in the netlist"
        }
    }
    # A netlist may list taps, fill and decap too, which have no signal pins and are not compared
    set physical {}
    dict for {name master} $netlist {
        if {[dict exists $database $name]} continue
        if {![dict exists $physical $master]} {
            set db_master [[ord::get_db] findMaster $master]
            dict set physical $master [expr {$db_master ne "NULL" && ![has_signal_pins $db_master]}]
        }
        if {![dict get $physical $master]} {
            lappend differences "$name is in the netlist only"
        }
    }
    if {[llength $differences]} {
        rl::input_error "the netlist $path differs from the database at [llength $differences] instances, first: [lindex $differences 0]"
    }
}

# SDC reading hooks
proc rl::load::install_hooks {} {
    if {[info commands ::rl::load::real_derate_cmd] ne ""} return
    rename ::sta::set_timing_derate_cmd ::rl::load::real_derate_cmd
    rename ::sta::set_timing_derate_inst_cmd ::rl::load::real_derate_inst_cmd
    rename ::sta::set_timing_derate_cell_cmd ::rl::load::real_derate_cell_cmd
    rename ::sta::unset_timing_derate_cmd ::rl::load::real_unset_derate_cmd
    proc ::sta::set_timing_derate_cmd {type path edge side factor} {
        rl::load::note_derate global {} $type $path $edge $side $factor
        rl::load::real_derate_cmd $type $path $edge $side $factor
    }
    proc ::sta::set_timing_derate_inst_cmd {inst type path edge side factor} {
        rl::load::note_derate instance [get_full_name $inst] $type $path $edge $side $factor
        rl::load::real_derate_inst_cmd $inst $type $path $edge $side $factor
    }
    proc ::sta::set_timing_derate_cell_cmd {cell type path edge side factor} {
        rl::load::note_derate cell [$cell name] $type $path $edge $side $factor
        rl::load::real_derate_cell_cmd $cell $type $path $edge $side $factor
    }
    proc ::sta::unset_timing_derate_cmd {} {
        dict unset rl::load::derates [sta::cmd_mode_name]
        rl::load::real_unset_derate_cmd
    }

    # A latency on a pin is a wish to the tree builder, and sign-off drops it too.
    rename ::sta::set_clock_latency_cmd ::rl::load::real_clock_latency_cmd
    proc ::sta::set_clock_latency_cmd {clock pin args} {
        if {$pin eq "NULL"} {
            rl::load::real_clock_latency_cmd $clock $pin {*}$args
        }
    }

    # OpenSTA crashes on reference-pin port delays once several modes are loaded. Each mode here holds one
    # scene, so the delay is moved onto the clock edge by the reference pin's clock arrival in that scene.
    # Both an input's launch and an output's capture take the late arrival for setup and the early one
    # for hold, as OpenSTA itself takes a reference pin's arrival.
    foreach {command sign late} {input_delay_cmd 1 max output_delay_cmd -1 max} {
        rename ::sta::set_$command ::rl::load::real_$command
        proc ::sta::set_$command {pin edge clock clock_edge reference source network side add delay} [format {
            if {$reference eq "NULL"} {
                return [rl::load::real_%1$s $pin $edge $clock $clock_edge $reference $source $network $side $add $delay]
            }
            if {![rl::load::picked_reference [get_name $clock] $reference]} {
                dict set ::rl::load::fixed_references [get_full_name $reference] 1
            }
            foreach one [expr {$side eq "min_max" ? {min max} : [list $side]}] {
                set arrival_side [expr {$one eq "max" ? "%3$s" : ("%3$s" eq "max" ? "min" : "max")}]
                set arrival [rl::load::reference_arrival $reference $clock $clock_edge $arrival_side]
                rl::load::apply_port_delay %1$s $pin $edge $clock $clock_edge $one $add $delay $arrival
                lappend ::rl::load::port_delays [list %1$s %2$s [sta::cmd_mode_name] $pin $edge $clock $clock_edge \
                    $reference $arrival_side $one $add $delay $arrival]
            }
        } $command $sign $late]
    }

    # The helper measures every register's clock for each of its calls. Its last measurement is kept,
    # so that picking a reference pin per scene does not measure again.
    trace add execution ::source leave rl::load::watch_helper

    # A load on a supply port crashes the timer.
    foreach command {port_ext_pin_cap port_ext_wire_cap} {
        rename ::sta::set_$command ::rl::load::real_$command
        proc ::sta::set_$command {port args} [format {
            if {[sta::port_direction $port] ni {power ground}} {
                rl::load::real_%s $port {*}$args
            }
        } $command]
    }
}

# A port delay in place of one with a reference pin, in the current mode. An input's data starts at
# the reference arrival, which holds the clock's source latency (a generated clock's insertion) at the
# same side, so the delay is set as including it. An output's capture takes the timer's own source
# latency, early for setup and late for hold, with the rest of the reference arrival, as OpenSTA times
# an output delay with a reference pin, so the source latency of the arrival's own side comes off.
proc rl::load::apply_port_delay {command pin edge clock clock_edge side add delay arrival} {
    if {$command eq "input_delay_cmd"} {
        real_$command $pin $edge $clock $clock_edge NULL 1 0 $side $add [expr {$delay + $arrival}]
        return
    }
    variable mode_scenes
    set insertion 0.0
    set sources [$clock sources]
    if {[llength $sources]} {
        set scene [dict get $mode_scenes [sta::cmd_mode_name]]
        set insertion [pin_arrival $scene [lindex $sources 0] $clock $clock_edge $side 1]
    }
    real_$command $pin $edge $clock $clock_edge NULL 0 0 $side $add [expr {$delay - ($arrival - $insertion)}]
}

proc rl::load::watch_helper {args} {
    if {[info commands ::clock_arrival::latencies] eq ""} return
    if {[lsearch -exact [trace info execution ::clock_arrival::latencies] {leave rl::load::keep_latencies}] < 0} {
        trace add execution ::clock_arrival::latencies leave rl::load::keep_latencies
    }
    keep_helper_to_mode
}

# The helper reads the arrivals of every scene at a register, and this session holds every mode. Its
# reader is made to pass over the scenes of other modes, which a sign-off session of one mode never
# holds, because a clock that only another mode defines cannot be looked up in this one.
proc rl::load::keep_helper_to_mode {} {
    set body [info body ::clock_arrival::edges]
    if {[string first rl::load::in_mode $body] >= 0} return
    set line "-> corner clock mark\]\} continue"
    set at [string first $line $body]
    if {$at < 0 || [string first $line $body [expr {$at + 1}]] >= 0} {
        rl::internal_error "the sign-off helper's ::clock_arrival::edges reads arrivals otherwise than this tool\
            expects, so they cannot be kept to one mode"
    }
    set at [expr {$at + [string length $line]}]
    set body "[string range $body 0 $at-1]\n            if {!\[rl::load::in_mode \$corner\]} continue[string range $body $at end]"
    set arguments {}
    foreach name [info args ::clock_arrival::edges] {
        if {[info default ::clock_arrival::edges $name value]} {
            lappend arguments [list $name $value]
        } else {
            lappend arguments $name
        }
    }
    proc ::clock_arrival::edges $arguments $body
}

proc rl::load::in_mode {scene} {
    variable mode_scenes
    set mode [sta::cmd_mode_name]
    return [expr {![dict exists $mode_scenes $mode] || [dict get $mode_scenes $mode] eq $scene}]
}

proc rl::load::keep_latencies {command code result operation} {
    variable measured
    if {$code == 0} {
        set measured [list [sta::cmd_mode_name] $result]
    }
}

# The sign-off helper picks the register nearest the clock's mean arrival over every corner of its
# session, and here the session holds every mode. The pick is made again as sign-off makes it, among
# the registers that the clock reaches in this scene alone.
proc rl::load::reference_choice {scene name} {
    variable reference_choices
    if {[info exists reference_choices] && [dict exists $reference_choices $scene $name]} {
        return [dict get $reference_choices $scene $name]
    }
    variable measured
    if {![info exists reference_choices] || ![dict exists $reference_choices $scene]} {
        if {[info exists measured] && [lindex $measured 0] eq [sta::cmd_mode_name]} {
            set latencies [lindex $measured 1]
        } else {
            set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
        }
        dict set reference_choices $scene [dict create latencies $latencies]
    }
    set latencies [dict get $reference_choices $scene latencies]
    set chosen {}
    if {[dict exists $latencies $name]} {
        set times {}
        dict for {pin corners} [dict get $latencies $name] {
            if {[dict exists $corners $scene]} {
                lappend times [dict get $corners $scene]
            }
        }
        if {[llength $times]} {
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set ranked {}
            dict for {pin corners} [dict get $latencies $name] {
                set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
                if {![dict exists $rising $name $scene]} continue
                lappend ranked [list [expr {abs([dict get $rising $name $scene] - $mean)}] [get_full_name $pin] $pin]
            }
            if {[llength $ranked]} {
                set chosen [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
            }
        }
    }
    dict set reference_choices $scene $name $chosen
    return $chosen
}

# Clock arrival at a reference pin, from the clock edge, in the current mode's scene (seconds).
# Each call is noted, so that a later check can tell whether a fresh load would set the same delay.
proc rl::load::reference_arrival {pin clock clock_edge side} {
    variable reference_calls
    variable mode_scenes
    set scene [dict get $mode_scenes [sta::cmd_mode_name]]
    lassign [measure_reference $scene $pin $clock $clock_edge $side] chosen found
    dict set reference_calls [list $scene [get_full_name $pin] [get_name $clock] $clock_edge $side] \
        [list $pin $clock [get_full_name $chosen] $found]
    return $found
}

# Whether the sign-off helper's at_mean_arrival picked this reference pin for the clock. A pin that the
# SDC names itself, such as a clock output port that the outside logic runs on, is kept as named.
proc rl::load::picked_reference {name pin} {
    if {![namespace exists ::clock_arrival]} {
        return 0
    }
    return [info exists ::clock_arrival::chosen($name,[get_full_name $pin])]
}

# The reference pin that sign-off would take, and the clock arrival there
proc rl::load::measure_reference {scene pin clock clock_edge side} {
    set name [get_name $clock]
    if {[picked_reference $name $pin]} {
        set choice [reference_choice $scene $name]
        if {$choice ne {}} {
            set pin $choice
        }
    }
    set found [pin_arrival $scene $pin $clock $clock_edge $side]
    return [list $pin $found]
}

# Clock arrival at one register clock pin, from the clock edge, in a scene (seconds). Upright arrivals
# win over inverted ones, as OpenSTA takes them for a reference pin.
proc rl::load::pin_arrival {scene pin clock clock_edge side {fresh 0}} {
    variable reference_arrivals
    set name [get_name $clock]
    set pin_name [get_full_name $pin]
    set key [list $scene $name $clock_edge $side]
    if {!$fresh && [info exists reference_arrivals] && [dict exists $reference_arrivals $pin_name $key]} {
        return [dict get $reference_arrivals $pin_name $key]
    }
    set mark [expr {$clock_edge eq "rise" ? "^" : "v"}]
    set found {}
    set upright {}
    # The first ask builds the timing graph, which a pin's arrival property needs. Later, asking
    # the pin's arrival brings arrivals up to date only to its level, where the worst slack would
    # walk every endpoint each time a steering step evicted this pin's arrival.
    variable graph_built
    if {![info exists graph_built]} {
        sta::worst_slack_cmd max
        set graph_built 1
    } else {
        get_property $pin arrival_max_rise
    }
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) ([v^])\S* (\S+) ([v^]) \(clock } [$path tag] -> at transition source edge_mark]} continue
            if {$at ne $scene || $source ne $name || $edge_mark ne $mark} continue
            set time [expr {[$path arrival] - [$clock time $clock_edge]}]
            set pick [expr {$side eq "max" ? "max" : "min"}]
            if {$found eq {} || [tcl::mathfunc::$pick $time $found] != $found} {
                set found $time
            }
            if {$transition eq $mark && ($upright eq {} || [tcl::mathfunc::$pick $time $upright] != $upright)} {
                set upright $time
            }
        }
        $paths finish
    }
    if {$upright ne {}} {
        set found $upright
    }
    if {$found eq {}} {
        rl::input_error "no arrival of $name at the reference pin [get_full_name $pin] in $scene"
    }
    dict set reference_arrivals $pin_name $key $found
    return $found
}

# Reference pins of the port delays as set at load
proc rl::load::reference_pins {} {
    variable reference_calls
    set pins {}
    if {[info exists reference_calls]} {
        dict for {key entry} $reference_calls {
            dict set pins [lindex $entry 2] [lindex $entry 0]
        }
    }
    return $pins
}

# Instances on the clock nets that lead to the port delays' reference pins, the tree's own cells
# included. A change to any of them moves a reference arrival and so every port budget behind it.
proc rl::load::reference_clock_loads {} {
    set found {}
    set seen {}
    set queue [dict values [reference_pins]]
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        # A reference pin that is an output port reaches its net through the port's term
        if {[$pin is_top_level_port]} {
            set net [[$pin term] net]
        } else {
            set net [$pin net]
        }
        if {$net eq "NULL" || [dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        set iterator [$net connected_pin_iterator]
        while {[$iterator has_next]} {
            set other [$iterator next]
            if {[$other is_top_level_port]} continue
            set inst [$other instance]
            if {[$other is_load]} {
                dict set found [string map {\\ {}} [get_full_name $inst]] 1
            }
            if {[$other is_driver]} {
                set inputs [$inst pin_iterator]
                while {[$inputs has_next]} {
                    set input [$inputs next]
                    if {[$input is_pwr_gnd]} continue
                    if {[get_property $input direction] eq "input" && [llength [get_property $input clocks]]} {
                        lappend queue $input
                    }
                }
                $inputs finish
            }
        }
        $iterator finish
    }
    return [dict keys $found]
}

# Sets every reference-pin port delay again from the clock arrivals and picks of now, as a fresh load
# would set it, or only those of one mode. Returns those that moved, with their shift in ps.
proc rl::load::refresh_port_delays {{only ""}} {
    variable port_delays
    variable reference_arrivals
    variable reference_choices
    variable measured
    variable mode_scenes
    set previous_scene [sta::cmd_scene]
    set previous_mode [sta::cmd_mode_name]
    unset -nocomplain reference_arrivals reference_choices measured
    set moved {}
    set refreshed {}
    foreach entry $port_delays {
        lassign $entry command sign mode pin edge clock clock_edge reference arrival_side side add delay applied
        if {$only ne "" && $mode ne $only} {
            lappend refreshed $entry
            continue
        }
        set_mode $mode
        sta::set_cmd_scene [sta::find_scene [dict get $mode_scenes $mode]]
        set arrival [reference_arrival $reference $clock $clock_edge $arrival_side]
        if {abs($arrival - $applied) > 1e-16} {
            apply_port_delay $command $pin $edge $clock $clock_edge $side $add $delay $arrival
            lappend moved [dict create port [get_full_name $pin] mode $mode clock [get_name $clock] side $side \
                shift_ps [expr {($arrival - $applied) * 1e12}]]
        }
        lappend refreshed [lreplace $entry end end $arrival]
    }
    set port_delays $refreshed
    sta::set_cmd_scene $previous_scene
    set_mode $previous_mode
    return $moved
}

# Pick model. For every scene and every clock that a port delay references, the latency of each
# register that the helper counts, in the helper's own order, its upright rising latency and its leaf
# net. The mean is summed again in full after each update, never kept as a running sum, so that it
# stays bit for bit the helper's. Only the registers on nets marked dirty are measured again.
proc rl::load::build_pick_model {} {
    variable port_delays
    variable mode_scenes
    variable pick_model
    variable stale_tables
    variable leaf_pins
    variable dirty_nets
    variable synced
    variable triggers
    set pick_model {}
    set stale_tables {}
    set leaf_pins {}
    set dirty_nets {}
    set triggers {}
    set synced 0
    set wanted {}
    foreach entry $port_delays {
        if {![picked_reference [get_name [lindex $entry 5]] [lindex $entry 7]]} continue
        dict set wanted [lindex $entry 2] [get_name [lindex $entry 5]] 1
    }
    set previous_scene [sta::cmd_scene]
    set previous_mode [sta::cmd_mode_name]
    dict for {mode names} $wanted {
        set scene [dict get $mode_scenes $mode]
        set_mode $mode
        sta::set_cmd_scene [sta::find_scene $scene]
        set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
        foreach name [dict keys $names] {
            set table [dict create mode $mode pins {} names {} nets {} latency {} rising {}]
            if {[dict exists $latencies $name]} {
                dict for {pin corners} [dict get $latencies $name] {
                    if {![dict exists $corners $scene]} continue
                    dict lappend table pins $pin
                    dict set table names $pin [get_full_name $pin]
                    dict set table nets $pin [get_full_name [$pin net]]
                    dict set table latency $pin [dict get $corners $scene]
                    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
                    if {[dict exists $rising $name $scene]} {
                        dict set table rising $pin [dict get $rising $name $scene]
                    }
                    dict lappend leaf_pins [get_full_name [$pin net]] [list $scene $name $pin]
                }
            }
            dict set pick_model $scene $name [rank $table]
            generated_triggers $scene $name
        }
    }
    sta::set_cmd_scene $previous_scene
    set_mode $previous_mode

    # A net that moves a generated clock holds its registers too, and through them those of any clock
    # generated from it in turn
    variable triggers
    set changed 1
    while {$changed} {
        set changed 0
        dict for {key nets} $triggers {
            lassign $key scene name
            set items {}
            foreach pin [dict get $pick_model $scene $name pins] {
                lappend items {*}[dict get $leaf_pins [dict get $pick_model $scene $name nets $pin]]
            }
            foreach net $nets {
                set known [expr {[dict exists $leaf_pins $net] ? [dict get $leaf_pins $net] : {}}]
                foreach item $items {
                    if {$item ni $known} {
                        lappend known $item
                        set changed 1
                    }
                }
                dict set leaf_pins $net $known
            }
        }
    }
}

# The nets whose loads move a generated clock of the model: the clock nets of its dividers and the
# clock nets that its path starts from
proc rl::load::generated_triggers {scene name} {
    variable triggers
    set clock [sta::find_clock $name]
    if {$clock eq "NULL" || $clock eq "" || ![$clock is_generated]} {
        return
    }
    dict set triggers [list $scene $name] [dict keys [dict get [rl::untouched::generated_path $clock] triggers]]
}

# A swap of a cell on a constant net makes the timer find the generated clocks' source latencies again,
# and they can come out a few 1e-5 ps apart from before, so the registers of every generated clock are
# measured again, and the arrivals at named reference pins too. A cell whose constant output feeds a
# cell that carries a clock, such as a clock mux's select, moves the latencies of every clock behind
# that cell by up to 1e-4 ps, so then every register of the model is measured again.
proc rl::load::note_swap {inst} {
    variable triggers
    variable pick_model
    variable constant_cells
    variable fixed_references
    variable fixed_stale
    variable synced
    variable mode_scenes
    if {![dict size $pick_model] && ![dict size $fixed_references]} {
        return
    }
    set name [get_full_name $inst]
    if {![info exists constant_cells]} {
        set constant_cells {}
    }
    if {![dict exists $constant_cells $name]} {
        dict set constant_cells $name [constant_kind $inst]
    }
    set kind [dict get $constant_cells $name]
    if {$kind eq "clock"} {
        dict for {scene clocks} $pick_model {
            dict for {clock table} $clocks {
                dict for {pin net} [dict get $table nets] {
                    mark_dirty $net
                }
            }
        }
    } elseif {$kind eq "data"} {
        foreach key [dict keys $triggers] {
            dict for {pin net} [dict get $pick_model {*}$key nets] {
                mark_dirty $net
            }
        }
    }
    if {$kind ne "none" && [dict size $fixed_references]} {
        set fixed_stale 1
        set synced 0
    }
}

# none: no pin of the cell is constant in any mode. clock: a constant output of the cell reaches a
# cell with a clock on one of its inputs. data: otherwise.
proc rl::load::constant_kind {inst} {
    variable mode_scenes
    set previous_mode [sta::cmd_mode_name]
    set kind none
    foreach mode [dict keys $mode_scenes] {
        set_mode $mode
        set outputs {}
        set constant 0
        set iterator [$inst pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[sta::pin_sim_logic_value $pin] in {0 1}} {
                set constant 1
                if {[$pin is_driver]} {
                    lappend outputs $pin
                }
            }
        }
        $iterator finish
        if {!$constant} continue
        if {$kind eq "none"} {
            set kind data
        }
        foreach output $outputs {
            set net [$output net]
            if {$net eq "NULL"} continue
            set loads [$net connected_pin_iterator]
            while {[$loads has_next]} {
                set load [$loads next]
                if {[$load is_top_level_port] || ![$load is_load]} continue
                set inputs [[$load instance] pin_iterator]
                while {[$inputs has_next]} {
                    set input [$inputs next]
                    if {[$input is_pwr_gnd] || [get_property $input direction] ne "input"} continue
                    if {[llength [get_property $input clocks]]} {
                        set kind clock
                    }
                }
                $inputs finish
            }
            $loads finish
        }
        if {$kind eq "clock"} break
    }
    set_mode $previous_mode
    return $kind
}

# The nets whose loads move a modelled clock, each with the number of its registers that move
proc rl::load::clock_leaves {scene name} {
    variable pick_model
    variable triggers
    set leaves {}
    set table [predicted_pick $scene $name]
    foreach pin [dict get $table pins] {
        dict incr leaves [dict get $table nets $pin]
    }
    if {[dict exists $triggers [list $scene $name]]} {
        foreach net [dict get $triggers [list $scene $name]] {
            dict set leaves $net [llength [dict get $table pins]]
        }
    }
    return $leaves
}

# Mean and pick as the helper makes them. The helper ranks every register by name, then stably by
# distance to the mean, and takes the first. Only the registers tied with the nearest are kept here,
# in that order, since a full sort of several thousand registers after each take-back of steering
# cost most of its time.
proc rl::load::rank {table} {
    variable tie_margin
    set latency [dict get $table latency]
    set values [lmap pin [dict get $table pins] {dict get $latency $pin}]
    dict set table mean {}
    dict set table tied {}
    if {![llength $values]} {
        return $table
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set rising [dict get $table rising]
    set nearest {}
    dict for {pin value} $rising {
        set distance [expr {abs($value - $mean)}]
        if {$nearest eq {} || $distance < $nearest} {
            set nearest $distance
        }
    }
    set tied {}
    if {$nearest ne {}} {
        set names [dict get $table names]
        set close {}
        dict for {pin value} $rising {
            set distance [expr {abs($value - $mean)}]
            if {$distance - $nearest > $tie_margin} continue
            lappend close [list $distance [dict get $names $pin] $pin]
        }
        set tied [lmap item [lsort -real -index 0 [lsort -index 1 $close]] {lindex $item 2}]
    }
    dict set table mean $mean
    dict set table tied $tied
    return $table
}

# Every register by distance to the table's mean, as the helper ranks them
proc rl::load::ranking {table} {
    set ranked {}
    dict for {pin value} [dict get $table rising] {
        lappend ranked [list [expr {abs($value - [dict get $table mean])}] [dict get $table names $pin] $pin]
    }
    return [lsort -real -index 0 [lsort -index 1 $ranked]]
}

proc rl::load::mark_dirty {net} {
    variable dirty_nets
    dict set dirty_nets $net 1
}

# Measures the registers of the dirty nets again and ranks their clocks again. Returns the number of
# register pins measured.
proc rl::load::update_pick_model {} {
    variable pick_model
    variable stale_tables
    variable leaf_pins
    variable dirty_nets
    variable reference_arrivals
    variable synced
    if {![dict size $dirty_nets]} {
        return 0
    }
    set synced 0
    set previous_scene [sta::cmd_scene]
    set previous_mode [sta::cmd_mode_name]
    set touched {}
    set names {}
    set count 0
    foreach net [dict keys $dirty_nets] {
        if {![dict exists $leaf_pins $net]} continue
        foreach item [dict get $leaf_pins $net] {
            lassign $item scene name pin
            # Read the table's fields one by one: a copy of the table held in a variable would share
            # its dictionaries, and every write below would then copy a table of thousands of
            # registers
            set_mode [dict get $pick_model $scene $name mode]
            sta::set_cmd_scene [sta::find_scene $scene]
            set vertex [lindex [$pin vertices] 0]

            # Asking the pin's arrival brings arrivals up to date only to its level. The worst
            # slack, asked here before, walked every endpoint after each swap that steering
            # took back, which kept the full router's Vt phase in steering for over half an hour.
            get_property $pin arrival_max_rise
            set now [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
            if {![dict exists $now $name $scene]} {
                rl::internal_error "the clock $name no longer reaches [dict get $pick_model $scene $name names $pin]\
                    in $scene"
            }
            dict set pick_model $scene $name latency $pin [dict get $now $name $scene]
            if {[dict exists $pick_model $scene $name rising $pin]} {
                set rising [::clock_arrival::at_vertex $vertex rise 1]
                dict set pick_model $scene $name rising $pin [dict get $rising $name $scene]
            }
            dict set touched [list $scene $name] 1
            dict set names [dict get $pick_model $scene $name names $pin] 1
            incr count
        }
    }
    set dirty_nets {}
    foreach key [dict keys $touched] {
        dict set stale_tables $key 1
    }

    # Arrivals measured at a pin that has moved are measured again when next asked for
    if {[info exists reference_arrivals]} {
        foreach pin_name [dict keys $names] {
            dict unset reference_arrivals $pin_name
        }
    }
    sta::set_cmd_scene $previous_scene
    set_mode $previous_mode
    return $count
}

# Scene, clock and pin of every modelled register on a net
proc rl::load::leaf_registers {net} {
    variable leaf_pins
    if {![dict exists $leaf_pins $net]} {
        return {}
    }
    return [dict get $leaf_pins $net]
}

# A table is ranked again when it is next asked for, so that a take-back ranks only the clocks that
# the check after it reads
proc rl::load::predicted_pick {scene name} {
    variable pick_model
    variable stale_tables
    if {![dict exists $pick_model $scene $name]} {
        return {}
    }
    if {[dict exists $stale_tables [list $scene $name]]} {
        dict set pick_model $scene $name [rank [dict get $pick_model $scene $name]]
        dict unset stale_tables [list $scene $name]
    }
    return [dict get $pick_model $scene $name]
}

# The arrival that a port delay entry takes from the predicted pick. Where several registers are tied,
# the one that leaves the port path least slack is taken, so that either break of the tie passes.
proc rl::load::predicted_arrival {entry} {
    variable mode_scenes
    lassign $entry command sign mode pin edge clock clock_edge reference arrival_side side
    set scene [dict get $mode_scenes $mode]
    set table {}
    if {[picked_reference [get_name $clock] $reference]} {
        set table [predicted_pick $scene [get_name $clock]]
    }
    if {$table eq {}} {
        return [lindex [measure_reference $scene $reference $clock $clock_edge $arrival_side] 1]
    }
    set candidates [dict get $table tied]
    if {![llength $candidates]} {
        set candidates [list $reference]
    }
    set worst [expr {($sign > 0) == ($side eq "max") ? "max" : "min"}]
    set found {}
    foreach candidate $candidates {
        set arrival [pin_arrival $scene $candidate $clock $clock_edge $arrival_side]
        if {$found eq {} || [tcl::mathfunc::$worst $arrival $found] != $found} {
            set found $arrival
        }
    }
    return $found
}

# Applied arrivals of every port delay entry, in the order of port_delays
proc rl::load::port_snapshot {} {
    variable port_delays
    return [lmap entry $port_delays {lindex $entry end}]
}

# Sets again the port delays whose predicted arrival differs from the applied one. Returns those that
# moved, with their index and shift in ps.
proc rl::load::sync_port_delays {} {
    variable port_delays
    variable mode_scenes
    variable synced
    variable fixed_stale
    variable fixed_references
    variable reference_arrivals
    if {$synced} {
        return {}
    }
    if {$fixed_stale && [info exists reference_arrivals]} {
        foreach name [dict keys $fixed_references] {
            dict unset reference_arrivals $name
        }
    }
    set fixed_stale 0
    set previous_scene [sta::cmd_scene]
    set previous_mode [sta::cmd_mode_name]
    set moved {}
    set index 0
    set updated {}
    foreach entry $port_delays {
        lassign $entry command sign mode pin edge clock clock_edge reference arrival_side side add delay applied
        set arrival [predicted_arrival $entry]
        if {$arrival != $applied} {
            set_mode $mode
            sta::set_cmd_scene [sta::find_scene [dict get $mode_scenes $mode]]
            apply_port_delay $command $pin $edge $clock $clock_edge $side $add $delay $arrival
            lappend moved [dict create index $index port [get_full_name $pin] mode $mode clock [get_name $clock] \
                side $side shift_ps [expr {($arrival - $applied) * 1e12}]]
            set entry [lreplace $entry end end $arrival]
        }
        lappend updated $entry
        incr index
    }
    set port_delays $updated
    set synced 1
    sta::set_cmd_scene $previous_scene
    set_mode $previous_mode
    return $moved
}

# Measures every register again as a fresh load would and requires the model to equal it exactly:
# every latency, rising latency, mean and pick, and the arrival applied from an untied pick
proc rl::load::verify_pick_model {} {
    variable pick_model
    variable port_delays
    variable mode_scenes
    variable reference_arrivals
    variable stale_tables
    foreach key [dict keys $stale_tables] {
        predicted_pick {*}$key
    }
    set previous_scene [sta::cmd_scene]
    set previous_mode [sta::cmd_mode_name]
    set problems {}
    dict for {scene clocks} $pick_model {
        set mode [dict get [lindex [dict values $clocks] 0] mode]
        set_mode $mode
        sta::set_cmd_scene [sta::find_scene $scene]
        set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
        dict for {name table} $clocks {
            set fresh [dict create mode $mode pins {} names {} latency {} rising {}]
            if {[dict exists $latencies $name]} {
                dict for {pin corners} [dict get $latencies $name] {
                    if {![dict exists $corners $scene]} continue
                    dict lappend fresh pins $pin
                    dict set fresh names $pin [get_full_name $pin]
                    dict set fresh latency $pin [dict get $corners $scene]
                    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
                    if {[dict exists $rising $name $scene]} {
                        dict set fresh rising $pin [dict get $rising $name $scene]
                    }
                }
            }
            if {[dict get $fresh pins] ne [dict get $table pins]} {
                lappend problems "registers of $name in $scene"
                continue
            }
            foreach pin [dict get $fresh pins] {
                if {[dict get $fresh latency $pin] != [dict get $table latency $pin]} {
                    lappend problems "latency of [dict get $fresh names $pin] for $name in $scene"
                }
                set known [dict exists $table rising $pin]
                if {[dict exists $fresh rising $pin] != $known
                    || ($known && [dict get $fresh rising $pin] != [dict get $table rising $pin])} {
                    lappend problems "rising latency of [dict get $fresh names $pin] for $name in $scene"
                }
            }
            set fresh [rank $fresh]
            if {[dict get $fresh mean] != [dict get $table mean] || [dict get $fresh tied] ne [dict get $table tied]
                || [ranking $fresh] ne [ranking $table]} {
                lappend problems "mean or ranking of $name in $scene"
            }
        }
    }
    unset -nocomplain reference_arrivals
    foreach entry $port_delays {
        lassign $entry command sign mode pin edge clock clock_edge reference arrival_side side add delay applied
        set scene [dict get $mode_scenes $mode]
        if {[picked_reference [get_name $clock] $reference]} {
            set table [predicted_pick $scene [get_name $clock]]
            if {$table eq {} || [llength [dict get $table tied]] != 1} continue
            set at [lindex [dict get $table tied] 0]
        } else {
            set at $reference
        }
        set_mode $mode
        sta::set_cmd_scene [sta::find_scene $scene]
        set fresh [pin_arrival $scene $at $clock $clock_edge $arrival_side]
        if {$fresh != $applied} {
            lappend problems "$side delay of [get_full_name $pin] in $mode"
        }
    }
    sta::set_cmd_scene $previous_scene
    set_mode $previous_mode
    if {[llength $problems]} {
        rl::internal_error "the port budget model differs from a fresh measurement at [llength $problems] places,\
            first the [lindex $problems 0]"
    }
    return 1
}

# Port delays that a fresh load would set otherwise, because another register is now nearest the mean
# clock arrival or the reference register's clock has moved. OpenSTA keeps the delays set at load, so
# after a change to the loads of a clock net the timing here can differ from sign-off's.
proc rl::load::stale_port_delays {} {
    variable reference_calls
    variable reference_arrivals
    variable reference_choices
    variable measured
    variable mode_scenes
    if {![info exists reference_calls]} {
        return {}
    }
    set saved {}
    foreach name {reference_arrivals reference_choices measured} {
        if {[info exists $name]} {
            dict set saved $name [set $name]
        }
    }
    unset -nocomplain reference_arrivals reference_choices measured
    set previous_scene [sta::cmd_scene]
    set previous_mode [sta::cmd_mode_name]
    set modes {}
    dict for {mode scene} $mode_scenes {
        dict set modes $scene $mode
    }
    set stale {}
    dict for {key entry} $reference_calls {
        lassign $key scene given name clock_edge side
        lassign $entry pin clock chosen arrival
        set_mode [dict get $modes $scene]
        sta::set_cmd_scene [sta::find_scene $scene]
        lassign [measure_reference $scene $pin $clock $clock_edge $side] now found
        set now [get_full_name $now]
        if {$now ne $chosen || abs($found - $arrival) > 1e-16} {
            lappend stale [dict create scene $scene clock $name side $side pin $chosen now $now \
                shift_ps [expr {($found - $arrival) * 1e12}]]
        }
    }
    unset -nocomplain reference_arrivals reference_choices measured
    dict for {name value} $saved {
        set $name $value
    }
    sta::set_cmd_scene $previous_scene
    set_mode $previous_mode
    return $stale
}

proc rl::load::note_derate {kind object type path edge side factor} {
    variable derates
    set mode [sta::cmd_mode_name]
    set edges [expr {$edge eq "rise_fall" ? {rise fall} : [list $edge]}]
    foreach one $edges {
        dict set derates $mode [list $kind $object $type $path $one $side] $factor
    }
}

# Derates no easier than sign-off's, whatever the SDC sets
proc rl::load::sdc_derate {mode kinds type path edge side} {
    variable derates
    foreach {kind object} $kinds {
        set key [list $kind $object $type $path $edge $side]
        if {[dict exists $derates $mode $key]} {
            return [dict get $derates $mode $key]
        }
    }
    return 1.0
}

proc rl::load::pessimistic {side given least} {
    if {$side eq "max"} {
        return [expr {max($given, 1.0 + $least)}]
    }
    return [expr {min($given, 1.0 - $least)}]
}

proc rl::load::apply_derates {mode} {
    set derate [rl::config::get derate]
    set combinations {}
    foreach path {clk data} {
        foreach edge {rise fall} {
            foreach side {min max} {
                lappend combinations $path $edge $side
            }
        }
    }
    foreach {path edge side} $combinations {
        foreach {type least} [list cell_delay [dict get $derate cell] net_delay [dict get $derate net]] {
            set given [sdc_derate $mode {global {}} $type $path $edge $side]
            real_derate_cmd $type $path $edge $side [pessimistic $side $given $least]
        }
    }
    foreach name [single_view_instances] {
        set inst [sta::find_instance [plain $name]]
        set cell [[$inst liberty_cell] name]
        foreach {path edge side} $combinations {
            set given [sdc_derate $mode [list instance [get_full_name $inst] cell $cell global {}] cell_delay $path $edge $side]
            real_derate_inst_cmd $inst cell_delay $path $edge $side [pessimistic $side $given [dict get $derate single_view]]
        }
    }
}

# Constraints read by later steps must be the ones the start read
proc rl::load::record_inputs {path} {
    set files [list [rl::config::get noise]]
    dict for {mode body} [rl::config::get modes] {
        lappend files {*}[dict get $body sdc]
    }
    set lines {}
    foreach file [lsort -unique $files] {
        lappend lines [list [lindex [exec sha256sum $file] 0] $file]
    }
    write_lines $path $lines
}

proc rl::load::check_unchanged {file} {
    variable recorded
    if {![info exists recorded]} {
        set recorded {}
        if {[info exists ::env(RL_WORK)] && [file readable [file join $::env(RL_WORK) start inputs.sha256]]} {
            foreach line [read_lines [file join $::env(RL_WORK) start inputs.sha256]] {
                dict set recorded [lindex $line 1] [lindex $line 0]
            }
        }
    }
    if {[dict exists $recorded $file] && [lindex [exec sha256sum $file] 0] ne [dict get $recorded $file]} {
        rl::internal_error "$file changed since the start step read it, so this run's views no longer agree"
    }
}

# Scenes: every mode at every timing corner, and the first mode at typical. Each scene gets an
# OpenSTA mode of its own, so that an SDC is read once per mode and corner as sign-off reads it.
# The scene at the first timing corner keeps the configuration's mode name.
proc rl::load::mode_of {view} {
    lassign [split $view /] mode corner
    if {$corner eq [lindex [rl::config::timing_corners] 0]} {
        return $mode
    }
    return [rl::config::scene_name $view]
}

proc rl::load::scenes {{spef_dir ""} {typical 1}} {
    variable scenes
    variable spef_name
    variable mode_scenes
    set ::clock_tree_built 1
    install_hooks

    set spef_name {}
    if {$spef_dir ne ""} {
        foreach corner [rl::config::timing_corners] {
            set path [file join $spef_dir $corner.spef]
            if {![file readable $path]} {
                rl::input_error "no parasitics $path"
            }
            dict set spef_name $corner [read_parasitics $corner $path]
        }
    }

    # The typical scene is read with its own mode, ahead of the other modes. The sign-off helper looks
    # up the clock of every timed path at a register by name in the mode being read, so a mode read
    # later must not meet clocks that only an earlier mode defines in between.
    set scenes {}
    set mode_scenes {}
    set views [rl::config::views]
    if {$typical} {
        set first [lindex [rl::config::modes] 0]
        set last [lindex [lsearch -all -glob $views $first/*] end]
        set views [linsert $views $last+1 $first/[rl::config::typical_corner]]
    }
    foreach view $views {
        set_mode [mode_of $view]
        dict set mode_scenes [mode_of $view] [rl::config::scene_name $view]
    }
    foreach view $views {
        lassign [split $view /] mode corner
        set scene [rl::config::scene_name $view]
        set arguments [list -mode [mode_of $view] -liberty [rl::config::liberty $corner]]
        if {$spef_dir ne "" && [dict exists $spef_name $corner]} {
            lappend arguments -spef [dict get $spef_name $corner]
        }
        define_scene $scene {*}$arguments
        dict set scenes $view $scene
    }
    foreach view $views {
        read_constraints $view
    }
    # The first timing update, which the port budgets of the first view make, reduces the parasitics
    # of every scene, those of a mode whose SDC is not read yet too. OpenSTA keeps a reduced net as it
    # was then, so an output port's net would miss the load that a later SDC sets on the port. The
    # parasitics are read again now that every port has its load, and the budgets measured again.
    if {$spef_dir ne ""} {
        foreach corner [dict keys $spef_name] {
            read_parasitics $corner [file join $spef_dir $corner.spef]
        }
        refresh_port_delays
    }
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    return $scenes
}

proc rl::load::read_constraints {view} {
    lassign [split $view /] mode corner
    set scene [rl::config::scene_name $view]
    set own [mode_of $view]
    set_mode $own
    sta::set_cmd_scene [sta::find_scene $scene]
    foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner \
        SIGNOFF_ROLE [dict get [rl::config::get corners] $corner role]] {
        set ::$name $value
        set ::env($name) $value
    }
    variable measured
    unset -nocomplain measured
    # The sign-off helper tracks reference-pin delays for one session, and here each mode has its own constraints.
    if {[namespace exists ::clock_arrival]} {
        set ::clock_arrival::referenced {}
    }
    # Port budgets are measured as the SDC sets them, and sign-off measures them with its derates on,
    # so the derates go on first as well as after
    apply_derates $own
    set here [pwd]
    cd [rl::config::folder]
    foreach sdc [dict get [rl::config::get modes] $mode sdc] {
        check_unchanged $sdc
        if {[catch {read_sdc -mode $own $sdc} message]} {
            cd $here
            rl::input_error "the SDC $sdc of the mode $mode fails to read at $corner: $message"
        }
    }
    cd $here
    set clocks [sta::get_scene_clocks [list [sta::find_scene $scene]]]
    if {[llength $clocks] == 0} {
        rl::input_error "the SDC of the mode $mode defines no clock"
    }
    foreach clock $clocks {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation
    apply_derates $own

    # The budgets were measured as the SDC set them. A later command of the SDC (a transition, a
    # latency, a case analysis) moves the clock arrivals that sign-off takes when it times, so they
    # are measured again now that the whole SDC is read.
    refresh_port_delays $own
}

proc rl::load::scene {view} {
    variable scenes
    return [sta::find_scene [dict get $scenes $view]]
}

proc rl::load::typical_scene {} {
    return [sta::find_scene [lindex [rl::config::modes] 0]_[rl::config::typical_corner]]
}

# Parasitics
proc rl::load::read_parasitics {corner path} {
    set handle [open $path r]
    set head [read $handle 4000]
    close $handle
    set divider /
    regexp -line {^\*DIVIDER\s+(\S)} $head -> divider
    sta::set_path_divider $divider
    set code [catch {read_spef -name rc_$corner $path} message]
    sta::set_path_divider /
    if {$code} {
        rl::input_error "cannot read the parasitics $path: $message"
    }
    return rc_$corner
}

# Every driven net with loads must be annotated
proc rl::load::check_annotation {} {
    foreach corner [rl::config::timing_corners] {
        sta::redirect_string_begin
        report_parasitic_annotation -name rc_$corner -report_unannotated
        set text [sta::redirect_string_end]
        set unannotated {}
        foreach line [split $text \n] {
            set line [string trim $line]
            if {$line eq "" || [string match Found* $line]} continue
            if {[catch {sta::get_port_pin_error pin $line} pin] || $pin eq "NULL"} {
                rl::internal_error "cannot read the annotation report line '$line'"
            }
            set net [$pin net]
            if {$net eq "NULL"} continue
            set loaded 0
            set iterator [$net connected_pin_iterator]
            while {[$iterator has_next]} {
                if {[[$iterator next] is_load]} {
                    set loaded 1
                }
            }
            $iterator finish
            if {$loaded} {
                lappend unannotated $line
            }
        }
        if {[llength $unannotated]} {
            rl::input_error "the parasitics of $corner leave [llength $unannotated] loaded nets unannotated, first at [lindex $unannotated 0]"
        }
    }
}

# Extraction, as sign-off runs it
proc rl::load::set_cut_resistance {} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} [rl::config::get via_resistance] {
        set found [$tech findLayer $layer]
        if {$found eq "NULL" || [$found getType] ne "CUT"} {
            rl::input_error "via_resistance names $layer, which is no cut layer"
        }
        $found setResistance $ohms
    }
}

proc rl::load::extract {spef_dir} {
    set_cut_resistance
    file mkdir $spef_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [rl::config::get extraction_rules]
    set raw [file join $spef_dir raw.spef]
    write_spef $raw

    # With flat names that hold a slash, the reader would look for a module there, so the divider changes
    set handle [open $raw r]
    set divider 0
    set nets 0
    while {[gets $handle line] >= 0} {
        if {[string match {\*D_NET*} $line]} {
            set nets 1
            break
        }
        if {[regexp {^\*\d+ \S*[^\\\s]/} $line]} {
            set divider 1
        }
    }
    close $handle
    if {!$nets} {
        rl::internal_error "extraction found no routed net"
    }
    foreach corner [dict keys [rl::config::get corners]] {
        set path [file join $spef_dir $corner.spef]
        if {$divider} {
            set in [open $raw r]
            set out [open $path w]
            set done 0
            while {[gets $in line] >= 0} {
                if {!$done && $line eq "*DIVIDER /"} {
                    set line "*DIVIDER |"
                    set done 1
                }
                puts $out $line
                if {$done} break
            }
            fcopy $in $out
            close $in
            close $out
        } else {
            file copy -force $raw $path
        }
    }
    file delete $raw
}

# Standard-cell area: macros and cells without signal pins (taps, fill, decap) left out
proc rl::load::std_cell_area {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![has_signal_pins $master]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    return $area
}

proc rl::load::write_lines {path lines} {
    set handle [open $path.tmp w]
    foreach line $lines {
        puts $handle $line
    }
    close $handle
    file rename -force $path.tmp $path
}

proc rl::load::read_lines {path} {
    if {![file readable $path]} {
        rl::internal_error "cannot read $path"
    }
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return [lsearch -all -inline -not -exact [split $text \n] ""]
}

# Masters with no signal pins, which the netlist leaves out
proc rl::load::physical_masters {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![has_signal_pins $master]} {
            dict set names [$master getName] 1
        }
    }
    return [dict keys $names]
}
