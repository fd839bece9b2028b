# SRAM columns with their pin edges facing the logic
# Every fakeram pin is on the left edge on M4, so the SRAMs stand upright (a turned one would
# need vertical access to a horizontal layer). Columns stand at the left and right core edges
# and, with four columns, as a back-to-back pair in the middle. Left-half columns are
# mirrored so that their pins face right. Rows between stacked SRAMs fall inside the row
# halo, so no short row is left without a tap.
set block [ord::get_db_block]
set core [$block getCoreArea]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set core_left [expr {[$core xMin] * $to_um}]
set core_right [expr {[$core xMax] * $to_um}]
set core_bottom [expr {[$core yMin] * $to_um}]
set core_top [expr {[$core yMax] * $to_um}]

set srams [lsort [lmap instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    $instance getName
}]]
set master [[$block findInst [lindex $srams 0]] getMaster]
set width [expr {[$master getWidth] * $to_um}]
set height [expr {[$master getHeight] * $to_um}]

# Stacking pitch: a multiple of 2.16 um keeps every pin on an M4 track (0.048 um) and every
# SRAM on a row boundary (0.27 um).
set pitch [expr {ceil($height / 2.16) * 2.16}]
set per_column [expr {int(($core_top - $core_bottom - $height) / $pitch) + 1}]
set columns [expr {int(ceil([llength $srams] / double($per_column)))}]
if {$columns > 4 || $columns == 3} {
    error "[llength $srams] SRAMs need $columns columns of $per_column; the script places 1, 2 or 4"
}

proc snap {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
set middle [snap [expr {($core_left + $core_right) / 2}] 0.432]
set right_edge [snap [expr {$core_right - $width}] 0.432]
set places [dict create 1 [list [list $core_left MY]] \
                        2 [list [list $core_left MY] [list $right_edge R0]] \
                        4 [list [list $core_left MY] [list [expr {$middle - $width}] R0] \
                                [list $middle MY] [list $right_edge R0]]]

set index 0
foreach name $srams {
    lassign [lindex [dict get $places $columns] [expr {$index / $per_column}]] x orientation
    set y [expr {$core_bottom + ($index % $per_column) * $pitch}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts [format "%-60s %8.3f %8.3f %s" $name $x $y $orientation]
    incr index
}
