{
  "top": "xpic",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/ram_2p_256x32.sv",
    "rtl/ram_1p_256x48.sv",
    "rtl/ram_1p_256x64.sv",
    "rtl/soft_pipe.sv",
    "rtl/smp_input.sv",
    "rtl/smp_fifo.sv",
    "rtl/capture.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/fft_engine.sv",
    "rtl/preamble_rom.sv",
    "rtl/accumulator.sv",
    "rtl/recip_radix8.sv",
    "rtl/solver_lane.sv",
    "rtl/solver.sv",
    "rtl/convert.sv",
    "rtl/sequencer.sv",
    "rtl/cfg_regs.sv",
    "rtl/lane_multiplier.sv",
    "rtl/xpic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "smp_clk",
      "period_ns": 8.3333,
      "target_ns": 8.3333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xpic_tb",
    "files": [
      "tb/xpic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_smp +seed=3",
      "+test=xpol +seed=4",
      "+test=abort +seed=5",
      "+test=wake +seed=6",
      "+test=singular +seed=7",
      "+test=config +seed=8",
      "+test=taps +seed=9",
      "+test=forget +seed=10",
      "+test=main_taps +seed=15"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/xpic_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/xpic_func.sdc"
    ]
  },
  "goal": {
    "figure": "latency_less_solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}