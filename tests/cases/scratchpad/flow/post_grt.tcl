# Electrical repair after power recovery
# Power recovery downsizes the drivers of wide nets, such as the reset fan-outs, past the
# slew limit, and no later stage repairs design rules. repair_design runs once more, with
# the guides of the moved cells' nets routed again. The global-route estimate understates
# slew on long nets, so the slew is repaired with a 10% margin.
global_route -start_incremental
repair_design -slew_margin 10 -verbose

# Setup repaired back after power recovery
# Power recovery leaves about half of the setup margin, so setup is repaired back to
# SCRATCHPAD_POST_RECOVERY_SETUP_MARGIN and hold to its own margin, which puts the start
# inside its slack window whichever way detailed routing moves it.
report_wns
repair_timing -setup -setup_margin $::env(SCRATCHPAD_POST_RECOVERY_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_wns
report_tns

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
