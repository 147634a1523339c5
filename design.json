{
  "top": "cierzo_chip",
  "files": [
    "rtl/cierzo_pkg.sv",
    "rtl/act_exchange.sv",
    "rtl/act_fsm.sv",
    "rtl/act_pair.sv",
    "rtl/act_regs.sv",
    "rtl/afe_port.sv",
    "rtl/cell_clock_gate.sv",
    "rtl/cell_clock_mux.sv",
    "rtl/cell_reset_sync.sv",
    "rtl/cell_scan_mux.sv",
    "rtl/cell_sync.sv",
    "rtl/cell_tie_low.sv",
    "rtl/cierzo_afe.sv",
    "rtl/cierzo_chip.sv",
    "rtl/cierzo_core.sv",
    "rtl/clock_reset.sv",
    "rtl/ec_history.sv",
    "rtl/ec_lms.sv",
    "rtl/ec_multiplier.sv",
    "rtl/ec_top.sv",
    "rtl/eq_descrambler.sv",
    "rtl/eq_dfe_pass.sv",
    "rtl/eq_ffe.sv",
    "rtl/eq_monitor.sv",
    "rtl/eq_multiplier.sv",
    "rtl/eq_packer.sv",
    "rtl/eq_slicer.sv",
    "rtl/eq_top.sv",
    "rtl/eq_viterbi.sv",
    "rtl/host_config.sv",
    "rtl/host_event_cross.sv",
    "rtl/host_fifo.sv",
    "rtl/host_regs.sv",
    "rtl/host_rx_packet.sv",
    "rtl/host_top.sv",
    "rtl/host_tx_packet.sv",
    "rtl/mem_arbiter.sv",
    "rtl/mem_host_stage.sv",
    "rtl/pair_top.sv",
    "rtl/rx_agc.sv",
    "rtl/rx_frontend.sv",
    "rtl/rx_interp.sv",
    "rtl/rx_mult.sv",
    "rtl/rx_timing.sv",
    "rtl/rx_tone.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/tx_scrambler.sv",
    "rtl/tx_timing.sv",
    "rtl/tx_tone.sv",
    "rtl/tx_top.sv",
    "rtl/tx_trellis.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "hclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cierzo_tb",
    "files": [
      "tb/line_pkg.sv",
      "views/afe/cierzo_afe_model.sv",
      "tb/host_bfm.sv",
      "tb/cierzo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=registers",
      "+test=packets",
      "+test=memory",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=workload",
      "+test=isolation",
      "+test=cold_c +verilator+rand+reset+2 +verilator+seed+5",
      "+test=cold_r +dur_echo=64",
      "+test=cold_c +own_end",
      "+test=handshake +reversal_level=18",
      "+test=save_restart"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/linecode.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "cierzo_afe"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_kbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
