module exu_top
  import exu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,

  input  logic        fe_valid,
  input  logic [1:0]  fe_tid,
  input  logic [1:0]  fe_op_valid,
  input  logic [79:0] fe_op0,
  input  logic [79:0] fe_op1,
  output logic [3:0]  fe_credit_valid,
  output logic [19:0] fe_credit_count,
  output logic        fe_redirect_valid,
  output logic [1:0]  fe_redirect_tid,
  output logic [31:0] fe_redirect_pc,

  output logic        dc_req_valid,
  output logic        dc_req_write,
  output logic [31:0] dc_req_addr,
  output logic [31:0] dc_req_wdata,
  output logic [3:0]  dc_req_be,
  output logic [1:0]  dc_req_tid,
  input  logic        dc_req_ready,
  input  logic        dc_rsp_valid,
  input  logic [31:0] dc_rsp_data,
  input  logic [1:0]  dc_rsp_tid,
  input  logic        dc_rsp_error,

  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        axi_phase
);

  logic                  axi_clk;
  logic                  partition_rst_n;
  logic                  core_rst_n;
  logic                  core_run;
  logic                  axi_logic_rst_n;
  logic                  axi_port_rst_n;
  logic                  reset_idle;

  logic [3:0]            thread_fe_valid;
  logic [3:0]            redirect_request;
  logic [3:0][31:0]      redirect_target;
  logic [3:0][1:0]       cand_valid;
  logic [3:0][1:0]       cand_pipe0;
  logic [3:0][1:0]       cand_pipe1;
  logic [3:0][1:0]       cand_mem;
  logic [3:0][1:0]       cand_div;
  logic [3:0][1:0]       grant;
  issue_t [3:0][1:0]     issue;
  logic [3:0]            wb_valid;
  logic [3:0][4:0]       wb_rd;
  logic [3:0][31:0]      wb_data;
  logic [3:0][38:0]      wb_flip;
  logic [3:0][1:0]       rel_valid;
  logic [3:0][9:0]       rel_rd;
  logic [3:0]            wb_hold;
  logic [3:0]            stop_load_error;
  logic [3:0]            evt_valid;
  logic [3:0][2:0]       evt_kind;
  logic [3:0][3:0]       evt_cause;
  logic [3:0][31:0]      evt_data;
  logic [3:0][31:0]      evt_pc;
  logic [3:0]            halted;
  logic [7:0]            stop_cause;
  logic [3:0]            rf_ready;

  ex_op_t [1:0]          ex_op;
  ex_result_t [1:0]      ex_result;
  late_result_t          mul_result;
  late_result_t          div_result;
  late_result_t          load_result;
  logic                  st_accept;

  logic [1:0]            pick_valid;
  logic [1:0][1:0]       pick_tid;
  logic [1:0]            pick_slot;
  logic [1:0]            slot_valid;
  logic [1:0][1:0]       slot_tid;
  logic [1:0]            slot_younger;
  issue_t [1:0]          slot_op;
  logic [3:0]            fixed_write;
  logic [3:0][4:0]       fixed_rd;
  logic [3:0][31:0]      fixed_data;
  logic [3:0]            cancel_event;
  logic                  div_release;
  logic [2:0]            mrq_free;
  logic [3:0][1:0]       retire_count;
  logic [2:0]            ecc_corrected_count;
  logic [1:0]            ecc_uncorrectable_count;
  logic                  inject_arm;
  logic [1:0]            inject_thread;
  logic [38:0]           inject_mask;
  logic                  inject_done;

  logic                  write_request;
  logic [9:0]            write_address;
  logic [31:0]           write_data;
  logic [3:0]            write_strobe;
  logic                  write_address_valid;
  logic [9:0]            read_address;
  logic [31:0]           read_data;
  logic                  read_address_valid;

  // clocks and resets
  exu_clock_reset u_clock_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axi_aresetn   (s_axi_aresetn),
    .scan_en         (scan_en),
    .axi_clk         (axi_clk),
    .axi_phase       (axi_phase),
    .partition_rst_n (partition_rst_n),
    .core_rst_n      (core_rst_n),
    .core_run        (core_run),
    .axi_logic_rst_n (axi_logic_rst_n),
    .axi_port_rst_n  (axi_port_rst_n),
    .reset_idle      (reset_idle)
  );

  // west link
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      thread_fe_valid[t] = fe_valid && (fe_tid == 2'(t));
    end
  end

  // the top's own chains are stitched after placement
  assign scan_out[11:10] = 2'b00;

  // thread partitions
  exu_thread u_thread0 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .thread_index    (2'd0),
    .fe_valid        (thread_fe_valid[0]),
    .fe_op_valid     (fe_op_valid),
    .fe_op0          (fe_op0),
    .fe_op1          (fe_op1),
    .credit_valid    (fe_credit_valid[0]),
    .credit_count    (fe_credit_count[4:0]),
    .redir_valid     (redirect_request[0]),
    .redir_pc        (redirect_target[0]),
    .cand_valid      (cand_valid[0]),
    .cand_pipe0      (cand_pipe0[0]),
    .cand_pipe1      (cand_pipe1[0]),
    .cand_mem        (cand_mem[0]),
    .cand_div        (cand_div[0]),
    .grant           (grant[0]),
    .iss             (issue[0]),
    .wb_valid        (wb_valid[0]),
    .wb_rd           (wb_rd[0]),
    .wb_data         (wb_data[0]),
    .wb_flip         (wb_flip[0]),
    .rel_valid       (rel_valid[0]),
    .rel_rd          (rel_rd[0]),
    .wb_hold         (wb_hold[0]),
    .stop_load_error (stop_load_error[0]),
    .evt_valid       (evt_valid[0]),
    .evt_kind        (evt_kind[0]),
    .evt_cause       (evt_cause[0]),
    .evt_data        (evt_data[0]),
    .evt_pc          (evt_pc[0]),
    .halted          (halted[0]),
    .stop_cause      (stop_cause[1:0]),
    .rf_ready        (rf_ready[0])
  );

  exu_thread u_thread1 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .thread_index    (2'd1),
    .fe_valid        (thread_fe_valid[1]),
    .fe_op_valid     (fe_op_valid),
    .fe_op0          (fe_op0),
    .fe_op1          (fe_op1),
    .credit_valid    (fe_credit_valid[1]),
    .credit_count    (fe_credit_count[9:5]),
    .redir_valid     (redirect_request[1]),
    .redir_pc        (redirect_target[1]),
    .cand_valid      (cand_valid[1]),
    .cand_pipe0      (cand_pipe0[1]),
    .cand_pipe1      (cand_pipe1[1]),
    .cand_mem        (cand_mem[1]),
    .cand_div        (cand_div[1]),
    .grant           (grant[1]),
    .iss             (issue[1]),
    .wb_valid        (wb_valid[1]),
    .wb_rd           (wb_rd[1]),
    .wb_data         (wb_data[1]),
    .wb_flip         (wb_flip[1]),
    .rel_valid       (rel_valid[1]),
    .rel_rd          (rel_rd[1]),
    .wb_hold         (wb_hold[1]),
    .stop_load_error (stop_load_error[1]),
    .evt_valid       (evt_valid[1]),
    .evt_kind        (evt_kind[1]),
    .evt_cause       (evt_cause[1]),
    .evt_data        (evt_data[1]),
    .evt_pc          (evt_pc[1]),
    .halted          (halted[1]),
    .stop_cause      (stop_cause[3:2]),
    .rf_ready        (rf_ready[1])
  );

  exu_thread u_thread2 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .thread_index    (2'd2),
    .fe_valid        (thread_fe_valid[2]),
    .fe_op_valid     (fe_op_valid),
    .fe_op0          (fe_op0),
    .fe_op1          (fe_op1),
    .credit_valid    (fe_credit_valid[2]),
    .credit_count    (fe_credit_count[14:10]),
    .redir_valid     (redirect_request[2]),
    .redir_pc        (redirect_target[2]),
    .cand_valid      (cand_valid[2]),
    .cand_pipe0      (cand_pipe0[2]),
    .cand_pipe1      (cand_pipe1[2]),
    .cand_mem        (cand_mem[2]),
    .cand_div        (cand_div[2]),
    .grant           (grant[2]),
    .iss             (issue[2]),
    .wb_valid        (wb_valid[2]),
    .wb_rd           (wb_rd[2]),
    .wb_data         (wb_data[2]),
    .wb_flip         (wb_flip[2]),
    .rel_valid       (rel_valid[2]),
    .rel_rd          (rel_rd[2]),
    .wb_hold         (wb_hold[2]),
    .stop_load_error (stop_load_error[2]),
    .evt_valid       (evt_valid[2]),
    .evt_kind        (evt_kind[2]),
    .evt_cause       (evt_cause[2]),
    .evt_data        (evt_data[2]),
    .evt_pc          (evt_pc[2]),
    .halted          (halted[2]),
    .stop_cause      (stop_cause[5:4]),
    .rf_ready        (rf_ready[2])
  );

  exu_thread u_thread3 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .thread_index    (2'd3),
    .fe_valid        (thread_fe_valid[3]),
    .fe_op_valid     (fe_op_valid),
    .fe_op0          (fe_op0),
    .fe_op1          (fe_op1),
    .credit_valid    (fe_credit_valid[3]),
    .credit_count    (fe_credit_count[19:15]),
    .redir_valid     (redirect_request[3]),
    .redir_pc        (redirect_target[3]),
    .cand_valid      (cand_valid[3]),
    .cand_pipe0      (cand_pipe0[3]),
    .cand_pipe1      (cand_pipe1[3]),
    .cand_mem        (cand_mem[3]),
    .cand_div        (cand_div[3]),
    .grant           (grant[3]),
    .iss             (issue[3]),
    .wb_valid        (wb_valid[3]),
    .wb_rd           (wb_rd[3]),
    .wb_data         (wb_data[3]),
    .wb_flip         (wb_flip[3]),
    .rel_valid       (rel_valid[3]),
    .rel_rd          (rel_rd[3]),
    .wb_hold         (wb_hold[3]),
    .stop_load_error (stop_load_error[3]),
    .evt_valid       (evt_valid[3]),
    .evt_kind        (evt_kind[3]),
    .evt_cause       (evt_cause[3]),
    .evt_data        (evt_data[3]),
    .evt_pc          (evt_pc[3]),
    .halted          (halted[3]),
    .stop_cause      (stop_cause[7:6]),
    .rf_ready        (rf_ready[3])
  );

  // execution partition
  exu_exec u_exec (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8]),
    .ex_op        (ex_op),
    .ex_result    (ex_result),
    .mul_result   (mul_result),
    .div_result   (div_result),
    .load_result  (load_result),
    .st_accept    (st_accept),
    .dc_req_valid (dc_req_valid),
    .dc_req_write (dc_req_write),
    .dc_req_addr  (dc_req_addr),
    .dc_req_wdata (dc_req_wdata),
    .dc_req_be    (dc_req_be),
    .dc_req_tid   (dc_req_tid),
    .dc_req_ready (dc_req_ready),
    .dc_rsp_valid (dc_rsp_valid),
    .dc_rsp_data  (dc_rsp_data),
    .dc_rsp_tid   (dc_rsp_tid),
    .dc_rsp_error (dc_rsp_error)
  );

  // issue
  exu_pick u_pick (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .cand_valid   (cand_valid),
    .cand_pipe0   (cand_pipe0),
    .cand_pipe1   (cand_pipe1),
    .cand_mem     (cand_mem),
    .cand_div     (cand_div),
    .grant        (grant),
    .pick_valid   (pick_valid),
    .pick_tid     (pick_tid),
    .pick_slot    (pick_slot),
    .cancel_event (cancel_event),
    .div_release  (div_release),
    .mrq_free     (mrq_free)
  );

  exu_crossbar u_crossbar (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .pick_valid   (pick_valid),
    .pick_tid     (pick_tid),
    .pick_slot    (pick_slot),
    .issue        (issue),
    .slot_valid   (slot_valid),
    .slot_tid     (slot_tid),
    .slot_younger (slot_younger),
    .slot_op      (slot_op)
  );

  exu_bypass u_bypass (
    .clk          (clk),
    .scan_en      (scan_en),
    .core_rst_n   (core_rst_n),
    .slot_valid   (slot_valid),
    .slot_tid     (slot_tid),
    .slot_younger (slot_younger),
    .slot_op      (slot_op),
    .ex_result    (ex_result),
    .mul_result   (mul_result),
    .fixed_write  (fixed_write),
    .fixed_rd     (fixed_rd),
    .fixed_data   (fixed_data),
    .ex_op        (ex_op)
  );

  // results
  exu_writeback u_writeback (
    .clk                     (clk),
    .scan_en                 (scan_en),
    .core_rst_n              (core_rst_n),
    .ex_result               (ex_result),
    .mul_result              (mul_result),
    .div_result              (div_result),
    .load_result             (load_result),
    .st_accept               (st_accept),
    .inject_arm              (inject_arm),
    .inject_thread           (inject_thread),
    .inject_mask             (inject_mask),
    .inject_done             (inject_done),
    .wb_valid                (wb_valid),
    .wb_rd                   (wb_rd),
    .wb_data                 (wb_data),
    .wb_flip                 (wb_flip),
    .rel_valid               (rel_valid),
    .rel_rd                  (rel_rd),
    .wb_hold                 (wb_hold),
    .stop_load_error         (stop_load_error),
    .evt_valid               (evt_valid),
    .evt_kind                (evt_kind),
    .evt_cause               (evt_cause),
    .evt_data                (evt_data),
    .evt_pc                  (evt_pc),
    .fixed_write             (fixed_write),
    .fixed_rd                (fixed_rd),
    .fixed_data              (fixed_data),
    .cancel_event            (cancel_event),
    .div_release             (div_release),
    .mrq_free                (mrq_free),
    .retire_count            (retire_count),
    .ecc_corrected_count     (ecc_corrected_count),
    .ecc_uncorrectable_count (ecc_uncorrectable_count)
  );

  exu_redirect_merge u_redirect_merge (
    .clk               (clk),
    .scan_en           (scan_en),
    .core_rst_n        (core_rst_n),
    .redirect_request  (redirect_request),
    .redirect_target   (redirect_target),
    .fe_redirect_valid (fe_redirect_valid),
    .fe_redirect_tid   (fe_redirect_tid),
    .fe_redirect_pc    (fe_redirect_pc)
  );

  // axi4-lite registers
  exu_axi_slave u_axi_slave (
    .axi_clk             (axi_clk),
    .axi_logic_rst_n     (axi_logic_rst_n),
    .axi_port_rst_n      (axi_port_rst_n),
    .reset_idle          (reset_idle),
    .core_run            (core_run),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .write_request       (write_request),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_strobe        (write_strobe),
    .write_address_valid (write_address_valid),
    .read_address        (read_address),
    .read_data           (read_data),
    .read_address_valid  (read_address_valid)
  );

  exu_control_registers u_control_registers (
    .clk                     (clk),
    .scan_en                 (scan_en),
    .core_rst_n              (core_rst_n),
    .axi_phase               (axi_phase),
    .write_request           (write_request),
    .write_address           (write_address),
    .write_data              (write_data),
    .write_strobe            (write_strobe),
    .write_address_valid     (write_address_valid),
    .read_address            (read_address),
    .read_data               (read_data),
    .read_address_valid      (read_address_valid),
    .halted                  (halted),
    .stop_cause              (stop_cause),
    .rf_ready                (rf_ready),
    .retire_count            (retire_count),
    .ecc_corrected_count     (ecc_corrected_count),
    .ecc_uncorrectable_count (ecc_uncorrectable_count),
    .inject_arm              (inject_arm),
    .inject_thread           (inject_thread),
    .inject_mask             (inject_mask),
    .inject_done             (inject_done)
  );

endmodule
