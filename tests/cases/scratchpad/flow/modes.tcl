# Timing views of every flow stage: func and test, each at the slow and the fast corner.
# load_design sources this file in place of setRC.tcl, after it has read the stage's SDC.
# libraries.tcl has read the fast-corner libraries by then.

# Scenes must exist before the first set_layer_rc, which sizes its tables by the scene count.
# Reading the stage's SDC again with -mode turns the default mode into func. Both modes are
# read before any scene is defined, since later reads go to the command scene's mode. The
# test mode stays empty until the clock tree exists, so that the tree is built for func.
read_sdc -mode func $::env(RESULTS_DIR)/$sdc_file
set test_sdc $::env(RESULTS_DIR)/4_cts_test.sdc
if {[string index [file tail $design_file] 0] < 4 || ![file exists $test_sdc]} {
    set test_sdc /dev/null
}
read_sdc -mode test $test_sdc
define_scene func_slow -mode func -liberty $::env(SCRATCHPAD_SLOW_LIBS)
define_scene func_fast -mode func -liberty $::env(SCRATCHPAD_FAST_LIBS)
define_scene test_slow -mode test -liberty $::env(SCRATCHPAD_SLOW_LIBS)
define_scene test_fast -mode test -liberty $::env(SCRATCHPAD_FAST_LIBS)

# write_sdc and the flow's reports follow the command scene, so that is func
sta::set_cmd_scene [sta::find_scene func_slow]

# Wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform estimates clock wires at 51 ohm/um, where M5, which the tree is routed on, has 19
set_wire_rc -clock -layer M5
