// Input stream slave that writes each beat into its path's input buffer.
module cfr_input (
  input  logic            clk,
  input  logic            reset,
  input  logic            restart,
  input  logic            restart_next,
  input  logic            stopping,

  // INPUT STREAM
  input  logic [63:0]     s_axis_tdata,
  input  logic            s_axis_tuser,
  input  logic            s_axis_tvalid,
  output logic            s_axis_tready,

  // BUFFER WRITES
  output logic            in_wr,
  output logic            in_path,
  output logic [1:0]      in_set,
  output logic [7:0]      in_word,
  output logic [63:0]     in_data,

  // SEQUENCER
  input  logic [1:0]      x_release,
  output logic            first_beat,
  output logic            first_path,
  output logic [1:0][1:0] blocks_in
);

  logic            beat_valid;
  logic [63:0]     beat_data;
  logic            beat_path;
  logic            started;
  logic [1:0][7:0] word_count;
  logic [1:0][1:0] set_index;
  logic [1:0][1:0] free_sets;
  logic [1:0]      block_complete;
  logic [1:0]      block_done;
  logic [1:0]      room;

  // REGISTER SLICE
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_path <= s_axis_tuser;
  end

  // BUFFER WRITE STAGE
  always_ff @(posedge clk) begin
    if (restart) begin
      in_wr <= 1'b0;
    end
    else begin
      in_wr <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_path <= beat_path;
    in_word <= word_count[beat_path];
    in_set <= set_index[beat_path];
    in_data <= beat_data;
  end

  // FIRST BEAT AFTER A RESTART
  always_ff @(posedge clk) begin
    if (restart) begin
      started <= 1'b0;
      first_beat <= 1'b0;
    end
    else begin
      started <= started | beat_valid;
      first_beat <= beat_valid & ~started;
    end
  end

  always_ff @(posedge clk) begin
    first_path <= beat_path;
  end

  // BLOCK POSITION PER PATH
  for (genvar p = 0; p < 2; p++) begin : g_path
    assign block_complete[p] = beat_valid & (beat_path == 1'(p)) & (&word_count[p]);

    always_ff @(posedge clk) begin
      if (restart) begin
        word_count[p] <= 8'd0;
        set_index[p] <= 2'd0;
      end
      else if (beat_valid && beat_path == 1'(p)) begin
        word_count[p] <= word_count[p] + 8'd1;
        if (block_complete[p]) begin
          set_index[p] <= (set_index[p] == 2'd2) ? 2'd0 : set_index[p] + 2'd1;
        end
      end
    end

    // Sets that the input owns, the one being written included
    always_ff @(posedge clk) begin
      if (restart) begin
        free_sets[p] <= 2'd3;
      end
      else begin
        free_sets[p] <= free_sets[p] + 2'(x_release[p]) - 2'(block_complete[p]);
      end
    end

    // Reported a cycle after the last word's write, so no engine read meets it
    always_ff @(posedge clk) begin
      if (restart) begin
        block_done[p] <= 1'b0;
        blocks_in[p] <= 2'd0;
      end
      else begin
        block_done[p] <= in_wr & (in_path == 1'(p)) & (&in_word);
        blocks_in[p] <= blocks_in[p] + 2'(block_done[p]);
      end
    end

    // Room for three more beats: the slice and this cycle's beat are not counted yet
    assign room[p] = free_sets[p][1] | ((free_sets[p] == 2'd1) & (word_count[p] <= 8'd253));
  end

  // READY
  always_ff @(posedge clk) begin
    if (reset) begin
      s_axis_tready <= 1'b0;
    end
    else begin
      s_axis_tready <= ~restart & ~restart_next & ~stopping & (&room);
    end
  end

endmodule
