// Four-times polyphase interpolator of one band, two composite samples a cycle.
module cfr_interpolator
  import cfr_pkg::*;
  import cfr_tables_pkg::*;
(
  input  logic                clk,
  input  logic                restart,
  input  logic                scan_en,

  // PASS INPUT
  input  logic                ird_valid,
  input  logic [31:0]         ird_data,
  input  cfr_tag_t            ird_tag,
  input  logic                ird_first,
  input  logic [5:0]          hist_valid,

  // COMPOSITE SAMPLES
  output logic                u_valid,
  output logic                u_first,
  output cfr_tag_t            u_tag,
  output logic [1:0][16:0]    u_i,
  output logic [1:0][16:0]    u_q,

  // SUBTRACTOR TAIL
  output logic                tail_load,
  output logic [6:0][31:0]    tail
);

  localparam int HISTORY = 8;
  localparam int HALF = HISTORY / 2;
  localparam int LENGTH = 4 * HISTORY - 1;
  localparam int CENTRE = (LENGTH - 1) / 2;
  localparam longint SAMPLE_LOW = -32768;
  localparam longint SAMPLE_HIGH = 32767;
  localparam longint PAIR_LOW = 2 * SAMPLE_LOW;
  localparam longint PAIR_HIGH = 2 * SAMPLE_HIGH;
  localparam logic signed [35:0] ROUNDING = 36'sd16384;

  // WIDTH ARITHMETIC
  function automatic int signed_width(longint low, longint high);
    int width;
    width = 1;
    while (low < -(64'sd1 <<< (width - 1)) || high > (64'sd1 <<< (width - 1)) - 1) begin
      width = width + 1;
    end
    return width;
  endfunction

  function automatic int trailing_zeros(longint value);
    int count;
    count = 0;
    while (value != 0 && (value & 1) == 0) begin
      value = value >>> 1;
      count = count + 1;
    end
    return count;
  endfunction

  function automatic longint product_low(longint factor, longint low, longint high);
    return (factor < 0) ? factor * high : factor * low;
  endfunction

  function automatic longint product_high(longint factor, longint low, longint high);
    return (factor < 0) ? factor * low : factor * high;
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  // Nonzero digits of the canonical signed-digit form
  function automatic int digits(longint value);
    int count;
    longint rest;
    count = 0;
    rest = value;
    while (rest != 0) begin
      if ((rest & 1) != 0) begin
        rest = rest - (2 - (rest & 3));
        count = count + 1;
      end
      rest = rest >>> 1;
    end
    return count;
  endfunction

  // PHASE 0 AND 2 TERMS
  // Pair k joins taps h0[k] (near) and h0[7 - k] (far); the one with fewer
  // digits becomes the common tap.
  function automatic longint near_tap(int k);
    return longint'(INTERPOLATOR_TAP[4 * k]);
  endfunction

  function automatic longint far_tap(int k);
    return longint'(INTERPOLATOR_TAP[4 * (HISTORY - 1 - k)]);
  endfunction

  function automatic bit near_common(int k);
    return digits(near_tap(k)) <= digits(far_tap(k));
  endfunction

  function automatic longint term_tap(int t);
    int k;
    k = t / 2;
    if (t % 2 == 0) begin
      return near_common(k) ? near_tap(k) : far_tap(k);
    end
    return near_common(k) ? far_tap(k) - near_tap(k) : near_tap(k) - far_tap(k);
  endfunction

  function automatic longint term_low(int t);
    return (t % 2 == 0) ? product_low(term_tap(t), PAIR_LOW, PAIR_HIGH)
                        : product_low(term_tap(t), SAMPLE_LOW, SAMPLE_HIGH);
  endfunction

  function automatic longint term_high(int t);
    return (t % 2 == 0) ? product_high(term_tap(t), PAIR_LOW, PAIR_HIGH)
                        : product_high(term_tap(t), SAMPLE_LOW, SAMPLE_HIGH);
  endfunction

  function automatic longint group_low(int first, int last);
    longint total;
    total = 0;
    for (int t = first; t <= last; t++) begin
      total = total + term_low(t);
    end
    return total;
  endfunction

  function automatic longint group_high(int first, int last);
    longint total;
    total = 0;
    for (int t = first; t <= last; t++) begin
      total = total + term_high(t);
    end
    return total;
  endfunction

  // PHASE 1 AND 3 TERMS
  function automatic longint odd_low(int first, int last);
    longint total;
    total = 0;
    for (int k = first; k <= last; k++) begin
      total = total + product_low(longint'(INTERPOLATOR_TAP[4 * k + 1]), PAIR_LOW, PAIR_HIGH);
    end
    return total;
  endfunction

  function automatic longint odd_high(int first, int last);
    longint total;
    total = 0;
    for (int k = first; k <= last; k++) begin
      total = total + product_high(longint'(INTERPOLATOR_TAP[4 * k + 1]), PAIR_LOW, PAIR_HIGH);
    end
    return total;
  endfunction

  // Largest magnitude of any phase's sum, for a sample range of one sign
  function automatic longint gain_bound();
    longint even_sum;
    longint odd_sum;
    even_sum = 0;
    odd_sum = 0;
    for (int k = 0; k < HISTORY; k++) begin
      even_sum = even_sum + magnitude(longint'(INTERPOLATOR_TAP[4 * k]));
      odd_sum = odd_sum + magnitude(longint'(INTERPOLATOR_TAP[4 * k + 1]));
    end
    return (even_sum > odd_sum) ? even_sum : odd_sum;
  endfunction

  // TAP CHECKS
  // Phases 0 and 2 share the products of the folded sample pairs, phase 1 folds
  // its samples in pairs and phase 3 is the centre tap alone. The output needs
  // no saturation because no phase gain reaches two.
  for (genvar t = 0; t < LENGTH; t++) begin : g_tap_check
    if (INTERPOLATOR_TAP[t] != INTERPOLATOR_TAP[LENGTH - 1 - t]) begin : g_symmetry
      $error("interpolator taps must be symmetric");
    end
    if (t % 4 == 3 && t != CENTRE && INTERPOLATOR_TAP[t] != 0) begin : g_phase_three
      $error("phase 3 of the interpolator must hold the centre tap alone");
    end
    if (t % 4 != 3 && INTERPOLATOR_TAP[t] == 0) begin : g_nonzero
      $error("phases 0 to 2 of the interpolator must have no zero tap");
    end
  end

  if (gain_bound() >= 64'sd2 * 32768) begin : g_gain_check
    $error("interpolator output would need more than 17 bits");
  end

  // INPUT REGISTERS
  // The pass input and the history flags come from the far side of the band and
  // fan out widely, so they are registered here first.
  logic                input_valid;
  logic [31:0]         input_data;
  cfr_tag_t            input_tag;
  logic                input_first;
  logic [5:0]          saved_contexts;

  always_ff @(posedge clk) begin
    if (restart) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= ird_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= ird_data;
    input_tag <= ird_tag;
    input_first <= ird_first;
    saved_contexts <= hist_valid;
  end

  // CONTEXT SWITCH
  logic                swap;
  logic                context_valid;
  cfr_tag_t            context_tag;
  logic [1:0]          following_pass;
  logic [31:0]         history [HISTORY];
  logic [255:0]        history_word;

  assign swap = input_valid & input_first;
  assign following_pass = (context_tag.pass == 2'd3) ? 2'd1 : context_tag.pass + 2'd1;

  always_ff @(posedge clk) begin
    if (restart) begin
      context_valid <= 1'b0;
    end
    else if (swap) begin
      context_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      context_tag <= input_tag;
    end
  end

  // STATE MEMORIES
  // The outgoing context's last eight samples are written in the swap cycle,
  // while the history still holds them. The next context of that path is
  // restored one cycle later from the same macro.
  logic                save;
  logic                swapped;
  logic                restore_path;
  logic [1:0]          restore_address;
  logic [1:0][HISTORY - 2:0][31:0] shadow;
  logic [1:0]          shadow_zero;
  logic                new_zero;
  logic [31:0]         new_history [HISTORY - 1];

  assign save = swap & context_valid;

  for (genvar k = 0; k < HISTORY; k++) begin : g_word
    assign history_word[32 * k +: 32] = history[k];
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      swapped <= 1'b0;
    end
    else begin
      swapped <= swap;
    end
  end

  // Paths alternate, so the next context belongs to the other path
  assign restore_path = ~context_tag.path;

  always_ff @(posedge clk) begin
    if (swap) begin
      restore_address <= context_valid ? following_pass - 2'd1 : 2'd0;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_path
    logic          write_here;
    logic          read_here;
    logic [5:0]    address;
    logic [255:0]  read_data;
    logic [3:0]    flags;
    logic          shadow_load;
    logic          shadow_clock;
    logic [32 * (HISTORY - 1) - 1:0] shadow_word;

    assign write_here = save & (context_tag.path == 1'(p));
    assign read_here = swapped & (restore_path == 1'(p));
    assign address = swapped ? {4'd0, restore_address} : {4'd0, context_tag.pass - 2'd1};
    assign flags = {1'b0, saved_contexts[3 * p +: 3]};

    cfr_sram_64x256 u_state (
      .clk        (clk),
      .enable     (write_here | read_here),
      .write      (write_here),
      .address    (address),
      .write_data (history_word),
      .read_data  (read_data)
    );

    always_ff @(posedge clk) begin
      if (restart) begin
        shadow_zero[p] <= 1'b1;
      end
      else if (read_here) begin
        shadow_zero[p] <= ~flags[restore_address];
      end
    end

    // Restore read of this path, a cycle late
    always_ff @(posedge clk) begin
      if (restart) begin
        shadow_load <= 1'b0;
      end
      else begin
        shadow_load <= read_here;
      end
    end

    // Loads in the cycle after its path's restore read
    cfr_clock_gate u_shadow_gate (
      .clock       (clk),
      .enable      (shadow_load),
      .scan_enable (scan_en),
      .gated_clock (shadow_clock)
    );

    // One register per path, since an array written on two gated clocks is
    // not mapped to flops
    always_ff @(posedge shadow_clock) begin
      shadow_word <= read_data[32 * (HISTORY - 1) - 1:0];
    end

    assign shadow[p] = shadow_word;
  end

  // HISTORY
  // history[k] holds x[n - k]; at a swap the new context's restored samples
  // replace the outgoing ones, or zeros while its flag is clear.
  assign new_zero = shadow_zero[input_tag.path];

  always_comb begin
    for (int k = 0; k < HISTORY - 1; k++) begin
      new_history[k] = new_zero ? 32'd0 : shadow[input_tag.path][k];
    end
  end

  logic                history_clock;

  // Loads with each input word
  cfr_clock_gate u_history_gate (
    .clock       (clk),
    .enable      (input_valid),
    .scan_enable (scan_en),
    .gated_clock (history_clock)
  );

  always_ff @(posedge history_clock) begin
    history[0] <= input_data;
    for (int k = 1; k < HISTORY; k++) begin
      history[k] <= input_first ? new_history[k - 1] : history[k - 1];
    end
  end

  // TAIL
  assign tail_load = swapped;

  for (genvar k = 0; k < HISTORY - 1; k++) begin : g_tail
    assign tail[k] = history[HISTORY - 1 - k];
  end

  // STAGE CONTROL
  // A word is held for two cycles: phases 0 and 1 in the first, 2 and 3 in the second
  logic                loaded;
  logic                second_half;
  logic [3:0]          stage_valid;
  logic [3:0]          stage_start;
  logic [2:1]          stage_second;

  always_ff @(posedge clk) begin
    if (restart) begin
      loaded <= 1'b0;
      second_half <= 1'b0;
      stage_valid <= '0;
      stage_start <= '0;
    end
    else begin
      loaded <= input_valid;
      second_half <= loaded;
      stage_valid <= {stage_valid[2:0], loaded | second_half};
      stage_start <= {stage_start[2:0], swapped};
    end
  end

  always_ff @(posedge clk) begin
    stage_second <= {stage_second[1], second_half};
  end

  always_ff @(posedge clk) begin
    if (stage_start[2]) begin
      u_tag <= context_tag;
    end
  end

  assign u_valid = stage_valid[3];
  assign u_first = stage_start[3];

  // SAMPLE PAIRS
  // Phase 0 weighs x[k] by h0[k] and x[7 - k] by h0[7 - k], phase 2 the other way
  // round. Each tap pair is split into a common tap on x[k] + x[7 - k] and the
  // difference of the two taps on one single sample, which is the only operand
  // that changes between the phases.
  logic signed [16:0]  pair_i [HALF];
  logic signed [16:0]  pair_q [HALF];
  logic signed [15:0]  single_i [HALF];
  logic signed [15:0]  single_q [HALF];
  logic signed [15:0]  centre_i;
  logic signed [15:0]  centre_q;

  // One copy of the phase select per pair keeps its fanout to 32 multiplexers
  logic [HALF - 1:0]   phase_two;
  logic                pair_clock;

  always_ff @(posedge clk) begin
    phase_two <= {HALF{loaded}};
  end

  // Loads in the first cycle of a word. The history changes only as such a
  // cycle starts, so the pairs hold what loading every cycle would give.
  cfr_clock_gate u_pair_gate (
    .clock       (clk),
    .enable      (loaded),
    .scan_enable (scan_en),
    .gated_clock (pair_clock)
  );

  for (genvar k = 0; k < HALF; k++) begin : g_pair
    localparam bit NEAR_COMMON = near_common(k);

    always_ff @(posedge pair_clock) begin
      pair_i[k] <= 17'(signed'(history[k][15:0])) + 17'(signed'(history[HISTORY - 1 - k][15:0]));
      pair_q[k] <= 17'(signed'(history[k][31:16])) + 17'(signed'(history[HISTORY - 1 - k][31:16]));
    end

    always_ff @(posedge clk) begin
      if (phase_two[k] == NEAR_COMMON) begin
        single_i[k] <= history[k][15:0];
        single_q[k] <= history[k][31:16];
      end
      else begin
        single_i[k] <= history[HISTORY - 1 - k][15:0];
        single_q[k] <= history[HISTORY - 1 - k][31:16];
      end
    end
  end

  always_ff @(posedge pair_clock) begin
    centre_i <= history[CENTRE / 4][15:0];
    centre_q <= history[CENTRE / 4][31:16];
  end

  // LANE 0: PHASES 0 AND 2
  // Terms 2k and 2k + 1 are the common and the difference product of pair k
  logic signed [35:0]  even_term_i [HISTORY];
  logic signed [35:0]  even_term_q [HISTORY];
  logic                common_clock;

  // Loads in the second cycle of a word, the first with new pairs
  cfr_clock_gate u_common_gate (
    .clock       (clk),
    .enable      (second_half),
    .scan_enable (scan_en),
    .gated_clock (common_clock)
  );

  for (genvar t = 0; t < HISTORY; t++) begin : g_even
    localparam longint COEFFICIENT = term_tap(t);
    localparam int SHIFT = trailing_zeros(COEFFICIENT);
    localparam longint FACTOR = COEFFICIENT >>> SHIFT;
    localparam int WIDTH = signed_width(term_low(t) >>> SHIFT, term_high(t) >>> SHIFT);
    logic signed [WIDTH - 1:0] product_i;
    logic signed [WIDTH - 1:0] product_q;

    if (t % 2 == 0) begin : g_common
      always_ff @(posedge common_clock) begin
        product_i <= WIDTH'(pair_i[t / 2] * FACTOR);
        product_q <= WIDTH'(pair_q[t / 2] * FACTOR);
      end
    end
    else begin : g_difference
      always_ff @(posedge clk) begin
        product_i <= WIDTH'(single_i[t / 2] * FACTOR);
        product_q <= WIDTH'(single_q[t / 2] * FACTOR);
      end
    end

    assign even_term_i[t] = 36'(product_i) <<< SHIFT;
    assign even_term_q[t] = 36'(product_q) <<< SHIFT;
  end

  // Three terms to a partial sum, so that each sum holds one carry-save level
  localparam int EVEN_GROUPS = (HISTORY + 2) / 3;

  logic signed [35:0]  even_sum_i [EVEN_GROUPS];
  logic signed [35:0]  even_sum_q [EVEN_GROUPS];
  logic signed [35:0]  even_partial_i [EVEN_GROUPS];
  logic signed [35:0]  even_partial_q [EVEN_GROUPS];

  for (genvar g = 0; g < EVEN_GROUPS; g++) begin : g_even_group
    localparam int FIRST = 3 * g;
    localparam int LAST = (3 * g + 2 < HISTORY) ? 3 * g + 2 : HISTORY - 1;
    localparam int WIDTH = signed_width(group_low(FIRST, LAST), group_high(FIRST, LAST));
    logic signed [WIDTH - 1:0] partial_i;
    logic signed [WIDTH - 1:0] partial_q;

    always_comb begin
      even_sum_i[g] = '0;
      even_sum_q[g] = '0;
      for (int t = FIRST; t <= LAST; t++) begin
        even_sum_i[g] = even_sum_i[g] + even_term_i[t];
        even_sum_q[g] = even_sum_q[g] + even_term_q[t];
      end
    end

    always_ff @(posedge clk) begin
      partial_i <= WIDTH'(even_sum_i[g]);
      partial_q <= WIDTH'(even_sum_q[g]);
    end

    assign even_partial_i[g] = 36'(partial_i);
    assign even_partial_q[g] = 36'(partial_q);
  end

  logic signed [35:0]  even_total_i;
  logic signed [35:0]  even_total_q;

  always_comb begin
    even_total_i = ROUNDING;
    even_total_q = ROUNDING;
    for (int g = 0; g < EVEN_GROUPS; g++) begin
      even_total_i = even_total_i + even_partial_i[g];
      even_total_q = even_total_q + even_partial_q[g];
    end
  end

  always_ff @(posedge clk) begin
    u_i[0] <= 17'(even_total_i >>> 15);
    u_q[0] <= 17'(even_total_q >>> 15);
  end

  // LANE 1: PHASES 1 AND 3
  logic signed [35:0]  odd_term_i [HALF];
  logic signed [35:0]  odd_term_q [HALF];
  logic                odd_clock;

  // Loads in the second cycle of a word, the first with new pairs and centre
  cfr_clock_gate u_odd_gate (
    .clock       (clk),
    .enable      (second_half),
    .scan_enable (scan_en),
    .gated_clock (odd_clock)
  );

  for (genvar k = 0; k < HALF; k++) begin : g_odd
    localparam longint COEFFICIENT = longint'(INTERPOLATOR_TAP[4 * k + 1]);
    localparam int SHIFT = trailing_zeros(COEFFICIENT);
    localparam longint FACTOR = COEFFICIENT >>> SHIFT;
    localparam int WIDTH = signed_width(product_low(FACTOR, PAIR_LOW, PAIR_HIGH),
                                        product_high(FACTOR, PAIR_LOW, PAIR_HIGH));
    logic signed [WIDTH - 1:0] product_i;
    logic signed [WIDTH - 1:0] product_q;

    always_ff @(posedge odd_clock) begin
      product_i <= WIDTH'(pair_i[k] * FACTOR);
      product_q <= WIDTH'(pair_q[k] * FACTOR);
    end

    assign odd_term_i[k] = 36'(product_i) <<< SHIFT;
    assign odd_term_q[k] = 36'(product_q) <<< SHIFT;
  end

  localparam longint CENTRE_COEFFICIENT = longint'(INTERPOLATOR_TAP[CENTRE]);
  localparam int CENTRE_SHIFT = trailing_zeros(CENTRE_COEFFICIENT);
  localparam longint CENTRE_FACTOR = CENTRE_COEFFICIENT >>> CENTRE_SHIFT;
  localparam int CENTRE_WIDTH = signed_width(product_low(CENTRE_FACTOR, SAMPLE_LOW, SAMPLE_HIGH),
                                             product_high(CENTRE_FACTOR, SAMPLE_LOW, SAMPLE_HIGH));

  logic signed [CENTRE_WIDTH - 1:0] centre_product_i;
  logic signed [CENTRE_WIDTH - 1:0] centre_product_q;

  always_ff @(posedge odd_clock) begin
    centre_product_i <= CENTRE_WIDTH'(centre_i * CENTRE_FACTOR);
    centre_product_q <= CENTRE_WIDTH'(centre_q * CENTRE_FACTOR);
  end

  // Two products to a partial sum; in the second cycle of a word the centre tap
  // takes the first partial sum and the second is zero
  localparam longint CENTRE_LOW = product_low(CENTRE_COEFFICIENT, SAMPLE_LOW, SAMPLE_HIGH);
  localparam longint CENTRE_HIGH = product_high(CENTRE_COEFFICIENT, SAMPLE_LOW, SAMPLE_HIGH);

  logic signed [35:0]  odd_partial_i [2];
  logic signed [35:0]  odd_partial_q [2];

  for (genvar g = 0; g < 2; g++) begin : g_odd_group
    localparam int FIRST = g * HALF / 2;
    localparam int LAST = (g + 1) * HALF / 2 - 1;
    localparam longint LOW = (g == 0 && CENTRE_LOW < odd_low(FIRST, LAST)) ? CENTRE_LOW : odd_low(FIRST, LAST);
    localparam longint HIGH = (g == 0 && CENTRE_HIGH > odd_high(FIRST, LAST)) ? CENTRE_HIGH : odd_high(FIRST, LAST);
    localparam int WIDTH = signed_width(LOW, HIGH);
    logic signed [35:0]        odd_sum_i;
    logic signed [35:0]        odd_sum_q;
    logic signed [WIDTH - 1:0] partial_i;
    logic signed [WIDTH - 1:0] partial_q;

    always_comb begin
      odd_sum_i = '0;
      odd_sum_q = '0;
      for (int k = FIRST; k <= LAST; k++) begin
        odd_sum_i = odd_sum_i + odd_term_i[k];
        odd_sum_q = odd_sum_q + odd_term_q[k];
      end
    end

    always_ff @(posedge clk) begin
      if (!stage_second[2]) begin
        partial_i <= WIDTH'(odd_sum_i);
        partial_q <= WIDTH'(odd_sum_q);
      end
      else if (g == 0) begin
        partial_i <= WIDTH'(36'(centre_product_i) <<< CENTRE_SHIFT);
        partial_q <= WIDTH'(36'(centre_product_q) <<< CENTRE_SHIFT);
      end
      else begin
        partial_i <= '0;
        partial_q <= '0;
      end
    end

    assign odd_partial_i[g] = 36'(partial_i);
    assign odd_partial_q[g] = 36'(partial_q);
  end

  always_ff @(posedge clk) begin
    u_i[1] <= 17'((odd_partial_i[0] + odd_partial_i[1] + ROUNDING) >>> 15);
    u_q[1] <= 17'((odd_partial_q[0] + odd_partial_q[1] + ROUNDING) >>> 15);
  end

endmodule
