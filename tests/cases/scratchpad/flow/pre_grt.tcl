# Power report with several scenes
# ORFS prints report_power ahead of power recovery without -scene, which OpenSTA refuses once
# there are several scenes. The report is given the command scene (func at the slow corner).
if {[info commands ::scratchpad_report_power] eq ""} {
    rename ::report_power ::scratchpad_report_power
    proc ::report_power {args} {
        if {"-scene" ni $args} { lappend args -scene [sta::cmd_scene] }
        uplevel 1 [list ::scratchpad_report_power {*}$args]
    }
}
