# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers, which costs hold buffers at every SRAM input. post_cts.tcl hangs each SRAM
# on the register tree instead.
set ::router_sram_clocks {}
foreach instance [[ord::get_db_block] getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    set pin [$instance findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    lappend ::router_sram_clocks [$instance getName] [$net getName]
    $pin disconnect
}
puts "Disconnected the clock pins of [expr {[llength $::router_sram_clocks] / 2}] SRAMs"
