# Standard-cell leakage at the typical corner, instance by instance, with the SRAMs left out.
# Run as: ODB=... OUT=... openroad -exit leakage.tcl
# OUT gets one row per cell (instance, master, flavour, area_um2, leakage_pw) and
# OUT.summary the totals by threshold flavour.

foreach name {ODB OUT} {
    if {![info exists ::env($name)]} { error "leakage: $name is not set" }
}
if {![file readable $::env(ODB)]} { error "leakage: $::env(ODB) cannot be read" }

# Typical libraries of every flavour
set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach flavour {LVT RVT SLVT} {
    foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty $folder/asap7sc7p5t_${part}_${flavour}_TT_nldm_$date
    }
}
read_liberty $folder/fakeram7_256x32.lib
read_db $::env(ODB)

# Leakage needs no activity, so no SDC is read
set to_um2 [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron] ** 2}]
set scene [lindex [sta::scenes] 0]
array set cells {LVT 0 RVT 0 SLVT 0}
array set leakage_of {LVT 0.0 RVT 0.0 SLVT 0.0}
array set area_of {LVT 0.0 RVT 0.0 SLVT 0.0}
set rows [open $::env(OUT).tmp w]
puts $rows "instance\tmaster\tflavour\tarea_um2\tleakage_pw"
foreach instance [sta::network_leaf_instances] {
    set master [[sta::sta_to_db_inst $instance] getMaster]
    if {[$master isBlock] || [[$instance cell] liberty_cell] eq "NULL"} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
        error "leakage: [$master getName] has no threshold flavour in its name"
    }
    set flavour [dict get {L LVT R RVT SL SLVT} $tag]
    set leakage [expr {[lindex [sta::instance_power $instance $scene] 2] * 1e12}]
    set area [expr {[$master getWidth] * [$master getHeight] * $to_um2}]
    puts $rows [format "%s\t%s\t%s\t%.5f\t%.3f" [get_full_name $instance] [$master getName] $flavour $area $leakage]
    incr cells($flavour)
    set leakage_of($flavour) [expr {$leakage_of($flavour) + $leakage}]
    set area_of($flavour) [expr {$area_of($flavour) + $area}]
}
close $rows
file rename -force $::env(OUT).tmp $::env(OUT)

# Totals by flavour
set count [expr {$cells(LVT) + $cells(RVT) + $cells(SLVT)}]
set leakage [expr {$leakage_of(LVT) + $leakage_of(RVT) + $leakage_of(SLVT)}]
set area [expr {$area_of(LVT) + $area_of(RVT) + $area_of(SLVT)}]
if {!$count} { error "leakage: no standard cell with Liberty in $::env(ODB)" }
set summary [open $::env(OUT).summary w]
puts $summary [format "cells\t%d\nleakage_nw\t%.3f\narea_um2\t%.3f" $count [expr {$leakage / 1e3}] $area]
puts $summary "flavour\tcells\tcell_share_pct\tleakage_nw\tleakage_share_pct"
foreach flavour {LVT RVT SLVT} {
    puts $summary [format "%s\t%d\t%.1f\t%.3f\t%.1f" $flavour $cells($flavour) [expr {100.0 * $cells($flavour) / $count}] \
        [expr {$leakage_of($flavour) / 1e3}] [expr {100.0 * $leakage_of($flavour) / $leakage}]]
}
close $summary
puts [exec cat $::env(OUT).summary]
