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

  // PASS INPUT
  input  logic                        ird_valid,
  input  cfr_tag_t                    ird_tag,
  input  logic                        ird_first,

  // CONFIGURATION
  input  logic [1:0][1:0][1:0][31:0]  cfg_freq,

  // ROTATION
  output logic [1:0][15:0]            sine,
  output logic [1:0][15:0]            cosine,
  output logic [1:0][9:0]             index
);

  // CONTEXT START
  // The rotation of a sample pair leaves five cycles after its word arrives,
  // one cycle after the interpolator's output, because the mixer registers the
  // samples first. The new context's base phases are ready two cycles after its
  // first word, when the accumulators take them.
  logic                start;
  logic [2:1]          started;
  logic                next_path;
  logic [1:0]          next_pass;
  logic [31:0]         next_frequency;
  logic [31:0]         next_phase;
  logic [31:0]         block_phase [2];
  logic [31:0]         rewind_high;
  logic [31:0]         rewind_low;
  logic [31:1]         next_base [2];

  assign start = ird_valid & ird_first;

  always_ff @(posedge clk) begin
    if (restart) begin
      started <= '0;
    end
    else begin
      started <= {started[1], start};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      next_path <= ird_tag.path;
      next_pass <= ird_tag.pass;
      next_frequency <= cfg_freq[ird_tag.bank][ird_tag.path][BAND];
      next_phase <= block_phase[ird_tag.path];
    end
  end

  // Pass q starts 28 (q - 1) samples early: 28 F = 32 F - 4 F
  always_comb begin
    case (next_pass)
      2'd2: begin
        rewind_high = next_frequency << 5;
        rewind_low = next_frequency << 2;
      end
      2'd3: begin
        rewind_high = next_frequency << 6;
        rewind_low = next_frequency << 3;
      end
      default: begin
        rewind_high = '0;
        rewind_low = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (started[1]) begin
      next_base[0] <= 31'((next_phase - rewind_high + rewind_low) >> 1);
      next_base[1] <= 31'((next_phase - rewind_high + rewind_low + next_frequency) >> 1);
    end
  end

  // BLOCK-START PHASES
  // A path's phase moves on by 1024 F once its pass 3 has taken its base
  always_ff @(posedge clk) begin
    if (restart) begin
      block_phase[0] <= '0;
      block_phase[1] <= '0;
    end
    else if (started[1] && next_pass == 2'd3) begin
      block_phase[next_path] <= next_phase + (next_frequency << 10);
    end
  end

  // ACCUMULATORS
  // The lanes step by 2 F, so bit 0 of a phase never changes what the table sees
  logic [31:1]         step;
  logic [31:1]         theta [2];

  always_ff @(posedge clk) begin
    if (started[2]) begin
      step <= next_frequency[30:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      theta[lane] <= started[2] ? next_base[lane] : theta[lane] + step;
    end
  end

  // QUARTER-WAVE TABLE
  logic [14:0]         table_low [2];
  logic [14:0]         table_high [2];
  logic [9:0]          table_index [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      table_low[lane] <= SINE_TABLE[9'(theta[lane][29:22])][14:0];
      table_high[lane] <= SINE_TABLE[9'd256 - 9'(theta[lane][29:22])][14:0];
      table_index[lane] <= theta[lane][31:22];
    end
  end

  // QUADRANT
  logic [14:0]         sine_magnitude [2];
  logic [14:0]         cosine_magnitude [2];
  logic [1:0]          quadrant [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      quadrant[lane] = table_index[lane][9:8];
      sine_magnitude[lane] = quadrant[lane][0] ? table_high[lane] : table_low[lane];
      cosine_magnitude[lane] = quadrant[lane][0] ? table_low[lane] : table_high[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      sine[lane] <= quadrant[lane][1] ? -16'(sine_magnitude[lane]) : 16'(sine_magnitude[lane]);
      cosine[lane] <= (quadrant[lane][1] ^ quadrant[lane][0]) ? -16'(cosine_magnitude[lane]) : 16'(cosine_magnitude[lane]);
      index[lane] <= table_index[lane];
    end
  end

endmodule
