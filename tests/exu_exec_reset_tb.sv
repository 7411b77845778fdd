`timescale 1ns / 1ps

module exu_exec_reset_tb;

  import exu_pkg::*;

  // minimum reset lengths
  localparam int JOINT_RESET_CYCLES = 8;
  localparam int CORE_RESET_CYCLES = 4;

  localparam int CHECK_CYCLES = 200;
  localparam int RESULT_LATENCY = 2;
  localparam real PERIOD_NS = 1.25;
  localparam real SHIFT_PERIOD_NS = 10.0;

  logic         clk;
  real          period_ns;
  logic         rst_n;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic         partition_rst_n;
  ex_op_t       pipe_op [2];
  ex_result_t   result [2];
  late_result_t mul_result;
  late_result_t div_result;
  late_result_t load_result;
  logic         st_accept;
  logic         dc_req_valid;
  logic         dc_req_write;
  logic [31:0]  dc_req_addr;
  logic [31:0]  dc_req_wdata;
  logic [3:0]   dc_req_be;
  logic [1:0]   dc_req_tid;

  logic        live_valid;
  ex_op_t      live_op;
  int          live_sent;

  logic [2:0]  top_reset;
  logic        top_idle;
  logic [1:0]  top_state;
  logic        unknown_start;
  int          seed;
  logic [31:0] top_random;
  logic [31:0] pattern_random;
  int          errors;
  int          checked;
  int          cycle;

  // cache ports as the top drives them
  exu_exec dut (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ex_op        ({pipe_op[1], pipe_op[0]}),
    .ex_result    ({result[1], result[0]}),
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
    .dc_req_ready (1'b1),
    .dc_rsp_valid (1'b0),
    .dc_rsp_data  (32'bx),
    .dc_rsp_tid   (2'bx),
    .dc_rsp_error (1'bx)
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

  // top reset flops and slot valids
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

  initial top_idle = 1'b0;

  assign partition_rst_n = top_reset[1];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pipe_op[p] = 'x;
      pipe_op[p].valid = top_idle ? 1'b0 : top_state[p];
    end
    if (live_valid) pipe_op[0] = live_op;
  end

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
  // the top uses every result flag as an enable of its own, so each flag must be known, not only the valid
  task automatic check_outputs();
    for (int p = 0; p < 2; p++) begin
      logic [6:0] flags;
      flags = {result[p].valid, result[p].retire, result[p].write, result[p].evt_valid, result[p].var_release,
               result[p].mrq_release, result[p].div_cancel};
      if ($isunknown(flags)) unknown($sformatf("valid, retire, write, evt_valid or a release of pipe %0d", p));
      else if (flags != 7'd0) unexpected($sformatf("a flag of pipe %0d", p));
    end
    if ($isunknown(mul_result.valid)) unknown("mul_result.valid");
    else if (mul_result.valid) unexpected("mul_result.valid");
    if ($isunknown(div_result.valid)) unknown("div_result.valid");
    else if (div_result.valid) unexpected("div_result.valid");
    if ($isunknown(load_result.valid)) unknown("load_result.valid");
    else if (load_result.valid) unexpected("load_result.valid");
    if ($isunknown(st_accept)) unknown("st_accept");
    else if (st_accept) unexpected("st_accept");
    if ($isunknown(dc_req_valid)) unknown("dc_req_valid");
    else if (dc_req_valid) unexpected("dc_req_valid");
  endtask

  task automatic watch(int cycles);
    for (int c = 1; c <= cycles; c++) begin
      @(negedge clk);
      check_outputs();
      checked++;
    end
  endtask

  // one live ALU op after reset
  // a partition held in reset shows no unknown flag, so the op must come back as a written, retired result
  task automatic send_live_op(string name);
    logic [31:0] sum;
    live_op = '0;
    live_op.valid = 1'b1;
    live_op.tid = 2'(live_sent);
    live_op.op_class = CLASS_ALU;
    live_op.func = ALU_ADD;
    live_op.writes_rd = 1'b1;
    live_op.rd = 5'(5 + live_sent);
    live_op.pc = 32'h0000_1000 + 32'(4 * live_sent);
    live_op.src1 = next_random(pattern_random);
    live_op.src2 = next_random(pattern_random);
    sum = live_op.src1 + live_op.src2;
    live_sent++;

    @(negedge clk);
    live_valid = 1'b1;
    for (int c = 1; c <= RESULT_LATENCY + 1; c++) begin
      @(negedge clk);
      live_valid = 1'b0;
      checked++;
      if (c != RESULT_LATENCY) begin
        check_outputs();
      end else if (result[0].valid !== 1'b1 || result[0].retire !== 1'b1 || result[0].write !== 1'b1
                   || result[0].evt_valid !== 1'b0 || result[0].tid !== live_op.tid || result[0].rd !== live_op.rd
                   || result[0].data !== sum) begin
        errors++;
        $display("reset check: after %s pipe 0 gave valid, retire, write, event %b%b%b%b, thread %0d, rd %0d, %s",
                 name, result[0].valid, result[0].retire, result[0].write, result[0].evt_valid, result[0].tid,
                 result[0].rd, $sformatf("data %h for a live ALU op, expected 1110, thread %0d, rd %0d, data %h",
                                         result[0].data, live_op.tid, live_op.rd, sum));
      end
    end
  endtask

  task automatic report_state(string when);
    int total;
    int low;
    int high;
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
    live_valid = 1'b0;
    live_sent = 0;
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
    $display("reset check: exu_exec, %s start", unknown_start ? "all-X" : $sformatf("seed %0d", seed));

    // power-up reset, then rst_n alone
    repeat (JOINT_RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    watch(CHECK_CYCLES);
    send_live_op("the power-up reset");
    rst_n <= 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    watch(CHECK_CYCLES);
    send_live_op("rst_n");
    report_state("end");

    if (errors == 0) begin
      $display("RESET CHECK PASS: %0d cycles checked, %0d cycles run", checked, cycle);
    end else begin
      $error("RESET CHECK FAIL: %0d findings in %0d cycles checked", errors, checked);
    end
    $finish;
  end

endmodule
