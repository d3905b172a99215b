Release 1.1 testbench change: scanner pause and interval runs, core time held in the scoreboard, revision ID 0x02
diff --git a/tb/maa_tb.sv b/tb/maa_tb.sv
index 10bab68..9aa3a46 100644
--- a/tb/maa_tb.sv
+++ b/tb/maa_tb.sv
@@ -114,12 +114,23 @@ module maa_tb;
   int ticks = 0;
   int last_tick_cycle = 0;
 
+  // The core time holds while the scanner is paused, so stamps and ages are
+  // kept in core ticks: the ticks outside a pause.
+  bit scanner_paused = 1'b0;
+  int held_ticks     = 0;
+
   always @(posedge tick_clk) begin
-    if (tick_rst_n === 1'b1)
+    if (tick_rst_n === 1'b1) begin
       ticks++;
+      held_ticks += int'(scanner_paused);
+    end
     last_tick_cycle = cycle;
   end
 
+  function automatic int core_ticks();
+    return ticks - held_ticks;
+  endfunction
+
   // ==========================================================================
   // Failure reporting
   // ==========================================================================
@@ -312,6 +323,23 @@ module maa_tb;
   int config_retry_limit   = DEFAULT_RETRY_LIMIT;
   int expected_overruns    = 0;
 
+  // A pause starts and ends when its write is accepted, up to a tick before
+  // the block, so every pause widens the time checks by a tick each way.
+  // Words of a step issued before the pause may still leave once their port
+  // is ready, within PAUSE_SETTLE cycles.
+  localparam int PAUSE_SETTLE = 100;
+  int pauses      = 0;
+  int pause_cycle = -100000;
+
+  function automatic void set_scan_interval(int value);
+    if (value == 0 && !scanner_paused) begin
+      pauses++;
+      pause_cycle = cycle;
+    end
+    config_scan_interval = value;
+    scanner_paused = value == 0;
+  endfunction
+
   function automatic logic [31:0] register_value(logic [11:0] address);
     case (address)
       REG_ID:            return ID_VALUE;
@@ -419,7 +447,8 @@ module maa_tb;
     stale_low = 0;
     stale_high = 0;
     time_resets = 0;
-    config_scan_interval = DEFAULT_SCAN_INTERVAL;
+    pauses = 0;
+    set_scan_interval(DEFAULT_SCAN_INTERVAL);
     config_timeout = DEFAULT_TIMEOUT;
     config_holdoff = DEFAULT_HOLDOFF;
     config_retry_limit = DEFAULT_RETRY_LIMIT;
@@ -476,8 +505,8 @@ module maa_tb;
     int age;
     if (!model_stamp_valid[id])
       return;
-    age = ticks - model_stamp[id];
-    if (age < effective_timeout(id) - TICK_SLACK)
+    age = core_ticks() - model_stamp[id];
+    if (age < effective_timeout(id) - TICK_SLACK - pauses)
       fail($sformatf("%s for context %0d at age %0d ticks, before its timeout of %0d", what, id,
                      age, effective_timeout(id)));
   endfunction
@@ -553,7 +582,7 @@ module maa_tb;
     if (kind == KIND_OPEN && duplicate_waiting[id]) begin
       duplicate_waiting[id] = 1'b0;
       duplicate = 1'b1;
-      waited = ticks - duplicate_tick[id];
+      waited = core_ticks() - duplicate_tick[id];
     end
 
     if (!model_enable)
@@ -585,7 +614,7 @@ module maa_tb;
           model_port[id] = port;
           model_sequence[id] = sequence_number;
           model_retries[id] = 0;
-          model_stamp[id] = ticks;
+          model_stamp[id] = core_ticks();
           model_stamp_valid[id] = 1'b1;
           model_last_nack[id] = -100000;
           model_nack_seen[id] = 1'b0;
@@ -600,7 +629,7 @@ module maa_tb;
       KIND_WRITE: begin
         if (writable(address)) begin
           case (address)
-            REG_SCAN_INTERVAL: config_scan_interval = int'(written_value(address, data[83:52]));
+            REG_SCAN_INTERVAL: set_scan_interval(int'(written_value(address, data[83:52])));
             REG_TIMEOUT:       config_timeout       = int'(written_value(address, data[83:52]));
             REG_NACK_HOLDOFF:  config_holdoff       = int'(written_value(address, data[83:52]));
             REG_RETRY_LIMIT:   config_retry_limit   = int'(written_value(address, data[83:52]));
@@ -619,8 +648,8 @@ module maa_tb;
         entry.quiet = cycle - last_context_activity > 150;
         entry.counts_before = count_ring[(cycle - 8) & 31];
         if (address == REG_TIME) begin
-          entry.high = 32'(ticks - time_base + 1);
-          entry.low = 32'(ticks - time_base - 6 - 4 * time_resets);
+          entry.high = 32'(core_ticks() - time_base + 1 + pauses);
+          entry.low = 32'(core_ticks() - time_base - 6 - 4 * time_resets - pauses);
         end
         expected_reads.push_back(entry);
       end
@@ -668,7 +697,7 @@ module maa_tb;
         model_nack_seen[id] = 1'b1;
         model_last_nack[id] = cycle;
         if (!model_nack_sure[id])
-          model_nack_tick[id] = ticks;
+          model_nack_tick[id] = core_ticks();
         model_nack_sure[id] = 1'b1;
       end
       model_soft_cycle[id].push_back(cycle);
@@ -700,6 +729,7 @@ module maa_tb;
   bit          watch_armed = 1'b0;
   int          watch_seen_cycle = -1;
   logic [31:0] stale_seen = '0;
+  logic [31:0] read_seen [4096];
   bit          capture_enable = 1'b0;
   logic [45:0] captured_replies [$];
   logic [95:0] captured_replicates [$];
@@ -735,6 +765,8 @@ module maa_tb;
     end
     if (kind == REPLY_READ && word[43:32] == REG_STALE)
       stale_seen = word[31:0];
+    if (kind == REPLY_READ)
+      read_seen[word[43:32]] = word[31:0];
     if (!model_enable)
       return;
     case (kind)
@@ -837,6 +869,8 @@ module maa_tb;
             fail($sformatf("NACK status for context %0d flags NACKs, but none was applied since its retry", id));
           if (model_closing[id] && !at_risk(id))
             fail($sformatf("NACK status for context %0d after its last ACK", id));
+          if (scanner_paused && cycle - pause_cycle > PAUSE_SETTLE && cycle - reply_low_cycle > PAUSE_SETTLE)
+            fail($sformatf("NACK status for context %0d %0d cycles into a pause", id, cycle - pause_cycle));
           check_age(id, "NACK status");
         end
         close_context(id);
@@ -877,9 +911,11 @@ module maa_tb;
     if (model_retries[id] + 1 > config_retry_limit)
       fail($sformatf("re-replication %0d of context %0d beyond the retry limit %0d", model_retries[id] + 1, id,
                      config_retry_limit));
+    if (scanner_paused && cycle - pause_cycle > PAUSE_SETTLE && cycle - replicate_low_cycle > PAUSE_SETTLE)
+      fail($sformatf("re-replication of context %0d %0d cycles into a pause", id, cycle - pause_cycle));
     check_age(id, "re-replication");
     model_retries[id]++;
-    model_stamp[id] = ticks;
+    model_stamp[id] = core_ticks();
     model_stamp_valid[id] = cycle - replicate_low_cycle > 64;
     model_nack_sure[id] = 1'b0;
     if (cycle - model_last_nack[id] > 64) begin
@@ -987,7 +1023,7 @@ module maa_tb;
   // Contexts must time out within a sweep of their timeout
   always @(posedge tick_clk) begin
     int bound;
-    if (liveness_check && model_enable && rst_n === 1'b1 && (ticks & 7) == 0) begin
+    if (liveness_check && model_enable && rst_n === 1'b1 && !scanner_paused && (ticks & 7) == 0) begin
       for (int id = 0; id < CONTEXTS; id++) begin
         if (!model_open[id] || model_closing[id] || !model_stamp_valid[id] || model_late_warned[id])
           continue;
@@ -998,11 +1034,11 @@ module maa_tb;
           if (bound < config_holdoff)
             bound = config_holdoff;
         end
-        bound += (ROWS + 2) * config_scan_interval + 8 + 6 * time_resets + stall_allowance;
-        if (ticks - model_stamp[id] > bound) begin
+        bound += (ROWS + 2) * config_scan_interval + 8 + 6 * time_resets + 2 * pauses + stall_allowance;
+        if (core_ticks() - model_stamp[id] > bound) begin
           model_late_warned[id] = 1'b1;
           fail($sformatf("context %0d not timed out at age %0d ticks (timeout %0d, interval %0d)", id,
-                         ticks - model_stamp[id], effective_timeout(id), config_scan_interval));
+                         core_ticks() - model_stamp[id], effective_timeout(id), config_scan_interval));
         end
       end
     end
@@ -1186,7 +1222,7 @@ module maa_tb;
     #(offset_ns);
     rst_n = 1'b1;
     release_cycle = cycle;
-    time_base = ticks;
+    time_base = core_ticks();
   endtask
 
   task automatic timer_reset(real length_ns = 20.0, real offset_ns = -1.0);
@@ -1225,7 +1261,7 @@ module maa_tb;
     #0.2;
     rst_n = 1'b1;
     release_cycle = cycle;
-    time_base = ticks;
+    time_base = core_ticks();
     drive_enable = 1'b1;
     wait_ready();
   endtask
@@ -1293,7 +1329,7 @@ module maa_tb;
                  random_range(0, 99) < shape.duplicate_percent) begin
           send_request(open_packet(id, random_mask(2), random_range(0, 63), random_range(0, 65535)));
           duplicate_waiting[id] = 1'b1;
-          duplicate_tick[id] = ticks;
+          duplicate_tick[id] = core_ticks();
         end
       end
       if (request_queue.size() < 2 && random_range(0, 99) < shape.read_percent) begin
@@ -2174,6 +2210,7 @@ module maa_tb;
     for (int address = 0; address < 32; address++)
       read_register(12'(address));
     drain();
+    test_revision();
   endtask
 
   // ==========================================================================
@@ -2470,7 +2507,7 @@ module maa_tb;
     // Free running, every row must be visited within one sweep
     wait_cycles(100);
     for (int id = 0; id < CONTEXTS; id++)
-      model_stamp[id] = ticks;
+      model_stamp[id] = core_ticks();
     liveness_check = 1'b1;
     wait_ticks((ROWS + 4) * 3 + 16);
     liveness_check = 1'b0;
@@ -2657,9 +2694,11 @@ module maa_tb;
 
   int part_errors = 0;
 
+  // Each part gets its own budget of printed failures
   task automatic part_done(string name);
     $display("part %s: %0d check(s) failed, cycle %0d", name, errors - part_errors, cycle);
     part_errors = errors;
+    error_prints = 0;
   endtask
 
   task automatic test_timeout();
@@ -2678,6 +2717,7 @@ module maa_tb;
     part_done("long timeout");
     timeout_holdoff();
     part_done("holdoff");
+    test_pause();
   endtask
 
   // ==========================================================================
@@ -2809,6 +2849,481 @@ module maa_tb;
     check_counters();
   endtask
 
+  // ==========================================================================
+  // Scanner pause (R20, R21)
+  // ==========================================================================
+  // A pause longer than the 16-bit time range takes about 920,000 cycles, so
+  // the sign-off run pauses for PAUSE_SHORT ticks and the full length runs
+  // only when asked for. A time that ran through the long pause would come
+  // back 464 ticks ahead of where it held, which still times out the young
+  // contexts older than 536 ticks.
+  localparam int PAUSE_SHORT = 4000;
+  localparam int PAUSE_LONG  = 66000;
+
+  bit          long_pause = 1'b0;
+  logic [31:0] held_time;
+
+  initial
+    long_pause = $test$plusargs("long_pause");
+
+  task automatic read_wait(logic [11:0] address, output logic [31:0] value);
+    int start;
+    read_register(address);
+    start = cycle;
+    while ((request_queue.size() != 0 || expected_reads.size() != 0) && cycle - start < 4000)
+      @(negedge clk);
+    if (expected_reads.size() != 0)
+      fail($sformatf("no reply to the read of %h", address));
+    value = read_seen[address];
+  endtask
+
+  // The read follows the write through the configuration unit, so it
+  // returns the time at which the pause holds.
+  task automatic pause_scanner();
+    write_register(REG_SCAN_INTERVAL, 32'h0);
+    read_wait(REG_TIME, held_time);
+  endtask
+
+  task automatic resume_scanner(int interval);
+    write_register(REG_SCAN_INTERVAL, 32'(interval));
+    wait_stimulus();
+  endtask
+
+  task automatic check_time_held(string when);
+    logic [31:0] value;
+    read_wait(REG_TIME, value);
+    if (value != held_time)
+      fail($sformatf("TIME read %0d %s, held at %0d", value, when, held_time));
+  endtask
+
+  function automatic int scanner_words(int from_reply, int from_replicate, int after_cycle);
+    int total = 0;
+    for (int i = from_reply; i < captured_replies.size(); i++)
+      total += int'(captured_replies[i][45:44] == REPLY_NACK_STATUS && captured_reply_cycle[i] > after_cycle);
+    for (int i = from_replicate; i < captured_replicates.size(); i++)
+      total += int'(captured_replicate_cycle[i] > after_cycle);
+    return total;
+  endfunction
+
+  function automatic void clear_captures();
+    captured_replies.delete();
+    captured_reply_cycle.delete();
+    captured_replicates.delete();
+    captured_replicate_cycle.delete();
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Long pause
+  // --------------------------------------------------------------------------
+  // At an interval of 3 and a timeout of 1000 ticks a context is retried at
+  // every second visit. Banks 0 and 1 are opened first and retried in the
+  // sweep before the pause, so the rows ahead of the scanner hold contexts
+  // with no retry left and an age below the timeout (the case of R20). Banks
+  // 2 and 3 are opened 1100 ticks before the pause and are mostly past their
+  // timeout and not yet visited. replicate_ready is low from 40 ticks before
+  // the pause, so a step waits, and stays low well into the pause.
+  task automatic pause_long(int length);
+    int          interval = 3;
+    int          low_ticks = length > 65536 ? SWEEP_TICKS - ROWS * interval + 1000 : length / 4;
+    int          pause_tick;
+    int          pause_start;
+    int          resume_tick;
+    int          settled;
+    int          reply_index;
+    int          replicate_index;
+    int          last_row;
+    int          waiting_row;
+    int          first_row;
+    int          drained;
+    int          young = 0;
+    int          past = 0;
+    int          start;
+    int          id;
+    logic [31:0] value;
+
+    core_reset(4);
+    wait_ready();
+    configure(interval, 1000, 1000, 1);
+    timeouts_live = 1'b1;
+    liveness_check = 1'b1;
+    stall_allowance = 80;
+    capture_enable = 1'b1;
+    clear_captures();
+
+    for (int row = 0; row < ROWS; row++)
+      for (int bank = 0; bank < 2; bank++)
+        send_request(open_packet(bank + BANKS * row, 64'h3 << (row % 62), row % 64, row));
+    wait_stimulus();
+    pause_tick = core_ticks() + 1000 + ROWS * interval + 20;
+
+    while (core_ticks() < pause_tick - 1100)
+      @(negedge clk);
+    for (int row = 0; row < ROWS; row++)
+      for (int bank = 2; bank < BANKS; bank++)
+        send_request(open_packet(bank + BANKS * row, 64'h5 << (row % 61), row % 64, 1000 + row));
+    wait_stimulus();
+
+    // Step held on replicate_ready, then the pause
+    while (core_ticks() < pause_tick - 40)
+      @(negedge clk);
+    replicate_ready_mode = 0;
+    while (core_ticks() < pause_tick)
+      @(negedge clk);
+    reply_index = captured_replies.size();
+    replicate_index = captured_replicates.size();
+    last_row = replicate_index == 0 ? -1 : int'(captured_replicates[replicate_index - 1][95:86]) / BANKS;
+    pause_start = ticks;
+    pause_scanner();
+    for (int row = 0; row < ROWS; row++)
+      for (int bank = 0; bank < BANKS; bank++) begin
+        id = bank + BANKS * row;
+        if (!model_open[id])
+          continue;
+        if (core_ticks() - model_stamp[id] >= 1000)
+          past++;
+        else if (model_retries[id] >= 1)
+          young++;
+      end
+    $display("pause at tick %0d, time %0d: %0d contexts past their timeout, %0d below it with no retry left",
+             ticks, held_time, past, young);
+    if (past < 100 || young < 100)
+      fail($sformatf("pause found %0d contexts past their timeout and %0d young with no retry left", past, young));
+
+    // R21: the waiting step adds no wait while paused
+    wait_ticks(low_ticks);
+    check_time_held("with replicate_ready low");
+    replicate_ready_mode = 1;
+    wait_cycles(PAUSE_SETTLE);
+    settled = cycle;
+    drained = captured_replicates.size() - replicate_index;
+    if (drained > BANKS + 1)
+      fail($sformatf("%0d re-replication words left the block in the pause, more than one step holds", drained));
+    if (drained > 0)
+      last_row = int'(captured_replicates[captured_replicates.size() - 1][95:86]) / BANKS;
+    waiting_row = (last_row + 1) % ROWS;
+    $display("pause: %0d word(s) of the last step (row %0d) drained, %0d ticks with replicate_ready low", drained,
+             last_row, low_ticks);
+
+    // Records, completions, reopens, reads and writes go on. Contexts half a
+    // sweep from the scanner are closed by their ACKs and opened again at the
+    // held time.
+    for (int row = 0; row < 24; row++) begin
+      id = BANKS * ((waiting_row + 100 + row) % ROWS);
+      @(negedge clk);
+      if (model_open[id] && !model_closing[id])
+        ack_all(id, row % LANES);
+      send_record(row % LANES, record_word(id + 2, row % 60, 1000 + (waiting_row + 100 + row) % ROWS, 1'b1));
+    end
+    drain(20000, 50);
+    for (int row = 0; row < 24; row++) begin
+      id = BANKS * ((waiting_row + 100 + row) % ROWS);
+      if (context_free(id))
+        send_request(open_packet(id, 64'h9, 7, 2000 + row));
+    end
+    write_register(REG_NACK_HOLDOFF, 32'd1000);
+    read_register(REG_NACK_HOLDOFF);
+    read_register(REG_SCAN_INTERVAL);
+    read_register(REG_ID);
+    check_counters();
+    check_time_held("after opens, records and completions");
+
+    timer_reset(40.0);
+    wait_ticks(20);
+    check_time_held("after a timer reset inside the pause");
+    wait_ticks(length - (ticks - pause_start) - 10);
+    check_time_held("at the end of the pause");
+    if (scanner_words(reply_index, replicate_index + drained, settled) != 0)
+      fail($sformatf("%0d re-replication word(s) or NACK status(es) during the pause",
+                     scanner_words(reply_index, replicate_index + drained, settled)));
+    $display("pause of %0d ticks ends at tick %0d", ticks - pause_start, ticks);
+
+    // The sweep goes on at the row after the last step
+    reply_index = captured_replies.size();
+    replicate_index = captured_replicates.size();
+    resume_tick = ticks;
+    resume_scanner(interval);
+    start = cycle;
+    while (captured_replicates.size() == replicate_index && cycle - start < 40 * interval * 15)
+      @(negedge clk);
+    if (captured_replicates.size() == replicate_index)
+      fail("no re-replication word after the resume");
+    else begin
+      first_row = int'(captured_replicates[replicate_index][95:86]) / BANKS;
+      if (first_row != waiting_row)
+        fail($sformatf("first step after the resume at row %0d, expected row %0d", first_row, waiting_row));
+    end
+    read_wait(REG_TIME, value);
+    if (value < held_time || value > held_time + 32'(ticks - resume_tick) + 32'd2)
+      fail($sformatf("TIME %0d, %0d ticks after the resume, held at %0d", value, ticks - resume_tick, held_time));
+
+    // Every context times out at its remaining age: not before (check_age)
+    // and within a sweep after (liveness). The contexts opened in the pause
+    // take four sweeps to use their retry and close.
+    wait_ticks(4 * ROWS * interval + 300);
+    liveness_check = 1'b0;
+    for (int row = 0; row < ROWS; row++)
+      for (int bank = 0; bank < BANKS; bank++)
+        if (model_open[bank + BANKS * row] && !model_closing[bank + BANKS * row])
+          fail($sformatf("context %0d still open %0d ticks after the resume", bank + BANKS * row,
+                         ticks - resume_tick));
+    expected_overruns = 0;
+    read_wait(REG_SCAN_OVERRUNS, value);
+    $display("SCAN_OVERRUNS after the pause: %0d", value);
+    if (value != 0)
+      fail($sformatf("SCAN_OVERRUNS %0d after a pause that held a waiting step", value));
+    drain(40000);
+    stall_allowance = 0;
+    capture_enable = 1'b0;
+    timeouts_live = 1'b0;
+    check_counters();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Pause at the end of a sweep
+  // --------------------------------------------------------------------------
+  // Markers in the last bank time out at every visit and show each step.
+  function automatic int marker(int row);
+    return BANKS - 1 + BANKS * row;
+  endfunction
+
+  task automatic wait_marker(int row, output int seen_tick);
+    int start = cycle;
+    int index = captured_replicates.size();
+    seen_tick = -1;
+    while (cycle - start < 2 * ROWS * 10 * 15) begin
+      @(negedge clk);
+      for (; index < captured_replicates.size(); index++)
+        if (int'(captured_replicates[index][95:86]) == marker(row)) begin
+          seen_tick = core_ticks();
+          return;
+        end
+    end
+    fail($sformatf("no visit of row %0d seen", row));
+  endtask
+
+  task automatic check_rest(string when, int seen, int due);
+    if (seen < due - 2 || seen > due + 2)
+      fail($sformatf("%s: step at core tick %0d, due at %0d", when, seen, due));
+  endtask
+
+  task automatic pause_last_row();
+    int step_tick;
+    int seen;
+    int due;
+    int index;
+
+    core_reset(4);
+    wait_ready();
+    configure(3, 1, 1, 15);
+    timeouts_live = 1'b1;
+    capture_enable = 1'b1;
+    clear_captures();
+    for (int row = ROWS - 6; row < ROWS + 4; row++)
+      send_request(open_packet(marker(row % ROWS), 64'h1, 5, row));
+    wait_stimulus();
+
+    // Paused with 3 ticks of the last row's interval of 10 left
+    wait_marker(ROWS - 4, step_tick);
+    write_register(REG_SCAN_INTERVAL, 32'd10);
+    wait_marker(ROWS - 2, step_tick);
+    wait_ticks(6);
+    pause_scanner();
+    due = 10 - (core_ticks() - step_tick);
+    index = captured_replicates.size();
+    wait_ticks(300);
+    check_time_held("paused before the last row");
+    if (captured_replicates.size() != index)
+      fail("step taken while paused before the last row");
+    resume_scanner(10);
+    due += core_ticks();
+    wait_marker(ROWS - 1, seen);
+    check_rest("last row after the resume", seen, due);
+
+    // Paused just after the last row's step, which ends the sweep
+    pause_scanner();
+    due = 30 - (core_ticks() - seen);
+    index = captured_replicates.size();
+    wait_ticks(300);
+    check_time_held("paused after the last row");
+    if (captured_replicates.size() != index)
+      fail("step taken while paused after the last row");
+    resume_scanner(30);
+    due += core_ticks();
+    wait_marker(0, seen);
+    check_rest("row 0 after the resume", seen, due);
+    wait_marker(1, step_tick);
+    check_rest("row 1", step_tick, seen + 30);
+
+    for (int row = ROWS - 6; row < ROWS + 4; row++)
+      if (model_open[marker(row % ROWS)])
+        ack_all(marker(row % ROWS));
+    drain(40000);
+    capture_enable = 1'b0;
+    timeouts_live = 1'b0;
+    check_counters();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Core reset in a pause
+  // --------------------------------------------------------------------------
+  task automatic pause_core_reset();
+    logic [31:0] value;
+
+    core_reset(4);
+    wait_ready();
+    configure(3, 50, 50, 0);
+    timeouts_live = 1'b1;
+    for (int bank = 0; bank < BANKS; bank++)
+      send_request(open_packet(bank + BANKS * 200, 64'h1, bank, 200));
+    wait_stimulus();
+    wait_ticks(100);
+    pause_scanner();
+    wait_ticks(200);
+    check_time_held("before the core reset");
+
+    // The reset loads the default interval, and the scanner steps with it
+    core_reset(4);
+    wait_ready();
+    read_wait(REG_SCAN_INTERVAL, value);
+    if (value != 32'(DEFAULT_SCAN_INTERVAL))
+      fail($sformatf("SCAN_INTERVAL %0d after a core reset in a pause", value));
+    timeouts_live = 1'b1;
+    write_register(REG_TIMEOUT, 32'd5);
+    write_register(REG_RETRY_LIMIT, 32'd0);
+    send_request(open_packet(BANKS * 1, 64'h1, 1, 1));
+    send_request(open_packet(BANKS * 2, 64'h1, 2, 2));
+    wait_stimulus();
+    wait_ticks(3 * DEFAULT_SCAN_INTERVAL + 30);
+    read_register(REG_TIME);
+    if (model_open[BANKS * 1] || model_open[BANKS * 2])
+      fail("rows 1 and 2 not timed out at the default interval after a core reset ended the pause");
+    drain();
+    timeouts_live = 1'b0;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Timer reset in a pause
+  // --------------------------------------------------------------------------
+  task automatic pause_timer_reset();
+    logic [31:0] value;
+    int          base;
+    int          elapsed;
+
+    core_reset(4);
+    wait_ready();
+    configure(3, 300, 300, 1);
+    wait_ticks(400);
+    pause_scanner();
+
+    // A timer reset inside the pause
+    timer_reset(40.0);
+    wait_ticks(20);
+    check_time_held("after a timer reset inside the pause");
+
+    // A pause that ends while the timer is in reset
+    fork
+      timer_reset(400.0);
+      begin
+        wait_cycles(100);
+        resume_scanner(3);
+        wait_cycles(40);
+        check_time_held("resumed with the timer still in reset");
+      end
+    join
+
+    // Single steps once both have ended
+    base = core_ticks();
+    for (int step = 0; step < 4; step++) begin
+      wait_ticks(1 + 3 * step);
+      read_wait(REG_TIME, value);
+      elapsed = core_ticks() - base;
+      if (int'(value) < int'(held_time) + elapsed - 4 || int'(value) > int'(held_time) + elapsed + 1)
+        fail($sformatf("TIME %0d, %0d ticks after the pause and timer reset ended, held at %0d", value, elapsed,
+                       held_time));
+    end
+    drain();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Pause written in every cycle of a tick
+  // --------------------------------------------------------------------------
+  // The TIME read goes right behind the pause write, so it must already see
+  // the held value, whichever cycle of the tick the write meets.
+  task automatic pause_every_phase();
+    int start;
+
+    core_reset(4);
+    wait_ready();
+    for (int phase = 0; phase < 14; phase++) begin
+      while (cycle - last_tick_cycle != phase)
+        @(posedge clk);
+      @(negedge clk);
+      send_request(write_packet(REG_SCAN_INTERVAL, 32'h0));
+      send_request(read_packet(REG_TIME));
+      start = cycle;
+      while ((request_queue.size() != 0 || expected_reads.size() != 0) && cycle - start < 4000)
+        @(negedge clk);
+      held_time = read_seen[REG_TIME];
+      wait_ticks(3);
+      check_time_held($sformatf("3 ticks after a pause written in cycle %0d of a tick", phase));
+      resume_scanner(3);
+    end
+    drain();
+  endtask
+
+  task automatic test_pause();
+    int length = long_pause ? PAUSE_LONG : PAUSE_SHORT;
+    pause_long(length);
+    part_done("long pause");
+    pause_last_row();
+    part_done("last row");
+    pause_core_reset();
+    part_done("core reset");
+    pause_timer_reset();
+    part_done("timer reset");
+    pause_every_phase();
+    part_done("every phase");
+  endtask
+
+  // ==========================================================================
+  // Revision and interval writes (R22)
+  // ==========================================================================
+  // Only a write with bits [15:0] all zero pauses. The last write, 0x400,
+  // must leave the scanner running at 3 ticks, as in release 1.0.
+  task automatic test_revision();
+    logic [31:0] writes [] = '{32'h0, 32'h1, 32'h2, 32'h3, 32'd64, 32'd65, 32'h1FF, 32'h200, 32'hFFFF_0000,
+                               32'h400};
+    int          readings [] = '{0, 3, 3, 3, 64, 64, 64, 3, 0, 3};
+    logic [31:0] value;
+    logic [31:0] earlier;
+
+    read_wait(REG_ID, value);
+    if (value != ID_VALUE)
+      fail($sformatf("ID read %h, expected %h", value, ID_VALUE));
+    foreach (writes[i]) begin
+      write_register(REG_SCAN_INTERVAL, writes[i]);
+      read_wait(REG_SCAN_INTERVAL, value);
+      if (value != 32'(readings[i]))
+        fail($sformatf("SCAN_INTERVAL written with %h reads %0d, expected %0d", writes[i], value, readings[i]));
+    end
+
+    read_wait(REG_TIME, earlier);
+    wait_ticks(30);
+    read_wait(REG_TIME, value);
+    if (value - earlier < 28)
+      fail($sformatf("TIME advanced by %0d in 30 ticks after 0x400 was written", value - earlier));
+    timeouts_live = 1'b1;
+    write_register(REG_TIMEOUT, 32'd5);
+    write_register(REG_RETRY_LIMIT, 32'd0);
+    for (int row = 0; row < 8; row++)
+      send_request(open_packet(BANKS * row * 32, 64'h1, row, row));
+    wait_stimulus();
+    for (int row = 0; row < 8; row++)
+      wait_closed(BANKS * row * 32, (ROWS + 4) * 3 * 15);
+    drain();
+    timeouts_live = 1'b0;
+  endtask
+
   // ==========================================================================
   // Directed cases from files
   // ==========================================================================
@@ -3258,6 +3773,8 @@ module maa_tb;
       "random":       test_random();
       "smoke":        test_smoke();
       "overrun":      test_overrun();
+      "pause":        test_pause();
+      "revision":     test_revision();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     drain();
diff --git a/tb/maa_tb_pkg.sv b/tb/maa_tb_pkg.sv
index eeee2db..c3979ac 100644
--- a/tb/maa_tb_pkg.sv
+++ b/tb/maa_tb_pkg.sv
@@ -50,7 +50,7 @@ package maa_tb_pkg;
   localparam logic [11:0] REG_SCAN_OVERRUNS = 12'h016;
   localparam logic [11:0] REG_LANE0_RECORDS = 12'h018;
 
-  localparam logic [31:0] ID_VALUE              = {16'h4D41, 8'h01, 8'(BANKS)};
+  localparam logic [31:0] ID_VALUE              = {16'h4D41, 8'h02, 8'(BANKS)};
   localparam int          DEFAULT_SCAN_INTERVAL = 64;
   localparam int          SWEEP_TICKS           = 32768;
   localparam int          MAX_SCAN_INTERVAL     = SWEEP_TICKS / 2 / ROWS;
@@ -145,10 +145,12 @@ package maa_tb_pkg;
     return value;
   endfunction
 
+  // A SCAN_INTERVAL write with bits [15:0] all zero stores 0, the pause.
+  // Any other value is masked to 9 bits and clamped, so 0x200 gives 3.
   function automatic logic [31:0] written_value(logic [11:0] address, logic [31:0] data);
     /*verilator no_inline_task*/
     case (address)
-      REG_SCAN_INTERVAL: return 32'(clamp(int'(data[8:0]), 3, MAX_SCAN_INTERVAL));
+      REG_SCAN_INTERVAL: return data[15:0] == 16'h0 ? 32'h0 : 32'(clamp(int'(data[8:0]), 3, MAX_SCAN_INTERVAL));
       REG_TIMEOUT:       return 32'(clamp(int'(data[15:0]), 1, 32767));
       REG_NACK_HOLDOFF:  return 32'(clamp(int'(data[15:0]), 1, 32767));
       REG_RETRY_LIMIT:   return 32'(data[3:0]);
diff --git a/tb/tb.mk b/tb/tb.mk
index f5e3171..31f70ea 100644
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -17,7 +17,10 @@ TB_THREADS   := 4
 # the sign-off runs, whose bench drives the ports alone
 TB_CHECKS    := tb/maa_macro_check.sv tb/maa_bank_probe.sv
 
-# One word a run, plusargs joined by commas
+# One word a run, plusargs joined by commas. The sign-off bench takes twelve
+# runs at most, so the scanner pause runs inside test=timeout and the
+# interval writes and ID inside test=config (test=pause and test=revision
+# run them alone).
 TB_RUNS      := test=workload test=latency test=idle test=resets test=backpressure \
                 test=timeout test=errors test=config test=pipeline test=directed \
                 test=random,seed=1 test=random,seed=2
@@ -25,14 +28,19 @@ TB_RUNS      := test=workload test=latency test=idle test=resets test=backpressu
 # Random start of every flip-flop and memory, as the netlist runs get
 TB_RANDOM_START_RUNS := test=resets,seed=3
 
-# The clamped TIMEOUT at its full length, and scanner steps held past the
-# sweep's slack, too long for the sign-off runs
-TB_LONG_RUNS := test=timeout,long_timeout test=overrun,watchdog_ns=4000000
+# The clamped TIMEOUT at its full length, scanner steps held past the
+# sweep's slack, and a scanner pause longer than the time range, too long
+# for the sign-off runs
+TB_LONG_RUNS := test=timeout,long_timeout test=overrun,watchdog_ns=4000000 test=pause,long_pause
 
 # An ACK offered in the relief slot as its own open is written. The ports
 # show the same words either way, so only the bank probe judges the order.
 TB_RELIEF_CASE := tests/cases/relief_record_before_open.case
 
+# R20 in the directed case format, so that the model plays it too. Its pause
+# passes the time range, so it runs with the long runs.
+TB_PAUSE_CASE := tests/cases/pause_retry_exhausted.case
+
 TB_BINARY    := $(TB_BUILD)/obj/V$(TB_TOP)
 
 # ----------------------------------------------------------------------------
@@ -78,6 +86,8 @@ sim: $(TB_BINARY)
 	done; \
 	run_one relief_case +test=directed +case=$(TB_RELIEF_CASE) +relief_expected; \
 	printf "%-28s %-5s %6d ms, bank probe order\n" relief_case $$verdict $$milliseconds; \
+	run_one pause_case +test=directed +case=$(TB_PAUSE_CASE); \
+	printf "%-28s %-5s %6d ms, full length\n" pause_case $$verdict $$milliseconds; \
 	printf "sign-off runs: %d ms together; %d run(s) failed\n" $$total $$failed; \
 	grep -h "^FIGURE" $(TB_BUILD)/*.log | sort -u; \
 	test $$failed -eq 0
