// Vectoring CORDIC, 12 iterations in six blocks that each serve a window for two cycles.
module ellipse_cordic #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [17:6]           active,        // a window is in this cycle of the unit
  input  logic signed [19:0]    difference_n,  // valid in cycle 6
  input  logic signed [19:0]    cross_n,
  input  logic                  zero,
  input  logic [SIDE_WIDTH-1:0] side_in,       // carried along, taken in cycle 6
  output logic [15:0]           angle,         // valid in cycle 18 only
  output logic [23:0]           magnitude,
  output logic [SIDE_WIDTH-1:0] side_out
);

  // round(atan(2**-i) / (2 pi) * 2**16)
  function automatic logic [15:0] angle_step(input int iteration);
    case (iteration)
      0:       return 16'd8192;
      1:       return 16'd4836;
      2:       return 16'd2555;
      3:       return 16'd1297;
      4:       return 16'd651;
      5:       return 16'd326;
      6:       return 16'd163;
      7:       return 16'd81;
      8:       return 16'd41;
      9:       return 16'd20;
      10:      return 16'd10;
      default: return 16'd5;
    endcase
  endfunction

  // Signed width of y in each block. After iteration i |y| < 2**(23.3 - i).
  function automatic int y_width(input int block);
    case (block)
      0:       return 24;
      1:       return 23;
      2:       return 21;
      3:       return 19;
      4:       return 17;
      default: return 15;
    endcase
  endfunction

  typedef struct packed {
    logic [23:0]        x;
    logic signed [23:0] y;
    logic [15:0]        angle;
  } vector_t;

  // One iteration on shifted copies of x and y, with y wrapped to the block width.
  function automatic vector_t rotate(input vector_t v, input logic [23:0] x_shifted,
                                     input logic signed [23:0] y_shifted, input logic [15:0] step,
                                     input int width);
    logic signed [24:0] x_wide;
    logic signed [24:0] y_wide;
    vector_t            result;
    if (!v.y[23]) begin
      x_wide = $signed({1'b0, v.x}) + 25'(y_shifted);
      y_wide = 25'(v.y) - $signed({1'b0, x_shifted});
      result.angle = v.angle + step;
    end else begin
      x_wide = $signed({1'b0, v.x}) - 25'(y_shifted);
      y_wide = 25'(v.y) + $signed({1'b0, x_shifted});
      result.angle = v.angle - step;
    end
    result.x = x_wide[23:0];
    result.y = $signed(y_wide[23:0] << (24 - width)) >>> (24 - width);
    return result;
  endfunction

  // PRE-ROTATION
  // A quarter turn brings the vector into the right half-plane. One's complement stands in for
  // negation, which costs a fraction of the lowest guard bit and no adder.
  logic signed [22:0] x_start;
  logic signed [22:0] y_start;
  vector_t            rotated;

  assign x_start = {difference_n, 3'd0};
  assign y_start = {cross_n, 3'd0};

  always_comb begin
    if (!y_start[22]) begin
      rotated.x = {1'b0, y_start};
      rotated.y = 24'(~x_start);
      rotated.angle = 16'h4000;
    end else begin
      rotated.x = {1'b0, ~y_start};
      rotated.y = 24'(x_start);
      rotated.angle = 16'hC000;
    end
  end

  // ITERATIONS
  // Block j runs iteration 2j in its first cycle and iteration 2j + 1 in its second.
  for (genvar j = 0; j < 6; j++) begin : block
    localparam int WIDTH = y_width(j);

    logic                second;
    vector_t             incoming;
    vector_t             held;
    vector_t             start;
    vector_t             finish;
    logic [WIDTH+39:0]   stored;
    logic [SIDE_WIDTH:0] side_previous;
    logic [SIDE_WIDTH:0] side;

    if (j == 0) begin : first
      assign incoming = rotated;
      assign side_previous = {zero, side_in};
    end else begin : later
      assign incoming = block[j-1].held;
      assign side_previous = block[j-1].side;
    end

    assign second = active[7 + 2 * j];
    assign start = second ? held : incoming;
    assign finish = rotate(start,
                           second ? start.x >> (2 * j + 1) : start.x >> (2 * j),
                           second ? start.y >>> (2 * j + 1) : start.y >>> (2 * j),
                           second ? angle_step(2 * j + 1) : angle_step(2 * j), WIDTH);

    ellipse_register #(.WIDTH(WIDTH + 40)) u_vector (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (active[6 + 2 * j] | second),
      .d       ({finish.x, finish.y[WIDTH-1:0], finish.angle}),
      .q       (stored)
    );

    assign held.x = stored[WIDTH+39:WIDTH+16];
    assign held.y = 24'($signed(stored[WIDTH+15:16]));
    assign held.angle = stored[15:0];

    ellipse_register #(.WIDTH(SIDE_WIDTH + 1)) u_side (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (active[6 + 2 * j]),
      .d       (side_previous),
      .q       (side)
    );
  end

  // ROUND SPOT
  // A zero vector has no direction, so the round spot gets angle 0 and magnitude 0.
  assign angle = block[5].side[SIDE_WIDTH] ? 16'd0 : block[5].held.angle;
  assign magnitude = block[5].side[SIDE_WIDTH] ? 24'd0 : block[5].held.x;
  assign side_out = block[5].side[SIDE_WIDTH-1:0];

endmodule
