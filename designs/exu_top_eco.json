{
  "top": "exu_top",
  "files": [
    "build/eco/src/rtl/exu_pkg.sv",
    "build/eco/src/rtl/exu_clock_gate.sv",
    "build/eco/src/rtl/exu_rf_sram.sv",
    "build/eco/src/rtl/exu_secded_encode.sv",
    "build/eco/src/rtl/exu_secded_check.sv",
    "build/eco/src/rtl/exu_regfile.sv",
    "build/eco/src/rtl/exu_operand_read.sv",
    "build/eco/src/rtl/exu_ibuf.sv",
    "build/eco/src/rtl/exu_scoreboard.sv",
    "build/eco/src/rtl/exu_csr_file.sv",
    "build/eco/src/rtl/exu_thread_control.sv",
    "build/eco/src/rtl/exu_thread.sv",
    "build/eco/src/rtl/exu_alu.sv",
    "build/eco/src/rtl/exu_shifter.sv",
    "build/eco/src/rtl/exu_branch.sv",
    "build/eco/src/rtl/exu_address.sv",
    "build/eco/src/rtl/exu_pipe.sv",
    "build/eco/src/rtl/exu_multiplier.sv",
    "build/eco/src/rtl/exu_clmul.sv",
    "build/eco/src/rtl/exu_divider.sv",
    "build/eco/src/rtl/exu_request_queue.sv",
    "build/eco/src/rtl/exu_load_align.sv",
    "build/eco/src/rtl/exu_exec.sv",
    "build/eco/src/rtl/exu_clock_reset.sv",
    "build/eco/src/rtl/exu_pick.sv",
    "build/eco/src/rtl/exu_crossbar.sv",
    "build/eco/src/rtl/exu_bypass.sv",
    "build/eco/src/rtl/exu_writeback.sv",
    "build/eco/src/rtl/exu_redirect_merge.sv",
    "build/eco/src/rtl/exu_control_registers.sv",
    "build/eco/src/rtl/exu_axi_slave.sv",
    "build/eco/src/rtl/exu_top.sv"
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
      "build/eco/src/model/exu_reference_model.sv",
      "build/eco/src/tb/exu_tb_pkg.sv",
      "build/eco/src/tb/exu_tb_front_end.sv",
      "build/eco/src/tb/exu_tb_data_cache.sv",
      "build/eco/src/tb/exu_tb_axi_master.sv",
      "build/eco/src/tb/exu_tb.sv"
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
  "model": "build/eco/src/model/exu_reference_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "exu_thread",
    "exu_exec"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/exu_top_func.sdc"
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
