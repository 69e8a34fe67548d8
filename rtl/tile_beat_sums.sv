// Sum stage, which forms the three pixel sums of a beat.
(* keep_hierarchy *)  // synthesized apart, so that area recovery keeps to this stage's own depth
module tile_beat_sums #(
  parameter int SLOTS = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,

  input  logic               match_valid,
  input  logic [SLOTS-1:0]   match_slot,
  input  logic               match_first,
  input  logic               match_last,
  input  logic               match_cut,
  input  logic [4:0]         match_y,
  input  logic               match_xb,
  input  logic [127:0]       match_value,
  input  logic [33:0]        match_window,

  output logic               sum_valid,
  output logic [SLOTS-1:0]   sum_slot,
  output logic               sum_first,
  output logic               sum_last,
  output logic               sum_cut,
  output logic [4:0]         sum_y,
  output logic [9:0]         sum_y_square,
  output logic               sum_xb,
  output logic [11:0]        sum_a,            // sum of v
  output logic [14:0]        sum_b,            // sum of v * i
  output logic [15:0]        sum_c_low,        // sum of v * i^2 over pixels 0 to 7
  output logic [18:0]        sum_c_high,       // sum of v * i^2 over pixels 8 to 15
  output logic [33:0]        sum_window
);

  // ROW SQUARE
  logic [9:0] y_square;

  assign y_square = {5'd0, match_y} * {5'd0, match_y};

  // GROUP SUMS
  // Pixels 4k to 4k + 3 are summed locally first, and the groups are then
  // combined with their offset 4k, which keeps the constant products small.
  logic [3:0][9:0]  group_a;
  logic [3:0][10:0] group_b;
  logic [3:0][11:0] group_c;

  for (genvar k = 0; k < 4; k++) begin : group
    logic [7:0] v0;
    logic [7:0] v1;
    logic [7:0] v2;
    logic [7:0] v3;

    assign v0 = match_value[32*k +: 8];
    assign v1 = match_value[32*k + 8 +: 8];
    assign v2 = match_value[32*k + 16 +: 8];
    assign v3 = match_value[32*k + 24 +: 8];
    assign group_a[k] = {2'd0, v0} + {2'd0, v1} + {2'd0, v2} + {2'd0, v3};
    assign group_b[k] = {3'd0, v1} + {2'd0, v2, 1'b0} + {3'd0, v3} * 11'd3;
    assign group_c[k] = {4'd0, v1} + {2'd0, v2, 2'b0} + {4'd0, v3} * 12'd9;
  end

  // BEAT SUMS
  // The sum of v * i^2 is left in two halves, which the increment stage adds,
  // to keep this stage short.
  logic [11:0] a;
  logic [14:0] b;
  logic [15:0] c_low;
  logic [18:0] c_high;

  always_comb begin
    a = '0;
    b = '0;
    c_low = '0;
    c_high = '0;
    for (int k = 0; k < 4; k++) begin
      a = a + {2'd0, group_a[k]};
      b = b + {4'd0, group_b[k]} + {5'd0, group_a[k]} * 15'(4 * k);
    end
    for (int k = 0; k < 2; k++) begin
      c_low = c_low + {4'd0, group_c[k]} + {5'd0, group_b[k]} * 16'(8 * k) + {6'd0, group_a[k]} * 16'(16 * k * k);
    end
    for (int k = 2; k < 4; k++) begin
      c_high = c_high + {7'd0, group_c[k]} + {8'd0, group_b[k]} * 19'(8 * k) + {9'd0, group_a[k]} * 19'(16 * k * k);
    end
  end

  // SUM STAGE REGISTERS
  tile_register #(.WIDTH(1)) u_sum_valid (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (advance),
    .scan_en (scan_en),
    .d       (match_valid),
    .q       (sum_valid)
  );

  tile_register #(.WIDTH(SLOTS + 19 + 62)) u_sum_beat (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (advance && match_valid),
    .scan_en (scan_en),
    .d       ({match_slot, match_first, match_last, match_cut, match_y, y_square, match_xb, a, b, c_low, c_high}),
    .q       ({sum_slot, sum_first, sum_last, sum_cut, sum_y, sum_y_square, sum_xb, sum_a, sum_b, sum_c_low, sum_c_high})
  );

  tile_register #(.WIDTH(34)) u_sum_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (advance && match_valid && match_last),
    .scan_en (scan_en),
    .d       (match_window),
    .q       (sum_window)
  );

endmodule
