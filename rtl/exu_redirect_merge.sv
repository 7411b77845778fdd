module exu_redirect_merge (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             core_rst_n,

  input  logic [3:0]       redirect_request,
  input  logic [3:0][31:0] redirect_target,

  output logic             fe_redirect_valid,
  output logic [1:0]       fe_redirect_tid,
  output logic [31:0]      fe_redirect_pc
);

  logic [3:0]       pending;
  logic [3:0][31:0] pending_target;
  logic [3:0]       candidate;
  logic [3:0]       chosen;
  logic [1:0]       chosen_tid;
  logic [31:0]      chosen_target;

  // lowest thread first
  assign candidate = pending | redirect_request;

  always_comb begin
    chosen = 4'd0;
    chosen_tid = 2'd0;
    chosen_target = redirect_target[0];
    for (int t = 3; t >= 0; t--) begin
      if (candidate[t]) begin
        chosen = 4'd0;
        chosen[t] = 1'b1;
        chosen_tid = 2'(t);
        chosen_target = pending[t] ? pending_target[t] : redirect_target[t];
      end
    end
  end

  // requests that lose are held
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending <= 4'd0;
    end else begin
      pending <= candidate & ~chosen;
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_target
    logic target_clock;

    exu_clock_gate u_gate (
      .clk     (clk),
      .enable  (redirect_request[t]),
      .scan_en (scan_en),
      .gclk    (target_clock)
    );

    logic [31:0] target_q;

    always_ff @(posedge target_clock) begin
      if (redirect_request[t]) begin
        target_q <= redirect_target[t];
      end
    end

    assign pending_target[t] = target_q;
  end

  // registered west-edge outputs
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fe_redirect_valid <= 1'b0;
      fe_redirect_tid <= 2'd0;
    end else begin
      fe_redirect_valid <= |candidate;
      fe_redirect_tid <= chosen_tid;
    end
  end

  always_ff @(posedge clk) begin
    fe_redirect_pc <= chosen_target;
  end

endmodule
