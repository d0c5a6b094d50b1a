diff -ruN a/tb/cfr_tb.sv b/tb/cfr_tb.sv
--- a/tb/cfr_tb.sv	2026-12-24 17:20:38.300556754 +0000
+++ b/tb/cfr_tb.sv	2026-12-24 18:52:49.915998576 +0000
@@ -120,6 +120,9 @@
   string  test_name = "";
   int     errors = 0;
   longint watchdog_cycles = 60000;
+  int     clip_reads = 0;
+  int     clip_met = 0;                         // clip statistics reads that could return either of two sets
+  int     clip_repeats = 0;                     // report reads that differed in the read procedure
 
   function automatic void fail(string message);
     errors++;
@@ -131,6 +134,8 @@
   endfunction
 
   task automatic finish_run();
+    if (clip_reads > 0) $display("clip statistics: %0d reads judged, %0d could meet a publication, %0d report reads repeated",
+                                 clip_reads, clip_met, clip_repeats);
     if (error_count() > 0) $display("BENCH FAIL: %s with %0d errors", test_name, error_count());
     else $display("BENCH PASS");
     $finish;
@@ -217,6 +222,12 @@
       addresses.push_back(shadows[i].address);
       expected.push_back(shadows[i].reset_value);
     end
+    for (int path = 0; path < 2; path++) begin
+      for (int word = 0; word < CLIP_WORDS; word++) begin
+        addresses.push_back(clip_address(path, word));
+        expected.push_back(32'h0);
+      end
+    end
     u_apb.burst(0, addresses, expected, answers, refused);
     if (answers.size() != addresses.size()) fail($sformatf("%s: %0d of %0d reads ended", what, answers.size(), addresses.size()));
     foreach (answers[i]) begin
@@ -245,6 +256,7 @@
   function automatic cfr_case load(string name);
     cfr_case loaded = new(name);
     if (loaded.problem != "") fail({"case ", loaded.problem});
+    else load_statistics(loaded, name);
     return loaded;
   endfunction
 
@@ -416,6 +428,7 @@
     foreach (run.config_address[i]) begin
       if (run.config_address[i] >= coefficient_address(0, 0)) run.config_data[i] = (run.config_data[i] & ~32'h3E) | 32'h18;
     end
+    load_statistics(run, "symmetric");
     return run;
   endfunction
 
@@ -447,6 +460,235 @@
     end
   endfunction
 
+  // CLIP STATISTICS
+  // The sets that each path is expected to show, as changes in cycle order. A change is
+  // a publication, the clear of a core reset, or the first publication past the windows
+  // that a case gives, which no read may meet.
+  typedef struct {
+    longint      cycle;
+    bit          known;
+    logic [31:0] words [CLIP_WORDS];
+  } clip_change_t;
+
+  clip_change_t clip_changes [2][$];
+  int           clip_number [2] = '{0, 0};
+
+  // ACCESS CYCLES
+  // The core samples a read after the pclk edge at which the APB side decides the access,
+  // and its acknowledge then passes two synchronizer stages before pready is seen. So the
+  // read was sampled from the cycle of the decision edge to that of the pclk edge two
+  // before the one at which pready is seen.
+  longint pclk_cycles [$];                      // cycles of the latest pclk edges, newest first
+  longint decided_cycle = 0;
+  longint answered_cycle = 0;
+  bit     deciding = 1;
+
+  always @(posedge pclk) begin
+    pclk_cycles.push_front(cycle);
+    if (pclk_cycles.size() > 3) void'(pclk_cycles.pop_back());
+    if (psel && penable && deciding) decided_cycle = cycle;
+    if (psel && penable && pready && pclk_cycles.size() == 3) answered_cycle = pclk_cycles[2];
+    deciding = !(psel && penable) || pready;
+  end
+
+  // Path p's set for window k, in the last cycle of its pass-3 context plus the depth
+  function automatic longint publication(longint start, int window, bit second);
+    return start + BLOCK_CYCLES * (window + 1) + CONTEXT_CYCLES * (second ? 6 : 5) - 1 + CLIP_PUBLISH_DEPTH;
+  endfunction
+
+  function automatic void load_statistics(cfr_case run, string statistics);
+    run.read_clip_statistics(statistics);
+    if (run.problem != "") fail({"case ", run.problem});
+  endfunction
+
+  // Windows 0 to windows - 1 of a frame that began at start. A frame that stops at a
+  // late block publishes exactly those, one that goes on publishes more.
+  function automatic void clip_frame(cfr_case run, longint start, int windows, bit stops);
+    clip_change_t change;
+    if (windows > run.clip_windows) begin
+      fail($sformatf("case %s gives clip counts of %0d windows, not %0d", run.name, run.clip_windows, windows));
+      windows = run.clip_windows;
+    end
+    for (int window = 0; window < windows; window++) begin
+      for (int second = 0; second < 2; second++) begin
+        int path = run.lead ^ second;
+        clip_number[path] = clip_number[path] % NUMBER_LAST + 1;
+        change.cycle = publication(start, window, 1'(second));
+        change.known = 1;
+        change.words[0] = {16'(clip_number[path]), 16'(window)};
+        for (int pass = 1; pass <= 3; pass++) change.words[pass] = 32'(run.clip_count(window, path, pass));
+        clip_changes[path].push_back(change);
+      end
+    end
+    if (!stops) begin
+      for (int second = 0; second < 2; second++) begin
+        change.cycle = publication(start, windows, 1'(second));
+        change.known = 0;
+        clip_changes[run.lead ^ second].push_back(change);
+      end
+    end
+  endfunction
+
+  // rst_n fell in cycle fell. Nothing is published from then on, and the sets clear.
+  function automatic void clip_core_reset(longint fell);
+    clip_change_t change;
+    change.cycle = fell + CORE_RESET_ACTS;
+    change.known = 1;
+    change.words = '{default: 32'h0};
+    for (int path = 0; path < 2; path++) begin
+      while (clip_changes[path].size() > 0 && clip_changes[path][$].cycle >= fell) void'(clip_changes[path].pop_back());
+      clip_changes[path].push_back(change);
+      clip_number[path] = 0;
+    end
+  endfunction
+
+  // Every value that a read sampled in some cycle from first to last may return
+  function automatic void clip_expected(int path, int word, longint first, longint last, output logic [31:0] values[$], output bit unknown);
+    logic [31:0] standing = 32'h0;
+    bit          known = 1;
+    values.delete();
+    foreach (clip_changes[path][i]) begin
+      if (clip_changes[path][i].cycle <= first) begin
+        standing = clip_changes[path][i].words[word];
+        known = clip_changes[path][i].known;
+      end
+    end
+    unknown = !known;
+    values.push_back(standing);
+    foreach (clip_changes[path][i]) begin
+      if (clip_changes[path][i].cycle > first && clip_changes[path][i].cycle <= last) begin
+        if (!clip_changes[path][i].known) unknown = 1;
+        else if (clip_changes[path][i].words[word] != values[$]) values.push_back(clip_changes[path][i].words[word]);
+      end
+    end
+  endfunction
+
+  function automatic void clip_check(int path, int word, logic [31:0] value, longint first, longint last, string what);
+    logic [31:0] values [$];
+    bit          unknown;
+    bit          found = 0;
+    string       listed = "";
+    clip_expected(path, word, first, last, values, unknown);
+    clip_reads++;
+    if (unknown) begin
+      fail($sformatf("%s: the read of 0x%03h in cycles %0d to %0d meets a window that the case does not give", what,
+                     clip_address(path, word), first, last));
+      return;
+    end
+    foreach (values[i]) begin
+      if (value === values[i]) found = 1;
+      listed = {listed, i > 0 ? " or " : "", $sformatf("0x%08h", values[i])};
+    end
+    if (values.size() > 1) clip_met++;
+    if (!found) begin
+      fail($sformatf("%s: 0x%03h (path %0d, %s) read in cycles %0d to %0d is 0x%08h, expected %s", what, clip_address(path, word),
+                     path, word == 0 ? "CLIP_REPORT" : $sformatf("CLIP_COUNT pass %0d", word), first, last, value, listed));
+    end
+  endfunction
+
+  // One read, judged against the sets standing while it ran
+  task automatic clip_read(int path, int word, string what, output logic [31:0] data, output longint first, output longint last);
+    bit error;
+    bit done;
+    u_apb.access(0, clip_address(path, word), 32'h0, 0, data, error, done);
+    first = decided_cycle;
+    last = answered_cycle;
+    if (!done) fail($sformatf("%s: the read of 0x%03h never ended", what, clip_address(path, word)));
+    else if (error) fail($sformatf("%s: the read of 0x%03h ended with pslverr", what, clip_address(path, word)));
+    else clip_check(path, word, data, first, last, what);
+  endtask
+
+  task automatic check_clip_set(int path, string what);
+    logic [31:0] data;
+    longint      first;
+    longint      last;
+    for (int word = 0; word < CLIP_WORDS; word++) clip_read(path, word, what, data, first, last);
+  endtask
+
+  task automatic check_clip_sets(string what);
+    for (int path = 0; path < 2; path++) check_clip_set(path, what);
+  endtask
+
+  // Reads of one word back to back from before the publication until after it. The
+  // first must end before it and the last start after it, and once a read has returned
+  // the new set no later one may return the old.
+  task automatic poll_publication(int path, int word, longint published, string what);
+    logic [31:0] data;
+    logic [31:0] old_words [$];
+    bit          unknown;
+    bit          error;
+    bit          done;
+    bit          ended_before = 0;
+    bit          began_after = 0;
+    bit          seen_new = 0;
+    longint      first;
+    longint      last;
+    clip_expected(path, word, published - 1, published - 1, old_words, unknown);
+    wait_cycle(published - 200);
+    u_apb.begin_access(0);
+    do begin
+      u_apb.transfer(0, clip_address(path, word), 32'h0, data, error, done);
+      first = decided_cycle;
+      last = answered_cycle;
+      if (!done || error) begin
+        fail($sformatf("%s: a read of 0x%03h around cycle %0d failed", what, clip_address(path, word), published));
+        break;
+      end
+      clip_check(path, word, data, first, last, what);
+      if (last < published) ended_before = 1;
+      if (first > published) began_after = 1;
+      if (data !== old_words[0]) seen_new = 1;
+      else if (seen_new) fail($sformatf("%s: 0x%03h returned the old set again in cycles %0d to %0d", what, clip_address(path, word), first, last));
+    end while (first <= published + 40);
+    u_apb.end_access();
+    if (!ended_before || !began_after) fail($sformatf("%s: the reads did not bracket the publication in cycle %0d", what, published));
+  endtask
+
+  // Software's procedure: the report, the counts, the report again, and the counts
+  // again while the two report reads differ. The counts must be those of the report.
+  task automatic consistent_read(int path, longint begin_at, string what);
+    logic [31:0] report;
+    logic [31:0] again;
+    logic [31:0] counts [3];
+    bit          matched = 0;
+    longint      first;
+    longint      last;
+    wait_cycle(begin_at);
+    clip_read(path, 0, what, report, first, last);
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      for (int pass = 1; pass <= 3; pass++) clip_read(path, pass, what, counts[pass - 1], first, last);
+      clip_read(path, 0, what, again, first, last);
+      if (again === report) break;
+      clip_repeats++;
+      report = again;
+    end
+    foreach (clip_changes[path][i]) begin
+      if (clip_changes[path][i].known && clip_changes[path][i].words[0] === report && clip_changes[path][i].cycle <= last) begin
+        matched = 1;
+        for (int pass = 1; pass <= 3; pass++) matched &= clip_changes[path][i].words[pass] === counts[pass - 1];
+      end
+    end
+    if (!matched) begin
+      fail($sformatf("%s: the read procedure of path %0d gave report 0x%08h with counts %0d, %0d, %0d, not one published set",
+                     what, path, report, counts[0], counts[1], counts[2]));
+    end
+  endtask
+
+  // Each set soon after it is published, from cycle from on, while its reads can end
+  // before cycle ends
+  task automatic clip_follow(cfr_case run, longint from, longint ends);
+    longint start = u_source.first_accept;
+    for (int window = 0; window < run.clip_windows; window++) begin
+      for (int second = 0; second < 2; second++) begin
+        longint published = publication(start, window, 1'(second));
+        if (published < from) continue;
+        if (published + 600 > ends) return;
+        wait_cycle(published + 16);
+        check_clip_set(run.lead ^ second, $sformatf("case %s, window %0d", run.name, window));
+      end
+    end
+  endtask
+
   // TIMING CHECKS
   // Every output beat in the range left the port in its due cycle. Beats count from
   // the frame's first, which the sink holds at index base.
@@ -491,6 +733,23 @@
   endfunction
 
   // TESTS
+  // Clip statistics under the sustained workload. Reads of single words run back to back
+  // across publications of both paths, and the read procedure meets one of each path.
+  task automatic clip_workload(cfr_case run);
+    longint start;
+    wait (u_source.first_accept >= 0);
+    start = u_source.first_accept;
+    clip_frame(run, start, run.clip_windows, 0);
+    check_clip_sets("workload before window 0");
+    poll_publication(run.lead, 0, publication(start, 0, 0), "lead path's report of window 0");
+    poll_publication(run.lead ^ 1, 1, publication(start, 0, 1), "second path's pass-1 count of window 0");
+    consistent_read(run.lead, publication(start, 1, 0) - 150, "lead path's procedure in window 1");
+    poll_publication(run.lead, 2, publication(start, 2, 0), "lead path's pass-2 count of window 2");
+    consistent_read(run.lead ^ 1, publication(start, 2, 1) - 150, "second path's procedure in window 2");
+    check_clip_sets("workload after window 2");
+    if (clip_repeats < 2) fail($sformatf("the read procedure repeated %0d times, so not every path's met a publication", clip_repeats));
+  endtask
+
   // Sustained workload: input always offered, output always ready
   task automatic test_workload();
     cfr_case run;
@@ -501,7 +760,10 @@
     watchdog_cycles = 30000;
     power_on_reset();
     start_case(run, blocks * BLOCK_BEATS, 1, 0);
-    wait_beats(blocks * BLOCK_BEATS);
+    fork
+      clip_workload(run);
+      wait_beats(blocks * BLOCK_BEATS);
+    join
     check_on_time(0, blocks * BLOCK_BEATS - 1, "workload");
     for (int block = 1; block < blocks; block++) begin
       interval = u_sink.leave_cycle[block * BLOCK_BEATS + BLOCK_BEATS - 1] - u_sink.leave_cycle[block * BLOCK_BEATS - 1];
@@ -510,9 +772,12 @@
     if (error_count() == 0) $display("FIGURE block_cycles %0d", longest);
   endtask
 
-  // A case at the regular cadence, with its later commits
+  // A case at the regular cadence, with its later commits. Each clip statistics set is
+  // read once published, from the window of the last commit on, so that no read holds
+  // up a timed commit.
   task automatic test_case(string name, int count, bit early = 1);
     cfr_case run;
+    longint  from;
     run = load(name);
     watchdog_cycles = 12000 + BLOCK_CYCLES * (count / BLOCK_BEATS + 2);
     power_on_reset();
@@ -520,6 +785,12 @@
     fork
       apply_later_groups(run);
       wait_beats(count);
+      begin
+        wait (u_source.first_accept >= 0);
+        clip_frame(run, u_source.first_accept, run.clip_windows, 0);
+        from = run.groups[$] > 0 ? window_start(run.groups[$] - 1) + COPY_POINT + 100 : 0;
+        clip_follow(run, from, due(count - 1));
+      end
     join
     check_on_time(0, count - 1, name);
     check_latency(0, count - 1, name, 1);
@@ -541,6 +812,7 @@
     start_case(run, count, 0, 1);
     u_sink.drop_block = victim;
     wait (u_source.first_accept >= 0);
+    clip_frame(run, u_source.first_accept, run.clip_windows, 0);
     start = due(0);
 
     first = '{start + 60, start + 200, start + 400, due(victim * BLOCK_BEATS) + 1536, start + 9000};
@@ -610,6 +882,9 @@
       fail($sformatf("the overrun dropped block %0d from beat %0d, but beat %0d was next when the stall began", victim,
                      u_sink.dropped_from, u_sink.stall_next[overrun_stall]));
     end
+
+    // The overrun drops output beats only, so counting and publication go on
+    check_clip_sets("after the stalls and the overrun");
   endtask
 
   // Input gaps and bursts within the allowance with path 1 leading, then a late block
@@ -641,6 +916,7 @@
     u_source.withhold_from = old_beats + BLOCK_BEATS - 2;
     wait (u_source.first_accept >= 0);
     old_start = u_source.first_accept;
+    clip_frame(run, old_start, old_beats / BLOCK_BEATS, 1);
 
     // The same configuration again from window 1, then the fresh frame's configuration
     // waits in the shadow registers
@@ -665,6 +941,11 @@
     check_status(COMMIT_PENDING | STOPPED | (32'h1 << 16), "a commit while the frame stops waits for the restart");
     u_source.start(fresh.input_beats, 0, 1, cycle + 1);
     u_source.withhold_from = fresh_beats + 101;
+
+    // The second path's set of window 1 comes after the late check, and nothing of
+    // window 2 ever does
+    wait_cycle(late + CLIP_PUBLISH_DEPTH + 16);
+    check_clip_sets("after the lead path's late block 2");
     wait_beats(old_beats);
     delivered = u_sink.leave_cycle[old_beats - 1];
     check_on_time(0, old_beats - 1, "gaps and bursts", 0, old_start);
@@ -673,6 +954,8 @@
     #(CLK_SETTLE);
     check_register(WINDOW_ADDRESS, 32'h0, "WINDOW after the restart");
     check_status(32'h0, "the restart with a commit pending");
+    clip_frame(fresh, u_source.first_accept, fresh_beats / BLOCK_BEATS, 1);
+    check_clip_sets("the sets of the stopped frame after the restart");
 
     // FRESH FRAME
     // Zero history, path 0 leading and the committed configuration, committed once
@@ -686,6 +969,8 @@
     wait_cycle(late + 16);
     check_status(UNDERRUN | STOPPED | (32'h1 << 16), "underrun after the stream ended");
     check_window_running("while the ended stream drains");
+    wait_cycle(late + CLIP_PUBLISH_DEPTH + 16);
+    check_clip_sets("window 0 of the fresh frame, INDEX 0 and NUMBER counting on");
     wait_cycle(late + BLOCK_CYCLES + 16);
     check_window_running("while the stall holds the stop");
     check_status(UNDERRUN | STOPPED | (32'h1 << 16), "while the stall holds the stop");
@@ -697,6 +982,7 @@
     check_ready_across_stop(late, delivered, "ended stream");
     check_register(WINDOW_ADDRESS, 32'h0, "WINDOW after the ended stream");
     check_status(UNDERRUN, "the restart with no commit pending");
+    check_clip_sets("after the restart that ended the fresh frame");
     if (u_sink.extra_cycle.size() != 0) begin
       fail($sformatf("%0d beats left after the last complete block, the first in cycle %0d", u_sink.extra_cycle.size(), u_sink.extra_cycle[0]));
     end
@@ -766,6 +1052,8 @@
     end
     wait_beats(checked * BLOCK_BEATS);
     check_on_time(0, checked * BLOCK_BEATS - 1, "second path ahead");
+    clip_frame(run, u_source.first_accept, checked + 2, 0);
+    check_clip_sets("second path ahead");
     for (longint c = window_start(0); c < window_start(checked) + CONTEXT_CYCLES; c++) begin
       if (!ready_trace[c]) held++;
     end
@@ -790,12 +1078,17 @@
     int          count = 142;
     basic = load("basic");
     lead = load("lead1");
+    load_statistics(basic, "basic_passthrough");
+    load_statistics(lead, "lead1_passthrough");
     watchdog_cycles = 20000;
     power_on_reset();
     u_sink.restart(passthrough(basic.input_beats, count));
     u_source.start(basic.input_beats, 0, 1, cycle + 1);
+    wait (u_source.first_accept >= 0);
+    clip_frame(basic, u_source.first_accept, basic.clip_windows, 0);
     wait_beats(24);
     check_on_time(0, 23, "before the core reset");
+    check_clip_sets("before the core reset");
 
     // ACCESS IN FLIGHT
     // rst_n falls in the setup phase, so the core cannot do the access
@@ -806,6 +1099,7 @@
         wait (u_apb.setups != setups);
         #1.0;
         rst_n = 0;
+        clip_core_reset(cycle);
         u_source.stop();
       end
     join
@@ -830,10 +1124,17 @@
     check_register(coefficient_address(0, 0), 32'h0, "the first-cycle write had no effect");
     check_register(threshold_address(0, 1), THRESHOLD_RESET, "rst_n cleared the shadow registers");
     check_status(32'h0, "rst_n cleared STATUS");
+    check_clip_sets("rst_n in mid-window cleared the clip statistics");
     wait (u_source.first_accept >= 0);
     if (u_source.first_accept > released + READY_CYCLES + 1) begin
       fail($sformatf("the beat offered from the first cycle after rst_n rose waited until cycle %0d", u_source.first_accept));
     end
+
+    // Path 1 leads, so it publishes 512 cycles before path 0. The lead path's late block 1
+    // stops the frame before path 0's set of window 0 is published.
+    clip_frame(lead, u_source.first_accept, 1, 1);
+    poll_publication(1, 0, publication(u_source.first_accept, 0, 0), "report of path 1 leading");
+    poll_publication(0, 0, publication(u_source.first_accept, 0, 1), "report of path 0 second, in the stop");
     wait_beats(count);
     check_on_time(0, count - 1, "path 1 leading");
     check_latency(0, count - 1, "path 1 leading", 1);
@@ -847,12 +1148,14 @@
     @(posedge clk);
     #(PIN_DELAY);
     rst_n = 0;
+    clip_core_reset(cycle);
     u_source.stop();
     #(CORE_RESET_NS);
     rst_n = 1;
     wait_cycle(cycle + 2 * CORE_RESET_CYCLES);
     check_status(32'h0, "rst_n during the stop cleared STATUS");
     check_register(WINDOW_ADDRESS, 32'h0, "rst_n during the stop cleared WINDOW");
+    check_clip_sets("rst_n during the stop cleared the clip statistics");
   endtask
 
   // Core reset in one clk cycle of an APB handshake. Only a cut write could take
@@ -950,6 +1253,7 @@
     int              count = 64;
     register_queue_t shadows;
     run = load("basic");
+    load_statistics(run, "basic_passthrough");
     watchdog_cycles = 60000;
 
     // TOGETHER AT THE MINIMUM
@@ -1008,6 +1312,7 @@
     #(PIN_DELAY);
     rst_n = 0;
     presetn = 0;
+    clip_core_reset(cycle);
     u_source.stop();
     u_sink.restart(passthrough(run.input_beats, count));
     #(CORE_RESET_NS);
@@ -1019,9 +1324,12 @@
     if (done && !error && data !== THRESHOLD_RESET) fail($sformatf("the read after both resets returned 0x%08h", data));
     wait_cycle(cycle + 2 * CORE_RESET_CYCLES);
     check_reset_values("after both resets together in mid-traffic");
+    wait (u_source.first_accept >= 0);
+    clip_frame(run, u_source.first_accept, run.clip_windows, 0);
     wait_beats(count);
     check_on_time(0, count - 1, "after the resets");
     check_latency(0, count - 1, "after the resets", 1);
+    check_clip_sets("window 0 after both resets");
   endtask
 
   // REGISTERS
@@ -1056,11 +1364,16 @@
     check_register(WINDOW_ADDRESS, 32'h0, "WINDOW after a write");
     check_register(CONTROL_ADDRESS, 32'h0, "CONTROL reads 0");
     check_status(32'h0, "STATUS after writes of 1 to its read-only bits and 0 to COMMIT");
+    for (int path = 0; path < 2; path++) begin
+      for (int word = 0; word < CLIP_WORDS; word++) apb_write(clip_address(path, word), 32'hFFFF_FFFF);
+    end
+    check_clip_sets("clip statistics after writes of ones");
 
     // SYMMETRIC STREAM
     // Every window of the frame runs with equal bands
     start_case(run, 0, 0, 1);
     wait (u_source.first_accept >= 0);
+    clip_frame(run, u_source.first_accept, stopped / BLOCK_BEATS, 1);
     wait_cycle(window_start(0) + 100);
     check_window_running("in window 0");
 
@@ -1081,6 +1394,7 @@
     presetn = 1;
     u_apb.access(0, ID_ADDRESS, 32'h0, 1, data, error, done);
     if (!done || error || data !== ID_VALUE) fail($sformatf("the read of ID in the first cycle after presetn returned 0x%08h", data));
+    check_clip_set(0, "after presetn alone");
 
     // A write cut by presetn is done entirely or not at all, and the next access gets
     // its own answer
@@ -1123,6 +1437,11 @@
       fail($sformatf("the read after presetn cut a read of ID returned 0x%08h, expected 0x%08h", data, threshold));
     end
 
+    // Writes to the clip statistics in mid-traffic are ignored, and publication goes on
+    apb_write(clip_address(0, 0), 32'hFFFF_FFFF);
+    apb_write(clip_address(1, 3), 32'h0000_07FF);
+    check_clip_sets("after writes to the clip statistics in mid-traffic");
+
     wait_cycle(window_start(1) + COPY_POINT + 64);
     check_status(32'h2 << 16, "the commit applied from the window after the copy point");
 
@@ -1144,6 +1463,7 @@
     wait_cycle(late + 16);
     check_status(COMMIT_PENDING | UNDERRUN | STOPPED | (32'h2 << 16), "a pending commit waits while the frame stops");
     check_window_running("while the frame stops");
+    check_clip_sets("the lead path's pass 1 of the late window is not published");
     wait_cycle(due(stopped - 1) + 16);
     check_bands(run, stopped, "registers");
     if (u_sink.extra_cycle.size() != stopped) begin
@@ -1168,6 +1488,7 @@
     check_status(32'h0, "UNDERRUN cleared by writing 1");
     check_register(coefficient_address(0, 5), original, "shadow after the restart");
     check_register(threshold_address(1, 3), threshold, "shadow after the restart");
+    check_clip_sets("the clip statistics after the restart");
   endtask
 
   // STOP IN WINDOW 0
@@ -1192,6 +1513,9 @@
     cfr_case     lead;
     cfr_case     basic;
     logic [31:0] threshold;
+    logic [31:0] data;
+    bit          error;
+    bit          done;
     longint      late;
     int          count = BLOCK_BEATS + 64;
     lead = load("lead1");
@@ -1246,11 +1570,34 @@
     check_register(WINDOW_ADDRESS, 32'h0, "WINDOW after the second stop in window 0");
     apb_write(STATUS_ADDRESS, UNDERRUN);
 
+    // Neither stopped frame published, so the third frame's window 0 is the first
+    // publication, with the basic case's threshold on the lead path's pass 1
+    clip_frame(basic, u_source.first_accept, basic.clip_windows, 0);
+    check_clip_sets("no publication from frames stopped in window 0");
+    wait_cycle(publication(u_source.first_accept, 0, 0) + 16);
+    check_clip_set(0, "window 0 of the third frame");
+
+    // APB RESET ACROSS A PUBLICATION
+    // The second path publishes while the APB side is in reset, and the read in the first
+    // cycle after presetn rises returns the new set
+    wait_cycle(publication(u_source.first_accept, 0, 1) - 60);
+    @(posedge pclk);
+    #3.0;
+    presetn = 0;
+    #(APB_RESET_MINIMUM * PCLK_PERIOD + 2 * PCLK_PERIOD);
+    if (cycle <= publication(u_source.first_accept, 0, 1)) fail("presetn rose before the publication that it should cover");
+    presetn = 1;
+    u_apb.access(0, clip_address(1, 0), 32'h0, 1, data, error, done);
+    if (!done || error) fail("the read of CLIP_REPORT_P1 in the first cycle after presetn did not end normally");
+    else clip_check(1, 0, data, decided_cycle, answered_cycle, "in the first cycle after presetn");
+    check_clip_set(1, "after presetn across a publication");
+
     // FRAME AFTER THE RESTART
     wait_beats(count);
     check_on_time(0, count - 1, "after a stop in window 0");
     check_latency(0, count - 1, "after a stop in window 0", 1);
     check_status(32'h0, "STATUS after the third frame's first block");
+    check_clip_sets("the third frame");
   endtask
 
   // END OF A STREAM
@@ -1285,6 +1632,9 @@
     wait_cycle(late + 16);
     check_status(UNDERRUN | STOPPED, "the block after the flush is missing");
     check_window_running("while the flushed stream drains");
+    clip_frame(run, u_source.first_accept, run.blocks, 1);
+    wait_cycle(late + CLIP_PUBLISH_DEPTH + 16);
+    check_clip_sets("the second path's window 2 is published after the late check");
     wait_beats(count);
     delivered = u_sink.leave_cycle[count - 1];
     check_on_time(0, count - 1, "flush");
@@ -1292,11 +1642,59 @@
     check_ready_across_stop(late, delivered, "end of the flushed stream");
     check_register(WINDOW_ADDRESS, 32'h0, "WINDOW after the flushed stream");
     check_status(UNDERRUN, "after the flushed stream");
+    check_clip_sets("after the restart that ended the flushed stream");
     if (u_sink.extra_cycle.size() != 0) begin
       fail($sformatf("%0d beats left after the flush block, the first in cycle %0d", u_sink.extra_cycle.size(), u_sink.extra_cycle[0]));
     end
   endtask
 
+  // COMPARE BOUNDARY AFTER A CORE RESET
+  // rst_n clears the sets of the frame before in mid-window. A read in the first pclk cycle
+  // after rst_n rises ends with pslverr, and every read after it returns 0. The next
+  // frame holds path 0 at T = 1023 with c = (1023, 0) and then (1023, 1), which is
+  // counted while its gain rounds to unity, and clips path 1 heavily in every pass. Its
+  // stream ends after two blocks, so the second path's set of window 1 is published
+  // after the late check.
+  task automatic test_boundary_after_reset();
+    cfr_case     run;
+    logic [31:0] data;
+    bit          error;
+    bit          done;
+    realtime     into_pclk;
+    int          count = BLOCK_BEATS + 256;
+    run = load("clip_boundary");
+    watchdog_cycles = cycle + 20000;
+    check_clip_sets("before a core reset in mid-window");
+
+    @(posedge clk);
+    #(PIN_DELAY);
+    rst_n = 0;
+    clip_core_reset(cycle);
+    u_source.stop();
+    #(CORE_RESET_NS);
+    do begin
+      @(posedge clk);
+      #(CLK_SETTLE);
+      into_pclk = $realtime - CLK_SETTLE + clk_period_ns + PIN_DELAY - u_apb.last_rise;
+    end while (into_pclk < 1.0 || into_pclk > 8.5);
+    @(posedge clk);
+    #(PIN_DELAY);
+    rst_n = 1;
+    u_apb.access(0, clip_address(0, 0), 32'h0, 1, data, error, done);
+    if (!done || !error) fail("a read of CLIP_REPORT_P0 in the first pclk cycle after rst_n rose did not end with pslverr");
+    check_clip_sets("after rst_n in mid-window");
+
+    start_case(run, count, 0, 1);
+    u_source.withhold_from = run.blocks * BLOCK_BEATS;
+    wait (u_source.first_accept >= 0);
+    clip_frame(run, u_source.first_accept, run.blocks, 1);
+    fork
+      clip_follow(run, 0, publication(u_source.first_accept, run.blocks - 1, 1) + 600);
+      wait_beats(count);
+    join
+    check_on_time(0, count - 1, "compare boundary");
+  endtask
+
   // RUN
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "";
@@ -1307,7 +1705,10 @@
       "peak":         test_case("peak", 2 * BLOCK_BEATS + 128);
       "stalls":       test_stalls();
       "gaps":         test_gaps();
-      "skew":         test_skew();
+      "skew": begin
+        test_skew();
+        test_boundary_after_reset();
+      end
       "reset_core":   test_reset_core();
       "reset_both":   test_reset_both();
       "registers":    test_registers();
diff -ruN a/tb/cfr_tb_pkg.sv b/tb/cfr_tb_pkg.sv
--- a/tb/cfr_tb_pkg.sv	2026-12-24 17:20:38.300673493 +0000
+++ b/tb/cfr_tb_pkg.sv	2026-12-24 19:16:04.975048182 +0000
@@ -5,6 +5,7 @@
   localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
   localparam logic [11:0] STATUS_ADDRESS  = 12'h008;
   localparam logic [11:0] WINDOW_ADDRESS  = 12'h00C;
+  localparam logic [11:0] CLIP_ADDRESS    = 12'h050;
 
   localparam logic [31:0] ID_VALUE        = 32'h4346_5201;
   localparam logic [31:0] THRESHOLD_RESET = 32'h0003_FFFF;
@@ -32,6 +33,12 @@
   // Output beat b leaves at t0 + DUE_OFFSET + 6b when nothing holds it back
   localparam int DUE_OFFSET     = LATENCY - BEAT_CYCLES * DELAY_BEATS;
 
+  // CLIP STATISTICS
+  localparam int CLIP_PUBLISH_DEPTH = cfr_pkg::CLIP_PUBLISH_DEPTH;
+  localparam int CLIP_WORDS     = 4;            // CLIP_REPORT, then CLIP_COUNT of passes 1 to 3
+  localparam int NUMBER_LAST    = 65535;
+  localparam int CORE_RESET_ACTS = 6;           // clk cycles from rst_n falling to the cleared sets
+
   // RESET TIMING
   localparam int CORE_RESET_CYCLES = 8;         // clk cycles for the core to enter or leave reset
   localparam int READY_CYCLES      = 9;         // clk cycles from rst_n rising to s_axis_tready
@@ -54,6 +61,12 @@
 
   typedef register_t register_queue_t[$];
 
+  typedef struct {
+    int window;
+    int path;
+    int count [3];                              // passes 1 to 3
+  } clip_line_t;
+
   function automatic logic [11:0] threshold_address(int path, int pass);
     return 12'h010 + 12'(4 * (3 * path + pass - 1));
   endfunction
@@ -66,6 +79,11 @@
     return 12'h080 + 12'(64 * band + 4 * tap);
   endfunction
 
+  // Word 0 is CLIP_REPORT, words 1 to 3 are CLIP_COUNT of passes 1 to 3
+  function automatic logic [11:0] clip_address(int path, int word);
+    return CLIP_ADDRESS + 12'(16 * path + 4 * word);
+  endfunction
+
   function automatic register_queue_t shadow_registers();
     register_queue_t list;
     for (int path = 0; path < 2; path++) begin
@@ -88,11 +106,11 @@
 
   // Addresses outside the register map
   function automatic logic [11:0] unmapped_address(int index);
-    logic [11:0] list [8] = '{12'h028, 12'h03C, 12'h050, 12'h07C, 12'h100, 12'h1F0, 12'h800, 12'hFFC};
+    logic [11:0] list [10] = '{12'h028, 12'h03C, 12'h070, 12'h074, 12'h078, 12'h07C, 12'h100, 12'h1F0, 12'h800, 12'hFFC};
     return list[index];
   endfunction
 
-  localparam int UNMAPPED_COUNT = 8;
+  localparam int UNMAPPED_COUNT = 10;
 
   // TEST CASE
   // One case of tests/cases as the reference model wrote it
@@ -107,6 +125,8 @@
     logic [11:0] config_address[$];
     logic [31:0] config_data[$];
     int          groups[$];                     // block indices that have writes, in order
+    clip_line_t  clip_lines[$];                 // the model's clip counts of each window and path
+    int          clip_windows = 0;
 
     function new(string name);
       string folder;
@@ -160,6 +180,45 @@
       return beats;
     endfunction
 
+    // Counts of the case's stream, or of the same stream under another configuration
+    function void read_clip_statistics(string statistics);
+      string      file = {"tests/cases/clip_statistics/", statistics, ".txt"};
+      int         handle;
+      string      line;
+      clip_line_t entry;
+      clip_lines.delete();
+      clip_windows = 0;
+      handle = $fopen(file, "r");
+      if (handle == 0) begin
+        problem = {"cannot read ", file};
+        return;
+      end
+      while ($fgets(line, handle) > 0) begin
+        if ($sscanf(line, "%d %d %d %d %d", entry.window, entry.path, entry.count[0], entry.count[1], entry.count[2]) == 5) begin
+          clip_lines.push_back(entry);
+          if (entry.window >= clip_windows) clip_windows = entry.window + 1;
+        end
+      end
+      $fclose(handle);
+      if (clip_windows != blocks) problem = $sformatf("%s holds %0d windows for %0d blocks", file, clip_windows, blocks);
+      for (int window = 0; window < clip_windows; window++) begin
+        for (int path = 0; path < 2; path++) begin
+          for (int pass = 1; pass <= 3; pass++) begin
+            if (clip_count(window, path, pass) < 0 || clip_count(window, path, pass) > 1024) begin
+              problem = $sformatf("%s has no count from 0 to 1024 for window %0d, path %0d, pass %0d", file, window, path, pass);
+            end
+          end
+        end
+      end
+    endfunction
+
+    function int clip_count(int window, int path, int pass);
+      foreach (clip_lines[i]) begin
+        if (clip_lines[i].window == window && clip_lines[i].path == path) return clip_lines[i].count[pass - 1];
+      end
+      return -1;
+    endfunction
+
     function void read_config(string file);
       int          handle;
       string       line;
