// Fixed window frame, context order and buffer rotation of the engine.
module cfr_sequencer
  import cfr_pkg::*;
(
  input  logic            clk,
  input  logic            reset,

  // INPUT
  input  logic            first_beat,
  input  logic            first_path,
  input  logic [1:0][1:0] blocks_in,
  output logic [1:0]      x_release_input,

  // ENGINE
  output logic            restart,
  output logic            restart_next,
  output logic            ird_req,
  output logic [7:0]      ird_word,
  output cfr_tag_t        ird_tag,
  output logic            ird_first,
  output logic            ird_last,
  output logic [5:0]      hist_valid,
  input  logic [1:0]      x_release,

  // REGISTERS
  input  logic            next_bank,
  output logic            copy_point,
  output logic            frame_running,
  output logic            window_start,
  output logic [15:0]     window_index,
  output logic            underrun,
  output logic            stopping,
  output logic [3:0]      stop_block,

  // OUTPUT
  output logic            drain_start,
  output logic            lead_path,
  input  logic            drain_idle
);

  // The counter runs one cycle ahead of the registered outputs. Loaded in the
  // cycle after first_beat, which is two cycles after the beat was accepted,
  // it then stands at t0 + 4 of the window before window 0.
  localparam logic [8:0] FRAME_LOAD = 9'd4;

  // Drain start is given two cycles before the first beat is due
  localparam logic [8:0] DRAIN_POSITION = 9'(ENGINE_DEPTH + 1);

  if (ENGINE_DEPTH % 2 != 0 || ENGINE_DEPTH + 3 >= 512) begin : g_depth_check
    $error("ENGINE_DEPTH must be even and leave the drain start inside the last context");
  end

  logic        active;
  logic        in_window;
  logic [8:0]  context_cycle;
  logic [2:0]  context_index;
  logic [15:0] window_count;
  logic [1:0]  window_set;
  logic        window_bank;
  logic        drain_started;
  logic        context_end;
  logic        window_end;
  logic        context_path;
  logic [1:0]  context_pass;
  logic [2:0]  previous_context;
  logic        previous_path;
  logic [1:0]  previous_pass;
  logic [2:0]  previous_flag;
  logic        check_point;
  logic        late;

  // FRAME COUNTER
  // Last cycle of a context and of a window, decoded a cycle ahead
  always_ff @(posedge clk) begin
    if (restart || !active) begin
      context_end <= 1'b0;
      window_end <= 1'b0;
    end
    else begin
      context_end <= (context_cycle == 9'd510);
      window_end <= (context_cycle == 9'd510) & (context_index == 3'd5);
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      active <= 1'b0;
      in_window <= 1'b0;
      context_cycle <= 9'd0;
      context_index <= 3'd0;
      window_count <= 16'd0;
      window_set <= 2'd0;
    end
    else if (!active) begin
      active <= first_beat;
      context_cycle <= FRAME_LOAD;
    end
    else begin
      context_cycle <= context_cycle + 9'd1;
      if (context_end) begin
        context_index <= (context_index == 3'd5) ? 3'd0 : context_index + 3'd1;
      end
      if (window_end) begin
        in_window <= 1'b1;
        if (in_window) begin
          window_count <= window_count + 16'd1;
          window_set <= (window_set == 2'd2) ? 2'd0 : window_set + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      lead_path <= 1'b0;
    end
    else if (!active && first_beat) begin
      lead_path <= first_path;
    end
  end

  // Bank of the window, taken as its first context starts
  always_ff @(posedge clk) begin
    if (active && context_cycle == 9'd0 && context_index == 3'd0) begin
      window_bank <= next_bank;
    end
  end

  // CONTEXT
  assign context_path = lead_path ^ context_index[0];
  assign context_pass = 2'(context_index[2:1]) + 2'd1;

  // LATE INPUT
  // A path's block must be complete when its pass 1 starts: lead path in
  // context 0, second path in context 1. The read of that cycle is dropped.
  // A late block stops the frame: windows already run are drained, and the
  // datapath restarts only once the output has delivered them.
  assign check_point = active & in_window & ~stopping & (context_cycle == 9'd0) & (context_index[2:1] == 2'd0);
  assign late = check_point & (blocks_in[context_path] == window_count[1:0]);
  assign restart_next = reset | (stopping & drain_idle);

  always_ff @(posedge clk) begin
    if (restart) begin
      stopping <= 1'b0;
    end
    else if (late) begin
      stopping <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (late) begin
      stop_block <= window_count[3:0];
    end
  end

  always_ff @(posedge clk) begin
    restart <= restart_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      underrun <= 1'b0;
    end
    else begin
      underrun <= late;
    end
  end

  // INTERPOLATOR READS
  always_ff @(posedge clk) begin
    if (restart) begin
      ird_req <= 1'b0;
    end
    else begin
      ird_req <= active & in_window & ~context_cycle[0] & ~late & ~stopping;
    end
  end

  always_ff @(posedge clk) begin
    ird_word <= context_cycle[8:1];
    ird_first <= (context_cycle == 9'd0);
    ird_last <= (context_cycle == 9'd510);
    ird_tag.bank <= (context_cycle == 9'd0 && context_index == 3'd0) ? next_bank : window_bank;
    ird_tag.path <= context_path;
    ird_tag.pass <= context_pass;
    ird_tag.set <= window_set;
  end

  // HISTORY VALID
  // A context's flag is set half way through the next context, by when both
  // of its saves have been written.
  assign previous_context = (context_index == 3'd0) ? 3'd5 : context_index - 3'd1;
  assign previous_path = lead_path ^ previous_context[0];
  assign previous_pass = 2'(previous_context[2:1]);
  assign previous_flag = previous_path ? 3'd3 + 3'(previous_pass) : 3'(previous_pass);

  always_ff @(posedge clk) begin
    if (restart) begin
      hist_valid <= 6'd0;
    end
    else if (active && in_window && !stopping && context_cycle == 9'd255) begin
      if (context_index != 3'd0 || window_count != 16'd0) begin
        hist_valid[previous_flag] <= 1'b1;
      end
    end
  end

  // REGISTER EVENTS
  always_ff @(posedge clk) begin
    if (restart) begin
      copy_point <= 1'b0;
      window_start <= 1'b0;
      frame_running <= 1'b0;
      window_index <= 16'd0;
    end
    else begin
      copy_point <= active & in_window & ~stopping & (context_cycle == 9'd0) & (context_index == 3'd2);
      window_start <= active & in_window & ~stopping & ~late & (context_cycle == 9'd0) & (context_index == 3'd0);
      frame_running <= active & in_window;
      window_index <= window_count;
    end
  end

  // DRAIN START
  always_ff @(posedge clk) begin
    if (restart) begin
      drain_started <= 1'b0;
      drain_start <= 1'b0;
    end
    else begin
      drain_start <= 1'b0;
      if (active && in_window && !stopping && !drain_started && context_index == 3'd5 && context_cycle == DRAIN_POSITION) begin
        drain_started <= 1'b1;
        drain_start <= 1'b1;
      end
    end
  end

  // RELEASE OF INPUT SETS
  always_ff @(posedge clk) begin
    if (restart) begin
      x_release_input <= 2'd0;
    end
    else begin
      x_release_input <= x_release;
    end
  end

endmodule
