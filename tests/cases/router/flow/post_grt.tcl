# Electrical repair after power recovery
# Power recovery downsizes the drivers of wide nets, such as the reset fan-outs, past the
# slew limit (330 pins at the slow corner on the reduced block), and no later stage repairs
# design rules. repair_design runs once more, with the guides of the moved cells' nets
# routed again.
# The global-route estimate understates slew on long nets: sign-off found data pins up to
# 326 ps against the 320 ps limit, so the slew is repaired with a 10% margin.
global_route -start_incremental
repair_design -slew_margin 10 -verbose
# Power recovery leaves about half of the setup margin (on the first full-size start, 141 ps
# before it and 71 ps after it), and detailed routing then moved the worst slack by -15 ps,
# where the reduced block gained 15 to 25 ps. A configuration that sets
# ROUTER_POST_RECOVERY_SETUP_MARGIN has setup repaired back to that margin after recovery,
# and hold repaired again to its own margin, so that the start lands inside its slack window
# whichever way detailed routing moves it (runs/router-start.md).
if {[info exists ::env(ROUTER_POST_RECOVERY_SETUP_MARGIN)] && $::env(ROUTER_POST_RECOVERY_SETUP_MARGIN) ne ""} {
    report_wns
    repair_timing -setup -setup_margin $::env(ROUTER_POST_RECOVERY_SETUP_MARGIN) -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    report_wns
    report_tns
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
