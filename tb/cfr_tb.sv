module cfr_tb;

  import cfr_tb_pkg::*;

  // CLOCKS
  localparam realtime PCLK_HALF = 5.0;
  localparam realtime PCLK_PERIOD = 2.0 * PCLK_HALF;
  localparam realtime PCLK_START = 2.3;         // no fixed phase to clk
  localparam realtime CLK_SETTLE = 0.05;        // test steps run this long after a clk edge
  localparam realtime PIN_DELAY = 0.25;         // reset pins change this long after a clk edge

  real    clk_period_ns = 0.678168;
  logic   clk = 0;
  logic   pclk = 0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.678168;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_START);
    forever begin
      pclk = ~pclk;
      #(PCLK_HALF);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DESIGN
  logic        rst_n = 0;
  logic        presetn = 0;
  logic        checking = 0;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tuser;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [15:0] scan_out;

  cfr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  cfr_tb_apb_master u_apb (
    .pclk     (pclk),
    .presetn  (presetn),
    .checking (checking),
    .paddr    (paddr),
    .psel     (psel),
    .penable  (penable),
    .pwrite   (pwrite),
    .pwdata   (pwdata),
    .prdata   (prdata),
    .pready   (pready),
    .pslverr  (pslverr)
  );

  cfr_tb_stream_source u_source (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .checking      (checking),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready)
  );

  cfr_tb_stream_sink u_sink (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .checking      (checking),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // RESULT
  string  test_name = "";
  int     errors = 0;
  longint watchdog_cycles = 60000;
  int     clip_reads = 0;
  int     clip_met = 0;                         // clip statistics reads that could return either of two sets
  int     clip_repeats = 0;                     // report reads that differed in the read procedure

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %s: %s at cycle %0d", test_name, message, cycle);
  endfunction

  function automatic int error_count();
    return errors + u_apb.errors + u_source.errors + u_sink.errors;
  endfunction

  task automatic finish_run();
    if (clip_reads > 0) $display("clip statistics: %0d reads judged, %0d could meet a publication, %0d report reads repeated",
                                 clip_reads, clip_met, clip_repeats);
    if (error_count() > 0) $display("BENCH FAIL: %s with %0d errors", test_name, error_count());
    else $display("BENCH PASS");
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR %s: watchdog, the run is still going after %0d cycles", test_name, watchdog_cycles);
      $display("BENCH FAIL: %s timed out", test_name);
      $finish;
    end
    if (error_count() > 40) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, error_count());
      $finish;
    end
  end

  // INPUT READY
  // s_axis_tready as the source saw it in each cycle
  bit ready_trace[$];

  always @(posedge clk) ready_trace.push_back(s_axis_tready === 1'b1);

  // WAITS
  task automatic wait_cycle(longint target);
    while (cycle < target) begin
      @(posedge clk);
      #(CLK_SETTLE);
    end
  endtask

  task automatic wait_beats(int count);
    wait (u_sink.next >= count);
    #(CLK_SETTLE);
  endtask

  // Cycle in which window k starts, S_k = t0 + 3072 (k + 1)
  function automatic longint window_start(int window);
    return u_source.first_accept + BLOCK_CYCLES * (window + 1);
  endfunction

  // Output beat b of the frame that began at t0 (by default the source's)
  function automatic longint due(int beat, longint start = -1);
    return (start < 0 ? u_source.first_accept : start) + DUE_OFFSET + BEAT_CYCLES * beat;
  endfunction

  // APB
  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    bit          done;
    u_apb.access(1, address, data, 0, ignored, error, done);
    if (done && error) fail($sformatf("write of 0x%08h to 0x%03h ended with pslverr", data, address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit done;
    u_apb.access(0, address, 32'h0, 0, data, error, done);
    if (done && error) fail($sformatf("read of 0x%03h ended with pslverr", address));
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic check_status(logic [31:0] expected, string what);
    check_register(STATUS_ADDRESS, expected, what);
  endtask

  // Every register at its reset value, read back to back
  task automatic check_reset_values(string what);
    register_queue_t shadows;
    logic [11:0]     addresses [$];
    logic [31:0]     expected [$];
    logic [31:0]     answers [$];
    bit              refused [$];
    shadows = shadow_registers();
    addresses = '{ID_ADDRESS, CONTROL_ADDRESS, STATUS_ADDRESS, WINDOW_ADDRESS};
    expected = '{ID_VALUE, 32'h0, 32'h0, 32'h0};
    foreach (shadows[i]) begin
      addresses.push_back(shadows[i].address);
      expected.push_back(shadows[i].reset_value);
    end
    for (int path = 0; path < 2; path++) begin
      for (int word = 0; word < CLIP_WORDS; word++) begin
        addresses.push_back(clip_address(path, word));
        expected.push_back(32'h0);
      end
    end
    u_apb.burst(0, addresses, expected, answers, refused);
    if (answers.size() != addresses.size()) fail($sformatf("%s: %0d of %0d reads ended", what, answers.size(), addresses.size()));
    foreach (answers[i]) begin
      if (refused[i]) fail($sformatf("%s: read of 0x%03h ended with pslverr", what, addresses[i]));
      else if (answers[i] !== expected[i]) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addresses[i], answers[i], expected[i]));
    end
  endtask

  // RESETS
  // Every run holds both resets low from time zero and judges no port before they
  // have acted, so none assumes a start state. Runs other than reset_both start
  // from resets longer than the minimum.
  task automatic power_on_reset();
    rst_n = 0;
    presetn = 0;
    #50.0;
    checking = 1;
    #50.0;
    presetn = 1;
    #100.0;
    rst_n = 1;
    wait_cycle(cycle + 2 * CORE_RESET_CYCLES);
  endtask

  // CASES
  function automatic cfr_case load(string name);
    cfr_case loaded = new(name);
    if (loaded.problem != "") fail({"case ", loaded.problem});
    else load_statistics(loaded, name);
    return loaded;
  endfunction

  function automatic beat_queue_t first_beats(beat_queue_t stream, int count);
    beat_queue_t part;
    for (int b = 0; b < count && b < stream.size(); b++) part.push_back(stream[b]);
    return part;
  endfunction

  // With the reset configuration the block only delays each path by 21 samples
  function automatic beat_queue_t passthrough(beat_queue_t stream, int count);
    beat_queue_t result;
    for (int b = 0; b < count; b++) begin
      result.push_back(b < DELAY_BEATS ? {stream[0][64] ^ 1'(b), 64'h0} : stream[b - DELAY_BEATS]);
    end
    return result;
  endfunction

  // Block 0's writes and their commit must land before window 0. With early set the
  // stream starts once the writes left fit ahead of it, to save simulated time.
  task automatic start_case(cfr_case run, int count, bit back_to_back, bit on_cadence, bit early = 1);
    int          writes[$];
    longint      began;
    longint      slowest = 0;
    bit          started = 0;
    logic [31:0] status;
    foreach (run.config_block[i]) begin
      if (run.config_block[i] == 0) writes.push_back(i);
    end
    u_sink.restart(first_beats(run.expect_beats, count));
    foreach (writes[n]) begin
      if (early && !started && n >= 4 && (writes.size() - n + 3) * slowest + 600 < BLOCK_CYCLES) begin
        u_source.start(run.input_beats, back_to_back, on_cadence, cycle + 1);
        started = 1;
      end
      began = cycle;
      apb_write(run.config_address[writes[n]], run.config_data[writes[n]]);
      if (cycle - began > slowest) slowest = cycle - began;
    end
    if (writes.size() > 0) begin
      apb_write(CONTROL_ADDRESS, 32'h1);
      apb_read(STATUS_ADDRESS, status);
      if (status[0] || status[31:16] != 16'h0) begin
        fail($sformatf("case %s: block 0's commit did not apply before window 0, STATUS 0x%08h", run.name, status));
      end
    end
    if (!started) u_source.start(run.input_beats, back_to_back, on_cadence, cycle + 1);
  endtask

  // Shadow writes of one group, back to back, without its commit
  task automatic write_group(cfr_case run, int block);
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    logic [31:0] answers [$];
    bit          refused [$];
    foreach (run.config_block[i]) begin
      if (run.config_block[i] == block) begin
        addresses.push_back(run.config_address[i]);
        values.push_back(run.config_data[i]);
      end
    end
    u_apb.burst(1, addresses, values, answers, refused);
    if (answers.size() != addresses.size() || refused.or() != 0) fail($sformatf("case %s: the writes of block %0d failed", run.name, block));
  endtask

  // COMMIT right after a window start
  // The APB side decides an access at the end of the first cycle of its access phase.
  // The COMMIT is decided at the last pclk edge before S, so that the handshake brings
  // it into the core in the first cycles of the window, while the previous window's
  // last words are still in the engine.
  task automatic commit_after(longint start);
    logic [31:0] ignored;
    bit          error;
    bit          done;
    realtime     at;
    realtime     edge_time;
    wait_cycle(start - 64);
    at = $realtime - CLK_SETTLE + real'(start - cycle) * clk_period_ns;
    do begin
      @(posedge pclk);
      edge_time = $realtime;
    end while (edge_time + 3.0 * PCLK_PERIOD <= at);
    u_apb.access(1, CONTROL_ADDRESS, 32'h1, 1, ignored, error, done);
    if (!done || error) fail($sformatf("the COMMIT after cycle %0d failed", start));
  endtask

  // Each later group is written after the previous commit applied, and its COMMIT
  // reaches the core in the first cycles of window K - 1, just after that window
  // took its bank. Window K - 1 must run on the old bank throughout.
  task automatic apply_later_groups(cfr_case run);
    int previous = 0;
    wait (u_source.first_accept >= 0);
    foreach (run.groups[g]) begin
      int block = run.groups[g];
      if (block == 0) continue;
      if (previous > 0) wait_cycle(window_start(previous - 1) + COPY_POINT);
      write_group(run, block);
      check_status(32'(previous) << 16, $sformatf("before the commit of block %0d", block));
      if (cycle > window_start(block - 1) - 64) begin
        fail($sformatf("case %s: block %0d's writes end too late for its commit", run.name, block));
      end
      commit_after(window_start(block - 1));
      check_status(COMMIT_PENDING | (32'(previous) << 16), $sformatf("a COMMIT after the start of window %0d waits for its copy point", block - 1));
      previous = block;
    end
    if (previous > 0) begin
      wait_cycle(window_start(previous - 1) + COPY_POINT + 64);
      check_status(32'(previous) << 16, $sformatf("after the copy point of window %0d", previous - 1));
    end
  endtask

  // GRACEFUL STOP
  // WINDOW keeps RUNNING and the index of the window in progress while a frame stops
  task automatic check_window_running(string what);
    logic [31:0] data;
    longint      asked = cycle;
    int          window = int'((asked - window_start(0)) / BLOCK_CYCLES);
    apb_read(WINDOW_ADDRESS, data);
    if (data !== (RUNNING | 32'(window)) && data !== (RUNNING | 32'(window + 1))) begin
      fail($sformatf("%s: WINDOW reads 0x%08h in window %0d", what, data, window));
    end
  endtask

  // The input stays closed from the late check until the output has delivered the
  // frame's last beat, and the restart then opens it
  task automatic check_ready_across_stop(longint late, longint delivered, string what);
    longint opened = -1;
    wait_cycle(delivered + RESTART_READY_CYCLES + 2);
    for (longint c = late + STOP_READY_CYCLES; c <= delivered; c++) begin
      if (ready_trace[c]) begin
        fail($sformatf("%s: s_axis_tready high in cycle %0d, between the late check in %0d and the last beat in %0d",
                       what, c, late, delivered));
        return;
      end
    end
    for (longint c = delivered + 1; c <= delivered + RESTART_READY_CYCLES; c++) begin
      if (ready_trace[c]) begin
        opened = c;
        break;
      end
    end
    if (opened < 0) begin
      fail($sformatf("%s: s_axis_tready still low %0d cycles after the last beat left in cycle %0d", what, RESTART_READY_CYCLES, delivered));
    end
  endtask

  // SYMMETRIC BANDS
  // The basic case with band B carrying band A's samples, offsets and coefficients, so
  // the two halves of every output beat must match. The coefficients take the Booth
  // digits +2 and -2 in their low positions, which the model's cases leave out for
  // some taps.
  function automatic cfr_case symmetric_case();
    cfr_case run = load("basic");
    run.expect_beats.delete();
    foreach (run.input_beats[b]) run.input_beats[b][63:32] = run.input_beats[b][31:0];
    foreach (run.config_address[i]) begin
      logic [11:0] address = run.config_address[i];
      if (address >= frequency_address(0, 0) && address <= frequency_address(1, 1)) begin
        foreach (run.config_address[j]) begin
          if (run.config_address[j] == (address & ~12'h004)) run.config_data[i] = run.config_data[j];
        end
      end
      if (address >= coefficient_address(1, 0) && address <= coefficient_address(1, 15)) begin
        foreach (run.config_address[j]) begin
          if (run.config_address[j] == address - 12'h040) run.config_data[i] = run.config_data[j];
        end
      end
    end
    foreach (run.config_address[i]) begin
      if (run.config_address[i] >= coefficient_address(0, 0)) run.config_data[i] = (run.config_data[i] & ~32'h3E) | 32'h18;
    end
    load_statistics(run, "symmetric");
    return run;
  endfunction

  // Output beats of a symmetric run, which the sink holds as extra beats. Noise must
  // have changed a quarter of each block, so that the comparison is worth something.
  function automatic void check_bands(cfr_case run, int count, string what);
    int changed [$];
    for (int block = 0; block < count / BLOCK_BEATS; block++) changed.push_back(0);
    for (int b = 0; b < count; b++) begin
      beat_t beat;
      if (b >= u_sink.extra_beat.size()) begin
        fail($sformatf("%s: output beat %0d never came", what, b));
        return;
      end
      beat = u_sink.extra_beat[b];
      if (beat[64] !== (1'(run.lead) ^ 1'(b))) begin
        fail($sformatf("%s: output beat %0d is of path %0d", what, b, beat[64]));
        return;
      end
      if (beat[31:0] !== beat[63:32]) begin
        fail($sformatf("%s: output beat %0d (block %0d, path %0d, word %0d) has band A %h and band B %h", what,
                       b, b / BLOCK_BEATS, beat[64], (b % BLOCK_BEATS) / 2, beat[31:0], beat[63:32]));
        return;
      end
      if (b >= DELAY_BEATS && beat !== run.input_beats[b - DELAY_BEATS]) changed[b / BLOCK_BEATS]++;
    end
    foreach (changed[block]) begin
      if (changed[block] < BLOCK_BEATS / 4) fail($sformatf("%s: only %0d beats of block %0d differ from the input", what, changed[block], block));
    end
  endfunction

  // CLIP STATISTICS
  // The sets that each path is expected to show, as changes in cycle order. A change is
  // a publication, the clear of a core reset, or the first publication past the windows
  // that a case gives, which no read may meet.
  typedef struct {
    longint      cycle;
    bit          known;
    logic [31:0] words [CLIP_WORDS];
  } clip_change_t;

  clip_change_t clip_changes [2][$];
  int           clip_number [2] = '{0, 0};

  // ACCESS CYCLES
  // The core samples a read after the pclk edge at which the APB side decides the access,
  // and its acknowledge then passes two synchronizer stages before pready is seen. So the
  // read was sampled from the cycle of the decision edge to that of the pclk edge two
  // before the one at which pready is seen.
  longint pclk_cycles [$];                      // cycles of the latest pclk edges, newest first
  longint decided_cycle = 0;
  longint answered_cycle = 0;
  bit     deciding = 1;

  always @(posedge pclk) begin
    pclk_cycles.push_front(cycle);
    if (pclk_cycles.size() > 3) void'(pclk_cycles.pop_back());
    if (psel && penable && deciding) decided_cycle = cycle;
    if (psel && penable && pready && pclk_cycles.size() == 3) answered_cycle = pclk_cycles[2];
    deciding = !(psel && penable) || pready;
  end

  // Path p's set for window k, in the last cycle of its pass-3 context plus the depth
  function automatic longint publication(longint start, int window, bit second);
    return start + BLOCK_CYCLES * (window + 1) + CONTEXT_CYCLES * (second ? 6 : 5) - 1 + CLIP_PUBLISH_DEPTH;
  endfunction

  function automatic void load_statistics(cfr_case run, string statistics);
    run.read_clip_statistics(statistics);
    if (run.problem != "") fail({"case ", run.problem});
  endfunction

  // Windows 0 to windows - 1 of a frame that began at start. A frame that stops at a
  // late block publishes exactly those, one that goes on publishes more.
  function automatic void clip_frame(cfr_case run, longint start, int windows, bit stops);
    clip_change_t change;
    if (windows > run.clip_windows) begin
      fail($sformatf("case %s gives clip counts of %0d windows, not %0d", run.name, run.clip_windows, windows));
      windows = run.clip_windows;
    end
    for (int window = 0; window < windows; window++) begin
      for (int second = 0; second < 2; second++) begin
        int path = run.lead ^ second;
        clip_number[path] = clip_number[path] % NUMBER_LAST + 1;
        change.cycle = publication(start, window, 1'(second));
        change.known = 1;
        change.words[0] = {16'(clip_number[path]), 16'(window)};
        for (int pass = 1; pass <= 3; pass++) change.words[pass] = 32'(run.clip_count(window, path, pass));
        clip_changes[path].push_back(change);
      end
    end
    if (!stops) begin
      for (int second = 0; second < 2; second++) begin
        change.cycle = publication(start, windows, 1'(second));
        change.known = 0;
        clip_changes[run.lead ^ second].push_back(change);
      end
    end
  endfunction

  // rst_n fell in cycle fell. Nothing is published from then on, and the sets clear.
  function automatic void clip_core_reset(longint fell);
    clip_change_t change;
    change.cycle = fell + CORE_RESET_ACTS;
    change.known = 1;
    change.words = '{default: 32'h0};
    for (int path = 0; path < 2; path++) begin
      while (clip_changes[path].size() > 0 && clip_changes[path][$].cycle >= fell) void'(clip_changes[path].pop_back());
      clip_changes[path].push_back(change);
      clip_number[path] = 0;
    end
  endfunction

  // Every value that a read sampled in some cycle from first to last may return
  function automatic void clip_expected(int path, int word, longint first, longint last, output logic [31:0] values[$], output bit unknown);
    logic [31:0] standing = 32'h0;
    bit          known = 1;
    values.delete();
    foreach (clip_changes[path][i]) begin
      if (clip_changes[path][i].cycle <= first) begin
        standing = clip_changes[path][i].words[word];
        known = clip_changes[path][i].known;
      end
    end
    unknown = !known;
    values.push_back(standing);
    foreach (clip_changes[path][i]) begin
      if (clip_changes[path][i].cycle > first && clip_changes[path][i].cycle <= last) begin
        if (!clip_changes[path][i].known) unknown = 1;
        else if (clip_changes[path][i].words[word] != values[$]) values.push_back(clip_changes[path][i].words[word]);
      end
    end
  endfunction

  function automatic void clip_check(int path, int word, logic [31:0] value, longint first, longint last, string what);
    logic [31:0] values [$];
    bit          unknown;
    bit          found = 0;
    string       listed = "";
    clip_expected(path, word, first, last, values, unknown);
    clip_reads++;
    if (unknown) begin
      fail($sformatf("%s: the read of 0x%03h in cycles %0d to %0d meets a window that the case does not give", what,
                     clip_address(path, word), first, last));
      return;
    end
    foreach (values[i]) begin
      if (value === values[i]) found = 1;
      listed = {listed, i > 0 ? " or " : "", $sformatf("0x%08h", values[i])};
    end
    if (values.size() > 1) clip_met++;
    if (!found) begin
      fail($sformatf("%s: 0x%03h (path %0d, %s) read in cycles %0d to %0d is 0x%08h, expected %s", what, clip_address(path, word),
                     path, word == 0 ? "CLIP_REPORT" : $sformatf("CLIP_COUNT pass %0d", word), first, last, value, listed));
    end
  endfunction

  // One read, judged against the sets standing while it ran
  task automatic clip_read(int path, int word, string what, output logic [31:0] data, output longint first, output longint last);
    bit error;
    bit done;
    u_apb.access(0, clip_address(path, word), 32'h0, 0, data, error, done);
    first = decided_cycle;
    last = answered_cycle;
    if (!done) fail($sformatf("%s: the read of 0x%03h never ended", what, clip_address(path, word)));
    else if (error) fail($sformatf("%s: the read of 0x%03h ended with pslverr", what, clip_address(path, word)));
    else clip_check(path, word, data, first, last, what);
  endtask

  task automatic check_clip_set(int path, string what);
    logic [31:0] data;
    longint      first;
    longint      last;
    for (int word = 0; word < CLIP_WORDS; word++) clip_read(path, word, what, data, first, last);
  endtask

  task automatic check_clip_sets(string what);
    for (int path = 0; path < 2; path++) check_clip_set(path, what);
  endtask

  // Reads of one word back to back from before the publication until after it. The
  // first must end before it and the last start after it, and once a read has returned
  // the new set no later one may return the old.
  task automatic poll_publication(int path, int word, longint published, string what);
    logic [31:0] data;
    logic [31:0] old_words [$];
    bit          unknown;
    bit          error;
    bit          done;
    bit          ended_before = 0;
    bit          began_after = 0;
    bit          seen_new = 0;
    longint      first;
    longint      last;
    clip_expected(path, word, published - 1, published - 1, old_words, unknown);
    wait_cycle(published - 200);
    u_apb.begin_access(0);
    do begin
      u_apb.transfer(0, clip_address(path, word), 32'h0, data, error, done);
      first = decided_cycle;
      last = answered_cycle;
      if (!done || error) begin
        fail($sformatf("%s: a read of 0x%03h around cycle %0d failed", what, clip_address(path, word), published));
        break;
      end
      clip_check(path, word, data, first, last, what);
      if (last < published) ended_before = 1;
      if (first > published) began_after = 1;
      if (data !== old_words[0]) seen_new = 1;
      else if (seen_new) fail($sformatf("%s: 0x%03h returned the old set again in cycles %0d to %0d", what, clip_address(path, word), first, last));
    end while (first <= published + 40);
    u_apb.end_access();
    if (!ended_before || !began_after) fail($sformatf("%s: the reads did not bracket the publication in cycle %0d", what, published));
  endtask

  // Software's procedure: the report, the counts, the report again, and the counts
  // again while the two report reads differ. The counts must be those of the report.
  task automatic consistent_read(int path, longint begin_at, string what);
    logic [31:0] report;
    logic [31:0] again;
    logic [31:0] counts [3];
    bit          matched = 0;
    longint      first;
    longint      last;
    wait_cycle(begin_at);
    clip_read(path, 0, what, report, first, last);
    for (int attempt = 0; attempt < 4; attempt++) begin
      for (int pass = 1; pass <= 3; pass++) clip_read(path, pass, what, counts[pass - 1], first, last);
      clip_read(path, 0, what, again, first, last);
      if (again === report) break;
      clip_repeats++;
      report = again;
    end
    foreach (clip_changes[path][i]) begin
      if (clip_changes[path][i].known && clip_changes[path][i].words[0] === report && clip_changes[path][i].cycle <= last) begin
        matched = 1;
        for (int pass = 1; pass <= 3; pass++) matched &= clip_changes[path][i].words[pass] === counts[pass - 1];
      end
    end
    if (!matched) begin
      fail($sformatf("%s: the read procedure of path %0d gave report 0x%08h with counts %0d, %0d, %0d, not one published set",
                     what, path, report, counts[0], counts[1], counts[2]));
    end
  endtask

  // Each set soon after it is published, from cycle from on, while its reads can end
  // before cycle ends
  task automatic clip_follow(cfr_case run, longint from, longint ends);
    longint start = u_source.first_accept;
    for (int window = 0; window < run.clip_windows; window++) begin
      for (int second = 0; second < 2; second++) begin
        longint published = publication(start, window, 1'(second));
        if (published < from) continue;
        if (published + 600 > ends) return;
        wait_cycle(published + 16);
        check_clip_set(run.lead ^ second, $sformatf("case %s, window %0d", run.name, window));
      end
    end
  endtask

  // TIMING CHECKS
  // Every output beat in the range left the port in its due cycle. Beats count from
  // the frame's first, which the sink holds at index base.
  function automatic void check_on_time(int first, int last, string what, int base = 0, longint start = -1);
    int late = 0;
    for (int b = first; b <= last; b++) begin
      if (base + b >= u_sink.leave_cycle.size()) begin
        fail($sformatf("%s: output beat %0d never came", what, b));
        return;
      end
      if (u_sink.leave_cycle[base + b] >= 0 && u_sink.leave_cycle[base + b] != due(b, start)) begin
        late++;
        if (late <= 5) fail($sformatf("%s: output beat %0d left in cycle %0d, due in %0d", what, b, u_sink.leave_cycle[base + b], due(b, start)));
      end
    end
  endfunction

  // Every sample of the range had one latency, the specification's
  function automatic void check_latency(int first, int last, string what, bit figure, int base = 0);
    longint latency = -1;
    int     differing = 0;
    for (int b = first < DELAY_BEATS ? DELAY_BEATS : first; b <= last; b++) begin
      longint sample;
      if (base + b >= u_sink.leave_cycle.size() || b - DELAY_BEATS >= u_source.accept_cycle.size()) break;
      if (u_sink.leave_cycle[base + b] < 0) continue;
      sample = u_sink.leave_cycle[base + b] - u_source.accept_cycle[b - DELAY_BEATS];
      if (latency < 0) latency = sample;
      if (sample != latency) begin
        differing++;
        if (differing <= 5) fail($sformatf("%s: the sample of output beat %0d had latency %0d, others %0d", what, b, sample, latency));
      end
    end
    if (latency < 0) begin
      fail($sformatf("%s: no sample to measure", what));
    end
    else if (differing == 0 && latency != LATENCY) begin
      fail($sformatf("%s: latency %0d cycles, the specification gives 5887 + L + D = %0d", what, latency, LATENCY));
    end
    else if (differing == 0 && figure) begin
      $display("FIGURE latency_cycles %0d", latency);
    end
  endfunction

  // TESTS
  // Clip statistics under the sustained workload. Reads of single words run back to back
  // across publications of both paths, and the read procedure meets one of each path.
  task automatic clip_workload(cfr_case run);
    longint start;
    wait (u_source.first_accept >= 0);
    start = u_source.first_accept;
    clip_frame(run, start, run.clip_windows, 0);
    check_clip_sets("workload before window 0");
    poll_publication(run.lead, 0, publication(start, 0, 0), "lead path's report of window 0");
    poll_publication(run.lead ^ 1, 1, publication(start, 0, 1), "second path's pass-1 count of window 0");
    consistent_read(run.lead, publication(start, 1, 0) - 150, "lead path's procedure in window 1");
    poll_publication(run.lead, 2, publication(start, 2, 0), "lead path's pass-2 count of window 2");
    consistent_read(run.lead ^ 1, publication(start, 2, 1) - 150, "second path's procedure in window 2");
    check_clip_sets("workload after window 2");
    if (clip_repeats < 2) fail($sformatf("the read procedure repeated %0d times, so not every path's met a publication", clip_repeats));
  endtask

  // Sustained workload: input always offered, output always ready
  task automatic test_workload();
    cfr_case run;
    longint  interval;
    longint  longest = 0;
    int      blocks = 3;
    run = load("basic");
    watchdog_cycles = 30000;
    power_on_reset();
    start_case(run, blocks * BLOCK_BEATS, 1, 0);
    fork
      clip_workload(run);
      wait_beats(blocks * BLOCK_BEATS);
    join
    check_on_time(0, blocks * BLOCK_BEATS - 1, "workload");
    for (int block = 1; block < blocks; block++) begin
      interval = u_sink.leave_cycle[block * BLOCK_BEATS + BLOCK_BEATS - 1] - u_sink.leave_cycle[block * BLOCK_BEATS - 1];
      if (interval > longest) longest = interval;
    end
    if (error_count() == 0) $display("FIGURE block_cycles %0d", longest);
  endtask

  // A case at the regular cadence, with its later commits. Each clip statistics set is
  // read once published, from the window of the last commit on, so that no read holds
  // up a timed commit.
  task automatic test_case(string name, int count, bit early = 1);
    cfr_case run;
    longint  from;
    run = load(name);
    watchdog_cycles = 12000 + BLOCK_CYCLES * (count / BLOCK_BEATS + 2);
    power_on_reset();
    start_case(run, count, 0, 1, early);
    fork
      apply_later_groups(run);
      wait_beats(count);
      begin
        wait (u_source.first_accept >= 0);
        clip_frame(run, u_source.first_accept, run.clip_windows, 0);
        from = run.groups[$] > 0 ? window_start(run.groups[$] - 1) + COPY_POINT + 100 : 0;
        clip_follow(run, from, due(count - 1));
      end
    join
    check_on_time(0, count - 1, name);
    check_latency(0, count - 1, name, 1);
  endtask

  // Output stalls of several lengths, one past the slack, then one near it
  // The victim block uses buffer set 0, so the drop moves the drain to set 1
  task automatic test_stalls();
    cfr_case run;
    int      count = 5 * BLOCK_BEATS;
    int      victim = 0;
    int      overrun_stall = 2;
    longint  start;
    longint  first[$];
    longint  last[$];
    run = load("basic");
    watchdog_cycles = 32000;
    power_on_reset();
    start_case(run, count, 0, 1);
    u_sink.drop_block = victim;
    wait (u_source.first_accept >= 0);
    clip_frame(run, u_source.first_accept, run.clip_windows, 0);
    start = due(0);

    first = '{start + 60, start + 200, start + 400, due(victim * BLOCK_BEATS) + 1536, start + 9000};
    last = '{start + 64, start + 259, start + 899, window_start(victim + 3) + 200, start + 9000 + DRAIN_SLACK - 301};
    u_sink.sparse_first = first[2];
    u_sink.sparse_last = last[2];
    u_sink.sparse_period = 4;
    foreach (first[i]) begin
      if (i != 2) u_sink.stall(first[i], last[i]);
    end

    wait_cycle(first[3] - 200);
    check_status(32'h0, "no overrun after stalls within the drain slack");
    wait_cycle(last[3] + 200);
    check_status(OVERRUN, "overrun after the stall past the slack");
    apb_write(STATUS_ADDRESS, OVERRUN);
    check_status(32'h0, "OVERRUN cleared by writing 1");
    wait_cycle(last[4] + 200);
    check_status(32'h0, "no overrun after a stall just within the drain slack");
    wait_beats(count);

    // NEVER EARLY
    for (int b = 0; b < count; b++) begin
      if (u_sink.leave_cycle[b] >= 0 && u_sink.leave_cycle[b] < due(b)) begin
        fail($sformatf("output beat %0d left in cycle %0d, before its due cycle %0d", b, u_sink.leave_cycle[b], due(b)));
        break;
      end
    end

    // BACK ON TIME
    // The drain catches up at one beat every two cycles, so a lag of n cycles is gone
    // after n / 2. The lag counts from the first beat read after the stall.
    check_on_time(0, (first[0] - due(0)) / BEAT_CYCLES - 1, "before the first stall");
    foreach (first[i]) begin
      int     resumed = -1;
      int     checked = 0;
      longint settled;
      longint next_first;
      for (int b = 0; b < count; b++) begin
        if (u_sink.leave_cycle[b] > last[i] + DRAIN_PIPELINE) begin
          resumed = b;
          break;
        end
      end
      if (resumed < 0) resumed = count;
      settled = last[i] + (last[i] > due(resumed) ? (last[i] - due(resumed)) / 2 : 0) + 64;
      next_first = i + 1 < first.size() ? first[i + 1] : due(count);
      for (int b = resumed; b < count; b++) begin
        if (due(b) >= settled && due(b) < next_first && u_sink.leave_cycle[b] >= 0) begin
          checked++;
          if (u_sink.leave_cycle[b] != due(b)) begin
            fail($sformatf("output beat %0d left in cycle %0d, due in %0d, after the stall that ended in cycle %0d", b, u_sink.leave_cycle[b], due(b), last[i]));
            break;
          end
        end
      end
      if (checked == 0) fail($sformatf("no output beat was back on time after the stall that ended in cycle %0d", last[i]));
    end

    // DROPPED BEATS
    // Only the rest of the victim block goes, beats already read or presented stay
    if (u_sink.dropped_from < 0) begin
      fail($sformatf("the stall past the slack dropped nothing of block %0d", victim));
    end
    else if (u_sink.dropped_from < u_sink.stall_next[overrun_stall] + u_sink.stall_presented[overrun_stall]
             || u_sink.dropped_from > u_sink.stall_next[overrun_stall] + DRAIN_PIPELINE) begin
      fail($sformatf("the overrun dropped block %0d from beat %0d, but beat %0d was next when the stall began", victim,
                     u_sink.dropped_from, u_sink.stall_next[overrun_stall]));
    end

    // The overrun drops output beats only, so counting and publication go on
    check_clip_sets("after the stalls and the overrun");
  endtask

  // OVERRUN AT THE WINDOW START
  // After a core reset, on the reset configuration, block v is held at the port from
  // its beat 3 until shortly before window v + 3 starts, for v = 0 to 5. The drain then
  // catches up on the block while that window starts, and the blocks are released at
  // neighbouring cycles, so the read of the last beats crosses the start. OVERRUN must
  // be set exactly when part of the block was dropped, and the beats delivered must be
  // a prefix of the block and then the next block from its word 0. Block v + 1 is due
  // in full by then, so its stall from beat 3 meets the same queue and the same unread
  // beats as block v, one window later.
  task automatic test_overrun_boundary();
    cfr_case     run;
    int          ready_from[$] = '{-1012, -1014, -1013, -1011, -1010, -1009};
    int          blocks = ready_from.size();
    int          delivered[$];
    int          whole = 0;
    logic [31:0] expected;
    run = load("basic");
    watchdog_cycles = cycle + BLOCK_CYCLES * (blocks + 4);

    @(posedge clk);
    #(PIN_DELAY);
    rst_n = 0;
    clip_core_reset(cycle);
    u_source.stop();
    #(CORE_RESET_NS);
    @(posedge clk);
    #(PIN_DELAY);
    rst_n = 1;
    wait_cycle(cycle + 2 * CORE_RESET_CYCLES);

    u_sink.restart(passthrough(run.input_beats, (blocks + 1) * BLOCK_BEATS));
    u_source.start(run.input_beats, 0, 1, cycle + 1);
    wait (u_source.first_accept >= 0);
    u_sink.stall(due(3) - 1, window_start(3) + ready_from[0] - 1);
    for (int block = 1; block < blocks; block++) begin
      u_sink.stall_after(block * BLOCK_BEATS + 2, window_start(block + 3) + ready_from[block] - 1);
    end

    foreach (ready_from[block]) begin
      string what = $sformatf("block %0d ready from S_%0d %0d", block, block + 3, ready_from[block]);
      u_sink.drop_block = block;
      u_sink.dropped_from = -1;
      wait_cycle(window_start(block + 3) - 400);
      check_status(32'h0, {what, ", before the window starts"});
      wait_beats((block + 1) * BLOCK_BEATS + 1);
      delivered.push_back(u_sink.dropped_from < 0 ? BLOCK_BEATS : u_sink.dropped_from - block * BLOCK_BEATS);
      expected = delivered[block] < BLOCK_BEATS ? OVERRUN : 32'h0;
      check_status(expected, $sformatf("%s, %0d beats of it delivered", what, delivered[block]));
      $display("overrun at the window start: %s, %0d beats delivered, OVERRUN expected %0d", what, delivered[block], expected[2]);
      apb_write(STATUS_ADDRESS, OVERRUN);
      if (delivered[block] == BLOCK_BEATS) whole++;
    end

    // A later release never delivers more
    foreach (ready_from[early]) begin
      foreach (ready_from[late]) begin
        if (ready_from[late] > ready_from[early] && delivered[late] > delivered[early]) begin
          fail($sformatf("block %0d ready from S_%0d %0d delivered %0d beats, more than %0d of block %0d ready from S_%0d %0d",
                         late, late + 3, ready_from[late], delivered[late], delivered[early], early, early + 3, ready_from[early]));
        end
      end
    end
    if (whole == 0 || whole == blocks) begin
      fail($sformatf("%0d of %0d blocks were delivered whole, so the releases missed the start of the drop", whole, blocks));
    end
  endtask

  // Input gaps and bursts within the allowance with path 1 leading, then a late block
  // past it. The frame stops after draining the blocks before it, and a fresh frame
  // with path 0 leading follows, whose stream simply ends part way into a block.
  // A commit applies in each frame before its stop, so that the restart that ends the
  // stop has APPLIED to clear, once with a commit pending and once without.
  task automatic test_gaps();
    cfr_case     run;
    cfr_case     fresh;
    int          old_beats = 2 * BLOCK_BEATS;
    int          fresh_beats = BLOCK_BEATS;
    int          stalled = fresh_beats - 24;
    longint      old_start;
    longint      late;
    longint      delivered;
    run = load("lead1");
    fresh = load("basic");
    watchdog_cycles = 32000;
    power_on_reset();
    start_case(run, old_beats, 0, 0);
    u_sink.append(first_beats(fresh.expect_beats, fresh_beats));

    // WITHIN THE ALLOWANCE
    for (int n = 100; n < 300; n++) u_source.shift[n] = -300;
    u_source.shift[BLOCK_BEATS - 2] = 3;
    u_source.shift[BLOCK_BEATS + 100] = 300;
    u_source.shift[2 * BLOCK_BEATS - 1] = 400;
    u_source.withhold_from = old_beats + BLOCK_BEATS - 2;
    wait (u_source.first_accept >= 0);
    old_start = u_source.first_accept;
    clip_frame(run, old_start, old_beats / BLOCK_BEATS, 1);

    // The same configuration again from window 1, then the fresh frame's configuration
    // waits in the shadow registers
    wait_cycle(window_start(0) + 100);
    apb_write(CONTROL_ADDRESS, 32'h1);
    wait_cycle(window_start(0) + COPY_POINT + 64);
    check_status(32'h1 << 16, "the commit applied from window 1");
    write_group(fresh, 0);
    wait_cycle(window_start(1) + 100);
    check_status(32'h1 << 16, "no underrun from input within the allowance");

    // PAST THE ALLOWANCE
    // The lead path's block 2 is late, so blocks 0 and 1 are drained on their cadence
    // and nothing of block 2 leaves. The next stream is offered while the frame stops.
    late = window_start(old_beats / BLOCK_BEATS);
    wait_cycle(late + 16);
    check_status(UNDERRUN | STOPPED | (32'h1 << 16), "underrun after the lead path's late beat");
    check_window_running("while the frame stops");
    apb_write(STATUS_ADDRESS, UNDERRUN);
    check_status(STOPPED | (32'h1 << 16), "UNDERRUN cleared by writing 1 while the frame stops");
    apb_write(CONTROL_ADDRESS, 32'h1);
    check_status(COMMIT_PENDING | STOPPED | (32'h1 << 16), "a commit while the frame stops waits for the restart");
    u_source.start(fresh.input_beats, 0, 1, cycle + 1);
    u_source.withhold_from = fresh_beats + 101;

    // The second path's set of window 1 comes after the late check, and nothing of
    // window 2 ever does
    wait_cycle(late + CLIP_PUBLISH_DEPTH + 16);
    check_clip_sets("after the lead path's late block 2");
    wait_beats(old_beats);
    delivered = u_sink.leave_cycle[old_beats - 1];
    check_on_time(0, old_beats - 1, "gaps and bursts", 0, old_start);
    check_ready_across_stop(late, delivered, "late block");
    wait (u_source.first_accept >= 0);
    #(CLK_SETTLE);
    check_register(WINDOW_ADDRESS, 32'h0, "WINDOW after the restart");
    check_status(32'h0, "the restart with a commit pending");
    clip_frame(fresh, u_source.first_accept, fresh_beats / BLOCK_BEATS, 1);
    check_clip_sets("the sets of the stopped frame after the restart");

    // FRESH FRAME
    // Zero history, path 0 leading and the committed configuration, committed once
    // more for window 1. The stream ends in block 1, and a stall holds the last
    // beats of block 0 into the next window, so the restart waits until they have
    // been accepted.
    wait_cycle(window_start(0) + 100);
    apb_write(CONTROL_ADDRESS, 32'h1);
    late = window_start(fresh_beats / BLOCK_BEATS);
    u_sink.stall(due(stalled), late + BLOCK_CYCLES + 300);
    wait_cycle(late + 16);
    check_status(UNDERRUN | STOPPED | (32'h1 << 16), "underrun after the stream ended");
    check_window_running("while the ended stream drains");
    wait_cycle(late + CLIP_PUBLISH_DEPTH + 16);
    check_clip_sets("window 0 of the fresh frame, INDEX 0 and NUMBER counting on");
    wait_cycle(late + BLOCK_CYCLES + 16);
    check_window_running("while the stall holds the stop");
    check_status(UNDERRUN | STOPPED | (32'h1 << 16), "while the stall holds the stop");
    wait_beats(old_beats + fresh_beats);
    delivered = u_sink.leave_cycle[old_beats + fresh_beats - 1];
    check_on_time(0, stalled - 1, "fresh frame", old_beats);
    check_latency(0, stalled - 1, "fresh frame", 0, old_beats);
    wait_cycle(delivered + 16);
    check_ready_across_stop(late, delivered, "ended stream");
    check_register(WINDOW_ADDRESS, 32'h0, "WINDOW after the ended stream");
    check_status(UNDERRUN, "the restart with no commit pending");
    check_clip_sets("after the restart that ended the fresh frame");
    if (u_sink.extra_cycle.size() != 0) begin
      fail($sformatf("%0d beats left after the last complete block, the first in cycle %0d", u_sink.extra_cycle.size(), u_sink.extra_cycle[0]));
    end
  endtask

  // SKEW BETWEEN THE PATHS
  localparam int SKEW_BOUND = 254;               // samples, Interface, Input

  // The second path runs a number of samples ahead of the lead path. Its first ones
  // follow the lead path's first beat back to back, and from then on each of its beats
  // goes with the lead path's beat that many samples before. Both paths keep the
  // regular cadence otherwise.
  function automatic void skew_stream(cfr_case run, int blocks, int ahead, output beat_queue_t stream, output longint slots[$]);
    beat_queue_t regular = run.input_beats;
    longint      lead_slot;
    longint      second_slot;
    int          lead_next = 0;
    int          second_next = 0;
    int          samples = blocks * BLOCK_BEATS / 2;
    while (lead_next < samples || second_next < samples + ahead) begin
      lead_slot = lead_next < samples ? longint'(2 * BEAT_CYCLES * lead_next) : -1;
      if (second_next < ahead) second_slot = second_next + 1;
      else second_slot = 2 * BEAT_CYCLES * (second_next - ahead) + BEAT_CYCLES;
      if (second_next >= samples + ahead) second_slot = -1;
      if (second_slot < 0 || (lead_slot >= 0 && lead_slot <= second_slot)) begin
        stream.push_back(regular[2 * lead_next]);
        slots.push_back(lead_slot);
        lead_next++;
      end
      else begin
        stream.push_back(regular[2 * second_next + 1]);
        slots.push_back(second_slot);
        second_next++;
      end
    end
  endfunction

  // The source rule lets the second path run up to 254 samples ahead of the lead path.
  // At that bound every output beat must match the model on time, and UNDERRUN must never set.
  // The input holds the second path back at the start of each window until pass 3 has
  // released its set, which delays the lead path too.
  task automatic test_skew();
    cfr_case     run;
    beat_queue_t stream;
    longint      slots [$];
    logic [31:0] status;
    int          ahead = SKEW_BOUND;
    int          checked = 1;
    int          held = 0;
    run = load("basic");
    watchdog_cycles = 24000;
    skew_stream(run, checked + 2, ahead, stream, slots);
    run.input_beats = stream;
    u_source.timetable = slots;
    power_on_reset();
    start_case(run, checked * BLOCK_BEATS, 0, 0);
    wait (u_source.first_accept >= 0);

    // A stop would restart the frame, so each window's late checks are judged first
    for (int window = 0; window <= checked; window++) begin
      wait_cycle(window_start(window) + CONTEXT_CYCLES + 16);
      apb_read(STATUS_ADDRESS, status);
      if (status !== 32'h0) begin
        fail($sformatf("STATUS 0x%08h after the late checks of window %0d with the second path %0d samples ahead", status, window, ahead));
        return;
      end
    end
    wait_beats(checked * BLOCK_BEATS);
    check_on_time(0, checked * BLOCK_BEATS - 1, "second path ahead");
    clip_frame(run, u_source.first_accept, checked + 2, 0);
    check_clip_sets("second path ahead");
    for (longint c = window_start(0); c < window_start(checked) + CONTEXT_CYCLES; c++) begin
      if (!ready_trace[c]) held++;
    end
    if (held == 0) fail("the input never held the second path back, so the skew did not reach the bound");
  endtask

  // RESET TESTS
  // Core reset alone in mid-traffic, and an access in the first cycle after it. The
  // stream after it leads with path 1 and stops at a late block, and a core reset
  // during that stop clears STOPPED. Both frames run on the reset configuration, which
  // only delays each path.
  task automatic test_reset_core();
    cfr_case     basic;
    cfr_case     lead;
    logic [31:0] data;
    bit          error;
    bit          done;
    int          setups;
    longint      released;
    longint      late;
    realtime     into_pclk;
    int          count = 142;
    basic = load("basic");
    lead = load("lead1");
    load_statistics(basic, "basic_passthrough");
    load_statistics(lead, "lead1_passthrough");
    watchdog_cycles = 20000;
    power_on_reset();
    u_sink.restart(passthrough(basic.input_beats, count));
    u_source.start(basic.input_beats, 0, 1, cycle + 1);
    wait (u_source.first_accept >= 0);
    clip_frame(basic, u_source.first_accept, basic.clip_windows, 0);
    wait_beats(24);
    check_on_time(0, 23, "before the core reset");
    check_clip_sets("before the core reset");

    // ACCESS IN FLIGHT
    // rst_n falls in the setup phase, so the core cannot do the access
    setups = u_apb.setups;
    fork
      u_apb.access(0, threshold_address(0, 1), 32'h0, 0, data, error, done);
      begin
        wait (u_apb.setups != setups);
        #1.0;
        rst_n = 0;
        clip_core_reset(cycle);
        u_source.stop();
      end
    join
    if (!done || !error) fail("an access in flight when rst_n fell did not end with pslverr");

    // FIRST CYCLE AFTER THE RESET
    u_sink.restart(passthrough(lead.input_beats, count));
    #(CORE_RESET_NS);
    do begin
      @(posedge clk);
      #(CLK_SETTLE);
      into_pclk = $realtime - CLK_SETTLE + clk_period_ns + PIN_DELAY - u_apb.last_rise;
    end while (into_pclk < 1.0 || into_pclk > 8.5);
    u_source.start(lead.input_beats, 0, 1, cycle + 1);
    u_source.withhold_from = BLOCK_BEATS + BLOCK_BEATS - 2;
    @(posedge clk);
    #(PIN_DELAY);
    rst_n = 1;
    released = cycle;
    u_apb.access(1, coefficient_address(0, 0), 32'h0000_1234, 1, data, error, done);
    if (!done || !error) fail("a write in the first pclk cycle after rst_n rose did not end with pslverr");
    check_register(coefficient_address(0, 0), 32'h0, "the first-cycle write had no effect");
    check_register(threshold_address(0, 1), THRESHOLD_RESET, "rst_n cleared the shadow registers");
    check_status(32'h0, "rst_n cleared STATUS");
    check_clip_sets("rst_n in mid-window cleared the clip statistics");
    wait (u_source.first_accept >= 0);
    if (u_source.first_accept > released + READY_CYCLES + 1) begin
      fail($sformatf("the beat offered from the first cycle after rst_n rose waited until cycle %0d", u_source.first_accept));
    end

    // Path 1 leads, so it publishes 512 cycles before path 0. The lead path's late block 1
    // stops the frame before path 0's set of window 0 is published.
    clip_frame(lead, u_source.first_accept, 1, 1);
    poll_publication(1, 0, publication(u_source.first_accept, 0, 0), "report of path 1 leading");
    poll_publication(0, 0, publication(u_source.first_accept, 0, 1), "report of path 0 second, in the stop");
    wait_beats(count);
    check_on_time(0, count - 1, "path 1 leading");
    check_latency(0, count - 1, "path 1 leading", 1);

    // CORE RESET DURING A STOP
    // The lead path's block 1 is late, and block 0 is still draining when rst_n falls
    late = window_start(1);
    wait_cycle(late + 16);
    check_status(UNDERRUN | STOPPED, "underrun after the lead path's late beat");
    wait_cycle(late + 200);
    @(posedge clk);
    #(PIN_DELAY);
    rst_n = 0;
    clip_core_reset(cycle);
    u_source.stop();
    #(CORE_RESET_NS);
    rst_n = 1;
    wait_cycle(cycle + 2 * CORE_RESET_CYCLES);
    check_status(32'h0, "rst_n during the stop cleared STATUS");
    check_register(WINDOW_ADDRESS, 32'h0, "rst_n during the stop cleared WINDOW");
    check_clip_sets("rst_n during the stop cleared the clip statistics");
  endtask

  // Core reset in one clk cycle of an APB handshake. Only a cut write could take
  // effect after the reset, so only a write is followed by a read of its register.
  task automatic core_reset_in_access(int offset, bit write);
    logic [31:0] data;
    bit          error;
    bit          done;
    int          setups = u_apb.setups;
    realtime     fell = 0.0;
    realtime     first_edge;
    fork
      u_apb.access(write, write ? threshold_address(0, 1) : frequency_address(1, 1), 32'h0001_2300 + offset, 0, data, error, done);
      begin
        wait (u_apb.setups != setups);
        repeat (offset) @(posedge clk);
        #(PIN_DELAY);
        rst_n = 0;
        fell = $realtime;
      end
    join
    if (!done) fail($sformatf("an access cut by rst_n %0d clk cycles into it never ended", offset));
    if (done && !error && !write && data !== 32'h0) fail($sformatf("a read cut by rst_n returned 0x%08h", data));
    if ($realtime - fell < CORE_RESET_NS) #(CORE_RESET_NS - ($realtime - fell));
    rst_n = 1;
    first_edge = u_apb.last_rise + PCLK_PERIOD;
    u_apb.access(0, threshold_address(0, 1), 32'h0, 1, data, error, done);
    if (u_apb.setup_time < first_edge && (!done || !error)) begin
      fail($sformatf("a read in the first pclk cycle after rst_n rose ended without pslverr (offset %0d)", offset));
    end
    if (write) check_register(threshold_address(0, 1), THRESHOLD_RESET, $sformatf("rst_n %0d clk cycles into a write", offset));
  endtask

  // APB reset alone, or both resets together, in one clk cycle of an APB handshake
  task automatic resets_in_access(int offset, bit both, bit write, inout logic [31:0] coefficient);
    logic [31:0] data;
    logic [31:0] value = 32'h0000_7100 + offset;
    bit          error;
    bit          done;
    bit          completed;
    int          setups = u_apb.setups;
    realtime     fell = 0.0;
    fork
      u_apb.access(write, write ? coefficient_address(1, 3) : ID_ADDRESS, value, 0, data, error, completed);
      begin
        wait (u_apb.setups != setups);
        repeat (offset) @(posedge clk);
        #(PIN_DELAY);
        presetn = 0;
        if (both) rst_n = 0;
        fell = $realtime;
      end
    join
    if ($realtime - fell < APB_RESET_MINIMUM * PCLK_PERIOD) #(APB_RESET_MINIMUM * PCLK_PERIOD - ($realtime - fell));
    presetn = 1;
    if (both) begin
      #(CORE_RESET_NS - APB_RESET_MINIMUM * PCLK_PERIOD);
      rst_n = 1;
      coefficient = 32'h0;
    end
    u_apb.access(0, coefficient_address(1, 3), 32'h0, 1, data, error, done);
    if (!done) fail($sformatf("the read in the first cycle after the resets never ended (offset %0d)", offset));
    if (both && error) begin
      u_apb.access(0, coefficient_address(1, 3), 32'h0, 0, data, error, done);
    end
    if (!done || error) fail($sformatf("the read of COEF_B_3 after the resets failed (offset %0d)", offset));
    if (!both && write && completed && data !== value) begin
      fail($sformatf("a write that ended before presetn %0d clk cycles into it left 0x%08h", offset, data));
    end
    if (data !== coefficient && !(!both && write && data === value)) begin
      fail($sformatf("%s %0d clk cycles into an access left 0x%08h in COEF_B_3, expected 0x%08h%s", both ? "both resets" : "presetn",
                     offset, data, coefficient, (!both && write) ? " or the written value" : ""));
    end
    coefficient = data;
  endtask

  // Both resets at their minimum lengths, then rst_n alone, presetn alone and both
  // together across a handshake. rst_n steps by four clk cycles and the others by seven,
  // so that each meets every pclk cycle of the handshake, rst_n at several phases of
  // clk. This run applies no longer reset first, so built with --x-initial unique and
  // run with +verilator+rand+reset+2 it starts from a random state.
  task automatic test_reset_both();
    cfr_case         run;
    logic [31:0]     data;
    logic [31:0]     coefficient = 32'h0;
    logic [11:0]     addresses [$];
    logic [31:0]     pattern [$];
    logic [31:0]     values [$];
    logic [31:0]     answers [$];
    bit              refused [$];
    bit              error;
    bit              done;
    longint          began;
    int              handshake;
    int              count = 64;
    register_queue_t shadows;
    run = load("basic");
    load_statistics(run, "basic_passthrough");
    watchdog_cycles = 60000;

    // TOGETHER AT THE MINIMUM
    rst_n = 0;
    presetn = 0;
    #(APB_RESET_MINIMUM * PCLK_PERIOD - 1.0);
    checking = 1;
    #1.0;
    presetn = 1;
    #(CORE_RESET_NS - APB_RESET_MINIMUM * PCLK_PERIOD);
    rst_n = 1;
    wait_cycle(cycle + 2 * CORE_RESET_CYCLES);
    check_reset_values("after both resets at their minimum");

    // LENGTH OF A HANDSHAKE
    // From the setup phase until the core's acknowledge has returned to idle
    began = cycle;
    apb_write(coefficient_address(1, 3), coefficient);
    handshake = int'(cycle - began) + int'(3 * PCLK_PERIOD / clk_period_ns);

    for (int step = 0; 4 * step <= handshake; step++) core_reset_in_access(4 * step, step % 2 == 0);
    for (int step = 0; 7 * step <= handshake; step++) resets_in_access(7 * step, step % 2 == 1, step % 4 < 2, coefficient);

    // READ-BACK
    // Each shadow register gets its own value, mostly the complement of its reset
    // value. The accesses go back to back, so each meets the return of the previous
    // handshake.
    shadows = shadow_registers();
    foreach (shadows[i]) begin
      pattern.push_back((~shadows[i].reset_value ^ (32'(i) * 32'h0001_0101)) & shadows[i].mask);
      addresses.push_back(shadows[i].address);
    end
    foreach (shadows[i]) values.push_back(pattern[i] | ~shadows[i].mask);
    u_apb.burst(1, addresses, values, answers, refused);
    if (answers.size() != addresses.size() || refused.or() != 0) fail("back-to-back writes of the shadow registers failed");
    u_apb.burst(0, addresses, pattern, answers, refused);
    if (answers.size() != addresses.size() || refused.or() != 0) fail("back-to-back reads of the shadow registers failed");
    foreach (answers[i]) begin
      if (answers[i] !== pattern[i]) fail($sformatf("read-back: 0x%03h reads 0x%08h, expected 0x%08h", addresses[i], answers[i], pattern[i]));
    end
    apb_read(shadows[0].address | 12'h3, data);
    if (data !== pattern[0]) fail($sformatf("address bits 1:0 are not ignored: 0x%03h reads 0x%08h", shadows[0].address | 12'h3, data));

    // STALE CONFIGURATION
    // The read-back values are committed, and a stream runs, so that the core reset
    // has a bank, shadow values and a frame to clear
    apb_write(CONTROL_ADDRESS, 32'h1);
    u_sink.restart(first_beats(run.expect_beats, 0));
    u_source.start(run.input_beats, 0, 1, cycle + 1);
    wait_cycle(cycle + 1000);

    // BOTH RISE TOGETHER
    // A stream is offered from the first cycle on, and it must run on the reset
    // configuration
    @(posedge clk);
    #(PIN_DELAY);
    rst_n = 0;
    presetn = 0;
    clip_core_reset(cycle);
    u_source.stop();
    u_sink.restart(passthrough(run.input_beats, count));
    #(CORE_RESET_NS);
    u_source.start(run.input_beats, 0, 1, cycle + 1);
    rst_n = 1;
    presetn = 1;
    u_apb.access(0, threshold_address(1, 2), 32'h0, 1, data, error, done);
    if (!done) fail("the read in the first cycle after both resets never ended");
    if (done && !error && data !== THRESHOLD_RESET) fail($sformatf("the read after both resets returned 0x%08h", data));
    wait_cycle(cycle + 2 * CORE_RESET_CYCLES);
    check_reset_values("after both resets together in mid-traffic");
    wait (u_source.first_accept >= 0);
    clip_frame(run, u_source.first_accept, run.clip_windows, 0);
    wait_beats(count);
    check_on_time(0, count - 1, "after the resets");
    check_latency(0, count - 1, "after the resets", 1);
    check_clip_sets("window 0 after both resets");
  endtask

  // REGISTERS
  // Register map, errors, W1C, the commit flag and the register view of an underrun
  // stop, with presetn alone in mid-traffic
  task automatic test_registers();
    cfr_case         run;
    logic [31:0]     data;
    logic [31:0]     original;
    logic [31:0]     threshold;
    bit              error;
    bit              done;
    int              setups;
    int              stopped = 2 * BLOCK_BEATS;
    longint          late;
    run = symmetric_case();
    watchdog_cycles = 24000;
    power_on_reset();
    check_register(ID_ADDRESS, ID_VALUE, "ID after reset");
    check_status(32'h0, "STATUS after reset");

    // COMMIT BEFORE ANY WINDOW
    apb_write(CONTROL_ADDRESS, 32'h1);
    check_status(32'h0, "a commit before window 0 copies at once");

    // READ-ONLY
    apb_write(ID_ADDRESS, 32'h0);
    apb_write(WINDOW_ADDRESS, 32'hFFFF_FFFF);
    apb_write(STATUS_ADDRESS, COMMIT_PENDING | STOPPED);
    apb_write(CONTROL_ADDRESS, 32'hFFFF_FFFE);
    check_register(ID_ADDRESS, ID_VALUE, "ID after a write");
    check_register(WINDOW_ADDRESS, 32'h0, "WINDOW after a write");
    check_register(CONTROL_ADDRESS, 32'h0, "CONTROL reads 0");
    check_status(32'h0, "STATUS after writes of 1 to its read-only bits and 0 to COMMIT");
    for (int path = 0; path < 2; path++) begin
      for (int word = 0; word < CLIP_WORDS; word++) apb_write(clip_address(path, word), 32'hFFFF_FFFF);
    end
    check_clip_sets("clip statistics after writes of ones");

    // SYMMETRIC STREAM
    // Every window of the frame runs with equal bands
    start_case(run, 0, 0, 1);
    wait (u_source.first_accept >= 0);
    clip_frame(run, u_source.first_accept, stopped / BLOCK_BEATS, 1);
    wait_cycle(window_start(0) + 100);
    check_window_running("in window 0");

    // COMMIT WHILE WINDOWS RUN
    // The shadow still holds the frame's configuration, so the bands stay equal
    wait_cycle(window_start(0) + COPY_POINT + 100);
    apb_write(CONTROL_ADDRESS, 32'h1);
    check_status(COMMIT_PENDING, "COMMIT waits for the copy point");
    apb_write(CONTROL_ADDRESS, 32'h1);

    // APB RESET ALONE
    // In mid-traffic, with an access in the first cycle after it. Both streams go on.
    wait_cycle(due(20));
    @(posedge pclk);
    #3.0;
    presetn = 0;
    #(APB_RESET_MINIMUM * PCLK_PERIOD);
    presetn = 1;
    u_apb.access(0, ID_ADDRESS, 32'h0, 1, data, error, done);
    if (!done || error || data !== ID_VALUE) fail($sformatf("the read of ID in the first cycle after presetn returned 0x%08h", data));
    check_clip_set(0, "after presetn alone");

    // A write cut by presetn is done entirely or not at all, and the next access gets
    // its own answer
    apb_read(coefficient_address(0, 5), original);
    setups = u_apb.setups;
    fork
      u_apb.access(1, coefficient_address(0, 5), original ^ 32'h0000_5A5A, 0, data, error, done);
      begin
        wait (u_apb.setups != setups);
        @(posedge pclk);
        #2.0;
        presetn = 0;
      end
    join
    #(APB_RESET_MINIMUM * PCLK_PERIOD);
    presetn = 1;
    u_apb.access(0, coefficient_address(0, 5), 32'h0, 1, data, error, done);
    if (!done || error) fail("the read in the first cycle after presetn rose did not end normally");
    if (data !== original && data !== (original ^ 32'h0000_5A5A)) begin
      fail($sformatf("a write cut by presetn left 0x%08h, neither the old 0x%08h nor the new value", data, original));
    end
    apb_write(coefficient_address(0, 5), original);

    // A read cut by presetn
    apb_read(threshold_address(1, 3), threshold);
    setups = u_apb.setups;
    fork
      u_apb.access(0, ID_ADDRESS, 32'h0, 0, data, error, done);
      begin
        wait (u_apb.setups != setups);
        @(posedge pclk);
        #6.0;
        presetn = 0;
      end
    join
    #(APB_RESET_MINIMUM * PCLK_PERIOD);
    presetn = 1;
    u_apb.access(0, threshold_address(1, 3), 32'h0, 1, data, error, done);
    if (!done || error || data !== threshold) begin
      fail($sformatf("the read after presetn cut a read of ID returned 0x%08h, expected 0x%08h", data, threshold));
    end

    // Writes to the clip statistics in mid-traffic are ignored, and publication goes on
    apb_write(clip_address(0, 0), 32'hFFFF_FFFF);
    apb_write(clip_address(1, 3), 32'h0000_07FF);
    check_clip_sets("after writes to the clip statistics in mid-traffic");

    wait_cycle(window_start(1) + COPY_POINT + 64);
    check_status(32'h2 << 16, "the commit applied from the window after the copy point");

    // PENDING AT AN UNDERRUN
    // The second path's block 2 is late, so the lead path's pass 1 of window 2 may
    // run but nothing of the block leaves. The commit waits through the stop.
    apb_write(CONTROL_ADDRESS, 32'h1);
    u_source.withhold_from = stopped + BLOCK_BEATS - 1;
    late = window_start(2) + CONTEXT_CYCLES;
    if (cycle > late - 200) fail("the commit before the underrun came too late");

    // UNMAPPED
    for (int i = 0; i < UNMAPPED_COUNT; i++) begin
      u_apb.access(1, unmapped_address(i), 32'hFFFF_FFFF, 0, data, error, done);
      if (!done || !error) fail($sformatf("a write to unmapped 0x%03h ended without pslverr", unmapped_address(i)));
      u_apb.access(0, unmapped_address(i), 32'h0, 0, data, error, done);
      if (!done || !error || data !== 32'h0) fail($sformatf("a read of unmapped 0x%03h gave pslverr %0d and 0x%08h", unmapped_address(i), error, data));
    end
    wait_cycle(late + 16);
    check_status(COMMIT_PENDING | UNDERRUN | STOPPED | (32'h2 << 16), "a pending commit waits while the frame stops");
    check_window_running("while the frame stops");
    check_clip_sets("the lead path's pass 1 of the late window is not published");
    wait_cycle(due(stopped - 1) + 16);
    check_bands(run, stopped, "registers");
    if (u_sink.extra_cycle.size() != stopped) begin
      fail($sformatf("%0d beats left, blocks 0 and 1 have %0d", u_sink.extra_cycle.size(), stopped));
    end
    foreach (u_sink.extra_cycle[i]) begin
      if (u_sink.extra_cycle[i] != due(i)) begin
        fail($sformatf("output beat %0d left in cycle %0d, due in %0d", i, u_sink.extra_cycle[i], due(i)));
        break;
      end
    end
    if (u_sink.extra_cycle.size() > 0) check_ready_across_stop(late, u_sink.extra_cycle[$], "late second path");
    check_status(UNDERRUN, "a pending commit copies at once after the restart");
    check_register(WINDOW_ADDRESS, 32'h0, "WINDOW after the restart");

    // WRITE ONE TO CLEAR
    apb_write(STATUS_ADDRESS, 32'h0);
    check_status(UNDERRUN, "a write of 0 leaves UNDERRUN");
    apb_write(STATUS_ADDRESS, OVERRUN);
    check_status(UNDERRUN, "a write of 1 to a clear OVERRUN");
    apb_write(STATUS_ADDRESS, UNDERRUN);
    check_status(32'h0, "UNDERRUN cleared by writing 1");
    check_register(coefficient_address(0, 5), original, "shadow after the restart");
    check_register(threshold_address(1, 3), threshold, "shadow after the restart");
    check_clip_sets("the clip statistics after the restart");
  endtask

  // STOP IN WINDOW 0
  // A stop in window 0 owes no output beat, so the restart follows two cycles after the
  // late check. The first frame has path 1 leading and its lead path late. The second has
  // path 0 leading and its second path late, so that the lead path's pass 1 is still in
  // the engine at the restart. It runs on the basic case's configuration with a lower
  // threshold for that pass, and a commit of the basic case's own waits from its window 0
  // until the restart. The third frame must then match the model from zero history, with
  // each new stream offered during the stop.
  task automatic check_first_window_stop(longint late, string what);
    for (longint c = late + 1; c < late + FIRST_WINDOW_READY_CYCLES; c++) begin
      if (ready_trace[c]) fail($sformatf("%s: s_axis_tready high in cycle %0d, %0d after the late check", what, c, c - late));
    end
    if (u_source.first_accept != late + FIRST_WINDOW_READY_CYCLES) begin
      fail($sformatf("%s: the next stream's first beat was accepted in cycle %0d, the restart opens the input in %0d",
                     what, u_source.first_accept, late + FIRST_WINDOW_READY_CYCLES));
    end
  endtask

  task automatic test_stop_window0();
    cfr_case     lead;
    cfr_case     basic;
    logic [31:0] threshold;
    logic [31:0] data;
    bit          error;
    bit          done;
    longint      late;
    int          count = BLOCK_BEATS + 64;
    lead = load("lead1");
    basic = load("basic");
    watchdog_cycles = 26000;
    power_on_reset();
    u_sink.restart(first_beats(basic.expect_beats, 0));

    // LEAD PATH LATE
    // The lead path's last word of block 0 never comes, while the shadows take the basic
    // case's configuration
    u_source.start(lead.input_beats, 0, 1, cycle + 1);
    u_source.withhold_from = BLOCK_BEATS - 2;
    fork
      write_group(basic, 0);
      begin
        wait (u_source.first_accept >= 0);
        late = window_start(0);
        wait_cycle(late + STOP_READY_CYCLES);
        u_source.start(basic.input_beats, 0, 1, cycle + 1);
        u_source.withhold_from = BLOCK_BEATS - 1;
      end
    join
    check_first_window_stop(late, "lead path late in window 0");
    check_status(UNDERRUN, "after a stop in window 0 with the lead path late");
    check_register(WINDOW_ADDRESS, 32'h0, "WINDOW after a stop in window 0");
    apb_write(STATUS_ADDRESS, UNDERRUN);

    // SECOND PATH LATE
    // The lowered threshold is copied at once, before window 0. The COMMIT of the basic
    // case's own then reaches the core in the first cycles of window 0 and stays pending.
    threshold = basic.config_data[0];
    if (basic.config_address[0] != threshold_address(0, 1)) fail("case basic: the first write is not THRESHOLD_P0_1");
    apb_write(threshold_address(0, 1), threshold / 2);
    apb_write(CONTROL_ADDRESS, 32'h1);
    check_status(32'h0, "a commit before window 0 of the second frame");
    apb_write(threshold_address(0, 1), threshold);
    if (cycle > window_start(0) - 64) fail("the commits of the second frame came too late");
    late = window_start(0) + CONTEXT_CYCLES;
    commit_after(window_start(0));
    check_status(COMMIT_PENDING, "a COMMIT in window 0 waits for the copy point");
    check_window_running("in window 0 of the second frame");
    if (cycle >= late) fail("the register checks of window 0 ran past the late check");
    wait_cycle(late + STOP_READY_CYCLES);
    if (u_sink.extra_cycle.size() != 0) fail($sformatf("%0d beats left a frame stopped in window 0", u_sink.extra_cycle.size()));
    u_sink.restart(first_beats(basic.expect_beats, count));
    u_source.start(basic.input_beats, 0, 1, cycle + 1);
    wait (u_source.first_accept >= 0);
    #(CLK_SETTLE);
    check_first_window_stop(late, "second path late in window 0");
    check_status(UNDERRUN, "after a stop in window 0 with a commit pending");
    check_register(WINDOW_ADDRESS, 32'h0, "WINDOW after the second stop in window 0");
    apb_write(STATUS_ADDRESS, UNDERRUN);

    // Neither stopped frame published, so the third frame's window 0 is the first
    // publication, with the basic case's threshold on the lead path's pass 1
    clip_frame(basic, u_source.first_accept, basic.clip_windows, 0);
    check_clip_sets("no publication from frames stopped in window 0");
    wait_cycle(publication(u_source.first_accept, 0, 0) + 16);
    check_clip_set(0, "window 0 of the third frame");

    // APB RESET ACROSS A PUBLICATION
    // The second path publishes while the APB side is in reset, and the read in the first
    // cycle after presetn rises returns the new set
    wait_cycle(publication(u_source.first_accept, 0, 1) - 60);
    @(posedge pclk);
    #3.0;
    presetn = 0;
    #(APB_RESET_MINIMUM * PCLK_PERIOD + 2 * PCLK_PERIOD);
    if (cycle <= publication(u_source.first_accept, 0, 1)) fail("presetn rose before the publication that it should cover");
    presetn = 1;
    u_apb.access(0, clip_address(1, 0), 32'h0, 1, data, error, done);
    if (!done || error) fail("the read of CLIP_REPORT_P1 in the first cycle after presetn did not end normally");
    else clip_check(1, 0, data, decided_cycle, answered_cycle, "in the first cycle after presetn");
    check_clip_set(1, "after presetn across a publication");

    // FRAME AFTER THE RESTART
    wait_beats(count);
    check_on_time(0, count - 1, "after a stop in window 0");
    check_latency(0, count - 1, "after a stop in window 0", 1);
    check_status(32'h0, "STATUS after the third frame's first block");
    check_clip_sets("the third frame");
  endtask

  // END OF A STREAM
  // Two blocks and one block of zeros that flushes their last 21 samples of each path,
  // then nothing. All three blocks leave on time, the flushed words included, and the
  // frame stops at the missing block.
  task automatic test_flush();
    cfr_case run;
    int      count;
    int      flushed;
    int      carried = 0;
    longint  late;
    longint  delivered;
    run = load("flush");
    count = run.blocks * BLOCK_BEATS;
    flushed = count - BLOCK_BEATS;
    watchdog_cycles = 12000 + BLOCK_CYCLES * (run.blocks + 2);
    power_on_reset();
    start_case(run, count, 0, 1);
    u_source.withhold_from = count;
    wait (u_source.first_accept >= 0);
    late = window_start(run.blocks);
    foreach (run.input_beats[b]) begin
      if (b >= flushed && run.input_beats[b][63:0] !== 64'h0) begin
        fail($sformatf("case flush: input beat %0d of the flush block is not zero", b));
        break;
      end
    end
    for (int b = flushed; b < flushed + DELAY_BEATS; b++) carried += (run.expect_beats[b][63:0] != 64'h0);
    if (carried == 0) fail("case flush: the flushed words are all zero");

    wait_cycle(late + 16);
    check_status(UNDERRUN | STOPPED, "the block after the flush is missing");
    check_window_running("while the flushed stream drains");
    clip_frame(run, u_source.first_accept, run.blocks, 1);
    wait_cycle(late + CLIP_PUBLISH_DEPTH + 16);
    check_clip_sets("the second path's window 2 is published after the late check");
    wait_beats(count);
    delivered = u_sink.leave_cycle[count - 1];
    check_on_time(0, count - 1, "flush");
    check_latency(0, count - 1, "flush", 1);
    check_ready_across_stop(late, delivered, "end of the flushed stream");
    check_register(WINDOW_ADDRESS, 32'h0, "WINDOW after the flushed stream");
    check_status(UNDERRUN, "after the flushed stream");
    check_clip_sets("after the restart that ended the flushed stream");
    if (u_sink.extra_cycle.size() != 0) begin
      fail($sformatf("%0d beats left after the flush block, the first in cycle %0d", u_sink.extra_cycle.size(), u_sink.extra_cycle[0]));
    end
  endtask

  // COMPARE BOUNDARY AFTER A CORE RESET
  // rst_n clears the sets of the frame before in mid-window. A read in the first pclk cycle
  // after rst_n rises ends with pslverr, and every read after it returns 0. The next
  // frame holds path 0 at T = 1023 with c = (1023, 0) and then (1023, 1), which is
  // counted while its gain rounds to unity, and clips path 1 heavily in every pass. Its
  // stream ends after two blocks, so the second path's set of window 1 is published
  // after the late check.
  task automatic test_boundary_after_reset();
    cfr_case     run;
    logic [31:0] data;
    bit          error;
    bit          done;
    realtime     into_pclk;
    int          count = BLOCK_BEATS + 256;
    run = load("clip_boundary");
    watchdog_cycles = cycle + 20000;
    check_clip_sets("before a core reset in mid-window");

    @(posedge clk);
    #(PIN_DELAY);
    rst_n = 0;
    clip_core_reset(cycle);
    u_source.stop();
    #(CORE_RESET_NS);
    do begin
      @(posedge clk);
      #(CLK_SETTLE);
      into_pclk = $realtime - CLK_SETTLE + clk_period_ns + PIN_DELAY - u_apb.last_rise;
    end while (into_pclk < 1.0 || into_pclk > 8.5);
    @(posedge clk);
    #(PIN_DELAY);
    rst_n = 1;
    u_apb.access(0, clip_address(0, 0), 32'h0, 1, data, error, done);
    if (!done || !error) fail("a read of CLIP_REPORT_P0 in the first pclk cycle after rst_n rose did not end with pslverr");
    check_clip_sets("after rst_n in mid-window");

    start_case(run, count, 0, 1);
    u_source.withhold_from = run.blocks * BLOCK_BEATS;
    wait (u_source.first_accept >= 0);
    clip_frame(run, u_source.first_accept, run.blocks, 1);
    fork
      clip_follow(run, 0, publication(u_source.first_accept, run.blocks - 1, 1) + 600);
      wait_beats(count);
    join
    check_on_time(0, count - 1, "compare boundary");
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    case (test_name)
      "workload":     test_workload();
      "cadence":      test_case("fullscale", 2 * BLOCK_BEATS + 64);
      "commit":       test_case("commit", 3 * BLOCK_BEATS + 128, 0);
      "peak":         test_case("peak", 2 * BLOCK_BEATS + 128);
      "stalls": begin
        test_stalls();
        test_overrun_boundary();
      end
      "gaps":         test_gaps();
      "skew": begin
        test_skew();
        test_boundary_after_reset();
      end
      "reset_core":   test_reset_core();
      "reset_both":   test_reset_both();
      "registers":    test_registers();
      "stop_window0": test_stop_window0();
      "flush":        test_flush();
      default:        fail({"no test named '", test_name, "'"});
    endcase
    finish_run();
  end

endmodule
