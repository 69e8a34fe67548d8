// Data register without reset, clocked through clock gates of at most 64 flops each.
module ellipse_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GROUPS = (WIDTH + 63) / 64;
  localparam int GROUP_WIDTH = (WIDTH + GROUPS - 1) / GROUPS;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam int LOW = g * GROUP_WIDTH;
    localparam int HIGH = (LOW + GROUP_WIDTH < WIDTH) ? LOW + GROUP_WIDTH - 1 : WIDTH - 1;

    logic            gclk;
    logic [HIGH:LOW] bits;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      bits <= d[HIGH:LOW];
    end

    assign q[HIGH:LOW] = bits;
  end

endmodule
