// Fails the reset simulation when a clock gate's enable is unknown after the resets.
module cfr_gate_enable_check (
  input logic clock,
  input logic enable
);

  always @(negedge clock) begin
    if (cfr_reset_tb.core_checking && $isunknown(enable)) begin
      cfr_reset_tb.fail($sformatf("clock gate enable is %b in %m", enable));
    end
  end

endmodule

bind cfr_clock_gate cfr_gate_enable_check u_enable_check (.clock(clock), .enable(enable));
