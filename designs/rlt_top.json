{
  "top": "rlt_top",
  "files": [
    "rtl/lib/rlt_clkgate.sv",
    "rtl/lib/rlt_srst_sync.sv",
    "rtl/lib/rlt_sram_256x16.sv",
    "rtl/lib/rlt_sram_256x64.sv",
    "rtl/chan/rlt_binupd.sv",
    "rtl/chan/rlt_egress.sv",
    "rtl/chan/rlt_fdq.sv",
    "rtl/chan/rlt_hist.sv",
    "rtl/chan/rlt_ingress.sv",
    "rtl/chan/rlt_mapper.sv",
    "rtl/chan/rlt_planes.sv",
    "rtl/chan/rlt_valley.sv",
    "rtl/rlt_chan.sv",
    "rtl/lib/rlt_rst_sync.sv",
    "rtl/lib/rlt_sync2.sv",
    "rtl/lib/rlt_sram_512x64.sv",
    "rtl/top/rlt_arb.sv",
    "rtl/top/rlt_arb_mux.sv",
    "rtl/top/rlt_arb_outbuf.sv",
    "rtl/top/rlt_bmpipe.sv",
    "rtl/top/rlt_llrtab.sv",
    "rtl/top/rlt_offs.sv",
    "rtl/top/rlt_regs.sv",
    "rtl/top/rlt_retry.sv",
    "rtl/top/rlt_retry_chan.sv",
    "rtl/rlt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rlt_tb",
    "files": [
      "tb/rlt_seq_model.sv",
      "tb/rlt_dec_model.sv",
      "tb/rlt_reg_host.sv",
      "tb/rlt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency,passes",
      "+test=overlap",
      "+test=hold4,offset_order,test_hold",
      "+test=faults,abort",
      "+test=reset_core_reg,reset_reg",
      "+test=reset_final,regs",
      "+test=reset_stale",
      "+test=soft_fail",
      "+test=lost_frame",
      "+test=sweep_stale,cell_switch",
      "+test=reset_phase"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rlt_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "rlt_chan"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config/rlt_top/floorplan.tcl",
    "sdc": [
      "constraints/rlt_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
