# case NAME {bar 1 to 4 verdicts} {text the output must hold} {edits to the passing inputs}
# In edits, \t and \n stand for a tab and a newline, and @ in options for the case's folder.
# Every case runs with -corners {slow SS fast FF} unless its options give another map.

case good {PASS PASS PASS PASS} {56.07% below the start} {}

# bar 1, standard-cell leakage

# The macros' leakage falls too, so counting them would pass this case.
case leakage_short {FAIL PASS PASS PASS} {5.35% below the start} {
    replace result/power/instances.tsv {DFFHQNx1_ASAP7_75t_R\t1.9e-06\t4.0e-07\t1.15e-10} {DFFHQNx1_ASAP7_75t_R\t1.9e-06\t4.0e-07\t1.11e-09}
    replace result/power/instances.tsv {INVx1_ASAP7_75t_L\t7.0e-08\t6.0e-08\t2.515e-10} {INVx1_ASAP7_75t_L\t7.0e-08\t6.0e-08\t2.552e-09}
    replace result/power/instances.tsv {BUFx2_ASAP7_75t_L\t1.2e-07\t1.9e-07\t4.0e-10} {BUFx2_ASAP7_75t_L\t1.2e-07\t1.9e-07\t9.0e-10}
    replace result/power/instances.tsv {u_sram_0\tfakeram7_256x32\t0.0\t0.0\t5.0e-06} {u_sram_0\tfakeram7_256x32\t0.0\t0.0\t1.0e-06}
}

case power_not_typical {FAIL PASS PASS PASS} {power corner FF is not its typical corner} {
    replace result/report.json {mode func, corner TT} {mode func, corner FF}
}

case power_table_missing {FAIL PASS PASS PASS} {instances.tsv is missing} {
    delete result/power/instances.tsv
}

case power_master_unknown {FAIL PASS PASS PASS} {INVx1_ASAP7_75t_L is not in the layout's masters} {
    replace result/placement/survey.tsv {master\tINVx1_ASAP7_75t_L\tCORE\t648\t1080\n} {}
}

# Exactly 15% passes.
case flow_leakage {PASS PASS PASS PASS} {15.00% below the start (at least 15%), macros 5000.0000 -> 5000.0000 nW left out, from the flow's leakage tables} {
    replace result/report.json {mode func, corner TT} {mode func, corner FF}
    options -start_leakage @start/leakage.tsv -result_leakage @result/leakage.tsv
}

case flow_leakage_pw {PASS PASS PASS PASS} {71.44% below the start (at least 15%), from the flow's leakage tables, which hold standard cells only} {
    replace result/report.json {mode func, corner TT} {mode func, corner FF}
    options -start_leakage @start/leakage_pw.tsv -result_leakage @result/leakage_pw.tsv
}

case flow_leakage_mixed {FAIL PASS PASS PASS} {differ in form} {
    replace result/report.json {mode func, corner TT} {mode func, corner FF}
    options -start_leakage @start/leakage.tsv -result_leakage @result/leakage_pw.tsv
}

case flow_leakage_short {FAIL PASS PASS PASS} {14.99% below the start} {
    replace result/report.json {mode func, corner TT} {mode func, corner FF}
    replace result/leakage.tsv {15.0000} {15.0100}
    options -start_leakage @start/leakage.tsv -result_leakage @result/leakage.tsv
}

case flow_leakage_unparsed {FAIL PASS PASS PASS} {unparsed line: u_sram_0} {
    replace result/report.json {mode func, corner TT} {mode func, corner FF}
    replace result/leakage.tsv {5000.0000\t1} {5000.0000\tyes}
    options -start_leakage @start/leakage.tsv -result_leakage @result/leakage.tsv
}

# bar 2, endpoints, WNS and TNS

case met_fails {PASS FAIL PASS PASS} {1 of them fail now: func/fast min u_core/r_0_/D 2.10 -> -0.10} {
    replace result/slacks.tsv {func/fast\tmin\tu_core/r_0_/D\t1.90} {func/fast\tmin\tu_core/r_0_/D\t-0.10}
}

case met_lost {PASS FAIL PASS PASS} {func/slow max u_core/r_1_/D 120.50 -> no row} {
    replace result/slacks.tsv {func/slow\tmax\tu_core/r_1_/D\t60.00\n} {}
}

# An endpoint that failed at the start must stay timed too, or TNS would improve by losing it.
case failing_lost {PASS FAIL PASS PASS} {1 endpoints are no longer timed: bringup/slow max u_net/r_2_/D -1.20 -> no row} {
    replace result/slacks.tsv {bringup/slow\tmax\tu_net/r_2_/D\t-1.40\n} {}
}

case wns_beyond_noise {PASS FAIL PASS PASS} {bringup/slow max WNS -3.50 -> -4.10 ps (noise 0.50)} {
    replace result/slacks.tsv {bringup/slow\tmax\tu_core/r_0_/D\t-3.90} {bringup/slow\tmax\tu_core/r_0_/D\t-4.10}
    replace result/report.json {"setup_slack_bringup_SS_ns": {"value": -0.0039}} {"setup_slack_bringup_SS_ns": {"value": -0.0041}}
}

case tns_beyond_noise {PASS FAIL PASS PASS} {bringup/slow max TNS -4.70 -> -7.70 ps (noise 2.00)} {
    replace result/slacks.tsv {bringup/slow\tmax\tu_net/r_2_/D\t-1.40} {bringup/slow\tmax\tu_net/r_2_/D\t-3.80}
}

# The tables name corners as the tool does, and sign-off by the kit's names.
case no_corner_map {PASS FAIL PASS PASS} {gives no setup_slack_func_slow_ns} {
    options -corners {}
}

case table_disagrees {PASS FAIL PASS PASS} {sign-off's 30.500 ps} {
    replace result/report.json {"hold_slack_func_SS_ns": {"value": 0.0299}} {"hold_slack_func_SS_ns": {"value": 0.0305}}
}

# Sign-off times the typical corner too, so a table without it fails.
case table_lacks_view {PASS FAIL PASS PASS} {no rows for sign-off's hold_slack_test_SS_ns} {
    replace result/report.json {"period_ns"} {"hold_slack_test_SS_ns": {"value": 0.02},\n    "period_ns"}
}

# The typical corner times leakage only, so its slack is printed and not judged
case typical_not_judged {PASS PASS PASS PASS} {note: hold at func_TT is -500.0 ps, not judged} {
    replace result/report.json {"period_ns"} {"hold_slack_func_TT_ns": {"value": -0.5},\n    "period_ns"}
}

case slack_unparsed {PASS FAIL PASS PASS} {no number in line: func/slow} {
    replace result/slacks.tsv {func/slow\tmax\tu_core/r_0_/D\t35.00} {func/slow\tmax\tu_core/r_0_/D\tINF}
}

case slacks_missing {PASS FAIL PASS PASS} {slacks.tsv is missing} {
    delete result/slacks.tsv
}

case noise_lacks_row {PASS FAIL PASS PASS} {the noise file has no row for bringup/fast min} {
    replace noise.tsv {bringup/fast\tmin\t0.30\t0.20\t0.40\n} {}
}

case noise_names_run_record {PASS PASS PASS PASS} {} {
    replace noise.tsv {# run: hand-written input of the bar comparison test, not a measurement} {# reroute noise of the router start (runs/router-noise.md), by scripts/flow/noise_shift.tcl}
}

case noise_names_no_run {PASS FAIL PASS PASS} {does not name the run} {
    replace noise.tsv {# run: } {# }
}

# bar 3, electrical limits and routing

case slew_up {PASS PASS FAIL PASS} {max-transition slew/func/FF 0 -> 1} {
    replace result/report.json {"name": "slew/func/FF", "status": "pass", "text": "0 pins over} {"name": "slew/func/FF", "status": "fail", "text": "1 pins over}
}

case capacitance_up {PASS PASS FAIL PASS} {max-capacitance capacitance/bringup/SS 0 -> 3} {
    replace result/report.json {"name": "capacitance/bringup/SS", "status": "pass", "text": "0 pins over} {"name": "capacitance/bringup/SS", "status": "fail", "text": "3 pins over}
}

case router_markers_up {PASS PASS FAIL PASS} {router markers 3 -> 4} {
    replace result/report.json {"router_violations": {"value": 3}} {"router_violations": {"value": 4}}
}

case shorts_up {PASS PASS FAIL PASS} {shorts 0 -> 1} {
    replace result/report.json {"text": "0 shorts"} {"text": "1 shorts"}
}

case opens_up {PASS PASS FAIL PASS} {opens 0 -> 2} {
    replace result/report.json {"text": "0 of 412 signal nets open"} {"text": "2 of 412 signal nets open"}
}

case electrical_missing {PASS PASS FAIL PASS} {the result run has no electrical check} {
    replace result/report.json {"electrical": } {"unread": }
}

case electrical_could_not_run {PASS PASS FAIL PASS} {sign-off could not run electrical in the result run} {
    replace result/report.json {"name": "capacitance/bringup/FF", "status": "pass"} {"name": "capacitance/bringup/FF", "status": "error"}
}

case count_unparsed {PASS PASS FAIL PASS} {gives no count} {
    replace result/report.json {"name": "capacitance/func/SS", "status": "pass", "text": "0 pins over} {"name": "capacitance/func/SS", "status": "pass", "text": "none over}
}

# bar 4, standard-cell area

case area_up {PASS PASS PASS FAIL} {1520.35 -> 1520.36 um2} {
    replace result/report.json {"cell_area_um2": {"value": 1498.12}} {"cell_area_um2": {"value": 1520.36}}
}

case area_equal {PASS PASS PASS PASS} {1520.35 -> 1520.35 um2} {
    replace result/report.json {"cell_area_um2": {"value": 1498.12}} {"cell_area_um2": {"value": 1520.35}}
}

case area_missing {PASS PASS PASS FAIL} {gives no cell_area_um2} {
    replace result/report.json {"cell_area_um2"} {"cell_area"}
}

# whole runs

case report_missing {FAIL FAIL FAIL FAIL} {report.json is missing} {
    delete result/report.json
}

case report_not_json {FAIL FAIL FAIL FAIL} {is not JSON} {
    replace result/report.json {"name": "bars-result",} {"name": bars-result,}
}
