# Every signal and clock net of a routed block destroyed and routed again, with no cell change.
# Run as: ODB=... OUT=DIRECTORY openroad -threads N -exit noise_reroute.tcl
# Writes OUT/final.odb and OUT/final.def before any extraction, which would drop the
# router's patches.

foreach name {ODB OUT} {
    if {![info exists ::env($name)]} { error "noise_reroute: $name is not set" }
}
file mkdir $::env(OUT)
read_db $::env(ODB)
set block [ord::get_db_block]

# Routing layers as the platform's fastroute.tcl sets them
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7

# Destroy and route again
set cells_before [llength [$block getInsts]]
global_route -start_incremental
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr destroyed
}
puts "noise_reroute: destroyed the wires of $destroyed nets"
global_route -end_incremental -congestion_report_file $::env(OUT)/congestion.rpt

# A detailed route on a routed block can stop with DRT-1231 (a pin without an access point).
# It is run once more, since all wires are new anyway. A second stop fails the run.
set arguments [list -output_drc $::env(OUT)/route_drc.rpt -output_maze $::env(OUT)/maze.log -verbose 1]
if {[catch { detailed_route {*}$arguments } message]} {
    puts "noise_reroute: detailed_route stopped ($message), running it once more"
    detailed_route {*}$arguments
}

if {[llength [$block getInsts]] != $cells_before} {
    error "noise_reroute: the instance count changed from $cells_before to [llength [$block getInsts]]"
}
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
