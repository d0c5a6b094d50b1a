// Scan shift bench: a pattern through each chain comes out after the chain's length.
module cfr_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 160;
  localparam int MAX_LENGTH = 100000;
  localparam realtime SHIFT_PERIOD = 10.0;
  localparam int REPORTED_ERRORS = 40;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;

  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;

  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  int          length [CHAINS];
  bit          pattern [CHAINS][PATTERN_BITS];
  int          matched [CHAINS];
  int          mismatched [CHAINS];
  int          errors = 0;

  cfr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT CLOCKS
  // Both clocks shift at the same edge, since no chain holds registers of both
  always #(SHIFT_PERIOD / 2) begin
    clk = ~clk;
    pclk = ~pclk;
  end

  // PATTERNS
  // A 32-bit xorshift per chain, so that every chain carries its own sequence
  function automatic void make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $display("ERROR %s", message);
    end
  endfunction

  // SHIFT
  // Each cell gives QN, so a chain of odd length returns the pattern inverted.
  // Bit k enters at edge k and leaves scan_out after edge k + length - 1.
  initial begin
    int longest;
    int index;
    logic expected;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "SCAN SIM FAIL: no +chain_length_%0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "SCAN SIM FAIL: chain %0d has length %0d", chain, length[chain]);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      matched[chain] = 0;
      mismatched[chain] = 0;
    end
    make_patterns();

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int edge_index = 0; edge_index < longest + PATTERN_BITS; edge_index++) begin
      @(posedge clk);
      #(SHIFT_PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (edge_index + 1 < PATTERN_BITS) ? pattern[chain][edge_index + 1] : 1'b0;
      end
      #(SHIFT_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = edge_index - length[chain] + 1;
        if (index >= 0 && index < PATTERN_BITS) begin
          expected = pattern[chain][index] ^ length[chain][0];
          if (scan_out[chain] === expected) begin
            matched[chain]++;
          end
          else begin
            mismatched[chain]++;
            fail($sformatf("chain %0d bit %0d: scan_out %b, expected %b after edge %0d", chain, index,
                           scan_out[chain], expected, edge_index));
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d length %5d: %0d of %0d bits matched", chain, length[chain], matched[chain], PATTERN_BITS);
      if (matched[chain] != PATTERN_BITS) begin
        errors++;
        $display("ERROR chain %0d returned %0d of %0d bits", chain, matched[chain], PATTERN_BITS);
      end
    end
    if (errors > 0) begin
      $error("SCAN SIM FAIL: %0d errors", errors);
    end
    else begin
      $display("SCAN SIM PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #((MAX_LENGTH + PATTERN_BITS + 10) * SHIFT_PERIOD);
    $error("SCAN SIM FAIL: watchdog expired");
    $finish;
  end

endmodule
