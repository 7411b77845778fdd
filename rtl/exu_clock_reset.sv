module exu_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  input  logic scan_en,
  output logic axi_clk,
  output logic axi_phase,
  output logic partition_rst_n,
  output logic core_rst_n,
  output logic core_run,
  output logic axi_logic_rst_n,
  output logic axi_port_rst_n,
  output logic reset_idle
);

  logic rst_q1;
  logic rst_q2;
  logic axi_rst_q1;
  logic [3:0] axi_reset_age;
  logic force_divider;
  logic div_en;

  // core reset pipeline
  always_ff @(posedge clk) begin
    rst_q1 <= rst_n;
    rst_q2 <= rst_q1;
    core_rst_n <= rst_q2;
  end

  // the port is an axi input and is taken in at an axi edge, so that it has the whole axi period. the axi
  // logic takes its reset from a core register one core edge later, so every reset path into the axi domain
  // is timed as core to axi. outside a forced divider this gives the same edges as sampling the port at the
  // core edge between two axi edges and registering it twice, since the port changes only after an axi edge
  always_ff @(posedge axi_clk) begin
    axi_rst_q1 <= s_axi_aresetn;
  end

  always_ff @(posedge clk) begin
    axi_logic_rst_n <= axi_rst_q1;
  end

  // forcing starts only after the axi logic has been held in reset across two free axi edges, so that
  // its registers already hold their reset values and no axi path launched at a free edge is still
  // settling at the first forced edge, which comes one core period later
  always_ff @(posedge clk) begin
    axi_reset_age <= {axi_reset_age[2:0], axi_logic_rst_n};
  end

  // axi clock divider
  assign force_divider = !rst_q2 && !axi_rst_q1 && !axi_logic_rst_n && !(|axi_reset_age);

  // div_en has no reset of its own and is held high while both resets are asserted, so that the axi domain
  // is clocked on every core edge and takes its reset
  always_ff @(posedge clk) begin
    div_en <= force_divider || !div_en;
  end

  exu_clock_gate u_axi_clock_gate (
    .clk     (clk),
    .enable  (div_en),
    .scan_en (scan_en),
    .gclk    (axi_clk)
  );

  assign axi_phase = div_en;

  // reset distribution
  assign partition_rst_n = rst_q2;
  assign core_run = rst_q1 && rst_q2 && core_rst_n;
  assign axi_port_rst_n = axi_rst_q1;
  assign reset_idle = core_run && axi_rst_q1 && axi_logic_rst_n;

endmodule
