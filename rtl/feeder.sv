// Feeder, which broadcasts every frame to the tiles as 264 rows of 32 beats.
module feeder #(
  parameter int MARKER_DELAY = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,          // edge 1

  input  logic         head_valid,
  input  logic [15:0]  head_tag,
  output logic         rd_en,
  output logic [4:0]   rd_beat,
  output logic         capture,
  output logic         pop,
  input  logic [127:0] rd_data,

  input  logic         head_ready,     // the next frame's row 0 is loaded
  input  logic         load_all,       // the frame is loaded in full
  input  logic [8:0]   load_row,       // or its rows below this one
  output logic         frame_start,

  output logic         bc_valid,
  output logic         bc_sof,
  output logic         bc_cut,
  output logic [8:0]   bc_row,
  output logic [4:0]   bc_col,
  output logic [127:0] bc_data,

  output logic         frame_marker,
  output logic         frame_done_pulse,
  output logic         frame_cut_pulse,
  output logic         go               // beat stages advance at the coming edge
);

  // STALL COPY
  logic hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= stall;
    end
  end

  assign go = ~hold;

  // SEQUENCER
  logic       active;
  logic       rest_cut;     // remaining rows of the frame are cut
  logic [8:0] row;          // row and beat of the sequencer, 0 while idle
  logic [4:0] col;
  logic [8:0] row_q;
  logic [4:0] col_q;
  logic       fresh;        // no beat issued since the core reset
  logic       row_read;     // the current row comes from the buffer
  logic [4:0] row_count;    // last buffered beat of the current row
  logic       row_eof;
  logic       head_sof;
  logic       start;
  logic       framing;
  logic       row_loaded;
  logic       row_begin;
  logic       early;
  logic       take_row;
  logic       issue;
  logic       beat_read;
  logic       row_end;
  logic       frame_end;
  logic       gclk_sequencer;

  assign head_sof = head_tag[14];
  assign start = go & ~active & head_valid & head_sof & head_ready;
  assign framing = active | start;
  assign row_loaded = start | load_all | (row < load_row);
  assign row_begin = framing & (col == 5'd0) & ~rest_cut;
  assign early = row_begin & head_valid & head_sof & (row != 9'd0);
  assign take_row = row_begin & head_valid & ~early;
  assign issue = go & framing & ~(row_begin & ~head_valid) & ((col != 5'd0) | row_loaded);
  assign beat_read = (col == 5'd0) ? take_row : (row_read & (col <= row_count));
  assign row_end = col == 5'd31;
  assign frame_end = row_end & (row == 9'd263);

  assign rd_en = issue & beat_read;
  assign rd_beat = col;
  assign pop = issue & row_end & row_read;
  assign frame_start = start;
  assign frame_cut_pulse = issue & early;

  clock_gate u_gate_sequencer (
    .clk         (clk),
    .enable      (go & framing),
    .test_enable (scan_en),
    .gclk        (gclk_sequencer)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      rest_cut <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (issue & frame_end) begin
      active <= 1'b0;
      rest_cut <= 1'b0;
    end else if (issue & (early | (row_end & row_read & row_eof))) begin
      rest_cut <= 1'b1;
    end
  end

  // Row and beat read as 0 until the first beat after a core reset and return to 0 at
  // the frame end, so the start cycle issues row 0, beat 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (issue) begin
      fresh <= 1'b0;
    end
  end

  assign row = fresh ? 9'd0 : row_q;
  assign col = fresh ? 5'd0 : col_q;

  always_ff @(posedge gclk_sequencer) begin
    if (issue) begin
      col_q <= col + 5'd1;
      row_q <= row_end ? (frame_end ? 9'd0 : row + 9'd1) : row;
    end
  end

  always_ff @(posedge gclk_sequencer) begin
    if (issue & (col == 5'd0)) begin
      row_read <= take_row;
      row_count <= head_tag[13:9];
      row_eof <= head_tag[15];
    end
  end

  // READ STAGE
  // The macro holds its output until the next read, so a read left uncaptured by a freeze
  // is captured on the first edge after it.
  logic       read_valid;
  logic       read_buffered;
  logic       read_sof;
  logic       read_last;
  logic [8:0] read_row;
  logic [4:0] read_col;
  logic       gclk_read;

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (gclk_read)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (go) begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge gclk_read) begin
    read_buffered <= beat_read;
    read_sof <= (row == 9'd0) & (col == 5'd0);
    read_last <= frame_end;
    read_row <= row;
    read_col <= col;
  end

  // CAPTURE STAGE
  logic       data_valid;
  logic       data_buffered;
  logic       data_sof;
  logic       data_last;
  logic [8:0] data_row;
  logic [4:0] data_col;
  logic       gclk_data;

  assign capture = go & read_valid & read_buffered;

  clock_gate u_gate_data (
    .clk         (clk),
    .enable      (go & read_valid),
    .test_enable (scan_en),
    .gclk        (gclk_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else if (go) begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge gclk_data) begin
    data_buffered <= read_buffered;
    data_sof <= read_sof;
    data_last <= read_last;
    data_row <= read_row;
    data_col <= read_col;
  end

  // BROADCAST REGISTER
  logic gclk_tags;
  logic gclk_pixels_low;
  logic gclk_pixels_high;

  clock_gate u_gate_tags (
    .clk         (clk),
    .enable      (go & data_valid),
    .test_enable (scan_en),
    .gclk        (gclk_tags)
  );

  clock_gate u_gate_pixels_low (
    .clk         (clk),
    .enable      (go & data_valid),
    .test_enable (scan_en),
    .gclk        (gclk_pixels_low)
  );

  clock_gate u_gate_pixels_high (
    .clk         (clk),
    .enable      (go & data_valid),
    .test_enable (scan_en),
    .gclk        (gclk_pixels_high)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
    end else if (go) begin
      bc_valid <= data_valid;
    end
  end

  always_ff @(posedge gclk_tags) begin
    bc_sof <= data_sof;
    bc_cut <= ~data_buffered;
    bc_row <= data_row;
    bc_col <= data_col;
  end

  always_ff @(posedge gclk_pixels_low) begin
    bc_data[63:0] <= data_buffered ? rd_data[63:0] : 64'd0;
  end

  always_ff @(posedge gclk_pixels_high) begin
    bc_data[127:64] <= data_buffered ? rd_data[127:64] : 64'd0;
  end

  assign frame_done_pulse = go & data_valid & data_last;

  // FRAME-END DELAY LINE
  // It freezes with the tiles and is longer than their latency, so the marker reaches the
  // window queue after the frame's last window.
  logic [MARKER_DELAY-1:0] marker_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_line <= '0;
    end else if (go) begin
      marker_line <= {marker_line[MARKER_DELAY-2:0], frame_done_pulse};
    end
  end

  assign frame_marker = go & marker_line[MARKER_DELAY-1];

  // ASSERTIONS
  always @(posedge clk) begin
    if (rst_n) begin
      a_read_on_advance: assert (!rd_en || go);
      a_row_in_order: assert (!(issue && take_row) || (head_tag[8:0] == row));
      a_frame_starts_at_sof: assert (active || !head_valid || head_sof);
      a_start_at_row_0: assert (!start || (row == 9'd0 && col == 5'd0));
    end
  end

endmodule
