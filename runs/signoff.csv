name,figure,value
ccp,bench_block_cycles,3264
ccp,bench_stat_macs,6
ccp,cell_area_um2,14984.9
ccp,core_area_um2,38848.4
ccp,die_area_um2,39920
ccp,excepted_endpoints,0
ccp,exceptions,2
ccp,hold_slack_ns,0.000617
ccp,period_ns,0.943
ccp,power_mw,132.282
ccp,scaled_block_cycles,2176
ccp,setup_slack_ns,0.00453
ccp,synth_cells,93910
ccp,timed_endpoints,68906
ccp,wire_length_um,846317
ccp_eco,bench_block_cycles,3264
ccp_eco,bench_stat_macs,6
ccp_eco,cell_area_um2,14991.9
ccp_eco,core_area_um2,38848.4
ccp_eco,die_area_um2,39920
ccp_eco,excepted_endpoints,0
ccp_eco,exceptions,2
ccp_eco,hold_slack_ns,0.001137
ccp_eco,period_ns,0.943
ccp_eco,power_mw,132.291
ccp_eco,scaled_block_cycles,2176
ccp_eco,setup_slack_ns,0.004529
ccp_eco,synth_cells,94758
ccp_eco,timed_endpoints,68914
ccp_eco,wire_length_um,847560
ccp_fast,bench_block_cycles,3264
ccp_fast,bench_stat_macs,6
ccp_fast,cell_area_um2,15109.8
ccp_fast,core_area_um2,38848.4
ccp_fast,die_area_um2,39920
ccp_fast,excepted_endpoints,0
ccp_fast,exceptions,2
ccp_fast,hold_slack_ns,0.001092
ccp_fast,period_ns,0.892
ccp_fast,power_mw,137.275
ccp_fast,scaled_block_cycles,2176
ccp_fast,setup_slack_ns,0.010027
ccp_fast,synth_cells,94758
ccp_fast,timed_endpoints,68914
ccp_fast,wire_length_um,822890
