// Global stall, the two stall conditions joined and registered once.
module stall_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic queue_stall,   // window queue condition register
  input  logic result_stall,  // result buffer condition register
  output logic stall          // edge 1, to the tiles and the top's consumers
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= queue_stall | result_stall;
    end
  end

endmodule
