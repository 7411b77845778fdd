module exu_scoreboard (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       grant,
  input  logic [1:0]       head_valid,
  input  logic [1:0][31:1] head_hazard,
  input  logic [1:0][31:1] head_destination,
  input  logic [1:0]       head_writes,
  input  logic [1:0]       head_short_write,
  input  logic [1:0]       head_long_write,
  input  logic [1:0]       head_variable_write,
  input  logic             head_solo,
  input  logic             head_pair,
  input  logic [1:0]       rel_valid,
  input  logic [9:0]       rel_rd,
  input  logic             wb_hold,
  output logic [1:0]       cand_valid
);

  logic [31:1][1:0] count;
  logic [31:1]      busy;
  logic [31:1]      blocked;
  logic [31:1]      start_short;
  logic [31:1]      start_long;
  logic [31:1]      start_variable;
  logic [31:1]      release_busy;
  logic             reserved_seven;
  logic             reserved_six;
  logic             hold;
  logic [3:0]       quiet;
  logic             drained;
  logic [1:0]       ready;
  logic [1:0]       allowed;

  // set and release
  always_comb begin
    for (int index = 1; index < 32; index++) begin
      start_short[index] = (grant[0] && head_short_write[0] && head_destination[0][index])
                        || (grant[1] && head_short_write[1] && head_destination[1][index]);
      start_long[index] = (grant[0] && head_long_write[0] && head_destination[0][index])
                       || (grant[1] && head_long_write[1] && head_destination[1][index]);
      start_variable[index] = (grant[0] && head_variable_write[0] && head_destination[0][index])
                           || (grant[1] && head_variable_write[1] && head_destination[1][index]);
      release_busy[index] = (rel_valid[0] && (rel_rd[4:0] == 5'(index)))
                         || (rel_valid[1] && (rel_rd[9:5] == 5'(index)));
    end
  end

  // blocked repeats count and busy in one bit to keep the ready check shallow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      busy <= '0;
      blocked <= '0;
    end else begin
      for (int index = 1; index < 32; index++) begin
        if (start_long[index]) begin
          count[index] <= 2'd3;
        end else if (start_short[index]) begin
          count[index] <= 2'd1;
        end else if (count[index] != 2'd0) begin
          count[index] <= count[index] - 2'd1;
        end
        busy[index] <= start_variable[index] || (busy[index] && !release_busy[index]);
        blocked[index] <= start_short[index]
                       || start_long[index]
                       || start_variable[index]
                       || count[index][1]
                       || (busy[index] && !release_busy[index]);
      end
    end
  end

  // write slot reservation
  // only the slots six and seven cycles ahead are kept, since no other one is ever checked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_seven <= 1'b0;
      reserved_six <= 1'b0;
    end else begin
      reserved_seven <= |(grant & head_long_write);
      reserved_six <= reserved_seven;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= wb_hold;
    end
  end

  // drain for solo ops
  // busy is seen a cycle late here, which can only delay a solo op
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= '0;
      drained <= 1'b0;
    end else begin
      if (grant[0]) begin
        quiet <= '0;
      end else if (quiet != 4'd8) begin
        quiet <= quiet + 4'd1;
      end
      drained <= !grant[0] && (quiet >= 4'd7) && !(|busy);
    end
  end

  // ready check
  for (genvar slot = 0; slot < 2; slot++) begin : g_ready
    assign ready[slot] = !(|(head_hazard[slot] & blocked));
    assign allowed[slot] = head_valid[slot]
                        && ready[slot]
                        && !(head_writes[slot] && hold)
                        && !(head_short_write[slot] && reserved_six);
  end

  assign cand_valid[0] = allowed[0] && (!head_solo || drained);
  assign cand_valid[1] = cand_valid[0] && allowed[1] && head_pair;

endmodule
