// Grain analyzer top level, with the stream path, four moment tiles and the shared ellipse unit.
module grain_analyzer (
  input  logic         clk,
  input  logic         clk_cfg,
  input  logic         rst_n,
  input  logic         rst_cfg_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,

  input  logic [127:0] pix_tdata,
  input  logic         pix_tvalid,
  input  logic         pix_tuser,
  input  logic         pix_tlast,
  output logic         pix_tready,

  output logic [63:0]  res_tdata,
  output logic         res_tvalid,
  output logic         res_tlast,
  input  logic         res_tready,

  input  logic [12:0]  cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [12:0]  cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready
);

  localparam int SLOTS = 9;              // as moment_tile, which the top never overrides
  localparam int TILE_LATENCY = 6;       // broadcast register edge to win_valid edge
  localparam int ELLIPSE_LATENCY = 32;   // bound on the edges from entry taken to out_valid set
  localparam int MARKER_DELAY = TILE_LATENCY + 2;

  // Records that can still come after the result buffer condition rises: the window queue
  // (4 x 3), two closes per tile and the entries inside the ellipse unit.
  localparam int RECORD_RESERVE = 12 + 8 + (ELLIPSE_LATENCY + 1) / 2;

  // CONFIGURATION AND RESETS
  logic        core_rst_n;
  logic        ctrl_run;
  logic [8:0]  last_row;
  logic [11:0] knot_threshold;
  logic        lut_reject_pulse;
  logic        frame_cut_pulse;
  logic        frame_done_pulse;
  logic        stall;
  logic        lut_req;
  logic        lut_write;
  logic [8:0]  lut_addr;
  logic [63:0] lut_wdata;
  logic        lut_gnt;
  logic        lut_rvalid;
  logic [63:0] lut_rdata;

  cfg_block u_cfg (
    .clk              (clk),
    .clk_cfg          (clk_cfg),
    .rst_n            (rst_n),
    .rst_cfg_n        (rst_cfg_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .core_rst_n       (core_rst_n),
    .cfg_awaddr       (cfg_awaddr),
    .cfg_awvalid      (cfg_awvalid),
    .cfg_awready      (cfg_awready),
    .cfg_wdata        (cfg_wdata),
    .cfg_wstrb        (cfg_wstrb),
    .cfg_wvalid       (cfg_wvalid),
    .cfg_wready       (cfg_wready),
    .cfg_bresp        (cfg_bresp),
    .cfg_bvalid       (cfg_bvalid),
    .cfg_bready       (cfg_bready),
    .cfg_araddr       (cfg_araddr),
    .cfg_arvalid      (cfg_arvalid),
    .cfg_arready      (cfg_arready),
    .cfg_rdata        (cfg_rdata),
    .cfg_rresp        (cfg_rresp),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rready       (cfg_rready),
    .ctrl_run         (ctrl_run),
    .last_row         (last_row),
    .knot_threshold   (knot_threshold),
    .lut_reject_pulse (lut_reject_pulse),
    .frame_cut_pulse  (frame_cut_pulse),
    .frame_done_pulse (frame_done_pulse),
    .stalled          (stall),
    .lut_req          (lut_req),
    .lut_write        (lut_write),
    .lut_addr         (lut_addr),
    .lut_wdata        (lut_wdata),
    .lut_gnt          (lut_gnt),
    .lut_rvalid       (lut_rvalid),
    .lut_rdata        (lut_rdata)
  );

  // FRAME INPUT
  logic         room;
  logic [3:0]   wr_ring;
  logic         wr_en;
  logic [8:0]   wr_addr;
  logic [127:0] wr_data;
  logic         push_cut;
  logic [15:0]  cut_tag;
  logic         push_end;
  logic [15:0]  end_tag;
  logic         first_ready;

  pixel_input u_pixel_input (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .pix_tdata  (pix_tdata),
    .pix_tvalid (pix_tvalid),
    .pix_tuser  (pix_tuser),
    .pix_tlast  (pix_tlast),
    .pix_tready (pix_tready),
    .ctrl_run   (ctrl_run),
    .ready      (first_ready),
    .last_row   (last_row),
    .room       (room),
    .wr_ring    (wr_ring),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .push_cut   (push_cut),
    .cut_tag    (cut_tag),
    .push_end   (push_end),
    .end_tag    (end_tag)
  );

  logic         rd_en;
  logic [4:0]   rd_beat;
  logic         capture;
  logic         pop;
  logic [127:0] rd_data;
  logic         head_valid;
  logic [15:0]  head_tag;

  row_buffer u_row_buffer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .push_cut   (push_cut),
    .cut_tag    (cut_tag),
    .push_end   (push_end),
    .end_tag    (end_tag),
    .wr_ring    (wr_ring),
    .room       (room),
    .rd_en      (rd_en),
    .rd_beat    (rd_beat),
    .capture    (capture),
    .pop        (pop),
    .rd_data    (rd_data),
    .head_valid (head_valid),
    .head_tag   (head_tag)
  );

  // BROADCAST
  logic         head_ready;
  logic         load_all;
  logic [8:0]   load_row;
  logic         frame_start;
  logic         bc_valid;
  logic         bc_sof;
  logic         bc_cut;
  logic [8:0]   bc_row;
  logic [4:0]   bc_col;
  logic [127:0] bc_data;
  logic         frame_marker;
  logic         feeder_go;

  feeder #(.MARKER_DELAY(MARKER_DELAY)) u_feeder (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .stall            (stall),
    .head_valid       (head_valid),
    .head_tag         (head_tag),
    .rd_en            (rd_en),
    .rd_beat          (rd_beat),
    .capture          (capture),
    .pop              (pop),
    .rd_data          (rd_data),
    .head_ready       (head_ready),
    .load_all         (load_all),
    .load_row         (load_row),
    .frame_start      (frame_start),
    .bc_valid         (bc_valid),
    .bc_sof           (bc_sof),
    .bc_cut           (bc_cut),
    .bc_row           (bc_row),
    .bc_col           (bc_col),
    .bc_data          (bc_data),
    .frame_marker     (frame_marker),
    .frame_done_pulse (frame_done_pulse),
    .frame_cut_pulse  (frame_cut_pulse),
    .go               (feeder_go)
  );

  // PARAMETER LOADING
  logic [3:0]  prm_ready;
  logic [3:0]  prm_valid;
  logic [3:0]  prm_slot;
  logic [50:0] prm_data;
  logic        loader_rd;
  logic [8:0]  loader_addr;
  logic        loader_capture;
  logic [41:0] loader_entry;
  logic        loader_go;

  param_loader #(.SLOTS(SLOTS)) u_param_loader (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .stall        (stall),
    .run          (ctrl_run),
    .prm_ready    (prm_ready),
    .host_waiting (lut_req),
    .frame_start  (frame_start),
    .head_ready   (head_ready),
    .load_all     (load_all),
    .load_row     (load_row),
    .first_ready  (first_ready),
    .lut_rd       (loader_rd),
    .lut_addr     (loader_addr),
    .lut_capture  (loader_capture),
    .lut_entry    (loader_entry),
    .prm_valid    (prm_valid),
    .prm_slot     (prm_slot),
    .prm_data     (prm_data),
    .reject_pulse (lut_reject_pulse),
    .go           (loader_go)
  );

  dot_lut u_dot_lut (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .loader_rd      (loader_rd),
    .loader_addr    (loader_addr),
    .loader_capture (loader_capture),
    .loader_entry   (loader_entry),
    .lut_req        (lut_req),
    .lut_write      (lut_write),
    .lut_addr       (lut_addr),
    .lut_wdata      (lut_wdata),
    .lut_gnt        (lut_gnt),
    .lut_rvalid     (lut_rvalid),
    .lut_rdata      (lut_rdata)
  );

  // MOMENT TILES
  logic [3:0]   win_valid;
  logic [35:0]  win_dot;
  logic [3:0]   win_cut;
  logic [19:0]  win_col;
  logic [31:0]  win_row;
  logic [47:0]  win_offset;
  logic [559:0] win_data;

  moment_tile u_tile0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bc_valid   (bc_valid),
    .bc_sof     (bc_sof),
    .bc_cut     (bc_cut),
    .bc_row     (bc_row),
    .bc_col     (bc_col),
    .bc_data    (bc_data),
    .prm_valid  (prm_valid[0]),
    .prm_slot   (prm_slot),
    .prm_data   (prm_data),
    .prm_ready  (prm_ready[0]),
    .stall      (stall),
    .win_valid  (win_valid[0]),
    .win_dot    (win_dot[8:0]),
    .win_cut    (win_cut[0]),
    .win_col    (win_col[4:0]),
    .win_row    (win_row[7:0]),
    .win_offset (win_offset[11:0]),
    .win_data   (win_data[139:0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  moment_tile u_tile1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bc_valid   (bc_valid),
    .bc_sof     (bc_sof),
    .bc_cut     (bc_cut),
    .bc_row     (bc_row),
    .bc_col     (bc_col),
    .bc_data    (bc_data),
    .prm_valid  (prm_valid[1]),
    .prm_slot   (prm_slot),
    .prm_data   (prm_data),
    .prm_ready  (prm_ready[1]),
    .stall      (stall),
    .win_valid  (win_valid[1]),
    .win_dot    (win_dot[17:9]),
    .win_cut    (win_cut[1]),
    .win_col    (win_col[9:5]),
    .win_row    (win_row[15:8]),
    .win_offset (win_offset[23:12]),
    .win_data   (win_data[279:140]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  moment_tile u_tile2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bc_valid   (bc_valid),
    .bc_sof     (bc_sof),
    .bc_cut     (bc_cut),
    .bc_row     (bc_row),
    .bc_col     (bc_col),
    .bc_data    (bc_data),
    .prm_valid  (prm_valid[2]),
    .prm_slot   (prm_slot),
    .prm_data   (prm_data),
    .prm_ready  (prm_ready[2]),
    .stall      (stall),
    .win_valid  (win_valid[2]),
    .win_dot    (win_dot[26:18]),
    .win_cut    (win_cut[2]),
    .win_col    (win_col[14:10]),
    .win_row    (win_row[23:16]),
    .win_offset (win_offset[35:24]),
    .win_data   (win_data[419:280]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  moment_tile u_tile3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bc_valid   (bc_valid),
    .bc_sof     (bc_sof),
    .bc_cut     (bc_cut),
    .bc_row     (bc_row),
    .bc_col     (bc_col),
    .bc_data    (bc_data),
    .prm_valid  (prm_valid[3]),
    .prm_slot   (prm_slot),
    .prm_data   (prm_data),
    .prm_ready  (prm_ready[3]),
    .stall      (stall),
    .win_valid  (win_valid[3]),
    .win_dot    (win_dot[35:27]),
    .win_cut    (win_cut[3]),
    .win_col    (win_col[19:15]),
    .win_row    (win_row[31:24]),
    .win_offset (win_offset[47:36]),
    .win_data   (win_data[559:420]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[23:16] = 8'd0;

  // WINDOW QUEUE AND ELLIPSE UNIT
  logic         queue_stall;
  logic         ellipse_valid;
  logic         ellipse_ready;
  logic         ellipse_marker;
  logic         ellipse_cut;
  logic [4:0]   ellipse_col;
  logic [7:0]   ellipse_row;
  logic [11:0]  ellipse_offset;
  logic [139:0] ellipse_moments;

  window_queue u_window_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .win_valid   (win_valid),
    .win_cut     (win_cut),
    .win_col     (win_col),
    .win_row     (win_row),
    .win_offset  (win_offset),
    .win_data    (win_data),
    .marker      (frame_marker),
    .queue_stall (queue_stall),
    .out_valid   (ellipse_valid),
    .out_ready   (ellipse_ready),
    .out_marker  (ellipse_marker),
    .out_cut     (ellipse_cut),
    .out_col     (ellipse_col),
    .out_row     (ellipse_row),
    .out_offset  (ellipse_offset),
    .out_moments (ellipse_moments)
  );

  logic        record_valid;
  logic        record_marker;
  logic [63:0] record;

  ellipse_unit u_ellipse (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .knot_threshold (knot_threshold),
    .in_valid       (ellipse_valid),
    .in_ready       (ellipse_ready),
    .in_marker      (ellipse_marker),
    .in_cut         (ellipse_cut),
    .in_col         (ellipse_col),
    .in_row         (ellipse_row),
    .in_offset      (ellipse_offset),
    .in_moments     (ellipse_moments),
    .out_valid      (record_valid),
    .out_marker     (record_marker),
    .out_record     (record)
  );

  // RESULTS
  logic result_stall;

  result_buffer #(.RESERVE(RECORD_RESERVE)) u_result_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .rec_valid    (record_valid),
    .rec_marker   (record_marker),
    .rec_data     (record),
    .result_stall (result_stall),
    .res_tdata    (res_tdata),
    .res_tvalid   (res_tvalid),
    .res_tlast    (res_tlast),
    .res_tready   (res_tready)
  );

  stall_ctrl u_stall_ctrl (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .queue_stall  (queue_stall),
    .result_stall (result_stall),
    .stall        (stall)
  );

  // ASSERTIONS
  // The condition history, the last broadcast and the ellipse entry count serve only the
  // assertions, and synthesis removes them. condition_history[i] holds the condition as it
  // was i + 1 edges earlier.
  logic         stall_condition;
  logic [2:0]   condition_history;
  logic [144:0] last_broadcast;

  assign stall_condition = queue_stall | result_stall;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      condition_history <= 3'd0;
    end else begin
      condition_history <= {condition_history[1:0], stall_condition};
    end
  end

  always_ff @(posedge clk) begin
    last_broadcast <= {bc_valid, bc_sof, bc_cut, bc_row, bc_col, bc_data};
  end

  // The result buffer's reserve assumes at most this many entries inside the ellipse unit.
  logic [4:0] ellipse_entries;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ellipse_entries <= 5'd0;
    end else begin
      ellipse_entries <= ellipse_entries + {4'd0, ellipse_valid & ellipse_ready} - {4'd0, record_valid};
    end
  end

  // A condition register set at edge 0 is seen here at edge 3 as condition_history[1].
  always @(posedge clk) begin
    if (core_rst_n) begin
      a_feeder_frozen: assert (!condition_history[1] || (!feeder_go && !rd_en));
      a_broadcast_held: assert (!condition_history[2] || ({bc_valid, bc_sof, bc_cut, bc_row, bc_col, bc_data} == last_broadcast));
      a_loader_reads_frozen: assert (!condition_history[0] || !loader_rd);
      a_loader_frozen: assert (!condition_history[1] || !loader_go);
      a_loads_frozen: assert (!condition_history[2] || (prm_valid == 4'd0));
      a_marker_frozen: assert (!condition_history[1] || !frame_marker);
      a_ellipse_entries: assert (ellipse_entries <= 5'((ELLIPSE_LATENCY + 1) / 2));
    end
  end

endmodule
