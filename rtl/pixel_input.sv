// Pixel stream input, registered at the pins, which writes the kept beats into the row buffer.
module pixel_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] pix_tdata,
  input  logic         pix_tvalid,
  input  logic         pix_tuser,
  input  logic         pix_tlast,
  output logic         pix_tready,

  input  logic         ctrl_run,
  input  logic         ready,       // the loader is ahead of the first frame
  input  logic [8:0]   last_row,

  input  logic         room,        // row buffer can take every beat in flight
  input  logic [3:0]   wr_ring,
  output logic         wr_en,
  output logic [8:0]   wr_addr,
  output logic [127:0] wr_data,
  output logic         push_cut,    // a mid-row tuser ends the open row
  output logic [15:0]  cut_tag,
  output logic         push_end,    // tlast ends the row
  output logic [15:0]  end_tag
);

  // PIN REGISTERS
  logic take;
  logic in_valid;
  logic in_user;
  logic in_last;
  logic gclk_low;
  logic gclk_high;

  assign take = pix_tvalid & pix_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_tready <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      pix_tready <= ctrl_run & ready & room;
      in_valid <= take;
    end
  end

  clock_gate u_gate_low (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (gclk_low)
  );

  clock_gate u_gate_high (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (gclk_high)
  );

  always_ff @(posedge gclk_low) begin
    wr_data[63:0] <= pix_tdata[63:0];
  end

  always_ff @(posedge gclk_high) begin
    wr_data[127:64] <= pix_tdata[127:64];
    in_user <= pix_tuser;
    in_last <= pix_tlast;
  end

  // ROW AND BEAT
  logic       framing;      // a start of frame was seen since reset
  logic [8:0] row;
  logic [5:0] beat;         // saturates at 32
  logic [8:0] frame_last;   // LAST_ROW as taken at the start of frame
  logic [8:0] this_row;
  logic [5:0] this_beat;
  logic [8:0] this_last;
  logic       keep;
  logic       cut_open;
  logic       gclk_count;

  always_comb begin
    this_row = in_user ? 9'd0 : row;
    this_beat = in_user ? 6'd0 : beat;
    this_last = in_user ? last_row : frame_last;
    keep = in_user | (framing & (row <= frame_last));
    cut_open = in_user & framing & (beat != 6'd0) & (row <= frame_last);
  end

  clock_gate u_gate_count (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (gclk_count)
  );

  // Only framing is reset, because the first start of frame sets the counts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing <= 1'b0;
    end else if (in_valid & in_user) begin
      framing <= 1'b1;
    end
  end

  always_ff @(posedge gclk_count) begin
    if (in_user) begin
      frame_last <= last_row;
    end
    if (in_last) begin
      row <= this_row + {8'd0, this_row <= this_last};
      beat <= 6'd0;
    end else begin
      row <= this_row;
      beat <= this_beat + {5'd0, ~this_beat[5]};
    end
  end

  // ROW BUFFER WRITE
  // The cut row's tag is pushed in the same cycle, so the new beat goes to the next ring row.
  assign wr_en = in_valid & keep & ~this_beat[5];
  assign wr_addr = {wr_ring + {3'd0, cut_open}, this_beat[4:0]};

  // TAGS
  logic [4:0] cut_count;

  // Beat 32 wraps to 0 here and gives a count of 31, as it should.
  assign cut_count = beat[4:0] - 5'd1;
  assign push_cut = in_valid & cut_open;
  assign cut_tag = {row == frame_last, row == 9'd0, cut_count, row};
  assign push_end = in_valid & keep & in_last;
  assign end_tag = {this_row == this_last, this_row == 9'd0, this_beat[5] ? 5'd31 : this_beat[4:0], this_row};

endmodule
