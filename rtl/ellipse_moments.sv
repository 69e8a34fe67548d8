// Central moments of a window, formed exactly as the sum, difference and cross terms of the ellipse.
module ellipse_moments (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [4:1]         active,      // a window is in this cycle of the unit
  input  logic [17:0]        m00,
  input  logic [21:0]        m10,
  input  logic [21:0]        m01,
  input  logic [25:0]        m20,
  input  logic [25:0]        m02,
  input  logic [25:0]        m11,
  output logic signed [45:0] sum,         // a + b, valid in cycles 5 and 6
  output logic signed [45:0] difference,  // a - b
  output logic signed [45:0] cross_term   // 2 c
);

  // Square of an 11-bit value as one row per set bit, half the rows of a general product.
  function automatic logic [21:0] square(input logic [10:0] value);
    logic [21:0] total;
    total = '0;
    for (int i = 0; i < 11; i++) begin
      total = total + (((((22'(value) >> (i + 1)) << 2) | 22'd1) << (2 * i)) & {22{value[i]}});
    end
    return total;
  endfunction

  // PARTIAL PRODUCTS
  // Cycle 1 works on m20 and m10 and bits 12:0 of m11 and m01, cycle 2 on m02, m01 and the
  // bits above. Operands are split so that each product fits one cycle.
  logic        second;
  logic [25:0] x_operand;
  logic [21:0] y_operand;
  logic [12:0] m11_part;
  logic [12:0] m01_part;
  logic [30:0] new_low;
  logic [30:0] new_high;
  logic [21:0] new_mixed;
  logic [30:0] new_cross;
  logic [23:0] new_cross_low;
  logic [23:0] new_cross_high;
  logic [30:0] product_low;
  logic [30:0] product_high;
  logic [21:0] square_low;
  logic [21:0] square_mixed;
  logic [21:0] square_high;
  logic [30:0] cross_m00;
  logic [23:0] cross_low;
  logic [23:0] cross_high;

  assign second = active[2];
  assign x_operand = second ? m02 : m20;
  assign y_operand = second ? m01 : m10;
  assign m11_part = second ? m11[25:13] : m11[12:0];
  assign m01_part = second ? {4'd0, m01[21:13]} : m01[12:0];
  assign new_low = m00 * x_operand[12:0];
  assign new_high = m00 * x_operand[25:13];
  assign new_mixed = y_operand[21:11] * y_operand[10:0];
  assign new_cross = m00 * m11_part;
  assign new_cross_low = m10[10:0] * m01_part;
  assign new_cross_high = m10[21:11] * m01_part;

  ellipse_register #(.WIDTH(207)) u_products (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (active[1] | active[2]),
    .d       ({new_low, new_high, square(y_operand[10:0]), new_mixed, square(y_operand[21:11]),
               new_cross, new_cross_low, new_cross_high}),
    .q       ({product_low, product_high, square_low, square_mixed, square_high, cross_m00,
               cross_low, cross_high})
  );

  // HALF SUMS
  // own is a in cycle 2 and b in cycle 3. part is the low half of c in cycle 2 and the high
  // half in cycle 3, which carries weight 2**13.
  logic signed [44:0] own;
  logic signed [35:0] part;
  logic signed [44:0] held_a;
  logic signed [44:0] held_b;
  logic signed [45:0] held_c;

  assign own = $signed({1'b0, product_high, 13'd0}) + $signed({14'd0, product_low})
               - $signed({1'b0, square_high, 22'd0}) - $signed({11'd0, square_mixed, 12'd0})
               - $signed({23'd0, square_low});
  assign part = $signed({5'd0, cross_m00}) - $signed({1'd0, cross_high, 11'd0}) - $signed({12'd0, cross_low});

  ellipse_register #(.WIDTH(45)) u_a (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (active[2]),
    .d       (own),
    .q       (held_a)
  );

  ellipse_register #(.WIDTH(45)) u_b (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (active[3]),
    .d       (own),
    .q       (held_b)
  );

  ellipse_register #(.WIDTH(46)) u_c (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (active[2] | active[3]),
    .d       (active[3] ? held_c + (46'(part) <<< 13) : 46'(part)),
    .q       (held_c)
  );

  // SUM, DIFFERENCE AND CROSS TERM
  ellipse_register #(.WIDTH(138)) u_terms (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (active[4]),
    .d       ({46'(held_a) + 46'(held_b), 46'(held_a) - 46'(held_b), held_c <<< 1}),
    .q       ({sum, difference, cross_term})
  );

endmodule
