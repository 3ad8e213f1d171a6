{
  "top": "csi2_pec",
  "files": [
    "rtl/csi2_pec_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/cdc_bridge.sv",
    "rtl/clock_gate.sv",
    "rtl/cphy_decoder.sv",
    "rtl/cphy_mapper.sv",
    "rtl/crc16_unit.sv",
    "rtl/csi2_pec.sv",
    "rtl/dphy_aligner.sv",
    "rtl/dphy_lane_tx.sv",
    "rtl/exp_buffer.sv",
    "rtl/frame_sequencer.sv",
    "rtl/lane_deskew.sv",
    "rtl/lb_sram.sv",
    "rtl/line_buffer_control.sv",
    "rtl/packet_builder.sv",
    "rtl/packet_checker.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_capture.sv",
    "rtl/stim_buffer.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hclk",
      "period_ns": 16.667,
      "target_ns": 16.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "csi2_pec_tb",
    "files": [
      "tb/csi2_pec_model.sv",
      "tb/csi2_pec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dphy_frame",
      "+test=cphy_frame",
      "+test=errors",
      "+test=byte_errors",
      "+test=skew",
      "+test=line_lengths",
      "+test=registers",
      "+test=resets",
      "+test=reset_scan",
      "+test=random_start +verilator+rand+reset+2",
      "+test=reset_release"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/csi2_pec_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/csi2_pec_func.sdc",
      "constraints/csi2_pec_scan.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
