name,figure,value
pbuf,bench_core_cycles_per_cell,2.72
pbuf,cell_area_um2,7758.35
pbuf,core_area_um2,36200
pbuf,die_area_um2,37896.4
pbuf,excepted_endpoints,712
pbuf,exceptions,29
pbuf,hold_slack_ns,0.005878
pbuf,max_delays_ns,0.7
pbuf,period_ns,0.941176
pbuf,power_mw,99.6181
pbuf,setup_slack_ns,0.043697
pbuf,synth_cells,35719
pbuf,timed_endpoints,54420
pbuf,wire_length_um,448226
pbuf_1200,bench_core_cycles_per_cell,3.07
pbuf_1200,cell_area_um2,7702.61
pbuf_1200,core_area_um2,36200
pbuf_1200,die_area_um2,37896.4
pbuf_1200,excepted_endpoints,718
pbuf_1200,exceptions,35
pbuf_1200,hold_slack_ns,0.000488
pbuf_1200,max_delays_ns,0.7
pbuf_1200,period_ns,0.833333
pbuf_1200,power_mw,109.866
pbuf_1200,setup_slack_ns,0.002913
pbuf_1200,synth_cells,35914
pbuf_1200,timed_endpoints,54542
pbuf_1200,wire_length_um,440170
pbuf_eco,bench_core_cycles_per_cell,2.72
pbuf_eco,cell_area_um2,7874.79
pbuf_eco,core_area_um2,36200
pbuf_eco,die_area_um2,37896.4
pbuf_eco,excepted_endpoints,720
pbuf_eco,exceptions,33
pbuf_eco,hold_slack_ns,0.001819
pbuf_eco,max_delays_ns,0.7
pbuf_eco,period_ns,0.941176
pbuf_eco,power_mw,99.6671
pbuf_eco,setup_slack_ns,0.043868
pbuf_eco,synth_cells,35415
pbuf_eco,timed_endpoints,54536
pbuf_eco,wire_length_um,450640
pbuf_eco_1_2,bench_core_cycles_per_cell,2.72
pbuf_eco_1_2,cell_area_um2,7874.79
pbuf_eco_1_2,core_area_um2,36200
pbuf_eco_1_2,die_area_um2,37896.4
pbuf_eco_1_2,excepted_endpoints,720
pbuf_eco_1_2,exceptions,33
pbuf_eco_1_2,hold_slack_ns,0.001819
pbuf_eco_1_2,max_delays_ns,0.7
pbuf_eco_1_2,period_ns,0.941176
pbuf_eco_1_2,power_mw,99.6672
pbuf_eco_1_2,setup_slack_ns,0.043868
pbuf_eco_1_2,synth_cells,35501
pbuf_eco_1_2,timed_endpoints,54536
pbuf_eco_1_2,wire_length_um,450696
