{
  "top": "aln_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_enable_select.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_divider.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/shift_sequencer.sv",
    "rtl/capture_control.sv",
    "rtl/clock_control.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/register_fifo.sv",
    "rtl/rank_unit.sv",
    "rtl/extend_unit.sv",
    "rtl/context_scheduler.sv",
    "rtl/stack_pool.sv",
    "rtl/result_queue.sv",
    "rtl/rank_lane.sv",
    "rtl/cache_bank.sv",
    "rtl/cache_xbar.sv",
    "rtl/miss_unit.sv",
    "rtl/read_loader.sv",
    "rtl/result_writer.sv",
    "rtl/engine_control.sv",
    "rtl/config_regs.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/aln_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aln_engine_tb",
    "files": [
      "tb/axi_index_memory.sv",
      "tb/aln_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=search +seed=1",
      "+test=misses +seed=1",
      "+test=pool +seed=1",
      "+test=backpressure +seed=1",
      "+test=errors +seed=1",
      "+test=capacity +seed=1",
      "+test=workload +seed=1",
      "+test=idle +seed=1",
      "+test=core_reset +seed=1",
      "+test=cfg_reset +seed=1",
      "+test=enable +seed=1",
      "+test=bist +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/search.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_ext_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
