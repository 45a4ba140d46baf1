{
  "top": "kanoite_spr",
  "files": [
    "build/eco/fix_tree/rtl/kanoite_pkg.sv",
    "build/eco/fix_tree/rtl/kanoite_clock_gate.sv",
    "build/eco/fix_tree/rtl/kanoite_ram_128x64.sv",
    "build/eco/fix_tree/rtl/kanoite_count.sv",
    "build/eco/fix_tree/rtl/kanoite_reach.sv",
    "build/eco/fix_tree/rtl/kanoite_cell_buffer.sv",
    "build/eco/fix_tree/rtl/kanoite_crossbar.sv",
    "build/eco/fix_tree/rtl/kanoite_link.sv",
    "build/eco/fix_tree/rtl/kanoite_plane_config.sv",
    "build/eco/fix_tree/rtl/kanoite_plane.sv",
    "build/eco/fix_tree/rtl/kanoite_sync.sv",
    "build/eco/fix_tree/rtl/kanoite_ram_64x64.sv",
    "build/eco/fix_tree/rtl/kanoite_spine_reset.sv",
    "build/eco/fix_tree/rtl/kanoite_spine_counter.sv",
    "build/eco/fix_tree/rtl/kanoite_ingress.sv",
    "build/eco/fix_tree/rtl/kanoite_sequence.sv",
    "build/eco/fix_tree/rtl/kanoite_inflight.sv",
    "build/eco/fix_tree/rtl/kanoite_delay_line.sv",
    "build/eco/fix_tree/rtl/kanoite_rank.sv",
    "build/eco/fix_tree/rtl/kanoite_queue_credit.sv",
    "build/eco/fix_tree/rtl/kanoite_config.sv",
    "build/eco/fix_tree/rtl/kanoite_spine.sv",
    "build/eco/fix_tree/rtl/kanoite_spr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kanoite_tb",
    "files": [
      "build/eco/fix_tree/tb/kanoite_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/fix_tree/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/fix_tree/tests/cases",
      "+test=rank +cases=build/eco/fix_tree/tests/cases",
      "+test=halve +cases=build/eco/fix_tree/tests/cases",
      "+test=hold +cases=build/eco/fix_tree/tests/cases",
      "+test=drops +cases=build/eco/fix_tree/tests/cases",
      "+test=config +plane_map +cases=build/eco/fix_tree/tests/cases",
      "+test=credits +cases=build/eco/fix_tree/tests/cases",
      "+test=reset +cases=build/eco/fix_tree/tests/cases",
      "+test=random +seed=1 +cases=build/eco/fix_tree/tests/cases",
      "+test=random +seed=2 +cases=build/eco/fix_tree/tests/cases",
      "+test=random +seed=3 +cases=build/eco/fix_tree/tests/cases",
      "+test=protocol +cases=build/eco/fix_tree/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/fix_tree/model/kanoite_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "kanoite_plane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/metal.mk",
    "sdc": [
      "constraints/kanoite_spr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cells_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
