{
  "top": "munnar_chip",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_analog.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/csi_dphy_rx.sv",
    "rtl/csi_phy_if.sv",
    "rtl/csi_ecc.sv",
    "rtl/csi_crc16.sv",
    "rtl/pixel_fifo.sv",
    "rtl/csi_rx.sv",
    "rtl/fringe_acc.sv",
    "rtl/phase_pass.sv",
    "rtl/cordic_stage.sv",
    "rtl/cordic_vec.sv",
    "rtl/phase_unwrap.sv",
    "rtl/fit_row_solver.sv",
    "rtl/mean_divider.sv",
    "rtl/profile_fit.sv",
    "rtl/spi_ring.sv",
    "rtl/reg_bank.sv",
    "rtl/step_seq.sv",
    "rtl/munnar_core.sv",
    "rtl/munnar_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ref",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sck",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "munnar_tb",
    "files": [
      "tb/phy_stim_pkg.sv",
      "tb/ring_pkg.sv",
      "tb/munnar_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=ecc_crc",
      "+test=frame_errors",
      "+test=soft_reset",
      "+test=resets",
      "+test=straps",
      "+test=ring",
      "+test=region",
      "+test=crc_count",
      "+test=crc_timing",
      "+test=burst_end"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/munnar_model.py",
  "macros": [
    "csi_dphy_rx",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
