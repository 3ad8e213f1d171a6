# -----------------------------------------------------------------------------
# layout_bad.def    faulty placed block for the layout scripts
# -----------------------------------------------------------------------------
# Every bank stands in R0 with no halo, so no two banks face each other, a
# capture pin sits on the north edge, and one cell is left unplaced. Each of
# these must fail on it:
#   make count-cells utilization check-layout LAYOUT_DEF=tests/cases/layout_bad.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csi2_pec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2020320 1323000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4167 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 4167 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_stim_buffer.u_stim1_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1100080 ) N ;
    - u_stim_buffer.u_stim1_bank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 836740 ) N ;
    - u_stim_buffer.u_stim0_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 625400 ) N ;
    - u_stim_buffer.u_stim0_bank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 362060 ) N ;
    - u_exp_buffer.u_exp1_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1225440 1100080 ) N ;
    - u_exp_buffer.u_exp1_bank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1225440 836740 ) N ;
    - u_exp_buffer.u_exp0_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1225440 625400 ) N ;
    - u_exp_buffer.u_exp0_bank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1225440 362060 ) N ;
    - u_cdc_bridge.u_apply_sync.stage1_q sg13g2_sdfrbpq_1 + PLACED ( 500160 11340 ) N ;
    - u_cdc_bridge.u_apply_sync.stage2_q sg13g2_sdfrbpq_1 ;
END COMPONENTS
PINS 1 ;
    - cap_data[0] + NET cap_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -100 0 ) ( 100 400 )
      + PLACED ( 900000 1322600 ) N ;
END PINS
NETS 1 ;
    - cap_data[0] ( PIN cap_data[0] ) ;
END NETS
END DESIGN
