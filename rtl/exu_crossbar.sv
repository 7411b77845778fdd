module exu_crossbar
  import exu_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst_n,

  input  logic [1:0]           pick_valid,
  input  logic [1:0][1:0]      pick_tid,
  input  logic [1:0]           pick_slot,

  input  issue_t [3:0][1:0]    issue,

  output logic [1:0]           slot_valid,
  output logic [1:0][1:0]      slot_tid,
  output logic [1:0]           slot_younger,
  output issue_t [1:0]         slot_op
);

  // pick record, one stage each for PK, RA and RD
  logic [2:0][1:0]      record_valid;
  logic [2:0][1:0][1:0] record_tid;
  logic [2:0][1:0]      record_slot;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      record_valid <= '0;
    end else begin
      record_valid <= {record_valid[1:0], pick_valid};
    end
  end

  always_ff @(posedge clk) begin
    record_tid <= {record_tid[1:0], pick_tid};
    record_slot <= {record_slot[1:0], pick_slot};
  end

  // pipe slot registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_valid <= 2'b00;
    end else begin
      slot_valid <= record_valid[2];
    end
  end

  // slot b is the younger op of a pair from one thread
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      slot_tid[p] <= record_tid[2][p];
      slot_younger[p] <= record_slot[2][p];
      slot_op[p] <= issue[record_tid[2][p]][record_slot[2][p]];
    end
  end

endmodule
