{
  "top": "ldu_bank",
  "files": [
    "rtl/ldu_pkg.sv",
    "rtl/bank/ldu_bank_pkg.sv",
    "rtl/common/ldu_clock_gate.sv",
    "rtl/mem/ldu_sram_check.sv",
    "rtl/mem/ldu_sram_data.sv",
    "rtl/mem/ldu_sram_tag.sv",
    "rtl/bank/ldu_bank.sv",
    "rtl/bank/ldu_bank_control.sv",
    "rtl/bank/ldu_bank_input.sv",
    "rtl/bank/ldu_ecc_inject.sv",
    "rtl/bank/ldu_macro_drive.sv",
    "rtl/bank/ldu_output_stage.sv",
    "rtl/bank/ldu_rmw_buffer.sv",
    "rtl/bank/ldu_secded_correct.sv",
    "rtl/bank/ldu_secded_encode.sv",
    "rtl/bank/ldu_store_merge.sv",
    "rtl/bank/ldu_subword_extract.sv",
    "rtl/bank/ldu_syndrome_stage.sv",
    "rtl/bank/ldu_tag_compare.sv",
    "rtl/bank/ldu_victim_select.sv",
    "rtl/bank/ldu_way_registers.sv",
    "rtl/bank/ldu_way_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tilapia_ldu_tb",
    "files": [
      "rtl/mem/ldu_sram_fill.sv",
      "rtl/top/ldu_agen.sv",
      "rtl/top/ldu_arbiter.sv",
      "rtl/top/ldu_fill.sv",
      "rtl/top/ldu_issue.sv",
      "rtl/top/ldu_l2_link.sv",
      "rtl/top/ldu_miss_file.sv",
      "rtl/top/ldu_miss_queue.sv",
      "rtl/top/ldu_miss_unit.sv",
      "rtl/top/ldu_regs.sv",
      "rtl/top/ldu_request_data.sv",
      "rtl/top/ldu_reset.sv",
      "rtl/top/ldu_return_xbar.sv",
      "rtl/top/ldu_scoreboard.sv",
      "rtl/top/ldu_store_buffer.sv",
      "rtl/top/ldu_store_queue.sv",
      "rtl/tilapia_ldu.sv",
      "tb/ldu_tb_pkg.sv",
      "tb/ldu_tb_core_pkg.sv",
      "tb/ldu_tb_l2_pkg.sv",
      "tb/ldu_tb_ref_pkg.sv",
      "tb/ldu_tb_regs_pkg.sv",
      "tb/tilapia_ldu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=independent",
      "+test=conflicts",
      "+test=stores",
      "+test=ecc",
      "+test=scoreboard",
      "+test=capacity",
      "+test=reset",
      "+test=registers",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ldu_tb_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ldu_bank/config.mk",
    "sdc": [
      "constraints/ldu_bank.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
