{
  "top": "rndv_engine",
  "files": [
    "rtl/rndv_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/command_queue.sv",
    "rtl/completion_queue.sv",
    "rtl/drop_counter.sv",
    "rtl/csr_block.sv",
    "rtl/tag_table.sv",
    "rtl/reply_buffer.sv",
    "rtl/scatter.sv",
    "rtl/flow_control.sv",
    "rtl/request_generator.sv",
    "rtl/message_control.sv",
    "rtl/layout_iterator.sv",
    "rtl/descriptor_fetch.sv",
    "rtl/rndv_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rndv_engine_tb",
    "files": [
      "tb/rndv_tb_pkg.sv",
      "tb/transport_model.sv",
      "tb/host_model.sv",
      "tb/descriptor_model.sv",
      "tb/port_checker.sv",
      "tb/rndv_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reorder",
      "+test=crossing",
      "+test=starve",
      "+test=window",
      "+test=release",
      "+test=descriptors",
      "+test=types",
      "+test=stray",
      "+test=registers",
      "+test=resets",
      "+test=resets +sweep=8 +seed=2 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rndv_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
