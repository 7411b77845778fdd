--- a/tb/exu_tb.sv
+++ b/tb/exu_tb.sv
@@ -86,6 +86,7 @@
   logic [11:0] command_address;
   logic [31:0] command_data;
   logic [3:0]  command_strobe;
+  logic        command_prompt;
   int          done_number;
   logic [31:0] result_data;
   logic [1:0]  result_response;
@@ -209,6 +210,7 @@
     .command_address (command_address),
     .command_data    (command_data),
     .command_strobe  (command_strobe),
+    .command_prompt  (command_prompt),
     .done_number     (done_number),
     .result_data     (result_data),
     .result_response (result_response),
@@ -391,6 +393,7 @@
     logic [31:0] expected;
     logic [31:0] mask;
     logic [1:0]  response;
+    logic        prompt;
   } axi_operation_t;
 
   axi_operation_t axi_queue [$];
@@ -403,7 +406,7 @@
 
   function automatic int axi_post(logic write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                   logic check = 1'b0, logic [31:0] expected = 32'd0, logic [31:0] mask = 32'd0,
-                                  logic [1:0] response = 2'd0);
+                                  logic [1:0] response = 2'd0, logic prompt = 1'b0);
     axi_operation_t operation;
     operation.write = write;
     operation.address = address;
@@ -413,6 +416,7 @@
     operation.expected = expected;
     operation.mask = mask;
     operation.response = response;
+    operation.prompt = prompt;
     axi_queue.push_back(operation);
     axi_posted++;
     return axi_posted;
@@ -447,6 +451,7 @@
       command_address <= operation.address;
       command_data <= operation.data;
       command_strobe <= operation.strobe;
+      command_prompt <= operation.prompt;
       command_number <= number;
       @(posedge clk);
       while (done_number != number) @(posedge clk);
@@ -505,14 +510,14 @@
         end
       end while (expected.kind != EVENT_END && expected.kind != EVENT_HALT);
       if (runaway[t]) fail($sformatf("thread %0d left its program in the reference model", t));
-      upper[t] = shadow[t] ? shadow_retired_limit(t) : retired[t];
-      lower[t] = shadow[t] ? retired_at_stop[t] : retired[t];
+      upper[t] = (shadow[t] ? shadow_retired_limit(t) : retired[t]) - retired_cleared[t];
+      lower[t] = (shadow[t] ? retired_at_stop[t] : retired[t]) - retired_cleared[t];
     end
     first = axi_read(ADDRESS_RETIRED);
     for (int t = 1; t < THREADS; t++) void'(axi_read(ADDRESS_RETIRED + 12'(4 * t)));
     void'(axi_read(ADDRESS_STATUS));
-    read_expect(ADDRESS_ECC_CORRECTED, ecc_corrected, 32'hFFFF_FFFF, OKAY);
-    read_expect(ADDRESS_ECC_UNCORRECTABLE, ecc_uncorrectable, 32'hFFFF_FFFF, OKAY);
+    read_expect(ADDRESS_ECC_CORRECTED, corrected_counter(), 32'hFFFF_FFFF, OKAY);
+    read_expect(ADDRESS_ECC_UNCORRECTABLE, uncorrectable_counter(), 32'hFFFF_FFFF, OKAY);
     axi_sync();
     for (int t = 0; t < THREADS; t++) begin
       if (axi_response[first + t] !== OKAY || axi_data[first + t] < lower[t] || axi_data[first + t] > upper[t]) begin
@@ -738,9 +743,11 @@
       read_expect(addresses[i], axi_data[number], 32'hFFFF_FFFF, OKAY);
     end
     write_expect(ADDRESS_CONTROL, 32'h1, 4'hF, OKAY);
+    for (int t = 0; t < THREADS; t++) clear_retired(t, 0, 0);
     for (int t = 0; t < THREADS; t++) read_expect(ADDRESS_RETIRED + 12'(4 * t), 32'd0, 32'hFFFF_FFFF, OKAY);
-    read_expect(ADDRESS_ECC_CORRECTED, ecc_corrected, 32'hFFFF_FFFF, OKAY);
+    read_expect(ADDRESS_ECC_CORRECTED, corrected_counter(), 32'hFFFF_FFFF, OKAY);
     write_expect(ADDRESS_CONTROL, 32'h2, 4'hF, OKAY);
+    clear_ecc(0, 0, 0, 0);
     read_expect(ADDRESS_ECC_CORRECTED, 32'd0, 32'hFFFF_FFFF, OKAY);
     read_expect(ADDRESS_ECC_UNCORRECTABLE, 32'd0, 32'hFFFF_FFFF, OKAY);
     read_expect(ADDRESS_CONTROL, 32'd0, 32'h3, OKAY);
@@ -867,6 +874,295 @@
     $display("two-thread streams: %0d phases, together for at least %0d cycles each", CROSS_PHASES, shortest);
   endtask
 
+  // counter clears while ops retire
+
+  // an op adds to the counters at the edge this many cycles after the edge that shows its credit
+  localparam int COUNT_LAG = 6;
+
+  // picks in each run of the clear cases
+  localparam int RUN_CYCLES = 16;
+
+  int segment_start [THREADS][$];
+
+  // the ops of each released run in program order, what each adds to the counters and the edge at which it
+  // adds, taken from its credit. a run holds no op that is dropped, so credits follow its ops in order
+  int ledger_retired [THREADS][$];
+  int ledger_corrected [THREADS][$];
+  int ledger_uncorrectable [THREADS][$];
+  longint ledger_count_cycle [THREADS][$];
+  logic [3:0] ledger_open;
+  longint released_cycle [THREADS];
+  longint axi_edge_cycle;
+  int release_lag;
+
+  // counts of each thread's run at the edge of a clear and after it
+  int unsigned retired_at [THREADS];
+  int unsigned retired_after [THREADS];
+  int unsigned corrected_at;
+  int unsigned corrected_after;
+  int unsigned uncorrectable_at;
+  int unsigned uncorrectable_after;
+
+  always @(posedge clk) begin
+    if (axi_phase === 1'b1) axi_edge_cycle = cycle;
+    for (int t = 0; t < THREADS; t++) begin
+      if (ledger_open[t] && fe_credit_valid[t] === 1'b1) begin
+        repeat (int'(fe_credit_count[t*5 +: 5])) ledger_count_cycle[t].push_back(cycle + COUNT_LAG);
+      end
+    end
+  end
+
+  // steps the model over ops that the cluster has finished, up to a word of the program
+  function automatic void model_reach(int t, int index);
+    event_t result;
+    tagged_event_t entry;
+    int count;
+    count = 0;
+    while (!halted[t] && !finished[t] && pc[t] != program_generator::pc_of(t, index)) begin
+      execute(t, result);
+      entry.tid = 2'(t);
+      entry.item = result;
+      if (result.kind == EVENT_REQUEST) expected_requests.push_back(entry);
+      if (result.kind == EVENT_REDIRECT) expected_redirects.push_back(entry);
+      count++;
+      if (count > PROGRAM_WORDS) begin
+        fail($sformatf("thread %0d never reached word %0d in the reference model", t, index));
+        return;
+      end
+    end
+  endfunction
+
+  function automatic int next_word(int t);
+    int index;
+    if (segment_start[t].size() > 0) return segment_start[t][0];
+    index = 0;
+    while (!program_end[t][index]) index++;
+    return index;
+  endfunction
+
+  // runs the model over the next run of a thread and notes what each op adds to the counters
+  function automatic void fill_ledger(int t);
+    event_t result;
+    tagged_event_t entry;
+    int first;
+    int last;
+    int unsigned retired_before;
+    int unsigned corrected_before;
+    int unsigned uncorrectable_before;
+    first = segment_start[t].pop_front();
+    model_reach(t, first);
+    last = first + 1;
+    while (!program_end[t][last] && !attribute[t][last].pause) last++;
+    ledger_retired[t].delete();
+    ledger_corrected[t].delete();
+    ledger_uncorrectable[t].delete();
+    ledger_count_cycle[t].delete();
+    while (!halted[t] && pc[t] != program_generator::pc_of(t, last)) begin
+      retired_before = retired[t];
+      corrected_before = ecc_corrected;
+      uncorrectable_before = ecc_uncorrectable;
+      execute(t, result);
+      if (result.kind == EVENT_REQUEST) begin
+        entry.tid = 2'(t);
+        entry.item = result;
+        expected_requests.push_back(entry);
+      end else if (result.kind != 3'd0 && result.kind != EVENT_HALT) begin
+        fail($sformatf("a counter run of thread %0d shows %s", t, describe(result)));
+      end
+      ledger_retired[t].push_back(int'(retired[t] - retired_before));
+      ledger_corrected[t].push_back(int'(ecc_corrected - corrected_before));
+      ledger_uncorrectable[t].push_back(int'(ecc_uncorrectable - uncorrectable_before));
+    end
+  endfunction
+
+  function automatic void split_counts(longint clear_cycle);
+    corrected_at = 0;
+    corrected_after = 0;
+    uncorrectable_at = 0;
+    uncorrectable_after = 0;
+    for (int t = 0; t < THREADS; t++) begin
+      retired_at[t] = 0;
+      retired_after[t] = 0;
+      if (!ledger_open[t]) continue;
+      for (int i = 0; i < ledger_retired[t].size(); i++) begin
+        if (i >= ledger_count_cycle[t].size()) begin
+          fail($sformatf("op %0d of the counter run of thread %0d was never picked", i, t));
+          return;
+        end
+        if (ledger_count_cycle[t][i] == clear_cycle) begin
+          retired_at[t] += ledger_retired[t][i];
+          corrected_at += ledger_corrected[t][i];
+          uncorrectable_at += ledger_uncorrectable[t][i];
+        end else if (ledger_count_cycle[t][i] > clear_cycle) begin
+          retired_after[t] += ledger_retired[t][i];
+          corrected_after += ledger_corrected[t][i];
+          uncorrectable_after += ledger_uncorrectable[t][i];
+        end
+      end
+    end
+  endfunction
+
+  // reads every counter and compares it exactly with the model
+  task automatic compare_counters(string when);
+    int first;
+    logic [31:0] expected [6];
+    string names [6];
+    for (int t = 0; t < THREADS; t++) begin
+      names[t] = $sformatf("RETIRED%0d", t);
+      expected[t] = 32'(retired_counter(t));
+    end
+    names[4] = "ECC_CORRECTED";
+    names[5] = "ECC_UNCORRECTABLE";
+    expected[4] = 32'(corrected_counter());
+    expected[5] = 32'(uncorrectable_counter());
+    first = axi_read(ADDRESS_RETIRED);
+    for (int t = 1; t < THREADS; t++) void'(axi_read(ADDRESS_RETIRED + 12'(4 * t)));
+    void'(axi_read(ADDRESS_ECC_CORRECTED));
+    void'(axi_read(ADDRESS_ECC_UNCORRECTABLE));
+    axi_sync();
+    foreach (names[i]) begin
+      if (axi_response[first + i] !== OKAY || axi_data[first + i] !== expected[i]) begin
+        fail($sformatf("%s reads %0d %s, expected %0d", names[i], axi_data[first + i], when, expected[i]));
+      end
+    end
+  endtask
+
+  // releases the next run of the lead thread, and of a second thread a cycle later, and clears while they
+  // run. a clear acts only on an AXI edge, so a clear aimed at one op (aim_op) first waits for the release
+  // cycle that puts that op's count on an AXI edge. otherwise it is aimed at the middle of the lead run
+  task automatic clear_case(int lead, int second, logic [1:0] bits, int aim_op, int want_retired, int want_corrected,
+                            int want_uncorrectable);
+    int number;
+    longint clear_cycle;
+    longint post_cycle;
+    string what;
+    while (!parked()) @(posedge clk);
+    for (int t = 0; t < THREADS; t++) begin
+      if (t != lead && t != second) model_reach(t, next_word(t));
+    end
+    fill_ledger(lead);
+    if (second >= 0) fill_ledger(second);
+
+    // release
+    @(negedge clk);
+    if (aim_op >= 0) begin
+      if (release_lag < 0) fail("no release has been timed before an aimed clear");
+      while ((cycle + release_lag + aim_op + COUNT_LAG - axi_edge_cycle) % 2 != 0) @(negedge clk);
+    end
+    ledger_open[lead] = 1'b1;
+    released_cycle[lead] = cycle;
+    release_pause[lead] <= 1'b1;
+    @(negedge clk);
+    release_pause[lead] <= 1'b0;
+    if (second >= 0) begin
+      ledger_open[second] = 1'b1;
+      released_cycle[second] = cycle;
+      release_pause[second] <= 1'b1;
+      @(negedge clk);
+      release_pause[second] <= 1'b0;
+    end
+
+    // the clear, as a prompt write whose address and data go out together
+    while (ledger_count_cycle[lead].size() <= (aim_op < 0 ? 0 : aim_op)) @(negedge clk);
+    if (aim_op < 0) begin
+      release_lag = int'(ledger_count_cycle[lead][0] - COUNT_LAG - released_cycle[lead]);
+
+      // a prompt write posted for edge x clears at edge x + 5 or x + 6, near the middle of the run
+      post_cycle = ledger_count_cycle[lead][0] + RUN_CYCLES / 2 - 6;
+      while (cycle < post_cycle) @(negedge clk);
+    end
+    number = axi_post(1'b1, ADDRESS_CONTROL, {30'd0, bits}, 4'hF, 1'b1, 32'd0, 32'd0, OKAY, 1'b1);
+    axi_wait(number);
+
+    // the write acts in the core cycle that ends with the AXI edge after its handshake
+    clear_cycle = axi_cycle[number] + 2;
+    while (!parked()) @(posedge clk);
+    split_counts(clear_cycle);
+    ledger_open = 4'd0;
+    if (verbose) begin
+      $display("%0d clear %0d: retired %0d %0d %0d %0d + later, corrected %0d + %0d, uncorrectable %0d + %0d",
+               cycle, clear_cycle, retired_at[0], retired_at[1], retired_at[2], retired_at[3], corrected_at,
+               corrected_after, uncorrectable_at, uncorrectable_after);
+    end
+
+    // the case must meet its increments in the cycle of the clear
+    if (want_retired >= 0 && retired_at[lead] != want_retired) begin
+      fail($sformatf("the clear in cycle %0d met %0d retired ops of thread %0d, the case needs %0d", clear_cycle,
+                     retired_at[lead], lead, want_retired));
+    end
+    if (want_corrected >= 0 && corrected_at != want_corrected) begin
+      fail($sformatf("the clear in cycle %0d met %0d corrected operands, the case needs %0d", clear_cycle,
+                     corrected_at, want_corrected));
+    end
+    if (want_uncorrectable >= 0 && uncorrectable_at != want_uncorrectable) begin
+      fail($sformatf("the clear in cycle %0d met %0d uncorrectable errors, the case needs %0d", clear_cycle,
+                     uncorrectable_at, want_uncorrectable));
+    end
+
+    if (bits[0]) begin
+      for (int t = 0; t < THREADS; t++) clear_retired(t, retired_at[t], retired_after[t]);
+    end
+    if (bits[1]) clear_ecc(corrected_at, corrected_after, uncorrectable_at, uncorrectable_after);
+    what = $sformatf("after a clear in cycle %0d", clear_cycle);
+    compare_counters(what);
+  endtask
+
+  // the clear cases follow the run's own checks, after a reset that must clear the counters
+  task automatic clear_phase(string name);
+    axi_sync();
+    while (!parked()) @(posedge clk);
+    rst_n <= 1'b0;
+    @(posedge clk);
+    clear_programs();
+    set_traffic(0, 0, 100, 1, 6);
+    for (int t = 0; t < THREADS; t++) begin
+      segment_start[t].delete();
+      program_generator::emit_prologue(t);
+    end
+    if (name == "axi") begin
+      for (int t = 0; t < THREADS; t++) begin
+        segment_start[t].push_back(program_generator::emit_pair_run(t, RUN_CYCLES));
+        segment_start[t].push_back(program_generator::emit_single_run(t, RUN_CYCLES));
+      end
+    end else begin
+      segment_start[0].push_back(program_generator::emit_damaged_write(0, 5'd5));
+      for (int reads = 1; reads <= 4; reads++) begin
+        segment_start[0].push_back(program_generator::emit_read_run(0, 5'd5, reads, RUN_CYCLES));
+      end
+      segment_start[0].push_back(program_generator::emit_read_run(0, 5'd5, 0, RUN_CYCLES));
+      for (int t = 1; t < THREADS; t++) begin
+        segment_start[t].push_back(program_generator::emit_damaged_write(t, 5'd6));
+        segment_start[t].push_back(program_generator::emit_damaged_read(t, 5'd6, t == 3));
+      end
+    end
+    for (int t = 0; t < THREADS; t++) program_generator::emit_end(t);
+    wait_cycles(reset_core_cycles - 1);
+    rst_n <= 1'b1;
+
+    // each thread runs its prologue up to its first pause, on counters that the reset cleared
+    while (!parked()) @(posedge clk);
+    for (int t = 0; t < THREADS; t++) model_reach(t, next_word(t));
+    compare_counters("after the reset");
+
+    if (name == "axi") begin
+      // two ops, then one op, of each thread in the cycle of the clear, with none of the others
+      for (int t = 0; t < THREADS; t++) clear_case(t, -1, 2'b01, -1, 2, -1, -1);
+      for (int t = 0; t < THREADS; t++) clear_case(t, -1, 2'b01, -1, 1, -1, -1);
+    end else begin
+      // one corrected read, then up to four, in the cycle of the clear, and none
+      inject_one(0, segment_start[0].pop_front(), 39'h1 << 17);
+      for (int reads = 1; reads <= 3; reads++) clear_case(0, -1, 2'b10, -1, -1, reads, 0);
+      clear_case(0, -1, 2'b11, -1, 2, 4, 0);
+      clear_case(0, -1, 2'b10, -1, -1, 0, 0);
+
+      // one uncorrectable error, then two of different threads, in the cycle of the clear. each stops its thread
+      for (int t = 1; t < THREADS; t++) inject_one(t, segment_start[t].pop_front(), (39'h1 << 3) | (39'h1 << 20));
+      clear_case(1, -1, 2'b10, 0, -1, 0, 1);
+      clear_case(3, 2, 2'b10, 1, -1, 0, 2);
+    end
+    finish_checks();
+  endtask
+
   task automatic check_figures(string name);
     int minimum;
     if (name == "latency") begin
@@ -927,6 +1223,10 @@
     command_address = 12'd0;
     command_data = 32'd0;
     command_strobe = 4'd0;
+    command_prompt = 1'b0;
+    ledger_open = 4'd0;
+    axi_edge_cycle = 0;
+    release_lag = -1;
     axi_posted = 0;
     axi_completed = 0;
     requests_checked = 0;
@@ -974,6 +1274,7 @@
     finish_checks();
     if (test_name == "axi") axi_counter_checks();
     check_figures(test_name);
+    if (test_name == "axi" || test_name == "ecc") clear_phase(test_name);
     $display("checked %0d data-cache requests and %0d redirects in %0d cycles", requests_checked,
              redirects_checked, cycle);
     if (!bench_failed) $display("BENCH PASS");
--- a/tb/exu_tb_pkg.sv
+++ b/tb/exu_tb_pkg.sv
@@ -1339,6 +1339,84 @@
     emit_end(t);
   endfunction
 
+  // runs of ops for the counter clears. each run waits at a pause, and the index of its first word is returned
+
+  static function automatic attribute_t pause_flags();
+    attribute_t flags;
+    flags = '0;
+    flags.pause = 1'b1;
+    return flags;
+  endfunction
+
+  // an ALU write paired with a store or a branch that is never taken, so that the thread retires two ops in
+  // every pick. a store in every pick would fill the memory request queue, so every other pair has one
+  static function automatic int emit_pair_run(int t, int pairs);
+    int first;
+    first = cursor[t];
+    for (int i = 0; i < pairs; i++) begin
+      put(t, addi(5'(10 + i % 12), 5'd0, 12'(i + 1)), i == 0 ? pause_flags() : '0);
+      if (i % 2 == 0) begin
+        put(t, store(3'd2, 5'(1 + i % 9), 5'd28, 12'(12'h400 + 4 * i)));
+      end else begin
+        put(t, branch(3'd1, 5'd0, 5'd0, 13'd8));
+      end
+    end
+    return first;
+  endfunction
+
+  // ALU writes, which never pair, so that the thread retires one op in every pick
+  static function automatic int emit_single_run(int t, int count);
+    int first;
+    first = cursor[t];
+    for (int i = 0; i < count; i++) put(t, addi(5'(10 + i % 12), 5'd0, 12'(i + 1)), i == 0 ? pause_flags() : '0);
+    return first;
+  endfunction
+
+  // pairs that read a damaged register 0 to 4 times between them, from branches that are never taken (bne of
+  // the register with itself, or beq against x0, since the register is not zero) and stores in every other pair
+  static function automatic int emit_read_run(int t, logic [4:0] damaged, int reads, int pairs);
+    logic [31:0] never;
+    logic [31:0] twice;
+    logic [31:0] once;
+    logic [31:0] older;
+    logic [31:0] younger;
+    int first;
+    never = branch(3'd1, 5'd0, 5'd0, 13'd8);
+    twice = branch(3'd1, damaged, damaged, 13'd8);
+    once = branch(3'd0, damaged, 5'd0, 13'd8);
+    first = cursor[t];
+    for (int i = 0; i < pairs; i++) begin
+      older = reads == 0 ? never : (reads == 1 ? once : twice);
+      if (reads == 4) begin
+        younger = twice;
+      end else if (i % 2 == 0) begin
+        younger = store(3'd2, reads == 3 ? damaged : 5'(1 + i % 4), 5'd28, 12'(12'h500 + 4 * i));
+      end else begin
+        younger = reads == 3 ? once : never;
+      end
+      put(t, older, i == 0 ? pause_flags() : '0);
+      put(t, younger);
+    end
+    return first;
+  endfunction
+
+  // the write that takes an injected error
+  static function automatic int emit_damaged_write(int t, logic [4:0] damaged);
+    return emit(t, addi(damaged, 5'd0, 12'h2AA), pause_flags());
+  endfunction
+
+  // one op that reads the damaged register, behind an ALU write when it must be picked a cycle late
+  static function automatic int emit_damaged_read(int t, logic [4:0] damaged, bit late);
+    int first;
+    if (late) begin
+      first = emit(t, addi(5'd8, 5'd0, 12'd1), pause_flags());
+      put(t, alu(7'd0, 3'd0, 5'd9, damaged, 5'd0));
+    end else begin
+      first = emit(t, alu(7'd0, 3'd0, 5'd9, damaged, 5'd0), pause_flags());
+    end
+    return first;
+  endfunction
+
   endclass
 
 endpackage
--- a/tb/exu_tb_axi_master.sv
+++ b/tb/exu_tb_axi_master.sv
@@ -28,6 +28,7 @@
   input  logic [11:0] command_address,
   input  logic [31:0] command_data,
   input  logic [3:0]  command_strobe,
+  input  logic        command_prompt,
   output int          done_number,
   output logic [31:0] result_data,
   output logic [1:0]  result_response,
@@ -93,8 +94,8 @@
             taken_number = command_number;
             if (command_write) begin
               state = WRITE;
-              address_delay = $urandom_range(2) == 0 ? 1 : 0;
-              data_delay = $urandom_range(2) == 0 ? 1 : 0;
+              address_delay = command_prompt ? 0 : ($urandom_range(2) == 0 ? 1 : 0);
+              data_delay = command_prompt ? 0 : ($urandom_range(2) == 0 ? 1 : 0);
               address_done = 1'b0;
               data_done = 1'b0;
               s_axi_awaddr <= command_address;
