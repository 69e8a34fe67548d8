// Blocks and then clears the configuration link while either domain is in reset.
module link_reset (
  input  logic clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  output logic link_block,
  output logic link_clear
);

  logic both_running;
  logic running;                 // synchronized to clk
  logic [1:0] running_delay;

  assign both_running = core_rst_n & cfg_rst_n;

  level_sync u_sync (
    .clk       (clk),
    .level_in  (both_running),
    .level_out (running)
  );

  // The block rises one cycle before the clear and falls one cycle after it,
  // so neither domain looks at the other's handshake registers while they are
  // being cleared.
  always_ff @(posedge clk) begin
    running_delay[0] <= running;
    running_delay[1] <= running_delay[0];
    link_block <= ~(running & running_delay[1]);
    link_clear <= ~running_delay[0];
  end

endmodule
