{
  "top": "sector_logic",
  "files": [
    "build/reset_eco/src/rtl/sl_pkg.sv",
    "build/reset_eco/src/rtl/sky130/sl_sram_512x32.sv",
    "build/reset_eco/src/rtl/sky130/sl_clock_gate.sv",
    "build/reset_eco/src/rtl/sky130/sl_clock_mux.sv",
    "build/reset_eco/src/rtl/sky130/sl_sync.sv",
    "build/reset_eco/src/rtl/sky130/sl_reset_sync.sv",
    "build/reset_eco/src/rtl/sl_hit_capture.sv",
    "build/reset_eco/src/rtl/sl_coincidence.sv",
    "build/reset_eco/src/rtl/sl_roi_former.sv",
    "build/reset_eco/src/rtl/sl_window_lookup.sv",
    "build/reset_eco/src/rtl/sl_confirm.sv",
    "build/reset_eco/src/rtl/sl_sorter.sv",
    "build/reset_eco/src/rtl/sl_config.sv",
    "build/reset_eco/src/rtl/sl_ring_node.sv",
    "build/reset_eco/src/rtl/sl_idle_control.sv",
    "build/reset_eco/src/rtl/sector_logic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.98,
      "target_ns": 9.98
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sector_logic_tb",
    "files": [
      "build/reset_eco/src/model/sl_model_pkg.sv",
      "build/reset_eco/src/tb/sl_bench_pkg.sv",
      "build/reset_eco/src/tb/sector_logic_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ring +seed=2",
      "+test=map_writes +seed=3",
      "+test=overrun +seed=4",
      "+test=resets +seed=5",
      "+test=reset_transfer +seed=6",
      "+test=review +seed=7",
      "+test=coincidences +seed=8",
      "+test=test_mode +seed=9",
      "+test=readback_reset +seed=10",
      "+test=ring_reset_release +seed=11",
      "+test=ring_reset_assert +seed=12"
    ],
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "build/reset_eco/src/model/sl_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func_release_1_2.sdc"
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
