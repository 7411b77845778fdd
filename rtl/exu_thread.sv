module exu_thread
  import exu_pkg::*;
#(
  parameter int DEPTH = IBUF_DEPTH
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]           scan_out,
  input  logic [1:0]           thread_index,
  input  logic                 fe_valid,
  input  logic [1:0]           fe_op_valid,
  input  logic [OP_W-1:0]      fe_op0,
  input  logic [OP_W-1:0]      fe_op1,
  output logic                 credit_valid,
  output logic [CREDIT_W-1:0]  credit_count,
  output logic                 redir_valid,
  output logic [31:0]          redir_pc,
  output logic [1:0]           cand_valid,
  output logic [1:0]           cand_pipe0,
  output logic [1:0]           cand_pipe1,
  output logic [1:0]           cand_mem,
  output logic [1:0]           cand_div,
  input  logic [1:0]           grant,
  output logic [2*ISSUE_W-1:0] iss,
  input  logic                 wb_valid,
  input  logic [4:0]           wb_rd,
  input  logic [31:0]          wb_data,
  input  logic [38:0]          wb_flip,
  input  logic [1:0]           rel_valid,
  input  logic [9:0]           rel_rd,
  input  logic                 wb_hold,
  input  logic                 stop_load_error,
  input  logic                 evt_valid,
  input  logic [2:0]           evt_kind,
  input  logic [3:0]           evt_cause,
  input  logic [31:0]          evt_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]          evt_pc,
  // verilator lint_on UNUSEDSIGNAL
  output logic                 halted,
  output logic [1:0]           stop_cause,
  output logic                 rf_ready
);

  logic                  reset_n;
  logic                  flush;
  logic                  take_trap;
  logic                  take_mret;
  logic                  take_write;
  logic                  link_epoch;
  logic                  issue_epoch;
  logic                  clearing;
  logic [4:0]            clear_address;
  logic [XLEN-1:0]       trap_vector;
  logic [CREDIT_W-1:0]   release_count;

  logic                  release_some;
  fe_op_t [1:0]          head_op;
  logic [1:0][31:1]      head_destination;
  logic [1:0]            head_short_write;
  logic [1:0]            head_long_write;
  logic [1:0]            head_variable_write;
  logic [3:0]            oldest_valid;
  logic [3:0][5:0]       oldest_select;
  logic [5:0][31:1]      source_hazard;
  logic [3:0]            oldest_writes;
  logic [3:0]            oldest_short_write;
  logic [2:0]            oldest_solo;
  logic [2:0]            oldest_pair;

  logic [3:0]            read_enable;
  logic [3:0][4:0]       read_address;
  logic [3:0][ECC_W-1:0] read_word;

  logic                  csr_read_valid;
  logic [3:0]            csr_read_class;
  logic [3:0]            csr_read_func;
  logic [4:0]            csr_read_source;
  logic [11:0]           csr_read_address;
  logic [XLEN-1:0]       csr_read_data;
  logic                  csr_read_illegal;

  logic                  event_valid;
  logic [2:0]            event_kind;
  logic [3:0]            event_cause;
  logic [31:0]           event_data;
  logic [31:2]           event_pc;
  logic                  event_clock;

  // chains are stitched after placement
  assign scan_out = '0;

  // events are registered at the pin and act in the next cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= evt_valid;
    end
  end

  exu_clock_gate u_event_gate (
    .clk     (clk),
    .enable  (evt_valid),
    .scan_en (scan_en),
    .gclk    (event_clock)
  );

  always_ff @(posedge event_clock) begin
    event_kind <= evt_kind;
    event_cause <= evt_cause;
    event_data <= evt_data;
    event_pc <= evt_pc[31:2];
  end

  exu_thread_control #(
    .DEPTH (DEPTH)
  ) u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset_n         (reset_n),
    .evt_valid       (event_valid),
    .evt_kind        (event_kind),
    .evt_data        (event_data),
    .stop_load_error (stop_load_error),
    .trap_vector     (trap_vector),
    .release_count   (release_count),
    .release_some    (release_some),
    .flush           (flush),
    .take_trap       (take_trap),
    .take_mret       (take_mret),
    .take_write      (take_write),
    .link_epoch      (link_epoch),
    .issue_epoch     (issue_epoch),
    .clearing        (clearing),
    .clear_address   (clear_address),
    .credit_valid    (credit_valid),
    .credit_count    (credit_count),
    .redir_valid     (redir_valid),
    .redir_pc        (redir_pc),
    .halted          (halted),
    .stop_cause      (stop_cause),
    .rf_ready        (rf_ready)
  );

  exu_ibuf #(
    .DEPTH (DEPTH)
  ) u_ibuf (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .fe_valid            (fe_valid),
    .fe_op_valid         (fe_op_valid),
    .fe_op0              (fe_op0),
    .fe_op1              (fe_op1),
    .link_epoch          (link_epoch),
    .halted              (halted),
    .flush               (flush),
    .grant               (grant),
    .head_op             (head_op),
    .head_destination    (head_destination),
    .head_short_write    (head_short_write),
    .head_long_write     (head_long_write),
    .head_variable_write (head_variable_write),
    .head_pipe0          (cand_pipe0),
    .head_pipe1          (cand_pipe1),
    .head_memory         (cand_mem),
    .head_divide         (cand_div),
    .oldest_valid        (oldest_valid),
    .oldest_select       (oldest_select),
    .source_hazard       (source_hazard),
    .oldest_writes       (oldest_writes),
    .oldest_short_write  (oldest_short_write),
    .oldest_solo         (oldest_solo),
    .oldest_pair         (oldest_pair),
    .release_count       (release_count),
    .release_some        (release_some)
  );

  exu_scoreboard u_scoreboard (
    .clk                 (clk),
    .rst_n               (reset_n),
    .flush               (flush),
    .grant               (grant),
    .head_destination    (head_destination),
    .head_short_write    (head_short_write),
    .head_long_write     (head_long_write),
    .head_variable_write (head_variable_write),
    .oldest_valid        (oldest_valid),
    .oldest_select       (oldest_select),
    .source_hazard       (source_hazard),
    .oldest_writes       (oldest_writes),
    .oldest_short_write  (oldest_short_write),
    .oldest_solo         (oldest_solo),
    .oldest_pair         (oldest_pair),
    .rel_valid           (rel_valid),
    .rel_rd              (rel_rd),
    .wb_hold             (wb_hold),
    .cand_valid          (cand_valid)
  );

  exu_operand_read u_operand (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .grant            (grant),
    .head_op          (head_op),
    .issue_epoch      (issue_epoch),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_word        (read_word),
    .csr_read_valid   (csr_read_valid),
    .csr_read_class   (csr_read_class),
    .csr_read_func    (csr_read_func),
    .csr_read_source  (csr_read_source),
    .csr_read_address (csr_read_address),
    .csr_read_data    (csr_read_data),
    .csr_read_illegal (csr_read_illegal),
    .iss              (iss)
  );

  exu_csr_file u_csr (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .event_valid  (event_valid),
    .thread_index (thread_index),
    .read_valid   (csr_read_valid),
    .read_class   (csr_read_class),
    .read_func    (csr_read_func),
    .read_source  (csr_read_source),
    .read_address (csr_read_address),
    .read_data    (csr_read_data),
    .read_illegal (csr_read_illegal),
    .take_trap    (take_trap),
    .take_mret    (take_mret),
    .take_write   (take_write),
    .evt_cause    (event_cause),
    .evt_data     (event_data),
    .evt_pc       (event_pc),
    .trap_vector  (trap_vector)
  );

  exu_regfile u_regfile (
    .clk           (clk),
    .clearing      (clearing),
    .clear_address (clear_address),
    .wb_valid      (wb_valid),
    .wb_rd         (wb_rd),
    .wb_data       (wb_data),
    .wb_flip       (wb_flip),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_word     (read_word)
  );

endmodule
