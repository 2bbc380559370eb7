{
  "top": "dtc",
  "files": [
    "build/eco/rtl/dtc_sync.sv",
    "build/eco/rtl/dtc_reset_sync.sv",
    "build/eco/rtl/dtc_clock_gate.sv",
    "build/eco/rtl/dtc_sram_sp_256x256.sv",
    "build/eco/rtl/dtc_sram_sp_256x128.sv",
    "build/eco/rtl/dtc_sram_sp_128x64.sv",
    "build/eco/rtl/dtc_hec.sv",
    "build/eco/rtl/dtc_counter.sv",
    "build/eco/rtl/dtc_frame_sync.sv",
    "build/eco/rtl/dtc_bwmap.sv",
    "build/eco/rtl/dtc_ploam.sv",
    "build/eco/rtl/dtc_delineate.sv",
    "build/eco/rtl/dtc_port_filter.sv",
    "build/eco/rtl/dtc_context_table.sv",
    "build/eco/rtl/dtc_desc_queue.sv",
    "build/eco/rtl/dtc_reassembly.sv",
    "build/eco/rtl/dtc_egress_slice.sv",
    "build/eco/rtl/dtc_egress.sv",
    "build/eco/rtl/dtc_apb_bridge.sv",
    "build/eco/rtl/dtc_regs.sv",
    "build/eco/rtl/dtc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dtc_tb",
    "files": [
      "build/eco/tb/dtc_model.sv",
      "build/eco/tb/dtc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=grants",
      "+test=headers",
      "+test=ploam",
      "+test=reassembly",
      "+test=cut",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=hec",
      "+test=backpressure",
      "+test=filter",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/tb/dtc_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
