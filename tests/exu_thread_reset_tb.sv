`timescale 1ns / 1ps

module exu_thread_reset_tb;

  import exu_pkg::*;

  // minimum reset lengths
  localparam int JOINT_RESET_CYCLES = 8;
  localparam int CORE_RESET_CYCLES = 4;

  localparam int CHECK_CYCLES = 200;
  localparam real PERIOD_NS = 1.25;
  localparam real SHIFT_PERIOD_NS = 10.0;

  logic                 clk;
  real                  period_ns;
  logic                 rst_n;
  logic                 scan_en;
  logic [1:0]           scan_in;
  logic [1:0]           scan_out;
  logic                 partition_rst_n;
  logic [1:0]           grant;
  logic                 wb_valid;
  logic [1:0]           rel_valid;
  logic                 wb_hold;
  logic                 stop_load_error;
  logic                 evt_valid;
  logic                 credit_valid;
  logic [CREDIT_W-1:0]  credit_count;
  logic                 redir_valid;
  logic [31:0]          redir_pc;
  logic [1:0]           cand_valid;
  logic [1:0]           cand_pipe0;
  logic [1:0]           cand_pipe1;
  logic [1:0]           cand_mem;
  logic [1:0]           cand_div;
  logic [2*ISSUE_W-1:0] iss;
  logic                 halted;
  logic [1:0]           stop_cause;
  logic                 rf_ready;

  logic [2:0]  top_reset;
  logic        top_idle;
  logic [7:0]  top_state;
  logic        unknown_start;
  int          seed;
  logic [31:0] top_random;
  logic [31:0] pattern_random;
  int          errors;
  int          checked;
  int          cycle;

  // front end port, data unknown
  exu_thread dut (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .thread_index    (2'd0),
    .fe_valid        (1'b0),
    .fe_op_valid     (2'bx),
    .fe_op0          ({OP_W{1'bx}}),
    .fe_op1          ({OP_W{1'bx}}),
    .credit_valid    (credit_valid),
    .credit_count    (credit_count),
    .redir_valid     (redir_valid),
    .redir_pc        (redir_pc),
    .cand_valid      (cand_valid),
    .cand_pipe0      (cand_pipe0),
    .cand_pipe1      (cand_pipe1),
    .cand_mem        (cand_mem),
    .cand_div        (cand_div),
    .grant           (grant),
    .iss             (iss),
    .wb_valid        (wb_valid),
    .wb_rd           (5'bx),
    .wb_data         (32'bx),
    .wb_flip         (39'bx),
    .rel_valid       (rel_valid),
    .rel_rd          (10'bx),
    .wb_hold         (wb_hold),
    .stop_load_error (stop_load_error),
    .evt_valid       (evt_valid),
    .evt_kind        (3'bx),
    .evt_cause       (4'bx),
    .evt_data        (32'bx),
    .evt_pc          (32'bx),
    .halted          (halted),
    .stop_cause      (stop_cause),
    .rf_ready        (rf_ready)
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

  // top reset flops and thread inputs
  // these are scan flops of the top, so a shift leaves them random like the partition's own
  always @(posedge clk) begin
    if (scan_en === 1'b1) begin
      top_reset <= next_random(top_random);
      top_idle <= 1'b0;
    end else begin
      top_reset <= {top_reset[1:0], rst_n};
      if (top_reset[2] === 1'b0) top_idle <= 1'b1;
    end
    top_state <= unknown_start ? 'x : next_random(top_random);
  end

  assign partition_rst_n = top_reset[1];

  initial top_idle = 1'b0;

  // pick of a lone thread
  assign grant[0] = cand_valid[0] && (top_idle ? 1'b1 : top_state[0]);
  assign grant[1] = cand_valid[0] && cand_valid[1] &&
                    (top_idle ? ((cand_pipe0[0] && cand_pipe1[1]) || (cand_pipe1[0] && cand_pipe0[1])) : top_state[1]);
  assign wb_valid = top_idle ? 1'b0 : top_state[2];
  assign rel_valid = top_idle ? 2'b00 : top_state[4:3];
  assign wb_hold = top_idle ? 1'b0 : top_state[5];
  assign stop_load_error = top_idle ? 1'b0 : top_state[6];
  assign evt_valid = top_idle ? 1'b0 : top_state[7];

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic void unknown(string name);
    errors++;
    if (errors <= 20) $display("reset check: %s is unknown in cycle %0d", name, cycle);
  endfunction

  function automatic void unexpected(string name);
    errors++;
    if (errors <= 20) $display("reset check: %s is high in cycle %0d with no op sent", name, cycle);
  endfunction

  // control outputs
  task automatic check_outputs();
    if ($isunknown(credit_valid)) unknown("credit_valid");
    if (credit_valid === 1'b1 && $isunknown(credit_count)) unknown("credit_count");
    if ($isunknown(redir_valid)) unknown("redir_valid");
    if ($isunknown(cand_valid)) unknown("cand_valid");
    for (int slot = 0; slot < 2; slot++) begin
      if (cand_valid[slot] === 1'b1
          && $isunknown({cand_pipe0[slot], cand_pipe1[slot], cand_mem[slot], cand_div[slot]})) begin
        unknown($sformatf("cand_pipe0, cand_pipe1, cand_mem or cand_div of slot %0d", slot));
      end
    end
    if ($isunknown(halted)) unknown("halted");
    if ($isunknown(stop_cause)) unknown("stop_cause");
    if ($isunknown(rf_ready)) unknown("rf_ready");
    if (redir_valid === 1'b1) unexpected("redir_valid");
    if (cand_valid !== 2'b00 && !$isunknown(cand_valid)) unexpected("cand_valid");
    if (halted === 1'b1) unexpected("halted");
  endtask

  // outputs and liveness
  // a thread held in reset shows nothing unknown, so the clear's credits and rf_ready are required
  task automatic watch(string name, int cycles);
    int credits;
    credits = 0;
    for (int c = 1; c <= cycles; c++) begin
      @(negedge clk);
      check_outputs();
      checked++;
      if (credit_valid === 1'b1) credits += int'(credit_count);
    end
    if (credits != IBUF_DEPTH) begin
      errors++;
      $display("reset check: after %s the thread returned %0d credits", name, credits);
    end
    if (rf_ready !== 1'b1) begin
      errors++;
      $display("reset check: after %s rf_ready is %b", name, rf_ready);
    end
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
    $display("reset check: %s: scan_out %b", when, scan_out);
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
    if (longest == 0) $fatal(1, "reset check: a random start needs the chains of a netlist");
    period_ns = SHIFT_PERIOD_NS;
    scan_en = 1'b1;
    scan_in = 2'(next_random(pattern_random));
    repeat (longest) begin
      @(posedge clk);
      #(SHIFT_PERIOD_NS / 4.0);
      scan_in = 2'(next_random(pattern_random));
    end
    @(negedge clk);
    scan_en = 1'b0;
    scan_in = 2'b00;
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
    scan_en = 1'b0;
    scan_in = 2'b00;
    errors = 0;
    checked = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    unknown_start = seed == 0;
    pattern_random = 32'h9E37_79B9 ^ 32'(seed);
    top_random = 32'h7F4A_7C15 ^ 32'(seed);
    if (unknown_start) begin
      #(PERIOD_NS / 4.0);
    end else begin
      shift_random_state();
    end
    report_state("start");
    $display("reset check: exu_thread, %s start", unknown_start ? "all-X" : $sformatf("seed %0d", seed));

    // power-up reset, then rst_n alone
    repeat (JOINT_RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    watch("the power-up reset", CHECK_CYCLES);
    rst_n <= 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    watch("rst_n alone", CHECK_CYCLES);
    report_state("end");

    if (errors == 0) begin
      $display("RESET CHECK PASS: %0d cycles checked, %0d cycles run", checked, cycle);
    end else begin
      $error("RESET CHECK FAIL: %0d findings in %0d cycles checked", errors, checked);
    end
    $finish;
  end

endmodule
