{
  "top": "jacksnipe",
  "files": [
    "rtl/booth_multiplier.v",
    "rtl/carry_save_adder.v",
    "rtl/carry_select_adder.v",
    "rtl/chirp_tracker.v",
    "rtl/clock_gate.v",
    "rtl/complex_multiplier.v",
    "rtl/config_registers.v",
    "rtl/excision.v",
    "rtl/far_reset_sync.v",
    "rtl/fft_engine.v",
    "rtl/frame_sequencer.v",
    "rtl/frequency_excision.v",
    "rtl/input_stage.v",
    "rtl/jacksnipe.v",
    "rtl/jtag_tap.v",
    "rtl/mbist_collar.v",
    "rtl/mbist_controller.v",
    "rtl/notch_section.v",
    "rtl/overlap_add.v",
    "rtl/product_rounding.v",
    "rtl/reset_sync.v",
    "rtl/ring_node.v",
    "rtl/scalar_multiplier.v",
    "rtl/sram_64x64.v",
    "rtl/sync_2ff.v",
    "rtl/toggle_crossing.v",
    "rtl/tracker_multiplier.v",
    "rtl/twiddle_table.v",
    "rtl/window_table.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jacksnipe_tb",
    "files": [
      "tb/ring_node_model.sv",
      "tb/ring_host.sv",
      "tb/jtag_driver.sv",
      "tb/jacksnipe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=passthrough",
      "+test=excision",
      "+test=notch",
      "+test=ring",
      "+test=mbist",
      "+test=strobe",
      "+test=reset_core +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_ring +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_tap +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_all +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_core +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jacksnipe_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/clocks.sdc",
      "constraints/func.sdc",
      "constraints/interface.sdc"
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
