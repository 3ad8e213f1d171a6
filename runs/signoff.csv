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
csi2_pec_140,bench_rx_cphy_line_cycles,960
csi2_pec_140,bench_rx_dphy_line_cycles,720
csi2_pec_140,bench_tx_cphy_line_cycles,960
csi2_pec_140,bench_tx_dphy_line_cycles,720
csi2_pec_140,cell_area_um2,605376
csi2_pec_140,core_area_um2,2.32328e+06
csi2_pec_140,die_area_um2,2.39118e+06
csi2_pec_140,excepted_endpoints,4392
csi2_pec_140,exceptions,22
csi2_pec_140,hold_slack_ns,0.064906
csi2_pec_140,max_delays_ns,7.143
csi2_pec_140,period_ns,7.143
csi2_pec_140,power_mw,72.3586
csi2_pec_140,setup_slack_ns,0.320361
csi2_pec_140,synth_cells,18662
csi2_pec_140,timed_endpoints,28749
csi2_pec_140,wire_length_um,2.24429e+06
csi2_pec_compact,bench_rx_cphy_line_cycles,960
csi2_pec_compact,bench_rx_dphy_line_cycles,720
csi2_pec_compact,bench_tx_cphy_line_cycles,960
csi2_pec_compact,bench_tx_dphy_line_cycles,720
csi2_pec_compact,cell_area_um2,611556
csi2_pec_compact,core_area_um2,2.1736e+06
csi2_pec_compact,die_area_um2,2.23969e+06
csi2_pec_compact,excepted_endpoints,4392
csi2_pec_compact,exceptions,22
csi2_pec_compact,hold_slack_ns,0.062306
csi2_pec_compact,max_delays_ns,7.143
csi2_pec_compact,period_ns,7.143
csi2_pec_compact,power_mw,73.1248
csi2_pec_compact,setup_slack_ns,0.316982
csi2_pec_compact,synth_cells,18662
csi2_pec_compact,timed_endpoints,28749
csi2_pec_compact,wire_length_um,2.19704e+06
csi2_pec_decision,bench_rx_cphy_line_cycles,960
csi2_pec_decision,bench_rx_dphy_line_cycles,720
csi2_pec_decision,bench_tx_cphy_line_cycles,960
csi2_pec_decision,bench_tx_dphy_line_cycles,720
csi2_pec_decision,cell_area_um2,630656
csi2_pec_decision,core_area_um2,2.1736e+06
csi2_pec_decision,die_area_um2,2.23969e+06
csi2_pec_decision,excepted_endpoints,4494
csi2_pec_decision,exceptions,22
csi2_pec_decision,hold_slack_ns,0.059005
csi2_pec_decision,max_delays_ns,7.143
csi2_pec_decision,period_ns,7.143
csi2_pec_decision,power_mw,74.097
csi2_pec_decision,setup_slack_ns,0.284737
csi2_pec_decision,synth_cells,19197
csi2_pec_decision,timed_endpoints,29932
csi2_pec_decision,wire_length_um,2.28468e+06
csi2_pec_eco,bench_rx_cphy_line_cycles,960
csi2_pec_eco,bench_rx_dphy_line_cycles,720
csi2_pec_eco,bench_tx_cphy_line_cycles,960
csi2_pec_eco,bench_tx_dphy_line_cycles,720
csi2_pec_eco,cell_area_um2,577640
csi2_pec_eco,core_area_um2,2.32328e+06
csi2_pec_eco,die_area_um2,2.39118e+06
csi2_pec_eco,excepted_endpoints,4388
csi2_pec_eco,exceptions,16
csi2_pec_eco,hold_slack_ns,0.085035
csi2_pec_eco,max_delays_ns,8.333
csi2_pec_eco,period_ns,8.333
csi2_pec_eco,power_mw,65.0341
csi2_pec_eco,setup_slack_ns,0.563171
csi2_pec_eco,synth_cells,18621
csi2_pec_eco,timed_endpoints,28689
csi2_pec_eco,wire_length_um,2.21574e+06
csi2_pec_lp,bench_rx_cphy_line_cycles,960
csi2_pec_lp,bench_rx_dphy_line_cycles,720
csi2_pec_lp,bench_tx_cphy_line_cycles,960
csi2_pec_lp,bench_tx_dphy_line_cycles,720
csi2_pec_lp,cell_area_um2,611915
csi2_pec_lp,core_area_um2,2.32328e+06
csi2_pec_lp,die_area_um2,2.39118e+06
csi2_pec_lp,excepted_endpoints,4386
csi2_pec_lp,exceptions,16
csi2_pec_lp,hold_slack_ns,0.076639
csi2_pec_lp,max_delays_ns,8.333
csi2_pec_lp,period_ns,8.333
csi2_pec_lp,power_mw,61.7327
csi2_pec_lp,setup_slack_ns,0.540517
csi2_pec_lp,synth_cells,18685
csi2_pec_lp,timed_endpoints,28748
csi2_pec_lp,wire_length_um,2.27672e+06
csi2_pec_lpb,bench_rx_cphy_line_cycles,960
csi2_pec_lpb,bench_rx_dphy_line_cycles,720
csi2_pec_lpb,bench_tx_cphy_line_cycles,960
csi2_pec_lpb,bench_tx_dphy_line_cycles,720
csi2_pec_lpb,cell_area_um2,601475
csi2_pec_lpb,core_area_um2,2.32328e+06
csi2_pec_lpb,die_area_um2,2.39118e+06
csi2_pec_lpb,excepted_endpoints,4386
csi2_pec_lpb,exceptions,16
csi2_pec_lpb,hold_slack_ns,0.062498
csi2_pec_lpb,max_delays_ns,8.333
csi2_pec_lpb,period_ns,8.333
csi2_pec_lpb,power_mw,62.35
csi2_pec_lpb,setup_slack_ns,0.954168
csi2_pec_lpb,synth_cells,18685
csi2_pec_lpb,timed_endpoints,28748
csi2_pec_lpb,wire_length_um,2.25689e+06
csi2_pec_metal,bench_rx_cphy_line_cycles,960
csi2_pec_metal,bench_rx_dphy_line_cycles,720
csi2_pec_metal,bench_tx_cphy_line_cycles,960
csi2_pec_metal,bench_tx_dphy_line_cycles,720
csi2_pec_metal,cell_area_um2,600047
csi2_pec_metal,core_area_um2,2.32328e+06
csi2_pec_metal,die_area_um2,2.39118e+06
csi2_pec_metal,excepted_endpoints,4388
csi2_pec_metal,exceptions,16
csi2_pec_metal,hold_slack_ns,0.084155
csi2_pec_metal,max_delays_ns,8.333
csi2_pec_metal,period_ns,8.333
csi2_pec_metal,power_mw,65.496
csi2_pec_metal,setup_slack_ns,0.563171
csi2_pec_metal,synth_cells,18667
csi2_pec_metal,timed_endpoints,28701
csi2_pec_metal,wire_length_um,2.23873e+06
csi2_pec_receive,bench_rx_cphy_line_cycles,960
csi2_pec_receive,bench_rx_dphy_line_cycles,720
csi2_pec_receive,bench_tx_cphy_line_cycles,960
csi2_pec_receive,bench_tx_dphy_line_cycles,720
csi2_pec_receive,cell_area_um2,629911
csi2_pec_receive,core_area_um2,2.1736e+06
csi2_pec_receive,die_area_um2,2.23969e+06
csi2_pec_receive,excepted_endpoints,4584
csi2_pec_receive,exceptions,22
csi2_pec_receive,hold_slack_ns,0.064871
csi2_pec_receive,max_delays_ns,7.143
csi2_pec_receive,period_ns,7.143
csi2_pec_receive,power_mw,73.6739
csi2_pec_receive,setup_slack_ns,0.292387
csi2_pec_receive,synth_cells,19848
csi2_pec_receive,timed_endpoints,30197
csi2_pec_receive,wire_length_um,2.26191e+06
csi2_pec_repair,bench_rx_cphy_line_cycles,960
csi2_pec_repair,bench_rx_dphy_line_cycles,720
csi2_pec_repair,bench_tx_cphy_line_cycles,960
csi2_pec_repair,bench_tx_dphy_line_cycles,720
csi2_pec_repair,cell_area_um2,626759
csi2_pec_repair,core_area_um2,2.1736e+06
csi2_pec_repair,die_area_um2,2.23969e+06
csi2_pec_repair,excepted_endpoints,4458
csi2_pec_repair,exceptions,22
csi2_pec_repair,hold_slack_ns,0.061789
csi2_pec_repair,max_delays_ns,7.143
csi2_pec_repair,period_ns,7.143
csi2_pec_repair,power_mw,74.093
csi2_pec_repair,setup_slack_ns,0.243986
csi2_pec_repair,synth_cells,18795
csi2_pec_repair,timed_endpoints,29824
csi2_pec_repair,wire_length_um,2.27512e+06
csi2_pec_spare,bench_rx_cphy_line_cycles,960
csi2_pec_spare,bench_rx_dphy_line_cycles,720
csi2_pec_spare,bench_tx_cphy_line_cycles,960
csi2_pec_spare,bench_tx_dphy_line_cycles,720
csi2_pec_spare,cell_area_um2,600047
csi2_pec_spare,core_area_um2,2.32328e+06
csi2_pec_spare,die_area_um2,2.39118e+06
csi2_pec_spare,excepted_endpoints,4388
csi2_pec_spare,exceptions,16
csi2_pec_spare,hold_slack_ns,0.084156
csi2_pec_spare,max_delays_ns,8.333
csi2_pec_spare,period_ns,8.333
csi2_pec_spare,power_mw,65.484
csi2_pec_spare,setup_slack_ns,0.563171
csi2_pec_spare,synth_cells,18621
csi2_pec_spare,timed_endpoints,28689
csi2_pec_spare,wire_length_um,2.2306e+06
