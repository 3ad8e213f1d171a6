name,figure,value
csi2_pec,bench_rx_cphy_line_cycles,960
csi2_pec,bench_rx_dphy_line_cycles,720
csi2_pec,bench_tx_cphy_line_cycles,960
csi2_pec,bench_tx_dphy_line_cycles,720
csi2_pec,cell_area_um2,575820
csi2_pec,core_area_um2,2.32328e+06
csi2_pec,die_area_um2,2.39118e+06
csi2_pec,excepted_endpoints,4354
csi2_pec,exceptions,16
csi2_pec,hold_slack_ns,0.093979
csi2_pec,max_delays_ns,8.333
csi2_pec,period_ns,8.333
csi2_pec,power_mw,64.9382
csi2_pec,setup_slack_ns,0.563171
csi2_pec,synth_cells,18580
csi2_pec,timed_endpoints,28593
csi2_pec,wire_length_um,2.2043e+06
