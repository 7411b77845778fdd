`timescale 1ns / 1ps

module exu_scan_final_tb;

  localparam int CHAINS = 12;
  localparam int PATTERN_BITS = 64;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  int                length [CHAINS];
  logic              pattern [CHAINS][];
  int                errors [CHAINS];
  int                total_errors;
  int                longest;
  logic [31:0]       lfsr;
  real               shift_period;
  real               capture_period;
  string             result_file;

  exu_top dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .fe_valid          (1'b0),
    .fe_tid            (2'd0),
    .fe_op_valid       (2'd0),
    .fe_op0            (80'd0),
    .fe_op1            (80'd0),
    .fe_credit_valid   (),
    .fe_credit_count   (),
    .fe_redirect_valid (),
    .fe_redirect_tid   (),
    .fe_redirect_pc    (),
    .dc_req_valid      (),
    .dc_req_write      (),
    .dc_req_addr       (),
    .dc_req_wdata      (),
    .dc_req_be         (),
    .dc_req_tid        (),
    .dc_req_ready      (1'b0),
    .dc_rsp_valid      (1'b0),
    .dc_rsp_data       (32'd0),
    .dc_rsp_tid        (2'd0),
    .dc_rsp_error      (1'b0),
    .s_axi_aresetn     (1'b1),
    .s_axi_awvalid     (1'b0),
    .s_axi_awready     (),
    .s_axi_awaddr      (12'd0),
    .s_axi_awprot      (3'd0),
    .s_axi_wvalid      (1'b0),
    .s_axi_wready      (),
    .s_axi_wdata       (32'd0),
    .s_axi_wstrb       (4'd0),
    .s_axi_bvalid      (),
    .s_axi_bready      (1'b0),
    .s_axi_bresp       (),
    .s_axi_arvalid     (1'b0),
    .s_axi_arready     (),
    .s_axi_araddr      (12'd0),
    .s_axi_arprot      (3'd0),
    .s_axi_rvalid      (),
    .s_axi_rready      (1'b0),
    .s_axi_rdata       (),
    .s_axi_rresp       (),
    .axi_phase         ()
  );

  function automatic void report(int chain, string message);
    errors[chain]++;
    if (errors[chain] <= 3) $display("scan final: chain %0d: %s", chain, message);
  endfunction

  // shift edge, inputs at a quarter period
  task automatic shift_edge(input logic [CHAINS-1:0] next_in, input logic next_enable);
    clk = 1'b1;
    #(shift_period / 4.0);
    scan_in = next_in;
    scan_en = next_enable;
    #(shift_period / 4.0);
    clk = 1'b0;
    #(shift_period / 4.0);
  endtask

  task automatic finish_cycle();
    #(shift_period / 4.0);
  endtask

  function automatic logic [CHAINS-1:0] pattern_bits(int bit_index);
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) bits[chain] = pattern[chain][bit_index];
    return bits;
  endfunction

  // pattern through the chains
  // the scan flops have only QN, so a chain of odd length inverts the pattern
  task automatic shift_test();
    int cycles;
    cycles = longest + PATTERN_BITS;
    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      shift_edge(pattern_bits(edge_index), 1'b1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        logic expected;
        first = edge_index - length[chain];
        if (first < 0) begin
          if (!$isunknown(scan_out[chain])) begin
            report(chain, $sformatf("output known after %0d shifts, chain length %0d", edge_index, length[chain]));
          end
        end else if (first < PATTERN_BITS) begin
          expected = pattern[chain][first] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            report(chain, $sformatf("bit %0d leaves as %b after %0d shifts, expected %b", first, scan_out[chain],
                                    edge_index, expected));
          end
        end
      end
      finish_cycle();
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan final: chain %0d: %0d flops, %s, %0d findings", chain, length[chain],
               length[chain] % 2 ? "inverted" : "true", errors[chain]);
      total_errors += errors[chain];
    end
    if (total_errors == 0) begin
      $display("SCAN FINAL PASS: %0d chains, %0d shifts at %.3f ns", CHAINS, cycles, shift_period);
    end else begin
      $error("SCAN FINAL FAIL: %0d findings", total_errors);
    end
  endtask

  // launch on capture
  // scan_en changes at least a quarter shift period away from every edge because the constraints time it
  // in neither mode
  task automatic capture_test();
    string captured [CHAINS];
    int file;

    for (int edge_index = 1; edge_index < longest; edge_index++) begin
      shift_edge(pattern_bits(edge_index), 1'b1);
      finish_cycle();
    end
    shift_edge(pattern_bits(longest), 1'b0);
    finish_cycle();

    clk = 1'b1;
    #(capture_period / 2.0);
    clk = 1'b0;
    #(capture_period / 2.0);

    // the capture edge opens the loop and every later edge shifts, so the last flop of a chain leaves first
    for (int chain = 0; chain < CHAINS; chain++) captured[chain] = "";
    for (int edge_index = 0; edge_index < longest; edge_index++) begin
      shift_edge(pattern_bits(longest + edge_index + 1), 1'b1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index < length[chain]) begin
          captured[chain] = {captured[chain], $sformatf("%b", scan_out[chain])};
        end
      end
      finish_cycle();
    end

    // a bit that the capture left alone still shows the pattern as it was shifted in
    for (int chain = 0; chain < CHAINS; chain++) begin
      int changed;
      changed = 0;
      for (int bit_index = 0; bit_index < length[chain]; bit_index++) begin
        logic loaded;
        loaded = pattern[chain][longest - length[chain] + bit_index] ^ length[chain][0];
        if (captured[chain][bit_index] != (loaded ? "1" : "0")) changed++;
      end
      $display("scan final: chain %0d: %0d flops, %0d changed by the capture", chain, length[chain], changed);
    end

    file = $fopen(result_file, "w");
    if (file == 0) $fatal(1, "scan final: can't write %s", result_file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fdisplay(file, "chain %0d %0d %s", chain, length[chain], captured[chain]);
    end
    $fclose(file);
    $display("SCAN CAPTURE DONE: %0d chains, capture period %.3f ns, shift period %.3f ns", CHAINS, capture_period,
             shift_period);
  endtask

  initial begin
    total_errors = 0;
    longest = 0;
    lfsr = 32'hACE1_0001;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan final: no length for chain %0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    if (!$value$plusargs("shift_period=%f", shift_period) || shift_period <= 0.0) begin
      $fatal(1, "scan final: no shift period");
    end
    capture_period = 0.0;
    if ($value$plusargs("capture_period=%f", capture_period)) begin
      if (capture_period <= 0.0 || !$value$plusargs("result=%s", result_file)) begin
        $fatal(1, "scan final: a capture needs a period and a result file");
      end
    end

    // each chain gets its own pseudo-random stream
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[2 * longest + PATTERN_BITS + 1];
      for (int bit_index = 0; bit_index < pattern[chain].size(); bit_index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][bit_index] = lfsr[0];
      end
    end

    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = pattern_bits(0);
    #(shift_period);

    if (capture_period > 0.0) begin
      capture_test();
    end else begin
      shift_test();
    end
    $finish;
  end

endmodule
