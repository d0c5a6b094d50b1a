// Output drain that reads the final buffers on the due cadence into the output stream.
module cfr_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        restart,
  input  logic        scan_en,

  // SEQUENCER
  input  logic        drain_start,
  input  logic        lead_path,
  input  logic        window_start,
  input  logic [1:0]  window_index,
  input  logic        stopping,
  input  logic [3:0]  stop_block,
  output logic        drain_idle,

  // BUFFER READS
  output logic        dr_req,
  output logic        dr_path,
  output logic [1:0]  dr_set,
  output logic [7:0]  dr_word,
  input  logic [63:0] dr_data,

  // OUTPUT STREAM
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // REGISTERS
  output logic        overrun
);

  logic        draining;
  logic        next_slot_b;
  logic [2:0]  cadence;
  logic [12:0] due_count;
  logic [12:0] read_count;
  logic [1:0]  read_set;
  logic        late_block;
  logic [12:0] read_position;
  logic [1:0]  position_set;
  logic        stop_reached;
  logic        pending;
  logic [2:0]  occupancy;
  logic        issue;
  logic        last_read;
  logic        request_delayed;
  logic        request_arrived;
  logic        path_delayed;
  logic        path_arrived;
  logic        accept;
  logic        shift;
  logic        second_valid;
  logic [63:0] second_data;
  logic        second_path;
  logic        third_valid;
  logic [63:0] third_data;
  logic        third_path;
  logic        second_clock;
  logic        third_clock;

  // DUE CADENCE
  // due_count holds the beats due up to the next cycle, one every six cycles.
  // drain_start comes two cycles before beat 0 is due.
  always_ff @(posedge clk) begin
    if (restart) begin
      draining <= 1'b0;
      next_slot_b <= 1'b0;
      cadence <= 3'd0;
      due_count <= 13'd0;
    end
    else if (drain_start) begin
      draining <= 1'b1;
      next_slot_b <= 1'b1;
      cadence <= 3'd0;
      due_count <= 13'd1;
    end
    else begin
      next_slot_b <= ~next_slot_b;
      cadence <= (cadence == 3'd5) ? 3'd0 : cadence + 3'd1;
      if (draining && cadence == 3'd5) begin
        due_count <= due_count + 13'd1;
      end
    end
  end

  // READ DECISION
  // Block k left unread when window k + 3 starts is dropped. A read decided in that cycle
  // takes the first beat of block k + 1, so the drop and OVERRUN cover every beat not yet read.
  assign late_block = draining & window_start & (read_count[10:9] == window_index + 2'd1);
  assign read_position = late_block ? {read_count[12:9] + 4'd1, 9'd0} : read_count;
  assign position_set = ~late_block ? read_set : (read_set == 2'd2) ? 2'd0 : read_set + 2'd1;

  // Reads in flight and queued beats are limited to the three queue places
  assign pending = draining & (due_count != read_position);
  assign occupancy = 3'(m_axis_tvalid) + 3'(second_valid) + 3'(third_valid) + 3'(dr_req) + 3'(request_delayed) + 3'(request_arrived);
  assign issue = next_slot_b & pending & ~last_read & (occupancy <= 3'd2);

  // A stopped frame drains up to the block that was late, and is idle once
  // every beat before it has left the port
  assign last_read = stopping & (read_position[12:9] == stop_block) & (read_position[8:0] == 9'd0);
  assign stop_reached = stopping & (read_count[12:9] == stop_block) & (read_count[8:0] == 9'd0);
  assign drain_idle = (stop_reached | ~draining) & (occupancy == 3'd0);

  always_ff @(posedge clk) begin
    if (restart) begin
      read_count <= 13'd0;
      read_set <= 2'd0;
    end
    else if (late_block || issue) begin
      read_count <= read_position + 13'(issue);
      if (issue && (&read_position[8:0])) begin
        read_set <= (position_set == 2'd2) ? 2'd0 : position_set + 2'd1;
      end
      else begin
        read_set <= position_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      overrun <= 1'b0;
    end
    else begin
      overrun <= late_block & ~restart;
    end
  end

  // BUFFER READ
  always_ff @(posedge clk) begin
    if (restart) begin
      dr_req <= 1'b0;
      request_delayed <= 1'b0;
      request_arrived <= 1'b0;
    end
    else begin
      dr_req <= issue;
      request_delayed <= dr_req;
      request_arrived <= request_delayed;
    end
  end

  always_ff @(posedge clk) begin
    dr_path <= lead_path ^ read_position[0];
    dr_word <= read_position[8:1];
    dr_set <= position_set;
    path_delayed <= dr_path;
    path_arrived <= path_delayed;
  end

  // BEAT QUEUE
  // The presented beat is the head, and a restart drops only the two behind it
  assign accept = m_axis_tvalid & m_axis_tready;
  assign shift = accept | ~m_axis_tvalid;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
    end
    else if (restart) begin
      m_axis_tvalid <= m_axis_tvalid & ~accept;
    end
    else if (shift) begin
      m_axis_tvalid <= second_valid | request_arrived;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tuser <= 1'b0;
    end
    else if (shift && !restart) begin
      if (second_valid) begin
        m_axis_tdata <= second_data;
        m_axis_tuser <= second_path;
      end
      else begin
        m_axis_tdata <= dr_data;
        m_axis_tuser <= path_arrived;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      second_valid <= 1'b0;
    end
    else if (shift) begin
      second_valid <= third_valid | (request_arrived & second_valid);
    end
    else begin
      second_valid <= second_valid | request_arrived;
    end
  end

  // Loads with second_valid, third_valid or request_arrived, which holds every load that a valid
  // second place keeps. The hold multiplexer stays, and m_axis_tready is kept off the enable.
  cfr_clock_gate u_second_gate (
    .clock       (clk),
    .enable      (second_valid | third_valid | request_arrived),
    .scan_enable (scan_en),
    .gated_clock (second_clock)
  );

  always_ff @(posedge second_clock) begin
    if (shift ? (third_valid | second_valid) : ~second_valid) begin
      second_data <= third_valid ? third_data : dr_data;
      second_path <= third_valid ? third_path : path_arrived;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      third_valid <= 1'b0;
    end
    else if (shift) begin
      third_valid <= request_arrived & third_valid;
    end
    else begin
      third_valid <= third_valid | (request_arrived & second_valid);
    end
  end

  // Loads with request_arrived, the cycle in which a read's beat arrives
  cfr_clock_gate u_third_gate (
    .clock       (clk),
    .enable      (request_arrived),
    .scan_enable (scan_en),
    .gated_clock (third_clock)
  );

  always_ff @(posedge third_clock) begin
    third_data <= dr_data;
    third_path <= path_arrived;
  end

endmodule
