// Shifts the clipping noise back to one band and filters it down to the band rate.
module cfr_separator
  import cfr_pkg::*;
#(
  parameter int BAND = 0,
  parameter int FRONT_DEPTH = cfr_pkg::FRONT_DEPTH
)
(
  input  logic                        clk,
  input  logic                        restart,
  input  logic                        scan_en,

  // NOISE BUS
  input  logic                        nz_valid,
  input  logic                        nz_first,
  input  cfr_tag_t                    nz_tag,
  input  logic [9:0]                  nz_m,
  input  logic [1:0][18:0]            nz_ei,
  input  logic [1:0][18:0]            nz_eq,
  input  logic [1:0][9:0]             nz_theta_a,
  input  logic [1:0][9:0]             nz_theta_b,

  // CONTEXT STATE
  input  logic [5:0]                  hist_valid,
  input  logic [1:0][1:0][15:0][15:0] cfg_coef,

  // BAND-RATE NOISE
  output logic                        n_valid,
  output logic [17:0]                 n_i,
  output logic [17:0]                 n_q,
  output logic [7:0]                  n_word,
  output cfr_tag_t                    n_tag
);

  localparam int HISTORY = 30;
  localparam int TAPS = 16;
  localparam int CONTEXTS = 6;

  // Carry-save rows are built at the widest width and cut where a stage needs fewer bits
  localparam int ROW_WIDTH = 39;
  localparam int PRODUCT_WIDTH = 35;
  localparam int SHIFT_ROWS = 9;
  localparam int SHIFT_WIDE_ROWS = 10;
  localparam int FILTER_ROWS = 9;
  localparam int TREE_ROWS = 2 * TAPS + 1;
  localparam int TREE_KEPT = 4;

  // One more output register when needed, so that the noise of each word arrives in an A-slot
  localparam int BASE_DEPTH = 10;
  localparam int ALIGN = (FRONT_DEPTH + BASE_DEPTH + 1) % 2;
  localparam int DEPTH = BASE_DEPTH + ALIGN;

  if (FRONT_DEPTH + DEPTH + 3 != ENGINE_DEPTH) begin : g_depth_check
    $error("ENGINE_DEPTH must equal FRONT_DEPTH + %0d", DEPTH + 3);
  end

  // BOOTH PRODUCTS
  // Radix-4 rows without sign extension. The rows of a product, with its negation bits as one
  // more row, add up to the product minus booth_offset, a non-negative number.
  function automatic logic [2:0] booth_digit(logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {bits[2], two, one};
  endfunction

  function automatic logic [ROW_WIDTH-1:0] booth_row(
    logic [20:0] multiplicand,
    logic [2:0]  digit,
    int          row,
    int          multiplicand_width
  );
    logic [20:0] selected;
    logic [20:0] width_mask;
    selected = ({21{digit[0]}} & multiplicand) | ({21{digit[1]}} & (multiplicand << 1));
    width_mask = (21'(1) << (multiplicand_width + 1)) - 21'(1);
    selected = ((selected ^ {21{digit[2]}}) & width_mask) ^ (21'(1) << multiplicand_width);
    return ROW_WIDTH'(selected) << (2 * row);
  endfunction

  function automatic logic [ROW_WIDTH-1:0] booth_offset(int multiplicand_width, int digits);
    logic [ROW_WIDTH-1:0] offset;
    offset = ROW_WIDTH'(0);
    for (int i = 0; i < digits; i++) begin
      offset = offset - (ROW_WIDTH'(1) << (multiplicand_width + 2 * i));
    end
    return offset;
  endfunction

  function automatic logic [2*ROW_WIDTH-1:0] carry_save(
    logic [ROW_WIDTH-1:0] first,
    logic [ROW_WIDTH-1:0] second,
    logic [ROW_WIDTH-1:0] third
  );
    logic [ROW_WIDTH-1:0] sum;
    logic [ROW_WIDTH-1:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [17:0] saturate_18(logic [23:0] value);
    if (value[23:17] != {7{value[17]}}) begin
      return value[23] ? 18'h20000 : 18'h1FFFF;
    end
    return value[17:0];
  endfunction

  function automatic logic [2:0] context_index(logic path, logic [1:0] pass);
    return path ? 3'(pass) + 3'd2 : 3'(pass) - 3'd1;
  endfunction

  // Both shift-down sums carry the offsets of one 20 x 16 and one 19 x 17 product and the rounding bit
  localparam logic [ROW_WIDTH-1:0] SHIFT_CONSTANT = booth_offset(20, 8) + booth_offset(19, 9) + ROW_WIDTH'(1 << 14);
  localparam logic [ROW_WIDTH-1:0] FILTER_CONSTANT = ROW_WIDTH'(TAPS) * booth_offset(19, 8) + ROW_WIDTH'(1 << 14);

  // INPUT REGISTER
  logic                  input_valid;
  logic                  input_first;
  cfr_tag_t              input_tag;
  logic                  input_kept;
  logic [7:0]            input_word;
  logic [1:0][18:0]      input_noise_i;
  logic [1:0][18:0]      input_noise_q;
  logic [1:0][9:0]       input_theta;

  always_ff @(posedge clk) begin
    if (restart) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= nz_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_first <= nz_first;
    input_tag <= nz_tag;
    input_kept <= nz_m[1];
    input_word <= nz_m[9:2];
    input_noise_i <= nz_ei;
    input_noise_q <= nz_eq;
    input_theta <= (BAND == 0) ? nz_theta_a : nz_theta_b;
  end

  // Lane 0 index even
  always_ff @(posedge clk) begin
    if (!restart && nz_valid) begin
      assert (!nz_m[0])
      else $error("noise bus lane 0 index is odd");
    end
  end

  // SINE TABLE
  logic                  table_valid;
  logic                  table_first;
  cfr_tag_t              table_tag;
  logic                  table_kept;
  logic [7:0]            table_word;
  logic [1:0][18:0]      table_noise_i;
  logic [1:0][18:0]      table_noise_q;
  logic [1:0][1:0]       table_quadrant;
  logic [1:0][14:0]      table_sine;
  logic [1:0][14:0]      table_cosine;

  always_ff @(posedge clk) begin
    if (restart) begin
      table_valid <= 1'b0;
    end
    else begin
      table_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    table_first <= input_first;
    table_tag <= input_tag;
    table_kept <= input_kept;
    table_word <= input_word;
    table_noise_i <= input_noise_i;
    table_noise_q <= input_noise_q;
    for (int lane = 0; lane < LANES; lane++) begin
      table_quadrant[lane] <= input_theta[lane][9:8];
      table_sine[lane] <= cfr_tables_pkg::SINE_TABLE[9'(input_theta[lane][7:0])][14:0];
      table_cosine[lane] <= cfr_tables_pkg::SINE_TABLE[9'd256 - 9'(input_theta[lane][7:0])][14:0];
    end
  end

  // ROTATION OPERANDS
  // Three products per lane: cos (eI + eQ), eQ (sin - cos) and -eI (cos + sin). The quadrant picks
  // magnitudes from the fine-angle table values, and its signs go into the Booth digits.
  logic                  operand_valid;
  logic                  operand_first;
  cfr_tag_t              operand_tag;
  logic                  operand_kept;
  logic [7:0]            operand_word;
  logic [1:0][18:0]      operand_noise_i;
  logic [1:0][18:0]      operand_noise_q;
  logic [1:0][19:0]      operand_noise_sum;
  logic [1:0][7:0][2:0]  operand_cosine;
  logic [1:0][8:0][2:0]  operand_minus_difference;
  logic [1:0][8:0][2:0]  operand_minus_sum;

  logic [1:0][7:0][2:0]  cosine_digit;
  logic [1:0][8:0][2:0]  minus_difference_digit;
  logic [1:0][8:0][2:0]  minus_sum_digit;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [16:0] fine_sum;
      logic [16:0] fine_difference;
      logic [16:0] cosine_bits;
      logic [18:0] difference_bits;
      logic [18:0] sum_bits;
      logic        cosine_negative;
      logic        difference_negative;
      logic        sum_negative;

      fine_sum = 17'(table_sine[lane]) + 17'(table_cosine[lane]);
      fine_difference = 17'(table_cosine[lane]) - 17'(table_sine[lane]);
      cosine_bits = {1'b0, table_quadrant[lane][0] ? table_sine[lane] : table_cosine[lane], 1'b0};
      difference_bits = table_quadrant[lane][0] ? {fine_sum[16], fine_sum, 1'b0} : {fine_difference[16], fine_difference, 1'b0};
      sum_bits = table_quadrant[lane][0] ? {fine_difference[16], fine_difference, 1'b0} : {fine_sum[16], fine_sum, 1'b0};
      cosine_negative = table_quadrant[lane][1] ^ table_quadrant[lane][0];
      difference_negative = (table_quadrant[lane][1] == table_quadrant[lane][0]);
      sum_negative = ~table_quadrant[lane][1];

      for (int i = 0; i < 8; i++) begin
        cosine_digit[lane][i] = booth_digit(cosine_bits[2 * i +: 3]) ^ {cosine_negative, 2'b00};
      end
      for (int i = 0; i < 9; i++) begin
        minus_difference_digit[lane][i] = booth_digit(difference_bits[2 * i +: 3]) ^ {difference_negative, 2'b00};
        minus_sum_digit[lane][i] = booth_digit(sum_bits[2 * i +: 3]) ^ {sum_negative, 2'b00};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      operand_valid <= 1'b0;
    end
    else begin
      operand_valid <= table_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_first <= table_first;
    operand_tag <= table_tag;
    operand_kept <= table_kept;
    operand_word <= table_word;
    operand_noise_i <= table_noise_i;
    operand_noise_q <= table_noise_q;
    operand_cosine <= cosine_digit;
    operand_minus_difference <= minus_difference_digit;
    operand_minus_sum <= minus_sum_digit;
    for (int lane = 0; lane < LANES; lane++) begin
      operand_noise_sum[lane] <= 20'(signed'(table_noise_i[lane])) + 20'(signed'(table_noise_q[lane]));
    end
  end

  // SHIFT-DOWN PRODUCTS
  // Each product is reduced to a carry-save pair, kept modulo 2^35.
  logic                  product_valid;
  logic                  product_first;
  cfr_tag_t              product_tag;
  logic                  product_kept;
  logic [7:0]            product_word;
  logic [1:0][2:0][PRODUCT_WIDTH-1:0] product_sum;
  logic [1:0][2:0][PRODUCT_WIDTH-1:0] product_carry;

  logic [1:0][2:0][PRODUCT_WIDTH-1:0] rotation_sum;
  logic [1:0][2:0][PRODUCT_WIDTH-1:0] rotation_carry;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [ROW_WIDTH-1:0] common [3 * SHIFT_ROWS - 4];
      logic [ROW_WIDTH-1:0] in_phase [3 * SHIFT_WIDE_ROWS - 4];
      logic [ROW_WIDTH-1:0] quadrature [3 * SHIFT_WIDE_ROWS - 4];

      // cos (eI + eQ)
      common[SHIFT_ROWS - 1] = ROW_WIDTH'(0);
      for (int row = 0; row < SHIFT_ROWS - 1; row++) begin
        common[row] = booth_row(21'(signed'(operand_noise_sum[lane])), operand_cosine[lane][row], row, 20);
        common[SHIFT_ROWS - 1][2 * row] = operand_cosine[lane][row][2];
      end
      for (int step = 0; step < SHIFT_ROWS - 2; step++) begin
        {common[SHIFT_ROWS + 2 * step + 1], common[SHIFT_ROWS + 2 * step]} = carry_save(common[3 * step], common[3 * step + 1], common[3 * step + 2]);
      end

      // eQ (sin - cos) and -eI (cos + sin)
      in_phase[SHIFT_WIDE_ROWS - 1] = ROW_WIDTH'(0);
      quadrature[SHIFT_WIDE_ROWS - 1] = ROW_WIDTH'(0);
      for (int row = 0; row < SHIFT_WIDE_ROWS - 1; row++) begin
        in_phase[row] = booth_row(21'(signed'(operand_noise_q[lane])), operand_minus_difference[lane][row], row, 19);
        quadrature[row] = booth_row(21'(signed'(operand_noise_i[lane])), operand_minus_sum[lane][row], row, 19);
        in_phase[SHIFT_WIDE_ROWS - 1][2 * row] = operand_minus_difference[lane][row][2];
        quadrature[SHIFT_WIDE_ROWS - 1][2 * row] = operand_minus_sum[lane][row][2];
      end
      for (int step = 0; step < SHIFT_WIDE_ROWS - 2; step++) begin
        {in_phase[SHIFT_WIDE_ROWS + 2 * step + 1], in_phase[SHIFT_WIDE_ROWS + 2 * step]} = carry_save(in_phase[3 * step], in_phase[3 * step + 1], in_phase[3 * step + 2]);
        {quadrature[SHIFT_WIDE_ROWS + 2 * step + 1], quadrature[SHIFT_WIDE_ROWS + 2 * step]} = carry_save(quadrature[3 * step], quadrature[3 * step + 1], quadrature[3 * step + 2]);
      end

      rotation_sum[lane][0] = common[3 * SHIFT_ROWS - 6][PRODUCT_WIDTH-1:0];
      rotation_carry[lane][0] = common[3 * SHIFT_ROWS - 5][PRODUCT_WIDTH-1:0];
      rotation_sum[lane][1] = in_phase[3 * SHIFT_WIDE_ROWS - 6][PRODUCT_WIDTH-1:0];
      rotation_carry[lane][1] = in_phase[3 * SHIFT_WIDE_ROWS - 5][PRODUCT_WIDTH-1:0];
      rotation_sum[lane][2] = quadrature[3 * SHIFT_WIDE_ROWS - 6][PRODUCT_WIDTH-1:0];
      rotation_carry[lane][2] = quadrature[3 * SHIFT_WIDE_ROWS - 5][PRODUCT_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      product_valid <= 1'b0;
    end
    else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= operand_first;
    product_tag <= operand_tag;
    product_kept <= operand_kept;
    product_word <= operand_word;
    product_sum <= rotation_sum;
    product_carry <= rotation_carry;
  end

  // SHIFT-DOWN ROUNDING
  logic                  shifted_valid;
  logic                  shifted_first;
  cfr_tag_t              shifted_tag;
  logic                  shifted_kept;
  logic [7:0]            shifted_word;
  logic [1:0][17:0]      shifted_i;
  logic [1:0][17:0]      shifted_q;

  logic [1:0][17:0]      rounded_i;
  logic [1:0][17:0]      rounded_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [ROW_WIDTH-1:0] in_phase_rows [11];
      logic [ROW_WIDTH-1:0] quadrature_rows [11];
      logic [19:0] in_phase_total;
      logic [19:0] quadrature_total;

      in_phase_rows[0] = ROW_WIDTH'(product_sum[lane][0]);
      in_phase_rows[1] = ROW_WIDTH'(product_carry[lane][0]);
      in_phase_rows[2] = ROW_WIDTH'(product_sum[lane][1]);
      in_phase_rows[3] = ROW_WIDTH'(product_carry[lane][1]);
      in_phase_rows[4] = SHIFT_CONSTANT;
      quadrature_rows[0] = ROW_WIDTH'(product_sum[lane][0]);
      quadrature_rows[1] = ROW_WIDTH'(product_carry[lane][0]);
      quadrature_rows[2] = ROW_WIDTH'(product_sum[lane][2]);
      quadrature_rows[3] = ROW_WIDTH'(product_carry[lane][2]);
      quadrature_rows[4] = SHIFT_CONSTANT;
      for (int step = 0; step < 3; step++) begin
        {in_phase_rows[5 + 2 * step + 1], in_phase_rows[5 + 2 * step]} = carry_save(in_phase_rows[3 * step], in_phase_rows[3 * step + 1], in_phase_rows[3 * step + 2]);
        {quadrature_rows[5 + 2 * step + 1], quadrature_rows[5 + 2 * step]} = carry_save(quadrature_rows[3 * step], quadrature_rows[3 * step + 1], quadrature_rows[3 * step + 2]);
      end

      in_phase_total = 20'((in_phase_rows[9][PRODUCT_WIDTH-1:0] + in_phase_rows[10][PRODUCT_WIDTH-1:0]) >> 15);
      quadrature_total = 20'((quadrature_rows[9][PRODUCT_WIDTH-1:0] + quadrature_rows[10][PRODUCT_WIDTH-1:0]) >> 15);
      rounded_i[lane] = saturate_18(24'(signed'(in_phase_total)));
      rounded_q[lane] = saturate_18(24'(signed'(quadrature_total)));
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      shifted_valid <= 1'b0;
    end
    else begin
      shifted_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    shifted_first <= product_first;
    shifted_tag <= product_tag;
    shifted_kept <= product_kept;
    shifted_word <= product_word;
    shifted_i <= rounded_i;
    shifted_q <= rounded_q;
  end

  // CONTEXT SWAP
  logic                  swap;
  logic                  swap_delayed;
  logic                  context_active;
  logic                  lead_path;
  logic                  swap_lead;
  logic [2:0]            next_context;

  assign swap = shifted_valid & shifted_first;
  assign swap_lead = context_active ? lead_path : shifted_tag.path;

  always_comb begin
    if (shifted_tag.path == swap_lead) begin
      next_context = context_index(~shifted_tag.path, shifted_tag.pass);
    end
    else if (shifted_tag.pass == 2'd3) begin
      next_context = context_index(~shifted_tag.path, 2'd1);
    end
    else begin
      next_context = context_index(~shifted_tag.path, shifted_tag.pass + 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      context_active <= 1'b0;
      swap_delayed <= 1'b0;
    end
    else begin
      swap_delayed <= swap;
      if (swap) begin
        context_active <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      lead_path <= swap_lead;
    end
  end

  // DELAY LINE
  // line holds w[M-30..M-1] before the kept sample M arrives. The quadrature line is read one
  // cycle later than the in-phase line, by when the two oldest samples have moved into spill.
  logic [HISTORY-1:0][17:0] line_i;
  logic [HISTORY-1:0][17:0] line_q;
  logic [1:0][17:0]         spill_q;
  logic [HISTORY-1:0][17:0] shadow_i;
  logic [HISTORY-1:0][17:0] shadow_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < HISTORY - 2; k++) begin
      if (swap) begin
        line_i[k] <= shadow_i[k + 2];
        line_q[k] <= shadow_q[k + 2];
      end
      else begin
        line_i[k] <= line_i[k + 2];
        line_q[k] <= line_q[k + 2];
      end
    end
    line_i[HISTORY - 2] <= shifted_i[0];
    line_i[HISTORY - 1] <= shifted_i[1];
    line_q[HISTORY - 2] <= shifted_q[0];
    line_q[HISTORY - 1] <= shifted_q[1];
    spill_q <= line_q[1:0];
  end

  // PRE-ADDER
  // The in-phase window is formed in the kept sample's cycle, the quadrature window in the next.
  logic [3:0]               filter_stage;
  logic [3:0][7:0]          filter_word;
  cfr_tag_t [3:0]           filter_tag;
  logic [HISTORY:0][17:0]   window_i;
  logic [HISTORY:0][17:0]   window_q;
  logic [HISTORY:0][17:0]   window;
  logic [TAPS-1:0][18:0]    folded;
  logic [TAPS-1:0][18:0]    tap_input;

  assign window_i = {shifted_i[0], line_i};
  assign window_q = {line_q[HISTORY-2:0], spill_q};
  assign window = filter_stage[0] ? window_q : window_i;

  always_comb begin
    for (int t = 0; t < TAPS - 1; t++) begin
      folded[t] = 19'(signed'(window[HISTORY - t])) + 19'(signed'(window[t]));
    end
    folded[TAPS - 1] = 19'(signed'(window[TAPS - 1]));
  end

  always_ff @(posedge clk) begin
    tap_input <= folded;
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      filter_stage <= 4'd0;
    end
    else begin
      filter_stage <= {filter_stage[2:0], shifted_valid & shifted_kept};
    end
  end

  always_ff @(posedge clk) begin
    filter_word <= {filter_word[2:0], shifted_word};
    filter_tag <= {filter_tag[2:0], shifted_tag};
  end

  // COEFFICIENTS
  // Loaded one cycle after the swap, between the last product of the old context and the first of the new.
  // They are kept as Booth digits.
  logic                        coefficient_clock;
  logic [TAPS-1:0][7:0][2:0]   coefficient_digit;
  logic [TAPS-1:0][7:0][2:0]   bank_digit;

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      logic [16:0] bits;
      bits = {cfg_coef[filter_tag[0].bank][BAND][t], 1'b0};
      for (int i = 0; i < 8; i++) begin
        bank_digit[t][i] = booth_digit(bits[2 * i +: 3]);
      end
    end
  end

  cfr_clock_gate u_coefficient_gate (
    .clock       (clk),
    .enable      (swap_delayed),
    .scan_enable (scan_en),
    .gated_clock (coefficient_clock)
  );

  always_ff @(posedge coefficient_clock) begin
    coefficient_digit <= bank_digit;
  end

  // FILTER PRODUCTS
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0] tap_sum;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0] tap_carry;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0] tap_product_sum;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0] tap_product_carry;

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      logic [ROW_WIDTH-1:0] rows [3 * FILTER_ROWS - 4];
      rows[FILTER_ROWS - 1] = ROW_WIDTH'(0);
      for (int row = 0; row < FILTER_ROWS - 1; row++) begin
        rows[row] = booth_row(21'(signed'(tap_input[t])), coefficient_digit[t][row], row, 19);
        rows[FILTER_ROWS - 1][2 * row] = coefficient_digit[t][row][2];
      end
      for (int step = 0; step < FILTER_ROWS - 2; step++) begin
        {rows[FILTER_ROWS + 2 * step + 1], rows[FILTER_ROWS + 2 * step]} = carry_save(rows[3 * step], rows[3 * step + 1], rows[3 * step + 2]);
      end
      tap_product_sum[t] = rows[3 * FILTER_ROWS - 6][PRODUCT_WIDTH-1:0];
      tap_product_carry[t] = rows[3 * FILTER_ROWS - 5][PRODUCT_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    tap_sum <= tap_product_sum;
    tap_carry <= tap_product_carry;
  end

  // ADDER TREE
  // The product rows are exact below 2^35, so they are widened here and summed modulo 2^39.
  logic [TREE_KEPT-1:0][ROW_WIDTH-1:0] tree;
  logic [TREE_KEPT-1:0][ROW_WIDTH-1:0] tree_rows;

  always_comb begin
    logic [ROW_WIDTH-1:0] rows [3 * TREE_ROWS - 2 * TREE_KEPT];
    for (int t = 0; t < TAPS; t++) begin
      rows[2 * t] = ROW_WIDTH'(tap_sum[t]);
      rows[2 * t + 1] = ROW_WIDTH'(tap_carry[t]);
    end
    rows[TREE_ROWS - 1] = FILTER_CONSTANT;
    for (int step = 0; step < TREE_ROWS - TREE_KEPT; step++) begin
      {rows[TREE_ROWS + 2 * step + 1], rows[TREE_ROWS + 2 * step]} = carry_save(rows[3 * step], rows[3 * step + 1], rows[3 * step + 2]);
    end
    for (int k = 0; k < TREE_KEPT; k++) begin
      tree_rows[k] = rows[3 * (TREE_ROWS - TREE_KEPT) + k];
    end
  end

  always_ff @(posedge clk) begin
    tree <= tree_rows;
  end

  // ROUNDING AND SATURATION
  logic [17:0]            filtered;
  logic [17:0]            filtered_i;

  always_comb begin
    logic [ROW_WIDTH-1:0] rows [8];
    logic [23:0] total;
    for (int k = 0; k < TREE_KEPT; k++) begin
      rows[k] = tree[k];
    end
    for (int step = 0; step < 2; step++) begin
      {rows[TREE_KEPT + 2 * step + 1], rows[TREE_KEPT + 2 * step]} = carry_save(rows[3 * step], rows[3 * step + 1], rows[3 * step + 2]);
    end
    total = 24'((rows[6] + rows[7]) >> 15);
    filtered = saturate_18(total);
  end

  always_ff @(posedge clk) begin
    filtered_i <= filtered;
  end

  // OUTPUT
  logic                   result_valid;
  logic [17:0]            result_i;
  logic [17:0]            result_q;
  logic [7:0]             result_word;
  cfr_tag_t               result_tag;

  always_ff @(posedge clk) begin
    if (restart) begin
      result_valid <= 1'b0;
    end
    else begin
      result_valid <= filter_stage[3];
    end
  end

  always_ff @(posedge clk) begin
    if (filter_stage[3]) begin
      result_i <= filtered_i;
      result_q <= filtered;
      result_word <= filter_word[3];
      result_tag <= filter_tag[3];
    end
  end

  if (ALIGN == 1) begin : g_align
    always_ff @(posedge clk) begin
      if (restart) begin
        n_valid <= 1'b0;
      end
      else begin
        n_valid <= result_valid;
      end
    end

    always_ff @(posedge clk) begin
      n_i <= result_i;
      n_q <= result_q;
      n_word <= result_word;
      n_tag <= result_tag;
    end
  end
  else begin : g_direct
    assign n_valid = result_valid;
    assign n_i = result_i;
    assign n_q = result_q;
    assign n_word = result_word;
    assign n_tag = result_tag;
  end

  // HISTORY SAVE AND RESTORE
  // After a swap the shadow shifts the outgoing history out to its memory (steps 1 to 30) and then
  // shifts in the history of the next context (reads at steps 31 to 60, arriving three cycles later).
  // A restore of a context whose history is not valid shifts in zeros. A restart runs a restore on
  // its own, so that the first context after it starts from zeros.
  logic                   shadow_clock;
  logic [5:0]             history_step;
  logic [2:0]             save_context;
  logic [2:0]             restore_context;
  logic [CONTEXTS-1:0]    history_enable;
  logic                   history_write;
  logic [4:0]             history_address;
  logic [35:0]            history_write_data;
  logic [CONTEXTS-1:0][63:0] history_read_data;
  logic [CONTEXTS-1:0][35:0] history_read;
  logic [35:0]            restore_data;
  logic                   save_step;
  logic                   restore_step;

  assign save_step = (history_step >= 6'd1) & (history_step <= 6'd30);
  assign restore_step = (history_step >= 6'd31) & (history_step <= 6'd60);

  always_ff @(posedge clk) begin
    if (restart) begin
      history_step <= 6'd31;
    end
    else if (swap) begin
      history_step <= 6'd1;
    end
    else if (history_step != 6'd0) begin
      history_step <= history_step + 6'd1;
    end
  end

  // The outgoing context is that of the previous beat
  always_ff @(posedge clk) begin
    if (swap) begin
      save_context <= context_index(filter_tag[0].path, filter_tag[0].pass);
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      restore_context <= 3'd0;
    end
    else if (swap) begin
      restore_context <= next_context;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      history_enable <= '0;
    end
    else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        history_enable[c] <= (save_step & (save_context == 3'(c))) | (restore_step & (restore_context == 3'(c)));
      end
    end
  end

  always_ff @(posedge clk) begin
    history_write <= save_step;
    history_address <= save_step ? 5'(history_step - 6'd1) : 5'(history_step - 6'd31);
    history_write_data <= {shadow_q[0], shadow_i[0]};
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    cfr_sram_128x64 u_history (
      .clk        (clk),
      .enable     (history_enable[c]),
      .write      (history_write),
      .address    ({2'b00, history_address}),
      .write_data ({28'd0, history_write_data}),
      .read_data  (history_read_data[c])
    );
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      history_read[c] <= history_read_data[c][35:0];
    end
  end

  always_comb begin
    restore_data = 36'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      restore_data = restore_data | (history_read[c] & {36{restore_context == 3'(c)}});
    end
    restore_data = restore_data & {36{hist_valid[restore_context]}};
  end

  // SHADOW
  cfr_clock_gate u_shadow_gate (
    .clock       (clk),
    .enable      (swap | (history_step != 6'd0)),
    .scan_enable (scan_en),
    .gated_clock (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    if (swap) begin
      shadow_i <= line_i;
      shadow_q <= line_q;
    end
    else begin
      shadow_i <= {restore_data[17:0], shadow_i[HISTORY-1:1]};
      shadow_q <= {restore_data[35:18], shadow_q[HISTORY-1:1]};
    end
  end

endmodule
