# Untouched instances of a hand-written netlist

unit::load_tool

set platform [file join $env(FLOW_HOME) platforms asap7]
set logic [file join $unit::cases logic]

# Liberty of the groups that the netlist uses
set liberty {}
foreach group {INVBUF SIMPLE SEQ} {
    lappend liberty {*}[glob [file join $platform lib NLDM asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib*]]
}
suppress_message STA 1212

# Netlist and one mode, as the start step would set them up
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
read_lef [file join $platform lef asap7sc7p5t_28_L_1x_220121a.lef]
foreach path $liberty {
    read_liberty $path
}
read_verilog [file join $logic sync.v]
link_design sync_case
set_mode func
read_sdc -mode func [file join $logic sync.sdc]
define_scene func_slow -mode func -liberty $liberty
set found [rl::untouched::compute -scenes {func func_slow} -config 0]

proc with_reason {found wanted} {
    set names {}
    dict for {name reason} $found {
        if {$reason eq $wanted} {
            lappend names $name
        }
    }
    return [lsort $names]
}

# R6: both synchronizers, their second stages and the cell between the
# reset stages, and nothing else
test untouched-r6-synchronizers {exactly the data and reset synchronizer chains get synchronizer} -body {
    with_reason $found synchronizer
} -result {data_meta data_sync rst_between rst_meta rst_sync}

test untouched-r6-plain-register {the plain register and the source register stay candidates} -body {
    lmap name {src_reg plain_reg plain_mix rst_drive} {
        expr {[dict exists $found $name] ? "$name [dict get $found $name]" : "$name candidate"}
    }
} -result {{src_reg candidate} {plain_reg candidate} {plain_mix candidate} {rst_drive candidate}}

# The other reasons of the specification's table
test untouched-other-reasons {clock, port and tie cells get their own reasons} -body {
    lmap name {clk_a_buf clk_b_buf din_buf rst_buf out_buf tie} {
        expr {[dict exists $found $name] ? "$name [dict get $found $name]" : "$name candidate"}
    }
} -result {{clk_a_buf clock_network} {clk_b_buf clock_network} {din_buf port_buffer} {rst_buf port_buffer} {out_buf port_buffer} {tie physical}}
