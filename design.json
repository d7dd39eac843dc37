{
  "top": "tfm_chip",
  "files": [
    "rtl/sram_2p_1024x32.sv",
    "rtl/sram_1p_1024x64.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_buf.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_reset.sv",
    "rtl/link_rx.sv",
    "rtl/cdc_fifo.sv",
    "rtl/frame_parser.sv",
    "rtl/window_rf.sv",
    "rtl/lane_sequencer.sv",
    "rtl/pixel_lane.sv",
    "rtl/delay_table.sv",
    "rtl/accumulator.sv",
    "rtl/bin_bank.sv",
    "rtl/square_sum_pipe.sv",
    "rtl/isqrt_step.sv",
    "rtl/isqrt_pipe.sv",
    "rtl/square_sum_seq.sv",
    "rtl/isqrt_seq.sv",
    "rtl/divider_seq.sv",
    "rtl/amplitude_scale.sv",
    "rtl/fit_unit.sv",
    "rtl/result_tx.sv",
    "rtl/ring_regs.sv",
    "rtl/mbist.sv",
    "rtl/tfm_core.sv",
    "rtl/tfm_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "lnk_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tfm_tb",
    "files": [
      "tb/tfm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=tile",
      "+test=resets",
      "+test=reset_cdc +seed=1",
      "+test=frames",
      "+test=spacing",
      "+test=ppm",
      "+test=bist",
      "+test=bist_reset",
      "+test=ring",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tfm_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tfm_chip/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ascan_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
