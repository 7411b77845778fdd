module exu_writeback
  import exu_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  core_rst_n,

  input  ex_result_t [1:0]      ex_result,
  input  late_result_t          mul_result,
  input  late_result_t          div_result,
  input  late_result_t          load_result,
  input  logic                  st_accept,

  input  logic                  inject_arm,
  input  logic [1:0]            inject_thread,
  input  logic [38:0]           inject_mask,
  output logic                  inject_done,

  output logic [3:0]            wb_valid,
  output logic [3:0][4:0]       wb_rd,
  output logic [3:0][31:0]      wb_data,
  output logic [3:0][38:0]      wb_flip,
  output logic [3:0][1:0]       rel_valid,
  output logic [3:0][9:0]       rel_rd,
  output logic [3:0]            wb_hold,
  output logic [3:0]            stop_load_error,
  output logic [3:0]            evt_valid,
  output logic [3:0][2:0]       evt_kind,
  output logic [3:0][3:0]       evt_cause,
  output logic [3:0][31:0]      evt_data,
  output logic [3:0][31:0]      evt_pc,

  output logic [3:0]            fixed_write,
  output logic [3:0][4:0]       fixed_rd,
  output logic [3:0][31:0]      fixed_data,
  output logic [3:0]            cancel_event,
  output logic                  div_release,
  output logic [2:0]            mrq_free,
  output logic [3:0][1:0]       retire_count,
  output logic [2:0]            ecc_corrected_count,
  output logic [1:0]            ecc_uncorrectable_count
);

  // pending entries 0 to MRQ_DEPTH-1 hold loads, the last one holds the divide
  localparam int ENTRIES = MRQ_DEPTH + 1;
  localparam int DIV_ENTRY = MRQ_DEPTH;

  logic [ENTRIES-1:0]              pending_valid;
  logic [ENTRIES-1:0][1:0]         pending_tid;
  logic [ENTRIES-1:0][4:0]         pending_rd;
  logic [ENTRIES-1:0][31:0]        pending_data;
  logic [ENTRIES-1:0]              pending_error;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  logic [3:0][ENTRIES-1:0] oldest;
  logic [3:0]              pending_any;
  logic [3:0]              take_pending;
  logic [3:0]              take_load;
  logic [3:0]              take_div;
  logic [3:0]              variable_write;
  logic [3:0][4:0]         variable_rd;
  logic [3:0][31:0]        variable_data;
  logic [3:0]              variable_error;
  logic [3:0]              variable_is_load;
  logic [3:0]              write_valid;
  logic [3:0]              inject_hit;
  logic [ENTRIES-1:0]      removed;
  logic                    load_to_buffer;
  logic                    div_to_buffer;
  logic [DIV_ENTRY-1:0]    load_slot;
  logic [2:0]              loads_done;
  logic                    pending_clock;
  logic                    event_clock;

  // fixed-latency write per thread, at most one by reservation
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      fixed_write[t] = 1'b0;
      fixed_rd[t] = '0;
      fixed_data[t] = '0;
      for (int p = 0; p < 2; p++) begin
        if (ex_result[p].valid && ex_result[p].write && (ex_result[p].tid == 2'(t))) begin
          fixed_write[t] = 1'b1;
          fixed_rd[t] = fixed_rd[t] | ex_result[p].rd;
          fixed_data[t] = fixed_data[t] | ex_result[p].data;
        end
      end
      if (mul_result.valid && (mul_result.rd != 5'd0) && (mul_result.tid == 2'(t))) begin
        fixed_write[t] = 1'b1;
        fixed_rd[t] = fixed_rd[t] | mul_result.rd;
        fixed_data[t] = fixed_data[t] | mul_result.data;
      end
    end
  end

  // oldest pending result of each thread
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [ENTRIES-1:0] mine;
      for (int i = 0; i < ENTRIES; i++) begin
        mine[i] = pending_valid[i] && (pending_tid[i] == 2'(t));
      end
      pending_any[t] = |mine;
      for (int i = 0; i < ENTRIES; i++) begin
        oldest[t][i] = mine[i];
        for (int j = 0; j < ENTRIES; j++) begin
          if (j != i) begin
            oldest[t][i] = oldest[t][i] && !(mine[j] && older[j][i]);
          end
        end
      end
    end
  end

  // variable write slot: oldest pending, else an arriving load, else an arriving divide
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      take_pending[t] = !fixed_write[t] && pending_any[t];
      take_load[t] = !fixed_write[t] && !pending_any[t] && load_result.valid && (load_result.tid == 2'(t));
      take_div[t] = !fixed_write[t] && !pending_any[t] && !take_load[t] && div_result.valid && (div_result.tid == 2'(t));
      variable_write[t] = take_pending[t] || take_load[t] || take_div[t];
      variable_rd[t] = '0;
      variable_data[t] = '0;
      variable_error[t] = 1'b0;
      variable_is_load[t] = take_load[t];
      for (int i = 0; i < ENTRIES; i++) begin
        if (take_pending[t] && oldest[t][i]) begin
          variable_rd[t] = variable_rd[t] | pending_rd[i];
          variable_data[t] = variable_data[t] | pending_data[i];
          variable_error[t] = variable_error[t] | pending_error[i];
          variable_is_load[t] = variable_is_load[t] | (i != DIV_ENTRY);
        end
      end
      if (take_load[t]) begin
        variable_rd[t] = load_result.rd;
        variable_data[t] = load_result.data;
        variable_error[t] = load_result.error;
      end
      if (take_div[t]) begin
        variable_rd[t] = div_result.rd;
        variable_data[t] = div_result.data;
      end
    end
  end

  // pending buffer
  always_comb begin
    removed = '0;
    for (int t = 0; t < 4; t++) begin
      if (take_pending[t]) begin
        removed = removed | oldest[t];
      end
    end
  end

  assign load_to_buffer = load_result.valid && !take_load[load_result.tid];
  assign div_to_buffer = div_result.valid && !take_div[div_result.tid];

  // lowest free load entry, enough because a buffered load still holds its queue reservation
  always_comb begin
    load_slot = '0;
    for (int i = DIV_ENTRY - 1; i >= 0; i--) begin
      if (!pending_valid[i]) begin
        load_slot = '0;
        load_slot[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending_valid <= '0;
    end else begin
      for (int i = 0; i < DIV_ENTRY; i++) begin
        pending_valid[i] <= (pending_valid[i] && !removed[i]) || (load_to_buffer && load_slot[i]);
      end
      pending_valid[DIV_ENTRY] <= (pending_valid[DIV_ENTRY] && !removed[DIV_ENTRY]) || div_to_buffer;
    end
  end

  // the buffer's data and age matrix change only when a load or divide result arrives
  exu_clock_gate u_pending_gate (
    .clk     (clk),
    .enable  (load_result.valid || div_result.valid),
    .scan_en (scan_en),
    .gclk    (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    for (int i = 0; i < DIV_ENTRY; i++) begin
      if (load_to_buffer && load_slot[i]) begin
        pending_tid[i] <= load_result.tid;
        pending_rd[i] <= load_result.rd;
        pending_data[i] <= load_result.data;
        pending_error[i] <= load_result.error;
      end
    end
    if (div_to_buffer) begin
      pending_tid[DIV_ENTRY] <= div_result.tid;
      pending_rd[DIV_ENTRY] <= div_result.rd;
      pending_data[DIV_ENTRY] <= div_result.data;
      pending_error[DIV_ENTRY] <= 1'b0;
    end
  end

  // age matrix, a new entry is younger than every other one and a load is older than a divide that
  // arrives with it
  always_ff @(posedge pending_clock) begin
    for (int i = 0; i < DIV_ENTRY; i++) begin
      if (load_to_buffer && load_slot[i]) begin
        for (int j = 0; j < ENTRIES; j++) begin
          if (j != i) begin
            older[i][j] <= 1'b0;
            older[j][i] <= 1'b1;
          end
        end
      end
    end
    if (div_to_buffer) begin
      for (int j = 0; j < DIV_ENTRY; j++) begin
        older[DIV_ENTRY][j] <= 1'b0;
        older[j][DIV_ENTRY] <= 1'b1;
      end
    end
  end

  // writes into the threads
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      write_valid[t] = fixed_write[t] || (variable_write[t] && !variable_error[t] && (variable_rd[t] != 5'd0));
      inject_hit[t] = inject_arm && (inject_thread == 2'(t)) && write_valid[t];
    end
  end

  assign inject_done = |inject_hit;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wb_valid <= '0;
      rel_valid <= '0;
      stop_load_error <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        wb_valid[t] <= write_valid[t];
        rel_valid[t][0] <= variable_write[t] && (variable_rd[t] != 5'd0);
        rel_valid[t][1] <= 1'b0;
        for (int p = 0; p < 2; p++) begin
          if (ex_result[p].valid && ex_result[p].var_release && (ex_result[p].tid == 2'(t))) begin
            rel_valid[t][1] <= 1'b1;
          end
        end
        stop_load_error[t] <= variable_write[t] && variable_error[t];
      end
    end
  end

  // the flip mask goes with exactly one write, the arm bit is cleared by inject_done in the same cycle
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      wb_rd[t] <= fixed_write[t] ? fixed_rd[t] : variable_rd[t];
      wb_data[t] <= fixed_write[t] ? fixed_data[t] : variable_data[t];
      wb_flip[t] <= inject_hit[t] ? inject_mask : 39'd0;
      rel_rd[t][4:0] <= variable_rd[t];
      for (int p = 0; p < 2; p++) begin
        if (ex_result[p].var_release && (ex_result[p].tid == 2'(t))) begin
          rel_rd[t][9:5] <= ex_result[p].rd;
        end
      end
    end
  end

  // hold picks of writers while a thread has a result waiting
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wb_hold <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        wb_hold[t] <= (load_to_buffer && (load_result.tid == 2'(t))) || (div_to_buffer && (div_result.tid == 2'(t)));
        for (int i = 0; i < ENTRIES; i++) begin
          if (pending_valid[i] && !removed[i] && (pending_tid[i] == 2'(t))) begin
            wb_hold[t] <= 1'b1;
          end
        end
      end
    end
  end

  // events
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      cancel_event[t] = 1'b0;
      for (int p = 0; p < 2; p++) begin
        if (ex_result[p].valid && ex_result[p].evt_valid && (ex_result[p].tid == 2'(t)) && (ex_result[p].evt_kind != EVT_CSR)) begin
          cancel_event[t] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      evt_valid <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        evt_valid[t] <= (ex_result[0].valid && ex_result[0].evt_valid && (ex_result[0].tid == 2'(t))) || (ex_result[1].valid && ex_result[1].evt_valid && (ex_result[1].tid == 2'(t)));
      end
    end
  end

  // one event per thread and cycle at most, pipe 0 is taken if both carry one
  exu_clock_gate u_event_gate (
    .clk     (clk),
    .enable  (ex_result[0].evt_valid || ex_result[1].evt_valid),
    .scan_en (scan_en),
    .gclk    (event_clock)
  );

  always_ff @(posedge event_clock) begin
    for (int t = 0; t < 4; t++) begin
      for (int p = 1; p >= 0; p--) begin
        if (ex_result[p].evt_valid && (ex_result[p].tid == 2'(t))) begin
          evt_kind[t] <= ex_result[p].evt_kind;
          evt_cause[t] <= ex_result[p].evt_cause;
          evt_data[t] <= ex_result[p].evt_data;
          evt_pc[t] <= ex_result[p].evt_pc;
        end
      end
    end
  end

  // divider, queue and counter returns
  assign div_release = div_result.valid || (ex_result[0].valid && ex_result[0].div_cancel) || (ex_result[1].valid && ex_result[1].div_cancel);

  always_comb begin
    loads_done = 3'd0;
    for (int t = 0; t < 4; t++) begin
      loads_done = loads_done + 3'(variable_write[t] && variable_is_load[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mrq_free <= 3'd0;
      retire_count <= '0;
      ecc_corrected_count <= 3'd0;
      ecc_uncorrectable_count <= 2'd0;
    end else begin
      mrq_free <= loads_done + 3'(ex_result[0].valid && ex_result[0].mrq_release) + 3'(ex_result[1].valid && ex_result[1].mrq_release) + 3'(st_accept);
      for (int t = 0; t < 4; t++) begin
        retire_count[t] <= 2'(ex_result[0].valid && ex_result[0].retire && (ex_result[0].tid == 2'(t))) + 2'(ex_result[1].valid && ex_result[1].retire && (ex_result[1].tid == 2'(t)));
      end
      ecc_corrected_count <= (ex_result[0].valid ? 3'(ex_result[0].ecc_corr) : 3'd0) + (ex_result[1].valid ? 3'(ex_result[1].ecc_corr) : 3'd0);
      ecc_uncorrectable_count <= 2'(ex_result[0].valid && ex_result[0].ecc_fatal) + 2'(ex_result[1].valid && ex_result[1].ecc_fatal);
    end
  end

endmodule
