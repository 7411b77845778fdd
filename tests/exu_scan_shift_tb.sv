`timescale 1ns / 1ps

module exu_scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int PATTERN_BITS = 64;
  localparam real PERIOD_NS = 10.0;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  int                length [CHAINS];
  logic              pattern [CHAINS][];
  int                errors [CHAINS];
  int                total_errors;
  int                cycles;
  logic [31:0]       lfsr;

  exu_top dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .scan_en           (1'b1),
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

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  function automatic void report(int chain, string message);
    errors[chain]++;
    if (errors[chain] <= 3) $display("scan shift: chain %0d: %s", chain, message);
  endfunction

  initial begin
    int longest;
    total_errors = 0;
    longest = 0;
    lfsr = 32'hACE1_0001;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan shift: no length for chain %0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + PATTERN_BITS;

    // each chain gets its own pseudo-random stream
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles + 1];
      for (int bit_index = 0; bit_index <= cycles; bit_index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][bit_index] = lfsr[0];
      end
    end

    // bit k is driven ahead of edge k + 1 and leaves the chain after edge k + length, inverted by each
    // flop, since the scan flops have QN only; before that the output still shows the unknown start
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      @(posedge clk);
      #(PERIOD_NS / 4.0);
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
        scan_in[chain] = pattern[chain][edge_index];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d: %0d flops, %s, %0d findings", chain, length[chain],
               length[chain] % 2 ? "inverted" : "true", errors[chain]);
      total_errors += errors[chain];
    end
    if (total_errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, cycles);
    end else begin
      $error("SCAN SHIFT FAIL: %0d findings", total_errors);
    end
    $finish;
  end

endmodule
