// Moment increments of a beat from its pixel sums and window position.
(* keep_hierarchy *)  // synthesized apart, so that area recovery keeps to this stage's own depth
module tile_increments #(
  parameter int SLOTS = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,

  input  logic               sum_valid,
  input  logic [SLOTS-1:0]   sum_slot,
  input  logic               sum_first,
  input  logic               sum_last,
  input  logic               sum_cut,
  input  logic [4:0]         sum_y,
  input  logic [9:0]         sum_y_square,
  input  logic               sum_xb,
  input  logic [11:0]        sum_a,
  input  logic [14:0]        sum_b,
  input  logic [15:0]        sum_c_low,
  input  logic [18:0]        sum_c_high,
  input  logic [33:0]        sum_window,

  output logic               inc_valid,
  output logic [SLOTS-1:0]   inc_slot,
  output logic [5:0][SLOTS-1:0] inc_read,      // inc_slot, or none on a first beat, one copy a moment
  output logic               inc_last,
  output logic               inc_cut,
  output logic [11:0]        inc_m00,
  output logic [16:0]        inc_m10,
  output logic [16:0]        inc_m01,
  output logic [21:0]        inc_m20,
  output logic [21:0]        inc_m02,
  output logic [21:0]        inc_m11,
  output logic [33:0]        inc_window
);

  // INCREMENTS
  logic [4:0]  y_right;
  logic [11:0] a_right;
  logic [14:0] b_right;
  logic [16:0] m10;
  logic [16:0] m01;
  logic [21:0] m20;
  logic [21:0] m02;
  logic [21:0] m11;
  logic [16:0] right_y_a;
  logic [SLOTS-1:0] read;

  assign y_right = sum_xb ? sum_y : 5'd0;
  assign a_right = sum_xb ? sum_a : 12'd0;
  assign b_right = sum_xb ? sum_b : 15'd0;
  assign m10 = {1'b0, a_right, 4'd0} + {2'b0, sum_b};
  assign m01 = {12'd0, sum_y} * {5'd0, sum_a};
  assign m20 = {2'b0, a_right, 8'd0} + {2'b0, b_right, 5'd0} + {6'b0, sum_c_low} + {3'b0, sum_c_high};
  assign m02 = {12'd0, sum_y_square} * {10'd0, sum_a};
  assign right_y_a = {12'd0, y_right} * {5'd0, sum_a};
  assign m11 = {17'd0, sum_y} * {7'd0, sum_b} + {1'b0, right_y_a, 4'd0};

  // A first beat reads no slot, so the accumulator adds its increments to zero.
  assign read = sum_first ? '0 : sum_slot;

  // INCREMENT STAGE REGISTERS
  tile_register #(.WIDTH(1)) u_inc_valid (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (advance),
    .scan_en (scan_en),
    .d       (sum_valid),
    .q       (inc_valid)
  );

  tile_register #(.WIDTH(SLOTS + 2 + 112)) u_inc_beat (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (advance && sum_valid),
    .scan_en (scan_en),
    .d       ({sum_slot, sum_last, sum_cut, sum_a, m10, m01, m20, m02, m11}),
    .q       ({inc_slot, inc_last, inc_cut, inc_m00, inc_m10, inc_m01, inc_m20, inc_m02, inc_m11})
  );

  // The slot select of the accumulate loop would drive 141 loads from one
  // flop, so each moment reads through its own copy. The copies sit behind
  // their own clock gates, which keeps synthesis from merging them.
  for (genvar k = 0; k < 6; k++) begin : read_copy
    tile_register #(.WIDTH(SLOTS)) u_read (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (advance && sum_valid),
      .scan_en (scan_en),
      .d       (read),
      .q       (inc_read[k])
    );
  end

  tile_register #(.WIDTH(34)) u_inc_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (advance && sum_valid && sum_last),
    .scan_en (scan_en),
    .d       (sum_window),
    .q       (inc_window)
  );

endmodule
