# SRAM columns with their pin edges facing the logic
# Every fakeram pin is on the left edge on M4, so the SRAMs stand upright (a turned one would
# need vertical access to a horizontal layer). The banks stand in two columns of four at the
# left and right core edges, with the crossbar between them. The left column is mirrored so
# that its pins face right.
set block [ord::get_db_block]
set core [$block getCoreArea]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set core_left [expr {[$core xMin] * $to_um}]
set core_right [expr {[$core xMax] * $to_um}]
set core_bottom [expr {[$core yMin] * $to_um}]
set core_top [expr {[$core yMax] * $to_um}]

set srams [lsort -dictionary [lmap instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    $instance getName
}]]
if {[llength $srams] != 8} { error "macro_place: [llength $srams] SRAMs, where the floorplan has places for 8" }
set master [[$block findInst [lindex $srams 0]] getMaster]
set width [expr {[$master getWidth] * $to_um}]
set height [expr {[$master getHeight] * $to_um}]

# Spread over the core's height, at a pitch that is a multiple of 2.16 um, so that every pin
# stays on an M4 track (0.048 um) and every SRAM on a row boundary (0.27 um). The gaps
# spread the 138 pins of each bank and leave rows beside the pin edges for the logic.
set pitch [expr {floor(($core_top - $core_bottom - $height) / 3 / 2.16 + 1e-6) * 2.16}]
if {$pitch < $height} { error "macro_place: four SRAMs of $height um do not fit a core [expr {$core_top - $core_bottom}] um high" }
set bottom [expr {$core_bottom + floor(($core_top - $core_bottom - 3 * $pitch - $height) / 2 / 2.16 + 1e-6) * 2.16}]

proc snap {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
set columns [list [list $core_left MY] [list [snap [expr {$core_right - $width}] 0.432] R0]]

set index 0
foreach name $srams {
    lassign [lindex $columns [expr {$index / 4}]] x orientation
    set y [expr {$bottom + ($index % 4) * $pitch}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts [format "%-60s %8.3f %8.3f %s" $name $x $y $orientation]
    incr index
}
