# Electrical repair after power recovery
# Power recovery downsizes the drivers of wide nets, such as the reset fan-outs, past the
# slew limit (330 pins at the slow corner on the reduced block), and no later stage repairs
# design rules. repair_design runs once more, with the guides of the moved cells' nets
# routed again.
# The global-route estimate understates slew on long nets: sign-off found data pins up to
# 326 ps against the 320 ps limit, so the slew is repaired with a 10% margin.
global_route -start_incremental
repair_design -slew_margin 10 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
