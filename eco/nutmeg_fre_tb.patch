--- a/tb/nutmeg_fre_tb.sv
+++ b/tb/nutmeg_fre_tb.sv
@@ -101,6 +101,9 @@
   longint ring_cycle = -1;
   nutmeg_fre_model model;
   string test_name = "workload";
+  string test_list[$];
+  string running_test = "";
+  bit test_finished = 1'b0;
   int errors = 0;
   bit run_finished = 1'b0;
   bit trace = 1'b0;
@@ -167,6 +170,7 @@
   longint window_first = 0;
   longint window_status_from = NEVER;
   longint window_status_until = NEVER;
+  longint window_settle_from = NEVER;
   nutmeg_fre_model window_checkpoint;
   tick_input_t window_log[$];
   trigger_t window_observed[$];
@@ -197,15 +201,17 @@
     window_first = cycle + 1;
     window_status_from = cycle;
     window_status_until = cycle + 1000000;
+    window_settle_from = NEVER;
     window_checkpoint = model.copy();
     window_log.delete();
     window_observed.delete();
-    if (command == COMMAND_START)
+    if ((command & ~COMMAND_LOAD) == COMMAND_START)
       stopped_reported_cycle = NEVER;
   endfunction
 
   function automatic void window_close();
     window_open = 1'b0;
+    window_settle_from = NEVER;
     window_status_until = cycle + 2 * LATENCY + READ_LAG;
     window_log.delete();
     window_observed.delete();
@@ -369,6 +375,14 @@
     if (matched) begin
       if (has_expected)
         void'(model.expected.pop_front());
+    end else if (window_open && (window_command & COMMAND_LOAD)) begin
+      // A load shows LATENCY - 1 slots ahead of its own slot, before a stop or full
+      // pass in the same write can show, so its slot is chosen only once every slot
+      // up to the first mismatch has reached the trigger ports.
+      if (window_settle_from == NEVER)
+        window_settle_from = now_cycle;
+      if (has_expected)
+        void'(model.expected.pop_front());
     end else if (window_open && window_align(now_cycle, now_cycle)) begin
       matched = 1'b1;
     end else begin
@@ -380,6 +394,11 @@
       if (has_expected)
         void'(model.expected.pop_front());
     end
+    if (window_open && window_settle_from != NEVER && now_cycle >= window_settle_from + LATENCY + GROUPS)
+      if (!window_align(window_settle_from, now_cycle)) begin
+        fail($sformatf("no slot for command %0d explains the triggers seen", window_command));
+        window_close();
+      end
 
     if (seen_valid)
       count_trigger(seen);
@@ -476,6 +495,7 @@
   int response_data [int];
   int noise_percent = 0;
   int noise_junk = 1;
+  bit thresholds_open = 1'b0;
 
   initial begin
     for (int index = 0; index < 64; index++) begin
@@ -650,6 +670,13 @@
       values.push_back(STATE_RUNNING);
       values.push_back(STATE_STOPPING);
     end
+    if ((entry.address == ADDR_UPPER || entry.address == ADDR_LOWER) && window_open &&
+        (window_command & COMMAND_LOAD))
+      values.push_back(window_checkpoint.stage[entry.address == ADDR_UPPER ? 0 : 1]);
+    if ((entry.address == ADDR_UPPER || entry.address == ADDR_LOWER) && thresholds_open) begin
+      allowed_text = " any";
+      return 1;
+    end
     allowed_text = "";
     foreach (values[position]) begin
       allowed_text = {allowed_text, $sformatf(" 0x%04h", values[position])};
@@ -754,6 +781,9 @@
         answer(access_entry.id, access_entry.header_seen ? access_entry.seen_header : 0, data);
       if (ok && access_entry.address == ADDR_STATUS && access_entry.header_seen && !access_entry.seen_header[10])
         status_seen(data, ring_edge_cycle[(access_entry.start + RING_DELAY) & 63]);
+      if (ok && (access_entry.address == ADDR_UPPER || access_entry.address == ADDR_LOWER) &&
+          access_entry.header_seen && !access_entry.seen_header[10])
+        threshold_seen(access_entry.address, data, ring_edge_cycle[(access_entry.start + RING_DELAY) & 63]);
       access_log.delete(entry.access);
     end else if (entry.kind == EXPECT_HEADER && access_log.exists(entry.access) && access_log[entry.access].write)
       access_log.delete(entry.access);
@@ -765,11 +795,28 @@
     response_data[id] = data;
   endfunction
 
+  // a threshold read after a load, departing at cycle last
+  function automatic void threshold_seen(int address, int value, longint last);
+    int loaded;
+    int held;
+    if (!window_open || !(window_command & COMMAND_LOAD) || thresholds_open)
+      return;
+    loaded = window_checkpoint.stage[address == ADDR_UPPER ? 0 : 1];
+    held = window_checkpoint.register_value(window_checkpoint.readable_index(address));
+    if (value == loaded) begin
+      if (!window_align(last, monitored_cycle)) begin
+        fail($sformatf("no slot for command %0d explains the triggers seen", window_command));
+        window_close();
+      end
+    end else if (value == held)
+      fail($sformatf("register 0x%04h still read 0x%04h after a load of 0x%04h", address, value, loaded));
+  endfunction
+
   // a STATUS value that the engine reported by departure cycle last
   function automatic void status_seen(int value, longint last);
     if (window_open) begin
-      if ((window_command == COMMAND_START && value == STATE_RUNNING) ||
-          (window_command == COMMAND_STOP && value == STATE_STOPPED)) begin
+      if (((window_command & ~COMMAND_LOAD) == COMMAND_START && value == STATE_RUNNING) ||
+          ((window_command & ~COMMAND_LOAD) == COMMAND_STOP && value == STATE_STOPPED)) begin
         if (!window_align(last, monitored_cycle))
           fail($sformatf("no slot for command %0d explains the triggers seen", window_command));
       end
@@ -779,6 +826,10 @@
         if (model.expected[index].cycle > last)
           fail($sformatf("STATUS reported stopped at cycle %0d with a trigger due at cycle %0d",
                          last, model.expected[index].cycle));
+      foreach (model.compares[index])
+        if (model.compares[index].cycle > last)
+          fail($sformatf("STATUS reported stopped at cycle %0d with a score compared at cycle %0d",
+                         last, model.compares[index].cycle - 1));
       if (stopped_reported_cycle == NEVER)
         stopped_reported_cycle = last;
     end
@@ -1058,7 +1109,7 @@
   endtask
 
   function automatic bit sweep_done();
-    return model.credit == 0 && !model.armed && !model.token_live && model.expected.size() == 0;
+    return model.credit == 0 && !model.armed && !model.token_live && !model.triggers_pending();
   endfunction
 
   task automatic wait_sweep_done();
@@ -1078,7 +1129,7 @@
   task automatic wait_triggers_out();
     int waited;
     waited = 0;
-    while (model.expected.size() > 0 || model.token_live) begin
+    while (model.triggers_pending() || model.token_live) begin
       @(negedge clk);
       waited++;
       if (waited > 20000) begin
@@ -1298,10 +1349,27 @@
     check_equal("model return into cumulative", sample.cumulative[7], 656);
     check_equal("model accumulator", sample.accumulator[0], 656 * 'h4000);
     // f = 656, s = 656 * 0x2000, p = 328, e = 328, z = 328 * 512 / 4096 = 41
-    check_equal("model trigger count", sample.expected.size(), 1);
-    if (sample.expected.size() == 1) begin
-      check_equal("model trigger cycle", sample.expected[0].cycle, 100 + LATENCY);
-      check_equal("model trigger zscore", sample.expected[0].zscore, 41);
+    check_equal("model score count", sample.compares.size(), 1);
+    if (sample.compares.size() == 1) begin
+      check_equal("model trigger cycle", sample.compares[0].cycle, 100 + LATENCY);
+      check_equal("model trigger zscore", sample.compares[0].zscore, 41);
+    end
+
+    // a load at slot s judges the score of slot s - (LATENCY - 1), not that of slot s - LATENCY
+    for (int offset = LATENCY - 1; offset <= LATENCY; offset++) begin
+      nutmeg_fre_model loaded;
+      loaded = sample.copy();
+      loaded.upper = 'h7FFF;
+      loaded.lower = -'h8000;
+      loaded.stage[0] = 41;
+      loaded.stage[1] = 'h8000;
+      for (longint slot = 101; slot <= 100 + LATENCY; slot++) begin
+        if (slot == 100 + offset)
+          loaded.apply_command(COMMAND_LOAD, slot);
+        loaded.step(slot, 1'b0, 0, 0, 0);
+      end
+      check_equal($sformatf("triggers of a load %0d slots after the score", offset), loaded.expected.size(),
+                  offset == LATENCY - 1);
     end
     sample.score(7, zscore, fires);
     check_equal("model rescore", zscore, 41);
@@ -1470,7 +1538,7 @@
     clk_idle(3000);
     figure("idle_start_ns", window_start_ns);
     figure("idle_end_ns", $realtime);
-    if (model.expected.size() != 0 || model.credit != 0)
+    if (model.triggers_pending() || model.credit != 0)
       fail("the idle window was not idle");
     read_expect(ADDR_TICK_COUNT, 40);
     engine_stop();
@@ -2583,12 +2651,359 @@
     end
   endtask
 
+  // threshold loads
+
+  // z-score bands: every score in flight lies strictly between the two pairs
+  localparam int FLIP_UPPER [2] = '{'h0600, 'h0400};
+  localparam int FLIP_LOWER [2] = '{-'h0600, -'h0400};
+  localparam int CROSS_UPPER [2] = '{'h0100, 'h0800};
+  localparam int CROSS_LOWER [2] = '{-'h0800, 'h0400};
+  localparam int THRESHOLD_SYMBOLS = 16;
+
+  int band_low = 0;
+  int band_high = 0;
+  bit band_both_signs = 1'b0;
+  bit band_traffic_on = 1'b0;
+  int tick_parity = 0;
+
+  // With loadings 0, a reciprocal of 2^13 and an inverse volatility of 16.0 the
+  // z-score equals the cumulative return, which moves by half the price change.
+  task automatic tick_at(int symbol, int zscore);
+    tick_with(symbol, model.last_price[symbol] + 2 * (longint'(zscore) - model.cumulative[symbol]), take_seq());
+  endtask
+
+  // ticks at the cadence, on clk cycles of the wanted parity
+  task automatic band_traffic();
+    @(negedge clk);
+    while (band_traffic_on || window_open) begin
+      int zscore;
+      while ((cycle + 1) % GROUPS != tick_parity)
+        clk_idle(1);
+      zscore = random_between(band_low, band_high);
+      if (band_both_signs && random_chance(50))
+        zscore = -zscore;
+      tick_at(random_below(THRESHOLD_SYMBOLS), zscore);
+    end
+  endtask
+
+  task automatic use_band(bit crossing);
+    band_low = crossing ? CROSS_UPPER[0] + 1 : FLIP_UPPER[1] + 1;
+    band_high = crossing ? CROSS_LOWER[1] - 1 : FLIP_UPPER[0] - 1;
+    band_both_signs = !crossing;
+  endtask
+
+  // Only members 0 to 15 can trigger, so a start with the refill armed may show
+  // nothing for up to a full pass. Its slot is chosen from the first member
+  // that triggers, ahead of any STATUS read.
+  task automatic start_placed(int extra);
+    int waited;
+    write_register(ADDR_CONTROL, CONTROL_START | extra);
+    waited = 0;
+    while (window_open && waited < 2 * FULL_CREDIT * GROUPS + 4 * QUIET_SLOTS) begin
+      @(negedge clk);
+      waited++;
+    end
+    wait_status(STATE_RUNNING);
+    if (window_open)
+      fail("start was not aligned");
+  endtask
+
+  task automatic stage_pair(int upper, int lower);
+    write_stage(0, upper);
+    write_stage(1, lower);
+  endtask
+
+  task automatic read_thresholds(int upper, int lower);
+    read_expect(ADDR_UPPER, upper & 'hFFFF);
+    read_expect(ADDR_LOWER, lower & 'hFFFF);
+  endtask
+
+  // clk cycle in which ring edge edge_index falls, and the quarter of the clk period
+  function automatic longint clk_cycle_at(longint edge_index, output int quarter);
+    longint period_ps;
+    longint since_ps;
+    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
+    since_ps = $rtoi(RING_PHASE_NS * 1000.0 + 0.5) + edge_index * $rtoi(RING_PERIOD_NS * 1000.0 + 0.5) -
+               (period_ps - period_ps / 2);
+    quarter = int'((since_ps % period_ps) * 4 / period_ps);
+    return since_ps / period_ps;
+  endfunction
+
+  // Once a frame's header edge is known, put the ticks on the parity against the
+  // clk cycle of the frame's end that this quarter of the clk period has not had.
+  // Rows 4 to 7 keep the loads back to the first pair apart.
+  task automatic place_ticks(int id, int row, ref bit covered [8][GROUPS], output longint frame_end);
+    int quarter;
+    int parity;
+    while (!request_edge.exists(id))
+      @(negedge ring_clk);
+    frame_end = clk_cycle_at(request_edge[id] + 3, quarter);
+    parity = 0;
+    while (parity < GROUPS - 1 && covered[row + quarter][parity])
+      parity++;
+    covered[row + quarter][parity] = 1'b1;
+    tick_parity = int'((frame_end + parity) % GROUPS);
+  endtask
+
+  function automatic bit all_covered(bit covered [8][GROUPS], int rows);
+    for (int row = 0; row < rows; row++)
+      for (int parity = 0; parity < GROUPS; parity++)
+        if (!covered[row][parity])
+          return 0;
+    return 1;
+  endfunction
+
+  task automatic write_answered(int id);
+    int header;
+    int value;
+    longint frame_edge;
+    longint frame_end;
+    int quarter;
+    frame_edge = request_edge[id] + 3;
+    frame_end = clk_cycle_at(frame_edge, quarter);
+    ring_wait(id, header, value);
+    if (header[10])
+      fail("a load of thresholds was refused");
+    check_equal("clk cycle of a frame's end", ring_edge_cycle[frame_edge & 63], frame_end);
+  endtask
+
+  // loads alone in traffic, from one pair to the other and back
+  task automatic loads_in_traffic(bit crossing, ref int pair);
+    bit covered [8][GROUPS];
+    int rows;
+    int loads;
+    int id;
+    longint frame_end;
+    foreach (covered[row, parity])
+      covered[row][parity] = 1'b0;
+    rows = crossing ? 8 : 4;
+    loads = 0;
+    while (!all_covered(covered, rows) && loads < 60) begin
+      pair = 1 - pair;
+      stage_pair(crossing ? CROSS_UPPER[pair] : FLIP_UPPER[pair], crossing ? CROSS_LOWER[pair] : FLIP_LOWER[pair]);
+      ring_idle(loads % 8);
+      id = ring_post(1'b1, ADDR_CONTROL, CONTROL_LOAD);
+      place_ticks(id, crossing && pair == 0 ? 4 : 0, covered, frame_end);
+      write_answered(id);
+      read_thresholds(crossing ? CROSS_UPPER[pair] : FLIP_UPPER[pair], crossing ? CROSS_LOWER[pair] : FLIP_LOWER[pair]);
+      if (window_open)
+        fail("a load in traffic was never placed");
+      loads++;
+    end
+    if (!all_covered(covered, rows))
+      fail("loads in traffic missed a parity or a quarter of the clk period");
+    $display("thresholds: %0d loads alone in traffic, %s pairs", loads, crossing ? "crossing" : "flipping");
+  endtask
+
+  task automatic test_thresholds();
+    int pair;
+    int id;
+    int header;
+    int value;
+    int loads;
+    int loaded;
+    bit covered [8][GROUPS];
+    longint frame_end;
+
+    // crafted symbols whose z-score is the cumulative return
+    noise_percent = 20;
+    configure_symbols(0, 0, 8, THRESHOLD_SYMBOLS);
+    for (int symbol = 0; symbol < THRESHOLD_SYMBOLS; symbol++) begin
+      reference[symbol] = 131072;
+      want_volatility[symbol] = 'h1000;
+      want_tick[symbol] = 1'b1;
+      want_trigger[symbol] = 1'b1;
+    end
+    load_scales(0, SYMBOLS - 1);
+    for (int factor = 0; factor < FACTORS; factor++)
+      write_stage(factor, 0);
+    for (int row = 0; row < THRESHOLD_SYMBOLS; row++) begin
+      table_write(TABLE_WEIGHTS, row);
+      table_write(TABLE_LOADINGS, row);
+    end
+    load_state(0, THRESHOLD_SYMBOLS - 1);
+    write_register(ADDR_CONTROL, CONTROL_CLEAR);
+    write_register(ADDR_SWEEP_CREDIT, 0);
+    use_band(1'b0);
+    pair = 0;
+    set_thresholds(FLIP_UPPER[pair], FLIP_LOWER[pair]);
+
+    // stopped: a load alone, and a refused one
+    pair = 1;
+    stage_pair(FLIP_UPPER[pair], FLIP_LOWER[pair]);
+    write_register(ADDR_CONTROL, CONTROL_LOAD);
+    read_thresholds(FLIP_UPPER[pair], FLIP_LOWER[pair]);
+    stage_pair(FLIP_UPPER[0], FLIP_LOWER[0]);
+    write_refused(ADDR_CONTROL, CONTROL_LOAD | CONTROL_START | CONTROL_STOP);
+    read_thresholds(FLIP_UPPER[pair], FLIP_LOWER[pair]);
+
+    // running: refused loads in traffic, then loads alone at each parity and quarter
+    start_placed(0);
+    band_traffic_on = 1'b1;
+    fork
+      band_traffic();
+      begin
+        ring_idle(FRAME_SPACING);
+        write_refused(ADDR_CONTROL, CONTROL_LOAD | CONTROL_START | CONTROL_STOP);
+        write_refused(ADDR_CONTROL, CONTROL_LOAD | CONTROL_CLEAR);
+        read_thresholds(FLIP_UPPER[pair], FLIP_LOWER[pair]);
+        loads_in_traffic(1'b0, pair);
+
+        // crossing pairs: every score triggers with either pair and none with a mixed one
+        use_band(1'b1);
+        pair = 0;
+        stage_pair(CROSS_UPPER[pair], CROSS_LOWER[pair]);
+        write_register(ADDR_CONTROL, CONTROL_LOAD);
+        read_thresholds(CROSS_UPPER[pair], CROSS_LOWER[pair]);
+        loads_in_traffic(1'b1, pair);
+        band_traffic_on = 1'b0;
+      end
+    join
+    use_band(1'b0);
+    pair = 1 - pair;
+    stage_pair(FLIP_UPPER[pair], FLIP_LOWER[pair]);
+    write_register(ADDR_CONTROL, CONTROL_LOAD);
+    read_thresholds(FLIP_UPPER[pair], FLIP_LOWER[pair]);
+    engine_stop();
+
+    // a load with each stop, at each parity and quarter
+    foreach (covered[row, parity])
+      covered[row][parity] = 1'b0;
+    loads = 0;
+    while (!all_covered(covered, 4) && loads < 40) begin
+      pair = 1 - pair;
+      stage_pair(FLIP_UPPER[pair], FLIP_LOWER[pair]);
+      start_placed(0);
+      band_traffic_on = 1'b1;
+      fork
+        band_traffic();
+        begin
+          ring_idle(4 + loads % 8);
+          id = ring_post(1'b1, ADDR_CONTROL, CONTROL_STOP | CONTROL_LOAD);
+          place_ticks(id, 0, covered, frame_end);
+          write_answered(id);
+          wait_status(STATE_STOPPED);
+          band_traffic_on = 1'b0;
+        end
+      join
+      read_thresholds(FLIP_UPPER[pair], FLIP_LOWER[pair]);
+      loads++;
+    end
+    if (!all_covered(covered, 4))
+      fail("loads with stop missed a parity or a quarter of the clk period");
+    $display("thresholds: %0d loads with stop", loads);
+
+    // a load with start, then one with a full pass while ticks are in flight
+    pair = 1 - pair;
+    stage_pair(FLIP_UPPER[pair], FLIP_LOWER[pair]);
+    start_placed(CONTROL_LOAD);
+    read_thresholds(FLIP_UPPER[pair], FLIP_LOWER[pair]);
+    wait_sweep_done();
+    pair = 1 - pair;
+    stage_pair(FLIP_UPPER[pair], FLIP_LOWER[pair]);
+    band_traffic_on = 1'b1;
+    fork
+      band_traffic();
+      begin
+        ring_idle(FRAME_SPACING);
+        write_register(ADDR_CONTROL, CONTROL_FULL_PASS | CONTROL_LOAD);
+        band_traffic_on = 1'b0;
+      end
+    join
+    read_thresholds(FLIP_UPPER[pair], FLIP_LOWER[pair]);
+    wait_sweep_done();
+    read_register(ADDR_SWEEP_COUNT, value);
+    read_register(ADDR_SWEEP_MEMBER, value);
+    engine_stop();
+
+    // A core reset against a load while stopped, from a reset that ends before the
+    // frame does to one that begins well after the load has acted, about 26 clk
+    // cycles after the frame's end. The reset wins, and a load that reaches the
+    // core after the reset has ended is refused.
+    loaded = 0;
+    for (int offset = -8; offset <= 40; offset++) begin
+      stage_pair('h0123 + offset, 'h0456 + offset);
+      ring_drain();
+      id = ring_post(1'b1, ADDR_CONTROL, CONTROL_LOAD);
+      while (!request_edge.exists(id))
+        @(negedge ring_clk);
+      frame_end = clk_cycle_at(request_edge[id] + 3, value);
+      while (cycle < frame_end + offset - 1)
+        @(negedge clk);
+      rst_n = 1'b0;
+      clk_idle(4);
+      rst_n = 1'b1;
+      ring_wait(id, header, value);
+      if (offset <= -4 && !header[10])
+        fail($sformatf("a load ending %0d clk cycles after a core reset was not refused", -offset - 4));
+      if (!header[10])
+        loaded++;
+      clk_idle(40);
+      ring_idle(FRAME_SPACING + 2);
+      read_thresholds('h7FFF, -'h8000);
+    end
+    $display("thresholds: 49 loads against a core reset, %0d answered as executed", loaded);
+
+    // a core reset of the least length after a write or read of UPPER or LOWER,
+    // whose address and data the ring bridge still holds: the reset restores both.
+    for (int last = 0; last < 4; last++) begin
+      int address;
+      address = last % 2 == 0 ? ADDR_UPPER : ADDR_LOWER;
+      write_register(last % 2 == 0 ? ADDR_LOWER : ADDR_UPPER, 'h0321 + last);
+      write_register(address, 'h0321 + last);
+      if (last >= 2)
+        read_expect(address, 'h0321 + last);
+      ring_drain();
+      core_reset(4);
+      clk_idle(40);
+      ring_idle(FRAME_SPACING + 2);
+      read_thresholds('h7FFF, -'h8000);
+    end
+
+    // A ring reset at each word of a load's frame and through its handshake. The
+    // load acts once or not at all, so both thresholds read old or both new.
+    loaded = 0;
+    for (int offset = 0; offset < 14; offset++) begin
+      int held [2];
+      int seen [2];
+      held[0] = model.upper & 'hFFFF;
+      held[1] = model.lower & 'hFFFF;
+      ring_drain();
+      stage_pair(held[0] ^ 'h0101, held[1] ^ 'h0202);
+      ring_drain();
+      id = ring_post(1'b1, ADDR_CONTROL, CONTROL_LOAD);
+      abandon(id);
+      while (!request_edge.exists(id))
+        @(negedge ring_clk);
+      while (ring_cycle < request_edge[id] + offset - 1)
+        @(negedge ring_clk);
+      ring_rst_n = 1'b0;
+      ring_idle(4);
+      ring_rst_n = 1'b1;
+      ring_restart();
+      ring_idle(FRAME_SPACING);
+      thresholds_open = 1'b1;
+      read_register(ADDR_UPPER, seen[0]);
+      read_register(ADDR_LOWER, seen[1]);
+      thresholds_open = 1'b0;
+      if (seen[0] == (held[0] ^ 'h0101) && seen[1] == (held[1] ^ 'h0202))
+        loaded++;
+      else if (seen[0] != held[0] || seen[1] != held[1])
+        fail($sformatf("thresholds 0x%04h and 0x%04h after a ring reset in a load from 0x%04h and 0x%04h",
+                       seen[0], seen[1], held[0], held[1]));
+      model.upper = int'(sign_extend(seen[0], 16));
+      model.lower = int'(sign_extend(seen[1], 16));
+      model.note_all(cycle);
+    end
+    $display("thresholds: 14 loads against a ring reset, %0d executed", loaded);
+  endtask
+
   // run
 
   task automatic finish_run();
     int waited;
     waited = 0;
-    while ((model.expected.size() > 0 || window_open) && waited < 5000) begin
+    while ((model.triggers_pending() || window_open) && waited < 5000) begin
       @(negedge clk);
       waited++;
     end
@@ -2596,8 +3011,9 @@
     clk_idle(LATENCY + 4);
     if (window_open)
       fail("a command is still pending at the end of the run");
-    if (model.expected.size() > 0)
-      fail($sformatf("%0d triggers still expected at the end of the run", model.expected.size()));
+    if (model.triggers_pending())
+      fail($sformatf("%0d triggers still expected at the end of the run",
+                     model.expected.size() + model.compares.size()));
     run_finished = 1'b1;
     $display("run %s: %0d tick triggers, %0d sweep triggers, %0d clk cycles", test_name, tick_triggers,
              sweep_triggers, cycle);
@@ -2625,107 +3041,133 @@
 
     unit_checks();
     power_up();
-    if (!known_test(test_name)) begin
-      fail($sformatf("unknown test %s", test_name));
-      finish_run();
+
+    // tests of one run, comma separated, in order
+    begin
+      int first;
+      first = 0;
+      for (int index = 0; index <= test_name.len(); index++)
+        if (index == test_name.len() || test_name[index] == ",") begin
+          test_list.push_back(test_name.substr(first, index - 1));
+          first = index + 1;
+        end
+    end
+    foreach (test_list[index])
+      if (!known_test(test_list[index])) begin
+        fail($sformatf("unknown test %s", test_list[index]));
+        finish_run();
+      end
+    foreach (test_list[index]) begin
+      running_test = test_list[index];
+      test_finished = 1'b0;
+      -> run_start;
+      wait (test_finished);
     end
-    -> run_start;
+    finish_run();
   end
 
-  // one process per run keeps each test's code in its own routine
+  // one process per test keeps each test's code in its own routine
   event run_start;
 
   function automatic bit known_test(string name);
     return name == "workload" || name == "quarter" || name == "idle" || name == "sweep" || name == "hazards" ||
            name == "stop" || name == "ring" || name == "resets" || name == "limits" || name == "days" ||
-           name == "random";
+           name == "random" || name == "thresholds";
   endfunction
 
-  initial begin
+  initial forever begin
     @(run_start);
-    if (test_name == "workload") begin
+    if (running_test == "workload") begin
       test_workload();
-      finish_run();
+      test_finished = 1'b1;
     end
   end
 
-  initial begin
+  initial forever begin
     @(run_start);
-    if (test_name == "quarter") begin
+    if (running_test == "quarter") begin
       test_quarter();
-      finish_run();
+      test_finished = 1'b1;
     end
   end
 
-  initial begin
+  initial forever begin
     @(run_start);
-    if (test_name == "idle") begin
+    if (running_test == "idle") begin
       test_idle();
-      finish_run();
+      test_finished = 1'b1;
     end
   end
 
-  initial begin
+  initial forever begin
     @(run_start);
-    if (test_name == "sweep") begin
+    if (running_test == "sweep") begin
       test_sweep();
-      finish_run();
+      test_finished = 1'b1;
     end
   end
 
-  initial begin
+  initial forever begin
     @(run_start);
-    if (test_name == "hazards") begin
+    if (running_test == "hazards") begin
       test_hazards();
-      finish_run();
+      test_finished = 1'b1;
     end
   end
 
-  initial begin
+  initial forever begin
     @(run_start);
-    if (test_name == "stop") begin
+    if (running_test == "stop") begin
       test_stop();
-      finish_run();
+      test_finished = 1'b1;
     end
   end
 
-  initial begin
+  initial forever begin
     @(run_start);
-    if (test_name == "ring") begin
+    if (running_test == "ring") begin
       test_ring();
-      finish_run();
+      test_finished = 1'b1;
     end
   end
 
-  initial begin
+  initial forever begin
     @(run_start);
-    if (test_name == "resets") begin
+    if (running_test == "resets") begin
       test_resets();
-      finish_run();
+      test_finished = 1'b1;
     end
   end
 
-  initial begin
+  initial forever begin
     @(run_start);
-    if (test_name == "limits") begin
+    if (running_test == "limits") begin
       test_limits();
-      finish_run();
+      test_finished = 1'b1;
     end
   end
 
-  initial begin
+  initial forever begin
     @(run_start);
-    if (test_name == "days") begin
+    if (running_test == "days") begin
       test_days();
-      finish_run();
+      test_finished = 1'b1;
     end
   end
 
-  initial begin
+  initial forever begin
     @(run_start);
-    if (test_name == "random") begin
+    if (running_test == "random") begin
       test_random();
-      finish_run();
+      test_finished = 1'b1;
+    end
+  end
+
+  initial forever begin
+    @(run_start);
+    if (running_test == "thresholds") begin
+      test_thresholds();
+      test_finished = 1'b1;
     end
   end
 
