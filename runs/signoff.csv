name,figure,value
tulcan_slc,bench_rx_bytes_per_cycle,1
tulcan_slc,bench_tx_bytes_per_cycle,1
tulcan_slc,cell_area_um2,1.17495e+06
tulcan_slc,core_area_um2,6.63967e+06
tulcan_slc,die_area_um2,6.7549e+06
tulcan_slc,excepted_endpoints,1024
tulcan_slc,exceptions,42
tulcan_slc,hold_slack_ns,0.105934
tulcan_slc,max_delays_ns,55.16
tulcan_slc,period_ns,12.207
tulcan_slc,power_mw,153.945
tulcan_slc,setup_slack_ns,0.28994
tulcan_slc,synth_cells,73947
tulcan_slc,timed_endpoints,226047
tulcan_slc,wire_length_um,6.94226e+06
