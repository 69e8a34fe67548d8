`timescale 1ns/1ps

module top_smoke_tb;

  localparam real CLK_PERIOD = 8.333;
  localparam int MAX_BEATS = 20000;
  localparam int MAX_RECORDS = 2000;
  localparam int WATCHDOG_CYCLES = 200000;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b1;
  logic rst_cfg_n = 1'b1;

  // Both resets fall after a few cycles, so that the synchronized resets fall too.
  initial begin
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
  end

  // One process drives both clocks, so that clk_cfg rises in the same step as every second
  // rising edge of clk and neither domain sees the other's new values at that edge.
  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = 1'b1;
      clk_cfg = ~clk_cfg;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  // DUT
  logic [127:0] pix_tdata = '0;
  logic         pix_tvalid = 1'b0;
  logic         pix_tuser = 1'b0;
  logic         pix_tlast = 1'b0;
  logic         pix_tready;
  logic [63:0]  res_tdata;
  logic         res_tvalid;
  logic         res_tlast;
  logic         res_tready = 1'b1;
  logic [12:0]  cfg_awaddr = '0;
  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready = 1'b0;
  logic [12:0]  cfg_araddr = '0;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready = 1'b0;
  logic [23:0]  scan_out;

  grain_analyzer dut (
    .clk         (clk),
    .clk_cfg     (clk_cfg),
    .rst_n       (rst_n),
    .rst_cfg_n   (rst_cfg_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (24'd0),
    .scan_out    (scan_out),
    .pix_tdata   (pix_tdata),
    .pix_tvalid  (pix_tvalid),
    .pix_tuser   (pix_tuser),
    .pix_tlast   (pix_tlast),
    .pix_tready  (pix_tready),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tlast   (res_tlast),
    .res_tready  (res_tready),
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
    .cfg_rready  (cfg_rready)
  );

  // CASE DATA
  logic [129:0] stream [MAX_BEATS];
  logic [63:0]  lut [512];
  logic [64:0]  expect_records [MAX_RECORDS];
  logic [31:0]  meta [64];
  string        case_name;
  string        expect_file;
  int           frames;
  int           beats;
  int           records;
  int           exact;
  int           hold_results;
  int           gap_percent;
  int           busy_percent;
  int           lut_traffic;
  logic         streaming = 1'b0;
  logic         traffic_done = 1'b0;
  int           passed = 0;
  int           failed = 0;

  task automatic check(input logic good, input string text);
    if (good) begin
      passed++;
    end else begin
      failed++;
      $display("SMOKE FAIL %s", text);
    end
  endtask

  // AXI4-LITE MASTER
  task automatic axi_write(input logic [12:0] addr, input logic [31:0] data);
    @(posedge clk_cfg);
    #1;
    cfg_awaddr = addr;
    cfg_awvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = 4'hf;
    cfg_wvalid = 1'b1;
    cfg_bready = 1'b1;
    fork
      begin
        do @(posedge clk_cfg); while (!cfg_awready);
        #1;
        cfg_awvalid = 1'b0;
      end
      begin
        do @(posedge clk_cfg); while (!cfg_wready);
        #1;
        cfg_wvalid = 1'b0;
      end
    join
    while (!cfg_bvalid) @(posedge clk_cfg);
    if (cfg_bresp != 2'd0) check(1'b0, $sformatf("write 0x%h answered %0d", addr, cfg_bresp));
    @(posedge clk_cfg);
    #1;
    cfg_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [12:0] addr, output logic [31:0] data);
    @(posedge clk_cfg);
    #1;
    cfg_araddr = addr;
    cfg_arvalid = 1'b1;
    cfg_rready = 1'b1;
    do @(posedge clk_cfg); while (!cfg_arready);
    #1;
    cfg_arvalid = 1'b0;
    while (!cfg_rvalid) @(posedge clk_cfg);
    data = cfg_rdata;
    @(posedge clk_cfg);
    #1;
    cfg_rready = 1'b0;
  endtask

  // PIXEL STREAM
  longint first_beat_cycle = -1;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (pix_tvalid && pix_tready && first_beat_cycle < 0) begin
      first_beat_cycle <= cycle;
    end
  end

  task automatic send_stream();
    int index = 0;
    while (index < beats) begin
      if ($urandom_range(99) < gap_percent) begin
        pix_tvalid = 1'b0;
        @(posedge clk);
        #1;
      end else begin
        {pix_tlast, pix_tuser, pix_tdata} = stream[index];
        pix_tvalid = 1'b1;
        do @(posedge clk); while (!pix_tready);
        #1;
        pix_tvalid = 1'b0;
        index++;
      end
    end
  endtask

  // RESULT SINK
  int received = 0;
  longint last_record_cycle = 0;
  logic [64:0] held;
  logic was_waiting = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (was_waiting && {res_tlast, res_tdata} != held) begin
        check(1'b0, "res_tdata changed while res_tready was low");
      end
      was_waiting <= res_tvalid && !res_tready;
      held <= {res_tlast, res_tdata};
      if (res_tvalid && res_tready) begin
        if (received >= records) begin
          check(1'b0, $sformatf("extra record %h", res_tdata));
        end else if (res_tlast != expect_records[received][64]) begin
          check(1'b0, $sformatf("record %0d res_tlast %0d, expected %0d", received, res_tlast, expect_records[received][64]));
        end else if (exact != 0 && res_tdata != expect_records[received][63:0]) begin
          check(1'b0, $sformatf("record %0d is %h, expected %h", received, res_tdata, expect_records[received][63:0]));
        end else begin
          check(1'b1, "");
        end
        received <= received + 1;
        last_record_cycle <= cycle;
      end
    end
  end

  // Hold the result stream off for a while, long enough to raise the stall.
  initial begin
    wait (received == 1);
    if (hold_results != 0) begin
      @(posedge clk);
      #1;
      res_tready = 1'b0;
      repeat (hold_results) @(posedge clk);
      #1;
      res_tready = 1'b1;
    end
  end

  // A busy receiver drops res_tready at random.
  always @(posedge clk) begin
    if (busy_percent != 0 && hold_results == 0) begin
      #1;
      res_tready = $urandom_range(99) >= busy_percent;
    end
  end

  // While the stream runs, the host reads LUT entries back and rewrites them with the
  // same value, so the loader meets host accesses without the records changing.
  initial begin
    logic [31:0] low;
    logic [31:0] high;
    int d;
    wait (streaming);
    while (lut_traffic != 0 && streaming) begin
      d = $urandom_range(479);
      axi_read(13'h1000 + 13'(8 * d), low);
      axi_read(13'h1004 + 13'(8 * d), high);
      check({high, low} == lut[d], $sformatf("LUT %0d read %h, expected %h", d, {high, low}, lut[d]));
      axi_write(13'h1000 + 13'(8 * d), lut[d][31:0]);
      axi_write(13'h1004 + 13'(8 * d), lut[d][63:32]);
    end
    traffic_done = 1'b1;
  end

  // MAIN SEQUENCE
  logic [31:0] value;

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("build/top_smoke/trace.fst");
      $dumpvars(0, top_smoke_tb);
    end
    if (!$value$plusargs("case=%s", case_name)) case_name = "stall_sweep";
    if (!$value$plusargs("frames=%d", frames)) frames = 1;
    if (!$value$plusargs("exact=%d", exact)) exact = 1;
    if (!$value$plusargs("hold=%d", hold_results)) hold_results = 9000;
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 10;
    if (!$value$plusargs("busy=%d", busy_percent)) busy_percent = 0;
    if (!$value$plusargs("lut_traffic=%d", lut_traffic)) lut_traffic = 1;

    $readmemh({"tests/cases/", case_name, "/meta.hex"}, meta);
    $readmemh({"tests/cases/", case_name, "/stream.hex"}, stream);
    $readmemh({"tests/cases/", case_name, "/lut.hex"}, lut);
    if (!$value$plusargs("expect=%s", expect_file)) expect_file = {"tests/cases/", case_name, "/expect.hex"};
    $readmemh(expect_file, expect_records);
    if (frames > meta[10]) frames = meta[10];
    beats = 0;
    records = 0;
    for (int f = 0; f < frames; f++) begin
      records += meta[11 + f];
      beats += meta[11 + meta[10] + f];
    end
    $display("SMOKE case %s, %0d frames, %0d beats, %0d records", case_name, frames, beats, records);

    repeat (12) @(posedge clk);
    #1;
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (16) @(posedge clk);

    axi_write(13'h004, meta[2]);
    axi_write(13'h008, meta[3]);
    for (int d = 0; d < 480; d++) begin
      axi_write(13'h1000 + 13'(8 * d), lut[d][31:0]);
      axi_write(13'h1004 + 13'(8 * d), lut[d][63:32]);
    end
    axi_write(13'h000, 32'd1);
    $display("SMOKE configured at cycle %0d", cycle);

    streaming = 1'b1;
    send_stream();
    streaming = 1'b0;
    $display("SMOKE stream sent at cycle %0d", cycle);
    while (received < records) @(posedge clk);
    repeat (400) @(posedge clk);
    check(received == records, $sformatf("%0d records, expected %0d", received, records));
    wait (traffic_done);

    axi_read(13'h010, value);
    check(value[15:0] == 16'(frames), $sformatf("FRAME_COUNT %0d, expected %0d", value[15:0], frames));
    if (frames == meta[10]) begin
      axi_read(13'h014, value);
      check(value[15:0] == meta[5][15:0], $sformatf("REJECT_COUNT %0d, expected %0d", value[15:0], meta[5]));
      axi_read(13'h00c, value);
      check(value[1] == meta[7][0], $sformatf("STATUS.FRAME_CUT %0d, expected %0d", value[1], meta[7]));
    end
    $display("FIGURE frame_cycles %0d", last_record_cycle - first_beat_cycle + 1);
    $display("SMOKE %0d records received", received);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    check(1'b0, "watchdog");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
