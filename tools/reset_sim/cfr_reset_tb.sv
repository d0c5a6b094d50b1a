// Four-state reset bench: no control output is unknown after both resets at their minimum length.
module cfr_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 0.678168;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam int CORE_RESET_PCLK_CYCLES = 8;
  localparam int APB_RESET_PCLK_CYCLES = 4;
  localparam int IDLE_CYCLES = 2000;
  localparam int BEATS = 12;
  localparam int TAIL_CYCLES = 1000;
  localparam int APB_TIMEOUT_CYCLES = 200;
  localparam int REPORTED_ERRORS = 20;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] THRESHOLD_ADDRESS = 12'h010;
  localparam logic [11:0] UNMAPPED_ADDRESS = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4346_5201;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        s_axis_tready_sampled;

  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  bit          core_checking = 1'b0;
  bit          apb_checking = 1'b0;
  int          errors = 0;
  longint      checks = 0;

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

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $display("ERROR %s at %.3f ns", message, $realtime);
    end
  endfunction

  // UNKNOWN OUTPUT CHECK
  // Outputs are sampled half a core cycle after each core edge, where every register output has settled
  always @(negedge clk) begin
    if (core_checking) begin
      checks++;
      if ($isunknown(s_axis_tready)) fail($sformatf("s_axis_tready is %b", s_axis_tready));
      if ($isunknown(m_axis_tvalid)) fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      if ($isunknown(m_axis_tuser)) fail($sformatf("m_axis_tuser is %b", m_axis_tuser));
    end
    if (apb_checking) begin
      if ($isunknown(pready)) fail($sformatf("pready is %b", pready));
      if ($isunknown(pslverr)) fail($sformatf("pslverr is %b", pslverr));
    end
  end

  // APB ACCESS
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < APB_TIMEOUT_CYCLES);
    if (pready !== 1'b1) begin
      fail($sformatf("APB access to 0x%03h got no pready in %0d pclk cycles", address, APB_TIMEOUT_CYCLES));
    end
    read_data = prdata;
    error = pslverr;
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_expect(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [31:0] expected, input logic expected_error);
    logic [31:0] read_data;
    logic        error;
    apb_access(write, address, data, read_data, error);
    if (error !== expected_error) begin
      fail($sformatf("APB access to 0x%03h ended with pslverr %b", address, error));
    end
    if (!write && !expected_error && read_data !== expected) begin
      fail($sformatf("APB read of 0x%03h gave %h, not %h", address, read_data, expected));
    end
  endtask

  // INPUT BEATS
  always @(posedge clk) begin
    s_axis_tready_sampled <= s_axis_tready;
  end

  task automatic send_beats(input int count);
    int sent;
    int waited;
    sent = 0;
    waited = 0;
    while (sent < count && waited < 20 * count) begin
      @(posedge clk);
      #(CLK_PERIOD / 4);
      if (s_axis_tvalid && s_axis_tready_sampled) begin
        sent++;
      end
      s_axis_tvalid = (sent < count);
      s_axis_tuser = sent[0];
      s_axis_tdata = {4{16'(16'h1000 + sent)}};
      waited++;
    end
    s_axis_tvalid = 1'b0;
    if (sent < count) begin
      fail($sformatf("only %0d of %0d input beats were accepted", sent, count));
    end
  endtask

  // SEQUENCE
  initial begin
    fork
      begin
        #(APB_RESET_PCLK_CYCLES * PCLK_PERIOD);
        presetn = 1'b1;
        apb_checking = 1'b1;
      end
      begin
        #(CORE_RESET_PCLK_CYCLES * PCLK_PERIOD);
        rst_n = 1'b1;
        core_checking = 1'b1;
      end
    join
    $display("resets released at %.3f ns", $realtime);

    repeat (IDLE_CYCLES) @(posedge clk);
    $display("idle checked for %0d core cycles", IDLE_CYCLES);

    apb_expect(1'b0, ID_ADDRESS, '0, ID_VALUE, 1'b0);
    apb_expect(1'b1, THRESHOLD_ADDRESS, 32'h0001_2345, '0, 1'b0);
    apb_expect(1'b0, THRESHOLD_ADDRESS, '0, 32'h0001_2345, 1'b0);
    apb_expect(1'b0, STATUS_ADDRESS, '0, 32'h0, 1'b0);
    apb_expect(1'b0, UNMAPPED_ADDRESS, '0, '0, 1'b1);
    $display("APB accesses done at %.3f ns", $realtime);

    send_beats(BEATS);
    $display("%0d input beats sent at %.3f ns", BEATS, $realtime);

    repeat (TAIL_CYCLES) @(posedge clk);

    $display("%0d samples of the control outputs", checks);
    if (errors > 0) begin
      $error("RESET SIM FAIL: %0d unknown or wrong values", errors);
    end
    else begin
      $display("RESET SIM PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CORE_RESET_PCLK_CYCLES * PCLK_PERIOD + (IDLE_CYCLES + TAIL_CYCLES + 40 * BEATS) * CLK_PERIOD
      + 10 * APB_TIMEOUT_CYCLES * PCLK_PERIOD);
    $error("RESET SIM FAIL: watchdog expired");
    $finish;
  end

endmodule
