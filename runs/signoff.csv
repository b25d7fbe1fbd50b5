name,figure,value
milbank_rx,bench_block_cycles,15
milbank_rx,cell_area_um2,633120
milbank_rx,core_area_um2,4.98102e+06
milbank_rx,die_area_um2,5.07866e+06
milbank_rx,excepted_endpoints,2102
milbank_rx,exceptions,42
milbank_rx,hold_slack_ns,0.153378
milbank_rx,max_delays_ns,30
milbank_rx,period_ns,12.698
milbank_rx,power_mw,107.811
milbank_rx,setup_slack_ns,0.968604
milbank_rx,synth_cells,50514
milbank_rx,timed_endpoints,46009
milbank_rx,wire_length_um,3.54595e+06
milbank_rx-1.2,bench_block_cycles,15
milbank_rx-1.2,bench_loss_detect_cycles,35
milbank_rx-1.2,bench_loss_lock_cycles,219
milbank_rx-1.2,cell_area_um2,648322
milbank_rx-1.2,core_area_um2,4.98102e+06
milbank_rx-1.2,die_area_um2,5.07866e+06
milbank_rx-1.2,excepted_endpoints,2134
milbank_rx-1.2,exceptions,42
milbank_rx-1.2,hold_slack_ns,0.173693
milbank_rx-1.2,max_delays_ns,30
milbank_rx-1.2,period_ns,12.698
milbank_rx-1.2,power_mw,108.119
milbank_rx-1.2,setup_slack_ns,0.956227
milbank_rx-1.2,synth_cells,50818
milbank_rx-1.2,timed_endpoints,46256
milbank_rx-1.2,wire_length_um,3.68125e+06
milbank_rx-2.0,bench_block_cycles,15
milbank_rx-2.0,bench_loss_detect_cycles,36
milbank_rx-2.0,bench_loss_lock_cycles,221
milbank_rx-2.0,cell_area_um2,642130
milbank_rx-2.0,core_area_um2,4.98102e+06
milbank_rx-2.0,die_area_um2,5.07866e+06
milbank_rx-2.0,excepted_endpoints,2118
milbank_rx-2.0,exceptions,43
milbank_rx-2.0,hold_slack_ns,0.15987
milbank_rx-2.0,max_delays_ns,30
milbank_rx-2.0,period_ns,12.698
milbank_rx-2.0,power_mw,107.091
milbank_rx-2.0,setup_slack_ns,0.647056
milbank_rx-2.0,synth_cells,51074
milbank_rx-2.0,timed_endpoints,46253
milbank_rx-2.0,wire_length_um,3.58031e+06
milbank_rx-2.1,bench_block_cycles,15
milbank_rx-2.1,bench_loss_detect_cycles,36
milbank_rx-2.1,bench_loss_lock_cycles,221
milbank_rx-2.1,cell_area_um2,645037
milbank_rx-2.1,core_area_um2,4.98102e+06
milbank_rx-2.1,die_area_um2,5.07866e+06
milbank_rx-2.1,excepted_endpoints,2130
milbank_rx-2.1,exceptions,41
milbank_rx-2.1,hold_slack_ns,0.171218
milbank_rx-2.1,max_delays_ns,30
milbank_rx-2.1,period_ns,12.698
milbank_rx-2.1,power_mw,108.36
milbank_rx-2.1,setup_slack_ns,1.59164
milbank_rx-2.1,synth_cells,51220
milbank_rx-2.1,timed_endpoints,47450
milbank_rx-2.1,wire_length_um,3.67989e+06
milbank_rx-eco,bench_block_cycles,15
milbank_rx-eco,bench_loss_detect_cycles,35
milbank_rx-eco,bench_loss_lock_cycles,219
milbank_rx-eco,cell_area_um2,648322
milbank_rx-eco,core_area_um2,4.98102e+06
milbank_rx-eco,die_area_um2,5.07866e+06
milbank_rx-eco,excepted_endpoints,2134
milbank_rx-eco,exceptions,42
milbank_rx-eco,hold_slack_ns,0.173693
milbank_rx-eco,max_delays_ns,30
milbank_rx-eco,period_ns,12.698
milbank_rx-eco,power_mw,108.119
milbank_rx-eco,setup_slack_ns,0.956227
milbank_rx-eco,synth_cells,50763
milbank_rx-eco,timed_endpoints,46256
milbank_rx-eco,wire_length_um,3.6811e+06
