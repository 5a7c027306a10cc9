{
  "top": "mcl_slice",
  "files": [
    "rtl/mcl_pkg.sv",
    "rtl/mcl_slice_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/mcl_clock_gate.sv",
    "rtl/mcl_reset_sync.sv",
    "rtl/mcl_slice_node.sv",
    "rtl/mcl_slice_slots.sv",
    "rtl/mcl_slice_root.sv",
    "rtl/mcl_slice_level.sv",
    "rtl/mcl_slice_leaf.sv",
    "rtl/mcl_slice_record.sv",
    "rtl/mcl_slice_input.sv",
    "rtl/mcl_slice_install.sv",
    "rtl/mcl_slice_clear.sv",
    "rtl/mcl_slice_miss.sv",
    "rtl/mcl_slice_scan.sv",
    "rtl/mcl_slice_list.sv",
    "rtl/mcl_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gongga_mcl_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/mcl_sync.sv",
      "rtl/mcl_ingress.sv",
      "rtl/mcl_south_station.sv",
      "rtl/mcl_pair_station.sv",
      "rtl/mcl_install_engine.sv",
      "rtl/mcl_merge_table.sv",
      "rtl/mcl_request_queue.sv",
      "rtl/mcl_ttl_scanner.sv",
      "rtl/mcl_revision.sv",
      "rtl/mcl_reg_file.sv",
      "rtl/mcl_reg_port.sv",
      "rtl/gongga_mcl.sv",
      "tb/mcl_ref_model.sv",
      "tb/gongga_mcl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hold+revision",
      "+test=table_full+counter_full",
      "+test=release_sweep+counter_write",
      "+test=core_reset+counter_zero",
      "+test=overwrite+counter_saturation",
      "+test=queue_expiry",
      "+test=hosts",
      "+test=reg_reset",
      "+test=drain_reuse",
      "+test=fence+list_walk"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/mcl_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcl_slice/setup.tcl",
    "sdc": [
      "constraints/mcl_slice.func.sdc"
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
