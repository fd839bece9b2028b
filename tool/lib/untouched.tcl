# Instances that no move may touch, found once on the start

namespace eval rl::untouched {
    variable masters {}
    variable loads {}
    variable drivers {}
    variable launch {}
    variable domains {}
    variable reasons {macro physical dont_touch keep_list clock_network synchronizer port_buffer port_reference}
}

# Liberty classes of a master

proc rl::untouched::master_class {master} {
    variable masters
    set name [$master getName]
    if {[dict exists $masters $name]} {
        return [dict get $masters $name]
    }
    set class [dict create kind combinational clock_pins {} data_pins {} async_pins {} \
                   through {} inputs {} outputs {}]
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    set type [$master getType]
    if {[$master isBlock]} {
        dict set class kind macro
    } elseif {!$signal || ![string match CORE* $type] || $type in {CORE_TIEHIGH CORE_TIELOW CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        dict set class kind physical
    }

    set cell [sta::find_liberty_cell $name]
    if {$cell eq "NULL" || $cell eq ""} {
        if {[dict get $class kind] ne "physical"} {
            rl::input_error "no Liberty view of $name, so its clock and reset pins are unknown"
        }
        dict set masters $name $class
        return $class
    }

    set constant 1
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set direction [sta::liberty_port_direction $port]
        if {$direction in {input bidirect}} {
            dict lappend class inputs [$port name]
            set constant 0
            if {[get_property $port is_register_clock] || ([dict get $class kind] eq "macro" && [get_property $port is_clock])} {
                dict lappend class clock_pins [$port name]
            }
        }
        if {$direction in {output tristate bidirect}} {
            dict lappend class outputs [$port name]
            if {[$port function] ni {0 1}} {
                set constant 0
            }
        }
    }
    $iterator finish
    if {$constant && [dict get $class kind] eq "combinational" && [llength [dict get $class outputs]]} {
        dict set class kind physical
    }

    foreach arc_set [$cell timing_arc_sets] {
        set from [[$arc_set from] name]
        set to [[$arc_set to] name]
        switch -- [$arc_set role] {
            combinational - {tristate enable} - {tristate disable} {
                if {$from ne $to} {
                    dict set class through $from [lsort -unique [concat [dict_value $class through $from] [list $to]]]
                }
            }
            {Reg Clk to Q} - {Latch En to Q} {
                if {[dict get $class kind] eq "combinational"} {
                    dict set class kind sequential
                }
                dict lappend class clock_pins $from
            }
            {Reg Set/Clr} {
                dict lappend class async_pins $from
            }
            setup - hold {
                dict lappend class data_pins $to
                if {[dict get $class kind] eq "macro"} {
                    dict lappend class clock_pins $from
                }
            }
            recovery - removal {
                dict lappend class async_pins $to
            }
        }
    }
    foreach key {clock_pins data_pins async_pins inputs outputs} {
        dict set class $key [lsort -unique [dict get $class $key]]
    }
    dict set class data_pins [lmap pin [dict get $class data_pins] {
        if {$pin in [dict get $class async_pins] || $pin in [dict get $class clock_pins]} continue
        set pin
    }]
    if {[dict get $class kind] ne "sequential" && [dict get $class kind] ne "macro"} {
        dict set class clock_pins {}
    }
    dict set masters $name $class
    return $class
}

proc rl::untouched::dict_value {dictionary args} {
    if {[dict exists $dictionary {*}$args]} {
        return [dict get $dictionary {*}$args]
    }
    return {}
}

proc rl::untouched::instance_class {inst} {
    return [master_class [[sta::sta_to_db_inst $inst] getMaster]]
}

# Netlist walking on the timer's network

proc rl::untouched::net_pins {net} {
    variable loads
    variable drivers
    if {[dict exists $loads $net]} {
        return
    }
    set found_loads {}
    set found_drivers {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_hierarchical]} continue
        if {[$pin is_driver]} {
            lappend found_drivers $pin
        }
        if {[$pin is_load]} {
            lappend found_loads $pin
        }
    }
    $iterator finish
    dict set loads $net $found_loads
    dict set drivers $net $found_drivers
}

# A port's pin reaches its net through the port's term
proc rl::untouched::pin_net {pin} {
    if {[$pin is_top_level_port]} {
        set term [$pin term]
        if {$term eq "NULL" || $term eq ""} {
            return NULL
        }
        return [$term net]
    }
    return [$pin net]
}

proc rl::untouched::loads_of {pin} {
    variable loads
    set net [pin_net $pin]
    if {$net eq "NULL" || $net eq ""} {
        return {}
    }
    net_pins $net
    return [dict get $loads $net]
}

proc rl::untouched::drivers_of {pin} {
    variable drivers
    set net [pin_net $pin]
    if {$net eq "NULL" || $net eq ""} {
        return {}
    }
    net_pins $net
    return [dict get $drivers $net]
}

proc rl::untouched::find_pin {inst port} {
    return [$inst find_pin $port]
}

proc rl::untouched::name {inst} {
    return [get_full_name $inst]
}

proc rl::untouched::is_constant {pin} {
    return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

# Modes

proc rl::untouched::mode_scenes {} {
    set corner [lindex [rl::config::timing_corners] 0]
    set scenes {}
    foreach mode [rl::config::modes] {
        dict set scenes $mode [dict get $rl::load::scenes $mode/$corner]
    }
    return $scenes
}

proc rl::untouched::enter_mode {mode scene} {
    set found [sta::find_scene $scene]
    if {$found eq "NULL" || $found eq ""} {
        rl::internal_error "no scene $scene for the mode $mode"
    }
    sta::set_cmd_scene $found
    set_mode $mode
}

# Clock network: structural, from every clock source of every mode, with
# case analysis ignored so that both branches of a clock mux are traced

proc rl::untouched::clock_sources {mode_scenes} {
    set sources {}
    dict for {mode scene} $mode_scenes {
        enter_mode $mode $scene
        foreach clock [all_clocks] {
            if {[$clock is_virtual]} continue
            foreach pin [$clock sources] {
                dict set sources $pin 1
            }
        }
    }
    return [dict keys $sources]
}

proc rl::untouched::clock_network {mode_scenes} {
    set queue {}
    set members {}
    foreach pin [clock_sources $mode_scenes] {
        if {[$pin is_top_level_port] || [$pin is_driver]} {
            lappend queue $pin
            if {![$pin is_top_level_port]} {
                dict set members [$pin instance] 1
            }
        } else {
            # A clock defined on an input pin starts at the cell's outputs
            set inst [$pin instance]
            set class [instance_class $inst]
            foreach output [dict_value $class through [[$pin liberty_port] name]] {
                lappend queue [find_pin $inst $output]
            }
        }
    }

    # Forward through combinational arcs to register and macro clock pins
    set visited {}
    set next {}
    set sink {}
    set entered {}
    while {[llength $queue]} {
        set driver [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $visited $driver]} continue
        dict set visited $driver 1
        dict set next $driver {}
        dict set sink $driver 0
        foreach load [loads_of $driver] {
            if {[$load is_top_level_port]} continue
            set inst [$load instance]
            set class [instance_class $inst]
            set port [[$load liberty_port] name]
            if {$port in [dict get $class clock_pins]} {
                dict set sink $driver 1
                continue
            }
            set dead_end 1
            foreach output [dict_value $class through $port] {
                set out_pin [find_pin $inst $output]
                if {$out_pin eq "NULL" || $out_pin eq ""} continue
                if {[llength [loads_of $out_pin]]} {
                    set dead_end 0
                }
                dict lappend next $driver $out_pin
                dict lappend entered $out_pin $inst
                lappend queue $out_pin
            }

            # A cell that only loads a clock net is a dummy load of the tree, there for its balance
            if {$dead_end && [dict get $class kind] eq "combinational"} {
                dict set members $inst 1
            }
        }
    }

    # Keep the cells whose outputs reach a clock pin
    set reaches {}
    foreach driver [dict keys $visited] {
        reaches_sink $driver next sink reaches
    }
    dict for {out_pin insts} $entered {
        if {[dict get $reaches $out_pin]} {
            foreach inst $insts {
                dict set members $inst 1
            }
        }
    }
    return [dict keys $members]
}

proc rl::untouched::reaches_sink {driver next_name sink_name reaches_name} {
    upvar 1 $next_name next $sink_name sink $reaches_name reaches
    set stack [list $driver]
    while {[llength $stack]} {
        set pin [lindex $stack end]
        if {[dict exists $reaches $pin] && [dict get $reaches $pin] ne "busy"} {
            set stack [lrange $stack 0 end-1]
            continue
        }
        if {![dict exists $reaches $pin]} {
            dict set reaches $pin busy
            foreach successor [dict get $next $pin] {
                if {![dict exists $reaches $successor]} {
                    lappend stack $successor
                }
            }
            continue
        }
        set result [dict get $sink $pin]
        foreach successor [dict get $next $pin] {
            if {[dict get $reaches $successor] eq "1"} {
                set result 1
            }
        }
        dict set reaches $pin $result
        set stack [lrange $stack 0 end-1]
    }
}

# Clock domains of a mode. A generated clock belongs to the clocks at its
# source cell's inputs, and a virtual clock to a real one of the same waveform.

proc rl::untouched::clock_domain {clock} {
    variable domains
    set name [get_name $clock]
    if {[dict exists $domains $name]} {
        return [dict get $domains $name]
    }
    dict set domains $name $name
    if {[$clock is_virtual]} {
        foreach other [all_clocks] {
            if {![$other is_virtual] && ![$other is_generated]
                && [$other period] == [$clock period] && [$other waveform] eq [$clock waveform]} {
                dict set domains $name [clock_domain $other]
                break
            }
        }
    } elseif {[$clock is_generated]} {
        set masters {}
        foreach pin [$clock sources] {
            if {[$pin is_top_level_port]} continue
            set inst [$pin instance]
            set class [instance_class $inst]
            foreach input [dict get $class inputs] {
                set input_pin [find_pin $inst $input]
                if {$input_pin eq "NULL" || $input_pin eq ""} continue
                foreach master [get_property $input_pin clocks] {
                    if {[get_name $master] ne $name} {
                        lappend masters [clock_domain $master]
                    }
                }
            }
        }
        set masters [lsort -unique $masters]
        if {[llength $masters] == 1} {
            dict set domains $name [lindex $masters 0]
        }
    }
    return [dict get $domains $name]
}

proc rl::untouched::pin_domains {pin} {
    if {$pin eq "NULL" || $pin eq "" || [is_constant $pin]} {
        return {}
    }
    set found {}
    foreach clock [get_property $pin clocks] {
        lappend found [clock_domain $clock]
    }
    return [lsort -unique $found]
}

proc rl::untouched::instance_domains {inst} {
    set found {}
    foreach port [dict get [instance_class $inst] clock_pins] {
        lappend found {*}[pin_domains [find_pin $inst $port]]
    }
    return [lsort -unique $found]
}

# Clocks of an input port's own arrivals in the scenes of a mode. The tag
# text is the timer's own (INDEX SCENE EDGE CLOCK ...), read strictly.
proc rl::untouched::port_launches {pin scenes} {
    set clocks {}
    set unclocked 0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            foreach side {min max} {
                set iterator [$vertex path_iterator $edge $side]
                while {[$iterator has_next]} {
                    set tag [[$iterator next] tag]
                    if {![regexp {^\d+ (\S+) [\^v](?:min|max) (\S+)} $tag -> scene clock]} {
                        $iterator finish
                        rl::internal_error "cannot read the timer's arrival tag '$tag' at [get_full_name $pin]"
                    }
                    if {$scene ni $scenes} continue
                    if {$clock eq "unclocked"} {
                        set unclocked 1
                    } else {
                        lappend clocks $clock
                    }
                }
                $iterator finish
            }
        }
    }
    set elements {}
    foreach clock [lsort -unique $clocks] {
        lappend elements [list port [clock_domain [get_clocks $clock]]]
    }
    if {$unclocked || ![llength $elements]} {
        lappend elements {port async}
    }
    return $elements
}

# What launches the data on a pin's net in the current mode: {flop DOMAIN},
# {port DOMAIN} or {port async}, through combinational cells
proc rl::untouched::launches {pin scenes} {
    variable launch
    set net [pin_net $pin]
    if {$net eq "NULL" || $net eq ""} {
        return {}
    }
    if {[dict exists $launch $net]} {
        return [dict get $launch $net]
    }
    dict set launch $net {}
    set found {}
    foreach driver [drivers_of $pin] {
        if {[is_constant $driver]} continue
        if {[$driver is_top_level_port]} {
            lappend found {*}[port_launches $driver $scenes]
            continue
        }
        set inst [$driver instance]
        set class [instance_class $inst]
        switch -- [dict get $class kind] {
            sequential - macro {
                foreach domain [instance_domains $inst] {
                    lappend found [list flop $domain]
                }
            }
            combinational {
                set port [[$driver liberty_port] name]
                dict for {input outputs} [dict get $class through] {
                    if {$port ni $outputs} continue
                    set input_pin [find_pin $inst $input]
                    if {$input_pin eq "NULL" || $input_pin eq ""} continue
                    lappend found {*}[launches $input_pin $scenes]
                }
            }
        }
    }
    set found [lsort -unique $found]
    dict set launch $net $found
    return $found
}

# First stages of synchronizers in one mode
proc rl::untouched::first_stages {sequentials scenes} {
    set stages {}
    foreach inst $sequentials {
        set own [instance_domains $inst]
        if {![llength $own]} continue
        set class [instance_class $inst]
        set crossing 0
        foreach port [dict get $class data_pins] {
            set pin [find_pin $inst $port]
            if {$pin eq "NULL" || $pin eq ""} continue
            foreach element [launches $pin $scenes] {
                if {[lindex $element 1] ni $own} {
                    set crossing 1
                }
            }
        }
        foreach port [dict get $class async_pins] {
            set pin [find_pin $inst $port]
            if {$pin eq "NULL" || $pin eq ""} continue
            foreach element [launches $pin $scenes] {
                if {[lindex $element 0] eq "port" || [lindex $element 1] ni $own} {
                    set crossing 1
                }
            }
        }
        if {$crossing} {
            lappend stages $inst
        }
    }
    return $stages
}

# The flops behind a first stage, joined through single-input cells only
proc rl::untouched::chain {first} {
    set members [list $first]
    set seen [dict create $first 1]
    set queue {}
    foreach output [dict get [instance_class $first] outputs] {
        lappend queue [list [find_pin $first $output] {}]
    }
    while {[llength $queue]} {
        lassign [lindex $queue 0] driver between
        set queue [lrange $queue 1 end]
        if {$driver eq "NULL" || $driver eq ""} continue
        foreach load [loads_of $driver] {
            if {[$load is_top_level_port]} continue
            set inst [$load instance]
            if {[dict exists $seen $inst]} continue
            set class [instance_class $inst]
            set port [[$load liberty_port] name]
            if {[dict get $class kind] eq "sequential" && $port in [dict get $class data_pins]} {
                dict set seen $inst 1
                lappend members $inst {*}$between
                foreach output [dict get $class outputs] {
                    lappend queue [list [find_pin $inst $output] {}]
                }
            } elseif {[dict get $class kind] eq "combinational" && [llength [dict get $class inputs]] == 1} {
                dict set seen $inst 1
                foreach output [dict_value $class through $port] {
                    lappend queue [list [find_pin $inst $output] [concat $between [list $inst]]]
                }
            }
        }
    }
    return $members
}

proc rl::untouched::synchronizers {mode_scenes} {
    variable launch
    variable domains
    set sequentials {}
    foreach inst [get_cells *] {
        if {[dict get [instance_class $inst] kind] eq "sequential"} {
            lappend sequentials $inst
        }
    }
    set first {}
    dict for {mode scene} $mode_scenes {
        enter_mode $mode $scene
        set launch {}
        set domains {}
        set scenes [get_scenes -modes $mode *]
        foreach inst [first_stages $sequentials $scenes] {
            dict set first $inst 1
        }
    }
    set launch {}
    set members {}
    foreach inst [dict keys $first] {
        foreach member [chain $inst] {
            dict set members $member 1
        }
    }
    return [dict keys $members]
}

# Cells at the ports
proc rl::untouched::port_cells {} {
    set found {}
    foreach port [get_ports *] {
        set pin [sta::get_port_pin_arg port $port error]
        set direction [sta::port_direction $port]
        if {$direction in {power ground}} continue
        if {$direction in {output tristate bidirect}} {
            foreach driver [drivers_of $pin] {
                if {![$driver is_top_level_port]} {
                    dict set found [$driver instance] 1
                }
            }
        }
        if {$direction in {input bidirect}} {
            foreach load [loads_of $pin] {
                if {![$load is_top_level_port]} {
                    dict set found [$load instance] 1
                }
            }
        }
    }
    return [dict keys $found]
}

# Dont-touch flags and the keep lists
proc rl::untouched::net_cells {db_net} {
    set found {}
    foreach iterm [$db_net getITerms] {
        lappend found [rl::load::plain [[$iterm getInst] getName]]
    }
    return $found
}

proc rl::untouched::kept {keep_instances keep_nets} {
    set found {}
    set block [ord::get_db_block]
    foreach db_inst [$block getInsts] {
        set name [rl::load::plain [$db_inst getName]]
        if {[$db_inst isDoNotTouch]} {
            dict set found $name dont_touch
            continue
        }
        foreach pattern $keep_instances {
            if {[string match $pattern $name]} {
                dict set found $name keep_list
            }
        }
    }
    foreach db_net [$block getNets] {
        set name [rl::load::plain [$db_net getName]]
        set reason ""
        if {[$db_net isDoNotTouch]} {
            set reason dont_touch
        } else {
            foreach pattern $keep_nets {
                if {[string match $pattern $name]} {
                    set reason keep_list
                }
            }
        }
        if {$reason eq ""} continue
        foreach inst [net_cells $db_net] {
            if {![dict exists $found $inst] || $reason eq "dont_touch"} {
                dict set found $inst $reason
            }
        }
    }
    return $found
}

# Every set at once; an instance takes the first reason of the list
proc rl::untouched::compute {args} {
    variable masters
    variable loads
    variable drivers
    variable launch
    variable domains
    variable reasons

    set options [dict create -out "" -scenes "" -keep_instances "" -keep_nets "" -config 1]
    foreach {option value} $args {
        if {![dict exists $options $option]} {
            rl::internal_error "rl::untouched::compute has no option $option"
        }
        dict set options $option $value
    }
    set mode_scenes [dict get $options -scenes]
    set keep_instances [dict get $options -keep_instances]
    set keep_nets [dict get $options -keep_nets]
    if {[dict get $options -config]} {
        if {$mode_scenes eq ""} {
            set mode_scenes [mode_scenes]
        }
        set keep_instances [rl::config::get keep_instances]
        set keep_nets [rl::config::get keep_nets]
    }
    set masters {}
    set loads {}
    set drivers {}
    set launch {}
    set domains {}

    set previous_scene [sta::cmd_scene]
    set previous_mode [sta::cmd_mode_name]
    sta::find_timing

    set found {}
    foreach inst [get_cells *] {
        set kind [dict get [instance_class $inst] kind]
        if {$kind in {macro physical}} {
            dict set found [name $inst] $kind
        }
    }
    dict for {inst reason} [kept $keep_instances $keep_nets] {
        if {![dict exists $found $inst]} {
            dict set found $inst $reason
        }
    }
    foreach {reason insts} [list \
        clock_network [clock_network $mode_scenes] \
        synchronizer [synchronizers $mode_scenes] \
        port_buffer [port_cells]] {
        foreach inst $insts {
            set inst_name [name $inst]
            if {![dict exists $found $inst_name]} {
                dict set found $inst_name $reason
            }
        }
    }
    foreach inst_name [rl::load::reference_clock_loads] {
        if {![dict exists $found $inst_name]} {
            dict set found $inst_name port_reference
        }
    }
    sta::set_cmd_scene $previous_scene
    set_mode $previous_mode

    if {[dict get $options -out] ne ""} {
        write [dict get $options -out] $found
    }
    return $found
}

proc rl::untouched::write {path found} {
    set handle [open $path.tmp w]
    puts $handle "instance\tmaster\treason"
    foreach inst [lsort [dict keys $found]] {
        set db_inst [sta::sta_to_db_inst [sta::find_instance $inst]]
        puts $handle "$inst\t[[$db_inst getMaster] getName]\t[dict get $found $inst]"
    }
    close $handle
    file rename -force $path.tmp $path
}

proc rl::untouched::read {path} {
    variable reasons
    if {![file readable $path]} {
        rl::input_error "cannot read $path"
    }
    set handle [open $path r]
    set lines [split [string trimright [::read $handle] \n] \n]
    close $handle
    if {[lindex $lines 0] ne "instance\tmaster\treason"} {
        rl::input_error "$path does not start with the untouched header"
    }
    set found {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != 3 || [lindex $fields 2] ni $reasons} {
            rl::input_error "$path line $number cannot be read: $line"
        }
        dict set found [lindex $fields 0] [lindex $fields 2]
    }
    return $found
}

proc rl::untouched::counts {found} {
    variable reasons
    set counts {}
    foreach reason $reasons {
        dict set counts $reason 0
    }
    dict for {inst reason} $found {
        dict incr counts $reason
    }
    return $counts
}
