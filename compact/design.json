{
  "top": "wrp",
  "files": [
    "build/fixes/compact/src/rtl/wrp_pkg.sv",
    "build/fixes/compact/src/rtl/wrp.sv",
    "build/fixes/compact/src/rtl/wrp_apb_bridge.sv",
    "build/fixes/compact/src/rtl/wrp_axi_rd.sv",
    "build/fixes/compact/src/rtl/wrp_bank_queue.sv",
    "build/fixes/compact/src/rtl/wrp_bank_read.sv",
    "build/fixes/compact/src/rtl/wrp_bilinear.sv",
    "build/fixes/compact/src/rtl/wrp_clock_gate.sv",
    "build/fixes/compact/src/rtl/wrp_composite.sv",
    "build/fixes/compact/src/rtl/wrp_coord_gen.sv",
    "build/fixes/compact/src/rtl/wrp_falloff.sv",
    "build/fixes/compact/src/rtl/wrp_lookahead.sv",
    "build/fixes/compact/src/rtl/wrp_mesh_blend.sv",
    "build/fixes/compact/src/rtl/wrp_pix_out.sv",
    "build/fixes/compact/src/rtl/wrp_raster.sv",
    "build/fixes/compact/src/rtl/wrp_regs.sv",
    "build/fixes/compact/src/rtl/wrp_reset_sync.sv",
    "build/fixes/compact/src/rtl/wrp_sram_256x128.sv",
    "build/fixes/compact/src/rtl/wrp_sram_256x64.sv",
    "build/fixes/compact/src/rtl/wrp_sync.sv",
    "build/fixes/compact/src/rtl/wrp_tile_fetch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wrp_tb",
    "files": [
      "build/eco/src/tb/wrp_tb_pkg.sv",
      "build/eco/src/tb/wrp_tb_apb_master.sv",
      "build/eco/src/tb/wrp_tb_axi_memory.sv",
      "build/eco/src/tb/wrp_tb_consumer.sv",
      "build/eco/src/tb/wrp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=reference",
      "+test=random +case=random1 +seed=11 +latency=24 +jitter=63 +interleave=1 +arready_stall=10",
      "+test=random +case=random2 +seed=12 +latency=2 +jitter=2",
      "+test=stall +case=random2 +seed=13 +credit_mode=mixed +credit_max=24 +long_every=400 +long_delay=300",
      "+test=latency80 +case=backtoback +seed=14 +latency=80 +jitter=15 +error_every=29 +mesh_delay=150 +interleave=1",
      "+test=backtoback +case=backtoback +seed=15 +refuse_check=1",
      "+test=gradient +case=gradient +seed=16 +clamp_from=1",
      "+test=core_reset +case=small +seed=3",
      "+test=apb_reset +case=capacity +seed=4",
      "+test=both_reset +case=small +seed=5",
      "+test=reset_sweep +case=small +seed=6",
      "+test=reference80 +case=reference +seed=17 +latency=80"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/wrp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/compact/src/flow/config.mk",
    "sdc": [
      "build/fixes/compact/src/constraints/wrp_func.sdc"
    ]
  },
  "goal": {
    "figure": "window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
