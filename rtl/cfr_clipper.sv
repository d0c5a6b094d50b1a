// Composite sum and envelope clipper of both lanes, driving the noise bus.
module cfr_clipper
  import cfr_pkg::*;
  import cfr_tables_pkg::*;
(
  input  logic                        clk,
  input  logic                        restart,

  // SHIFTED SAMPLES OF BAND A
  input  logic                        a_valid,
  input  logic                        a_first,
  input  cfr_tag_t                    a_tag,
  input  logic [1:0][17:0]            a_i,
  input  logic [1:0][17:0]            a_q,
  input  logic [1:0][9:0]             a_index,

  // SHIFTED SAMPLES OF BAND B
  input  logic [1:0][17:0]            b_i,
  input  logic [1:0][17:0]            b_q,
  input  logic [1:0][9:0]             b_index,

  // CONFIGURATION
  input  logic [1:0][1:0][2:0][17:0]  cfg_threshold,

  // NOISE BUS
  output logic                        nz_valid,
  output logic                        nz_first,
  output cfr_tag_t                    nz_tag,
  output logic [9:0]                  nz_m,
  output logic [1:0][18:0]            nz_ei,
  output logic [1:0][18:0]            nz_eq,
  output logic [1:0][9:0]             nz_theta_a,
  output logic [1:0][9:0]             nz_theta_b
);

  // Register stages from the composite sum (1) to the noise (10)
  localparam int STAGES = 10;

  // Read request to the noise bus: buffer read 2, interpolator 4, mixer 3
  if (2 + 4 + 3 + STAGES != FRONT_DEPTH) begin : g_depth_check
    $error("FRONT_DEPTH in cfr_pkg must equal the front end's latency");
  end

  // The gain stage takes bit 14 of every inverse root to be set
  for (genvar index = 64; index < 256; index++) begin : g_root_check
    if (INVERSE_ROOT[index] < 15'd16384) begin : g_range
      $error("inverse roots must lie between 2^14 and 2^15");
    end
  end

  // STAGE CONTROL
  logic [STAGES:1]     stage_valid;
  logic [STAGES:1]     stage_start;
  logic                start;

  assign start = a_valid & a_first;

  always_ff @(posedge clk) begin
    if (restart) begin
      stage_valid <= '0;
      stage_start <= '0;
    end
    else begin
      stage_valid <= {stage_valid[STAGES - 1:1], a_valid};
      stage_start <= {stage_start[STAGES - 1:1], start};
    end
  end

  // THRESHOLD
  // Each stage that uses the threshold takes the new context's value as its
  // first sample arrives there.
  cfr_tag_t            next_tag;
  logic [17:0]         next_threshold;
  logic [17:0]         threshold;
  logic [17:2]         threshold_square_high;
  logic [17:0]         threshold_square_middle;
  logic [17:2]         threshold_square_low;
  logic [1:0]          threshold_bits;
  logic [35:0]         next_square;
  logic [35:0]         square;
  logic [3:0][17:0]    path_threshold;

  assign path_threshold = {18'd0, cfg_threshold[a_tag.bank][a_tag.path]};

  always_ff @(posedge clk) begin
    if (start) begin
      next_tag <= a_tag;
      next_threshold <= path_threshold[a_tag.pass - 2'd1];
    end
  end

  always_ff @(posedge clk) begin
    threshold_square_high <= 16'((18'(next_threshold[17:9]) * 18'(next_threshold[17:9])) >> 2);
    threshold_square_middle <= 18'(next_threshold[17:9] * next_threshold[8:0]);
    threshold_square_low <= 16'((18'(next_threshold[8:0]) * 18'(next_threshold[8:0])) >> 2);
    threshold_bits <= {next_threshold[9], next_threshold[0]};
    next_square <= (36'({threshold_square_high, 1'b0, threshold_bits[1]}) << 18)
                 + (36'(threshold_square_middle) << 10)
                 + 36'({threshold_square_low, 1'b0, threshold_bits[0]});
  end

  always_ff @(posedge clk) begin
    if (stage_start[3]) begin
      square <= next_square;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_start[4]) begin
      threshold <= next_threshold;
    end
  end

  // NOISE BUS CONTROL
  logic [9:1]          pair_index;

  always_ff @(posedge clk) begin
    if (stage_start[STAGES - 1]) begin
      nz_tag <= next_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES - 1]) begin
      pair_index <= stage_start[STAGES - 1] ? 9'd0 : pair_index + 9'd1;
    end
  end

  assign nz_m = {pair_index, 1'b0};

  assign nz_valid = stage_valid[STAGES];
  assign nz_first = stage_start[STAGES];

  // TABLE INDICES
  logic [1:0][9:0]     index_a [STAGES];
  logic [1:0][9:0]     index_b [STAGES];

  always_ff @(posedge clk) begin
    index_a[0] <= a_index;
    index_b[0] <= b_index;
    for (int k = 1; k < STAGES; k++) begin
      index_a[k] <= index_a[k - 1];
      index_b[k] <= index_b[k - 1];
    end
  end

  assign nz_theta_a = index_a[STAGES - 1];
  assign nz_theta_b = index_b[STAGES - 1];

  // LANES
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    // Composite, held until the gain is known
    logic signed [18:0]  composite_i [1:8];
    logic signed [18:0]  composite_q [1:8];

    always_ff @(posedge clk) begin
      composite_i[1] <= 19'(signed'(a_i[lane])) + 19'(signed'(b_i[lane]));
      composite_q[1] <= 19'(signed'(a_q[lane])) + 19'(signed'(b_q[lane]));
      for (int k = 2; k <= 8; k++) begin
        composite_i[k] <= composite_i[k - 1];
        composite_q[k] <= composite_q[k - 1];
      end
    end

    // Power: each component splits into a signed upper 9 and an unsigned lower 10 bits
    // Bit 1 of a square is zero and bit 0 is bit 0 of its root, so neither is stored
    logic [16:2]         square_high_i;
    logic signed [18:0]  square_middle_i;
    logic [19:2]         square_low_i;
    logic [16:2]         square_high_q;
    logic signed [18:0]  square_middle_q;
    logic [19:2]         square_low_q;
    logic [37:0]         power;

    always_ff @(posedge clk) begin
      square_high_i <= 15'((17'(signed'(composite_i[1][18:10])) * 17'(signed'(composite_i[1][18:10]))) >> 2);
      square_middle_i <= signed'(composite_i[1][18:10]) * signed'({1'b0, composite_i[1][9:0]});
      square_low_i <= 18'((20'(composite_i[1][9:0]) * 20'(composite_i[1][9:0])) >> 2);
      square_high_q <= 15'((17'(signed'(composite_q[1][18:10])) * 17'(signed'(composite_q[1][18:10]))) >> 2);
      square_middle_q <= signed'(composite_q[1][18:10]) * signed'({1'b0, composite_q[1][9:0]});
      square_low_q <= 18'((20'(composite_q[1][9:0]) * 20'(composite_q[1][9:0])) >> 2);
    end

    always_ff @(posedge clk) begin
      power <= ((38'({square_high_i, 1'b0, composite_i[2][10]}) + 38'({square_high_q, 1'b0, composite_q[2][10]})) << 20)
             + ((38'(square_middle_i) + 38'(square_middle_q)) << 11)
             + 38'({square_low_i, 1'b0, composite_i[2][0]}) + 38'({square_low_q, 1'b0, composite_q[2][0]});
    end

    // Normalisation: half the even bit length of the power
    logic [4:0]          half_length;
    logic [4:0]          half_length_next;
    logic [37:0]         normal_power;

    always_comb begin
      half_length_next = '0;
      for (int pair = 0; pair < 19; pair++) begin
        if (power[2 * pair +: 2] != 2'd0) begin
          half_length_next = 5'(pair + 1);
        end
      end
    end

    always_ff @(posedge clk) begin
      half_length <= half_length_next;
      normal_power <= power;
    end

    // Clip decision, inverse root of the normalised power and gain shift
    logic [69:0]         shifted_power;
    logic [7:0]          root_index;
    logic                clip [5:7];
    logic                short_power [5:7];
    logic [4:0]          gain_shift [5:7];
    logic [13:0]         root;

    assign shifted_power = {24'd0, normal_power, 8'd0};
    assign root_index = shifted_power[2 * half_length + 7 -: 8];

    always_ff @(posedge clk) begin
      clip[5] <= normal_power > 38'(square);
      short_power[5] <= (half_length == 5'd1);
      gain_shift[5] <= half_length - 5'd2;
      // Indices below 64 come only from a zero power, which never clips
      root <= INVERSE_ROOT[root_index][13:0];
      for (int k = 6; k <= 7; k++) begin
        clip[k] <= clip[k - 1];
        short_power[k] <= short_power[k - 1];
        gain_shift[k] <= gain_shift[k - 1];
      end
    end

    // Gain: G = min(rnd(T R, s), 65536), carried on as H = 65536 - G
    logic [24:0]         gain_high;
    logic [25:0]         gain_low;
    logic [32:0]         gain_sum;
    logic [32:0]         gain_shifted;
    logic [16:0]         complement;

    always_ff @(posedge clk) begin
      gain_high <= 25'(threshold * {1'b1, root[13:8]});
      gain_low <= 26'(threshold * root[7:0]);
    end

    always_ff @(posedge clk) begin
      gain_sum <= (33'(gain_high) << 8) + 33'(gain_low) + ((gain_shift[6] == 5'd0) ? 33'd0 : 33'd1 << (gain_shift[6] - 5'd1));
    end

    assign gain_shifted = gain_sum >> gain_shift[7];

    always_ff @(posedge clk) begin
      if (!clip[7]) begin
        complement <= 17'd0;
      end
      else if (short_power[7]) begin
        complement <= 17'd65536;
      end
      else if (gain_shifted[32:16] != 17'd0) begin
        complement <= 17'd0;
      end
      else begin
        complement <= 17'd65536 - 17'(gain_shifted[15:0]);
      end
    end

    // Noise: e = c - rnd(c G, 16) = (c H + 32767) >> 16
    logic signed [26:0]  noise_high_i;
    logic signed [26:0]  noise_low_i;
    logic signed [26:0]  noise_high_q;
    logic signed [26:0]  noise_low_q;

    always_ff @(posedge clk) begin
      noise_high_i <= composite_i[8] * signed'({1'b0, complement[16:8]});
      noise_low_i <= composite_i[8] * signed'({1'b0, complement[7:0]});
      noise_high_q <= composite_q[8] * signed'({1'b0, complement[16:8]});
      noise_low_q <= composite_q[8] * signed'({1'b0, complement[7:0]});
    end

    always_ff @(posedge clk) begin
      nz_ei[lane] <= 19'(((37'(noise_high_i) <<< 8) + 37'(noise_low_i) + 37'sd32767) >>> 16);
      nz_eq[lane] <= 19'(((37'(noise_high_q) <<< 8) + 37'(noise_low_q) + 37'sd32767) >>> 16);
    end
  end

endmodule
