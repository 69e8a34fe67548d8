// Dot LUT in one single-port SRAM, shared by the loader and the host with the loader first.
module dot_lut (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        loader_rd,
  input  logic [8:0]  loader_addr,
  input  logic        loader_capture,
  output logic [41:0] loader_entry,

  input  logic        lut_req,
  input  logic        lut_write,
  input  logic [8:0]  lut_addr,
  input  logic [63:0] lut_wdata,
  output logic        lut_gnt,
  output logic        lut_rvalid,
  output logic [63:0] lut_rdata
);

  // PORT ARBITRATION
  logic [63:0] sram_data;
  logic        host_read;

  assign lut_gnt = lut_req & ~loader_rd;

  sram_1p_512x64 u_sram (
    .clk     (clk),
    .enable  (loader_rd | lut_gnt),
    .write   (~loader_rd & lut_write),
    .addr    (loader_rd ? loader_addr : lut_addr),
    .wr_data (lut_wdata),
    .rd_data (sram_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read <= 1'b0;
      lut_rvalid <= 1'b0;
    end else begin
      host_read <= lut_gnt & ~lut_write;
      lut_rvalid <= host_read;
    end
  end

  // CAPTURE REGISTERS
  // Both sit at the macro output. The loader keeps only the fields that it uses.
  logic gclk_host_low;
  logic gclk_host_high;
  logic gclk_loader;

  clock_gate u_gate_host_low (
    .clk         (clk),
    .enable      (host_read),
    .test_enable (scan_en),
    .gclk        (gclk_host_low)
  );

  clock_gate u_gate_host_high (
    .clk         (clk),
    .enable      (host_read),
    .test_enable (scan_en),
    .gclk        (gclk_host_high)
  );

  clock_gate u_gate_loader (
    .clk         (clk),
    .enable      (loader_capture),
    .test_enable (scan_en),
    .gclk        (gclk_loader)
  );

  always_ff @(posedge gclk_host_low) begin
    lut_rdata[31:0] <= sram_data[31:0];
  end

  always_ff @(posedge gclk_host_high) begin
    lut_rdata[63:32] <= sram_data[63:32];
  end

  always_ff @(posedge gclk_loader) begin
    loader_entry <= {sram_data[63], sram_data[43:32], sram_data[28:0]};
  end

endmodule
