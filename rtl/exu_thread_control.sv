module exu_thread_control
  import exu_pkg::*;
#(
  parameter int DEPTH = IBUF_DEPTH
) (
  input  logic                clk,
  input  logic                rst_n,
  output logic                reset_n,
  input  logic                evt_valid,
  input  logic [2:0]          evt_kind,
  input  logic [31:0]         evt_data,
  input  logic                stop_load_error,
  input  logic [XLEN-1:0]     trap_vector,
  input  logic [CREDIT_W-1:0] release_count,
  input  logic                release_some,
  output logic                flush,
  output logic                take_trap,
  output logic                take_mret,
  output logic                take_write,
  output logic                link_epoch,
  output logic                issue_epoch,
  output logic                clearing,
  output logic [4:0]          clear_address,
  output logic                credit_valid,
  output logic [4:0]          credit_count,
  output logic                redir_valid,
  output logic [31:0]         redir_pc,
  output logic                halted,
  output logic [1:0]          stop_cause,
  output logic                rf_ready
);

  logic event_taken;
  logic cancel;
  logic redirect;
  logic stop_ecc;
  logic stop_load;
  logic clear_done;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // event decode
  assign event_taken = evt_valid && !halted;
  assign take_trap = event_taken && (evt_kind == EVT_TRAP);
  assign take_mret = event_taken && (evt_kind == EVT_MRET);
  assign take_write = event_taken && (evt_kind == EVT_CSR);
  assign stop_ecc = event_taken && (evt_kind == EVT_STOP_ECC);
  assign redirect = event_taken && ((evt_kind == EVT_REDIRECT) || (evt_kind == EVT_TRAP) || (evt_kind == EVT_MRET));
  assign cancel = redirect || stop_ecc;
  assign stop_load = stop_load_error && !halted;
  assign flush = cancel || stop_load;

  // epochs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_epoch <= 1'b0;
      link_epoch <= 1'b0;
    end else if (cancel) begin
      issue_epoch <= !issue_epoch;
      link_epoch <= !link_epoch;
    end
  end

  // redirect request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      redir_valid <= 1'b0;
    end else begin
      redir_valid <= redirect;
    end
  end

  always_ff @(posedge clk) begin
    if (redirect) begin
      redir_pc <= (evt_kind == EVT_TRAP) ? trap_vector : evt_data;
    end
  end

  // halting
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      halted <= 1'b0;
      stop_cause <= STOP_NONE;
    end else if (stop_ecc) begin
      halted <= 1'b1;
      stop_cause <= STOP_ECC;
    end else if (stop_load) begin
      halted <= 1'b1;
      stop_cause <= STOP_LOAD_ERROR;
    end
  end

  // register-file clear and first credits
  assign clear_done = clearing && (clear_address == 5'd31);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
      rf_ready <= 1'b0;
    end else if (clearing) begin
      clearing <= !clear_done;
      clear_address <= clear_address + 5'd1;
      rf_ready <= clear_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_valid <= 1'b0;
      credit_count <= '0;
    end else begin
      credit_valid <= clear_done || release_some;
      credit_count <= clear_done ? CREDIT_W'(DEPTH) : release_count;
    end
  end

endmodule
