module cfr_tb_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        checking,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import cfr_tb_pkg::*;

  // Outputs change this long after a pclk edge
  localparam realtime DRIVE_DELAY = 1.0;
  localparam realtime PCLK_PERIOD = 10.0;

  int          errors = 0;
  int          setups = 0;
  realtime     setup_time = 0.0;
  realtime     last_rise = 0.0;
  bit          busy = 0;
  bit          reset_seen = 0;
  int          reset_cycles = 0;
  int          since_reset = 0;
  logic        sampled_ready = 0;
  logic        sampled_error = 0;
  logic [31:0] sampled_data = 0;

  initial begin
    paddr = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    pwdata = 0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR apb: %s at %0t ps", message, $time);
  endfunction

  // MONITOR
  always @(posedge pclk) begin
    last_rise = $realtime;
    sampled_ready <= pready;
    sampled_error <= pslverr;
    sampled_data <= prdata;
    reset_cycles <= presetn ? 0 : reset_cycles + 1;
    since_reset <= presetn ? since_reset + 1 : 0;
    if (checking && !presetn && reset_cycles >= APB_RESET_CYCLES && pready) begin
      fail("pready high while presetn is low");
    end
    if (checking && presetn && since_reset > APB_RESET_CYCLES && pready && !(psel && penable)) begin
      fail("pready high outside an access phase");
    end
  end

  // An APB master in reset drops its access at once
  always @(negedge presetn) begin
    psel = 0;
    penable = 0;
    reset_seen = 1;
  end

  // ACCESS
  // Drives one access from its setup phase, starting at a drive point. Ends with psel
  // still high, so that a following access can start its setup phase at once.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error, output bit done);
    done = 0;
    error = 0;
    read_data = 0;
    reset_seen = 0;
    paddr = address;
    pwrite = write;
    pwdata = write ? data : 32'h0;
    psel = 1;
    penable = 0;
    setup_time = $realtime;
    setups++;

    @(posedge pclk);
    #(DRIVE_DELAY);
    if (reset_seen) return;
    penable = 1;
    for (int waited = 0; waited < APB_HANG_CYCLES; waited++) begin
      @(posedge pclk);
      #(DRIVE_DELAY);
      if (reset_seen) return;
      if (sampled_ready) begin
        done = 1;
        error = sampled_error;
        read_data = sampled_data;
        return;
      end
    end
    fail($sformatf("%s of 0x%03h hung with no pready for %0d pclk cycles", write ? "write" : "read", address, APB_HANG_CYCLES));
  endtask

  // With now set the setup phase starts at once, else after the next pclk edge
  task automatic begin_access(input bit now);
    realtime into_cycle;
    wait (!busy);
    busy = 1;
    wait (presetn === 1'b1);
    if (now) begin
      into_cycle = $realtime - last_rise;
      if (into_cycle < 0.1 || into_cycle > PCLK_PERIOD - 0.1) #0.2;
    end
    else begin
      @(posedge pclk);
      #(DRIVE_DELAY);
    end
  endtask

  task automatic end_access();
    psel = 0;
    penable = 0;
    busy = 0;
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, input bit now,
                        output logic [31:0] read_data, output bit error, output bit done);
    begin_access(now);
    transfer(write, address, data, read_data, error, done);
    end_access();
  endtask

  // Accesses back to back, each setup phase in the cycle after the previous pready
  task automatic burst(input bit write, input logic [11:0] addresses[$], input logic [31:0] values[$],
                       output logic [31:0] read_data[$], output bit errors[$]);
    logic [31:0] data;
    bit          error;
    bit          done;
    read_data.delete();
    errors.delete();
    begin_access(0);
    foreach (addresses[i]) begin
      transfer(write, addresses[i], write ? values[i] : 32'h0, data, error, done);
      if (!done) break;
      read_data.push_back(data);
      errors.push_back(error);
    end
    end_access();
  endtask

endmodule
