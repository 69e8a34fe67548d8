module slots8;

  defparam tile_tb.dut.SLOTS = 8;

endmodule
