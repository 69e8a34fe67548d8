// Normalizing shifts of the ellipse terms and the quarter turn that starts the CORDIC.
module ellipse_normalize (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [7:6]         active,       // a window is in this cycle of the unit
  input  logic signed [45:0] sum,          // valid in cycles 6 and 7
  input  logic signed [45:0] difference,
  input  logic signed [45:0] cross_term,
  output logic [19:0]        sum_n,        // registered, valid in cycles 8 and 9
  output logic [23:0]        x_start,      // CORDIC vector after the quarter turn
  output logic signed [23:0] y_start,
  output logic               turn,         // e is negative, and the angle starts at 0xC000
  output logic [5:0]         align,        // right shift that brings the magnitude to the sum's scale
  output logic               zero          // difference and cross term both zero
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

  // Right shift of a 65-bit value with the largest step first, so that each level keeps only
  // the bits that can still reach the 20 bits of the result.
  function automatic logic [19:0] shift_down(input logic [64:0] value, input logic [5:0] amount,
                                             input logic fill);
    logic [64:0] staged;
    staged = value;
    for (int level = 5; level >= 0; level--) begin
      if (amount[level]) begin
        staged = (staged >> (1 << level)) | ({65{fill}} << (65 - (1 << level)));
      end
    end
    return staged[19:0];
  endfunction

  // LEADING ONES, CYCLE 6
  logic [45:0] magnitude;
  logic [6:0]  sum_lead;
  logic [5:0]  vector_lead;
  logic        held_zero;

  assign magnitude = (difference ^ {46{difference[45]}}) | (cross_term ^ {46{cross_term[45]}});

  ellipse_register #(.WIDTH(14)) u_leads (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (active[6]),
    .d       ({leading_one({18'd0, sum}), 6'(leading_one({18'd0, magnitude})),
               (difference == '0) && (cross_term == '0)}),
    .q       ({sum_lead, vector_lead, held_zero})
  );

  // SHIFTS, CYCLE 7
  // The sum keeps 20 bits below its leading one, the vector 19 bits and a sign.
  logic [19:0] new_sum;
  logic [19:0] new_difference;
  logic [19:0] new_cross;
  logic [5:0]  new_align;

  assign new_sum = shift_down({sum, 19'd0}, sum_lead[5:0], 1'b0);
  assign new_difference = shift_down({difference[45], difference, 18'd0}, vector_lead, difference[45]);
  assign new_cross = shift_down({cross_term[45], cross_term, 18'd0}, vector_lead, cross_term[45]);
  assign new_align = (sum_lead[6] && sum_lead[5:0] > vector_lead) ? sum_lead[5:0] - vector_lead : 6'd0;

  // QUARTER TURN
  // The vector (8 d_n, 8 e_n) turns into the right half-plane, with one's complement for
  // negation. Only the bits that can differ are stored. x keeps the 19 magnitude bits of
  // e_n, y all 20 bits of d_n, and the three guard bits follow the turn.
  logic        new_turn;
  logic [18:0] x_core;
  logic [19:0] y_core;
  logic [18:0] held_x;
  logic [19:0] held_y;

  assign new_turn = cross_term[45];
  assign x_core = new_turn ? ~new_cross[18:0] : new_cross[18:0];
  assign y_core = new_turn ? new_difference : ~new_difference;

  ellipse_register #(.WIDTH(67)) u_normalized (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (active[7]),
    .d       ({new_sum, x_core, y_core, new_turn, new_align, held_zero}),
    .q       ({sum_n, held_x, held_y, turn, align, zero})
  );

  assign x_start = {2'b00, held_x, {3{turn}}};
  assign y_start = {held_y[19], held_y, {3{~turn}}};

endmodule
