{
  "top": "pasid",
  "files": [
    "rtl/pasid_pkg.sv",
    "rtl/pasid_clkrst.sv",
    "rtl/pasid_clkrst_tree.sv",
    "rtl/pasid_clock_gate.sv",
    "rtl/pasid_clock_select.sv",
    "rtl/pasid_csr.sv",
    "rtl/pasid_decide.sv",
    "rtl/pasid_fault.sv",
    "rtl/pasid_host_if.sv",
    "rtl/pasid_intake.sv",
    "rtl/pasid_lookup.sv",
    "rtl/pasid_miss.sv",
    "rtl/pasid_order.sv",
    "rtl/pasid_order_first.sv",
    "rtl/pasid_park.sv",
    "rtl/pasid_plru.sv",
    "rtl/pasid_prq_cdc.sv",
    "rtl/pasid_prq_cdc_queue.sv",
    "rtl/pasid_ram_data.sv",
    "rtl/pasid_ram_intake.sv",
    "rtl/pasid_ram_link.sv",
    "rtl/pasid_ram_park.sv",
    "rtl/pasid_ram_prq.sv",
    "rtl/pasid_ram_tag.sv",
    "rtl/pasid_reqgen.sv",
    "rtl/pasid_reset_sync.sv",
    "rtl/pasid_secded_data_decode.sv",
    "rtl/pasid_secded_data_encode.sv",
    "rtl/pasid_secded_tag_decode.sv",
    "rtl/pasid_secded_tag_encode.sv",
    "rtl/pasid_sync.sv",
    "rtl/pasid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "hif_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "prq_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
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
      "port": "hif_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "prq_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pasid_tb",
    "files": [
      "tb/pasid_ref.sv",
      "tb/pasid_tb_stim.sv",
      "tb/pasid_tb_intake.sv",
      "tb/pasid_tb_host.sv",
      "tb/pasid_tb_page.sv",
      "tb/pasid_tb_csr.sv",
      "tb/pasid_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=miss",
      "+test=fault",
      "+test=parkfull",
      "+test=replay",
      "+test=credit",
      "+test=reset_core",
      "+test=reset_hif",
      "+test=reset_prq",
      "+test=reset_reg",
      "+test=ecc",
      "+test=csr"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/pasid_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pasid_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}