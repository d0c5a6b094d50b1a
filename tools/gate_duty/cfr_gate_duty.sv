// Counts the cycles in which each clock gate is closed over the power windows.
module cfr_gate_duty (
  input logic clock,
  input logic enable
);

  realtime span_from_ns;
  realtime span_to_ns;
  realtime steady_from_ns;
  realtime steady_to_ns;
  longint  span_cycles = 0;
  longint  span_closed = 0;
  longint  steady_cycles = 0;
  longint  steady_closed = 0;
  longint  unknown = 0;

  // WINDOWS
  initial begin
    if (!$value$plusargs("span_from_ns=%f", span_from_ns) || !$value$plusargs("span_to_ns=%f", span_to_ns)
        || !$value$plusargs("steady_from_ns=%f", steady_from_ns) || !$value$plusargs("steady_to_ns=%f", steady_to_ns)) begin
      $error("gate duty: a window time is missing");
    end
  end

  // ENABLE AT EACH RISING EDGE
  always @(posedge clock) begin
    if ($realtime >= span_from_ns && $realtime < span_to_ns) begin
      span_cycles++;
      if (enable === 1'b0) begin
        span_closed++;
      end
      else if (enable !== 1'b1) begin
        unknown++;
      end
    end
    if ($realtime >= steady_from_ns && $realtime < steady_to_ns) begin
      steady_cycles++;
      if (enable === 1'b0) begin
        steady_closed++;
      end
    end
  end

  final $display("DUTY %m %0d %0d %0d %0d %0d", span_cycles, span_closed, steady_cycles, steady_closed, unknown);

endmodule

bind cfr_clock_gate cfr_gate_duty u_duty (.clock(clock), .enable(enable));
