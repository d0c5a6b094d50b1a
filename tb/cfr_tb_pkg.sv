package cfr_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS      = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS  = 12'h008;
  localparam logic [11:0] WINDOW_ADDRESS  = 12'h00C;
  localparam logic [11:0] CLIP_ADDRESS    = 12'h050;

  localparam logic [31:0] ID_VALUE        = 32'h4346_5201;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0003_FFFF;
  localparam logic [31:0] THRESHOLD_MASK  = 32'h0003_FFFF;
  localparam logic [31:0] FREQUENCY_MASK  = 32'hFFFF_FFFF;
  localparam logic [31:0] COEFFICIENT_MASK = 32'h0000_FFFF;

  localparam logic [31:0] COMMIT_PENDING  = 32'h0000_0001;
  localparam logic [31:0] UNDERRUN        = 32'h0000_0002;
  localparam logic [31:0] OVERRUN         = 32'h0000_0004;
  localparam logic [31:0] STOPPED         = 32'h0000_0008;
  localparam logic [31:0] RUNNING         = 32'h8000_0000;

  // SCHEDULE
  localparam int BEAT_CYCLES    = 6;
  localparam int BLOCK_BEATS    = 512;
  localparam int BLOCK_CYCLES   = 3072;
  localparam int CONTEXT_CYCLES = 512;
  localparam int COPY_POINT     = 1024;
  localparam int DELAY_BEATS    = 42;           // 21 samples of each path
  localparam int DRAIN_PIPELINE = 3;
  localparam int LATENCY        = 5887 + cfr_pkg::ENGINE_DEPTH + DRAIN_PIPELINE;
  localparam int DRAIN_SLACK    = 3587 - cfr_pkg::ENGINE_DEPTH;

  // Output beat b leaves at t0 + DUE_OFFSET + 6b when nothing holds it back
  localparam int DUE_OFFSET     = LATENCY - BEAT_CYCLES * DELAY_BEATS;

  // CLIP STATISTICS
  localparam int CLIP_PUBLISH_DEPTH = cfr_pkg::CLIP_PUBLISH_DEPTH;
  localparam int CLIP_WORDS     = 4;            // CLIP_REPORT, then CLIP_COUNT of passes 1 to 3
  localparam int NUMBER_LAST    = 65535;
  localparam int CORE_RESET_ACTS = 6;           // clk cycles from rst_n falling to the cleared sets

  // RESET TIMING
  localparam int CORE_RESET_CYCLES = 8;         // clk cycles for the core to enter or leave reset
  localparam int READY_CYCLES      = 9;         // clk cycles from rst_n rising to s_axis_tready
  localparam int APB_RESET_CYCLES  = 3;         // pclk cycles for the APB side to enter or leave reset
  localparam int APB_HANG_CYCLES   = 16;
  localparam int STOP_READY_CYCLES = 2;         // clk cycles from a late check to s_axis_tready low
  localparam int RESTART_READY_CYCLES = 9;      // clk cycles from the last output beat of a stop to s_axis_tready
  localparam int FIRST_WINDOW_READY_CYCLES = 4; // clk cycles from a late check in window 0 to s_axis_tready
  localparam realtime CORE_RESET_NS = 80.0;
  localparam int APB_RESET_MINIMUM = 4;         // pclk cycles

  typedef logic [64:0] beat_t;                  // {tuser, tdata}
  typedef beat_t beat_queue_t[$];

  typedef struct {
    logic [11:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } register_t;

  typedef register_t register_queue_t[$];

  typedef struct {
    int window;
    int path;
    int count [3];                              // passes 1 to 3
  } clip_line_t;

  function automatic logic [11:0] threshold_address(int path, int pass);
    return 12'h010 + 12'(4 * (3 * path + pass - 1));
  endfunction

  function automatic logic [11:0] frequency_address(int path, int band);
    return 12'h040 + 12'(4 * (2 * path + band));
  endfunction

  function automatic logic [11:0] coefficient_address(int band, int tap);
    return 12'h080 + 12'(64 * band + 4 * tap);
  endfunction

  // Word 0 is CLIP_REPORT, words 1 to 3 are CLIP_COUNT of passes 1 to 3
  function automatic logic [11:0] clip_address(int path, int word);
    return CLIP_ADDRESS + 12'(16 * path + 4 * word);
  endfunction

  function automatic register_queue_t shadow_registers();
    register_queue_t list;
    for (int path = 0; path < 2; path++) begin
      for (int pass = 1; pass <= 3; pass++) begin
        list.push_back('{threshold_address(path, pass), THRESHOLD_RESET, THRESHOLD_MASK});
      end
    end
    for (int path = 0; path < 2; path++) begin
      for (int band = 0; band < 2; band++) begin
        list.push_back('{frequency_address(path, band), 32'h0, FREQUENCY_MASK});
      end
    end
    for (int band = 0; band < 2; band++) begin
      for (int tap = 0; tap < 16; tap++) begin
        list.push_back('{coefficient_address(band, tap), 32'h0, COEFFICIENT_MASK});
      end
    end
    return list;
  endfunction

  // Addresses outside the register map
  function automatic logic [11:0] unmapped_address(int index);
    logic [11:0] list [10] = '{12'h028, 12'h03C, 12'h070, 12'h074, 12'h078, 12'h07C, 12'h100, 12'h1F0, 12'h800, 12'hFFC};
    return list[index];
  endfunction

  localparam int UNMAPPED_COUNT = 10;

  // TEST CASE
  // One case of tests/cases as the reference model wrote it
  class cfr_case;
    string       name;
    int          blocks = 0;
    int          lead = 0;
    string       problem = "";
    beat_queue_t input_beats;
    beat_queue_t expect_beats;
    int          config_block[$];
    logic [11:0] config_address[$];
    logic [31:0] config_data[$];
    int          groups[$];                     // block indices that have writes, in order
    clip_line_t  clip_lines[$];                 // the model's clip counts of each window and path
    int          clip_windows = 0;

    function new(string name);
      string folder;
      this.name = name;
      folder = {"tests/cases/", name};
      read_description({folder, "/case.txt"});
      input_beats = read_beats({folder, "/input.hex"});
      expect_beats = read_beats({folder, "/expect.hex"});
      read_config({folder, "/config.hex"});
      if (problem == "" && input_beats.size() != blocks * BLOCK_BEATS) begin
        problem = $sformatf("%s holds %0d input beats for %0d blocks", name, input_beats.size(), blocks);
      end
      if (problem == "" && expect_beats.size() != input_beats.size()) begin
        problem = $sformatf("%s holds %0d expected beats for %0d input beats", name, expect_beats.size(), input_beats.size());
      end
      if (problem == "" && input_beats[0][64] != 1'(lead)) begin
        problem = $sformatf("%s starts with path %0d but names path %0d as lead", name, input_beats[0][64], lead);
      end
    endfunction

    function void read_description(string file);
      int    handle;
      string line;
      int    value;
      handle = $fopen(file, "r");
      if (handle == 0) begin
        problem = {"cannot read ", file};
        return;
      end
      while ($fgets(line, handle) > 0) begin
        if ($sscanf(line, "blocks=%d", value) == 1) blocks = value;
        if ($sscanf(line, "lead=%d", value) == 1) lead = value;
      end
      $fclose(handle);
    endfunction

    function beat_queue_t read_beats(string file);
      beat_queue_t beats;
      int          handle;
      string       line;
      logic [67:0] value;
      handle = $fopen(file, "r");
      if (handle == 0) begin
        problem = {"cannot read ", file};
        return beats;
      end
      while ($fgets(line, handle) > 0) begin
        if ($sscanf(line, "%h", value) == 1) beats.push_back(value[64:0]);
      end
      $fclose(handle);
      return beats;
    endfunction

    // Counts of the case's stream, or of the same stream under another configuration
    function void read_clip_statistics(string statistics);
      string      file = {"tests/cases/clip_statistics/", statistics, ".txt"};
      int         handle;
      string      line;
      clip_line_t entry;
      clip_lines.delete();
      clip_windows = 0;
      handle = $fopen(file, "r");
      if (handle == 0) begin
        problem = {"cannot read ", file};
        return;
      end
      while ($fgets(line, handle) > 0) begin
        if ($sscanf(line, "%d %d %d %d %d", entry.window, entry.path, entry.count[0], entry.count[1], entry.count[2]) == 5) begin
          clip_lines.push_back(entry);
          if (entry.window >= clip_windows) clip_windows = entry.window + 1;
        end
      end
      $fclose(handle);
      if (clip_windows != blocks) problem = $sformatf("%s holds %0d windows for %0d blocks", file, clip_windows, blocks);
      for (int window = 0; window < clip_windows; window++) begin
        for (int path = 0; path < 2; path++) begin
          for (int pass = 1; pass <= 3; pass++) begin
            if (clip_count(window, path, pass) < 0 || clip_count(window, path, pass) > 1024) begin
              problem = $sformatf("%s has no count from 0 to 1024 for window %0d, path %0d, pass %0d", file, window, path, pass);
            end
          end
        end
      end
    endfunction

    function int clip_count(int window, int path, int pass);
      foreach (clip_lines[i]) begin
        if (clip_lines[i].window == window && clip_lines[i].path == path) return clip_lines[i].count[pass - 1];
      end
      return -1;
    endfunction

    function void read_config(string file);
      int          handle;
      string       line;
      logic [15:0] block;
      logic [11:0] address;
      logic [31:0] data;
      handle = $fopen(file, "r");
      if (handle == 0) begin
        problem = {"cannot read ", file};
        return;
      end
      while ($fgets(line, handle) > 0) begin
        if ($sscanf(line, "%h %h %h", block, address, data) == 3) begin
          if (groups.size() > 0 && int'(block) < groups[$]) problem = {file, " is not in block order"};
          if (groups.size() == 0 || groups[$] != int'(block)) groups.push_back(int'(block));
          config_block.push_back(int'(block));
          config_address.push_back(address);
          config_data.push_back(data);
        end
      end
      $fclose(handle);
    endfunction

  endclass

endpackage
