module exu_ibuf
  import exu_pkg::*;
#(
  parameter int DEPTH = IBUF_DEPTH
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 fe_valid,
  input  logic [1:0]           fe_op_valid,
  input  fe_op_t               fe_op0,
  input  fe_op_t               fe_op1,
  input  logic                 link_epoch,
  input  logic                 halted,
  input  logic                 flush,
  input  logic [1:0]           grant,
  output fe_op_t [1:0]         head_op,
  output logic [1:0][31:1]     head_destination,
  output logic [1:0]           head_short_write,
  output logic [1:0]           head_long_write,
  output logic [1:0]           head_variable_write,
  output logic [1:0]           head_pipe0,
  output logic [1:0]           head_pipe1,
  output logic [1:0]           head_memory,
  output logic [1:0]           head_divide,
  output logic [3:0]           oldest_valid,
  output logic [3:0][5:0]      oldest_select,
  output logic [5:0][31:1]     source_hazard,
  output logic [3:0]           oldest_writes,
  output logic [3:0]           oldest_short_write,
  output logic [2:0]           oldest_solo,
  output logic [2:0]           oldest_pair,
  output logic [CREDIT_W-1:0]  release_count,
  output logic                 release_some
);

  // ring behind the two heads
  localparam int BODY = DEPTH - 2;
  localparam int BODY_COUNT_W = $clog2(BODY + 1);
  localparam int FIELDS_W = OP_W - 1;

  function automatic logic [BODY-1:0] rotate(logic [BODY-1:0] select, logic [1:0] amount);
    case (amount)
      2'd1:    rotate = {select[BODY-2:0], select[BODY-1]};
      2'd2:    rotate = {select[BODY-3:0], select[BODY-1:BODY-2]};
      default: rotate = select;
    endcase
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  localparam logic [BODY-1:0] FIRST = BODY'(1);

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [31:1] hazard_of(fe_op_t op);
    for (int index = 1; index < 32; index++) begin
      hazard_of[index] = (op.writes_rd && (op.rd == 5'(index)))
                      || (op.uses_rs1 && (op.rs1 == 5'(index)))
                      || (op.uses_rs2 && (op.rs2 == 5'(index)));
    end
  endfunction

  typedef struct packed {
    fe_op_t      op;
    logic [31:1] hazard;
    logic [31:1] destination;
    logic        short_write;
    logic        long_write;
    logic        variable_write;
    logic        pipe0;
    logic        pipe1;
    logic        memory;
    logic        divide;
  } head_t;

  logic [1:0]                      arrival_valid;
  fe_op_t [1:0]                    arrival_op;
  logic [1:0]                      accept;
  fe_op_t [1:0]                    arrival;
  logic [1:0]                      arrival_count;
  logic [1:0]                      received_count;

  logic [BODY-1:0][FIELDS_W-1:0]   first_term;
  logic [BODY-1:0][FIELDS_W-1:0]   second_term;
  logic [BODY-1:0]                 body_clock;
  logic [BODY-1:0]                 body_enable;
  logic [BODY-1:0]                 read_select;
  logic [BODY-1:0]                 write_select;
  logic [BODY_COUNT_W-1:0]         body_count;
  logic [FIELDS_W-1:0]             body_first;
  logic [FIELDS_W-1:0]             body_second;

  logic [1:0]                      head_valid;
  logic [1:0]                      head_count;
  logic                            body_some;
  logic                            body_more;
  fe_op_t [3:0]                    oldest;
  head_t [3:0]                     oldest_head;
  logic [3:0]                      solo;
  logic [5:0]                      arrival_select;
  logic [2:0][1:0]                 moved;
  logic [2:0][BODY_COUNT_W-1:0]    body_left;
  logic [2:0][BODY-1:0]            read_next;
  logic [2:0][CREDIT_W-1:0]        returned;
  logic [1:0]                      dropped_count;
  logic [CREDIT_W-1:0]             flush_count;
  head_t [1:0]                     head;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= '0;
    end else begin
      arrival_valid <= fe_op_valid & {2{fe_valid}};
    end
  end

  always_ff @(posedge clk) begin
    arrival_op[0] <= fe_op0;
    arrival_op[1] <= fe_op1;
  end

  // link epoch and halt filter
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      accept[slot] = arrival_valid[slot] && (arrival_op[slot].link_epoch == link_epoch) && !halted;
    end
    arrival[0] = accept[0] ? arrival_op[0] : arrival_op[1];
    arrival[1] = arrival_op[1];
    arrival[0].link_epoch = 1'b0;
    arrival[1].link_epoch = 1'b0;
    arrival_count = 2'(accept[0]) + 2'(accept[1]);
    received_count = 2'(arrival_valid[0]) + 2'(arrival_valid[1]);
  end

  // every arrival is written to the ring and skipped by the read pointer when it goes straight to a head,
  // which keeps the grant out of the gate enables
  for (genvar entry = 0; entry < BODY; entry++) begin : g_entry
    localparam int BEFORE = (entry + BODY - 1) % BODY;

    assign body_enable[entry] = ((arrival_count != 2'd0) && write_select[entry])
                             || ((arrival_count == 2'd2) && write_select[BEFORE]);

    exu_clock_gate u_gate (
      .clk     (clk),
      .enable  (body_enable[entry]),
      .scan_en (scan_en),
      .gclk    (body_clock[entry])
    );

    logic [FIELDS_W-1:0] fields;

    always_ff @(posedge body_clock[entry]) begin
      fields <= write_select[entry] ? arrival[0][FIELDS_W-1:0] : arrival[1][FIELDS_W-1:0];
    end

    assign first_term[entry] = fields & {FIELDS_W{read_select[entry]}};
    assign second_term[entry] = fields & {FIELDS_W{read_select[BEFORE]}};
  end

  // ring read
  always_comb begin
    body_first = '0;
    body_second = '0;
    for (int entry = 0; entry < BODY; entry++) begin
      body_first = body_first | first_term[entry];
      body_second = body_second | second_term[entry];
    end
  end

  // oldest four ops
  always_comb begin
    head_count = 2'(head_valid[0]) + 2'(head_valid[1]);
    body_some = body_count != '0;
    body_more = body_count > BODY_COUNT_W'(1);

    oldest[0] = head_valid[0] ? head[0].op : arrival[0];
    oldest[1] = head_valid[1] ? head[1].op : (head_valid[0] ? arrival[0] : arrival[1]);
    if (body_some) begin
      oldest[2] = {1'b0, body_first};
    end else begin
      oldest[2] = head_valid[1] ? arrival[0] : arrival[1];
    end
    if (body_more) begin
      oldest[3] = {1'b0, body_second};
    end else begin
      oldest[3] = body_some ? arrival[0] : arrival[1];
    end

    // the ring is empty unless both heads are valid
    oldest_valid[0] = head_valid[0] || (arrival_count != 2'd0);
    oldest_valid[1] = head_valid[1] || (head_valid[0] && (arrival_count != 2'd0)) || (arrival_count == 2'd2);
    oldest_valid[2] = (head_valid[1] && (body_some || (arrival_count != 2'd0))) || (head_valid[0] && (arrival_count == 2'd2));
    oldest_valid[3] = head_valid[1] && (body_more || (body_some && (arrival_count != 2'd0)) || (arrival_count == 2'd2));

    // one-hot source of each oldest op: heads, arrivals, ring
    arrival_select = accept[0] ? 6'b000100 : 6'b001000;
    oldest_select[0] = head_valid[0] ? 6'b000001 : arrival_select;
    oldest_select[1] = head_valid[1] ? 6'b000010 : (head_valid[0] ? arrival_select : 6'b001000);
    oldest_select[2] = body_some ? 6'b010000 : (head_valid[1] ? arrival_select : 6'b001000);
    oldest_select[3] = body_more ? 6'b100000 : (body_some ? arrival_select : 6'b001000);

    // next state per pop count
    dropped_count = received_count - arrival_count;
    for (int popped = 0; popped < 3; popped++) begin
      moved[popped] = 2'(oldest_valid[popped]) + 2'(oldest_valid[popped + 1]) - (head_count - 2'(popped));
      body_left[popped] = body_count + BODY_COUNT_W'(arrival_count) - BODY_COUNT_W'(moved[popped]);
      read_next[popped] = rotate(read_select, moved[popped]);
      returned[popped] = CREDIT_W'(dropped_count) + CREDIT_W'(popped);
    end
  end

  // head predecode
  for (genvar index = 0; index < 4; index++) begin : g_decode
    logic long_class;
    logic variable_class;
    logic memory_class;
    logic divide_class;

    assign long_class = (oldest[index].op_class == CLASS_MUL) || (oldest[index].op_class == CLASS_CLMUL);
    assign divide_class = oldest[index].op_class == CLASS_DIV;
    assign variable_class = (oldest[index].op_class == CLASS_LOAD) || divide_class;
    assign memory_class = (oldest[index].op_class == CLASS_LOAD) || (oldest[index].op_class == CLASS_STORE);

    assign oldest_head[index].op = oldest[index];

    for (genvar register_index = 1; register_index < 32; register_index++) begin : g_register
      assign oldest_head[index].destination[register_index] = oldest[index].writes_rd && (oldest[index].rd == 5'(register_index));
    end

    always_comb begin
      oldest_head[index].hazard = '0;
      for (int source = 0; source < 6; source++) begin
        oldest_head[index].hazard = oldest_head[index].hazard | ({31{oldest_select[index][source]}} & source_hazard[source]);
      end
    end

    assign oldest_writes[index] = oldest[index].writes_rd;
    assign oldest_short_write[index] = oldest_head[index].short_write;

    assign oldest_head[index].short_write = oldest[index].writes_rd && !long_class && !variable_class;
    assign oldest_head[index].long_write = oldest[index].writes_rd && long_class;
    assign oldest_head[index].variable_write = oldest[index].writes_rd && variable_class;
    assign oldest_head[index].pipe0 = oldest_valid[index] && !memory_class;
    assign oldest_head[index].pipe1 = oldest_valid[index] && !long_class && !divide_class;
    assign oldest_head[index].memory = oldest_valid[index] && memory_class;
    assign oldest_head[index].divide = oldest_valid[index] && divide_class;
    assign solo[index] = (oldest[index].op_class == CLASS_CSR) || (oldest[index].op_class == CLASS_SYSTEM);
  end

  assign oldest_solo = solo[2:0];

  // registers an op waits on, decoded once for each source
  assign source_hazard[0] = head[0].hazard;
  assign source_hazard[1] = head[1].hazard;
  assign source_hazard[2] = hazard_of(arrival_op[0]);
  assign source_hazard[3] = hazard_of(arrival_op[1]);
  assign source_hazard[4] = hazard_of({1'b0, body_first});
  assign source_hazard[5] = hazard_of({1'b0, body_second});

  // pairing rule
  for (genvar index = 0; index < 3; index++) begin : g_pair
    logic reads_destination;

    assign reads_destination = (oldest[index + 1].uses_rs1 && (oldest[index + 1].rs1 == oldest[index].rd))
                            || (oldest[index + 1].uses_rs2 && (oldest[index + 1].rs2 == oldest[index].rd));
    assign oldest_pair[index] = !(oldest[index].writes_rd && oldest[index + 1].writes_rd)
                            && !(oldest[index].writes_rd && reads_destination)
                            && !solo[index]
                            && !solo[index + 1]
                            && ((oldest_head[index].pipe0 && oldest_head[index + 1].pipe1)
                             || (oldest_head[index].pipe1 && oldest_head[index + 1].pipe0));
  end

  // refill, grant selects last
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      head[slot] <= grant[0] ? (grant[1] ? oldest_head[slot + 2] : oldest_head[slot + 1]) : oldest_head[slot];
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_head
    assign head_op[slot] = head[slot].op;
    assign head_destination[slot] = head[slot].destination;
    assign head_short_write[slot] = head[slot].short_write;
    assign head_long_write[slot] = head[slot].long_write;
    assign head_variable_write[slot] = head[slot].variable_write;
    assign head_pipe0[slot] = head[slot].pipe0;
    assign head_pipe1[slot] = head[slot].pipe1;
    assign head_memory[slot] = head[slot].memory;
    assign head_divide[slot] = head[slot].divide;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid <= '0;
      body_count <= '0;
      read_select <= FIRST;
      write_select <= FIRST;
    end else begin
      head_valid <= grant[0] ? (grant[1] ? oldest_valid[3:2] : oldest_valid[2:1]) : oldest_valid[1:0];
      body_count <= grant[0] ? (grant[1] ? body_left[2] : body_left[1]) : body_left[0];
      read_select <= grant[0] ? (grant[1] ? read_next[2] : read_next[1]) : read_next[0];
      write_select <= rotate(write_select, arrival_count);
    end
  end

  // credit return
  // the flush count and the count for each grant are ready early, so the event and the grant only select
  always_comb begin
    flush_count = CREDIT_W'(head_count) + CREDIT_W'(body_count) + CREDIT_W'(received_count);
    if (flush) begin
      release_count = flush_count;
      release_some = flush_count != '0;
    end else begin
      release_count = grant[0] ? (grant[1] ? returned[2] : returned[1]) : returned[0];
      release_some = grant[0] || (dropped_count != 2'd0);
    end
  end

endmodule
