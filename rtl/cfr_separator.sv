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
  localparam int LOW_WIDTH = 15;
  localparam int MAX_ROWS = 3 * TAPS + 1;
  localparam int PACK_WIDTH = MAX_ROWS * ROW_WIDTH;

  // Carry-save levels of each register stage
  localparam int SHIFT_LEVELS = 3;
  localparam int MERGE_LEVELS = 3;
  localparam int TAP_LEVELS = 3;
  localparam int GROUP_LEVELS = 4;
  localparam int TOTAL_LEVELS = 3;
  localparam int FINAL_LEVELS = 2;

  // PIPELINE DEPTH
  // From the noise bus to the result register. BACK_DEPTH adds the cycle by which the kept sample,
  // lane 0 of the second beat of a pair, trails its pair, and the subtractor's two cycles.
  localparam int BASE_DEPTH = 13;
  localparam int ALIGN = (FRONT_DEPTH + BACK_DEPTH) % 2;

  if (BACK_DEPTH != BASE_DEPTH + 3) begin : g_back_depth_check
    $error("BACK_DEPTH in cfr_pkg must equal %0d", BASE_DEPTH + 3);
  end

  if (FRONT_DEPTH + BACK_DEPTH + ALIGN != ENGINE_DEPTH) begin : g_depth_check
    $error("ENGINE_DEPTH must equal FRONT_DEPTH + BACK_DEPTH rounded up to even");
  end

  typedef logic [ROW_WIDTH-1:0] row_t;
  typedef logic [MAX_ROWS-1:0][ROW_WIDTH-1:0] rows_t;
  typedef logic [14:0] table_t [256];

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

  function automatic row_t booth_row(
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

  function automatic row_t booth_offset(int multiplicand_width, int digits);
    row_t offset;
    offset = ROW_WIDTH'(0);
    for (int i = 0; i < digits; i++) begin
      offset = offset - (ROW_WIDTH'(1) << (multiplicand_width + 2 * i));
    end
    return offset;
  endfunction

  // The negation bit of each row but the last fills the free bits below the next row
  function automatic rows_t folded_rows(logic [20:0] multiplicand, logic [8:0][2:0] digits, int count, int multiplicand_width);
    rows_t rows;
    rows = '0;
    for (int row = 0; row < count; row++) begin
      rows[row] = booth_row(multiplicand, digits[row], row, multiplicand_width);
      if (row > 0) begin
        rows[row][2 * row - 2] = digits[row - 1][2];
      end
    end
    return rows;
  endfunction

  function automatic rows_t folded_masks(int count, int multiplicand_width);
    rows_t masks;
    masks = '0;
    for (int row = 0; row < count; row++) begin
      masks[row] = ((ROW_WIDTH'(1) << (multiplicand_width + 1)) - ROW_WIDTH'(1)) << (2 * row);
      if (row > 0) begin
        masks[row][2 * row - 2] = 1'b1;
      end
    end
    return masks;
  endfunction

  // CARRY-SAVE TREES
  // One Wallace level: every whole group of three rows becomes a sum and a carry row, and the rest
  // pass. With reach set, the rows are masks of the bits that can be 1.
  function automatic rows_t compress(rows_t rows, int count, logic reach);
    rows_t next;
    next = '0;
    for (int group = 0; group < count / 3; group++) begin
      row_t first;
      row_t second;
      row_t third;
      first = rows[3 * group];
      second = rows[3 * group + 1];
      third = rows[3 * group + 2];
      next[2 * group] = reach ? (first | second | third) : (first ^ second ^ third);
      next[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
    end
    for (int row = 3 * (count / 3); row < count; row++) begin
      next[row - count / 3] = rows[row];
    end
    return next;
  endfunction

  function automatic int compressed(int count, int levels);
    int rows;
    rows = count;
    for (int level = 0; level < levels; level++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic rows_t reduce(rows_t rows, int count, int levels, logic reach);
    rows_t next;
    int remaining;
    next = rows;
    remaining = count;
    for (int level = 0; level < levels; level++) begin
      next = compress(next, remaining, reach);
      remaining = remaining - remaining / 3;
    end
    return next;
  endfunction

  function automatic rows_t low_rows(rows_t rows, int count, int width);
    rows_t kept;
    kept = '0;
    for (int row = 0; row < count; row++) begin
      kept[row] = rows[row] & ((ROW_WIDTH'(1) << width) - ROW_WIDTH'(1));
    end
    return kept;
  endfunction

  // REGISTER PACKING
  // A register stage keeps only the bits that can be 1
  function automatic int mask_bits(rows_t mask);
    int bits;
    bits = 0;
    for (int row = 0; row < MAX_ROWS; row++) begin
      for (int bit_index = 0; bit_index < ROW_WIDTH; bit_index++) begin
        bits += int'(mask[row][bit_index]);
      end
    end
    return bits;
  endfunction

  function automatic logic [PACK_WIDTH-1:0] pack(rows_t rows, rows_t mask);
    logic [PACK_WIDTH-1:0] bits;
    int position;
    bits = '0;
    position = 0;
    for (int row = 0; row < MAX_ROWS; row++) begin
      for (int bit_index = 0; bit_index < ROW_WIDTH; bit_index++) begin
        if (mask[row][bit_index]) begin
          bits[position] = rows[row][bit_index];
          position++;
        end
      end
    end
    return bits;
  endfunction

  function automatic rows_t unpack(logic [PACK_WIDTH-1:0] bits, rows_t mask);
    rows_t rows;
    int position;
    rows = '0;
    position = 0;
    for (int row = 0; row < MAX_ROWS; row++) begin
      for (int bit_index = 0; bit_index < ROW_WIDTH; bit_index++) begin
        if (mask[row][bit_index]) begin
          rows[row][bit_index] = bits[position];
          position++;
        end
      end
    end
    return rows;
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

  function automatic logic [CONTEXTS-1:0] context_select(logic [2:0] index);
    return CONTEXTS'(1) << index;
  endfunction

  function automatic table_t quarter_table(logic reverse);
    table_t values;
    for (int j = 0; j < 256; j++) begin
      values[j] = cfr_tables_pkg::SINE_TABLE[reverse ? 256 - j : j][14:0];
    end
    return values;
  endfunction

  // SHAPES
  // The common product has eight Booth rows of a 20-bit sum and a constant row, the other two nine
  // rows of 19 bits.
  localparam int COMMON_DIGITS = 8;
  localparam int WIDE_DIGITS = 9;
  localparam int SHIFT_KEPT = compressed(WIDE_DIGITS, SHIFT_LEVELS);
  localparam int MERGE_ROWS = 2 * SHIFT_KEPT;
  localparam int MERGE_KEPT = compressed(MERGE_ROWS, MERGE_LEVELS);

  // A tap has eight Booth rows and its row of negation bits. The tree first sums each group of four
  // neighbouring taps, then the groups and the constant.
  localparam int TAP_ROWS = 9;
  localparam int TAP_KEPT = compressed(TAP_ROWS, TAP_LEVELS);
  localparam int GROUP_TAPS = 4;
  localparam int GROUPS = TAPS / GROUP_TAPS;
  localparam int GROUP_ROWS = GROUP_TAPS * TAP_KEPT;
  localparam int GROUP_KEPT = compressed(GROUP_ROWS, GROUP_LEVELS);
  localparam int TOTAL_ROWS = GROUPS * GROUP_KEPT + 1;
  localparam int TOTAL_KEPT = compressed(TOTAL_ROWS, TOTAL_LEVELS);

  function automatic rows_t tap_masks();
    rows_t masks;
    masks = '0;
    for (int row = 0; row < TAP_ROWS - 1; row++) begin
      masks[row] = ((ROW_WIDTH'(1) << 20) - ROW_WIDTH'(1)) << (2 * row);
      masks[TAP_ROWS - 1][2 * row] = 1'b1;
    end
    return low_rows(reduce(masks, TAP_ROWS, TAP_LEVELS, 1'b1), TAP_KEPT, PRODUCT_WIDTH);
  endfunction

  // Both shift-down sums carry the offsets of one 20 x 16 and one 19 x 18 product, and the filter
  // sum those of sixteen 19 x 16 products; each adds the rounding bit.
  localparam row_t SHIFT_OFFSET = booth_offset(20, COMMON_DIGITS) + booth_offset(19, WIDE_DIGITS);
  localparam row_t FILTER_CONSTANT = ROW_WIDTH'(TAPS) * booth_offset(19, TAP_ROWS - 1) + ROW_WIDTH'(1 << 14);

  // The shift-down offsets leave bits 14 to 16 free for the rounding bit and the negation bits
  if (SHIFT_OFFSET[16:14] != 3'd0) begin : g_offset_check
    $error("the shift-down offsets must leave bits 14 to 16 free");
  end

  function automatic rows_t common_masks();
    rows_t masks;
    masks = folded_masks(COMMON_DIGITS, 20);
    masks[COMMON_DIGITS] = SHIFT_OFFSET | ROW_WIDTH'(3 << 14);
    return low_rows(reduce(masks, COMMON_DIGITS + 1, SHIFT_LEVELS, 1'b1), SHIFT_KEPT, PRODUCT_WIDTH);
  endfunction

  localparam rows_t COMMON_MASK = common_masks();
  localparam rows_t WIDE_MASK = low_rows(reduce(folded_masks(WIDE_DIGITS, 19), WIDE_DIGITS, SHIFT_LEVELS, 1'b1), SHIFT_KEPT, PRODUCT_WIDTH);
  localparam int COMMON_BITS = mask_bits(COMMON_MASK);
  localparam int WIDE_BITS = mask_bits(WIDE_MASK);

  function automatic rows_t merge_masks();
    rows_t masks;
    masks = COMMON_MASK;
    for (int row = 0; row < SHIFT_KEPT; row++) begin
      masks[SHIFT_KEPT + row] = WIDE_MASK[row];
    end
    return low_rows(reduce(masks, MERGE_ROWS, MERGE_LEVELS, 1'b1), MERGE_KEPT, PRODUCT_WIDTH);
  endfunction

  localparam rows_t MERGE_MASK = merge_masks();
  localparam int MERGE_BITS = mask_bits(MERGE_MASK);

  localparam rows_t TAP_MASK = tap_masks();
  localparam int TAP_BITS = mask_bits(TAP_MASK);

  function automatic rows_t group_masks();
    rows_t masks;
    masks = '0;
    for (int t = 0; t < GROUP_TAPS; t++) begin
      for (int row = 0; row < TAP_KEPT; row++) begin
        masks[TAP_KEPT * t + row] = TAP_MASK[row];
      end
    end
    return reduce(masks, GROUP_ROWS, GROUP_LEVELS, 1'b1);
  endfunction

  localparam rows_t GROUP_MASK = group_masks();
  localparam int GROUP_BITS = mask_bits(GROUP_MASK);

  function automatic rows_t total_masks();
    rows_t masks;
    masks = '0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int row = 0; row < GROUP_KEPT; row++) begin
        masks[GROUP_KEPT * group + row] = GROUP_MASK[row];
      end
    end
    masks[TOTAL_ROWS - 1] = FILTER_CONSTANT;
    return reduce(masks, TOTAL_ROWS, TOTAL_LEVELS, 1'b1);
  endfunction

  localparam rows_t TOTAL_MASK = total_masks();
  localparam int TOTAL_BITS = mask_bits(TOTAL_MASK);
  localparam rows_t FINAL_MASK = reduce(TOTAL_MASK, TOTAL_KEPT, FINAL_LEVELS, 1'b1);
  localparam int FINAL_BITS = mask_bits(FINAL_MASK);

  localparam table_t SINE = quarter_table(1'b0);
  localparam table_t COSINE = quarter_table(1'b1);

  // INPUT REGISTER
  // Each table reads its own copy of the fine angle, which halves the angle's fanout
  logic                  input_valid;
  logic                  input_first;
  cfr_tag_t              input_tag;
  logic                  input_kept;
  logic [7:0]            input_word;
  logic [1:0][18:0]      input_noise_i;
  logic [1:0][18:0]      input_noise_q;
  logic [1:0][1:0]       input_quadrant;
  logic [1:0][7:0]       input_sine_angle;
  logic [1:0][7:0]       input_cosine_angle;
  logic [1:0][9:0]       band_theta;

  assign band_theta = (BAND == 0) ? nz_theta_a : nz_theta_b;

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
    for (int lane = 0; lane < LANES; lane++) begin
      input_quadrant[lane] <= band_theta[lane][9:8];
      input_sine_angle[lane] <= band_theta[lane][7:0];
      input_cosine_angle[lane] <= band_theta[lane][7:0];
    end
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
    table_quadrant <= input_quadrant;
    for (int lane = 0; lane < LANES; lane++) begin
      table_sine[lane] <= SINE[input_sine_angle[lane]];
      table_cosine[lane] <= COSINE[input_cosine_angle[lane]];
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

      for (int i = 0; i < COMMON_DIGITS; i++) begin
        cosine_digit[lane][i] = booth_digit(cosine_bits[2 * i +: 3]) ^ {cosine_negative, 2'b00};
      end
      for (int i = 0; i < WIDE_DIGITS; i++) begin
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
  // Each product is reduced to three carry-save rows, kept modulo 2^35. The common product takes the
  // offsets, the rounding bit and its own last negation bit in a constant row, in which the negation
  // bit joins the rounding bit. The last negation bit of each other product goes on to the rounding.
  logic                        product_valid;
  logic                        product_first;
  cfr_tag_t                    product_tag;
  logic                        product_kept;
  logic [7:0]                  product_word;
  logic [1:0][COMMON_BITS-1:0] product_common;
  logic [1:0][WIDE_BITS-1:0]   product_in_phase;
  logic [1:0][WIDE_BITS-1:0]   product_quadrature;
  logic [1:0][1:0]             product_last_negative;

  always_ff @(posedge clk) begin
    if (restart) begin
      product_valid <= 1'b0;
    end
    else begin
      product_valid <= operand_valid;
    end
  end

  logic [1:0][COMMON_BITS-1:0] common_rows;
  logic [1:0][WIDE_BITS-1:0]   in_phase_rows;
  logic [1:0][WIDE_BITS-1:0]   quadrature_rows;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rows_t common;
      rows_t in_phase;
      rows_t quadrature;
      common = folded_rows(21'(signed'(operand_noise_sum[lane])), 27'(operand_cosine[lane]), COMMON_DIGITS, 20);
      common[COMMON_DIGITS] = SHIFT_OFFSET;
      common[COMMON_DIGITS][15:14] = operand_cosine[lane][COMMON_DIGITS-1][2] ? 2'b10 : 2'b01;
      in_phase = folded_rows(21'(signed'(operand_noise_q[lane])), operand_minus_difference[lane], WIDE_DIGITS, 19);
      quadrature = folded_rows(21'(signed'(operand_noise_i[lane])), operand_minus_sum[lane], WIDE_DIGITS, 19);
      common_rows[lane] = COMMON_BITS'(pack(reduce(common, COMMON_DIGITS + 1, SHIFT_LEVELS, 1'b0), COMMON_MASK));
      in_phase_rows[lane] = WIDE_BITS'(pack(reduce(in_phase, WIDE_DIGITS, SHIFT_LEVELS, 1'b0), WIDE_MASK));
      quadrature_rows[lane] = WIDE_BITS'(pack(reduce(quadrature, WIDE_DIGITS, SHIFT_LEVELS, 1'b0), WIDE_MASK));
    end
  end

  always_ff @(posedge clk) begin
    product_first <= operand_first;
    product_tag <= operand_tag;
    product_kept <= operand_kept;
    product_word <= operand_word;
    product_common <= common_rows;
    product_in_phase <= in_phase_rows;
    product_quadrature <= quadrature_rows;
    for (int lane = 0; lane < LANES; lane++) begin
      product_last_negative[lane] <= {operand_minus_sum[lane][WIDE_DIGITS-1][2], operand_minus_difference[lane][WIDE_DIGITS-1][2]};
    end
  end

  // SHIFT-DOWN MERGE
  // Each sum is the common and one own product
  logic                  merge_valid;
  logic                  merge_first;
  cfr_tag_t              merge_tag;
  logic                  merge_kept;
  logic [7:0]            merge_word;
  logic [1:0][1:0][MERGE_BITS-1:0] merge_rows;
  logic [1:0][1:0]       merge_last_negative;
  logic [1:0][1:0][MERGE_BITS-1:0] merged;

  always_ff @(posedge clk) begin
    if (restart) begin
      merge_valid <= 1'b0;
    end
    else begin
      merge_valid <= product_valid;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int part = 0; part < 2; part++) begin
        rows_t rows;
        rows_t own;
        rows = unpack(PACK_WIDTH'(product_common[lane]), COMMON_MASK);
        own = unpack(PACK_WIDTH'((part == 0) ? product_in_phase[lane] : product_quadrature[lane]), WIDE_MASK);
        for (int row = 0; row < SHIFT_KEPT; row++) begin
          rows[SHIFT_KEPT + row] = own[row];
        end
        merged[lane][part] = MERGE_BITS'(pack(reduce(rows, MERGE_ROWS, MERGE_LEVELS, 1'b0), MERGE_MASK));
      end
    end
  end

  always_ff @(posedge clk) begin
    merge_first <= product_first;
    merge_tag <= product_tag;
    merge_kept <= product_kept;
    merge_word <= product_word;
    merge_rows <= merged;
    merge_last_negative <= product_last_negative;
  end

  // SHIFT-DOWN ROUNDING
  // The last negation bit of the own product, at bit 16, goes in with the carry-save pair
  logic                  shifted_valid;
  cfr_tag_t              shifted_tag;
  logic                  shifted_kept;
  logic [7:0]            shifted_word;
  logic [1:0][17:0]      shifted_i;
  logic [1:0][17:0]      shifted_q;
  logic [1:0][1:0][17:0] rounded;

  always_ff @(posedge clk) begin
    if (restart) begin
      shifted_valid <= 1'b0;
    end
    else begin
      shifted_valid <= merge_valid;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int part = 0; part < 2; part++) begin
        rows_t pair;
        logic [PRODUCT_WIDTH-1:0] sum;
        pair = unpack(PACK_WIDTH'(merge_rows[lane][part]), MERGE_MASK);
        sum = PRODUCT_WIDTH'(pair[0]) + PRODUCT_WIDTH'(pair[1]) + (PRODUCT_WIDTH'(merge_last_negative[lane][part]) << 16);
        rounded[lane][part] = saturate_18(24'(signed'(sum[PRODUCT_WIDTH-1:LOW_WIDTH])));
      end
    end
  end

  always_ff @(posedge clk) begin
    shifted_tag <= merge_tag;
    shifted_kept <= merge_kept;
    shifted_word <= merge_word;
    for (int lane = 0; lane < LANES; lane++) begin
      shifted_i[lane] <= rounded[lane][0];
      shifted_q[lane] <= rounded[lane][1];
    end
  end

  // CONTEXT SWAP
  // The swap marks the first sample of a context at the rounding output. It is registered from the
  // merge stage, since it steers the whole line.
  logic                  swap;
  logic                  swap_delayed;
  logic                  context_active;
  logic                  lead_path;
  logic                  swap_lead;
  logic [2:0]            next_context;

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
      swap <= 1'b0;
      context_active <= 1'b0;
      swap_delayed <= 1'b0;
    end
    else begin
      swap <= merge_valid & merge_first;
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

  // ZERO NOISE
  // The line's 15 pairs and the spill hold zeros once 16 valid cycles have passed with no swap,
  // no restart and no noise. The filter's registers then load what they already hold, so their
  // gates close. Without valid noise the count stays at zero, which keeps the enables known
  // before the first context and the gates open while the engine is idle.
  logic [4:0]               quiet_count;
  logic                     shifted_nonzero;
  logic                     window_zero;
  logic                     window_zero_last;
  logic                     line_enable;
  logic                     operand_enable;

  assign shifted_nonzero = (shifted_i != '0) | (shifted_q != '0);
  assign window_zero = (quiet_count == 5'd16) & ~shifted_nonzero;
  assign line_enable = restart | swap | ~window_zero;
  assign operand_enable = restart | ~(window_zero & window_zero_last);

  always_ff @(posedge clk) begin
    if (restart | swap | ~shifted_valid | shifted_nonzero) begin
      quiet_count <= 5'd0;
    end
    else if (quiet_count != 5'd16) begin
      quiet_count <= quiet_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      window_zero_last <= 1'b0;
    end
    else begin
      window_zero_last <= window_zero;
    end
  end

  logic                     line_i_clock;
  logic                     line_q_clock;

  cfr_clock_gate u_line_i_gate (
    .clock       (clk),
    .enable      (line_enable),
    .scan_enable (scan_en),
    .gated_clock (line_i_clock)
  );

  cfr_clock_gate u_line_q_gate (
    .clock       (clk),
    .enable      (line_enable),
    .scan_enable (scan_en),
    .gated_clock (line_q_clock)
  );

  always_ff @(posedge line_i_clock) begin
    for (int k = 0; k < HISTORY - 2; k++) begin
      if (swap) begin
        line_i[k] <= shadow_i[k + 2];
      end
      else begin
        line_i[k] <= line_i[k + 2];
      end
    end
    line_i[HISTORY - 2] <= shifted_i[0];
    line_i[HISTORY - 1] <= shifted_i[1];
  end

  always_ff @(posedge line_q_clock) begin
    for (int k = 0; k < HISTORY - 2; k++) begin
      if (swap) begin
        line_q[k] <= shadow_q[k + 2];
      end
      else begin
        line_q[k] <= line_q[k + 2];
      end
    end
    line_q[HISTORY - 2] <= shifted_q[0];
    line_q[HISTORY - 1] <= shifted_q[1];
    spill_q <= line_q[1:0];
  end

  // PRE-ADDER
  // The in-phase window is formed in the kept sample's cycle, the quadrature window in the next.
  // Each tap has its own copy of the window select, to spread the select over the line.
  logic [5:0]               filter_stage;
  logic [5:0][7:0]          filter_word;
  cfr_tag_t [5:0]           filter_tag;
  logic [TAPS-1:0]          window_select;
  logic [HISTORY:0][17:0]   window_i;
  logic [HISTORY:0][17:0]   window_q;
  logic [TAPS-1:0][18:0]    folded;
  logic [1:0][TAPS-1:0][18:0] tap_input;
  logic [TAPS-1:0][18:0]    tap_input_low;
  logic [TAPS-1:0][18:0]    tap_input_high;
  logic                     operand_low_clock;
  logic                     operand_high_clock;

  assign window_i = {shifted_i[0], line_i};
  assign window_q = {line_q[HISTORY-2:0], spill_q};

  always_comb begin
    for (int t = 0; t < TAPS - 1; t++) begin
      logic [17:0] newer;
      logic [17:0] older;
      newer = window_select[t] ? window_q[HISTORY - t] : window_i[HISTORY - t];
      older = window_select[t] ? window_q[t] : window_i[t];
      folded[t] = 19'(signed'(newer)) + 19'(signed'(older));
    end
    folded[TAPS - 1] = 19'(signed'(window_select[TAPS - 1] ? window_q[TAPS - 1] : window_i[TAPS - 1]));
  end

  // Each operand is registered twice, once for the low four Booth rows and once for the high four
  cfr_clock_gate u_operand_low_gate (
    .clock       (clk),
    .enable      (operand_enable),
    .scan_enable (scan_en),
    .gated_clock (operand_low_clock)
  );

  cfr_clock_gate u_operand_high_gate (
    .clock       (clk),
    .enable      (operand_enable),
    .scan_enable (scan_en),
    .gated_clock (operand_high_clock)
  );

  always_ff @(posedge operand_low_clock) begin
    tap_input_low <= folded;
  end

  always_ff @(posedge operand_high_clock) begin
    tap_input_high <= folded;
  end

  assign tap_input = {tap_input_high, tap_input_low};

  always_ff @(posedge clk) begin
    window_select <= {TAPS{shifted_valid & shifted_kept}};
  end


  always_ff @(posedge clk) begin
    if (restart) begin
      filter_stage <= 6'd0;
    end
    else begin
      filter_stage <= {filter_stage[4:0], shifted_valid & shifted_kept};
    end
  end

  always_ff @(posedge clk) begin
    filter_word <= {filter_word[4:0], shifted_word};
    filter_tag <= {filter_tag[4:0], shifted_tag};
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

  // FILTER STAGE GATES
  // A stage loads only after the stage before it loaded. The swap clears the quiet count, so the
  // operands' gate is open when the coefficients load a cycle after it.
  logic                        products_active;
  logic                        sums_active;
  logic                        total_active;
  logic                        pair_active;
  logic                        products_enable;
  logic                        sums_enable;
  logic                        total_enable;
  logic                        pair_enable;

  assign products_enable = restart | products_active;
  assign sums_enable = restart | sums_active;
  assign total_enable = restart | total_active;
  assign pair_enable = restart | pair_active;

  always_ff @(posedge clk) begin
    if (restart) begin
      products_active <= 1'b1;
      sums_active <= 1'b1;
      total_active <= 1'b1;
      pair_active <= 1'b1;
    end
    else begin
      products_active <= operand_enable;
      sums_active <= products_enable;
      total_active <= sums_enable;
      pair_active <= total_enable;
    end
  end

  // FILTER PRODUCTS
  // Each tap's nine rows are reduced to three here, so that the operands' fanout and the tree's
  // wires fall in different stages.
  logic [TAPS-1:0][TAP_BITS-1:0] tap_rows;
  logic [TAPS-1:0][TAP_BITS-1:0] tap_products;

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      rows_t rows;
      rows = '0;
      for (int row = 0; row < TAP_ROWS - 1; row++) begin
        rows[row] = booth_row(21'(signed'(tap_input[row / 4][t])), coefficient_digit[t][row], row, 19);
        rows[TAP_ROWS - 1][2 * row] = coefficient_digit[t][row][2];
      end
      tap_products[t] = TAP_BITS'(pack(reduce(rows, TAP_ROWS, TAP_LEVELS, 1'b0), TAP_MASK));
    end
  end

  // One gate for each group of taps
  for (genvar group = 0; group < GROUPS; group++) begin : g_products
    logic                                products_clock;
    logic [GROUP_TAPS-1:0][TAP_BITS-1:0] products;

    cfr_clock_gate u_products_gate (
      .clock       (clk),
      .enable      (products_enable),
      .scan_enable (scan_en),
      .gated_clock (products_clock)
    );

    always_ff @(posedge products_clock) begin
      products <= tap_products[GROUP_TAPS * group +: GROUP_TAPS];
    end

    assign tap_rows[GROUP_TAPS * group +: GROUP_TAPS] = products;
  end

  // ADDER TREE
  // The product rows are exact below 2^35, so they are widened here and summed modulo 2^39.
  logic [GROUPS-1:0][GROUP_BITS-1:0] tree;
  logic [GROUPS-1:0][GROUP_BITS-1:0] group_rows;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      rows_t rows;
      rows = '0;
      for (int t = 0; t < GROUP_TAPS; t++) begin
        rows_t tap;
        tap = unpack(PACK_WIDTH'(tap_rows[GROUP_TAPS * group + t]), TAP_MASK);
        for (int row = 0; row < TAP_KEPT; row++) begin
          rows[TAP_KEPT * t + row] = tap[row];
        end
      end
      group_rows[group] = GROUP_BITS'(pack(reduce(rows, GROUP_ROWS, GROUP_LEVELS, 1'b0), GROUP_MASK));
    end
  end

  logic                              sums_clock;

  cfr_clock_gate u_sums_gate (
    .clock       (clk),
    .enable      (sums_enable),
    .scan_enable (scan_en),
    .gated_clock (sums_clock)
  );

  always_ff @(posedge sums_clock) begin
    tree <= group_rows;
  end

  // FILTER TOTAL
  logic [TOTAL_BITS-1:0] total;
  logic [TOTAL_BITS-1:0] total_rows;

  always_comb begin
    rows_t rows;
    rows = '0;
    for (int group = 0; group < GROUPS; group++) begin
      rows_t sums;
      sums = unpack(PACK_WIDTH'(tree[group]), GROUP_MASK);
      for (int row = 0; row < GROUP_KEPT; row++) begin
        rows[GROUP_KEPT * group + row] = sums[row];
      end
    end
    rows[TOTAL_ROWS - 1] = FILTER_CONSTANT;
    total_rows = TOTAL_BITS'(pack(reduce(rows, TOTAL_ROWS, TOTAL_LEVELS, 1'b0), TOTAL_MASK));
  end

  logic                  total_clock;

  cfr_clock_gate u_total_gate (
    .clock       (clk),
    .enable      (total_enable),
    .scan_enable (scan_en),
    .gated_clock (total_clock)
  );

  always_ff @(posedge total_clock) begin
    total <= total_rows;
  end

  // FILTER CARRY-SAVE PAIR
  logic [FINAL_BITS-1:0] final_pair;
  logic [FINAL_BITS-1:0] pair_rows;
  logic                  pair_clock;

  assign pair_rows = FINAL_BITS'(pack(reduce(unpack(PACK_WIDTH'(total), TOTAL_MASK), TOTAL_KEPT, FINAL_LEVELS, 1'b0), FINAL_MASK));

  cfr_clock_gate u_pair_gate (
    .clock       (clk),
    .enable      (pair_enable),
    .scan_enable (scan_en),
    .gated_clock (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    final_pair <= pair_rows;
  end

  // CLOSED GATES
  // A closed gate must find its registers already holding what a load would give. The checks
  // start with the first context after a restart, since these registers have no reset.
  always_ff @(posedge clk) begin
    if (context_active) begin
      assert (quiet_count <= 5'd16)
      else $error("noise quiet count passed 16");
    end
    if (context_active && !line_enable) begin
      assert ((line_i == {shifted_i, swap ? shadow_i[HISTORY-1:2] : line_i[HISTORY-1:2]})
              && (line_q == {shifted_q, swap ? shadow_q[HISTORY-1:2] : line_q[HISTORY-1:2]}) && (spill_q == line_q[1:0]))
      else $error("line gate closed while the line would change");
    end
    if (context_active && !operand_enable) begin
      assert (tap_input == {folded, folded})
      else $error("operand gate closed while the operands would change");
    end
    if (context_active && !products_enable) begin
      assert (tap_rows == tap_products)
      else $error("products gate closed while the products would change");
    end
    if (context_active && !sums_enable) begin
      assert (tree == group_rows)
      else $error("sums gate closed while the sums would change");
    end
    if (context_active && !total_enable) begin
      assert (total == total_rows)
      else $error("total gate closed while the total would change");
    end
    if (context_active && !pair_enable) begin
      assert (final_pair == pair_rows)
      else $error("pair gate closed while the pair would change");
    end
  end

  // ROUNDING AND SATURATION
  logic [17:0]            filtered;
  rows_t                  final_rows;

  assign final_rows = unpack(PACK_WIDTH'(final_pair), FINAL_MASK);
  assign filtered = saturate_18(24'((final_rows[0] + final_rows[1]) >> LOW_WIDTH));

  // OUTPUT
  // The in-phase result is held from its own cycle. The quadrature result, word and tag are valid
  // in the cycle of result_valid alone.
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
      result_valid <= filter_stage[5];
    end
  end

  always_ff @(posedge clk) begin
    if (filter_stage[4]) begin
      result_i <= filtered;
    end
  end

  // Loads with filter_stage[5], the cycle of the quadrature result
  logic                   result_clock;

  cfr_clock_gate u_result_gate (
    .clock       (clk),
    .enable      (filter_stage[5]),
    .scan_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_q <= filtered;
    result_word <= filter_word[5];
    result_tag <= filter_tag[5];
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

    // Loads with result_valid, the cycle before n_valid
    logic noise_clock;

    cfr_clock_gate u_noise_gate (
      .clock       (clk),
      .enable      (result_valid),
      .scan_enable (scan_en),
      .gated_clock (noise_clock)
    );

    always_ff @(posedge noise_clock) begin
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
  logic [CONTEXTS-1:0]    save_select;
  logic [CONTEXTS-1:0]    restore_select;
  logic [CONTEXTS-1:0]    history_enable;
  logic                   history_write;
  logic [4:0]             history_address;
  logic [35:0]            history_write_data;
  logic [CONTEXTS-1:0][63:0] history_read_data;
  logic [CONTEXTS-1:0][35:0] history_read;
  logic [35:0]            restore_data;
  logic                   save_step;
  logic                   restore_step;
  logic                   history_active;
  logic                   history_clock;
  logic [CONTEXTS-1:0]    read_return;
  logic [CONTEXTS-1:0]    read_clock;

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
      save_select <= context_select(context_index(filter_tag[0].path, filter_tag[0].pass));
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      restore_select <= context_select(3'd0);
    end
    else if (swap) begin
      restore_select <= context_select(next_context);
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      history_enable <= '0;
    end
    else begin
      history_enable <= ({CONTEXTS{save_step}} & save_select) | ({CONTEXTS{restore_step}} & restore_select);
    end
  end

  always_ff @(posedge clk) begin
    history_write <= save_step;
  end

  // Set from history_step's next value, so that it is high exactly in steps 1 to 60
  always_ff @(posedge clk) begin
    history_active <= restart | swap | ((history_step >= 6'd1) & (history_step <= 6'd59));
  end

  // Loads in save_step | restore_step, the steps whose address and data reach the memories
  cfr_clock_gate u_history_gate (
    .clock       (clk),
    .enable      (history_active),
    .scan_enable (scan_en),
    .gated_clock (history_clock)
  );

  always_ff @(posedge history_clock) begin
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

  // READ RETURN
  // A read's data leaves the memory in the cycle after its enable
  always_ff @(posedge clk) begin
    read_return <= history_enable & {CONTEXTS{~history_write}};
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_read
    // Loads with read_return, the cycle in which a read's data is valid
    cfr_clock_gate u_read_gate (
      .clock       (clk),
      .enable      (read_return[c]),
      .scan_enable (scan_en),
      .gated_clock (read_clock[c])
    );

    logic [35:0] word;

    always_ff @(posedge read_clock[c]) begin
      word <= history_read_data[c][35:0];
    end

    assign history_read[c] = word;
  end

  always_comb begin
    restore_data = 36'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      restore_data = restore_data | (history_read[c] & {36{restore_select[c] & hist_valid[c]}});
    end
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
