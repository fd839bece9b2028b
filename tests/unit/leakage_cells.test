# Every kit cell's master leakage against OpenSTA's figure for a lone instance

unit::load_tool

set platform [file join $env(FLOW_HOME) platforms asap7]
set typical {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend typical {*}[glob [file join $platform lib NLDM asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]]
    }
}
suppress_message STA 1212
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach suffix {L R SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${suffix}_1x_220121a.lef]
}
foreach path $typical {
    read_liberty $path
}
set scratch [unit::fresh leakage_cells]

# The leakage library reads the typical corner of the configuration
proc rl::config::typical_corner {} { return typical }
proc rl::config::liberty {corner} { return $::typical }
rl::leakage::require_groups

# One instance of every cell, each input on a port of its own and each clock pin on a clock
set masters [lsort [dict keys $rl::leakage::groups]]
set ports {clk}
set cells ""
set number 0
foreach master $masters {
    incr number
    set connections {}
    set iterator [[sta::find_liberty_cell $master] liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[sta::liberty_port_direction $port] ne "input"} continue
        if {[get_property $port is_register_clock]} {
            lappend connections ".[$port name](clk)"
        } else {
            set net in_${number}_[$port name]
            lappend ports $net
            lappend connections ".[$port name]($net)"
        }
    }
    $iterator finish
    append cells "  $master cell_$number ([join $connections {, }]);\n"
}
unit::spit [file join $scratch every_cell.v] "module every_cell ([join $ports {, }]);\n  input [join $ports {, }];\n${cells}endmodule\n"
read_verilog [file join $scratch every_cell.v]
link_design every_cell
create_clock -name clk -period 1000 [get_ports clk]

# Clock gates included: OpenSTA gives a gate's output the product of its clock and enable duties
test leakage-cells-as-timer {every cell's master figure is OpenSTA's within 0.1%} -body {
    set off {}
    set number 0
    foreach master $masters {
        incr number
        set timer [expr {[lindex [sta::instance_power [sta::find_instance cell_$number] [sta::cmd_scene]] 2] * 1e9}]
        set figure [rl::leakage::master $master]
        if {abs($figure - $timer) > max(1e-6, 1e-3 * $timer)} {
            lappend off "$master [format %.4f $figure] [format %.4f $timer]"
        }
    }
    list [expr {[llength $masters] > 500}] [llength $off] [lrange $off 0 9]
} -result {1 0 {}}
