# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers, which costs hold buffers at every SRAM input. post_cts.tcl hangs each SRAM
# on the register tree instead.
set ::scratchpad_sram_clocks {}
foreach instance [[ord::get_db_block] getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    set pin [$instance findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    lappend ::scratchpad_sram_clocks [$instance getName] [$net getName]
    $pin disconnect
}
puts "Disconnected the clock pins of [expr {[llength $::scratchpad_sram_clocks] / 2}] SRAMs"

# host_clk port buffer off the tree
# The tree builder skips a clock net that already feeds a buffer, and the port buffer of
# host_clk sits on the clock mux's output, so clk_div2 would get no tree at all. The buffer
# is taken off here, and post_cts.tcl hangs it on a leaf of the built tree.
set block [ord::get_db_block]
set port_net [[$block findBTerm host_clk] getNet]
set driver [[$port_net getFirstOutput] getInst]
if {![string match BUF* [[$driver getMaster] getName]]} {
    error "host_clk is driven by [$driver getName] ([[$driver getMaster] getName]), where a port buffer was expected"
}
set input [$driver findITerm A]
set ::scratchpad_port_buffer [list [$driver getName] [[$input getNet] getName]]
$input disconnect
puts "Disconnected the host_clk port buffer [$driver getName] from [lindex $::scratchpad_port_buffer 1]"
