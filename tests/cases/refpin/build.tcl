# Places and routes refpin_block.v: OUT=FOLDER openroad -no_splash -no_init -exit -threads 2 build.tcl
# Writes refpin_block.odb, .def and .v, which are generated and never committed.

set case_dir [file dirname [file normalize [info script]]]
set out $env(OUT)
set platform [file join $env(FLOW_HOME) platforms asap7]
file mkdir $out

foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef} {
    read_lef [file join $platform lef $lef]
}
read_verilog [file join $case_dir refpin_block.v]
link_design refpin_block

# floorplan
initialize_floorplan -die_area {0 0 16 16} -core_area {2.16 2.16 13.84 13.5} -site asap7sc7p5t
source [file join $platform openRoad make_tracks.tcl]
place_pins -hor_layers M4 -ver_layers M5

# placement
global_placement -skip_io -density 0.5
detailed_placement
check_placement

# routing
set_routing_layers -signal M2-M7 -clock M4-M7
global_route
detailed_route -droute_end_iter 10 -verbose 0

write_db [file join $out refpin_block.odb]
write_def [file join $out refpin_block.def]
write_verilog [file join $out refpin_block.v]
