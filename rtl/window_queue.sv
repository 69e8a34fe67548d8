// Window queue, which hands closed windows and frame-end markers to the ellipse unit in closing order.
module window_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   win_valid,
  input  logic [3:0]   win_cut,
  input  logic [19:0]  win_col,
  input  logic [31:0]  win_row,
  input  logic [47:0]  win_offset,
  input  logic [559:0] win_data,
  input  logic         marker,

  output logic         queue_stall,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_marker,
  output logic         out_cut,
  output logic [4:0]   out_col,
  output logic [7:0]   out_row,
  output logic [11:0]  out_offset,
  output logic [139:0] out_moments
);

  localparam int WIDTH = 166;
  localparam int DEPTH = 3;          // windows a tile FIFO holds
  localparam int ORDER_DEPTH = 13;   // 4 x DEPTH windows and one marker at most

  // TILE FIFOS
  logic [3:0]       pop_tile;
  logic [3:0]       select;
  logic [3:0]       crowded;
  logic [WIDTH-1:0] head [4];

  for (genvar k = 0; k < 4; k++) begin : g_tile
    window_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH), .RESERVE(2)) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (win_valid[k]),
      .push_data ({win_cut[k], win_col[5*k +: 5], win_row[8*k +: 8], win_offset[12*k +: 12], win_data[140*k +: 140]}),
      .pop       (pop_tile[k]),
      .select    (select[k]),
      .head      (head[k]),
      .crowded   (crowded[k])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_stall <= 1'b0;
    end else begin
      queue_stall <= |crowded;
    end
  end

  // ORDER FIFO
  // One entry per cycle with pushes: the tiles that pushed, and whether a marker came too.
  logic       order_push;
  logic [3:0] order_wr;
  logic [3:0] order_rd;
  logic [3:0] order_count;
  logic [4:0] order_entry [ORDER_DEPTH];
  logic       order_pop;
  logic       gclk_order;

  assign order_push = (win_valid != 4'd0) | marker;

  clock_gate u_gate_order (
    .clk         (clk),
    .enable      (order_push),
    .test_enable (scan_en),
    .gclk        (gclk_order)
  );

  always_ff @(posedge gclk_order) begin
    order_entry[order_wr] <= {marker, win_valid};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_wr <= 4'd0;
      order_rd <= 4'd0;
      order_count <= 4'd0;
    end else begin
      if (order_push) begin
        order_wr <= (order_wr == 4'(ORDER_DEPTH - 1)) ? 4'd0 : order_wr + 4'd1;
      end
      if (order_pop) begin
        order_rd <= (order_rd == 4'(ORDER_DEPTH - 1)) ? 4'd0 : order_rd + 4'd1;
      end
      order_count <= order_count + {3'd0, order_push} - {3'd0, order_pop};
    end
  end

  // READ OUT
  // Tiles of one entry leave in index order, and a marker after them.
  logic [4:0]       current;
  logic [3:0]       served;
  logic [3:0]       remaining;
  logic             take;
  logic [WIDTH-1:0] selected;

  assign out_valid = order_count != 4'd0;
  assign current = out_valid ? order_entry[order_rd] : 5'd0;
  assign remaining = current[3:0] & ~served;
  assign select = remaining & ~(remaining - 4'd1);
  assign out_marker = (remaining == 4'd0) & current[4];
  assign take = out_valid & out_ready;
  assign pop_tile = take ? select : 4'd0;
  assign order_pop = take & (out_marker | (((remaining & ~select) == 4'd0) & ~current[4]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served <= 4'd0;
    end else if (order_pop) begin
      served <= 4'd0;
    end else if (take) begin
      served <= served | select;
    end
  end

  always_comb begin
    selected = '0;
    for (int k = 0; k < 4; k++) begin
      selected = selected | head[k];
    end
  end

  assign {out_cut, out_col, out_row, out_offset, out_moments} = selected;

  // ASSERTIONS
  always @(posedge clk) begin
    if (rst_n) begin
      a_order_room: assert (!order_push || (order_count < 4'(ORDER_DEPTH)));
      a_entry_not_empty: assert (!out_valid || (current != 5'd0));
    end
  end

endmodule
