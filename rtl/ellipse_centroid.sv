// Centroid divider, which divides 16 m10 and 16 m01 by m00 in turn and adds the window origin.
module ellipse_centroid (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [7:2]  active,         // a window is in this cycle of the unit
  input  logic [17:0] m00,            // valid in cycles 2 and 3
  input  logic [21:0] numerator,      // m10 in cycle 2, m01 in cycle 3
  input  logic [4:0]  origin_col,     // valid in cycles 6 and 7
  input  logic [7:0]  origin_row,
  output logic [12:0] centroid_x,     // registered, valid in cycle 7
  output logic [12:0] centroid_y      // combinational, valid in cycle 7
);

  // Restoring step on a remainder below the divisor, one quotient bit.
  function automatic logic [18:0] divide_step(input logic [17:0] remainder, input logic next_bit,
                                              input logic [17:0] divisor);
    logic [18:0] shifted;
    logic [19:0] difference;
    shifted = {remainder, next_bit};
    difference = {1'b0, shifted} - {2'b0, divisor};
    if (difference[19]) begin
      return {1'b0, shifted[17:0]};
    end
    return {1'b1, difference[17:0]};
  endfunction

  // Two restoring steps at once, with the three trial subtractions in parallel.
  function automatic logic [19:0] divide_pair(input logic [17:0] remainder, input logic [1:0] next_bits,
                                              input logic [17:0] divisor);
    logic [19:0] shifted;
    logic [20:0] minus_one;
    logic [20:0] minus_two;
    logic [20:0] minus_three;
    shifted = {remainder, next_bits};
    minus_one = {1'b0, shifted} - {3'd0, divisor};
    minus_two = {1'b0, shifted} - {2'd0, divisor, 1'b0};
    minus_three = {1'b0, shifted} - {2'd0, divisor, 1'b0} - {3'd0, divisor};
    if (!minus_three[20]) begin
      return {2'd3, minus_three[17:0]};
    end else if (!minus_two[20]) begin
      return {2'd2, minus_two[17:0]};
    end else if (!minus_one[20]) begin
      return {2'd1, minus_one[17:0]};
    end
    return {2'd0, shifted[17:0]};
  endfunction

  // STAGE 1: SATURATION, QUOTIENT BITS 8 AND 7
  logic        saturate;
  logic [19:0] pair_1;
  logic [41:0] stage_1;

  assign saturate = {1'b0, numerator[21:5]} >= m00;
  assign pair_1 = divide_pair({1'b0, numerator[21:5]}, numerator[4:3], m00);

  ellipse_register #(.WIDTH(42)) u_stage_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (active[2] | active[3]),
    .d       ({m00, numerator[2:0], saturate, pair_1}),
    .q       (stage_1)
  );

  // STAGE 2: QUOTIENT BITS 6 AND 5
  logic [17:0] divisor_2;
  logic [2:0]  pending_2;
  logic [2:0]  quotient_2;
  logic [17:0] remainder_2;
  logic [19:0] pair_2;
  logic [41:0] stage_2;

  assign {divisor_2, pending_2, quotient_2, remainder_2} = stage_1;
  assign pair_2 = divide_pair(remainder_2, pending_2[2:1], divisor_2);

  ellipse_register #(.WIDTH(42)) u_stage_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (active[3] | active[4]),
    .d       ({divisor_2, pending_2[0], quotient_2, pair_2}),
    .q       (stage_2)
  );

  // STAGE 3: QUOTIENT BITS 4 AND 3
  logic [17:0] divisor_3;
  logic        pending_3;
  logic [4:0]  quotient_3;
  logic [17:0] remainder_3;
  logic [19:0] pair_3;
  logic [42:0] stage_3;

  assign {divisor_3, pending_3, quotient_3, remainder_3} = stage_2;
  assign pair_3 = divide_pair(remainder_3, {pending_3, 1'b0}, divisor_3);

  ellipse_register #(.WIDTH(43)) u_stage_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (active[4] | active[5]),
    .d       ({divisor_3, quotient_3, pair_3}),
    .q       (stage_3)
  );

  // STAGE 4: QUOTIENT BITS 2 AND 1
  logic [17:0] divisor_4;
  logic [6:0]  quotient_4;
  logic [17:0] remainder_4;
  logic [19:0] pair_4;
  logic [44:0] stage_4;

  assign {divisor_4, quotient_4, remainder_4} = stage_3;
  assign pair_4 = divide_pair(remainder_4, 2'd0, divisor_4);

  ellipse_register #(.WIDTH(45)) u_stage_4 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (active[5] | active[6]),
    .d       ({divisor_4, quotient_4, pair_4}),
    .q       (stage_4)
  );

  // STAGE 5: QUOTIENT BIT 0 AND ORIGIN
  logic [17:0] divisor_5;
  logic [8:0]  quotient_5;
  logic [17:0] remainder_5;
  logic [18:0] step_0;
  logic [8:0]  quotient;
  logic [12:0] origin;
  logic [12:0] centroid;

  assign {divisor_5, quotient_5, remainder_5} = stage_4;
  assign step_0 = divide_step(remainder_5, 1'b0, divisor_5);

  // quotient_5[8] is the saturation flag, the quotient bits 8 to 1 follow
  assign quotient = quotient_5[8] ? 9'h1FF : {quotient_5[7:0], step_0[18]};
  assign origin = active[7] ? {1'b0, origin_row, 4'd0} : {origin_col, 8'd0};
  assign centroid = origin + {4'd0, quotient};
  assign centroid_y = centroid;

  ellipse_register #(.WIDTH(13)) u_centroid_x (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (active[6]),
    .d       (centroid),
    .q       (centroid_x)
  );

endmodule
