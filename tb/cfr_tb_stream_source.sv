module cfr_tb_stream_source (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic        checking,
  output logic [63:0] s_axis_tdata,
  output logic        s_axis_tuser,
  output logic        s_axis_tvalid,
  input  logic        s_axis_tready
);

  import cfr_tb_pkg::*;

  // SETTINGS
  beat_queue_t beats;
  bit          active = 0;
  bit          continuous = 0;                  // back to back instead of the regular cadence
  bit          strict = 0;                      // each beat after the first must go in its slot
  int          withhold_from = -1;              // beats from this one on are never offered
  longint      start_cycle = 0;
  longint      shift[int];                      // cycles added to a beat's regular slot
  longint      timetable[$];                    // slots counted from the first accepted beat, where given

  // RECORD
  longint      first_accept = -1;
  longint      accept_cycle[$];
  int          next = 0;
  int          errors = 0;
  int          reset_cycles = 0;
  int          refused = -1;

  initial begin
    s_axis_tvalid = 0;
    s_axis_tdata = 0;
    s_axis_tuser = 0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR source: %s at cycle %0d", message, cycle);
  endfunction

  // Padding beats of zeros keep the frame going after the case ends
  function automatic beat_t beat(int index);
    if (index < beats.size()) return beats[index];
    return {beats[0][64] ^ 1'(index), 64'h0};
  endfunction

  // Cycle at which a beat may be taken at the earliest
  function automatic longint slot(int index);
    if (index == 0) return start_cycle;
    if (index < timetable.size()) return first_accept + timetable[index];
    if (continuous) return 0;
    return first_accept + BEAT_CYCLES * index + (shift.exists(index) ? shift[index] : 0);
  endfunction

  function automatic bit offered(int index);
    return active && index != withhold_from && !(withhold_from >= 0 && index > withhold_from) && slot(index) <= cycle + 1;
  endfunction

  // CONTROL
  task automatic start(beat_queue_t stream, bit back_to_back, bit on_cadence, longint first_cycle);
    beats = stream;
    continuous = back_to_back;
    strict = on_cadence;
    start_cycle = first_cycle;
    withhold_from = -1;
    shift.delete();
    accept_cycle.delete();
    first_accept = -1;
    next = 0;
    refused = -1;
    active = 1;
  endtask

  // Only a core reset may take a beat away
  task automatic stop();
    active = 0;
    s_axis_tvalid = 0;
  endtask

  // DRIVER
  always @(posedge clk) begin
    bit taken;
    taken = s_axis_tvalid && s_axis_tready;
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (checking && !rst_n && reset_cycles >= CORE_RESET_CYCLES && s_axis_tready) begin
      fail("s_axis_tready high while the core is in reset");
    end

    if (taken && active) begin
      accept_cycle.push_back(cycle);
      if (next == 0) first_accept = cycle;
      next++;
    end
    else if (s_axis_tvalid && active && strict && next > 0 && rst_n && refused != next) begin
      refused = next;
      fail($sformatf("input beat %0d refused at the regular cadence", next));
    end

    if (s_axis_tvalid && !taken && active) begin
      s_axis_tvalid <= 1;
    end
    else if (offered(next)) begin
      s_axis_tvalid <= 1;
      {s_axis_tuser, s_axis_tdata} <= beat(next);
    end
    else begin
      s_axis_tvalid <= 0;
    end
  end

endmodule
