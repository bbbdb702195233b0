{
  "top": "woodlark_iob",
  "files": [
    "rtl/woodlark_sync.v",
    "rtl/woodlark_reset_sync.v",
    "rtl/woodlark_clock_gate.v",
    "rtl/woodlark_sram_256x128.v",
    "rtl/woodlark_sram_256x64.v",
    "rtl/woodlark_tlp_rx.v",
    "rtl/woodlark_hdr_decode.v",
    "rtl/woodlark_line_split.v",
    "rtl/woodlark_wr_align.v",
    "rtl/woodlark_wr_buffer.v",
    "rtl/woodlark_wr_table.v",
    "rtl/woodlark_order_sb.v",
    "rtl/woodlark_chi_issue.v",
    "rtl/woodlark_chi_link.v",
    "rtl/woodlark_cpl_buffer.v",
    "rtl/woodlark_cpl_table.v",
    "rtl/woodlark_cpl_build.v",
    "rtl/woodlark_tlp_tx.v",
    "rtl/woodlark_regs.v",
    "rtl/woodlark_cdc.v",
    "rtl/woodlark_iob.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "woodlark_iob_tb",
    "files": [
      "tb/woodlark_tb_pkg.sv",
      "tb/woodlark_ref_model.sv",
      "tb/woodlark_mesh_model.sv",
      "tb/woodlark_tlp_source.sv",
      "tb/woodlark_tlp_sink.sv",
      "tb/woodlark_ahb_master.sv",
      "tb/woodlark_iob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "defines": ["WOODLARK_ASSERTIONS"],
    "plusargs": [
      "+test=workload +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=random +seed=2 +rounds=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=ordering +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=np_saturation +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=np_descriptors +seed=12 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=write_burst +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=unaligned +seed=13 +verilator+rand+reset+2 +verilator+seed+13",
      "+test=errors +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=malformed +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_traffic +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_length +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=link_regs +seed=11 +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/woodlark_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/woodlark_iob_func.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
