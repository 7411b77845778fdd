`timescale 1ns / 1ps

module exu_top_registers_tb;

  import exu_pkg::*;
  import exu_reference_model::*;
  import exu_tb_pkg::*;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_RETIRED = 12'h010;
  localparam logic [11:0] ADDRESS_ECC_CORRECTED = 12'h020;
  localparam logic [11:0] ADDRESS_ECC_UNCORRECTABLE = 12'h024;
  localparam logic [11:0] ADDRESS_INJECT_CTRL = 12'h030;
  localparam logic [11:0] ADDRESS_INJECT_MASK_LO = 12'h034;
  localparam logic [11:0] ADDRESS_INJECT_MASK_HI = 12'h038;
  localparam logic [31:0] ID_VALUE = 32'h4C58_0001;
  localparam logic [1:0] OKAY = 2'b00;

  // reset lengths
  localparam int POWER_UP_CYCLES = 10;
  localparam int AXI_RELEASE_LAG = 4;
  localparam int CORE_RESET_CYCLES = 4;

  // end of a phase
  localparam int IDLE_CYCLES = 60;
  localparam longint CYCLE_LIMIT = 40000;

  // csrs in program order
  localparam int CSRS = 8;
  localparam logic [11:0] CSR_ADDRESS [CSRS] = '{CSR_MSTATUS, CSR_MISA, CSR_MTVEC, CSR_MSCRATCH, CSR_MEPC,
                                                 CSR_MCAUSE, CSR_MTVAL, CSR_MHARTID};
  localparam logic CSR_WRITABLE [CSRS] = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0};

  // store offsets in the data region
  localparam logic [11:0] PHASE_OFFSET = 12'h100;
  localparam logic [11:0] AFTER_OFFSET = 12'h040;

  logic clk;
  longint cycle;
  logic checks_enabled;
  logic rst_n;
  logic s_axi_aresetn;

  logic        fe_valid;
  logic [1:0]  fe_tid;
  logic [1:0]  fe_op_valid;
  logic [79:0] fe_op0;
  logic [79:0] fe_op1;
  logic [3:0]  fe_credit_valid;
  logic [19:0] fe_credit_count;
  logic        fe_redirect_valid;
  logic [1:0]  fe_redirect_tid;
  logic [31:0] fe_redirect_pc;
  logic        dc_req_valid;
  logic        dc_req_write;
  logic [31:0] dc_req_addr;
  logic [31:0] dc_req_wdata;
  logic [3:0]  dc_req_be;
  logic [1:0]  dc_req_tid;
  logic        dc_req_ready;
  logic        dc_rsp_valid;
  logic [31:0] dc_rsp_data;
  logic [1:0]  dc_rsp_tid;
  logic        dc_rsp_error;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        axi_phase;
  logic [11:0] scan_out;

  logic        cache_idle;
  logic [3:0]  at_pause;
  logic [3:0]  thread_quiet;
  logic [3:0]  thread_done;

  int          command_number;
  logic        command_write;
  logic [11:0] command_address;
  logic [31:0] command_data;
  logic [3:0]  command_strobe;
  logic        command_prompt;
  int          done_number;
  logic [31:0] result_data;
  logic [1:0]  result_response;
  logic        result_aborted;
  longint      result_cycle;

  // expected stores by address
  logic [31:0] expected_data [logic [31:0]];
  string       expected_name [logic [31:0]];
  logic        expected_any [logic [31:0]];
  logic        power_up_unchecked;
  int          stores_seen;
  int          program_ops [THREADS];
  int          axi_checked;

  exu_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           (12'd0),
    .scan_out          (scan_out),
    .fe_valid          (fe_valid),
    .fe_tid            (fe_tid),
    .fe_op_valid       (fe_op_valid),
    .fe_op0            (fe_op0),
    .fe_op1            (fe_op1),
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
    .dc_req_ready      (dc_req_ready),
    .dc_rsp_valid      (dc_rsp_valid),
    .dc_rsp_data       (dc_rsp_data),
    .dc_rsp_tid        (dc_rsp_tid),
    .dc_rsp_error      (dc_rsp_error),
    .s_axi_aresetn     (s_axi_aresetn),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awprot      (s_axi_awprot),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arprot      (s_axi_arprot),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .axi_phase         (axi_phase)
  );

  exu_tb_front_end front_end (
    .clk               (clk),
    .rst_n             (rst_n),
    .fe_valid          (fe_valid),
    .fe_tid            (fe_tid),
    .fe_op_valid       (fe_op_valid),
    .fe_op0            (fe_op0),
    .fe_op1            (fe_op1),
    .fe_credit_valid   (fe_credit_valid),
    .fe_credit_count   (fe_credit_count),
    .fe_redirect_valid (fe_redirect_valid),
    .fe_redirect_tid   (fe_redirect_tid),
    .fe_redirect_pc    (fe_redirect_pc),
    .dc_req_valid      (dc_req_valid),
    .dc_req_tid        (dc_req_tid),
    .cache_idle        (cache_idle),
    .release_pause     (4'd0),
    .at_pause          (at_pause),
    .thread_quiet      (thread_quiet),
    .thread_done       (thread_done)
  );

  exu_tb_data_cache cache (
    .clk          (clk),
    .rst_n        (rst_n),
    .dc_req_valid (dc_req_valid),
    .dc_req_write (dc_req_write),
    .dc_req_addr  (dc_req_addr),
    .dc_req_wdata (dc_req_wdata),
    .dc_req_be    (dc_req_be),
    .dc_req_tid   (dc_req_tid),
    .dc_req_ready (dc_req_ready),
    .dc_rsp_valid (dc_rsp_valid),
    .dc_rsp_data  (dc_rsp_data),
    .dc_rsp_tid   (dc_rsp_tid),
    .dc_rsp_error (dc_rsp_error),
    .idle         (cache_idle)
  );

  exu_tb_axi_master axi (
    .clk             (clk),
    .axi_phase       (axi_phase),
    .s_axi_aresetn   (s_axi_aresetn),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awprot    (s_axi_awprot),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (s_axi_arprot),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .command_number  (command_number),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .command_strobe  (command_strobe),
    .command_prompt  (command_prompt),
    .done_number     (done_number),
    .result_data     (result_data),
    .result_response (result_response),
    .result_aborted  (result_aborted),
    .result_cycle    (result_cycle),
    .checks_enabled  (checks_enabled)
  );

  function automatic void fail(string message);
    bench_fail($sformatf("cycle %0d: %s", cycle, message));
  endfunction

  initial begin
    clk = 1'b0;
    forever begin
      #0.625;
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) fail("watchdog: the test did not finish");
  end

  // names and values

  function automatic string csr_name(int i);
    string names [CSRS] = '{"mstatus", "misa", "mtvec", "mscratch", "mepc", "mcause", "mtval", "mhartid"};
    return names[i];
  endfunction

  function automatic string register_name(logic [11:0] address);
    case (address)
      ADDRESS_ID: return "ID";
      ADDRESS_CONTROL: return "CONTROL";
      ADDRESS_STATUS: return "STATUS";
      ADDRESS_RETIRED: return "RETIRED0";
      ADDRESS_RETIRED + 12'd4: return "RETIRED1";
      ADDRESS_RETIRED + 12'd8: return "RETIRED2";
      ADDRESS_RETIRED + 12'd12: return "RETIRED3";
      ADDRESS_ECC_CORRECTED: return "ECC_CORRECTED";
      ADDRESS_ECC_UNCORRECTABLE: return "ECC_UNCORRECTABLE";
      ADDRESS_INJECT_CTRL: return "INJECT_CTRL";
      ADDRESS_INJECT_MASK_LO: return "INJECT_MASK_LO";
      ADDRESS_INJECT_MASK_HI: return "INJECT_MASK_HI";
      default: return $sformatf("%h", address);
    endcase
  endfunction

  // csr reset values
  function automatic logic [31:0] reset_value(int i, int t);
    case (CSR_ADDRESS[i])
      CSR_MSTATUS: return 32'h0000_1800;
      CSR_MISA: return 32'h4000_1100;
      CSR_MHARTID: return 32'(t);
      default: return 32'd0;
    endcase
  endfunction

  // values unlike the reset values and each other, with bits 1:0 set
  function automatic logic [31:0] written_value(int i, int t, int phase);
    if (CSR_ADDRESS[i] == CSR_MSTATUS) return 32'hFFFF_FFFF;
    return {8'hA0 + 8'(t), 8'h50 + 8'(phase), 8'h30 + 8'(i), 8'hC7};
  endfunction

  // csr value after the write
  function automatic logic [31:0] read_after_write(int i, int t, int phase);
    logic [31:0] value;
    value = written_value(i, t, phase);
    case (CSR_ADDRESS[i])
      CSR_MSTATUS: return 32'h0000_1800 | (value & 32'h0000_0088);
      CSR_MTVEC, CSR_MEPC: return value & ~32'd3;
      CSR_MISA, CSR_MHARTID: return reset_value(i, t);
      default: return value;
    endcase
  endfunction

  // programs

  function automatic void expect_store(int t, logic [11:0] offset, logic [31:0] value, string name, logic any = 1'b0);
    logic [31:0] address;
    address = data_base[t] + 32'(offset);
    expected_data[address] = value;
    expected_name[address] = $sformatf("thread %0d, %s", t, name);
    expected_any[address] = any;
  endfunction

  // data base in x20, reads in x1 to x8, written values in x10
  function automatic void build_programs(int phase, string when);
    clear_programs();
    expected_data.delete();
    expected_name.delete();
    expected_any.delete();
    for (int t = 0; t < THREADS; t++) begin
      logic [11:0] base;
      base = PHASE_OFFSET * 12'(phase);
      program_generator::put(t, program_generator::lui(5'd20, data_base[t][31:12]));
      for (int i = 0; i < CSRS; i++) begin
        program_generator::put(t, program_generator::csr(3'd2, 5'(1 + i), CSR_ADDRESS[i], 5'd0));
      end
      for (int i = 0; i < CSRS; i++) begin
        program_generator::put(t, program_generator::store(3'd2, 5'(1 + i), 5'd20, base + 12'(4 * i)));
        expect_store(t, base + 12'(4 * i), reset_value(i, t), $sformatf("%s, first read after %s", csr_name(i), when),
                     phase == 0 && power_up_unchecked);
      end
      for (int i = 0; i < CSRS; i++) begin
        if (CSR_WRITABLE[i]) begin
          program_generator::load_immediate(t, 5'd10, written_value(i, t, phase));
          program_generator::put(t, program_generator::csr(3'd1, 5'd0, CSR_ADDRESS[i], 5'd10));
        end
      end
      for (int i = 0; i < CSRS; i++) begin
        program_generator::put(t, program_generator::csr(3'd2, 5'(1 + i), CSR_ADDRESS[i], 5'd0));
      end
      for (int i = 0; i < CSRS; i++) begin
        program_generator::put(t, program_generator::store(3'd2, 5'(1 + i), 5'd20, base + AFTER_OFFSET + 12'(4 * i)));
        expect_store(t, base + AFTER_OFFSET + 12'(4 * i), read_after_write(i, t, phase),
                     $sformatf("%s, read after the write after %s", csr_name(i), when));
      end
      program_ops[t] = cursor[t];
      program_generator::emit_end(t);
    end
  endfunction

  // east-edge stores
  always @(posedge clk) begin
    if (rst_n && checks_enabled && dc_req_valid === 1'b1 && dc_req_ready === 1'b1) begin
      if ($isunknown({dc_req_write, dc_req_addr, dc_req_be, dc_req_tid})) begin
        fail("east-edge request with unknown bits");
      end else if (!dc_req_write) begin
        fail($sformatf("thread %0d sent a load of %h, and the programs hold no load", dc_req_tid, dc_req_addr));
      end else if (!expected_data.exists(dc_req_addr)) begin
        fail($sformatf("thread %0d stored %h at %h, where the programs store nothing or stored already", dc_req_tid,
                       dc_req_wdata, dc_req_addr));
      end else begin
        if (dc_req_be !== 4'hF || (dc_req_addr - data_base[dc_req_tid]) >= REGION_SIZE) begin
          fail($sformatf("store at %h from thread %0d with byte enables %b (%s)", dc_req_addr, dc_req_tid, dc_req_be,
                         expected_name[dc_req_addr]));
        end
        if (dc_req_wdata !== expected_data[dc_req_addr] && !expected_any[dc_req_addr]) begin
          fail($sformatf("stored %h for %s, expected %h", dc_req_wdata, expected_name[dc_req_addr],
                         expected_data[dc_req_addr]));
        end
        expected_data.delete(dc_req_addr);
        expected_name.delete(dc_req_addr);
        expected_any.delete(dc_req_addr);
        stores_seen++;
      end
    end
  end

  // axi

  task automatic axi_access(logic write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                            output logic [1:0] response);
    int number;
    number = command_number + 1;
    command_write <= write;
    command_address <= address;
    command_data <= data;
    command_strobe <= 4'hF;
    command_prompt <= 1'b0;
    command_number <= number;
    @(posedge clk);
    while (done_number != number) @(posedge clk);
    @(posedge clk);
    if (result_aborted) fail($sformatf("AXI access of %s was aborted", register_name(address)));
    read_data = result_data;
    response = result_response;
  endtask

  // all 32 bits and OKAY
  task automatic read_expect(logic [11:0] address, logic [31:0] expected, string when);
    logic [31:0] data;
    logic [1:0] response;
    axi_access(1'b0, address, 32'd0, data, response);
    if (response !== OKAY || data !== expected) begin
      fail($sformatf("AXI read of %s %s gave %h response %0d, expected %h response 0", register_name(address), when,
                     data, response, expected));
    end
    axi_checked++;
  endtask

  task automatic write_expect(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    logic [1:0] response;
    axi_access(1'b1, address, value, data, response);
    if (response !== OKAY) begin
      fail($sformatf("AXI write of %h to %s gave response %0d, expected 0", value, register_name(address), response));
    end
  endtask

  // registers the programs leave alone
  task automatic read_reset_registers(string when);
    read_expect(ADDRESS_ID, ID_VALUE, when);
    read_expect(ADDRESS_CONTROL, 32'd0, when);
    read_expect(ADDRESS_ECC_CORRECTED, 32'd0, when);
    read_expect(ADDRESS_ECC_UNCORRECTABLE, 32'd0, when);
    read_expect(ADDRESS_INJECT_CTRL, 32'd0, when);
    read_expect(ADDRESS_INJECT_MASK_LO, 32'd0, when);
    read_expect(ADDRESS_INJECT_MASK_HI, 32'd0, when);
  endtask

  // counters and status after a phase
  task automatic read_phase_registers(string when);
    read_expect(ADDRESS_STATUS, 32'h0000_F000, when);
    for (int t = 0; t < THREADS; t++) read_expect(ADDRESS_RETIRED + 12'(4 * t), 32'(program_ops[t]), when);
    read_reset_registers(when);
  endtask

  // all ones to every register, except the clear bits and arm
  task automatic write_all_ones();
    string when;
    when = "after a write of all ones";
    for (int k = 0; k < 7; k++) begin
      logic [11:0] address;
      logic [31:0] old_value;
      logic [1:0] response;
      address = k == 0 ? ADDRESS_ID : k == 1 ? ADDRESS_STATUS : k <= 5 ? ADDRESS_RETIRED + 12'(4 * (k - 2))
                : ADDRESS_ECC_CORRECTED;
      axi_access(1'b0, address, 32'd0, old_value, response);
      write_expect(address, 32'hFFFF_FFFF);
      read_expect(address, old_value, "after a write of all ones to a read-only register");
    end
    write_expect(ADDRESS_ECC_UNCORRECTABLE, 32'hFFFF_FFFF);
    read_expect(ADDRESS_ECC_UNCORRECTABLE, 32'd0, "after a write of all ones to a read-only register");
    write_expect(ADDRESS_CONTROL, 32'hFFFF_FFFC);
    read_expect(ADDRESS_CONTROL, 32'd0, "after a write of all ones but the clear bits");
    for (int t = 0; t < THREADS; t++) begin
      read_expect(ADDRESS_RETIRED + 12'(4 * t), 32'(program_ops[t]), "after CONTROL was written without a clear bit");
    end
    write_expect(ADDRESS_INJECT_CTRL, 32'hFFFF_FFFE);
    read_expect(ADDRESS_INJECT_CTRL, 32'h0000_0006, "after a write of all ones but arm");
    write_expect(ADDRESS_INJECT_CTRL, 32'hFFFF_FFFA);
    read_expect(ADDRESS_INJECT_CTRL, 32'h0000_0002, "after a write that selects thread 1");
    write_expect(ADDRESS_INJECT_MASK_LO, 32'hFFFF_FFFF);
    read_expect(ADDRESS_INJECT_MASK_LO, 32'hFFFF_FFFF, when);
    write_expect(ADDRESS_INJECT_MASK_HI, 32'hFFFF_FFFF);
    read_expect(ADDRESS_INJECT_MASK_HI, 32'h0000_007F, when);
  endtask

  task automatic wait_phase(string when);
    int idle;
    idle = 0;
    while (idle < IDLE_CYCLES) begin
      @(posedge clk);
      idle = (&thread_done && cache_idle && !dc_req_valid && !fe_redirect_valid) ? idle + 1 : 0;
    end
    foreach (expected_name[address]) begin
      fail($sformatf("%s was never stored at %h (%s)", expected_name[address], address, when));
    end
  endtask

  initial begin
    cycle = 0;
    checks_enabled = 1'b0;
    stores_seen = 0;
    axi_checked = 0;
    command_number = 0;
    command_write = 1'b0;
    command_address = 12'd0;
    command_data = 32'd0;
    command_strobe = 4'd0;
    command_prompt = 1'b0;

    // fault cases that must be caught by the core reset alone
    power_up_unchecked = $test$plusargs("power_up_unchecked");
    if (power_up_unchecked) $display("registers: the first reads after power-up are stored but not compared");

    // traffic without gaps
    gap_percent = 0;
    single_percent = 0;
    ready_percent = 100;
    ready_low_min = 0;
    ready_low_max = 0;
    ready_high_min = 0;
    ready_high_max = 0;
    latency_min = 1;
    latency_max = 4;

    // power-up with both resets
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    build_programs(0, "power-up");
    repeat (POWER_UP_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    checks_enabled <= 1'b1;
    repeat (AXI_RELEASE_LAG) @(posedge clk);
    s_axi_aresetn <= 1'b1;
    read_reset_registers("after power-up");
    wait_phase("power-up phase");
    read_phase_registers("after the power-up phase");
    write_all_ones();

    // core reset alone, at its minimum length
    repeat (20) @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    build_programs(1, "the core reset");
    repeat (CORE_RESET_CYCLES - 1) @(posedge clk);
    rst_n <= 1'b1;
    read_reset_registers("after the core reset");
    wait_phase("core reset phase");
    read_phase_registers("after the core reset phase");

    if (stores_seen != 4 * THREADS * CSRS) begin
      fail($sformatf("%0d stores checked, expected %0d", stores_seen, 4 * THREADS * CSRS));
    end
    $display("registers: %0d CSR stores and %0d AXI reads checked", stores_seen, axi_checked);
    if (!bench_failed) $display("BENCH PASS");
    $finish;
  end

endmodule
