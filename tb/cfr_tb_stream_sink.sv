module cfr_tb_stream_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic        checking,
  input  logic [63:0] m_axis_tdata,
  input  logic        m_axis_tuser,
  input  logic        m_axis_tvalid,
  output logic        m_axis_tready
);

  import cfr_tb_pkg::*;

  // SETTINGS
  beat_queue_t expected;
  longint      stall_first[$];                  // m_axis_tready low from this cycle
  longint      stall_last[$];                   // to this one
  longint      sparse_first = -1;               // ready one cycle in sparse_period
  longint      sparse_last = -1;
  int          sparse_period = 1;
  int          drop_block = -1;                 // block whose rest an overrun may drop
  int          stall_beat[$];                   // m_axis_tready low once this beat is taken
  longint      stall_beat_last[$];              // to this cycle

  // RECORD
  longint      leave_cycle[$];                  // per expected beat, -1 where dropped
  longint      extra_cycle[$];                  // beats past the expected ones
  beat_t       extra_beat[$];
  int          next = 0;
  int          dropped_from = -1;
  int          stall_next[$];                   // next expected beat when each stall began
  bit          stall_presented[$];              // a beat waited on the port when it began
  bit          stall_held[$];                   // a beat waited on the port when it ended
  int          errors = 0;

  bit          held = 0;
  beat_t       held_beat = 0;
  int          reset_cycles = 0;

  initial m_axis_tready = 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR sink: %s at cycle %0d", message, cycle);
  endfunction

  function automatic bit ready_in(longint at);
    foreach (stall_first[i]) begin
      if (at >= stall_first[i] && at <= stall_last[i]) return 0;
    end
    if (at >= sparse_first && at <= sparse_last && at % sparse_period != 0) return 0;
    return 1;
  endfunction

  // CONTROL
  task automatic restart(beat_queue_t stream);
    expected = stream;
    leave_cycle.delete();
    extra_cycle.delete();
    extra_beat.delete();
    next = 0;
    dropped_from = -1;
    drop_block = -1;
    stall_beat.delete();
    stall_beat_last.delete();
  endtask

  // Expected beats of a following frame
  task automatic append(beat_queue_t stream);
    foreach (stream[i]) expected.push_back(stream[i]);
  endtask

  task automatic stall(longint first, longint last);
    stall_first.push_back(first);
    stall_last.push_back(last);
  endtask

  // A stall that begins once a beat of the frame has been taken
  task automatic stall_after(int beat, longint last);
    stall_beat.push_back(beat);
    stall_beat_last.push_back(last);
  endtask

  // SCOREBOARD
  function automatic void take(beat_t beat);
    int following;
    // Beats past the expected ones are recorded but not judged
    if (next >= expected.size()) begin
      extra_cycle.push_back(cycle);
      extra_beat.push_back(beat);
      return;
    end
    following = (drop_block + 1) * BLOCK_BEATS;
    if (beat !== expected[next] && dropped_from < 0 && drop_block >= 0 && next / BLOCK_BEATS == drop_block
        && following < expected.size() && beat === expected[following]) begin
      dropped_from = next;
      while (next < following) begin
        leave_cycle.push_back(-1);
        next++;
      end
    end
    if (beat !== expected[next]) begin
      fail($sformatf("output beat %0d (block %0d, path %0d, word %0d) is %h, expected %h",
                     next, next / BLOCK_BEATS, expected[next][64], (next % BLOCK_BEATS) / 2, beat, expected[next]));
    end
    leave_cycle.push_back(cycle);
    next++;
  endfunction

  // MONITOR
  always @(posedge clk) begin
    beat_t beat;
    beat = {m_axis_tuser, m_axis_tdata};
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (checking && !rst_n && reset_cycles >= CORE_RESET_CYCLES && m_axis_tvalid) begin
      fail("m_axis_tvalid high while the core is in reset");
    end
    if (checking && held && rst_n && !m_axis_tvalid) begin
      fail("m_axis_tvalid fell before the beat was accepted");
    end
    if (checking && held && rst_n && m_axis_tvalid && beat !== held_beat) begin
      fail("m_axis beat changed before it was accepted");
    end

    foreach (stall_first[i]) begin
      if (cycle == stall_first[i]) begin
        stall_next.push_back(next);
        stall_presented.push_back(m_axis_tvalid && rst_n);
      end
      if (cycle == stall_last[i]) stall_held.push_back(m_axis_tvalid && rst_n);
    end

    if (checking && rst_n && m_axis_tvalid && m_axis_tready) begin
      take(beat);
      foreach (stall_beat[i]) begin
        if (next - 1 == stall_beat[i]) begin
          stall_first.push_back(cycle + 1);
          stall_last.push_back(stall_beat_last[i]);
        end
      end
    end
    held = checking && rst_n && m_axis_tvalid && !m_axis_tready;
    held_beat = beat;
    m_axis_tready <= ready_in(cycle + 1);
  end

endmodule
