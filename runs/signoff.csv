name,figure,value
csi2_pec,bench_rx_cphy_line_cycles,960
csi2_pec,bench_rx_dphy_line_cycles,720
csi2_pec,bench_tx_cphy_line_cycles,960
csi2_pec,bench_tx_dphy_line_cycles,720
csi2_pec,cell_area_um2,569878
csi2_pec,core_area_um2,2.60085e+06
csi2_pec,die_area_um2,2.67288e+06
csi2_pec,excepted_endpoints,4300
csi2_pec,exceptions,16
csi2_pec,hold_slack_ns,0.08228
csi2_pec,max_delays_ns,8.333
csi2_pec,period_ns,8.333
csi2_pec,power_mw,65.1014
csi2_pec,setup_slack_ns,0.55369
csi2_pec,synth_cells,18498
csi2_pec,timed_endpoints,28464
csi2_pec,wire_length_um,2.11967e+06
