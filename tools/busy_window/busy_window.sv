// Times of the sustained workload's busy span, printed beside the unchanged testbench.
module busy_window;

  localparam int BLOCKS = 3;
  localparam int BLOCK_BEATS = 512;

  cfr_tb u_bench ();

  // FIRST INPUT AND LAST OUTPUT BEAT
  longint  output_beats = 0;
  realtime first_input_ns = -1.0;
  longint  first_input_cycle = -1;

  always @(posedge u_bench.clk) begin
    if (u_bench.rst_n && u_bench.s_axis_tvalid === 1'b1 && u_bench.s_axis_tready === 1'b1 && first_input_ns < 0.0) begin
      first_input_ns = $realtime;
      first_input_cycle = u_bench.cycle;
      $display("BUSY first_input_ns %0.3f cycle %0d", first_input_ns, first_input_cycle);
    end
    if (u_bench.rst_n && u_bench.m_axis_tvalid === 1'b1 && u_bench.m_axis_tready === 1'b1) begin
      output_beats++;
      if (output_beats == BLOCKS * BLOCK_BEATS) begin
        $display("BUSY last_output_ns %0.3f cycle %0d", $realtime, u_bench.cycle);
      end
    end
  end

  final $display("BUSY output_beats %0d end_ns %0.3f", output_beats, $realtime);

endmodule
