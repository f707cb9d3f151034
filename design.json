{
  "top": "sora_evr",
  "files": [
    "rtl/evr_channel.sv",
    "rtl/evr_clock_delay.sv",
    "rtl/evr_clock_gate.sv",
    "rtl/evr_clock_mux.sv",
    "rtl/evr_clock_reset.sv",
    "rtl/evr_credit.sv",
    "rtl/evr_decoder.sv",
    "rtl/evr_elastic_buffer.sv",
    "rtl/evr_event_fifo.sv",
    "rtl/evr_insert_fifo.sv",
    "rtl/evr_link_in.sv",
    "rtl/evr_lookup.sv",
    "rtl/evr_pulse_gen.sv",
    "rtl/evr_queue_engine.sv",
    "rtl/evr_reg_port.sv",
    "rtl/evr_reset_sync.sv",
    "rtl/evr_sram_action.sv",
    "rtl/evr_sram_map.sv",
    "rtl/evr_sram_queue.sv",
    "rtl/evr_sync.sv",
    "rtl/sora_evr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ev_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "rx_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "ev_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sora_evr_tb",
    "files": [
      "model/evr_model_pkg.sv",
      "tb/sora_evr_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=traffic +rx_phase=0.25 +seed=1",
      "+test=order +rx_phase=0.60 +seed=2",
      "+test=limits +rx_phase=0.85 +seed=3",
      "+test=overflow +rx_phase=0.15 +seed=11",
      "+test=stall +rx_phase=0.40 +seed=4",
      "+test=host +rx_phase=0.10 +seed=5",
      "+test=reset_rx +rx_phase=0.70 +seed=6",
      "+test=reset_ev +rx_phase=0.35 +seed=7",
      "+test=reset_reg +rx_phase=0.55 +seed=8",
      "+test=reset_all +rx_phase=0.95 +seed=9",
      "+test=workload +rx_phase=0.50 +seed=10",
      "+test=port +rx_phase=0.80 +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/evr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_actions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}