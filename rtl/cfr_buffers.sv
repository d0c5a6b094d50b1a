// Pass buffers of one band with their access multiplexers.
module cfr_buffers
  import cfr_pkg::*;
(
  input  logic            clk,
  input  logic            restart,
  input  logic            scan_en,

  // INTERPOLATOR READ
  input  logic            ird_req,
  input  logic [7:0]      ird_word,
  input  cfr_tag_t        ird_tag,
  input  logic            ird_first,
  input  logic            ird_last,
  output logic            ird_valid,
  output logic [31:0]     ird_data,
  output cfr_tag_t        ird_data_tag,
  output logic            ird_data_first,
  output logic            ird_data_last,
  output logic            ird_start_next,

  // SUBTRACTOR RE-READ AND WRITE
  input  logic            rrd_req,
  input  logic [7:0]      rrd_word,
  input  cfr_tag_t        rrd_tag,
  output logic [31:0]     rrd_data,
  input  logic            wr_req,
  input  logic [7:0]      wr_word,
  input  logic [31:0]     wr_data,
  input  cfr_tag_t        wr_tag,

  // INPUT WRITE
  input  logic            in_wr,
  input  logic            in_path,
  input  logic [1:0]      in_set,
  input  logic [7:0]      in_word,
  input  logic [31:0]     in_data,

  // DRAIN READ
  input  logic            dr_req,
  input  logic            dr_path,
  input  logic [1:0]      dr_set,
  input  logic [7:0]      dr_word,
  output logic [31:0]     dr_data
);

  localparam int PATHS = 2;
  localparam int SETS = 3;

  // Buffer 0 is X and 1 is Y. Odd passes read X and write Y, pass 2 reads Y and writes X.
  typedef logic [PATHS-1:0][SETS-1:0][1:0] buffer_mask_t;

  // REQUEST DECODE
  buffer_mask_t          ird_hit;
  buffer_mask_t          rrd_hit;
  buffer_mask_t          wr_hit;
  buffer_mask_t          in_hit;
  buffer_mask_t          dr_hit;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      for (int s = 0; s < SETS; s++) begin
        for (int b = 0; b < 2; b++) begin
          ird_hit[p][s][b] = ird_req & (ird_tag.path == 1'(p)) & (ird_tag.set == 2'(s)) & (ird_tag.pass[0] == (b == 0));
          rrd_hit[p][s][b] = rrd_req & (rrd_tag.path == 1'(p)) & (rrd_tag.set == 2'(s)) & (rrd_tag.pass[0] == (b == 0));
          wr_hit[p][s][b] = wr_req & (wr_tag.path == 1'(p)) & (wr_tag.set == 2'(s)) & (wr_tag.pass[0] == (b == 1));
          in_hit[p][s][b] = in_wr & (in_path == 1'(p)) & (in_set == 2'(s)) & (b == 0);
          dr_hit[p][s][b] = dr_req & (dr_path == 1'(p)) & (dr_set == 2'(s)) & (b == 1);
        end
      end
    end
  end

  // MACRO PORTS
  buffer_mask_t                              enable;
  buffer_mask_t                              write;
  logic [PATHS-1:0][SETS-1:0][1:0][7:0]      address;
  logic [PATHS-1:0][SETS-1:0][1:0][31:0]     write_data;
  logic [PATHS-1:0][SETS-1:0][1:0][31:0]     read_data;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      for (int s = 0; s < SETS; s++) begin
        for (int b = 0; b < 2; b++) begin
          enable[p][s][b] = ird_hit[p][s][b] | rrd_hit[p][s][b] | wr_hit[p][s][b] | in_hit[p][s][b] | dr_hit[p][s][b];
          write[p][s][b] = wr_hit[p][s][b] | in_hit[p][s][b];
          address[p][s][b] = ({8{ird_hit[p][s][b]}} & ird_word)
                           | ({8{rrd_hit[p][s][b]}} & rrd_word)
                           | ({8{wr_hit[p][s][b]}} & wr_word)
                           | ({8{in_hit[p][s][b]}} & in_word)
                           | ({8{dr_hit[p][s][b]}} & dr_word);
          write_data[p][s][b] = in_hit[p][s][b] ? in_data : wr_data;
        end
      end
    end
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_path
    for (genvar s = 0; s < SETS; s++) begin : g_set
      cfr_sram_256x32 u_x (
        .clk        (clk),
        .enable     (enable[p][s][0]),
        .write      (write[p][s][0]),
        .address    (address[p][s][0]),
        .write_data (write_data[p][s][0]),
        .read_data  (read_data[p][s][0])
      );

      cfr_sram_256x32 u_y (
        .clk        (clk),
        .enable     (enable[p][s][1]),
        .write      (write[p][s][1]),
        .address    (address[p][s][1]),
        .write_data (write_data[p][s][1]),
        .read_data  (read_data[p][s][1])
      );
    end
  end

  // READ DATA
  // Every macro output is registered before the multiplexers. Interpolator reads and re-reads
  // never share a cycle, so they return through one multiplexer.
  logic [PATHS-1:0][SETS-1:0][1:0][31:0]     read_register;
  buffer_mask_t          engine_select;
  buffer_mask_t          engine_return;
  buffer_mask_t          drain_select;
  buffer_mask_t          drain_return;
  logic [31:0]           engine_data;

  always_ff @(posedge clk) begin
    engine_select <= ird_hit | rrd_hit;
    engine_return <= engine_select;
    drain_select <= dr_hit;
    drain_return <= drain_select;
  end

  for (genvar p = 0; p < PATHS; p++) begin : g_read_path
    for (genvar s = 0; s < SETS; s++) begin : g_read_set
      for (genvar b = 0; b < 2; b++) begin : g_read_buffer
        logic        read_clock;
        logic [31:0] value;

        // Loads in the cycle after a read of its macro
        cfr_clock_gate u_read_gate (
          .clock       (clk),
          .enable      (engine_select[p][s][b] | drain_select[p][s][b]),
          .scan_enable (scan_en),
          .gated_clock (read_clock)
        );

        always_ff @(posedge read_clock) begin
          value <= read_data[p][s][b];
        end

        assign read_register[p][s][b] = value;
      end
    end
  end

  always_comb begin
    engine_data = 32'd0;
    dr_data = 32'd0;
    for (int p = 0; p < PATHS; p++) begin
      for (int s = 0; s < SETS; s++) begin
        for (int b = 0; b < 2; b++) begin
          engine_data = engine_data | ({32{engine_return[p][s][b]}} & read_register[p][s][b]);
          dr_data = dr_data | ({32{drain_return[p][s][b]}} & read_register[p][s][b]);
        end
      end
    end
  end

  assign ird_data = engine_data;
  assign rrd_data = engine_data;

  // INTERPOLATOR RETURN
  logic                  ird_pending;
  cfr_tag_t              ird_pending_tag;
  logic                  ird_pending_first;
  logic                  ird_pending_last;

  always_ff @(posedge clk) begin
    if (restart) begin
      ird_pending <= 1'b0;
      ird_valid <= 1'b0;
    end
    else begin
      ird_pending <= ird_req;
      ird_valid <= ird_pending;
    end
  end

  always_ff @(posedge clk) begin
    ird_pending_tag <= ird_tag;
    ird_pending_first <= ird_first;
    ird_pending_last <= ird_last;
    ird_data_tag <= ird_pending_tag;
    ird_data_first <= ird_pending_first;
    ird_data_last <= ird_pending_last;
  end

  // A context's first word is returned in the next cycle
  assign ird_start_next = ird_pending & ird_pending_first;

  // SINGLE ACCESS
  always_ff @(posedge clk) begin
    if (!restart) begin
      for (int p = 0; p < PATHS; p++) begin
        for (int s = 0; s < SETS; s++) begin
          for (int b = 0; b < 2; b++) begin
            assert (3'(ird_hit[p][s][b]) + 3'(rrd_hit[p][s][b]) + 3'(wr_hit[p][s][b]) + 3'(in_hit[p][s][b]) + 3'(dr_hit[p][s][b]) <= 3'd1)
            else $error("pass buffer path %0d set %0d %s has two accesses in one cycle", p, s, (b == 0) ? "X" : "Y");
          end
        end
      end
      assert (!(ird_req && rrd_req))
      else $error("interpolator read and re-read in one cycle");
    end
  end

endmodule
