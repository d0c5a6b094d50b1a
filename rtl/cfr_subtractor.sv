// Subtracts the band-rate noise from the delayed pass input and writes the pass output.
module cfr_subtractor
  import cfr_pkg::*;
(
  input  logic            clk,
  input  logic            restart,
  input  logic            scan_en,

  // BAND-RATE NOISE
  input  logic            n_valid,
  input  logic [17:0]     n_i,
  input  logic [17:0]     n_q,
  input  logic [7:0]      n_word,
  input  cfr_tag_t        n_tag,

  // TAIL OF THE PREVIOUS BLOCK
  input  logic            tail_load,
  input  logic [6:0][31:0] tail,          // tail[k] is x[k - 7]

  // PASS INPUT RE-READ
  output logic            rrd_req,
  output logic [7:0]      rrd_word,
  output cfr_tag_t        rrd_tag,
  input  logic [31:0]     rrd_data,

  // PASS OUTPUT
  output logic            wr_req,
  output logic [7:0]      wr_word,
  output logic [31:0]     wr_data,
  output cfr_tag_t        wr_tag,

  output logic [1:0]      x_release
);

  localparam int PASS_DELAY = 7;
  localparam logic [7:0] LAST_TRIGGER = 8'd253;  // noise word that triggers the last re-read

  function automatic logic [15:0] saturate_16(logic [18:0] value);
    if (value[18:15] != {4{value[15]}}) begin
      return value[18] ? 16'h8000 : 16'h7FFF;
    end
    return value[15:0];
  endfunction

  // TAIL
  logic              tail_clock;
  logic [6:0][31:0]  tail_sample;

  cfr_clock_gate u_tail_gate (
    .clock       (clk),
    .enable      (tail_load),
    .scan_enable (scan_en),
    .gated_clock (tail_clock)
  );

  always_ff @(posedge tail_clock) begin
    tail_sample <= tail;
  end

  // RE-READ
  // Word j of the output needs input word j - 7. Its read is issued in the cycle after the noise of
  // word j - 2, so that the data is registered here when the noise of word j arrives.
  logic [31:0]       reread_sample;
  logic              reread_pending;
  logic              reread_return;
  logic              noise_clock;
  logic              reread_clock;
  logic              write_clock;

  // Loads with n_valid, the only cycles in which the noise, word and tag are read
  cfr_clock_gate u_noise_gate (
    .clock       (clk),
    .enable      (n_valid),
    .scan_enable (scan_en),
    .gated_clock (noise_clock)
  );

  always_ff @(posedge clk) begin
    if (restart) begin
      rrd_req <= 1'b0;
      x_release <= 2'd0;
    end
    else begin
      rrd_req <= n_valid & (n_word >= 8'(PASS_DELAY - 2)) & (n_word <= LAST_TRIGGER);
      x_release[0] <= n_valid & (n_word == LAST_TRIGGER) & (n_tag.pass == 2'd3) & ~n_tag.path;
      x_release[1] <= n_valid & (n_word == LAST_TRIGGER) & (n_tag.pass == 2'd3) & n_tag.path;
    end
  end

  always_ff @(posedge noise_clock) begin
    rrd_word <= n_word - 8'(PASS_DELAY - 2);
    rrd_tag <= n_tag;
  end

  // The read data is valid two cycles after the request, and the sample register takes it then
  always_ff @(posedge clk) begin
    reread_pending <= rrd_req;
    reread_return <= reread_pending;
  end

  // Loads with reread_return, the cycle in which the re-read data is valid
  cfr_clock_gate u_reread_gate (
    .clock       (clk),
    .enable      (reread_return),
    .scan_enable (scan_en),
    .gated_clock (reread_clock)
  );

  always_ff @(posedge reread_clock) begin
    reread_sample <= rrd_data;
  end

  // NOISE INPUT
  // The noise and the delayed input sample are registered here, apart from the subtraction
  logic              noise_valid;
  logic [17:0]       noise_i;
  logic [17:0]       noise_q;
  logic [7:0]        noise_word;
  cfr_tag_t          noise_tag;
  logic [31:0]       delayed_sample;

  always_ff @(posedge clk) begin
    if (restart) begin
      noise_valid <= 1'b0;
    end
    else begin
      noise_valid <= n_valid;
    end
  end

  always_ff @(posedge noise_clock) begin
    noise_i <= n_i;
    noise_q <= n_q;
    noise_word <= n_word;
    noise_tag <= n_tag;
    delayed_sample <= (n_word < 8'(PASS_DELAY)) ? tail_sample[n_word[2:0]] : reread_sample;
  end

  // SUBTRACTION
  logic [15:0]       output_i;
  logic [15:0]       output_q;

  assign output_i = saturate_16(19'(signed'(delayed_sample[15:0])) - 19'(signed'(noise_i)));
  assign output_q = saturate_16(19'(signed'(delayed_sample[31:16])) - 19'(signed'(noise_q)));

  always_ff @(posedge clk) begin
    if (restart) begin
      wr_req <= 1'b0;
    end
    else begin
      wr_req <= noise_valid;
    end
  end

  // Loads with noise_valid, the cycle before wr_req
  cfr_clock_gate u_write_gate (
    .clock       (clk),
    .enable      (noise_valid),
    .scan_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    wr_word <= noise_word;
    wr_data <= {output_q, output_i};
    wr_tag <= noise_tag;
  end

endmodule
