# Typical-corner leakage of masters and instances against OpenSTA's power figures

unit::load_tool

set logic [file join $unit::cases logic]
rl::config::read [file join $logic budget.cfg]
suppress_message STA 1212

foreach lef [rl::config::get lef_files] {
    read_lef $lef
}
rl::load::read_libraries
read_verilog [file join $logic budget.v]
link_design budget_case
rl::load::scenes
set scratch [unit::fresh leakage]

proc timer_nw {name} {
    return [expr {[lindex [sta::instance_power [sta::find_instance $name] [rl::load::typical_scene]] 2] * 1e9}]
}

proc off {a b} {
    return [expr {abs($a - $b) > max(1e-6, 1e-4 * abs($b))}]
}

# With default activity every input of these instances switches at random, as the master figure assumes
test leakage-master-as-timer {a master's figure is OpenSTA's for an instance with random inputs} -body {
    set wrong {}
    foreach name {din_buf far_a clk_root} {
        set master [get_property [sta::find_instance $name] ref_name]
        if {[off [rl::leakage::master $master] [timer_nw $name]]} {
            lappend wrong "$name [rl::leakage::master $master] [timer_nw $name]"
        }
    }
    set wrong
} -result {}

# The ground-pin groups are zero, and averaging them in halved every flop
test leakage-master-flop {DFFHQNx1 within 1% of the specification's figures} -body {
    set wrong {}
    foreach {master pw} {DFFHQNx1_ASAP7_75t_R 229.7 DFFHQNx1_ASAP7_75t_L 2223} {
        set nw [rl::leakage::master $master]
        if {abs($nw * 1000.0 - $pw) > 0.01 * $pw} {
            lappend wrong "$master [format %.1f [expr {$nw * 1000.0}]] pW"
        }
    }
    set wrong
} -result {}

test leakage-at-pins-own {every instance's figure at its pins equals the timer's} -body {
    set wrong {}
    foreach inst [sta::network_leaf_instances] {
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        if {[off [rl::leakage::at_pins $name $master] [timer_nw $name]]} {
            lappend wrong $name
        }
    }
    set wrong
} -result {}

# A swap keeps the pins, so the figure predicted for the target is what the timer reports after it
test leakage-at-pins-target {the figure for a Vt target equals the timer's after the swap} -body {
    set predicted [rl::leakage::at_pins near_b DFFHQNx1_ASAP7_75t_R]
    replace_cell [get_cells near_b] DFFHQNx1_ASAP7_75t_R
    set measured [timer_nw near_b]
    replace_cell [get_cells near_b] DFFHQNx1_ASAP7_75t_L
    list [off $predicted $measured] [expr {$predicted < 0.2 * [timer_nw near_b]}]
} -result {0 1}

test leakage-unknown-master {a master without typical Liberty is bad input} -body {
    list [catch {rl::leakage::master NOSUCH_ASAP7_75t_L} message] [lindex $::errorCode 1] $message
} -result {1 INPUT {recover_leakage: the typical Liberty gives no leakage for NOSUCH_ASAP7_75t_L}}

# Units and groups on a hand-written library
test leakage-liberty-units {values scale by leakage_power_unit, and cell_leakage_power counts only alone} -body {
    set path [file join $scratch units.lib]
    unit::spit $path {library (units) {
  leakage_power_unit : "10nW";
  cell (UNIT_A) {
    cell_leakage_power : 9;
    leakage_power () { value : 2.0; when : "A"; related_pg_pin : VDD; }
    leakage_power () { value : 4.0; when : "!A"; related_pg_pin : VDD; }
    leakage_power () { value : 0; when : "A"; related_pg_pin : VSS; }
  }
  cell (UNIT_B) {
    cell_leakage_power : 0.5;
  }
}
}
    rl::leakage::parse_liberty $path
    list [rl::leakage::weighted UNIT_A {A 0.25}] [rl::leakage::weighted UNIT_B {}]
} -result {35.0 5.0}

test leakage-liberty-no-value {a leakage group without value is bad input} -body {
    set path [file join $scratch novalue.lib]
    unit::spit $path "library (bad) {\n  cell (BAD_A) {\n    leakage_power () { when : \"A\"; }\n  }\n}\n"
    list [catch {rl::leakage::parse_liberty $path} message] [lindex $::errorCode 1] [string match "*BAD_A*has no value" $message]
} -result {1 INPUT 1}

# A workload that holds din high settles the input buffer in one state. The file has sign-off's
# annotation format: pin names with dots, then the loop that applies them.
test leakage-activity {with a workload's duties the figure at the pins follows the timer} -body {
    set before [timer_nw din_buf]
    set path [file join $scratch activity.tcl]
    unit::spit $path {set ::so::activity(din) {0 1}
set ::so::activity(din_buf.A) {0 1}
set ::so::activity(din_buf.Y) {0 1}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
}
    rl::leakage::read_activity $path
    set after [timer_nw din_buf]
    list [off [rl::leakage::at_pins din_buf BUFx2_ASAP7_75t_L] $after] [expr {$after > 1.5 * $before}]
} -result {0 1}

test leakage-activity-missing {a missing activity file is bad input} -body {
    list [catch {rl::leakage::read_activity [file join $scratch none.tcl]} message] [lindex $::errorCode 1]
} -result {1 INPUT}

# The configuration's activity key reaches the block total, as the start and final steps take it.
# Held low, the output buffer leaks exactly its Liberty state (!A * !Y), 1.31851 nW.
test leakage-activity-config {the total takes the configured activity file} -body {
    set path [file join $scratch activity_low.tcl]
    unit::spit $path {set ::so::activity(dout_buf.A) {0 0}
set ::so::activity(dout_buf.Y) {0 0}
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} { sta::set_power_pin_activity $pin {*}$::so::activity($name) }
}
}
    dict set ::rl::config::values activity $path
    set ::rl::leakage::activity ""
    set table [file join $scratch leakage.tsv]
    set total [rl::leakage::total $table]
    set row [lsearch -inline [split [unit::slurp $table] \n] "dout_buf\t*"]
    set after [lindex [split $row \t] 2]
    list [expr {$::rl::leakage::activity eq $path}] [off $after [timer_nw dout_buf]] [off $after 1.31851]
} -result {1 0 0}
