package exu_reference_model;

  localparam int THREADS = 4;
  localparam int PROGRAM_WORDS = 4096;
  localparam logic [31:0] REGION_SIZE = 32'h0000_1000;

  // loads from the top 512 bytes of each data region get an error response
  localparam logic [31:0] ERROR_OFFSET = 32'h0000_0E00;

  localparam int STEP_LIMIT = 200000;

  localparam logic [2:0] EVENT_REQUEST = 3'd1;
  localparam logic [2:0] EVENT_REDIRECT = 3'd2;
  localparam logic [2:0] EVENT_END = 3'd3;
  localparam logic [2:0] EVENT_HALT = 3'd4;

  typedef struct packed {
    logic [2:0]  kind;
    logic        shadow;
    logic        write;
    logic [31:0] address;
    logic [31:0] wdata;
    logic [3:0]  be;
    logic [31:0] target;
    logic [31:0] pc;
  } event_t;

  // each thread runs its program and keeps its data at its own addresses, which a test may move
  logic [31:0] program_base [THREADS] = '{32'h0000_1000, 32'h0000_5000, 32'h0000_9000, 32'h0000_D000};
  logic [31:0] data_base [THREADS] = '{32'h0001_0000, 32'h0001_1000, 32'h0001_2000, 32'h0001_3000};

  // programs
  logic [31:0] program_word [THREADS][PROGRAM_WORDS];
  logic        program_end [THREADS][PROGRAM_WORDS];
  logic [38:0] inject_mask [THREADS][PROGRAM_WORDS];

  // architectural state
  logic [31:0] regs [THREADS][32];
  logic [38:0] flips [THREADS][32];
  logic        poisoned [THREADS][32];
  logic [31:0] pc [THREADS];
  logic        mie [THREADS];
  logic        mpie [THREADS];
  logic [31:0] mtvec [THREADS];
  logic [31:0] mscratch [THREADS];
  logic [31:0] mepc [THREADS];
  logic [31:0] mcause [THREADS];
  logic [31:0] mtval [THREADS];
  logic        halted [THREADS];
  logic [1:0]  stop_cause [THREADS];
  logic        finished [THREADS];
  logic        shadow [THREADS];
  logic        shadow_over [THREADS];
  logic        runaway [THREADS];
  int unsigned retired [THREADS];
  int unsigned retired_at_stop [THREADS];
  int unsigned ecc_corrected;
  int unsigned ecc_uncorrectable;

  // totals at the last clear of the AXI counters, which show the totals less these
  int unsigned retired_cleared [THREADS];
  int unsigned ecc_corrected_cleared;
  int unsigned ecc_uncorrectable_cleared;

  // data memory, words filled from a hash of their address until written
  logic [31:0] memory [logic [31:0]];

  function automatic logic [31:0] initial_word(logic [31:0] address);
    logic [31:0] value;
    value = {address[31:2], 2'b00} ^ 32'h9E37_79B9;
    value = value * 32'h85EB_CA6B;
    value = value ^ (value >> 13);
    value = value * 32'hC2B2_AE35;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic load_error(logic [31:0] address);
    logic [31:0] offset;
    for (int t = 0; t < THREADS; t++) begin
      offset = address - data_base[t];
      if (offset >= ERROR_OFFSET && offset < REGION_SIZE) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] read_memory(logic [31:0] address);
    logic [31:0] word_address;
    word_address = {address[31:2], 2'b00};
    if (memory.exists(word_address)) begin
      return memory[word_address];
    end
    return initial_word(word_address);
  endfunction

  function automatic void write_memory(logic [31:0] address, logic [31:0] data, logic [3:0] be);
    logic [31:0] word_address;
    logic [31:0] word;
    word_address = {address[31:2], 2'b00};
    word = read_memory(word_address);
    for (int b = 0; b < 4; b++) begin
      if (be[b]) begin
        word[8*b +: 8] = data[8*b +: 8];
      end
    end
    memory[word_address] = word;
  endfunction

  // sec-ded columns: the weight-3 values of seven bits in ascending order
  function automatic logic [6:0] ecc_column(int index);
    int found;
    found = 0;
    for (int value = 0; value < 128; value++) begin
      if ($countones(value[6:0]) == 3) begin
        if (found == index) begin
          return value[6:0];
        end
        found++;
      end
    end
    return 7'd0;
  endfunction

  function automatic logic [6:0] ecc_check_bits(logic [31:0] data);
    logic [6:0] check;
    check = 7'd0;
    for (int i = 0; i < 32; i++) begin
      if (data[i]) begin
        check = check ^ ecc_column(i);
      end
    end
    return check;
  endfunction

  // outcome of reading a word written with the given flip mask
  function automatic void ecc_read(logic [38:0] flip, output logic [31:0] data_error, output logic corrected,
                                   output logic fatal);
    logic [6:0] syndrome;
    data_error = flip[31:0];
    corrected = 1'b0;
    fatal = 1'b0;
    if (flip == 39'd0) begin
      return;
    end
    syndrome = ecc_check_bits(flip[31:0]) ^ flip[38:32];
    if (syndrome != 7'd0) begin
      if ($countones(syndrome) == 1) begin
        corrected = 1'b1;
      end else begin
        fatal = 1'b1;
        for (int i = 0; i < 32; i++) begin
          if (ecc_column(i) == syndrome) begin
            data_error[i] = ~data_error[i];
            corrected = 1'b1;
            fatal = 1'b0;
          end
        end
      end
    end
  endfunction

  function automatic void reset_thread(int t);
    for (int r = 0; r < 32; r++) begin
      regs[t][r] = 32'd0;
      flips[t][r] = 39'd0;
      poisoned[t][r] = 1'b0;
    end
    pc[t] = program_base[t];
    mie[t] = 1'b0;
    mpie[t] = 1'b0;
    mtvec[t] = 32'd0;
    mscratch[t] = 32'd0;
    mepc[t] = 32'd0;
    mcause[t] = 32'd0;
    mtval[t] = 32'd0;
    halted[t] = 1'b0;
    stop_cause[t] = exu_pkg::STOP_NONE;
    finished[t] = 1'b0;
    shadow[t] = 1'b0;
    shadow_over[t] = 1'b0;
    runaway[t] = 1'b0;
    retired[t] = 0;
    retired_at_stop[t] = 0;
    retired_cleared[t] = 0;
  endfunction

  function automatic void reset_all();
    for (int t = 0; t < THREADS; t++) begin
      reset_thread(t);
    end
    ecc_corrected = 0;
    ecc_uncorrectable = 0;
    ecc_corrected_cleared = 0;
    ecc_uncorrectable_cleared = 0;
  endfunction

  function automatic void clear_program();
    for (int t = 0; t < THREADS; t++) begin
      for (int i = 0; i < PROGRAM_WORDS; i++) begin
        program_word[t][i] = 32'd0;
        program_end[t][i] = 1'b1;
        inject_mask[t][i] = 39'd0;
      end
    end
  endfunction

  function automatic void clear_memory();
    memory.delete();
  endfunction

  function automatic logic [31:0] mstatus_value(int t);
    logic [31:0] value;
    value = 32'd0;
    value[3] = mie[t];
    value[7] = mpie[t];
    value[12:11] = 2'b11;
    return value;
  endfunction

  function automatic logic csr_read(int t, logic [11:0] address, output logic [31:0] value);
    case (address)
      12'h300: value = mstatus_value(t);
      12'h301: value = 32'h4000_1100;
      12'h305: value = mtvec[t];
      12'h340: value = mscratch[t];
      12'h341: value = mepc[t];
      12'h342: value = mcause[t];
      12'h343: value = mtval[t];
      12'hF14: value = t;
      default: begin
        value = 32'd0;
        return 1'b0;
      end
    endcase
    return 1'b1;
  endfunction

  function automatic logic csr_writable(logic [11:0] address);
    case (address)
      12'h300, 12'h305, 12'h340, 12'h341, 12'h342, 12'h343: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic void csr_write(int t, logic [11:0] address, logic [31:0] value);
    case (address)
      12'h300: begin
        mie[t] = value[3];
        mpie[t] = value[7];
      end
      12'h305: mtvec[t] = {value[31:2], 2'b00};
      12'h340: mscratch[t] = value;
      12'h341: mepc[t] = {value[31:2], 2'b00};
      12'h342: mcause[t] = value;
      12'h343: mtval[t] = value;
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] sext12(logic [11:0] value);
    return {{20{value[11]}}, value};
  endfunction

  function automatic logic [63:0] carryless(logic [31:0] a, logic [31:0] b);
    logic [63:0] product;
    product = 64'd0;
    for (int i = 0; i < 32; i++) begin
      if (b[i]) begin
        product = product ^ ({32'd0, a} << i);
      end
    end
    return product;
  endfunction

  function automatic logic [31:0] divide(logic [2:0] funct3, logic [31:0] a, logic [31:0] b);
    logic signed [31:0] sa;
    logic signed [31:0] sb;
    sa = a;
    sb = b;
    case (funct3)
      3'd4: begin
        if (b == 0) return 32'hFFFF_FFFF;
        if (a == 32'h8000_0000 && b == 32'hFFFF_FFFF) return 32'h8000_0000;
        return sa / sb;
      end
      3'd5: begin
        if (b == 0) return 32'hFFFF_FFFF;
        return a / b;
      end
      3'd6: begin
        if (b == 0) return a;
        if (a == 32'h8000_0000 && b == 32'hFFFF_FFFF) return 32'd0;
        return sa % sb;
      end
      default: begin
        if (b == 0) return a;
        return a % b;
      end
    endcase
  endfunction

  function automatic logic [31:0] multiply(logic [2:0] funct3, logic [31:0] a, logic [31:0] b);
    logic signed [63:0] sa;
    logic signed [63:0] sb;
    logic [63:0] product;
    sa = {{32{a[31]}}, a};
    sb = {{32{b[31]}}, b};
    case (funct3)
      3'd0: product = a * b;
      3'd1: product = sa * sb;
      3'd2: product = sa * $signed({32'd0, b});
      default: product = {32'd0, a} * {32'd0, b};
    endcase
    if (funct3 == 3'd0) begin
      return product[31:0];
    end
    return product[63:32];
  endfunction

  function automatic void take_trap(int t, logic [3:0] cause, logic [31:0] value, output event_t result);
    mepc[t] = {pc[t][31:2], 2'b00};
    mcause[t] = {28'd0, cause};
    mtval[t] = value;
    mpie[t] = mie[t];
    mie[t] = 1'b0;
    pc[t] = {mtvec[t][31:2], 2'b00};
    result.kind = EVENT_REDIRECT;
    result.target = pc[t];
    result.shadow = shadow[t];
  endfunction

  // one instruction; result.kind stays 0 when it shows nothing at the ports
  function automatic void execute(int t, output event_t result);
    logic [31:0] word;
    int index;
    logic [6:0] opcode;
    logic [4:0] rd;
    logic [4:0] rs1;
    logic [4:0] rs2;
    logic [2:0] funct3;
    logic [6:0] funct7;
    logic [31:0] imm_i;
    logic [31:0] imm_s;
    logic [31:0] imm_b;
    logic [31:0] imm_j;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] value;
    logic [31:0] address;
    logic [31:0] target;
    logic [31:0] data_error;
    logic corrected;
    logic fatal;
    logic uses1;
    logic uses2;
    logic writes;
    logic illegal;
    logic taken;
    logic variable;
    int corrected_count;
    logic [3:0] be;

    result = '0;
    result.pc = pc[t];
    index = int'((pc[t] - program_base[t]) >> 2);
    if (pc[t] < program_base[t] || index >= PROGRAM_WORDS || pc[t][1:0] != 2'b00) begin
      runaway[t] = 1'b1;
      finished[t] = 1'b1;
      result.kind = EVENT_END;
      return;
    end
    if (program_end[t][index]) begin
      finished[t] = 1'b1;
      result.kind = EVENT_END;
      return;
    end

    // decode
    word = program_word[t][index];
    opcode = word[6:0];
    rd = word[11:7];
    funct3 = word[14:12];
    rs1 = word[19:15];
    rs2 = word[24:20];
    funct7 = word[31:25];
    imm_i = sext12(word[31:20]);
    imm_s = sext12({word[31:25], word[11:7]});
    imm_b = {{19{word[31]}}, word[31], word[7], word[30:25], word[11:8], 1'b0};
    imm_j = {{11{word[31]}}, word[31], word[19:12], word[20], word[30:21], 1'b0};
    uses1 = 1'b0;
    uses2 = 1'b0;
    writes = 1'b0;
    illegal = 1'b0;
    variable = 1'b0;
    case (opcode)
      7'b0110111, 7'b0010111, 7'b1101111: writes = 1'b1;
      7'b1100111: begin
        uses1 = 1'b1;
        writes = 1'b1;
        illegal = funct3 != 3'd0;
      end
      7'b1100011: begin
        uses1 = 1'b1;
        uses2 = 1'b1;
        illegal = funct3 == 3'd2 || funct3 == 3'd3;
      end
      7'b0000011: begin
        uses1 = 1'b1;
        writes = 1'b1;
        variable = 1'b1;
        illegal = funct3 == 3'd3 || funct3 > 3'd5;
      end
      7'b0100011: begin
        uses1 = 1'b1;
        uses2 = 1'b1;
        illegal = funct3 > 3'd2;
      end
      7'b0010011: begin
        uses1 = 1'b1;
        writes = 1'b1;
        if (funct3 == 3'd1) illegal = funct7 != 7'd0;
        if (funct3 == 3'd5) illegal = funct7 != 7'd0 && funct7 != 7'b0100000;
      end
      7'b0110011: begin
        uses1 = 1'b1;
        uses2 = 1'b1;
        writes = 1'b1;
        case (funct7)
          7'b0000000, 7'b0000001: ;
          7'b0100000: illegal = funct3 != 3'd0 && funct3 != 3'd5;
          7'b0000101: illegal = funct3 == 3'd0 || funct3 > 3'd3;
          default: illegal = 1'b1;
        endcase
        if (funct7 == 7'b0000001 && funct3 >= 3'd4) variable = 1'b1;
      end
      7'b0001111: illegal = funct3 != 3'd0;
      7'b1110011: begin
        if (funct3 == 3'd0) begin
          illegal = word != 32'h0000_0073 && word != 32'h0010_0073 && word != 32'h3020_0073;
        end else if (funct3 == 3'd4) begin
          illegal = 1'b1;
        end else begin
          uses1 = funct3 < 3'd4;
          writes = 1'b1;
        end
      end
      default: illegal = 1'b1;
    endcase
    if (illegal) begin
      uses1 = 1'b0;
      uses2 = 1'b0;
      writes = 1'b0;
    end
    if (rd == 5'd0) begin
      writes = 1'b0;
    end

    // load error shadow: ops that wait on a poisoned register, or drain, never issue
    if (shadow[t]) begin
      if ((uses1 && poisoned[t][rs1]) || (uses2 && poisoned[t][rs2]) || (writes && poisoned[t][rd])
          || opcode == 7'b1110011 || opcode == 7'b0001111 || illegal) begin
        shadow_over[t] = 1'b1;
        result.kind = EVENT_HALT;
        return;
      end
    end

    // operands with their check results
    a = 32'd0;
    b = 32'd0;
    corrected_count = 0;
    fatal = 1'b0;
    if (uses1 && rs1 != 5'd0) begin
      logic f;
      ecc_read(flips[t][rs1], data_error, corrected, f);
      a = regs[t][rs1] ^ data_error;
      corrected_count += corrected;
      fatal |= f;
    end
    if (uses2 && rs2 != 5'd0) begin
      logic f;
      ecc_read(flips[t][rs2], data_error, corrected, f);
      b = regs[t][rs2] ^ data_error;
      corrected_count += corrected;
      fatal |= f;
    end
    if (fatal) begin
      halted[t] = 1'b1;
      stop_cause[t] = exu_pkg::STOP_ECC;
      ecc_uncorrectable++;
      retired_at_stop[t] = retired[t];
      result.kind = EVENT_HALT;
      return;
    end
    ecc_corrected += corrected_count;

    if (illegal) begin
      take_trap(t, 4'd2, 32'd0, result);
      return;
    end

    // execute
    value = 32'd0;
    target = pc[t] + 4;
    taken = 1'b0;
    case (opcode)
      7'b0110111: value = {word[31:12], 12'd0};
      7'b0010111: value = pc[t] + {word[31:12], 12'd0};
      7'b1101111: begin
        value = pc[t] + 4;
        target = pc[t] + imm_j;
        taken = 1'b1;
      end
      7'b1100111: begin
        value = pc[t] + 4;
        target = (a + imm_i) & ~32'd1;
        taken = 1'b1;
      end
      7'b1100011: begin
        case (funct3)
          3'd0: taken = a == b;
          3'd1: taken = a != b;
          3'd4: taken = $signed(a) < $signed(b);
          3'd5: taken = $signed(a) >= $signed(b);
          3'd6: taken = a < b;
          default: taken = a >= b;
        endcase
        target = pc[t] + imm_b;
      end
      7'b0000011: begin
        address = a + imm_i;
        if ((funct3[1:0] == 2'd1 && address[0]) || (funct3[1:0] == 2'd2 && address[1:0] != 2'd0)) begin
          take_trap(t, 4'd4, address, result);
          return;
        end
        value = read_memory(address) >> (8 * address[1:0]);
        case (funct3)
          3'd0: value = {{24{value[7]}}, value[7:0]};
          3'd1: value = {{16{value[15]}}, value[15:0]};
          3'd4: value = {24'd0, value[7:0]};
          3'd5: value = {16'd0, value[15:0]};
          default: ;
        endcase
        be = funct3[1:0] == 2'd0 ? 4'b0001 : (funct3[1:0] == 2'd1 ? 4'b0011 : 4'b1111);
        result.kind = EVENT_REQUEST;
        result.write = 1'b0;
        result.address = address;
        result.be = be << address[1:0];
        result.shadow = shadow[t];
        if (load_error(address) && !shadow[t]) begin
          retired[t]++;
          pc[t] = pc[t] + 4;
          halted[t] = 1'b1;
          stop_cause[t] = exu_pkg::STOP_LOAD_ERROR;
          retired_at_stop[t] = retired[t];
          shadow[t] = 1'b1;
          if (writes) poisoned[t][rd] = 1'b1;
          return;
        end
      end
      7'b0100011: begin
        address = a + imm_s;
        if ((funct3 == 3'd1 && address[0]) || (funct3 == 3'd2 && address[1:0] != 2'd0)) begin
          take_trap(t, 4'd6, address, result);
          return;
        end
        be = funct3 == 3'd0 ? 4'b0001 : (funct3 == 3'd1 ? 4'b0011 : 4'b1111);
        result.kind = EVENT_REQUEST;
        result.write = 1'b1;
        result.address = address;
        result.be = be << address[1:0];
        result.wdata = b << (8 * address[1:0]);
        result.shadow = shadow[t];
        write_memory(address, result.wdata, result.be);
      end
      7'b0010011: begin
        case (funct3)
          3'd0: value = a + imm_i;
          3'd1: value = a << word[24:20];
          3'd2: value = {31'd0, $signed(a) < $signed(imm_i)};
          3'd3: value = {31'd0, a < imm_i};
          3'd4: value = a ^ imm_i;
          3'd5: value = funct7[5] ? 32'($signed(a) >>> word[24:20]) : a >> word[24:20];
          3'd6: value = a | imm_i;
          default: value = a & imm_i;
        endcase
      end
      7'b0110011: begin
        if (funct7 == 7'b0000001) begin
          value = funct3[2] ? divide(funct3, a, b) : multiply(funct3, a, b);
        end else if (funct7 == 7'b0000101) begin
          logic [63:0] product;
          product = carryless(a, b);
          case (funct3)
            3'd1: value = product[31:0];
            3'd3: value = product[63:32];
            default: value = product[62:31];
          endcase
        end else begin
          case (funct3)
            3'd0: value = funct7[5] ? a - b : a + b;
            3'd1: value = a << b[4:0];
            3'd2: value = {31'd0, $signed(a) < $signed(b)};
            3'd3: value = {31'd0, a < b};
            3'd4: value = a ^ b;
            3'd5: value = funct7[5] ? 32'($signed(a) >>> b[4:0]) : a >> b[4:0];
            3'd6: value = a | b;
            default: value = a & b;
          endcase
        end
      end
      7'b0001111: ;
      7'b1110011: begin
        if (funct3 == 3'd0) begin
          if (word == 32'h0000_0073) begin
            take_trap(t, 4'd11, 32'd0, result);
            return;
          end
          if (word == 32'h0010_0073) begin
            take_trap(t, 4'd3, pc[t], result);
            return;
          end
          mie[t] = mpie[t];
          mpie[t] = 1'b1;
          target = mepc[t];
          taken = 1'b1;
        end else begin
          logic [31:0] old_value;
          logic [31:0] operand;
          logic [31:0] new_value;
          logic write_csr;
          operand = funct3[2] ? {27'd0, rs1} : a;
          write_csr = funct3[1:0] == 2'd1 || rs1 != 5'd0;
          if (!csr_read(t, word[31:20], old_value) || (write_csr && !csr_writable(word[31:20]))) begin
            take_trap(t, 4'd2, 32'd0, result);
            return;
          end
          case (funct3[1:0])
            2'd1: new_value = operand;
            2'd2: new_value = old_value | operand;
            default: new_value = old_value & ~operand;
          endcase
          if (write_csr) begin
            csr_write(t, word[31:20], new_value);
          end
          value = old_value;
        end
      end
      default: ;
    endcase

    // target check, writeback and retire
    if (taken && target[1]) begin
      take_trap(t, 4'd0, target, result);
      return;
    end
    if (writes) begin
      regs[t][rd] = value;
      flips[t][rd] = inject_mask[t][index];
      if (shadow[t] && variable) begin
        poisoned[t][rd] = 1'b1;
      end
    end
    retired[t]++;
    if (taken) begin
      pc[t] = target;
      result.kind = EVENT_REDIRECT;
      result.target = target;
      result.shadow = shadow[t];
    end else begin
      pc[t] = pc[t] + 4;
    end
  endfunction

  // runs a thread up to its next request or redirect
  function automatic event_t step(int t);
    event_t result;
    result = '0;
    if (finished[t]) begin
      result.kind = EVENT_END;
      return result;
    end
    if (halted[t] && (!shadow[t] || shadow_over[t])) begin
      result.kind = EVENT_HALT;
      return result;
    end
    for (int count = 0; count < STEP_LIMIT; count++) begin
      execute(t, result);
      if (result.kind != 3'd0) begin
        return result;
      end
    end
    runaway[t] = 1'b1;
    finished[t] = 1'b1;
    result.kind = EVENT_END;
    return result;
  endfunction

  // a clear restarts each counter from the increment of its own cycle, so a counter keeps what was counted in
  // the cycle of the clear and after it. the caller gives both, up to the position that the model has reached
  function automatic void clear_retired(int t, int unsigned in_clear_cycle, int unsigned after_clear_cycle);
    retired_cleared[t] = retired[t] - in_clear_cycle - after_clear_cycle;
  endfunction

  function automatic void clear_ecc(int unsigned corrected_in_clear_cycle, int unsigned corrected_after_clear_cycle,
                                    int unsigned uncorrectable_in_clear_cycle,
                                    int unsigned uncorrectable_after_clear_cycle);
    ecc_corrected_cleared = ecc_corrected - corrected_in_clear_cycle - corrected_after_clear_cycle;
    ecc_uncorrectable_cleared = ecc_uncorrectable - uncorrectable_in_clear_cycle - uncorrectable_after_clear_cycle;
  endfunction

  // counter values as read over AXI
  function automatic int unsigned retired_counter(int t);
    return retired[t] - retired_cleared[t];
  endfunction

  function automatic int unsigned corrected_counter();
    return ecc_corrected - ecc_corrected_cleared;
  endfunction

  function automatic int unsigned uncorrectable_counter();
    return ecc_uncorrectable - ecc_uncorrectable_cleared;
  endfunction

  // highest retired count that a thread stopped by a load error can show
  function automatic int unsigned shadow_retired_limit(int t);
    event_t result;
    while (shadow[t] && !shadow_over[t] && !finished[t]) begin
      result = step(t);
    end
    return retired[t];
  endfunction

endpackage
