# Platform Liberty settings, then the fast-corner libraries
# The fast libraries are read here, ahead of the database, because a cell read after it has
# no master: the tree builder then stops with CTS-0118 on a fast-library dummy load.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(SCRATCHPAD_FAST_LIBS) {
    if {$library ni $::env(LIB_FILES)} { read_liberty $library }
}
