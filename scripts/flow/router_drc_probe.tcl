# The router's checker on one box of a routed database, optionally with another GCell grid
# Usage: ODB=X.odb BOX="x1 y1 x2 y2" OUT=X.rpt [STEP=dbu [ORIGIN=dbu]] openroad -no_init -exit router_drc_probe.tcl
#
# drt::check_drc judges the layout in tiles of 7 by 7 GCells. A marker that moves with the grid
# (STEP, ORIGIN) belongs to the tiling, not to the layout.
read_db $::env(ODB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set die [$block getDieArea]

# Another grid, from the die's corner plus ORIGIN
if {[info exists ::env(STEP)]} {
    set origin [expr {[info exists ::env(ORIGIN)] ? $::env(ORIGIN) : 0}]
    $grid resetGrid
    $grid addGridPatternX [expr {[$die xMin] + $origin}] [expr {([$die dx] - $origin) / $::env(STEP)}] $::env(STEP)
    $grid addGridPatternY [expr {[$die yMin] + $origin}] [expr {([$die dy] - $origin) / $::env(STEP)}] $::env(STEP)
}

drt::check_drc -box $::env(BOX) -output_file $::env(OUT) -marker_name probe
puts "MARKERS [[$block findMarkerCategory probe] getMarkerCount]"
