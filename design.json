{
  "top": "sector_logic",
  "files": [
    "rtl/sl_pkg.sv",
    "rtl/sky130/sl_sram_512x32.sv",
    "rtl/sky130/sl_clock_gate.sv",
    "rtl/sky130/sl_clock_mux.sv",
    "rtl/sky130/sl_sync.sv",
    "rtl/sky130/sl_reset_sync.sv",
    "rtl/sky130/sl_revision.sv",
    "rtl/sl_hit_capture.sv",
    "rtl/sl_coincidence.sv",
    "rtl/sl_roi_former.sv",
    "rtl/sl_window_lookup.sv",
    "rtl/sl_confirm.sv",
    "rtl/sl_sorter.sv",
    "rtl/sl_config.sv",
    "rtl/sl_ring_node.sv",
    "rtl/sl_idle_control.sv",
    "rtl/sector_logic.sv"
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
      "model/sl_model_pkg.sv",
      "tb/sl_bench_pkg.sv",
      "tb/sector_logic_tb.sv"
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
      "+test=ring_reset_release:11,ring_reset_assert:12",
      "+test=both_resets_transfer +seed=3"
    ],
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "model/sl_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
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
