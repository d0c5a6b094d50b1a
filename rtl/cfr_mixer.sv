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

  // ROTATION, UNREGISTERED, IN THE SAME CYCLE AS THE SAMPLES: SIGN AND MAGNITUDE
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
  logic [3:0]          stage_valid;
  logic [3:0]          stage_start;
  cfr_tag_t            stage_tag [4];

  always_ff @(posedge clk) begin
    if (restart) begin
      stage_valid <= '0;
      stage_start <= '0;
    end
    else begin
      stage_valid <= {stage_valid[2:0], u_valid};
      stage_start <= {stage_start[2:0], u_valid & u_first};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[0] <= u_tag;
    for (int k = 1; k < 4; k++) begin
      stage_tag[k] <= stage_tag[k - 1];
    end
  end

  assign v_valid = stage_valid[3];
  assign v_first = stage_start[3];
  assign v_tag = stage_tag[3];

  // RADIX-8 PRODUCTS
  // A product of a sample component and a signed chunk of the rotation is built
  // from three rows, each 0, 1, 2, 3 or 4 times the sample with a sign. A digit
  // is coded as {negative, four, three, two, one}, and a negative row is taken
  // as its complement plus one in its lowest place.
  function automatic logic [14:0] chunk_digits(logic [7:0] chunk, logic negative);
    logic [9:0]  window;
    logic [3:0]  group;
    int          value;
    logic [14:0] digits;
    window = {1'b0, chunk, 1'b0};
    for (int i = 0; i < 3; i++) begin
      group = window[3 * i +: 4];
      value = int'(group[0]) + int'(group[1]) + 2 * int'(group[2]) - 4 * int'(group[3]);
      digits[5 * i +: 5] = {(value < 0) ^ negative, value == 4 || value == -4, value == 3 || value == -3,
                            value == 2 || value == -2, value == 1 || value == -1};
    end
    return digits;
  endfunction

  function automatic logic signed [24:0] chunk_product(logic signed [16:0] single, logic signed [18:0] triple,
                                                       logic [14:0] digits);
    logic [24:0] total;
    logic [24:0] row;
    logic [4:0]  digit;
    total = '0;
    for (int i = 0; i < 3; i++) begin
      digit = digits[5 * i +: 5];
      row = ({25{digit[0]}} & 25'(single)) | ({25{digit[1]}} & (25'(single) << 1))
          | ({25{digit[2]}} & 25'(triple)) | ({25{digit[3]}} & (25'(single) << 2));
      total = total + ((row ^ {25{digit[4]}}) << (3 * i)) + (25'(digit[4]) << (3 * i));
    end
    return signed'(total);
  endfunction

  // OPERAND REGISTERS
  // Every sample component has one copy for each product that it enters and a
  // triple for the rows of 3. The rotation is recoded into radix-8 digits of its
  // upper 7 and lower 8 magnitude bits, with its sign applied, once for the
  // products of each sample component.
  logic signed [16:0]  real_for_cosine [2];
  logic signed [16:0]  real_for_sine [2];
  logic signed [16:0]  imaginary_for_cosine [2];
  logic signed [16:0]  imaginary_for_sine [2];
  logic signed [18:0]  real_triple [2];
  logic signed [18:0]  imaginary_triple [2];
  logic [1:0][14:0]    cosine_for_real [2];
  logic [1:0][14:0]    cosine_for_imaginary [2];
  logic [1:0][14:0]    sine_for_real [2];
  logic [1:0][14:0]    sine_for_imaginary [2];
  logic [9:0]          operand_index [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      real_for_cosine[lane] <= u_i[lane];
      real_for_sine[lane] <= u_i[lane];
      imaginary_for_cosine[lane] <= u_q[lane];
      imaginary_for_sine[lane] <= u_q[lane];
      real_triple[lane] <= 19'(signed'(u_i[lane])) + (19'(signed'(u_i[lane])) <<< 1);
      imaginary_triple[lane] <= 19'(signed'(u_q[lane])) + (19'(signed'(u_q[lane])) <<< 1);
      for (int chunk = 0; chunk < 2; chunk++) begin
        cosine_for_real[lane][chunk] <= chunk_digits(chunk == 1 ? {1'b0, cosine[lane][14:8]} : cosine[lane][7:0], cosine[lane][15]);
        cosine_for_imaginary[lane][chunk] <= chunk_digits(chunk == 1 ? {1'b0, cosine[lane][14:8]} : cosine[lane][7:0], cosine[lane][15]);
        sine_for_real[lane][chunk] <= chunk_digits(chunk == 1 ? {1'b0, sine[lane][14:8]} : sine[lane][7:0], sine[lane][15]);
        sine_for_imaginary[lane][chunk] <= chunk_digits(chunk == 1 ? {1'b0, sine[lane][14:8]} : sine[lane][7:0], sine[lane][15]);
      end
      operand_index[lane] <= index[lane];
    end
  end

  // PARTIAL PRODUCTS
  // Products with the upper and the lower magnitude bits of the rotation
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
      real_cosine_high[lane] <= chunk_product(real_for_cosine[lane], real_triple[lane], cosine_for_real[lane][1]);
      real_cosine_low[lane] <= chunk_product(real_for_cosine[lane], real_triple[lane], cosine_for_real[lane][0]);
      real_sine_high[lane] <= chunk_product(real_for_sine[lane], real_triple[lane], sine_for_real[lane][1]);
      real_sine_low[lane] <= chunk_product(real_for_sine[lane], real_triple[lane], sine_for_real[lane][0]);
      imaginary_cosine_high[lane] <= chunk_product(imaginary_for_cosine[lane], imaginary_triple[lane], cosine_for_imaginary[lane][1]);
      imaginary_cosine_low[lane] <= chunk_product(imaginary_for_cosine[lane], imaginary_triple[lane], cosine_for_imaginary[lane][0]);
      imaginary_sine_high[lane] <= chunk_product(imaginary_for_sine[lane], imaginary_triple[lane], sine_for_imaginary[lane][1]);
      imaginary_sine_low[lane] <= chunk_product(imaginary_for_sine[lane], imaginary_triple[lane], sine_for_imaginary[lane][0]);
      partial_index[lane] <= operand_index[lane];
    end
  end

  // BYTE SUMS
  // The upper and lower byte products are summed apart. The rounding constant
  // goes with the lower ones, whose lowest byte is not kept, because it never
  // carries into the upper sum.
  localparam logic signed [25:0] ROUNDING = 26'sd16384;

  logic signed [25:0]  real_high [2];
  logic signed [17:0]  real_low [2];
  logic signed [25:0]  imaginary_high [2];
  logic signed [17:0]  imaginary_low [2];
  logic [9:0]          sum_index [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      real_high[lane] <= 26'(real_cosine_high[lane]) - 26'(imaginary_sine_high[lane]);
      real_low[lane] <= 18'((26'(real_cosine_low[lane]) - 26'(imaginary_sine_low[lane]) + ROUNDING) >>> 8);
      imaginary_high[lane] <= 26'(imaginary_cosine_high[lane]) + 26'(real_sine_high[lane]);
      imaginary_low[lane] <= 18'((26'(imaginary_cosine_low[lane]) + 26'(real_sine_low[lane]) + ROUNDING) >>> 8);
      sum_index[lane] <= partial_index[lane];
    end
  end

  // RESULT
  // (high 256 + low) >> 15 equals (high + (low >> 8)) >> 7. With 17-bit samples and table values
  // below 2^15 the result stays inside 18 bits, so the specified saturation
  // never acts and is left out.
  logic signed [26:0]  real_total [2];
  logic signed [26:0]  imaginary_total [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      real_total[lane] = 27'(real_high[lane]) + 27'(real_low[lane]);
      imaginary_total[lane] = 27'(imaginary_high[lane]) + 27'(imaginary_low[lane]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      v_i[lane] <= 18'(real_total[lane] >>> 7);
      v_q[lane] <= 18'(imaginary_total[lane] >>> 7);
      v_index[lane] <= sum_index[lane];
    end
  end

endmodule
