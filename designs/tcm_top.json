{
  "top": "tcm_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_stage.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/search/tcm_argmin.sv",
    "rtl/search/tcm_bank_aligner.sv",
    "rtl/search/tcm_comp_unit.sv",
    "rtl/search/tcm_sad_array.sv",
    "rtl/search/tcm_sad_lane.sv",
    "rtl/search/tcm_search.sv",
    "rtl/search/tcm_search_seq.sv",
    "rtl/search/tcm_window_writer.sv",
    "rtl/top/tcm_axi_regs.sv",
    "rtl/top/tcm_event_counter.sv",
    "rtl/top/tcm_history_queue.sv",
    "rtl/top/tcm_pixel_dist.sv",
    "rtl/top/tcm_predictor.sv",
    "rtl/top/tcm_result_fmt.sv",
    "rtl/top/tcm_skid_buffer.sv",
    "rtl/top/tcm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ctrl_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcm_tb",
    "files": [
      "tb/tcm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bursts +seed=2",
      "+test=shapes +seed=3",
      "+test=extremes +seed=4",
      "+test=core_reset +seed=5",
      "+test=ctrl_reset +seed=6",
      "+test=reset_sweep +seed=7",
      "+test=registers +seed=8",
      "+test=resync +seed=9",
      "+test=uneven +seed=10",
      "+test=core_reset +seed=11",
      "+test=reset_sweep +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tcm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "tcm_search"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/tcm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}