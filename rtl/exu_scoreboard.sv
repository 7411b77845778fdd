module exu_scoreboard (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 flush,
  input  logic [1:0]           grant,
  input  logic [1:0][31:1]     head_destination,
  input  logic [1:0]           head_short_write,
  input  logic [1:0]           head_long_write,
  input  logic [1:0]           head_variable_write,
  input  logic [3:0]           oldest_valid,
  input  logic [3:0][5:0]      oldest_select,
  input  logic [5:0][31:1]     source_hazard,
  input  logic [3:0]           oldest_writes,
  input  logic [3:0]           oldest_short_write,
  input  logic [2:0]           oldest_solo,
  input  logic [2:0]           oldest_pair,
  input  logic [1:0]           rel_valid,
  input  logic [9:0]           rel_rd,
  input  logic                 wb_hold,
  output logic [1:0]           cand_valid
);

  logic [31:1][1:0] count;
  logic [31:1]      busy;
  logic             reserved_seven;
  logic [3:0]       quiet;

  logic [31:1]           release_busy;
  logic [31:1]           busy_kept;
  logic [31:1]           blocked_kept;
  logic [31:1][1:0]      count_down;
  logic [3:0][31:1]      long_start;
  logic [3:0][31:1]      short_start;
  logic [1:0][31:1]      variable_start;
  logic [3:0][31:1][1:0] count_next;

  logic [5:0]       source_free;
  logic [1:0][5:0]  source_after;
  logic [3:0]       oldest_free;
  logic [3:0][1:0]  oldest_after;
  logic             drained_next;
  logic [3:0][1:0]  cand_next;

  // next state without a grant
  always_comb begin
    for (int index = 1; index < 32; index++) begin
      release_busy[index] = (rel_valid[0] && (rel_rd[4:0] == 5'(index)))
                         || (rel_valid[1] && (rel_rd[9:5] == 5'(index)));
      busy_kept[index] = busy[index] && !release_busy[index];
      blocked_kept[index] = count[index][1] || busy_kept[index];
      count_down[index] = (count[index] != 2'd0) ? count[index] - 2'd1 : 2'd0;
    end
  end

  // next count for each grant value
  always_comb begin
    for (int value = 0; value < 4; value++) begin
      long_start[value] = ({31{value[0]}} & {31{head_long_write[0]}} & head_destination[0])
                        | ({31{value[1]}} & {31{head_long_write[1]}} & head_destination[1]);
      short_start[value] = ({31{value[0]}} & {31{head_short_write[0]}} & head_destination[0])
                         | ({31{value[1]}} & {31{head_short_write[1]}} & head_destination[1]);
      for (int index = 1; index < 32; index++) begin
        if (long_start[value][index]) begin
          count_next[value][index] = 2'd3;
        end else if (short_start[value][index]) begin
          count_next[value][index] = 2'd1;
        end else begin
          count_next[value][index] = count_down[index];
        end
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      variable_start[slot] = {31{head_variable_write[slot]}} & head_destination[slot];
    end
  end

  // grant selects last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      busy <= '0;
    end else begin
      count <= grant[0] ? (grant[1] ? count_next[3] : count_next[1]) : (grant[1] ? count_next[2] : count_next[0]);
      busy <= ({31{grant[0]}} & variable_start[0]) | ({31{grant[1]}} & variable_start[1]) | busy_kept;
    end
  end

  // write slot reservation
  // the ready check is made a cycle early, where the six-cycle slot is still the seven-cycle one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_seven <= 1'b0;
    end else begin
      reserved_seven <= |(grant & head_long_write);
    end
  end

  // drain for solo ops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if (grant[0]) begin
      quiet <= '0;
    end else if (quiet != 4'd8) begin
      quiet <= quiet + 4'd1;
    end
  end

  // busy is seen a cycle late here, which can only delay a solo op
  assign drained_next = (quiet >= 4'd7) && !(|busy);

  // hazards of every op that can be a head next cycle
  always_comb begin
    for (int source = 0; source < 6; source++) begin
      source_free[source] = !(|(source_hazard[source] & blocked_kept));
      for (int slot = 0; slot < 2; slot++) begin
        source_after[slot][source] = |(source_hazard[source] & head_destination[slot]);
      end
    end
    for (int index = 0; index < 4; index++) begin
      oldest_free[index] = |(oldest_select[index] & source_free);
      for (int slot = 0; slot < 2; slot++) begin
        oldest_after[index][slot] = |(oldest_select[index] & source_after[slot]);
      end
    end
  end

  // ready check one cycle ahead, for each grant value
  always_comb begin
    for (int value = 0; value < 4; value++) begin
      int first;
      logic [1:0] allowed;
      first = (value == 1) ? 1 : ((value == 3) ? 2 : 0);
      for (int slot = 0; slot < 2; slot++) begin
        allowed[slot] = oldest_valid[first + slot]
                     && oldest_free[first + slot]
                     && !(value[0] && oldest_after[first + slot][0])
                     && !(value[1] && oldest_after[first + slot][1])
                     && !(oldest_writes[first + slot] && wb_hold)
                     && !(oldest_short_write[first + slot] && reserved_seven);
      end
      cand_next[value][0] = allowed[0] && (!oldest_solo[first] || (!value[0] && drained_next));
      cand_next[value][1] = cand_next[value][0] && allowed[1] && oldest_pair[first];
    end
  end

  // candidates leave straight from registers
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      cand_valid <= '0;
    end else begin
      cand_valid <= grant[0] ? (grant[1] ? cand_next[3] : cand_next[1]) : (grant[1] ? cand_next[2] : cand_next[0]);
    end
  end

endmodule
