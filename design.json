{
  "top": "loddon_ase",
  "files": [
    "rtl/ase_clock_gate.sv",
    "rtl/ase_sync.sv",
    "rtl/ase_reset_sync.sv",
    "rtl/ase_grid_bank.sv",
    "rtl/ase_snapshot_buffer.sv",
    "rtl/ase_channel_map.sv",
    "rtl/ase_axis_rx.sv",
    "rtl/ase_scatter.sv",
    "rtl/ase_grid_xbar.sv",
    "rtl/ase_twiddle_rom.sv",
    "rtl/ase_butterfly.sv",
    "rtl/ase_fft.sv",
    "rtl/ase_peak.sv",
    "rtl/ase_interp.sv",
    "rtl/ase_det_out.sv",
    "rtl/ase_engine.sv",
    "rtl/ase_handshake_tx.sv",
    "rtl/ase_handshake_rx.sv",
    "rtl/ase_regs.sv",
    "rtl/ase_reg_agent.sv",
    "rtl/ase_sequencer.sv",
    "rtl/ase_stall_counter.sv",
    "rtl/ase_bist.sv",
    "rtl/loddon_ase.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.14, "target_ns": 7.14},
    {"port": "clk_reg", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {"top": "ase_tb", "files": ["tb/ase_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 35,
            "plusargs": [
              "+test=workload",
              "+test=targets",
              "+test=peaks",
              "+test=flow_control",
              "+test=framing",
              "+test=registers",
              "+test=bist",
              "+test=single",
              "+test=map_edge",
              "+test=reset_core",
              "+test=reset_reg",
              "+test=reset_both +seed=7"]},
  "spec": "doc/interface.rst",
  "model": "model/ase_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_detection", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
