// Block-start phases and per-lane sine and cosine of one band.
module cfr_nco
  import cfr_pkg::*;
  import cfr_tables_pkg::*;
#(
  parameter int BAND = 0
)
(
  input  logic                        clk,
  input  logic                        restart,
  input  logic                        scan_en,

  // PASS INPUT
  input  logic                        ird_valid,
  input  cfr_tag_t                    ird_tag,
  input  logic                        ird_first,
  input  logic                        ird_start_next,

  // CONFIGURATION
  input  logic [1:0][1:0][1:0][31:0]  cfg_freq,

  // ROTATION, AS SIGN AND 15-BIT MAGNITUDE
  output logic [1:0][15:0]            sine,
  output logic [1:0][15:0]            cosine,
  output logic [1:0][9:0]             index
);

  // CONTEXT START
  // The rotation of a sample pair reaches the mixer's registers six cycles
  // after its word arrives, together with the interpolator's output. The new
  // context's base phases are ready three cycles after its first word and wait
  // one more for the accumulators.
  logic                start;
  logic                start_load;
  logic [4:1]          started;
  logic                next_path;
  logic [1:0]          next_pass;
  logic [31:0]         next_frequency;
  logic [31:0]         next_phase;
  logic [31:0]         block_phase [2];
  logic [31:0]         rewind_unit;
  logic [31:0]         rewind;
  logic [31:0]         next_phase_odd;
  logic [30:0]         next_base [2];             // phase bits 31:1

  assign start = ird_valid & ird_first;

  always_ff @(posedge clk) begin
    if (restart) begin
      started <= '0;
    end
    else begin
      started <= {started[3:1], start};
    end
  end

  // START GATES
  // start_load equals start, taken a cycle early from the buffers' pending read
  logic                start_clock;
  logic                rewind_clock;
  logic                base_clock;
  logic                block_clock;
  logic                step_clock;

  always_ff @(posedge clk) begin
    if (restart) begin
      start_load <= 1'b0;
    end
    else begin
      start_load <= ird_start_next;
    end
  end

  // Loads at the first word of a context
  cfr_clock_gate u_start_gate (
    .clock       (clk),
    .enable      (start_load),
    .scan_enable (scan_en),
    .gated_clock (start_clock)
  );

  // Loads one cycle after the first word
  cfr_clock_gate u_rewind_gate (
    .clock       (clk),
    .enable      (started[1]),
    .scan_enable (scan_en),
    .gated_clock (rewind_clock)
  );

  // Loads two cycles after the first word
  cfr_clock_gate u_base_gate (
    .clock       (clk),
    .enable      (started[2]),
    .scan_enable (scan_en),
    .gated_clock (base_clock)
  );

  // Opens at restart and one cycle after each first word. The hold
  // multiplexer keeps the phase outside pass 3.
  cfr_clock_gate u_block_gate (
    .clock       (clk),
    .enable      (started[1] | restart),
    .scan_enable (scan_en),
    .gated_clock (block_clock)
  );

  // Loads four cycles after the first word
  cfr_clock_gate u_step_gate (
    .clock       (clk),
    .enable      (started[4]),
    .scan_enable (scan_en),
    .gated_clock (step_clock)
  );

  // CONTEXT REGISTERS
  // The hold multiplexer stays because start_load comes from another unit
  always_ff @(posedge start_clock) begin
    if (start) begin
      next_path <= ird_tag.path;
      next_pass <= ird_tag.pass;
      next_frequency <= cfg_freq[ird_tag.bank][ird_tag.path][BAND];
      next_phase <= block_phase[ird_tag.path];
    end
  end

  // Pass q starts 28 (q - 1) samples early: 28 F = 32 F - 4 F
  assign rewind_unit = (next_frequency << 5) - (next_frequency << 2);

  always_ff @(posedge rewind_clock) begin
    case (next_pass)
      2'd2: rewind <= rewind_unit;
      2'd3: rewind <= rewind_unit << 1;
      default: rewind <= '0;
    endcase
    next_phase_odd <= next_phase + next_frequency;
  end

  always_ff @(posedge base_clock) begin
    next_base[0] <= 31'((next_phase - rewind) >> 1);
    next_base[1] <= 31'((next_phase_odd - rewind) >> 1);
  end

  // BLOCK-START PHASES
  // A path's phase moves on by 1024 F once its pass 3 has taken its base
  always_ff @(posedge block_clock) begin
    if (restart) begin
      block_phase[0] <= '0;
      block_phase[1] <= '0;
    end
    else if (started[1] && next_pass == 2'd3) begin
      block_phase[next_path] <= next_phase + (next_frequency << 10);
    end
  end

  // ACCUMULATORS
  // The lanes step by 2 F, so bit 0 of a phase never changes what the table sees.
  // Arrays of phases count their bits from 0, so that netlist and RTL name them alike.
  logic [31:1]         step;
  logic [30:0]         theta [2];                 // phase bits 31:1

  always_ff @(posedge step_clock) begin
    step <= next_frequency[30:0];
  end

  // The table reads its own copy of the upper phase bits
  logic [30:0]         next_theta [2];            // phase bits 31:1
  logic [9:0]          table_address [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      next_theta[lane] = started[4] ? next_base[lane] : theta[lane] + step;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      theta[lane] <= next_theta[lane];
      table_address[lane] <= next_theta[lane][30:21];
    end
  end

  // QUARTER-WAVE TABLE
  logic [14:0]         table_low [2];
  logic [14:0]         table_high [2];
  logic [9:0]          table_index [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      table_low[lane] <= SINE_TABLE[9'(table_address[lane][7:0])][14:0];
      table_high[lane] <= SINE_TABLE[9'd256 - 9'(table_address[lane][7:0])][14:0];
      table_index[lane] <= table_address[lane];
    end
  end

  // QUADRANT
  // The mixer applies the signs in its products and registers the rotation
  // beside its multipliers.
  logic [1:0]          quadrant [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      quadrant[lane] = table_index[lane][9:8];
      sine[lane] = {quadrant[lane][1], quadrant[lane][0] ? table_high[lane] : table_low[lane]};
      cosine[lane] = {quadrant[lane][1] ^ quadrant[lane][0], quadrant[lane][0] ? table_low[lane] : table_high[lane]};
      index[lane] = table_index[lane];
    end
  end

endmodule
