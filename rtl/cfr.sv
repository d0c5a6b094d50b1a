// Dual-band crest factor reduction engine for two transmit paths.
module cfr #(
  parameter int LANES = 2
)
(
  input  logic        clk,
  input  logic        rst_n,

  // INPUT STREAM
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // OUTPUT STREAM
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // SCAN
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  if (LANES != 2) begin : g_lanes_check
    $error("LANES = %0d is not implemented; only LANES = 2 meets the block rate", LANES);
  end

  // Chains are stitched after placement, which rewires scan_in and scan_out
  assign scan_out = 16'd0;

  logic                        core_reset;
  logic                        restart;
  logic                        restart_next;

  // INPUT AND SEQUENCER
  logic                        in_wr;
  logic                        in_path;
  logic [1:0]                  in_set;
  logic [7:0]                  in_word;
  logic [63:0]                 in_data;
  logic                        first_beat;
  logic                        first_path;
  logic [1:0][1:0]             blocks_in;
  logic [1:0]                  x_release;
  logic [1:0]                  x_release_input;

  // SEQUENCER AND ENGINE
  logic                        ird_req;
  logic [7:0]                  ird_word;
  cfr_pkg::cfr_tag_t           ird_tag;
  logic                        ird_first;
  logic                        ird_last;
  logic [5:0]                  hist_valid;

  // SEQUENCER, REGISTERS AND OUTPUT
  logic                        next_bank;
  logic                        copy_point;
  logic                        frame_running;
  logic                        window_start;
  logic [15:0]                 window_index;
  logic                        underrun;
  logic                        stopping;
  logic [3:0]                  stop_block;
  logic                        drain_idle;
  logic                        overrun;
  logic                        drain_start;
  logic                        lead_path;
  logic [1:0][1:0][2:0][17:0]  cfg_threshold;
  logic [1:0][1:0][1:0][31:0]  cfg_freq;
  logic [1:0][1:0][15:0][15:0] cfg_coef;

  // CLIP STATISTICS
  logic [1:0]                  clip_latch;
  logic [1:0]                  clip_publish;
  logic [2:0][10:0]            clip_counts;

  // DRAIN
  logic                        dr_req;
  logic                        dr_path;
  logic [1:0]                  dr_set;
  logic [7:0]                  dr_word;
  logic [31:0]                 dr_data_a;
  logic [31:0]                 dr_data_b;

  // BAND A
  logic                        buffer_valid_a;
  logic [31:0]                 buffer_data_a;
  cfr_pkg::cfr_tag_t           buffer_tag_a;
  logic                        buffer_first_a;
  logic                        buffer_start_a;
  logic                        u_valid_a;
  logic                        u_first_a;
  cfr_pkg::cfr_tag_t           u_tag_a;
  logic [1:0][16:0]            u_i_a;
  logic [1:0][16:0]            u_q_a;
  logic                        tail_load_a;
  logic [6:0][31:0]            tail_a;
  logic [1:0][15:0]            sine_a;
  logic [1:0][15:0]            cosine_a;
  logic [1:0][9:0]             index_a;
  logic                        v_valid_a;
  logic                        v_first_a;
  cfr_pkg::cfr_tag_t           v_tag_a;
  logic [1:0][17:0]            v_i_a;
  logic [1:0][17:0]            v_q_a;
  logic [1:0][9:0]             v_index_a;
  logic                        n_valid_a;
  logic [17:0]                 n_i_a;
  logic [17:0]                 n_q_a;
  logic [7:0]                  n_word_a;
  cfr_pkg::cfr_tag_t           n_tag_a;
  logic                        rrd_req_a;
  logic [7:0]                  rrd_word_a;
  cfr_pkg::cfr_tag_t           rrd_tag_a;
  logic [31:0]                 rrd_data_a;
  logic                        wr_req_a;
  logic [7:0]                  wr_word_a;
  logic [31:0]                 wr_data_a;
  cfr_pkg::cfr_tag_t           wr_tag_a;

  // BAND B
  logic                        buffer_valid_b;
  logic [31:0]                 buffer_data_b;
  cfr_pkg::cfr_tag_t           buffer_tag_b;
  logic                        buffer_first_b;
  logic                        buffer_start_b;
  logic                        u_valid_b;
  logic                        u_first_b;
  cfr_pkg::cfr_tag_t           u_tag_b;
  logic [1:0][16:0]            u_i_b;
  logic [1:0][16:0]            u_q_b;
  logic                        tail_load_b;
  logic [6:0][31:0]            tail_b;
  logic [1:0][15:0]            sine_b;
  logic [1:0][15:0]            cosine_b;
  logic [1:0][9:0]             index_b;
  logic [1:0][17:0]            v_i_b;
  logic [1:0][17:0]            v_q_b;
  logic [1:0][9:0]             v_index_b;
  logic                        n_valid_b;
  logic [17:0]                 n_i_b;
  logic [17:0]                 n_q_b;
  logic [7:0]                  n_word_b;
  cfr_pkg::cfr_tag_t           n_tag_b;
  logic                        rrd_req_b;
  logic [7:0]                  rrd_word_b;
  cfr_pkg::cfr_tag_t           rrd_tag_b;
  logic [31:0]                 rrd_data_b;
  logic                        wr_req_b;
  logic [7:0]                  wr_word_b;
  logic [31:0]                 wr_data_b;
  cfr_pkg::cfr_tag_t           wr_tag_b;

  // NOISE BUS
  logic                        nz_valid;
  logic                        nz_first;
  cfr_pkg::cfr_tag_t           nz_tag;
  logic [9:0]                  nz_m;
  logic [1:0][18:0]            nz_ei;
  logic [1:0][18:0]            nz_eq;
  logic [1:0][9:0]             nz_theta_a;
  logic [1:0][9:0]             nz_theta_b;

  // CONTROL
  cfr_registers u_registers (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr[11:2]),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .copy_point    (copy_point),
    .frame_running (frame_running),
    .window_index  (window_index),
    .underrun      (underrun),
    .overrun       (overrun),
    .next_bank     (next_bank),
    .clip_latch    (clip_latch),
    .clip_publish  (clip_publish),
    .clip_counts   (clip_counts),
    .cfg_threshold (cfg_threshold),
    .cfg_freq      (cfg_freq),
    .cfg_coef      (cfg_coef)
  );

  cfr_input u_input (
    .clk           (clk),
    .reset         (core_reset),
    .restart       (restart),
    .restart_next  (restart_next),
    .stopping      (stopping),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .in_wr         (in_wr),
    .in_path       (in_path),
    .in_set        (in_set),
    .in_word       (in_word),
    .in_data       (in_data),
    .x_release     (x_release_input),
    .first_beat    (first_beat),
    .first_path    (first_path),
    .blocks_in     (blocks_in)
  );

  cfr_sequencer u_sequencer (
    .clk             (clk),
    .reset           (core_reset),
    .first_beat      (first_beat),
    .first_path      (first_path),
    .blocks_in       (blocks_in),
    .x_release_input (x_release_input),
    .restart         (restart),
    .restart_next    (restart_next),
    .ird_req         (ird_req),
    .ird_word        (ird_word),
    .ird_tag         (ird_tag),
    .ird_first       (ird_first),
    .ird_last        (ird_last),
    .hist_valid      (hist_valid),
    .x_release       (x_release),
    .next_bank       (next_bank),
    .copy_point      (copy_point),
    .frame_running   (frame_running),
    .window_start    (window_start),
    .window_index    (window_index),
    .underrun        (underrun),
    .stopping        (stopping),
    .stop_block      (stop_block),
    .drain_start     (drain_start),
    .lead_path       (lead_path),
    .drain_idle      (drain_idle)
  );

  cfr_output u_output (
    .clk           (clk),
    .reset         (core_reset),
    .restart       (restart),
    .scan_en       (scan_en),
    .drain_start   (drain_start),
    .lead_path     (lead_path),
    .window_start  (window_start),
    .window_index  (window_index[1:0]),
    .stopping      (stopping),
    .stop_block    (stop_block),
    .drain_idle    (drain_idle),
    .dr_req        (dr_req),
    .dr_path       (dr_path),
    .dr_set        (dr_set),
    .dr_word       (dr_word),
    .dr_data       ({dr_data_b, dr_data_a}),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .overrun       (overrun)
  );

  // BAND A
  cfr_buffers u_buffers_a (
    .clk            (clk),
    .restart        (restart),
    .scan_en        (scan_en),
    .ird_req        (ird_req),
    .ird_word       (ird_word),
    .ird_tag        (ird_tag),
    .ird_first      (ird_first),
    .ird_last       (ird_last),
    .ird_valid      (buffer_valid_a),
    .ird_data       (buffer_data_a),
    .ird_data_tag   (buffer_tag_a),
    .ird_data_first (buffer_first_a),
    .ird_data_last  (),
    .ird_start_next (buffer_start_a),
    .rrd_req        (rrd_req_a),
    .rrd_word       (rrd_word_a),
    .rrd_tag        (rrd_tag_a),
    .rrd_data       (rrd_data_a),
    .wr_req         (wr_req_a),
    .wr_word        (wr_word_a),
    .wr_data        (wr_data_a),
    .wr_tag         (wr_tag_a),
    .in_wr          (in_wr),
    .in_path        (in_path),
    .in_set         (in_set),
    .in_word        (in_word),
    .in_data        (in_data[31:0]),
    .dr_req         (dr_req),
    .dr_path        (dr_path),
    .dr_set         (dr_set),
    .dr_word        (dr_word),
    .dr_data        (dr_data_a)
  );

  cfr_interpolator u_interpolator_a (
    .clk        (clk),
    .restart    (restart),
    .scan_en    (scan_en),
    .ird_valid  (buffer_valid_a),
    .ird_data   (buffer_data_a),
    .ird_tag    (buffer_tag_a),
    .ird_first  (buffer_first_a),
    .hist_valid (hist_valid),
    .u_valid    (u_valid_a),
    .u_first    (u_first_a),
    .u_tag      (u_tag_a),
    .u_i        (u_i_a),
    .u_q        (u_q_a),
    .tail_load  (tail_load_a),
    .tail       (tail_a)
  );

  cfr_nco #(
    .BAND (0)
  ) u_nco_a (
    .clk            (clk),
    .restart        (restart),
    .scan_en        (scan_en),
    .ird_valid      (buffer_valid_a),
    .ird_tag        (buffer_tag_a),
    .ird_first      (buffer_first_a),
    .ird_start_next (buffer_start_a),
    .cfg_freq       (cfg_freq),
    .sine           (sine_a),
    .cosine         (cosine_a),
    .index          (index_a)
  );

  cfr_mixer u_mixer_a (
    .clk     (clk),
    .restart (restart),
    .u_valid (u_valid_a),
    .u_first (u_first_a),
    .u_tag   (u_tag_a),
    .u_i     (u_i_a),
    .u_q     (u_q_a),
    .sine    (sine_a),
    .cosine  (cosine_a),
    .index   (index_a),
    .v_valid (v_valid_a),
    .v_first (v_first_a),
    .v_tag   (v_tag_a),
    .v_i     (v_i_a),
    .v_q     (v_q_a),
    .v_index (v_index_a)
  );

  cfr_separator #(
    .BAND (0)
  ) u_separator_a (
    .clk        (clk),
    .restart    (restart),
    .scan_en    (scan_en),
    .nz_valid   (nz_valid),
    .nz_first   (nz_first),
    .nz_tag     (nz_tag),
    .nz_m       (nz_m),
    .nz_ei      (nz_ei),
    .nz_eq      (nz_eq),
    .nz_theta_a (nz_theta_a),
    .nz_theta_b (nz_theta_b),
    .hist_valid (hist_valid),
    .cfg_coef   (cfg_coef),
    .n_valid    (n_valid_a),
    .n_i        (n_i_a),
    .n_q        (n_q_a),
    .n_word     (n_word_a),
    .n_tag      (n_tag_a)
  );

  // Both bands run in lockstep, so band A's subtractor releases the input sets
  cfr_subtractor u_subtractor_a (
    .clk       (clk),
    .restart   (restart),
    .scan_en   (scan_en),
    .n_valid   (n_valid_a),
    .n_i       (n_i_a),
    .n_q       (n_q_a),
    .n_word    (n_word_a),
    .n_tag     (n_tag_a),
    .tail_load (tail_load_a),
    .tail      (tail_a),
    .rrd_req   (rrd_req_a),
    .rrd_word  (rrd_word_a),
    .rrd_tag   (rrd_tag_a),
    .rrd_data  (rrd_data_a),
    .wr_req    (wr_req_a),
    .wr_word   (wr_word_a),
    .wr_data   (wr_data_a),
    .wr_tag    (wr_tag_a),
    .x_release (x_release)
  );

  // BAND B
  cfr_buffers u_buffers_b (
    .clk            (clk),
    .restart        (restart),
    .scan_en        (scan_en),
    .ird_req        (ird_req),
    .ird_word       (ird_word),
    .ird_tag        (ird_tag),
    .ird_first      (ird_first),
    .ird_last       (ird_last),
    .ird_valid      (buffer_valid_b),
    .ird_data       (buffer_data_b),
    .ird_data_tag   (buffer_tag_b),
    .ird_data_first (buffer_first_b),
    .ird_data_last  (),
    .ird_start_next (buffer_start_b),
    .rrd_req        (rrd_req_b),
    .rrd_word       (rrd_word_b),
    .rrd_tag        (rrd_tag_b),
    .rrd_data       (rrd_data_b),
    .wr_req         (wr_req_b),
    .wr_word        (wr_word_b),
    .wr_data        (wr_data_b),
    .wr_tag         (wr_tag_b),
    .in_wr          (in_wr),
    .in_path        (in_path),
    .in_set         (in_set),
    .in_word        (in_word),
    .in_data        (in_data[63:32]),
    .dr_req         (dr_req),
    .dr_path        (dr_path),
    .dr_set         (dr_set),
    .dr_word        (dr_word),
    .dr_data        (dr_data_b)
  );

  cfr_interpolator u_interpolator_b (
    .clk        (clk),
    .restart    (restart),
    .scan_en    (scan_en),
    .ird_valid  (buffer_valid_b),
    .ird_data   (buffer_data_b),
    .ird_tag    (buffer_tag_b),
    .ird_first  (buffer_first_b),
    .hist_valid (hist_valid),
    .u_valid    (u_valid_b),
    .u_first    (u_first_b),
    .u_tag      (u_tag_b),
    .u_i        (u_i_b),
    .u_q        (u_q_b),
    .tail_load  (tail_load_b),
    .tail       (tail_b)
  );

  cfr_nco #(
    .BAND (1)
  ) u_nco_b (
    .clk            (clk),
    .restart        (restart),
    .scan_en        (scan_en),
    .ird_valid      (buffer_valid_b),
    .ird_tag        (buffer_tag_b),
    .ird_first      (buffer_first_b),
    .ird_start_next (buffer_start_b),
    .cfg_freq       (cfg_freq),
    .sine           (sine_b),
    .cosine         (cosine_b),
    .index          (index_b)
  );

  // Band B's tag and valid are those of band A, which the clipper takes
  cfr_mixer u_mixer_b (
    .clk     (clk),
    .restart (restart),
    .u_valid (u_valid_b),
    .u_first (u_first_b),
    .u_tag   (u_tag_b),
    .u_i     (u_i_b),
    .u_q     (u_q_b),
    .sine    (sine_b),
    .cosine  (cosine_b),
    .index   (index_b),
    .v_valid (),
    .v_first (),
    .v_tag   (),
    .v_i     (v_i_b),
    .v_q     (v_q_b),
    .v_index (v_index_b)
  );

  cfr_separator #(
    .BAND (1)
  ) u_separator_b (
    .clk        (clk),
    .restart    (restart),
    .scan_en    (scan_en),
    .nz_valid   (nz_valid),
    .nz_first   (nz_first),
    .nz_tag     (nz_tag),
    .nz_m       (nz_m),
    .nz_ei      (nz_ei),
    .nz_eq      (nz_eq),
    .nz_theta_a (nz_theta_a),
    .nz_theta_b (nz_theta_b),
    .hist_valid (hist_valid),
    .cfg_coef   (cfg_coef),
    .n_valid    (n_valid_b),
    .n_i        (n_i_b),
    .n_q        (n_q_b),
    .n_word     (n_word_b),
    .n_tag      (n_tag_b)
  );

  cfr_subtractor u_subtractor_b (
    .clk       (clk),
    .restart   (restart),
    .scan_en   (scan_en),
    .n_valid   (n_valid_b),
    .n_i       (n_i_b),
    .n_q       (n_q_b),
    .n_word    (n_word_b),
    .n_tag     (n_tag_b),
    .tail_load (tail_load_b),
    .tail      (tail_b),
    .rrd_req   (rrd_req_b),
    .rrd_word  (rrd_word_b),
    .rrd_tag   (rrd_tag_b),
    .rrd_data  (rrd_data_b),
    .wr_req    (wr_req_b),
    .wr_word   (wr_word_b),
    .wr_data   (wr_data_b),
    .wr_tag    (wr_tag_b),
    .x_release ()
  );

  // CLIPPER
  cfr_clipper u_clipper (
    .clk             (clk),
    .restart         (restart),
    .scan_en         (scan_en),
    .a_valid         (v_valid_a),
    .a_first         (v_first_a),
    .a_tag           (v_tag_a),
    .a_i             (v_i_a),
    .a_q             (v_q_a),
    .a_index         (v_index_a),
    .b_i             (v_i_b),
    .b_q             (v_q_b),
    .b_index         (v_index_b),
    .cfg_threshold   (cfg_threshold),
    .nz_valid        (nz_valid),
    .nz_first        (nz_first),
    .nz_tag          (nz_tag),
    .nz_m            (nz_m),
    .nz_ei           (nz_ei),
    .nz_eq           (nz_eq),
    .nz_theta_a      (nz_theta_a),
    .nz_theta_b      (nz_theta_b),
    .stats_latch     (clip_latch),
    .stats_publish   (clip_publish),
    .stats_published (clip_counts)
  );

endmodule
