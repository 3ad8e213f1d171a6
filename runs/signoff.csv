name,figure,value
csi2_pec,bench_rx_cphy_line_cycles,960
csi2_pec,bench_rx_dphy_line_cycles,720
csi2_pec,bench_tx_cphy_line_cycles,960
csi2_pec,bench_tx_dphy_line_cycles,720
csi2_pec,cell_area_um2,575629
csi2_pec,core_area_um2,2.60085e+06
csi2_pec,die_area_um2,2.67288e+06
csi2_pec,excepted_endpoints,4356
csi2_pec,exceptions,16
csi2_pec,hold_slack_ns,0.06026
csi2_pec,max_delays_ns,8.333
csi2_pec,period_ns,8.333
csi2_pec,power_mw,64.5958
csi2_pec,setup_slack_ns,0.594635
csi2_pec,synth_cells,18634
csi2_pec,timed_endpoints,28622
csi2_pec,wire_length_um,2.20909e+06
