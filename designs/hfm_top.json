{
  "top": "hfm_top",
  "files": [
    "rtl/hfm_top.v",
    "rtl/hfm_credit_source.v",
    "rtl/hfm_dispatch_stage.v",
    "rtl/hfm_fill_writer.v",
    "rtl/hfm_hit_buffer.v",
    "rtl/hfm_hit_collect.v",
    "rtl/hfm_hit_stage.v",
    "rtl/hfm_intake.v",
    "rtl/hfm_request_queue.v",
    "rtl/hfm_return_select.v",
    "rtl/hfm_round_robin.v",
    "rtl/hfm_spine_stage.v",
    "rtl/hfm_sram_128x64.v",
    "rtl/hfm_sram_256x64.v",
    "rtl/hfm_xbar.v",
    "rtl/hfm_tile.v",
    "rtl/hfm_clock_gate.v",
    "rtl/hfm_coarse_table.v",
    "rtl/hfm_grid_stepper.v",
    "rtl/hfm_multiplier.v",
    "rtl/hfm_quad_solver.v",
    "rtl/hfm_ray_state.v",
    "rtl/hfm_solver_divide_step.v",
    "rtl/hfm_solver_slab_time.v",
    "rtl/hfm_solver_sqrt_step.v",
    "rtl/hfm_tile_arbiter.v",
    "rtl/hfm_tile_dispatch.v",
    "rtl/hfm_tile_fetch.v",
    "rtl/hfm_tile_hit.v",
    "rtl/hfm_tile_sched.v",
    "rtl/hfm_tile_words.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hfm_tb",
    "files": [
      "sim/fakeram_256x64.v",
      "sim/fakeram7_128x64.v",
      "tb/hfm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=shallow",
      "+test=config",
      "+test=conflict",
      "+test=coherent",
      "+test=burst",
      "+test=backpressure",
      "+test=fill_traffic",
      "+test=reset",
      "+test=random",
      "+test=workload",
      "+test=step_root"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hfm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "hfm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hfm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mip_tests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
