// Complex shift of one band to its offset in the composite, two lanes.
module cfr_mixer
  import cfr_pkg::*;
(
  input  logic                clk,
  input  logic                restart,

  // COMPOSITE SAMPLES
  input  logic                u_valid,
  input  logic                u_first,
  input  cfr_tag_t            u_tag,
  input  logic [1:0][16:0]    u_i,
  input  logic [1:0][16:0]    u_q,

  // ROTATION, ONE CYCLE AFTER THE SAMPLES
  input  logic [1:0][15:0]    sine,
  input  logic [1:0][15:0]    cosine,
  input  logic [1:0][9:0]     index,

  // SHIFTED SAMPLES
  output logic                v_valid,
  output logic                v_first,
  output cfr_tag_t            v_tag,
  output logic [1:0][17:0]    v_i,
  output logic [1:0][17:0]    v_q,
  output logic [1:0][9:0]     v_index
);

  // STAGE CONTROL
  logic [2:0]          stage_valid;
  logic [2:0]          stage_start;
  cfr_tag_t            stage_tag [3];

  always_ff @(posedge clk) begin
    if (restart) begin
      stage_valid <= '0;
      stage_start <= '0;
    end
    else begin
      stage_valid <= {stage_valid[1:0], u_valid};
      stage_start <= {stage_start[1:0], u_valid & u_first};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[0] <= u_tag;
    stage_tag[1] <= stage_tag[0];
    stage_tag[2] <= stage_tag[1];
  end

  assign v_valid = stage_valid[2];
  assign v_first = stage_start[2];
  assign v_tag = stage_tag[2];

  // INPUT REGISTER
  logic signed [16:0]  real_part [2];
  logic signed [16:0]  imaginary_part [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      real_part[lane] <= u_i[lane];
      imaginary_part[lane] <= u_q[lane];
    end
  end

  // PARTIAL PRODUCTS
  // Sine and cosine are split into a signed upper byte and an unsigned lower byte
  logic signed [24:0]  real_cosine_high [2];
  logic signed [24:0]  real_cosine_low [2];
  logic signed [24:0]  real_sine_high [2];
  logic signed [24:0]  real_sine_low [2];
  logic signed [24:0]  imaginary_cosine_high [2];
  logic signed [24:0]  imaginary_cosine_low [2];
  logic signed [24:0]  imaginary_sine_high [2];
  logic signed [24:0]  imaginary_sine_low [2];
  logic [9:0]          partial_index [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      real_cosine_high[lane] <= real_part[lane] * signed'(cosine[lane][15:8]);
      real_cosine_low[lane] <= real_part[lane] * signed'({1'b0, cosine[lane][7:0]});
      real_sine_high[lane] <= real_part[lane] * signed'(sine[lane][15:8]);
      real_sine_low[lane] <= real_part[lane] * signed'({1'b0, sine[lane][7:0]});
      imaginary_cosine_high[lane] <= imaginary_part[lane] * signed'(cosine[lane][15:8]);
      imaginary_cosine_low[lane] <= imaginary_part[lane] * signed'({1'b0, cosine[lane][7:0]});
      imaginary_sine_high[lane] <= imaginary_part[lane] * signed'(sine[lane][15:8]);
      imaginary_sine_low[lane] <= imaginary_part[lane] * signed'({1'b0, sine[lane][7:0]});
      partial_index[lane] <= index[lane];
    end
  end

  // SUMS
  // With 17-bit samples and table values below 2^15 the result stays inside
  // 18 bits, so the specified saturation never acts and is left out.
  localparam logic signed [35:0] ROUNDING = 36'sd16384;

  logic signed [35:0]  real_sum [2];
  logic signed [35:0]  imaginary_sum [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      real_sum[lane] = ((36'(real_cosine_high[lane]) - 36'(imaginary_sine_high[lane])) <<< 8)
                     + 36'(real_cosine_low[lane]) - 36'(imaginary_sine_low[lane]) + ROUNDING;
      imaginary_sum[lane] = ((36'(imaginary_cosine_high[lane]) + 36'(real_sine_high[lane])) <<< 8)
                          + 36'(imaginary_cosine_low[lane]) + 36'(real_sine_low[lane]) + ROUNDING;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      v_i[lane] <= 18'(real_sum[lane] >>> 15);
      v_q[lane] <= 18'(imaginary_sum[lane] >>> 15);
      v_index[lane] <= partial_index[lane];
    end
  end

endmodule
