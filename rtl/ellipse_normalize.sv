// Normalizing shifts of the ellipse terms ahead of the CORDIC and the elongation divider.
module ellipse_normalize (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               active,      // a window is in cycle 5 of the unit
  input  logic signed [45:0] sum,
  input  logic signed [45:0] difference,
  input  logic signed [45:0] cross_term,
  output logic [19:0]        sum_n,       // registered, valid in cycles 6 and 7
  output logic signed [19:0] difference_n,
  output logic signed [19:0] cross_n,
  output logic [5:0]         align,       // right shift that brings the magnitude to the sum's scale
  output logic               zero         // difference and cross_term term both zero
);

  // Position of the leading one and whether there is one, as a tree of pairs.
  function automatic logic [6:0] leading_one(input logic [63:0] value);
    logic [63:0] found [7];
    logic [5:0]  where [7][64];
    found[0] = value;
    for (int node = 0; node < 64; node++) begin
      where[0][node] = 6'd0;
    end
    for (int level = 1; level < 7; level++) begin
      found[level] = '0;
      for (int node = 0; node < (64 >> level); node++) begin
        found[level][node] = found[level-1][2*node+1] | found[level-1][2*node];
        if (found[level-1][2*node+1]) begin
          where[level][node] = where[level-1][2*node+1] | 6'(1 << (level - 1));
        end else begin
          where[level][node] = where[level-1][2*node];
        end
      end
    end
    return {found[6][0], where[6][0]};
  endfunction

  // LEADING ONES
  logic [45:0] magnitude;
  logic [6:0]  sum_lead;
  logic [6:0]  vector_lead;
  logic [5:0]  new_align;

  assign magnitude = (difference ^ {46{difference[45]}}) | (cross_term ^ {46{cross_term[45]}});
  assign sum_lead = leading_one({18'd0, sum});
  assign vector_lead = leading_one({18'd0, magnitude});
  assign new_align = (sum_lead[6] && sum_lead[5:0] > vector_lead[5:0]) ? sum_lead[5:0] - vector_lead[5:0] : 6'd0;

  // SHIFTS
  // The sum keeps 20 bits below its leading one, the vector 19 bits and a sign.
  logic [64:0]        sum_wide;
  logic signed [63:0] difference_wide;
  logic signed [63:0] cross_wide;
  logic [19:0]        new_sum;
  logic signed [19:0] new_difference;
  logic signed [19:0] new_cross;

  assign sum_wide = {sum, 19'd0};
  assign difference_wide = {difference, 18'd0};
  assign cross_wide = {cross_term, 18'd0};
  assign new_sum = 20'(sum_wide >> sum_lead[5:0]);
  assign new_difference = 20'(difference_wide >>> vector_lead[5:0]);
  assign new_cross = 20'(cross_wide >>> vector_lead[5:0]);

  ellipse_register #(.WIDTH(67)) u_normalized (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (active),
    .d       ({new_sum, new_difference, new_cross, new_align, (difference == '0) && (cross_term == '0)}),
    .q       ({sum_n, difference_n, cross_n, align, zero})
  );

endmodule
