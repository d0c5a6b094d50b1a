// Composite sum and envelope clipper of both lanes, driving the noise bus.
module cfr_clipper
  import cfr_pkg::*;
  import cfr_tables_pkg::*;
(
  input  logic                        clk,
  input  logic                        restart,
  input  logic                        scan_en,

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
  output logic [1:0][9:0]             nz_theta_b,

  // CLIP STATISTICS
  output logic [1:0]                  stats_latch,
  output logic [1:0]                  stats_publish,
  output logic [2:0][10:0]            stats_published
);

  // Register stages from the input (1) to the noise (13)
  localparam int STAGES = 13;

  // Read request to the noise bus: buffer read 2, interpolator 6, mixer 4
  if (2 + 6 + 4 + STAGES != FRONT_DEPTH) begin : g_depth_check
    $error("FRONT_DEPTH in cfr_pkg must equal the front end's latency");
  end

  // Last cycle of a context to the publication of its counts: read request to
  // the clipper 12, clip decision 7, accumulator 1, published copy 1, and in the
  // register unit the strobe 1 and the published words 1
  localparam int PUBLISH_DEPTH = 2 + 6 + 4 + 7 + 1 + 1 + 2;

  if (CLIP_PUBLISH_DEPTH < 2 || CLIP_PUBLISH_DEPTH > 512 || CLIP_PUBLISH_DEPTH != PUBLISH_DEPTH) begin : g_publish_check
    $error("CLIP_PUBLISH_DEPTH in cfr_pkg must lie in 2 to 512 and equal the clip statistics' latency");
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

  // Context span, high while the first sample is in stages 1 to 12
  logic                span;
  logic                span_clock;

  always_ff @(posedge clk) begin
    if (restart) begin
      span <= 1'b0;
    end
    else begin
      span <= start | (stage_start[STAGES - 2:1] != '0);
    end
  end

  // Loads in the span, which holds every stage_start load of the threshold and its square.
  // The threshold products follow next_threshold, which changes only at start.
  cfr_clock_gate u_span_gate (
    .clock       (clk),
    .enable      (span),
    .scan_enable (scan_en),
    .gated_clock (span_clock)
  );

  // THRESHOLD
  // Each stage that uses the threshold takes the new context's value as its
  // first sample arrives there. The start registers load before the span opens.
  cfr_tag_t            next_tag;
  logic [17:0]         next_threshold;
  logic [17:0]         threshold [2];
  logic [11:0]         threshold_high_square;
  logic [11:0]         threshold_high_middle;
  logic [11:0]         threshold_high_low;
  logic [11:0]         threshold_middle_square;
  logic [11:0]         threshold_middle_low;
  logic [11:0]         threshold_low_square;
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

  // T T from three 6-bit chunks, as the composite squares below
  always_ff @(posedge span_clock) begin
    threshold_high_square <= next_threshold[17:12] * next_threshold[17:12];
    threshold_high_middle <= next_threshold[17:12] * next_threshold[11:6];
    threshold_high_low <= next_threshold[17:12] * next_threshold[5:0];
    threshold_middle_square <= next_threshold[11:6] * next_threshold[11:6];
    threshold_middle_low <= next_threshold[11:6] * next_threshold[5:0];
    threshold_low_square <= next_threshold[5:0] * next_threshold[5:0];
    next_square <= (36'(threshold_high_square) << 24) + (36'(threshold_high_middle) << 19) + (36'(threshold_high_low) << 13)
                 + (36'(threshold_middle_square) << 12) + (36'(threshold_middle_low) << 7) + 36'(threshold_low_square);
  end

  always_ff @(posedge span_clock) begin
    if (stage_start[4]) begin
      square <= next_square;
    end
  end

  // One copy for each lane's gain products
  always_ff @(posedge span_clock) begin
    if (stage_start[6]) begin
      threshold[0] <= next_threshold;
      threshold[1] <= next_threshold;
    end
  end

  // NOISE BUS CONTROL
  logic [9:1]          pair_index;

  always_ff @(posedge span_clock) begin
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
  logic [1:0]          stats_clip;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    // The shifted samples of band B come from the far side of the block, so
    // both bands are registered here before the composite sum.
    logic signed [17:0]  sample_a_i;
    logic signed [17:0]  sample_a_q;
    logic signed [17:0]  sample_b_i;
    logic signed [17:0]  sample_b_q;

    always_ff @(posedge clk) begin
      sample_a_i <= a_i[lane];
      sample_a_q <= a_q[lane];
      sample_b_i <= b_i[lane];
      sample_b_q <= b_q[lane];
    end

    // Composite, held until the noise products
    logic signed [18:0]  composite_i [2:STAGES - 2];
    logic signed [18:0]  composite_q [2:STAGES - 2];

    always_ff @(posedge clk) begin
      composite_i[2] <= 19'(sample_a_i) + 19'(sample_b_i);
      composite_q[2] <= 19'(sample_a_q) + 19'(sample_b_q);
      for (int k = 3; k <= STAGES - 2; k++) begin
        composite_i[k] <= composite_i[k - 1];
        composite_q[k] <= composite_q[k - 1];
      end
    end

    // Squares: each component splits into a signed upper 7 and two unsigned 6-bit chunks
    logic [12:0]         high_square_i;
    logic signed [12:0]  high_middle_i;
    logic signed [12:0]  high_low_i;
    logic [11:0]         middle_square_i;
    logic [11:0]         middle_low_i;
    logic [11:0]         low_square_i;
    logic [12:0]         high_square_q;
    logic signed [12:0]  high_middle_q;
    logic signed [12:0]  high_low_q;
    logic [11:0]         middle_square_q;
    logic [11:0]         middle_low_q;
    logic [11:0]         low_square_q;

    always_ff @(posedge clk) begin
      high_square_i <= 13'(signed'(composite_i[2][18:12]) * signed'(composite_i[2][18:12]));
      high_middle_i <= signed'(composite_i[2][18:12]) * signed'({1'b0, composite_i[2][11:6]});
      high_low_i <= signed'(composite_i[2][18:12]) * signed'({1'b0, composite_i[2][5:0]});
      middle_square_i <= composite_i[2][11:6] * composite_i[2][11:6];
      middle_low_i <= composite_i[2][11:6] * composite_i[2][5:0];
      low_square_i <= composite_i[2][5:0] * composite_i[2][5:0];
      high_square_q <= 13'(signed'(composite_q[2][18:12]) * signed'(composite_q[2][18:12]));
      high_middle_q <= signed'(composite_q[2][18:12]) * signed'({1'b0, composite_q[2][11:6]});
      high_low_q <= signed'(composite_q[2][18:12]) * signed'({1'b0, composite_q[2][5:0]});
      middle_square_q <= composite_q[2][11:6] * composite_q[2][11:6];
      middle_low_q <= composite_q[2][11:6] * composite_q[2][5:0];
      low_square_q <= composite_q[2][5:0] * composite_q[2][5:0];
    end

    // Bit 1 of a square is zero and bit 0 is bit 0 of its root, so neither is stored
    logic [36:2]         square_i;
    logic [36:2]         square_q;

    always_ff @(posedge clk) begin
      square_i <= 35'(((37'(high_square_i) << 24) + (37'(high_middle_i) << 19) + (37'(high_low_i) << 13)
                     + (37'(middle_square_i) << 12) + (37'(middle_low_i) << 7) + 37'(low_square_i)) >> 2);
      square_q <= 35'(((37'(high_square_q) << 24) + (37'(high_middle_q) << 19) + (37'(high_low_q) << 13)
                     + (37'(middle_square_q) << 12) + (37'(middle_low_q) << 7) + 37'(low_square_q)) >> 2);
    end

    logic [37:0]         power;

    always_ff @(posedge clk) begin
      power <= 38'({square_i, 1'b0, composite_i[4][0]}) + 38'({square_q, 1'b0, composite_q[4][0]});
    end

    // Normalisation: the leading nonzero bit pair of the power, and the clip
    // decision in two halves
    logic [18:0]         lead_next;
    logic [4:0]          half_length_next;
    logic [18:0]         lead;
    logic [4:0]          half_length;
    logic [37:0]         normal_power;
    logic [37:0]         square_wide;
    logic                above_high;
    logic                equal_high;
    logic                above_low;

    assign square_wide = 38'(square);

    always_comb begin
      lead_next = '0;
      half_length_next = '0;
      for (int pair = 0; pair < 19; pair++) begin
        if (power[2 * pair +: 2] != 2'd0) begin
          lead_next = 19'(1) << pair;
          half_length_next = 5'(pair + 1);
        end
      end
    end

    always_ff @(posedge clk) begin
      lead <= lead_next;
      half_length <= half_length_next;
      normal_power <= power;
      above_high <= power[37:19] > square_wide[37:19];
      equal_high <= power[37:19] == square_wide[37:19];
      above_low <= power[18:0] > square_wide[18:0];
    end

    // Clip decision, inverse root of the normalised power and gain shift
    logic [45:0]         shifted_power;
    logic [7:0]          root_index;
    logic                clip [7:10];
    logic                short_power [7:10];
    logic [4:0]          gain_shift [7:9];
    logic [13:0]         root;

    assign shifted_power = {normal_power, 8'd0};

    always_comb begin
      root_index = '0;
      for (int pair = 0; pair < 19; pair++) begin
        root_index = root_index | (lead[pair] ? shifted_power[2 * pair + 9 -: 8] : 8'd0);
      end
    end

    always_ff @(posedge clk) begin
      clip[7] <= above_high | (equal_high & above_low);
      short_power[7] <= (half_length == 5'd1);
      gain_shift[7] <= half_length - 5'd2;
      // Indices below 64 come only from a zero power, which never clips
      root <= INVERSE_ROOT[root_index][13:0];
      for (int k = 8; k <= 10; k++) begin
        clip[k] <= clip[k - 1];
        short_power[k] <= short_power[k - 1];
      end
      for (int k = 8; k <= 9; k++) begin
        gain_shift[k] <= gain_shift[k - 1];
      end
    end

    assign stats_clip[lane] = clip[7];

    // Gain: G = min(rnd(T R, s), 65536), carried on as H = 65536 - G. The root
    // R = {1, root} splits into three 5-bit chunks.
    logic [22:0]         gain_high;
    logic [22:0]         gain_middle;
    logic [22:0]         gain_low;
    logic [32:0]         gain_sum;

    always_ff @(posedge clk) begin
      gain_high <= threshold[lane] * {1'b1, root[13:10]};
      gain_middle <= threshold[lane] * root[9:5];
      gain_low <= threshold[lane] * root[4:0];
    end

    always_ff @(posedge clk) begin
      gain_sum <= (33'(gain_high) << 10) + (33'(gain_middle) << 5) + 33'(gain_low);
    end

    // Rounding after the shift: with t = 2 T R >> s, rnd(T R, s) = (t + 1) >> 1
    logic [33:0]         doubled_shifted;
    logic [16:0]         half_gain;
    logic                large_gain;

    assign doubled_shifted = {gain_sum, 1'b0} >> gain_shift[9];

    always_ff @(posedge clk) begin
      half_gain <= doubled_shifted[16:0];
      large_gain <= doubled_shifted[33:17] != 17'd0;
    end

    logic [16:0]         complement;

    always_ff @(posedge clk) begin
      if (!clip[10]) begin
        complement <= 17'd0;
      end
      else if (short_power[10]) begin
        complement <= 17'd65536;
      end
      else if (large_gain || half_gain == 17'h1FFFF) begin
        complement <= 17'd0;
      end
      else begin
        complement <= 17'd65536 - 17'(half_gain[16:1]) - 17'(half_gain[0]);
      end
    end

    // Noise: e = c - rnd(c G, 16) = (c H + 32767) >> 16, with H in chunks of 6, 5 and 6 bits
    logic signed [24:0]  noise_high_i;
    logic signed [23:0]  noise_middle_i;
    logic signed [24:0]  noise_low_i;
    logic signed [24:0]  noise_high_q;
    logic signed [23:0]  noise_middle_q;
    logic signed [24:0]  noise_low_q;

    always_ff @(posedge clk) begin
      noise_high_i <= composite_i[STAGES - 2] * signed'({1'b0, complement[16:11]});
      noise_middle_i <= composite_i[STAGES - 2] * signed'({1'b0, complement[10:6]});
      noise_low_i <= composite_i[STAGES - 2] * signed'({1'b0, complement[5:0]});
      noise_high_q <= composite_q[STAGES - 2] * signed'({1'b0, complement[16:11]});
      noise_middle_q <= composite_q[STAGES - 2] * signed'({1'b0, complement[10:6]});
      noise_low_q <= composite_q[STAGES - 2] * signed'({1'b0, complement[5:0]});
    end

    always_ff @(posedge clk) begin
      nz_ei[lane] <= 19'(((37'(noise_high_i) <<< 11) + (37'(noise_middle_i) <<< 6) + 37'(noise_low_i) + 37'sd32767) >>> 16);
      nz_eq[lane] <= 19'(((37'(noise_high_q) <<< 11) + (37'(noise_middle_q) <<< 6) + 37'(noise_low_q) + 37'sd32767) >>> 16);
    end
  end

  // CLIP STATISTICS
  logic                stats_last;
  logic                stats_path;
  logic [1:0]          stats_pass;
  logic [10:0]         stats_count;
  logic [1:0][1:0][10:0] stats_stage;   // path, pass - 1
  logic                stats_clock;

  // Both lanes' clip decisions of a context are added at stage 7
  always_ff @(posedge clk) begin
    if (restart) begin
      stats_count <= 11'd0;
    end
    else if (stage_valid[7]) begin
      stats_count <= (stage_start[7] ? 11'd0 : stats_count) + 11'(stats_clip[0]) + 11'(stats_clip[1]);
    end
  end

  // Last pair of a context, followed by a new context or by none
  always_ff @(posedge clk) begin
    if (restart) begin
      stats_last <= 1'b0;
    end
    else begin
      stats_last <= stage_valid[7] & (stage_start[6] | ~stage_valid[6]);
    end
  end

  // The path and pass are taken a stage later than the decisions, so that they
  // still hold in the cycle after the context's last pair.
  always_ff @(posedge span_clock) begin
    if (stage_start[7]) begin
      stats_path <= next_tag.path;
      stats_pass <= next_tag.pass;
    end
  end

  // Loads with stats_last or restart. A context followed by none ends outside the span.
  cfr_clock_gate u_stats_gate (
    .clock       (clk),
    .enable      (stats_last | restart),
    .scan_enable (scan_en),
    .gated_clock (stats_clock)
  );

  // Staged counts of passes 1 and 2 by path
  always_ff @(posedge stats_clock) begin
    if (restart) begin
      stats_stage <= '0;
    end
    else if (stats_last && stats_pass != 2'd3) begin
      stats_stage[stats_path][stats_pass[1]] <= stats_count;
    end
  end

  // Published copy and strobes to the register unit
  always_ff @(posedge stats_clock) begin
    if (stats_last && stats_pass == 2'd3) begin
      stats_published <= {stats_count, stats_stage[stats_path]};
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      stats_latch <= 2'd0;
      stats_publish <= 2'd0;
    end
    else begin
      for (int path = 0; path < 2; path++) begin
        stats_latch[path] <= stats_last & (stats_pass == 2'd1) & (stats_path == 1'(path));
        stats_publish[path] <= stats_last & (stats_pass == 2'd3) & (stats_path == 1'(path));
      end
    end
  end

endmodule
