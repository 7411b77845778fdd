module exu_pick
  import exu_pkg::*;
(
  input  logic            clk,
  input  logic            core_rst_n,

  input  logic [3:0][1:0] cand_valid,
  input  logic [3:0][1:0] cand_pipe0,
  input  logic [3:0][1:0] cand_pipe1,
  input  logic [3:0][1:0] cand_mem,
  input  logic [3:0][1:0] cand_div,
  output logic [3:0][1:0] grant,

  output logic [1:0]      pick_valid,
  output logic [1:0][1:0] pick_tid,
  output logic [1:0]      pick_slot,

  input  logic [3:0]      cancel_event,
  input  logic            div_release,
  input  logic [2:0]      mrq_free
);

  localparam int COUNT_W = $clog2(MRQ_DEPTH + 1);

  logic [3:0][1:0]  grant_pipe;
  logic [1:0]       rotation;
  logic [3:0][3:0]  precedes;
  logic [3:0][3:0]  precedes_next;
  logic [3:0]       block;
  logic [3:0]       block_first;
  logic [3:0]       block_second;
  logic             div_busy;
  logic [COUNT_W-1:0] mem_count;
  logic [COUNT_W-1:0] mem_base;
  logic             mem_full;

  logic [3:0][1:0]  eligible;
  logic [3:0][3:0]  fit;
  logic [3:0]       fit_b;
  logic [3:0]       first;
  logic [3:0][3:0]  second;
  logic [3:0]       second_b;
  logic [3:0]       partner_a;
  logic [3:0]       partner_any;
  logic [3:0]       partner_pipe1;
  logic [3:0]       first_pipe1;
  logic [3:0]       second_pipe1;
  logic             pick_mem;
  logic             pick_div;

  // eligibility
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < 2; s++) begin
        eligible[t][s] = cand_valid[t][s] && !block[t] && !(cand_mem[t][s] && mem_full) && !(cand_div[t][s] && div_busy);
      end
    end
  end

  // pipe fit of slot a pairs
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      for (int t = 0; t < 4; t++) begin
        fit[f][t] = (f != t) && ((cand_pipe0[f][0] && cand_pipe1[t][0]) || (cand_pipe1[f][0] && cand_pipe0[t][0]));
      end
      fit_b[f] = (cand_pipe0[f][0] && cand_pipe1[f][1]) || (cand_pipe1[f][0] && cand_pipe0[f][1]);
    end
  end

  // first op
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      first[t] = eligible[t][0];
      for (int u = 0; u < 4; u++) begin
        if (u != t) begin
          first[t] = first[t] && !(eligible[u][0] && precedes[u][t]);
        end
      end
    end
  end

  // second op, one product term per pair of threads to keep the loop flat
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      partner_a[f] = 1'b0;
      for (int t = 0; t < 4; t++) begin
        partner_a[f] = partner_a[f] || (eligible[t][0] && fit[f][t]);
        second[f][t] = first[f] && eligible[t][0] && fit[f][t];
        for (int u = 0; u < 4; u++) begin
          if (u != f && u != t) begin
            second[f][t] = second[f][t] && !(eligible[u][0] && fit[f][u] && precedes[u][t]);
          end
        end
      end
      second_b[f] = first[f] && eligible[f][1] && fit_b[f] && !partner_a[f];
    end
  end

  // pipe assignment
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      partner_any[f] = second_b[f];
      partner_pipe1[f] = second_b[f] && cand_pipe1[f][1];
      second_pipe1[f] = 1'b0;
      for (int t = 0; t < 4; t++) begin
        partner_any[f] = partner_any[f] || second[f][t];
        partner_pipe1[f] = partner_pipe1[f] || (second[f][t] && cand_pipe1[t][0]);
        second_pipe1[f] = second_pipe1[f] || (second[t][f] && cand_pipe0[t][0] && cand_pipe1[f][0]);
      end
      first_pipe1[f] = !cand_pipe0[f][0] || (partner_any[f] && !partner_pipe1[f]);
    end
  end

  // grants
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      grant[t][0] = first[t];
      for (int f = 0; f < 4; f++) begin
        grant[t][0] = grant[t][0] || second[f][t];
      end
      grant[t][1] = second_b[t];
      grant_pipe[t][0] = first[t] ? first_pipe1[t] : second_pipe1[t];
      grant_pipe[t][1] = cand_pipe0[t][0] && cand_pipe1[t][1];
    end
  end

  // pick record per pipe
  always_comb begin
    pick_valid = 2'b00;
    pick_tid = '0;
    pick_slot = 2'b00;
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 4; t++) begin
        for (int s = 0; s < 2; s++) begin
          if (grant[t][s] && (grant_pipe[t][s] == p[0])) begin
            pick_valid[p] = 1'b1;
            pick_tid[p] = pick_tid[p] | 2'(t);
            pick_slot[p] = pick_slot[p] | s[0];
          end
        end
      end
    end
  end

  // resources taken by this pick
  always_comb begin
    pick_mem = 1'b0;
    pick_div = 1'b0;
    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < 2; s++) begin
        pick_mem = pick_mem || (grant[t][s] && cand_mem[t][s]);
        pick_div = pick_div || (grant[t][s] && cand_div[t][s]);
      end
    end
  end

  // rotating priority, registered as a matrix so that the pick does not decode the pointer
  function automatic logic [3:0][3:0] priority_order(input logic [1:0] head);
    for (int u = 0; u < 4; u++) begin
      for (int t = 0; t < 4; t++) begin
        priority_order[u][t] = (2'(u) - head) < (2'(t) - head);
      end
    end
  endfunction

  assign precedes_next = priority_order(rotation + 2'd1);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rotation <= 2'd0;
      precedes <= priority_order(2'd0);
    end else begin
      rotation <= rotation + 2'd1;
      precedes <= precedes_next;
    end
  end

  // memory queue reservations
  assign mem_base = mem_count - COUNT_W'(mrq_free);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mem_count <= '0;
      mem_full <= 1'b0;
    end else begin
      mem_count <= mem_base + COUNT_W'(pick_mem);
      mem_full <= pick_mem ? (mem_base == COUNT_W'(MRQ_DEPTH - 1)) : (mem_base == COUNT_W'(MRQ_DEPTH));
    end
  end

  // divider and cancel block
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      div_busy <= 1'b0;
      block_first <= 4'd0;
      block_second <= 4'd0;
    end else begin
      div_busy <= pick_div || (div_busy && !div_release);
      block_first <= cancel_event;
      block_second <= block_first;
    end
  end

  // a thread acts on a cancelling event two cycles after the top sees it, and is not picked meanwhile
  assign block = block_first | block_second;

endmodule
