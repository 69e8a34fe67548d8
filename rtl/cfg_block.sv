// Configuration access, registers and reset synchronizers of both clock domains.
module cfg_block (
  input  logic        clk,
  input  logic        clk_cfg,
  input  logic        rst_n,
  input  logic        rst_cfg_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        core_rst_n,

  input  logic [12:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [12:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,

  output logic        ctrl_run,
  output logic [8:0]  last_row,
  output logic [11:0] knot_threshold,
  input  logic        lut_reject_pulse,
  input  logic        frame_cut_pulse,
  input  logic        frame_done_pulse,
  input  logic        stalled,

  output logic        lut_req,
  output logic        lut_write,
  output logic [8:0]  lut_addr,
  output logic [63:0] lut_wdata,
  input  logic        lut_gnt,
  input  logic        lut_rvalid,
  input  logic [63:0] lut_rdata
);

  logic        cfg_rst_n;
  logic        core_up;
  logic        link_block;
  logic        link_clear;
  logic        req_toggle;
  logic [10:0] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic [3:0]  hold_wstrb;
  logic        ack_toggle;
  logic [31:0] resp_data;
  logic        resp_error;

  // RESETS
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  // rst_n is sampled as a level here, so the address readies that it gates change only at
  // clk_cfg edges.
  level_sync u_core_up (
    .clk       (clk_cfg),
    .level_in  (rst_n),
    .level_out (core_up)
  );

  link_reset u_link (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .link_block (link_block),
    .link_clear (link_clear)
  );

  // AXI4-LITE SIDE
  axil_slave u_slave (
    .clk_cfg     (clk_cfg),
    .rst_n       (cfg_rst_n),
    .core_up     (core_up),
    .scan_en     (scan_en),
    .link_block  (link_block),
    .link_clear  (link_clear),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .req_toggle  (req_toggle),
    .hold_addr   (hold_addr),
    .hold_write  (hold_write),
    .hold_wdata  (hold_wdata),
    .hold_wstrb  (hold_wstrb),
    .ack_toggle  (ack_toggle),
    .resp_data   (resp_data),
    .resp_error  (resp_error)
  );

  // CORE SIDE
  cfg_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .link_clear       (link_clear),
    .req_toggle       (req_toggle),
    .hold_addr        (hold_addr),
    .hold_write       (hold_write),
    .hold_wdata       (hold_wdata),
    .hold_wstrb       (hold_wstrb),
    .ack_toggle       (ack_toggle),
    .resp_data        (resp_data),
    .resp_error       (resp_error),
    .ctrl_run         (ctrl_run),
    .last_row         (last_row),
    .knot_threshold   (knot_threshold),
    .lut_reject_pulse (lut_reject_pulse),
    .frame_cut_pulse  (frame_cut_pulse),
    .frame_done_pulse (frame_done_pulse),
    .stalled          (stalled),
    .lut_req          (lut_req),
    .lut_write        (lut_write),
    .lut_addr         (lut_addr),
    .lut_wdata        (lut_wdata),
    .lut_gnt          (lut_gnt),
    .lut_rvalid       (lut_rvalid),
    .lut_rdata        (lut_rdata)
  );

endmodule
