{
  "top": "polecat_ms",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/store_ram.sv",
    "rtl/queue_ram.sv",
    "rtl/decode_input.sv",
    "rtl/inst_classify.sv",
    "rtl/decode_steer.sv",
    "rtl/simple_decoder.sv",
    "rtl/complex_decoder.sv",
    "rtl/patch_match.sv",
    "rtl/microcode_store.sv",
    "rtl/microcode_sequencer.sv",
    "rtl/uop_expander.sv",
    "rtl/uop_merge.sv",
    "rtl/uop_queue.sv",
    "rtl/control_port.sv",
    "rtl/memory_bist.sv",
    "rtl/polecat_ms.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "polecat_ms_tb",
    "files": [
      "tb/polecat_ms_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full_load",
      "+test=simple_only",
      "+test=idle",
      "+test=latency",
      "+test=flush",
      "+test=credits",
      "+test=boot_patch",
      "+test=bist",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/polecat_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rename_uops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
