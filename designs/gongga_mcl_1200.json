{
  "top": "gongga_mcl",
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
    "rtl/mcl_slice.sv",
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
    "rtl/gongga_mcl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "gongga_mcl_tb",
    "files": [
      "tb/mcl_ref_model.sv",
      "tb/gongga_mcl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=latency+miss_burst",
      "+test=hold+revision+freeze_control",
      "+test=table_full+counter_full+freeze_phase",
      "+test=release_sweep+counter_write+freeze_peak",
      "+test=core_reset+counter_zero+freeze_reset",
      "+test=overwrite+counter_saturation",
      "+test=queue_expiry+freeze_write+queue_hold",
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
    "mcl_slice",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gongga_mcl/setup.tcl",
    "sdc": [
      "constraints/gongga_mcl.func.sdc"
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
