// Motion-compensated subframe splitter. The ring node takes the settings and
// pass control starts a pass on each commit. The matcher and vote find a
// vector for each block, the fetch fills the luma and color windows over
// AXI, the lanes interpolate both display instants and the split filter puts
// them on the panel lattice, and the frame writer stores the subframes that
// the panel reader then streams to the panel.
module splitter #(
  parameter int LANES = 2
) (
  input  logic          clk_core,
  input  logic          clk_fabric,
  input  logic          clk_panel,
  input  logic          clk_ring,
  input  logic          rst_core_n,
  input  logic          rst_fabric_n,
  input  logic          rst_panel_n,
  input  logic          rst_ring_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [1:0]    axi_arid,
  output logic [31:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  output logic [3:0]    axi_arqos,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [1:0]    axi_rid,
  input  logic [255:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [31:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [255:0]  axi_wdata,
  output logic [31:0]   axi_wstrb,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [1:0]    axi_bresp,

  output logic [119:0]  panel_data,
  output logic          panel_valid,
  output logic          panel_hsync,
  output logic          panel_vsync,
  output logic          panel_phase,

  input  logic          ring_in_valid,
  input  logic [15:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [15:0]   ring_out_data
);

  // Scan chains are stitched in the layout; until then the outputs are low
  // and the scan inputs are read only there.
  assign scan_out = 16'd0;

  // Reset synchronizers
  logic core_rst_n;
  logic fabric_rst_n;
  logic panel_rst_n;
  logic ring_rst_n;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk         (clk_fabric),
    .rst_async_n (rst_fabric_n),
    .test_mode   (test_mode),
    .rst_n       (fabric_rst_n)
  );

  reset_sync u_panel_reset (
    .clk         (clk_panel),
    .rst_async_n (rst_panel_n),
    .test_mode   (test_mode),
    .rst_n       (panel_rst_n)
  );

  reset_sync u_ring_reset (
    .clk         (clk_ring),
    .rst_async_n (rst_ring_n),
    .test_mode   (test_mode),
    .rst_n       (ring_rst_n)
  );

  // Ring node and its shadow settings
  logic [31:0] shadow_frame_a_base;
  logic [31:0] shadow_frame_b_base;
  logic [31:0] shadow_luma_a_base;
  logic [31:0] shadow_luma_b_base;
  logic [31:0] shadow_vec_in_base;
  logic [31:0] shadow_vec_out_base;
  logic [31:0] shadow_out_set0_base;
  logic [31:0] shadow_out_set1_base;
  logic [7:0]  shadow_width_blocks;
  logic [7:0]  shadow_height_blocks;
  logic [7:0]  shadow_t0;
  logic [7:0]  shadow_t1;
  logic [3:0]  shadow_tsim;
  logic [5:0]  shadow_tlow;
  logic        shadow_temporal_on;
  logic        commit_toggle;
  logic [15:0] h_active;
  logic [15:0] h_total;
  logic [15:0] v_active;
  logic [15:0] v_total;
  logic        core_alive;
  logic        core_ready;
  logic        pass_busy;
  logic        error_flag;
  logic        abandoned_flag;
  logic        underrun_flag;
  logic        ack_toggle;
  logic        done_toggle;

  ring_node u_ring_node (
    .clk                  (clk_ring),
    .rst_n                (ring_rst_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .shadow_frame_a_base  (shadow_frame_a_base),
    .shadow_frame_b_base  (shadow_frame_b_base),
    .shadow_luma_a_base   (shadow_luma_a_base),
    .shadow_luma_b_base   (shadow_luma_b_base),
    .shadow_vec_in_base   (shadow_vec_in_base),
    .shadow_vec_out_base  (shadow_vec_out_base),
    .shadow_out_set0_base (shadow_out_set0_base),
    .shadow_out_set1_base (shadow_out_set1_base),
    .shadow_width_blocks  (shadow_width_blocks),
    .shadow_height_blocks (shadow_height_blocks),
    .shadow_t0            (shadow_t0),
    .shadow_t1            (shadow_t1),
    .shadow_tsim          (shadow_tsim),
    .shadow_tlow          (shadow_tlow),
    .shadow_temporal_on   (shadow_temporal_on),
    .commit_toggle        (commit_toggle),
    .h_active             (h_active),
    .h_total              (h_total),
    .v_active             (v_active),
    .v_total              (v_total),
    .core_alive           (core_alive),
    .core_ready           (core_ready),
    .pass_busy            (pass_busy),
    .error_flag           (error_flag),
    .abandoned_flag       (abandoned_flag),
    .underrun_flag        (underrun_flag),
    .ack_toggle           (ack_toggle),
    .done_toggle          (done_toggle)
  );

  // Pass control
  logic        pass_start;
  logic        pass_abort;
  logic [31:0] frame_a_base;
  logic [31:0] frame_b_base;
  logic [31:0] luma_a_base;
  logic [31:0] luma_b_base;
  logic [31:0] vec_in_base;
  logic [31:0] vec_out_base;
  logic [31:0] out_base;
  logic [7:0]  width_blocks;
  logic [7:0]  height_blocks;
  logic [7:0]  t0;
  logic [7:0]  t1;
  logic [3:0]  tsim;
  logic [5:0]  tlow;
  logic        temporal_on;
  logic [17:0] plane_beats;
  logic        matcher_done;
  logic        lanes_done;
  logic        writes_done;
  logic        rd_port_ready;
  logic        rd_error;
  logic        wr_error;
  logic        reading_valid;
  logic        reading_set;
  logic        shown_valid;
  logic        newest_set;
  logic [31:0] newest_base;
  logic [17:0] newest_plane_beats;
  logic        panel_underrun;

  pass_control u_pass_control (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .shadow_frame_a_base  (shadow_frame_a_base),
    .shadow_frame_b_base  (shadow_frame_b_base),
    .shadow_luma_a_base   (shadow_luma_a_base),
    .shadow_luma_b_base   (shadow_luma_b_base),
    .shadow_vec_in_base   (shadow_vec_in_base),
    .shadow_vec_out_base  (shadow_vec_out_base),
    .shadow_out_set0_base (shadow_out_set0_base),
    .shadow_out_set1_base (shadow_out_set1_base),
    .shadow_width_blocks  (shadow_width_blocks),
    .shadow_height_blocks (shadow_height_blocks),
    .shadow_t0            (shadow_t0),
    .shadow_t1            (shadow_t1),
    .shadow_tsim          (shadow_tsim),
    .shadow_tlow          (shadow_tlow),
    .shadow_temporal_on   (shadow_temporal_on),
    .commit_toggle        (commit_toggle),
    .rst_ring_n           (ring_rst_n),
    .ack_toggle           (ack_toggle),
    .done_toggle          (done_toggle),
    .core_alive           (core_alive),
    .core_ready           (core_ready),
    .pass_busy            (pass_busy),
    .error_flag           (error_flag),
    .abandoned_flag       (abandoned_flag),
    .underrun_flag        (underrun_flag),
    .panel_underrun       (panel_underrun),
    .pass_start           (pass_start),
    .pass_abort           (pass_abort),
    .frame_a_base         (frame_a_base),
    .frame_b_base         (frame_b_base),
    .luma_a_base          (luma_a_base),
    .luma_b_base          (luma_b_base),
    .vec_in_base          (vec_in_base),
    .vec_out_base         (vec_out_base),
    .out_base             (out_base),
    .width_blocks         (width_blocks),
    .height_blocks        (height_blocks),
    .t0                   (t0),
    .t1                   (t1),
    .tsim                 (tsim),
    .tlow                 (tlow),
    .temporal_on          (temporal_on),
    .plane_beats          (plane_beats),
    .matcher_done         (matcher_done),
    .lanes_done           (lanes_done),
    .writes_done          (writes_done),
    .rd_port_ready        (rd_port_ready),
    .rd_error             (rd_error),
    .wr_error             (wr_error),
    .reading_valid        (reading_valid),
    .reading_set          (reading_set),
    .shown_valid          (shown_valid),
    .newest_set           (newest_set),
    .newest_base          (newest_base),
    .newest_plane_beats   (newest_plane_beats)
  );

  // AXI read port: client 0 panel, 1 luma, 2 color, 3 vectors
  logic [3:0]       rd_req_valid;
  logic [3:0]       rd_req_ready;
  logic [3:0][31:0] rd_req_addr;
  logic [3:0][3:0]  rd_req_len;
  logic [3:0]       rd_beat_valid;
  logic [255:0]     rd_beat_data;
  logic             fabric_mid;

  axi_read u_axi_read (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (fabric_rst_n),
    .test_mode     (test_mode),
    .pass_start    (pass_start),
    .pass_abort    (pass_abort),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_addr   (rd_req_addr),
    .rd_req_len    (rd_req_len),
    .rd_beat_valid (rd_beat_valid),
    .rd_beat_data  (rd_beat_data),
    .rd_port_ready (rd_port_ready),
    .rd_error      (rd_error),
    .fabric_mid    (fabric_mid),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arqos     (axi_arqos),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast)
  );

  // Fetch
  logic              luma_wr_valid;
  logic              luma_wr_frame;
  logic [9:0]        luma_wr_row;
  logic [10:0]       luma_wr_col;
  logic [255:0]      luma_wr_data;
  logic [7:0]        luma_row_ready;
  logic [10:0]       luma_col_ready;
  logic [7:0]        matcher_row;
  logic [7:0]        matcher_bx;
  logic              matcher_busy;
  logic              temporal_valid;
  logic              temporal_ready;
  logic [31:0]       temporal_word;
  logic              plan_valid;
  logic              plan_ready;
  logic [7:0]        plan_bx;
  logic [7:0]        plan_by;
  logic [5:0]        plan_vx;
  logic [4:0]        plan_vy;
  logic [1:0]        color_wr_valid;
  logic [1:0][11:0]  color_wr_row;
  logic [1:0][11:0]  color_wr_col;
  logic [1:0][255:0] color_wr_data;
  logic              color_block_written;
  logic              lanes_block_finished;

  fetch u_fetch (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .pass_start           (pass_start),
    .pass_abort           (pass_abort),
    .frame_a_base         (frame_a_base),
    .frame_b_base         (frame_b_base),
    .luma_a_base          (luma_a_base),
    .luma_b_base          (luma_b_base),
    .vec_in_base          (vec_in_base),
    .width_blocks         (width_blocks),
    .height_blocks        (height_blocks),
    .t0                   (t0),
    .t1                   (t1),
    .temporal_on          (temporal_on),
    .rd_req_valid         (rd_req_valid[3:1]),
    .rd_req_ready         (rd_req_ready[3:1]),
    .rd_req_addr          (rd_req_addr[3:1]),
    .rd_req_len           (rd_req_len[3:1]),
    .rd_beat_valid        (rd_beat_valid[3:1]),
    .rd_beat_data         (rd_beat_data),
    .matcher_row          (matcher_row),
    .matcher_bx           (matcher_bx),
    .matcher_busy         (matcher_busy),
    .luma_wr_valid        (luma_wr_valid),
    .luma_wr_frame        (luma_wr_frame),
    .luma_wr_row          (luma_wr_row),
    .luma_wr_col          (luma_wr_col),
    .luma_wr_data         (luma_wr_data),
    .luma_row_ready       (luma_row_ready),
    .luma_col_ready       (luma_col_ready),
    .temporal_valid       (temporal_valid),
    .temporal_ready       (temporal_ready),
    .temporal_word        (temporal_word),
    .plan_valid           (plan_valid),
    .plan_ready           (plan_ready),
    .plan_bx              (plan_bx),
    .plan_by              (plan_by),
    .plan_vx              (plan_vx),
    .plan_vy              (plan_vy),
    .color_wr_valid       (color_wr_valid),
    .color_wr_row         (color_wr_row),
    .color_wr_col         (color_wr_col),
    .color_wr_data        (color_wr_data),
    .color_block_written  (color_block_written),
    .lanes_block_finished (lanes_block_finished)
  );

  // Luma window
  logic          luma_rd_valid;
  logic          luma_rd_frame;
  logic [4:0]    luma_rd_line;
  logic [5:0]    luma_rd_word;
  logic          luma_rd_stall;
  logic [1023:0] luma_rd_data;

  luma_window u_luma (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .luma_wr_valid (luma_wr_valid),
    .luma_wr_frame (luma_wr_frame),
    .luma_wr_row   (luma_wr_row),
    .luma_wr_col   (luma_wr_col),
    .luma_wr_data  (luma_wr_data),
    .luma_rd_valid (luma_rd_valid),
    .luma_rd_frame (luma_rd_frame),
    .luma_rd_line  (luma_rd_line),
    .luma_rd_word  (luma_rd_word),
    .luma_rd_stall (luma_rd_stall),
    .luma_rd_data  (luma_rd_data)
  );

  // Vector rows: 0 to 5 matcher and vote, 6 and 7 vote results
  logic [5:0]       match_row_ce;
  logic [5:0]       match_row_we;
  logic [47:0]      match_row_addr;
  logic [65:0]      match_row_wdata;
  logic [5:0]       motion_row_ce;
  logic [5:0]       motion_row_we;
  logic [47:0]      motion_row_addr;
  logic [65:0]      motion_row_wdata;
  logic [1:0]       vote_row_ce;
  logic [1:0]       vote_row_we;
  logic [1:0][7:0]  vote_row_addr;
  logic [1:0][15:0] vote_row_wdata;
  logic [97:0]      row_rdata;
  logic [7:0]       matcher_rows_done;
  logic [7:0]       vote_rows_done;

  vector_rows u_vectors (
    .clk       (clk_core),
    .row_ce    ({vote_row_ce, motion_row_ce}),
    .row_we    ({vote_row_we, motion_row_we}),
    .row_addr  ({vote_row_addr, motion_row_addr}),
    .row_wdata ({vote_row_wdata, motion_row_wdata}),
    .row_rdata (row_rdata)
  );

  // Matcher
  logic        vec_valid;
  logic        vec_ready;
  logic [7:0]  vec_bx;
  logic [7:0]  vec_by;
  logic [31:0] vec_word;

  matcher u_matcher (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .pass_start        (pass_start),
    .pass_abort        (pass_abort),
    .width_blocks      (width_blocks),
    .height_blocks     (height_blocks),
    .luma_row_ready    (luma_row_ready),
    .luma_col_ready    (luma_col_ready),
    .matcher_row       (matcher_row),
    .matcher_bx        (matcher_bx),
    .matcher_busy      (matcher_busy),
    .luma_rd_valid     (luma_rd_valid),
    .luma_rd_frame     (luma_rd_frame),
    .luma_rd_line      (luma_rd_line),
    .luma_rd_word      (luma_rd_word),
    .luma_rd_stall     (luma_rd_stall),
    .luma_rd_data      (luma_rd_data),
    .match_row_ce      (match_row_ce),
    .match_row_we      (match_row_we),
    .match_row_addr    (match_row_addr),
    .match_row_wdata   (match_row_wdata),
    .row_rdata         (row_rdata[65:0]),
    .matcher_rows_done (matcher_rows_done),
    .vote_rows_done    (vote_rows_done),
    .temporal_valid    (temporal_valid),
    .temporal_ready    (temporal_ready),
    .temporal_word     (temporal_word),
    .vec_valid         (vec_valid),
    .vec_ready         (vec_ready),
    .vec_bx            (vec_bx),
    .vec_by            (vec_by),
    .vec_word          (vec_word),
    .matcher_done      (matcher_done)
  );

  // Vote
  logic       vote_valid;
  logic       vote_ready;
  logic [7:0] vote_bx;
  logic [7:0] vote_by;
  logic [5:0] vote_vx;
  logic [4:0] vote_vy;
  logic [4:0] vote_weight;

  vote u_vote (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .pass_start        (pass_start),
    .pass_abort        (pass_abort),
    .width_blocks      (width_blocks),
    .height_blocks     (height_blocks),
    .t0                (t0),
    .t1                (t1),
    .tsim              (tsim),
    .tlow              (tlow),
    .matcher_rows_done (matcher_rows_done),
    .vote_rows_done    (vote_rows_done),
    .match_row_ce      (match_row_ce),
    .match_row_we      (match_row_we),
    .match_row_addr    (match_row_addr),
    .match_row_wdata   (match_row_wdata),
    .row_ce            (motion_row_ce),
    .row_we            (motion_row_we),
    .row_addr          (motion_row_addr),
    .row_wdata         (motion_row_wdata),
    .row_rdata         (row_rdata[65:0]),
    .vote_valid        (vote_valid),
    .vote_ready        (vote_ready),
    .vote_bx           (vote_bx),
    .vote_by           (vote_by),
    .vote_vx           (vote_vx),
    .vote_vy           (vote_vy),
    .vote_weight       (vote_weight)
  );

  // Lane control and the color windows
  logic             color_rd_valid;
  logic [1:0][5:0]  color_rd_line;
  logic [1:0][4:0]  color_rd_word;
  logic [1:0][5:0]  color_rd_row_select;
  logic [1:0][8:0]  color_rd_col_select;
  logic [269:0]     region_a;
  logic [269:0]     region_b;
  logic             lane_valid;
  logic [3:0]       lane_fx;
  logic [3:0]       lane_fy;
  logic [8:0]       lane_alpha;
  logic             filter_taken;
  logic             filter_done;

  lane_control #(
    .LANES (LANES)
  ) u_lane_control (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .pass_start           (pass_start),
    .pass_abort           (pass_abort),
    .width_blocks         (width_blocks),
    .height_blocks        (height_blocks),
    .t0                   (t0),
    .t1                   (t1),
    .vote_valid           (vote_valid),
    .vote_ready           (vote_ready),
    .vote_bx              (vote_bx),
    .vote_by              (vote_by),
    .vote_vx              (vote_vx),
    .vote_vy              (vote_vy),
    .vote_weight          (vote_weight),
    .vote_row_ce          (vote_row_ce),
    .vote_row_we          (vote_row_we),
    .vote_row_addr        (vote_row_addr),
    .vote_row_wdata       (vote_row_wdata),
    .vote_row_rdata       (row_rdata[97:66]),
    .plan_valid           (plan_valid),
    .plan_ready           (plan_ready),
    .plan_bx              (plan_bx),
    .plan_by              (plan_by),
    .plan_vx              (plan_vx),
    .plan_vy              (plan_vy),
    .color_wr_valid       (color_wr_valid),
    .color_wr_row         (color_wr_row),
    .color_block_written  (color_block_written),
    .lanes_block_finished (lanes_block_finished),
    .color_rd_valid       (color_rd_valid),
    .color_rd_line        (color_rd_line),
    .color_rd_word        (color_rd_word),
    .color_rd_row_select  (color_rd_row_select),
    .color_rd_col_select  (color_rd_col_select),
    .lane_valid           (lane_valid),
    .lane_fx              (lane_fx),
    .lane_fy              (lane_fy),
    .lane_alpha           (lane_alpha),
    .filter_taken         (filter_taken),
    .filter_done          (filter_done),
    .lanes_done           (lanes_done)
  );

  color_window u_color_a (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .pass_abort    (pass_abort),
    .wr_valid      (color_wr_valid[0]),
    .wr_row        (color_wr_row[0]),
    .wr_col        (color_wr_col[0]),
    .wr_data       (color_wr_data[0]),
    .rd_valid      (color_rd_valid),
    .rd_line       (color_rd_line[0]),
    .rd_word       (color_rd_word[0]),
    .rd_row_select (color_rd_row_select[0]),
    .rd_col_select (color_rd_col_select[0]),
    .rd_region     (region_a)
  );

  color_window u_color_b (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .pass_abort    (pass_abort),
    .wr_valid      (color_wr_valid[1]),
    .wr_row        (color_wr_row[1]),
    .wr_col        (color_wr_col[1]),
    .wr_data       (color_wr_data[1]),
    .rd_valid      (color_rd_valid),
    .rd_line       (color_rd_line[1]),
    .rd_word       (color_rd_word[1]),
    .rd_row_select (color_rd_row_select[1]),
    .rd_col_select (color_rd_col_select[1]),
    .rd_region     (region_b)
  );

  // Lanes
  logic [LANES-1:0]    lane_out_valid;
  logic [30*LANES-1:0] lane_out_pixels;

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    lane #(
      .INDEX (k),
      .LANES (LANES)
    ) u_lane (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .test_mode   (test_mode),
      .pass_abort  (pass_abort),
      .in_valid    (lane_valid),
      .in_region_a (region_a),
      .in_region_b (region_b),
      .in_fx       (lane_fx),
      .in_fy       (lane_fy),
      .in_alpha    (lane_alpha),
      .out_valid   (lane_out_valid[k]),
      .out_pixel   (lane_out_pixels[30*k +: 30])
    );
  end

  // Split filter
  logic        sub_valid;
  logic        sub_ready;
  logic        sub_phase;
  logic [10:0] sub_row;
  logic [10:0] sub_col;
  logic [29:0] sub_pixel;

  split_filter #(
    .LANES (LANES)
  ) u_split_filter (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .pass_start    (pass_start),
    .pass_abort    (pass_abort),
    .width_blocks  (width_blocks),
    .height_blocks (height_blocks),
    .lane_valid    (lane_out_valid),
    .lane_pixels   (lane_out_pixels),
    .filter_taken  (filter_taken),
    .filter_done   (filter_done),
    .sub_valid     (sub_valid),
    .sub_ready     (sub_ready),
    .sub_phase     (sub_phase),
    .sub_row       (sub_row),
    .sub_col       (sub_col),
    .sub_pixel     (sub_pixel)
  );

  // Frame writer and the AXI write port
  logic         wr_valid;
  logic         wr_ready;
  logic [31:0]  wr_addr;
  logic [255:0] wr_data;
  logic         wr_idle;

  frame_writer u_frame_writer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .pass_start    (pass_start),
    .pass_abort    (pass_abort),
    .out_base      (out_base),
    .vec_out_base  (vec_out_base),
    .width_blocks  (width_blocks),
    .height_blocks (height_blocks),
    .plane_beats   (plane_beats),
    .sub_valid     (sub_valid),
    .sub_ready     (sub_ready),
    .sub_phase     (sub_phase),
    .sub_row       (sub_row),
    .sub_col       (sub_col),
    .sub_pixel     (sub_pixel),
    .vec_valid     (vec_valid),
    .vec_ready     (vec_ready),
    .vec_bx        (vec_bx),
    .vec_by        (vec_by),
    .vec_word      (vec_word),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_idle       (wr_idle),
    .writes_done   (writes_done)
  );

  axi_write u_axi_write (
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (fabric_rst_n),
    .test_mode    (test_mode),
    .fabric_mid   (fabric_mid),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_idle      (wr_idle),
    .wr_error     (wr_error),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp)
  );

  // Panel reader, FIFO and output
  logic         fifo_write;
  logic [121:0] fifo_entry;
  logic         fifo_write_flush;
  logic         fifo_write_ready;
  logic [7:0]   fifo_free;
  logic         fifo_read;
  logic         fifo_advance;
  logic         fifo_read_flush;
  logic [121:0] fifo_data;
  logic         fifo_available;
  logic         fifo_flushing;

  panel_reader u_panel_reader (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .rd_req_valid       (rd_req_valid[0]),
    .rd_req_ready       (rd_req_ready[0]),
    .rd_req_addr        (rd_req_addr[0]),
    .rd_req_len         (rd_req_len[0]),
    .rd_beat_valid      (rd_beat_valid[0]),
    .rd_beat_data       (rd_beat_data),
    .rd_port_ready      (rd_port_ready),
    .shown_valid        (shown_valid),
    .newest_set         (newest_set),
    .newest_base        (newest_base),
    .newest_plane_beats (newest_plane_beats),
    .reading_valid      (reading_valid),
    .reading_set        (reading_set),
    .fifo_write         (fifo_write),
    .fifo_entry         (fifo_entry),
    .fifo_flush         (fifo_write_flush),
    .fifo_ready         (fifo_write_ready),
    .fifo_free          (fifo_free)
  );

  panel_fifo u_panel_fifo (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .clk_panel      (clk_panel),
    .rst_panel_n    (panel_rst_n),
    .write_enable   (fifo_write),
    .write_data     (fifo_entry),
    .flush_request  (fifo_write_flush),
    .write_ready    (fifo_write_ready),
    .free_entries   (fifo_free),
    .read_enable    (fifo_read),
    .read_advance   (fifo_advance),
    .read_flush     (fifo_read_flush),
    .read_data      (fifo_data),
    .read_available (fifo_available),
    .read_flushing  (fifo_flushing)
  );

  panel_out u_panel_out (
    .clk            (clk_panel),
    .rst_n          (panel_rst_n),
    .h_active       (h_active),
    .h_total        (h_total),
    .v_active       (v_active),
    .v_total        (v_total),
    .fifo_read      (fifo_read),
    .fifo_advance   (fifo_advance),
    .fifo_flush     (fifo_read_flush),
    .fifo_data      (fifo_data),
    .fifo_available (fifo_available),
    .fifo_flushing  (fifo_flushing),
    .panel_data     (panel_data),
    .panel_valid    (panel_valid),
    .panel_hsync    (panel_hsync),
    .panel_vsync    (panel_vsync),
    .panel_phase    (panel_phase),
    .underrun_flag  (panel_underrun)
  );

endmodule
