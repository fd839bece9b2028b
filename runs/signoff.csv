name,figure,value
router-result,cell_area_um2,5426.62
router-result,core_area_um2,15100.8
router-result,die_area_um2,16190.9
router-result,excepted_endpoints,1066
router-result,exceptions,10
router-result,hold_slack_ns,0.000714
router-result,max_delays_ns,1.3
router-result,period_ns,1.3
router-result,power_mw,40.419
router-result,setup_slack_ns,0.101428
router-result,synth_cells,36211
router-result,timed_endpoints,16174
router-result,wire_length_um,224873
router-start,cell_area_um2,5430.79
router-start,core_area_um2,15100.8
router-start,die_area_um2,16190.9
router-start,excepted_endpoints,1066
router-start,exceptions,10
router-start,hold_slack_ns,0.000687
router-start,max_delays_ns,1.3
router-start,period_ns,1.3
router-start,power_mw,40.5022
router-start,setup_slack_ns,0.100728
router-start,synth_cells,36211
router-start,timed_endpoints,16174
router-start,wire_length_um,224898
