name,figure,value
nanay_srch,bench_dwell_cycles,520
nanay_srch,bench_sustained_end_ns,159662
nanay_srch,bench_sustained_start_ns,64351
nanay_srch,cell_area_um2,710045
nanay_srch,core_area_um2,9.96681e+06
nanay_srch,die_area_um2,1.00484e+07
nanay_srch,excepted_endpoints,6340
nanay_srch,exceptions,14
nanay_srch,hold_slack_ns,0.073005
nanay_srch,max_delays_ns,98.477
nanay_srch,period_ns,8.477
nanay_srch,power_mw,268.037
nanay_srch,setup_slack_ns,0.789014
nanay_srch,synth_cells,36189
nanay_srch,timed_endpoints,42267
nanay_srch,wire_length_um,3.06646e+06
srch_slice,bench_dwell_cycles,520
srch_slice,bench_sustained_end_ns,159662
srch_slice,bench_sustained_start_ns,64351
srch_slice,cell_area_um2,1.00837e+06
srch_slice,core_area_um2,1.90475e+06
srch_slice,die_area_um2,1.92849e+06
srch_slice,excepted_endpoints,464
srch_slice,exceptions,4
srch_slice,hold_slack_ns,0.075681
srch_slice,max_delays_ns,48.477
srch_slice,period_ns,8.477
srch_slice,power_mw,52.501
srch_slice,setup_slack_ns,0.262792
srch_slice,synth_cells,43793
srch_slice,timed_endpoints,55142
srch_slice,wire_length_um,3.24046e+06
