`timescale 1ns / 1ps

module exu_top_reset_tb;

  import exu_pkg::*;

  // minimum reset lengths
  localparam int JOINT_RESET_CYCLES = 8;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 4;

  localparam int CHAINS = 12;
  localparam int CHECK_CYCLES = 400;
  localparam int SETTLE_CYCLES = 40;
  localparam real PERIOD_NS = 1.25;
  localparam real SHIFT_PERIOD_NS = 10.0;

  logic              clk;
  real               period_ns;
  logic              rst_n;
  logic              s_axi_aresetn;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [3:0]        fe_credit_valid;
  logic [19:0]       fe_credit_count;
  logic              fe_redirect_valid;
  logic [1:0]        fe_redirect_tid;
  logic [31:0]       fe_redirect_pc;
  logic              dc_req_valid;
  logic              dc_req_write;
  logic [31:0]       dc_req_addr;
  logic [31:0]       dc_req_wdata;
  logic [3:0]        dc_req_be;
  logic [1:0]        dc_req_tid;
  logic              s_axi_awready;
  logic              s_axi_wready;
  logic              s_axi_bvalid;
  logic [1:0]        s_axi_bresp;
  logic              s_axi_arready;
  logic              s_axi_rvalid;
  logic [31:0]       s_axi_rdata;
  logic [1:0]        s_axi_rresp;
  logic              axi_phase;

  int          seed;
  logic        unknown_start;
  logic [31:0] pattern_random;
  int          release_gap;
  int          errors;
  int          checked;
  int          cycle;

  // ports, data unknown
  exu_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .fe_valid          (1'b0),
    .fe_tid            (2'bx),
    .fe_op_valid       (2'b00),
    .fe_op0            ({OP_W{1'bx}}),
    .fe_op1            ({OP_W{1'bx}}),
    .fe_credit_valid   (fe_credit_valid),
    .fe_credit_count   (fe_credit_count),
    .fe_redirect_valid (fe_redirect_valid),
    .fe_redirect_tid   (fe_redirect_tid),
    .fe_redirect_pc    (fe_redirect_pc),
    .dc_req_valid      (dc_req_valid),
    .dc_req_write      (dc_req_write),
    .dc_req_addr       (dc_req_addr),
    .dc_req_wdata      (dc_req_wdata),
    .dc_req_be         (dc_req_be),
    .dc_req_tid        (dc_req_tid),
    .dc_req_ready      (1'b1),
    .dc_rsp_valid      (1'b0),
    .dc_rsp_data       (32'bx),
    .dc_rsp_tid        (2'bx),
    .dc_rsp_error      (1'bx),
    .s_axi_aresetn     (s_axi_aresetn),
    .s_axi_awvalid     (1'b0),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (12'bx),
    .s_axi_awprot      (3'bx),
    .s_axi_wvalid      (1'b0),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (32'bx),
    .s_axi_wstrb       (4'bx),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (1'b1),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (1'b0),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (12'bx),
    .s_axi_arprot      (3'bx),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (1'b1),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .axi_phase         (axi_phase)
  );

  exu_reset_probe probe ();

  initial begin
    clk = 1'b0;
    period_ns = PERIOD_NS;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int unknown_cycles [string];

  function automatic void unknown(string name);
    errors++;
    if (unknown_cycles.exists(name)) unknown_cycles[name]++;
    else unknown_cycles[name] = 1;
    if (errors <= 20) $display("reset check: %s is unknown in cycle %0d", name, cycle);
  endfunction

  // control outputs
  // scan_out is checked only in shift mode because the last flop of a chain may be a data register
  task automatic check_outputs();
    if ($isunknown(fe_credit_valid)) unknown("fe_credit_valid");
    for (int t = 0; t < NUM_THREADS; t++) begin
      if (fe_credit_valid[t] === 1'b1 && $isunknown(fe_credit_count[t*CREDIT_W +: CREDIT_W])) begin
        unknown($sformatf("fe_credit_count of thread %0d", t));
      end
    end
    if ($isunknown(fe_redirect_valid)) unknown("fe_redirect_valid");
    if (fe_redirect_valid === 1'b1 && $isunknown(fe_redirect_tid)) unknown("fe_redirect_tid");
    if ($isunknown(dc_req_valid)) unknown("dc_req_valid");
    if (dc_req_valid === 1'b1 && $isunknown({dc_req_write, dc_req_be, dc_req_tid})) unknown("dc_req_write, be or tid");
    if ($isunknown(s_axi_awready)) unknown("s_axi_awready");
    if ($isunknown(s_axi_wready)) unknown("s_axi_wready");
    if ($isunknown(s_axi_arready)) unknown("s_axi_arready");
    if ($isunknown(s_axi_bvalid)) unknown("s_axi_bvalid");
    if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) unknown("s_axi_bresp");
    if ($isunknown(s_axi_rvalid)) unknown("s_axi_rvalid");
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) unknown("s_axi_rresp");
    if ($isunknown(axi_phase)) unknown("axi_phase");
  endtask

  // outputs and liveness
  // a design held in reset shows nothing unknown, so the clear's credits and the divider's toggling are
  // required
  task automatic watch(string name, int cycles, logic credits_expected);
    int credits [NUM_THREADS];
    int phase_changes;
    logic last_phase;
    phase_changes = 0;
    for (int t = 0; t < NUM_THREADS; t++) credits[t] = 0;
    last_phase = axi_phase;
    for (int c = 1; c <= cycles; c++) begin
      @(negedge clk);
      check_outputs();
      checked++;
      for (int t = 0; t < NUM_THREADS; t++) begin
        if (fe_credit_valid[t] === 1'b1) credits[t] += int'(fe_credit_count[t*CREDIT_W +: CREDIT_W]);
      end
      if (c > SETTLE_CYCLES && axi_phase !== last_phase) phase_changes++;
      last_phase = axi_phase;
    end
    for (int t = 0; t < NUM_THREADS; t++) begin
      if (credits[t] != (credits_expected ? IBUF_DEPTH : 0)) begin
        errors++;
        $display("reset check: after %s thread %0d returned %0d credits", name, t, credits[t]);
      end
    end
    if (phase_changes != cycles - SETTLE_CYCLES) begin
      errors++;
      $display("reset check: after %s axi_phase changed %0d times in %0d cycles", name, phase_changes,
               cycles - SETTLE_CYCLES);
    end
  endtask

  // next axi_clk edge
  task automatic wait_axi_edge();
    for (int c = 0; c < 4; c++) begin
      @(posedge clk);
      if (axi_phase === 1'b1) return;
    end
    errors++;
    $display("reset check: no axi_clk edge in four core cycles from cycle %0d", cycle);
  endtask

  task automatic report_state(string when);
    int total;
    int low;
    int high;
    int unknown_words;
    if (probe.CHAINS == 0) return;
    probe.chain_flops(total, low, high);
    $display("reset check: %s: %0d chain flops, %0d low, %0d high, %0d unknown", when, total, low, high,
             total - low - high);
    probe.spare_flops(total, low, high);
    $display("reset check: %s: %0d spare flops, %0d low, %0d high, %0d unknown", when, total, low, high,
             total - low - high);
    probe.gate_latches(total, low, high);
    $display("reset check: %s: %0d clock-gate latches, %0d low, %0d high, %0d unknown", when, total, low, high,
             total - low - high);
    probe.sram_words(total, unknown_words);
    $display("reset check: %s: %0d SRAM words, %0d unknown", when, total, unknown_words);
    $display("reset check: %s: scan_out %b, div_en %b", when, scan_out, probe.divider_enable());
  endtask

  // random chain contents
  task automatic shift_random_state();
    int longest;
    int total;
    int low;
    int high;
    longest = 0;
    for (int chain = 0; chain < probe.CHAINS; chain++) begin
      if (probe.chain_length(chain) > longest) longest = probe.chain_length(chain);
    end
    if (probe.CHAINS != CHAINS || longest == 0) begin
      $fatal(1, "reset check: a random start needs the twelve chains of the netlist");
    end
    period_ns = SHIFT_PERIOD_NS;
    scan_en = 1'b1;
    scan_in = CHAINS'(next_random(pattern_random));
    repeat (longest) begin
      @(posedge clk);
      #(SHIFT_PERIOD_NS / 4.0);
      scan_in = CHAINS'(next_random(pattern_random));
    end
    @(negedge clk);
    scan_en = 1'b0;
    scan_in = '0;
    period_ns = PERIOD_NS;
    #(PERIOD_NS / 8.0);
    probe.chain_flops(total, low, high);
    if (low + high != total) begin
      errors++;
      $display("reset check: %0d chain flops unknown after %0d shifts, such as %s", total - low - high, longest,
               probe.first_unknown_flop());
    end
    $display("reset check: %0d shifts of seed %0d", longest, seed);
  endtask

  initial begin
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    checked = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    if (!$value$plusargs("release_gap=%d", release_gap)) release_gap = 0;
    unknown_start = seed == 0;
    pattern_random = 32'h9E37_79B9 ^ 32'(seed);
    if (unknown_start) begin
      #(PERIOD_NS / 4.0);
    end else begin
      shift_random_state();
    end
    report_state("start");
    $display("reset check: exu_top, %s start, joint reset of %0d cycles, release gap %0d",
             unknown_start ? "all-X" : $sformatf("seed %0d", seed), JOINT_RESET_CYCLES, release_gap);

    // power-up joint reset
    repeat (JOINT_RESET_CYCLES) @(posedge clk);
    if (release_gap == 0) begin
      rst_n <= 1'b1;
      s_axi_aresetn <= 1'b1;
    end else if (release_gap > 0) begin
      rst_n <= 1'b1;
      repeat (release_gap - 1) @(posedge clk);
      wait_axi_edge();
      s_axi_aresetn <= 1'b1;
    end else begin
      s_axi_aresetn <= 1'b1;
      repeat (-release_gap) @(posedge clk);
      rst_n <= 1'b1;
    end
    watch("the joint reset", CHECK_CYCLES, 1'b1);

    // later resets alone
    rst_n <= 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    watch("rst_n alone", CHECK_CYCLES / 2, 1'b1);
    wait_axi_edge();
    s_axi_aresetn <= 1'b0;
    repeat (AXI_RESET_CYCLES) @(posedge clk);
    wait_axi_edge();
    s_axi_aresetn <= 1'b1;
    watch("s_axi_aresetn alone", CHECK_CYCLES / 2, 1'b0);
    report_state("end");
    foreach (unknown_cycles[name]) $display("reset check: %s unknown in %0d cycles", name, unknown_cycles[name]);

    if (errors == 0) begin
      $display("RESET CHECK PASS: %0d cycles checked, %0d cycles run", checked, cycle);
    end else begin
      $error("RESET CHECK FAIL: %0d findings in %0d cycles checked", errors, checked);
    end
    $finish;
  end

endmodule
