# Instances that no move may touch, found once on the start

namespace eval rl::untouched {
    variable masters {}
    variable loads {}
    variable drivers {}
    variable launch {}
    variable domains {}
    variable reasons {macro physical dont_touch keep_list clock_network synchronizer port_buffer port_reference}
    # As each mode's SDC declares them: the source pin and master clock of each generated clock, and
    # the groups of each set_clock_groups -asynchronous
    variable generated_sources {}
    variable asynchronous_groups {}
    variable open_groups {}
}

# The timer keeps no master of a generated clock and tells asynchronous groups from exclusive ones
# nowhere that Tcl can ask, so both are noted as the SDC is read
proc rl::untouched::install_clock_hooks {} {
    if {[info commands ::rl::untouched::real_make_generated_clock] ne ""} return
    rename ::sta::make_generated_clock ::rl::untouched::real_make_generated_clock
    proc ::sta::make_generated_clock {name pins add source_pin master_clock args} {
        set clock [rl::untouched::real_make_generated_clock $name $pins $add $source_pin $master_clock {*}$args]
        set master [expr {$master_clock in {NULL ""} ? "" : [get_name $master_clock]}]
        dict set rl::untouched::generated_sources [sta::cmd_mode_name] $name [list $source_pin $master]
        return $clock
    }
    rename ::sta::make_clock_groups ::rl::untouched::real_make_clock_groups
    proc ::sta::make_clock_groups {name logically physically asynchronous args} {
        set groups [rl::untouched::real_make_clock_groups $name $logically $physically $asynchronous {*}$args]
        dict set rl::untouched::open_groups $groups [expr {$asynchronous ? [sta::cmd_mode_name] : ""}]
        if {$asynchronous} {
            dict set rl::untouched::asynchronous_groups [sta::cmd_mode_name] $groups {}
        }
        return $groups
    }
    rename ::sta::clock_groups_make_group ::rl::untouched::real_clock_groups_make_group
    proc ::sta::clock_groups_make_group {groups clocks} {
        rl::untouched::real_clock_groups_make_group $groups $clocks
        set mode [expr {[dict exists $rl::untouched::open_groups $groups] ? [dict get $rl::untouched::open_groups $groups] : ""}]
        if {$mode ne ""} {
            set known [dict get $rl::untouched::asynchronous_groups $mode $groups]
            lappend known [lmap clock $clocks {get_name $clock}]
            dict set rl::untouched::asynchronous_groups $mode $groups $known
        }
    }
}
rl::untouched::install_clock_hooks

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
    variable loads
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

    # Generated clocks' paths from their masters, with every load of the nets between, because a
    # change there moves the clock of every register behind the generated clock
    dict for {mode scene} $mode_scenes {
        enter_mode $mode $scene
        foreach clock [all_clocks] {
            if {![$clock is_generated]} continue
            set path [generated_path $clock]
            foreach inst [dict keys [dict get $path cells]] {
                dict set members $inst 1
            }
            foreach net [dict values [dict get $path nets]] {
                net_pins $net
                foreach load [dict get $loads $net] {
                    if {![$load is_top_level_port]} {
                        dict set members [$load instance] 1
                    }
                }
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

# A generated clock's path back from its source, through the source cell and single-input cells, to
# the registers that drive it (dividers) or to a pin that carries a clock. Returns the cells on it,
# the nets between them that carry no clock, the dividers, the clocks met, and the nets where they
# were met, whose loads move the generated clock.
proc rl::untouched::generated_path {clock} {
    set name [get_name $clock]
    set found [dict create cells {} nets {} registers {} masters {} triggers {}]
    foreach source [$clock sources] {
        if {[$source is_top_level_port]} continue
        set inst [$source instance]
        set class [instance_class $inst]
        if {![$source is_driver]} {
            walk_back $source {} $name found
        } elseif {[dict get $class kind] eq "sequential"} {
            divider $inst {} found
        } else {
            set port [[$source liberty_port] name]
            dict for {input outputs} [dict get $class through] {
                if {$port in $outputs} {
                    walk_back [find_pin $inst $input] [list $inst] $name found
                }
            }
        }
    }
    return $found
}

proc rl::untouched::walk_back {start chain name found_name} {
    upvar 1 $found_name found
    set queue [list [list $start $chain]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item pin chain
        if {$pin eq "NULL" || $pin eq "" || [is_constant $pin]} continue
        set clocks [lmap clock [get_property $pin clocks] {
            if {[get_name $clock] eq $name} continue
            get_name $clock
        }]
        if {[llength $clocks]} {
            path_cells $chain found
            foreach clock $clocks {
                dict set found masters $clock 1
            }
            dict set found triggers [get_full_name [pin_net $pin]] 1
            continue
        }
        foreach driver [drivers_of $pin] {
            if {[$driver is_top_level_port] || [is_constant $driver]} continue
            set inst [$driver instance]
            if {[dict exists $seen $inst]} continue
            dict set seen $inst 1
            set class [instance_class $inst]
            if {[dict get $class kind] eq "sequential"} {
                divider $inst $chain found
            } elseif {[dict get $class kind] eq "combinational" && [llength [dict get $class inputs]] == 1} {
                lappend queue [list [find_pin $inst [lindex [dict get $class inputs] 0]] [concat [list $inst] $chain]]
            }
        }
    }
}

proc rl::untouched::divider {inst chain found_name} {
    upvar 1 $found_name found
    path_cells [concat [list $inst] $chain] found
    dict set found registers $inst 1
    foreach port [dict get [instance_class $inst] clock_pins] {
        set pin [find_pin $inst $port]
        if {$pin eq "NULL" || $pin eq "" || [is_constant $pin]} continue
        foreach clock [get_property $pin clocks] {
            dict set found masters [get_name $clock] 1
        }
        set net [pin_net $pin]
        if {$net ne "NULL" && $net ne ""} {
            dict set found triggers [get_full_name $net] 1
        }
    }
}

proc rl::untouched::path_cells {cells found_name} {
    upvar 1 $found_name found
    foreach inst $cells {
        dict set found cells $inst 1
        foreach output [dict get [instance_class $inst] outputs] {
            set pin [find_pin $inst $output]
            if {$pin eq "NULL" || $pin eq "" || [llength [get_property $pin clocks]]} continue
            set net [pin_net $pin]
            if {$net ne "NULL" && $net ne ""} {
                dict set found nets [get_full_name $net] $net
            }
        }
    }
}

# Master clocks of a generated clock in the current mode, as its SDC gave them, or else from its path
proc rl::untouched::generated_masters {clock} {
    variable generated_sources
    set name [get_name $clock]
    set mode [sta::cmd_mode_name]
    if {[dict exists $generated_sources $mode $name]} {
        lassign [dict get $generated_sources $mode $name] source master
        if {$master ne ""} {
            return [list $master]
        }
        return [lsort -unique [lmap found [get_property $source clocks] {
            if {[get_name $found] eq $name} continue
            get_name $found
        }]]
    }
    return [dict keys [dict get [generated_path $clock] masters]]
}

# Clock domains of a mode. A generated clock belongs to its master's, and a virtual clock to a real
# one of the same waveform.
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
        set roots {}
        foreach master [generated_masters $clock] {
            set found [sta::find_clock $master]
            if {$found ne "NULL" && $found ne ""} {
                lappend roots [clock_domain $found]
            }
        }
        set roots [lsort -unique $roots]
        if {[llength $roots] == 1} {
            dict set domains $name [lindex $roots 0]
        }
    }
    return [dict get $domains $name]
}

proc rl::untouched::domain_of {name} {
    set clock [sta::find_clock $name]
    if {$clock eq "NULL" || $clock eq ""} {
        return $name
    }
    return [clock_domain $clock]
}

# Two clocks are asynchronous in the current mode if they come from unrelated sources or the SDC
# declares them so. A clock and the clocks generated from it are synchronous.
proc rl::untouched::asynchronous {first second} {
    variable asynchronous_groups
    if {$first eq $second} {
        return 0
    }
    if {[domain_of $first] ne [domain_of $second]} {
        return 1
    }
    set mode [sta::cmd_mode_name]
    if {![dict exists $asynchronous_groups $mode]} {
        return 0
    }
    foreach groups [dict values [dict get $asynchronous_groups $mode]] {
        set at_first -1
        set at_second -1
        set index 0
        foreach group $groups {
            if {$first in $group} {
                set at_first $index
            }
            if {$second in $group} {
                set at_second $index
            }
            incr index
        }
        # One group alone is asynchronous to every other clock
        if {[llength $groups] == 1 && ($at_first < 0) != ($at_second < 0)} {
            return 1
        }
        if {$at_first >= 0 && $at_second >= 0 && $at_first != $at_second} {
            return 1
        }
    }
    return 0
}

# Whether a launch ({flop CLOCK}, {port CLOCK} or {port async}) is synchronous with some clock of a
# register
proc rl::untouched::synchronous_with {element own} {
    lassign $element kind clock
    if {$kind eq "port" && $clock eq "async"} {
        return 0
    }
    foreach capture $own {
        if {![asynchronous $clock $capture]} {
            return 1
        }
    }
    return 0
}

proc rl::untouched::pin_clocks {pin} {
    if {$pin eq "NULL" || $pin eq "" || [is_constant $pin]} {
        return {}
    }
    return [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

proc rl::untouched::instance_clocks {inst} {
    set found {}
    foreach port [dict get [instance_class $inst] clock_pins] {
        lappend found {*}[pin_clocks [find_pin $inst $port]]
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
        lappend elements [list port $clock]
    }
    if {$unclocked || ![llength $elements]} {
        lappend elements {port async}
    }
    return $elements
}

# What launches the data on a pin's net in the current mode: {flop CLOCK},
# {port CLOCK} or {port async}, through combinational cells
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
                foreach clock [instance_clocks $inst] {
                    lappend found [list flop $clock]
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
        set own [instance_clocks $inst]
        if {![llength $own]} continue
        set class [instance_class $inst]
        set crossing 0
        foreach port [dict get $class data_pins] {
            set pin [find_pin $inst $port]
            if {$pin eq "NULL" || $pin eq ""} continue
            foreach element [launches $pin $scenes] {
                if {![synchronous_with $element $own]} {
                    set crossing 1
                }
            }
        }
        foreach port [dict get $class async_pins] {
            set pin [find_pin $inst $port]
            if {$pin eq "NULL" || $pin eq ""} continue
            foreach element [launches $pin $scenes] {
                if {[lindex $element 0] eq "port" || ![synchronous_with $element $own]} {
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
