module exu_request_queue
  import exu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        memory_op,

  input  logic        push,
  input  logic        push_write,
  input  logic [31:0] push_address,
  input  logic [31:0] push_data,
  input  logic [3:0]  push_byte_enable,
  input  logic [1:0]  push_tid,
  input  logic [4:0]  push_rd,
  input  logic [2:0]  push_func,

  output logic        dc_req_valid,
  output logic        dc_req_write,
  output logic [31:0] dc_req_addr,
  output logic [31:0] dc_req_wdata,
  output logic [3:0]  dc_req_be,
  output logic [1:0]  dc_req_tid,
  input  logic        dc_req_ready,
  output logic        st_accept,

  input  logic        load_pop,
  output logic [1:0]  load_tid,
  output logic [4:0]  load_rd,
  output logic [2:0]  load_func,
  output logic [1:0]  load_offset
);

  localparam int BODY_DEPTH = MRQ_DEPTH - 1;
  localparam int BODY_COUNT_W = $clog2(BODY_DEPTH + 1);
  localparam int LOAD_POINTER_W = $clog2(MRQ_DEPTH);

  typedef struct packed {
    logic        write;
    logic [31:0] address;
    logic [31:0] data;
    logic [3:0]  byte_enable;
    logic [1:0]  tid;
    logic [4:0]  rd;
    logic [2:0]  func;
  } request_t;

  typedef struct packed {
    logic [1:0] tid;
    logic [4:0] rd;
    logic [2:0] func;
    logic [1:0] offset;
  } load_t;

  request_t                  incoming;
  request_t                  body [BODY_DEPTH];
  logic [BODY_DEPTH-1:0]     body_read_q;
  logic [BODY_DEPTH-1:0]     body_write_q;
  request_t                  body_head;
  logic [BODY_COUNT_W-1:0]   body_count_q;
  logic                      body_filled;
  logic                      body_push;
  logic                      body_pop;
  request_t                  head_q;
  logic                      head_valid_q;
  logic                      head_stalled;
  logic                      accept;
  request_t                  refill;
  load_t                     loads [MRQ_DEPTH];
  logic [LOAD_POINTER_W-1:0] load_read_q;
  logic [LOAD_POINTER_W-1:0] load_write_q;
  logic [BODY_DEPTH-1:0]     body_clock;
  logic                      loads_clock;

  function automatic logic [LOAD_POINTER_W-1:0] load_next(input logic [LOAD_POINTER_W-1:0] pointer);
    return (pointer == LOAD_POINTER_W'(MRQ_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign incoming.write = push_write;
  assign incoming.address = push_address;
  assign incoming.data = push_data;
  assign incoming.byte_enable = push_byte_enable;
  assign incoming.tid = push_tid;
  assign incoming.rd = push_rd;
  assign incoming.func = push_func;

  // only the stall select follows dc_req_ready, which arrives late in the cycle.
  // the refill choice is made from registers alone.
  assign head_stalled = head_valid_q && !dc_req_ready;
  assign accept = head_valid_q && dc_req_ready;
  assign body_filled = body_count_q != '0;
  // one-hot body pointers, since the body has no power-of-two depth
  always_comb begin
    body_head = '0;
    for (int i = 0; i < BODY_DEPTH; i++) begin
      body_head = body_head | (body[i] & {$bits(request_t){body_read_q[i]}});
    end
  end

  assign refill = body_filled ? body_head : incoming;

  assign body_push = push && (body_filled || head_stalled);
  assign body_pop = body_filled && !head_stalled;

  // head, which is the request port
  always_ff @(posedge clk) begin
    if (!head_stalled) begin
      head_q <= refill;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (!head_stalled) begin
      head_valid_q <= body_filled || push;
    end
  end

  assign dc_req_valid = head_valid_q;
  assign dc_req_write = head_q.write;
  assign dc_req_addr = head_q.address;
  assign dc_req_wdata = head_q.data;
  assign dc_req_be = head_q.byte_enable;
  assign dc_req_tid = head_q.tid;

  // every push writes the slot at the write pointer, also when the request goes
  // straight to the head, to keep the ready out of the write enables. the slot is
  // free because the reservations cap the requests and loads held here.
  // each slot's gate opens for any memory op in ex at its write pointer, a superset of push that leaves
  // out the pipe's cancel logic
  for (genvar slot = 0; slot < BODY_DEPTH; slot++) begin : g_body
    exu_clock_gate u_gate (
      .clk     (clk),
      .enable  (memory_op && body_write_q[slot]),
      .scan_en (scan_en),
      .gclk    (body_clock[slot])
    );

    request_t entry_q;

    always_ff @(posedge body_clock[slot]) begin
      if (push && body_write_q[slot]) begin
        entry_q <= incoming;
      end
    end

    assign body[slot] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      body_read_q <= BODY_DEPTH'(1);
      body_write_q <= BODY_DEPTH'(1);
      body_count_q <= '0;
    end else begin
      if (body_push) begin
        body_write_q <= {body_write_q[BODY_DEPTH-2:0], body_write_q[BODY_DEPTH-1]};
      end
      if (body_pop) begin
        body_read_q <= {body_read_q[BODY_DEPTH-2:0], body_read_q[BODY_DEPTH-1]};
      end
      body_count_q <= body_count_q + BODY_COUNT_W'(body_push) - BODY_COUNT_W'(body_pop);
    end
  end

  always_ff @(posedge clk) begin
    st_accept <= accept && head_q.write && rst_n;
  end

  // sent loads, in request order
  exu_clock_gate u_loads_gate (
    .clk     (clk),
    .enable  (head_valid_q && !head_q.write),
    .scan_en (scan_en),
    .gclk    (loads_clock)
  );

  always_ff @(posedge loads_clock) begin
    if (head_valid_q && !head_q.write) begin
      loads[load_write_q] <= '{tid: head_q.tid, rd: head_q.rd, func: head_q.func, offset: head_q.address[1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_read_q <= '0;
      load_write_q <= '0;
    end else begin
      if (accept && !head_q.write) begin
        load_write_q <= load_next(load_write_q);
      end
      if (load_pop) begin
        load_read_q <= load_next(load_read_q);
      end
    end
  end

  assign load_tid = loads[load_read_q].tid;
  assign load_rd = loads[load_read_q].rd;
  assign load_func = loads[load_read_q].func;
  assign load_offset = loads[load_read_q].offset;

endmodule
