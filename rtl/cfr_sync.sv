// Two-flop synchroniser for one asynchronous bit.
module cfr_sync (
  input  logic clock,
  input  logic data,
  output logic data_synced
);

  logic stage_first;

  always_ff @(posedge clock) begin
    stage_first <= data;
    data_synced <= stage_first;
  end

endmodule
