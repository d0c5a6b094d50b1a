// APB register slave with its clock crossing, shadow registers and two configuration banks.
module cfr_registers (
  input  logic                        clk,
  input  logic                        rst_n,
  output logic                        core_reset,
  input  logic                        scan_en,

  // APB
  input  logic                        pclk,
  input  logic                        presetn,
  input  logic [11:2]                 paddr,
  input  logic                        psel,
  input  logic                        penable,
  input  logic                        pwrite,
  input  logic [31:0]                 pwdata,
  output logic [31:0]                 prdata,
  output logic                        pready,
  output logic                        pslverr,

  // SEQUENCER AND OUTPUT EVENTS
  input  logic                        copy_point,
  input  logic                        frame_running,
  input  logic [15:0]                 window_index,
  input  logic                        underrun,
  input  logic                        overrun,
  output logic                        next_bank,

  // CLIP STATISTICS
  input  logic [1:0]                  clip_latch,
  input  logic [1:0]                  clip_publish,
  input  logic [2:0][10:0]            clip_counts,

  // CONFIGURATION BANKS
  output logic [1:0][1:0][2:0][17:0]  cfg_threshold,
  output logic [1:0][1:0][1:0][31:0]  cfg_freq,
  output logic [1:0][1:0][15:0][15:0] cfg_coef
);

  localparam logic [31:0] ID_VALUE = 32'h4346_5201;

  logic        core_reset_sync_n;
  logic        apb_reset_n;
  logic        core_reset_apb;
  logic        request;
  logic        request_core;
  logic        acknowledge;
  logic        acknowledge_apb;
  logic        apb_busy;
  logic [9:0]  hold_address;
  logic [31:0] hold_data;
  logic        hold_write;
  logic        access_active;
  logic        access_start;
  logic [3:0]  access_stage;
  logic [9:0]  access_address;
  logic [31:0] access_data;
  logic        access_write;
  logic        select_id;
  logic        select_control;
  logic        select_status;
  logic        select_window;
  logic        select_threshold;
  logic        select_freq;
  logic        select_coef;
  logic        select_error;
  logic [4:0]  select_index;
  logic [5:0]  write_threshold;
  logic [3:0]  write_freq;
  logic [31:0] write_coef;
  logic        write_stage;
  logic [17:0] read_threshold;
  logic [31:0] read_freq;
  logic [15:0] read_coef;
  logic [31:0] read_misc;
  logic        read_threshold_valid;
  logic        read_freq_valid;
  logic        read_coef_valid;
  logic        read_error;
  logic [31:0] response_data;
  logic        response_error;
  logic        commit_pending;
  logic        underrun_flag;
  logic        overrun_flag;
  logic        stopped_flag;
  logic        stop_end;
  logic [15:0] applied;
  logic        copy;
  logic        copy_target;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_clock;
  logic [17:0] threshold_write_data;
  logic [31:0] word_write_data;
  logic [5:0]  threshold_enable;
  logic [3:0]  freq_enable;
  logic [31:0] coef_enable;
  logic [5:0]  threshold_clock;
  logic [3:0]  freq_clock;
  logic [31:0] coef_clock;
  logic [5:0][17:0]  shadow_threshold_packed;
  logic [7:0][17:0]  threshold_table;
  logic [3:0][31:0]  shadow_freq_packed;
  logic [31:0][15:0] shadow_coef_packed;
  logic [1:0]        stats_latch;
  logic [1:0]        stats_publish;
  logic [1:0][15:0]  stats_index;
  logic [1:0][2:0][10:0] stats_published;
  logic [1:0][15:0]  stats_published_index;
  logic [1:0][15:0]  stats_number;
  logic [1:0][3:0][31:0] stats_words;
  logic              stats_select;
  logic [31:0]       stats_read;
  logic              stats_hit;
  logic              access_clock;
  logic              decode_clock;
  logic              read_clock;
  logic              stats_read_clock;
  logic              response_clock;
  logic [1:0]        stats_clock;

  // RESET SYNCHRONISERS
  cfr_sync u_core_reset_sync (
    .clock       (clk),
    .data        (rst_n),
    .data_synced (core_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset <= ~core_reset_sync_n;
  end

  cfr_sync u_apb_reset_sync (
    .clock       (pclk),
    .data        (presetn),
    .data_synced (apb_reset_n)
  );

  cfr_sync u_core_reset_apb_sync (
    .clock       (pclk),
    .data        (core_reset),
    .data_synced (core_reset_apb)
  );

  // HANDSHAKE SYNCHRONISERS
  cfr_sync u_request_sync (
    .clock       (clk),
    .data        (request),
    .data_synced (request_core)
  );

  cfr_sync u_acknowledge_sync (
    .clock       (pclk),
    .data        (acknowledge),
    .data_synced (acknowledge_apb)
  );

  // APB SIDE
  // A new request waits until the previous acknowledge has fallen, so that an
  // access cut short by an APB reset still ends its four phases in the core.
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      apb_busy <= 1'b0;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end
    else begin
      pready <= 1'b0;
      if (!apb_busy) begin
        if (psel && penable && !pready) begin
          if (core_reset_apb) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
          end
          else begin
            apb_busy <= 1'b1;
          end
        end
      end
      else if (core_reset_apb) begin
        apb_busy <= 1'b0;
        request <= 1'b0;
        pready <= 1'b1;
        pslverr <= 1'b1;
      end
      else if (!request && !acknowledge_apb) begin
        request <= 1'b1;
      end
      else if (request && acknowledge_apb) begin
        apb_busy <= 1'b0;
        request <= 1'b0;
        pready <= 1'b1;
        pslverr <= response_error;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_busy && psel && penable && !pready) begin
      if (core_reset_apb) begin
        prdata <= 32'd0;
      end
      hold_address <= paddr[11:2];
      hold_data <= pwdata;
      hold_write <= pwrite;
    end
    else if (apb_busy && core_reset_apb) begin
      prdata <= 32'd0;
    end
    else if (apb_busy && request && acknowledge_apb) begin
      prdata <= response_data;
    end
  end

  // CORE SIDE ACCESS PIPELINE
  // Stages: capture, decode, write and first read multiplexer, response
  assign access_start = request_core & ~access_active & ~acknowledge;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      access_active <= 1'b0;
      access_stage <= 4'd0;
      acknowledge <= 1'b0;
    end
    else begin
      access_stage <= {access_stage[2:0], access_start};
      if (access_start) begin
        access_active <= 1'b1;
      end
      if (access_stage[3]) begin
        acknowledge <= 1'b1;
      end
      if (acknowledge && !request_core) begin
        acknowledge <= 1'b0;
        access_active <= 1'b0;
      end
    end
  end

  // Loads with access_start, from the second synchroniser stage and core flops only. The core
  // reset stays off this enable, since the held words are qualified by the request alone.
  cfr_clock_gate u_access_gate (
    .clock       (clk),
    .enable      (access_start),
    .scan_enable (scan_en),
    .gated_clock (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_address <= hold_address;
    access_data <= hold_data;
    access_write <= hold_write;
  end

  // DECODE
  // Loads with access_stage[0], the cycle after the address is captured
  cfr_clock_gate u_decode_gate (
    .clock       (clk),
    .enable      (access_stage[0]),
    .scan_enable (scan_en),
    .gated_clock (decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    select_id <= (access_address == 10'd0);
    select_control <= (access_address == 10'd1);
    select_status <= (access_address == 10'd2);
    select_window <= (access_address == 10'd3);
    select_threshold <= (access_address >= 10'd4) && (access_address <= 10'd9);
    select_freq <= (access_address[9:2] == 8'd4);
    select_coef <= (access_address[9:5] == 5'd1);
    if (access_address[9:5] == 5'd1) begin
      select_index <= access_address[4:0];
    end
    else if (access_address[9:2] == 8'd4) begin
      select_index <= {3'd0, access_address[1:0]};
    end
    else begin
      select_index <= 5'(access_address[3:0] - 4'd4);
    end
  end

  // One-hot register selects keep the address compare off the clock gate enables
  always_ff @(posedge decode_clock) begin
    for (int i = 0; i < 6; i++) begin
      write_threshold[i] <= (access_address == 10'(i + 4));
    end
    for (int i = 0; i < 4; i++) begin
      write_freq[i] <= (access_address == 10'(i + 16));
    end
    for (int i = 0; i < 32; i++) begin
      write_coef[i] <= (access_address == 10'(i + 32));
    end
  end

  assign select_error = ~(select_id | select_control | select_status | select_window | select_threshold | select_freq | select_coef);
  assign write_stage = access_stage[1] & access_write;

  // READ MULTIPLEXERS
  assign threshold_table = {36'd0, shadow_threshold_packed};

  // Loads with access_stage[1], the cycle before the response takes the read words
  cfr_clock_gate u_read_gate (
    .clock       (clk),
    .enable      (access_stage[1]),
    .scan_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_threshold <= threshold_table[select_index[2:0]];
    read_freq <= shadow_freq_packed[select_index[1:0]];
    read_coef <= shadow_coef_packed[select_index];
    read_threshold_valid <= select_threshold;
    read_freq_valid <= select_freq;
    read_coef_valid <= select_coef;
    read_error <= select_error;
    read_misc <= 32'd0;
    if (select_id) begin
      read_misc <= ID_VALUE;
    end
    if (select_status) begin
      read_misc <= {applied, 12'd0, stopped_flag, overrun_flag, underrun_flag, commit_pending};
    end
    if (select_window) begin
      read_misc <= {frame_running, 15'd0, window_index};
    end
  end

  // Clip statistics, words 20 to 27: report and counts of path 0, then of path 1
  always_ff @(posedge decode_clock) begin
    stats_select <= (access_address[9:2] == 8'd5) | (access_address[9:2] == 8'd6);
  end

  always_comb begin
    for (int path = 0; path < 2; path++) begin
      stats_words[path][0] = {stats_number[path], stats_published_index[path]};
      for (int pass = 1; pass <= 3; pass++) begin
        stats_words[path][pass] = {21'd0, stats_published[path][pass - 1]};
      end
    end
  end

  // Loads with access_stage[1] to take the word, access_stage[2] to clear it, or the core reset
  cfr_clock_gate u_stats_read_gate (
    .clock       (clk),
    .enable      (access_stage[1] | access_stage[2] | core_reset),
    .scan_enable (scan_en),
    .gated_clock (stats_read_clock)
  );

  always_ff @(posedge stats_read_clock) begin
    stats_read <= 32'd0;
    stats_hit <= 1'b0;
    if (access_stage[1] && stats_select && !core_reset) begin
      stats_hit <= 1'b1;
      if (!access_write) begin
        stats_read <= stats_words[access_address[3]][access_address[1:0]];
      end
    end
  end

  // The clip statistics enter behind the first multiplexer, so that the change
  // adds gates in front of the response registers and removes none. Their word
  // and hit are 0 outside the response cycle.
  // Loads with access_stage[2], the response cycle. Outside it both hold, as the crossing needs.
  cfr_clock_gate u_response_gate (
    .clock       (clk),
    .enable      (access_stage[2]),
    .scan_enable (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= (access_stage[2] ? read_misc | {14'd0, read_threshold & {18{read_threshold_valid}}} | (read_freq & {32{read_freq_valid}}) | {16'd0, read_coef & {16{read_coef_valid}}} : response_data) | stats_read;
    response_error <= (access_stage[2] ? read_error : response_error) & ~stats_hit;
  end

  // STATUS
  // Without a running frame a commit is copied at once into the bank that
  // window 0 will use; otherwise at the copy point into the other bank.
  assign copy = commit_pending & (copy_point | ~frame_running);
  assign copy_target = next_bank ^ frame_running;

  // A late block is found only while a window runs, and the frame keeps
  // running until the restart, so the fall of frame_running ends a stop.
  assign stop_end = stopped_flag & ~frame_running;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      commit_pending <= 1'b0;
      next_bank <= 1'b0;
    end
    else if (copy) begin
      commit_pending <= 1'b0;
      next_bank <= copy_target;
    end
    else if (write_stage && select_control && access_data[0]) begin
      commit_pending <= 1'b1;
    end
  end

  // The restart that ends an underrun stop returns APPLIED to window 0, which
  // takes the bank of the latest copy whether or not a commit was pending.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      applied <= 16'd0;
    end
    else if (stop_end) begin
      applied <= 16'd0;
    end
    else if (copy) begin
      applied <= frame_running ? window_index + 16'd1 : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      underrun_flag <= 1'b0;
      overrun_flag <= 1'b0;
    end
    else begin
      underrun_flag <= (underrun_flag & ~(write_stage & select_status & access_data[1])) | underrun;
      overrun_flag <= (overrun_flag & ~(write_stage & select_status & access_data[2])) | overrun;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stopped_flag <= 1'b0;
    end
    else if (stop_end) begin
      stopped_flag <= 1'b0;
    end
    else if (underrun) begin
      stopped_flag <= 1'b1;
    end
  end

  // CLIP STATISTICS
  // The clipper's strobes are registered here first, so that its long wires
  // end at one flop each rather than at the enables of the published words.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stats_latch <= 2'd0;
      stats_publish <= 2'd0;
    end
    else begin
      stats_latch <= clip_latch;
      stats_publish <= clip_publish;
    end
  end

  // Window index of each path's pass 1, and the published sets
  for (genvar path = 0; path < 2; path++) begin : g_stats
    // Loads with the path's stats_latch or stats_publish, or the core reset
    cfr_clock_gate u_clock_gate (
      .clock       (clk),
      .enable      (stats_latch[path] | stats_publish[path] | core_reset),
      .scan_enable (scan_en),
      .gated_clock (stats_clock[path])
    );

    logic [15:0]       index;
    logic [2:0][10:0]  published;
    logic [15:0]       published_index;
    logic [15:0]       number;

    always_ff @(posedge stats_clock[path]) begin
      if (core_reset) begin
        index <= 16'd0;
      end
      else if (stats_latch[path]) begin
        index <= window_index;
      end
    end

    always_ff @(posedge stats_clock[path]) begin
      if (core_reset) begin
        published <= '0;
        published_index <= 16'd0;
        number <= 16'd0;
      end
      else if (stats_publish[path]) begin
        published <= clip_counts;
        published_index <= index;
        number <= (number == 16'hFFFF) ? 16'd1 : number + 16'd1;
      end
    end

    assign stats_index[path] = index;
    assign stats_published[path] = published;
    assign stats_published_index[path] = published_index;
    assign stats_number[path] = number;
  end

  // SHADOW REGISTERS
  // Each register has its own clock gate, which reset opens to load the reset value
  assign threshold_write_data = access_data[17:0] | {18{core_reset}};
  assign word_write_data = access_data & {32{~core_reset}};

  for (genvar i = 0; i < 6; i++) begin : g_threshold
    assign threshold_enable[i] = core_reset | (write_stage & write_threshold[i]);

    cfr_clock_gate u_clock_gate (
      .clock       (clk),
      .enable      (threshold_enable[i]),
      .scan_enable (scan_en),
      .gated_clock (threshold_clock[i])
    );

    logic [17:0] value;

    always_ff @(posedge threshold_clock[i]) begin
      value <= threshold_write_data;
    end

    assign shadow_threshold_packed[i] = value;
  end

  for (genvar i = 0; i < 4; i++) begin : g_freq
    assign freq_enable[i] = core_reset | (write_stage & write_freq[i]);

    cfr_clock_gate u_clock_gate (
      .clock       (clk),
      .enable      (freq_enable[i]),
      .scan_enable (scan_en),
      .gated_clock (freq_clock[i])
    );

    logic [31:0] value;

    always_ff @(posedge freq_clock[i]) begin
      value <= word_write_data;
    end

    assign shadow_freq_packed[i] = value;
  end

  for (genvar i = 0; i < 32; i++) begin : g_coef
    assign coef_enable[i] = core_reset | (write_stage & write_coef[i]);

    cfr_clock_gate u_clock_gate (
      .clock       (clk),
      .enable      (coef_enable[i]),
      .scan_enable (scan_en),
      .gated_clock (coef_clock[i])
    );

    logic [15:0] value;

    always_ff @(posedge coef_clock[i]) begin
      value <= word_write_data[15:0];
    end

    assign shadow_coef_packed[i] = value;
  end

  // CONFIGURATION BANKS
  // Banks have no reset of their own: reset holds their gates open while the
  // shadow registers hold the reset values, which takes two cycles.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_enable[b] = core_reset | (copy & (copy_target == 1'(b)));

    cfr_clock_gate u_clock_gate (
      .clock       (clk),
      .enable      (bank_enable[b]),
      .scan_enable (scan_en),
      .gated_clock (bank_clock[b])
    );

    logic [1:0][2:0][17:0]  threshold;
    logic [1:0][1:0][31:0]  freq;
    logic [1:0][15:0][15:0] coef;

    always_ff @(posedge bank_clock[b]) begin
      threshold <= shadow_threshold_packed;
      freq <= shadow_freq_packed;
      coef <= shadow_coef_packed;
    end

    assign cfg_threshold[b] = threshold;
    assign cfg_freq[b] = freq;
    assign cfg_coef[b] = coef;
  end

endmodule
