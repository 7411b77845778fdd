{
  "top": "exu_top",
  "files": [
    "rtl/exu_pkg.sv",
    "rtl/exu_clock_gate.sv",
    "rtl/exu_rf_sram.sv",
    "rtl/exu_secded_encode.sv",
    "rtl/exu_secded_check.sv",
    "rtl/exu_regfile.sv",
    "rtl/exu_operand_read.sv",
    "rtl/exu_ibuf.sv",
    "rtl/exu_scoreboard.sv",
    "rtl/exu_csr_file.sv",
    "rtl/exu_thread_control.sv",
    "rtl/exu_thread.sv",
    "rtl/exu_alu.sv",
    "rtl/exu_shifter.sv",
    "rtl/exu_branch.sv",
    "rtl/exu_address.sv",
    "rtl/exu_pipe.sv",
    "rtl/exu_multiplier.sv",
    "rtl/exu_clmul.sv",
    "rtl/exu_divider.sv",
    "rtl/exu_request_queue.sv",
    "rtl/exu_load_align.sv",
    "rtl/exu_exec.sv",
    "rtl/exu_clock_reset.sv",
    "rtl/exu_pick.sv",
    "rtl/exu_crossbar.sv",
    "rtl/exu_bypass.sv",
    "rtl/exu_writeback.sv",
    "rtl/exu_redirect_merge.sv",
    "rtl/exu_control_registers.sv",
    "rtl/exu_axi_slave.sv",
    "rtl/exu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "exu_tb",
    "files": [
      "model/exu_reference_model.sv",
      "tb/exu_tb_pkg.sv",
      "tb/exu_tb_front_end.sv",
      "tb/exu_tb_data_cache.sv",
      "tb/exu_tb_axi_master.sv",
      "tb/exu_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=random +seed=2",
      "+test=pairs",
      "+test=stall",
      "+test=dependency",
      "+test=ecc",
      "+test=load_error",
      "+test=first_reads",
      "+test=axi",
      "+test=resets"
    ],
    "seconds": 40
  },
  "spec": "doc/plan.rst",
  "model": "model/exu_reference_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "exu_thread",
    "exu_exec"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/exu_top_900_func.sdc"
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
