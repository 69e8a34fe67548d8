`timescale 1ps/1ps

module cfg_block_tb;

  localparam int HALF = 4167;
  localparam int PERIOD = 2 * HALF;            // clk period in ps
  localparam int RESET_CYCLES = 4;             // minimum reset length, clk cycles
  localparam logic [31:0] BLOCK_ID = 32'h4752_4131;

  localparam logic [12:0] CTRL = 13'h000;
  localparam logic [12:0] LAST_ROW = 13'h004;
  localparam logic [12:0] KNOT_THRESHOLD = 13'h008;
  localparam logic [12:0] STATUS = 13'h00C;
  localparam logic [12:0] FRAME_COUNT = 13'h010;
  localparam logic [12:0] REJECT_COUNT = 13'h014;
  localparam logic [12:0] ID = 13'h01C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // CLOCKS
  // Both clocks change in the same process, so a clk_cfg edge is also a clk
  // edge with no delta between them, as the pair is timed in the flow.
  logic clk;
  logic clk_cfg;
  time  clk_edge_time;
  time  cfg_edge_time;

  initial begin
    clk = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #HALF;
      clk = 1'b1;
      clk_cfg = ~clk_cfg;
      #HALF;
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_edge_time = $time;
  end

  always @(posedge clk_cfg) begin
    cfg_edge_time = $time;
  end

  // DUT
  logic        rst_n;
  logic        rst_cfg_n;
  logic        test_mode;
  logic        scan_en;
  logic        core_rst_n;
  logic [12:0] cfg_awaddr;
  logic        cfg_awvalid;
  logic        cfg_awready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_wvalid;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_bready;
  logic [12:0] cfg_araddr;
  logic        cfg_arvalid;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic        cfg_rready;
  logic        ctrl_run;
  logic [8:0]  last_row;
  logic [11:0] knot_threshold;
  logic        lut_reject_pulse;
  logic        frame_cut_pulse;
  logic        frame_done_pulse;
  logic        stalled;
  logic        lut_req;
  logic        lut_write;
  logic [8:0]  lut_addr;
  logic [63:0] lut_wdata;
  logic        lut_gnt;
  logic        lut_rvalid;
  logic [63:0] lut_rdata;

  cfg_block dut (.*);

  // ERRORS
  int errors = 0;
  int checks = 0;
  int error_limit = 30;                        // errors printed

  string case_name = "";

  task automatic fail(input string message);
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR %0t ps: %s%s", $time, message, case_name);
    end
  endtask

  task automatic expect_equal(input string name, input logic [63:0] actual, input logic [63:0] expected);
    checks++;
    if (actual !== expected) begin
      fail($sformatf("%s is %h, expected %h", name, actual, expected));
    end
  endtask

  // DOT LUT HOST PORT MODEL
  // Grants come at random, with runs of up to 12 busy cycles as when the
  // loader reads a dot row. Read data follow 2 cycles after the grant cycle.
  logic [63:0] lut_memory [0:511];
  logic        grant_free;
  int          busy_run;
  logic        read_pending;
  logic [63:0] read_stage;
  int          lut_write_count = 0;
  logic        restrict_writes = 1'b0;
  logic [8:0]  allowed_entry;
  logic        request_seen;
  logic        request_write;
  logic [8:0]  request_addr;
  logic [63:0] request_wdata;
  int          cycles_since_reset = 1000;

  logic        hold_grants = 1'b0;
  logic        free_grants = 1'b0;

  assign lut_gnt = lut_req & (grant_free | free_grants) & core_rst_n & ~hold_grants;

  always @(posedge clk) begin
    if (busy_run > 0) begin
      busy_run <= busy_run - 1;
      grant_free <= 1'b0;
    end else if ($urandom_range(0, 15) == 0) begin
      busy_run <= $urandom_range(1, 12);
      grant_free <= 1'b0;
    end else begin
      grant_free <= ($urandom_range(0, 2) != 0);
    end
  end

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pending <= 1'b0;
      lut_rvalid <= 1'b0;
      lut_rdata <= 64'd0;
    end else begin
      if (lut_gnt & lut_write) begin
        lut_memory[lut_addr] <= lut_wdata;
        lut_write_count++;
        if (restrict_writes && lut_addr != allowed_entry && lut_addr != 9'd511) begin
          fail($sformatf("LUT entry %0d written by no access", lut_addr));
        end
      end
      read_pending <= lut_gnt & ~lut_write;
      read_stage <= lut_memory[lut_addr];
      lut_rvalid <= read_pending;
      lut_rdata <= read_pending ? read_stage : 64'hDEAD_DEAD_DEAD_DEAD;
    end
  end

  // A request holds still until its grant. It may be withdrawn only while a
  // reset clears the link.
  always @(posedge clk) begin
    if (!rst_n || !rst_cfg_n) begin
      cycles_since_reset = 0;
    end else if (cycles_since_reset < 1000) begin
      cycles_since_reset++;
    end
    if (!core_rst_n && lut_req) begin
      fail("lut_req is 1 while the core is in reset");
    end
    if (request_seen && cycles_since_reset > 12) begin
      if (!lut_req) begin
        fail("lut_req fell before lut_gnt");
      end else if (lut_write !== request_write || lut_addr !== request_addr || (lut_write && lut_wdata !== request_wdata)) begin
        fail("LUT request changed before lut_gnt");
      end
    end
    request_seen = lut_req & ~lut_gnt;
    request_write = lut_write;
    request_addr = lut_addr;
    request_wdata = lut_wdata;
  end

  // HANDSHAKE REGISTER TIMING
  // The registers that cross between the domains may change only on an edge
  // of their own clock. An asynchronous clear shows up here at once.
  always @(dut.req_toggle or dut.hold_addr or dut.hold_write or dut.hold_wdata or dut.hold_wstrb) begin
    if ($time != cfg_edge_time) begin
      fail("request or holding register changed between clk_cfg edges");
    end
  end

  always @(dut.ack_toggle or dut.resp_data or dut.resp_error) begin
    if ($time != clk_edge_time) begin
      fail("acknowledge or response register changed between clk edges");
    end
  end

  always @(posedge dut.link_clear) begin
    if (dut.link_block !== 1'b1) begin
      fail("link cleared without being blocked");
    end
  end

  always @(negedge dut.link_block) begin
    if (dut.link_clear !== 1'b0) begin
      fail("link unblocked while still clearing");
    end
  end

  // ADDRESS READY IN RESET
  // Either domain is in reset from its pin falling until its synchronizer
  // releases. The readies are registers: they change only at clk_cfg edges,
  // fall at once with the clk_cfg reset and by the third clk_cfg edge after
  // rst_n falls. The check runs 1 ps after every change, once the
  // asynchronous reset has settled.
  logic in_reset;
  logic core_in_reset;
  logic cfg_in_reset;
  int   core_reset_edges = 0;      // clk_cfg edges since the core reset began

  assign core_in_reset = !rst_n || !core_rst_n;
  assign cfg_in_reset = !rst_cfg_n || !dut.cfg_rst_n;
  assign in_reset = core_in_reset || cfg_in_reset;

  always @(cfg_awready or cfg_arready) begin
    if ($time != cfg_edge_time && rst_cfg_n) begin
      fail("cfg_awready or cfg_arready changed between clk_cfg edges");
    end
  end

  always @(in_reset or cfg_awready or cfg_arready or core_reset_edges) begin
    #1;
    if ((cfg_in_reset || core_reset_edges >= 3) && (cfg_awready || cfg_arready)) begin
      fail($sformatf("cfg_awready %b cfg_arready %b while a domain is in reset", cfg_awready, cfg_arready));
    end
  end

  // AXI4-LITE PORT MONITOR
  logic previous_bvalid = 1'b0;
  logic previous_bready = 1'b0;
  logic [1:0] previous_bresp;
  logic previous_rvalid = 1'b0;
  logic previous_rready = 1'b0;
  logic [1:0] previous_rresp;
  logic [31:0] previous_rdata;

  always @(posedge clk_cfg) begin
    if ((cfg_in_reset || core_reset_edges >= 3) && ((cfg_awvalid && cfg_awready) || (cfg_arvalid && cfg_arready))) begin
      fail("address accepted while a domain is in reset");
    end
    if (!rst_cfg_n && (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid)) begin
      fail("AXI4-Lite ready or valid is 1 during rst_cfg_n");
    end
    if (rst_cfg_n && previous_bvalid && !previous_bready && (!cfg_bvalid || cfg_bresp !== previous_bresp)) begin
      fail("write response changed before it was taken");
    end
    if (rst_cfg_n && previous_rvalid && !previous_rready && (!cfg_rvalid || cfg_rresp !== previous_rresp || cfg_rdata !== previous_rdata)) begin
      fail("read response changed before it was taken");
    end
    previous_bvalid = cfg_bvalid;
    previous_bready = cfg_bready;
    previous_bresp = cfg_bresp;
    previous_rvalid = cfg_rvalid;
    previous_rready = cfg_rready;
    previous_rresp = cfg_rresp;
    previous_rdata = cfg_rdata;
    core_reset_edges = core_in_reset ? core_reset_edges + 1 : 0;
  end

  // AXI4-LITE MASTER
  // The master shares rst_cfg_n, so its valid and ready outputs fall at once
  // when that reset is asserted and the transfer is abandoned.
  logic        master_abort = 1'b0;
  logic        prompt_master = 1'b0;     // AW and W together, at once
  logic [1:0]  result_resp;
  logic [31:0] result_rdata;
  logic        result_aborted;
  time         result_address_time;

  always @(negedge rst_cfg_n) begin
    master_abort = 1'b1;
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_rready = 1'b0;
  end

  task automatic access(input logic write, input logic [12:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic address_done;
    logic data_done;
    logic response_done;
    int   cycles;
    int   address_delay;
    int   data_delay;
    address_delay = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 3) : 0;
    data_delay = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 10) : 0;
    if (prompt_master) begin
      address_delay = 0;
      data_delay = 0;
    end
    master_abort = 1'b0;
    result_aborted = 1'b0;
    result_resp = 2'bxx;
    result_rdata = 32'hxxxx_xxxx;
    result_address_time = 0;
    // AW and W may each be presented late, in either order
    if (write) begin
      cfg_awaddr <= addr;
      cfg_awvalid <= (address_delay == 0);
      cfg_wdata <= data;
      cfg_wstrb <= strb;
      cfg_wvalid <= (data_delay == 0);
    end else begin
      cfg_araddr <= addr;
      cfg_arvalid <= 1'b1;
    end
    address_done = 1'b0;
    data_done = !write;
    response_done = 1'b0;
    cycles = 0;
    while (!response_done && !result_aborted) begin
      @(posedge clk_cfg);
      cycles++;
      if (master_abort) begin
        result_aborted = 1'b1;
      end else begin
        if (write && cfg_awvalid && cfg_awready) begin
          address_done = 1'b1;
          result_address_time = $time;
          cfg_awvalid <= 1'b0;
        end
        if (!write && cfg_arvalid && cfg_arready) begin
          address_done = 1'b1;
          result_address_time = $time;
          cfg_arvalid <= 1'b0;
        end
        if (write && cfg_wvalid && cfg_wready) begin
          data_done = 1'b1;
          cfg_wvalid <= 1'b0;
        end
        if (write && !address_done && cycles == address_delay) begin
          cfg_awvalid <= 1'b1;
        end
        if (write && !data_done && cycles == data_delay) begin
          cfg_wvalid <= 1'b1;
        end
        if (write && cfg_bvalid && cfg_bready) begin
          response_done = 1'b1;
          result_resp = cfg_bresp;
          if (!(address_done && data_done)) begin
            fail("write response before the write was accepted");
          end
        end
        if (!write && cfg_rvalid && cfg_rready) begin
          response_done = 1'b1;
          result_resp = cfg_rresp;
          result_rdata = cfg_rdata;
          if (!address_done) begin
            fail("read response before the read was accepted");
          end
        end
        if (write && !response_done && cfg_rvalid) begin
          fail("read response during a write");
        end
        if (!write && !response_done && cfg_bvalid) begin
          fail("write response during a read");
        end
        if (response_done) begin
          cfg_bready <= 1'b0;
          cfg_rready <= 1'b0;
        end else if (write) begin
          cfg_bready <= ($urandom_range(0, 2) != 0);
        end else begin
          cfg_rready <= ($urandom_range(0, 2) != 0);
        end
        if (cycles > 400) begin
          fail($sformatf("transfer to %h timed out", addr));
          result_aborted = 1'b1;
        end
      end
    end
  endtask

  // REFERENCE
  logic        ref_run;
  logic [8:0]  ref_last_row;
  logic [11:0] ref_knot;
  logic [1:0]  ref_status;
  logic [15:0] ref_frames;
  logic [15:0] ref_rejects;
  logic [31:0] ref_lut_low;
  logic [63:0] ref_lut [0:511];
  logic        wrong_expectation;

  function automatic logic [8:0] limited(input logic [8:0] value);
    return (value > 9'd263) ? 9'd263 : value;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] result;
    for (int i = 0; i < 4; i++) begin
      result[8*i +: 8] = strb[i] ? data[8*i +: 8] : old_value[8*i +: 8];
    end
    return result;
  endfunction

  task automatic reset_reference();
    ref_run = 1'b0;
    ref_last_row = 9'h107;
    ref_knot = 12'h180;
    ref_status = 2'b00;
    ref_frames = 16'd0;
    ref_rejects = 16'd0;
    ref_lut_low = 32'd0;
  endtask

  function automatic logic [31:0] ref_read(input logic [12:0] addr);
    if (addr[12]) begin
      return addr[2] ? ref_lut[addr[11:3]][63:32] : ref_lut[addr[11:3]][31:0];
    end
    case (addr[11:2])
      10'd0: return {31'd0, ref_run};
      10'd1: return {23'd0, ref_last_row};
      10'd2: return {20'd0, ref_knot};
      10'd3: return {29'd0, stalled, ref_status};
      10'd4: return {16'd0, ref_frames};
      10'd5: return {16'd0, ref_rejects};
      10'd7: return wrong_expectation ? BLOCK_ID + 32'd1 : BLOCK_ID;
      default: return 32'd0;
    endcase
  endfunction

  // Expected response and effect of an access that no reset meets
  function automatic logic [1:0] ref_write(input logic [12:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] merged;
    if (addr[12]) begin
      if (strb != 4'hF) begin
        return SLVERR;
      end
      if (addr[2]) begin
        ref_lut[addr[11:3]] = {data, ref_lut_low};
      end else begin
        ref_lut_low = data;
      end
      return OKAY;
    end
    case (addr[11:2])
      10'd0: begin
        merged = merge({31'd0, ref_run}, data, strb);
        ref_run = merged[0];
      end
      10'd1: begin
        merged = merge({23'd0, ref_last_row}, data, strb);
        ref_last_row = merged[8:0];
      end
      10'd2: begin
        merged = merge({20'd0, ref_knot}, data, strb);
        ref_knot = merged[11:0];
      end
      10'd3: begin
        if (strb[0] && data[0]) begin
          ref_status[0] = 1'b0;
          ref_rejects = 16'd0;
        end
        if (strb[0] && data[1]) begin
          ref_status[1] = 1'b0;
        end
      end
      default: begin
      end
    endcase
    return OKAY;
  endfunction

  task automatic write_checked(input logic [12:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [1:0] expected;
    expected = ref_write(addr, data, strb);
    access(1'b1, addr, data, strb);
    expect_equal($sformatf("write response at %h", addr), result_resp, expected);
    if (addr[12] && addr[2] && expected == OKAY) begin
      expect_equal($sformatf("LUT entry %0d", addr[11:3]), lut_memory[addr[11:3]], ref_lut[addr[11:3]]);
    end
  endtask

  task automatic read_checked(input logic [12:0] addr);
    access(1'b0, addr, 32'd0, 4'h0);
    expect_equal($sformatf("read response at %h", addr), result_resp, OKAY);
    expect_equal($sformatf("read data at %h", addr), result_rdata, ref_read(addr));
  endtask

  task automatic check_outputs();
    expect_equal("ctrl_run", ctrl_run, ref_run);
    expect_equal("last_row", last_row, limited(ref_last_row));
    expect_equal("knot_threshold", knot_threshold, ref_knot);
  endtask

  task automatic check_registers();
    read_checked(CTRL);
    read_checked(LAST_ROW);
    read_checked(KNOT_THRESHOLD);
    read_checked(STATUS);
    read_checked(FRAME_COUNT);
    read_checked(REJECT_COUNT);
    read_checked(13'h018);
    read_checked(ID);
    check_outputs();
  endtask

  // CORE EVENTS
  task automatic pulse_events(input int count, input logic reject, input logic cut, input logic frame);
    repeat (count) begin
      @(posedge clk);
      lut_reject_pulse <= reject;
      frame_cut_pulse <= cut;
      frame_done_pulse <= frame;
      @(posedge clk);
      lut_reject_pulse <= 1'b0;
      frame_cut_pulse <= 1'b0;
      frame_done_pulse <= 1'b0;
      if (reject) begin
        ref_status[0] = 1'b1;
        if (ref_rejects != 16'hFFFF) begin
          ref_rejects = ref_rejects + 16'd1;
        end
      end
      if (cut) begin
        ref_status[1] = 1'b1;
      end
      if (frame) begin
        ref_frames = ref_frames + 16'd1;
      end
    end
  endtask

  // A core pulse in exactly the cycle in which the clearing write is performed
  logic coincident_armed = 1'b0;
  logic coincident_reject;
  int   coincident_hits = 0;

  always @(posedge clk) begin
    #1;
    if (coincident_armed && dut.u_regs.status_write) begin
      lut_reject_pulse = coincident_reject;
      frame_cut_pulse = !coincident_reject;
      coincident_hits++;
      @(posedge clk);
      #1;
      lut_reject_pulse = 1'b0;
      frame_cut_pulse = 1'b0;
    end
  end

  // RESETS
  time reset_time;
  time core_release_time;

  // The resets start low, so no falling edge reaches the registers. The
  // registers behind clock gates are then given random values, as in a
  // gate-level start, and must take their reset values from clock edges.
  task automatic power_up_reset();
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(HALF / 2);
    deposit_random_state();
    repeat (RESET_CYCLES) @(posedge clk);
    #(HALF / 3);
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    wait_link_idle();
  endtask

  logic [8:0]  start_row;
  logic [11:0] start_knot;
  logic [15:0] start_frames;
  logic [15:0] start_rejects;
  logic [31:0] start_low;
  logic [31:0] start_rdata;

  task automatic deposit_random_state();
    start_row = 9'($urandom_range(0, 262));
    start_knot = 12'($urandom_range(0, 12'h17F));
    start_frames = 16'($urandom_range(1, 16'hFFFF));
    start_rejects = 16'($urandom_range(1, 16'hFFFF));
    start_low = $urandom | 32'd1;
    start_rdata = $urandom | 32'd1;
    force dut.u_regs.ctrl_run = 1'b1;
    force dut.u_regs.last_row_value = start_row;
    force dut.u_regs.knot_threshold = start_knot;
    force dut.u_regs.lut_reject = 1'b1;
    force dut.u_regs.frame_cut = 1'b1;
    force dut.u_regs.frame_count = start_frames;
    force dut.u_regs.reject_count = start_rejects;
    force dut.u_regs.lut_low = start_low;
    force dut.u_slave.cfg_rdata = start_rdata;
    #1;
    release dut.u_regs.ctrl_run;
    release dut.u_regs.last_row_value;
    release dut.u_regs.knot_threshold;
    release dut.u_regs.lut_reject;
    release dut.u_regs.frame_cut;
    release dut.u_regs.frame_count;
    release dut.u_regs.reject_count;
    release dut.u_regs.lut_low;
    release dut.u_slave.cfg_rdata;
  endtask

  task automatic wait_link_idle();
    repeat (2) @(posedge clk);
    while (!core_rst_n || dut.link_block) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk_cfg);
  endtask

  // kind 1 core, 2 configuration, 3 both, 4 core first and configuration inside it
  task automatic reset_pulse(input int kind, input longint delay, input int cycles);
    #(delay);
    reset_time = $time;
    if (kind == 1 || kind == 3 || kind == 4) begin
      rst_n = 1'b0;
    end
    if (kind == 2 || kind == 3) begin
      rst_cfg_n = 1'b0;
    end
    if (kind == 4) begin
      #(PERIOD + PERIOD / 3);
      rst_cfg_n = 1'b0;
      #(cycles * PERIOD);
      rst_cfg_n = 1'b1;
      #(PERIOD / 2);
    end else begin
      #(cycles * PERIOD);
    end
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    if (kind != 2) begin
      @(posedge core_rst_n);
      core_release_time = $time;
    end
  endtask

  // RANDOM START STATE
  task automatic random_start();
    write_checked(CTRL, $urandom, 4'hF);
    write_checked(LAST_ROW, $urandom, 4'hF);
    write_checked(KNOT_THRESHOLD, $urandom, 4'hF);
    write_checked(13'h1000 + 13'd8 * 13'($urandom_range(0, 510)), $urandom, 4'hF);
    pulse_events($urandom_range(1, 3), 1'b1, $urandom_range(0, 1), $urandom_range(0, 1));
    if ($urandom_range(0, 1)) begin
      read_checked(ID);
    end
  endtask

  int outcome_okay [1:4] = '{0, 0, 0, 0};
  int outcome_error [1:4] = '{0, 0, 0, 0};
  int outcome_aborted [1:4] = '{0, 0, 0, 0};
  int outcome_late [1:4] = '{0, 0, 0, 0};
  int cut_performed = 0;

  // REGISTER WRITE WATCH
  // Notes whether a control output showed the written value while the core
  // was out of reset, which is the only trace that a register write cut by
  // rst_n leaves.
  int          watch_field = -1;         // register word, -1 for none
  logic [11:0] watch_value;
  logic        watch_seen;

  function automatic logic [11:0] control_output(input int field);
    case (field)
      0: return {11'd0, ctrl_run};
      1: return {3'd0, last_row};
      default: return knot_threshold;
    endcase
  endfunction

  always @(ctrl_run or last_row or knot_threshold) begin
    if (watch_field >= 0 && core_rst_n === 1'b1 && control_output(watch_field) === watch_value) begin
      watch_seen = 1'b1;
    end
  end

  // Register write data that changes the field's output
  task automatic arm_watch(input logic [12:0] addr, output logic [31:0] data);
    data = $urandom;
    case (addr[3:2])
      2'd0: begin
        data[0] = ~ref_run;
        watch_value = {11'd0, data[0]};
      end
      2'd1: begin
        data[31:9] = 23'd0;
        do begin
          data[8:0] = 9'($urandom_range(0, 263));
        end while (data[8:0] == limited(ref_last_row));
        watch_value = {3'd0, data[8:0]};
      end
      default: begin
        data[11:0] = ~ref_knot;
        watch_value = data[11:0];
      end
    endcase
    watch_field = addr[3:2];
    watch_seen = 1'b0;
  endtask

  // RESET IN ONE CYCLE OF A TRANSFER
  // Each case starts one access and asserts a reset of the minimum length at
  // a given clk cycle of it, at a random point within that cycle.
  task automatic reset_case(input int kind, input int access_type, input int offset);
    logic [12:0] addr;
    logic [31:0] data;
    logic        write;
    logic        core_hit;
    logic        performed_late;
    logic        saved_run;
    logic [8:0]  saved_row;
    logic [11:0] saved_knot;
    logic [1:0]  saved_status;
    logic [15:0] saved_rejects;
    logic [31:0] old_value;
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    logic [8:0]  entry;
    int          writes_before;
    longint      delay;

    case_name = "";
    random_start();
    case_name = $sformatf(" (reset kind %0d, access type %0d, offset %0d)", kind, access_type, offset);
    entry = $urandom_range(0, 510);
    data = $urandom;
    case (access_type)
      0: begin
        addr = 13'd4 * 13'($urandom_range(0, 2));
        write = 1'b1;
      end
      1: begin
        addr = 13'd4 * 13'($urandom_range(0, 7));
        write = 1'b0;
      end
      2: begin
        addr = 13'h1000 + 13'd8 * 13'(entry);
        write = 1'b1;
      end
      3: begin
        addr = 13'h1004 + 13'd8 * 13'(entry);
        write = 1'b1;
      end
      4: begin
        addr = 13'h1000 + 13'd8 * 13'(entry) + 13'd4 * 13'($urandom_range(0, 1));
        write = 1'b0;
      end
      default: begin
        addr = STATUS;
        data = 32'h1;
        write = 1'b1;
      end
    endcase
    if (access_type == 0) begin
      arm_watch(addr, data);
    end
    old_value = ref_read(addr);
    old_entry = ref_lut[entry];
    new_entry = {data, ref_lut_low};
    writes_before = lut_write_count;
    core_release_time = 0;

    allowed_entry = entry;
    restrict_writes = 1'b1;

    // A negative offset starts the access that many clk_cfg cycles after the
    // reset is asserted.
    @(posedge clk_cfg);
    delay = longint'((offset < 0) ? 0 : offset) * PERIOD + $urandom_range(1, PERIOD - 1);
    fork
      begin
        repeat ((offset < 0) ? -offset : 0) @(posedge clk_cfg);
        access(write, addr, data, 4'hF);
      end
      reset_pulse(kind, delay, RESET_CYCLES);
    join
    wait_link_idle();
    watch_field = -1;

    core_hit = (kind != 2);
    if (result_aborted) begin
      outcome_aborted[kind]++;
    end else if (result_resp == SLVERR) begin
      outcome_error[kind]++;
    end else begin
      outcome_okay[kind]++;
    end

    // Response rules while the master kept running
    if (!result_aborted && core_hit) begin
      if (result_address_time > reset_time && result_address_time < core_release_time) begin
        expect_equal("response of a transfer accepted during the core reset", result_resp, SLVERR);
      end
      if (result_address_time > core_release_time) begin
        expect_equal("response of a transfer accepted after the core reset", result_resp, OKAY);
      end
      if (result_resp == OKAY && !write) begin
        if (result_address_time < reset_time) begin
          expect_equal("read data cut by the core reset", result_rdata, old_value);
        end
      end
      if (result_resp == SLVERR && !write) begin
        expect_equal("read data answered SLVERR", result_rdata, 32'd0);
      end
      // OKAY means performed and SLVERR not performed, exactly
      if (access_type == 0 && result_address_time < core_release_time) begin
        expect_equal("register write seen at the output, against OKAY", watch_seen, result_resp == OKAY);
      end
      if (access_type == 3 && result_address_time < core_release_time) begin
        expect_equal("LUT entry after a write cut by rst_n", lut_memory[entry], (result_resp == OKAY) ? new_entry : old_entry);
      end
    end
    if (!result_aborted && !core_hit) begin
      expect_equal("response with only rst_cfg_n asserted", result_resp, OKAY);
      if (!write) begin
        expect_equal("read data with only rst_cfg_n asserted", result_rdata, old_value);
      end
    end

    // Expected state after the reset
    performed_late = !result_aborted && result_resp == OKAY && core_hit && result_address_time > core_release_time;
    if (core_hit) begin
      // The core reset wipes every register. A LUT write that both resets
      // cut may have been performed or not.
      reset_reference();
      if (performed_late) begin
        outcome_late[kind]++;
        if (write) begin
          void'(ref_write(addr, data, 4'hF));
        end else begin
          expect_equal("read data after the core reset", result_rdata, ref_read(addr));
        end
      end else if (access_type == 3) begin
        if (result_aborted ? (lut_memory[entry] === new_entry) : (result_resp == OKAY)) begin
          ref_lut[entry] = new_entry;
        end
      end
    end else if (!result_aborted) begin
      // The access finished before rst_cfg_n, or was accepted after it
      if (result_address_time > reset_time) begin
        ref_lut_low = 32'd0;
      end
      if (write) begin
        void'(ref_write(addr, data, 4'hF));
      end
      if (result_address_time < reset_time) begin
        ref_lut_low = 32'd0;
      end
    end else begin
      // Only rst_cfg_n cut the access, which is performed whole or not at all
      saved_run = ref_run;
      saved_row = ref_last_row;
      saved_knot = ref_knot;
      saved_status = ref_status;
      saved_rejects = ref_rejects;
      if (write) begin
        void'(ref_write(addr, data, 4'hF));
      end
      ref_lut_low = 32'd0;
      if (access_type == 0 || access_type == 5) begin
        access(1'b0, addr, 32'd0, 4'h0);
        if (result_rdata !== ref_read(addr)) begin
          ref_run = saved_run;
          ref_last_row = saved_row;
          ref_knot = saved_knot;
          ref_status = saved_status;
          ref_rejects = saved_rejects;
        end
      end
      if (access_type == 3 && lut_memory[entry] !== new_entry) begin
        ref_lut[entry] = old_entry;
      end
      if ((access_type == 0 || access_type == 5) && result_rdata === ref_read(addr)) begin
        cut_performed++;
      end
      if (access_type == 3 && lut_memory[entry] === new_entry) begin
        cut_performed++;
      end
    end

    restrict_writes = 1'b0;

    // No access was replayed or invented
    checks++;
    if (lut_write_count - writes_before > ((access_type == 3) ? 1 : 0)) begin
      fail($sformatf("%0d LUT writes for one access (kind %0d, type %0d, offset %0d)", lut_write_count - writes_before, kind, access_type, offset));
    end
    expect_equal("LUT entry after the reset", lut_memory[entry], ref_lut[entry]);
    check_outputs();
    read_checked(addr[12] ? CTRL : addr);
    read_checked(STATUS);
    read_checked(REJECT_COUNT);

    // The holding register is empty after either reset
    write_checked(13'h1FFC, $urandom, 4'hF);
    case_name = "";
  endtask

  // WRITES CUT IN EVERY CYCLE
  // With the master prompt and every grant free, a write takes the same
  // cycles each time, and rst_n falls at a chosen point of one of them. The
  // marks give the outcome by cycle: O answered OKAY and performed, E
  // SLVERR and not performed, C taken during the reset and answered SLVERR, L
  // taken after the reset.
  int sweep_okay [2] = '{0, 0};
  int sweep_error [2] = '{0, 0};

  task automatic cut_write_case(input int lut, input int offset, input int position, inout string marks);
    logic [12:0] addr;
    logic [31:0] data;
    logic [8:0]  entry;
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    int          writes_before;

    entry = $urandom_range(0, 510);
    if (lut) begin
      write_checked(13'h1000 + 13'd8 * 13'(entry), $urandom, 4'hF);
      addr = 13'h1004 + 13'd8 * 13'(entry);
      data = ~ref_lut[entry][63:32];
      new_entry = {data, ref_lut_low};
    end else begin
      addr = 13'd4 * 13'($urandom_range(0, 2));
      arm_watch(addr, data);
    end
    case_name = $sformatf(" (write to %h, rst_n %0d ps into clk cycle %0d)", addr, position, offset);
    old_entry = ref_lut[entry];
    writes_before = lut_write_count;
    allowed_entry = entry;
    restrict_writes = 1'b1;
    prompt_master = 1'b1;
    free_grants = 1'b1;

    @(posedge clk_cfg);
    fork
      access(1'b1, addr, data, 4'hF);
      reset_pulse(1, longint'(offset) * PERIOD + position, RESET_CYCLES);
    join
    wait_link_idle();
    watch_field = -1;
    restrict_writes = 1'b0;
    prompt_master = 1'b0;
    free_grants = 1'b0;

    reset_reference();
    if (result_aborted) begin
      fail("write abandoned with rst_cfg_n high");
    end else if (result_address_time > core_release_time) begin
      marks = {marks, "L"};
      expect_equal("response of a write taken after the reset", result_resp, OKAY);
      void'(ref_write(addr, data, 4'hF));
    end else if (result_address_time > reset_time) begin
      marks = {marks, "C"};
      expect_equal("response of a write taken during the core reset", result_resp, SLVERR);
      if (!lut) begin
        expect_equal("register write taken during the core reset seen at the output", watch_seen, 1'b0);
      end
    end else if (result_resp == OKAY) begin
      marks = {marks, "O"};
      sweep_okay[lut]++;
      if (lut) begin
        ref_lut[entry] = new_entry;
      end else begin
        expect_equal("register write answered OKAY seen at the output", watch_seen, 1'b1);
      end
    end else begin
      marks = {marks, "E"};
      sweep_error[lut]++;
      if (!lut) begin
        expect_equal("register write answered SLVERR seen at the output", watch_seen, 1'b0);
      end
    end
    expect_equal("LUT entry after the cut write", lut_memory[entry], ref_lut[entry]);
    expect_equal("LUT writes of the cut write", lut_write_count - writes_before, (ref_lut[entry] !== old_entry) ? 1 : 0);
    check_outputs();
    read_checked(addr);
    case_name = "";
  endtask

  // ACCESS OFFERED AROUND A RESET
  // rst_n falls 1 ps or half a cycle into either clk cycle of a clk_cfg
  // cycle. The access is first offered on a clk_cfg edge from 6 before the
  // fall to 4 after it.
  task automatic offer_case(input logic write, input int edge_offset, input int position, inout string marks);
    logic [12:0] addr;
    logic [31:0] data;
    logic [31:0] old_value;

    addr = 13'd4 * 13'($urandom_range(0, 2));
    data = 32'd0;
    if (write) begin
      arm_watch(addr, data);
    end
    old_value = ref_read(addr);
    case_name = $sformatf(" (%s of %h offered at edge %0d, rst_n %0d ps after an edge)", write ? "write" : "read", addr,
                          edge_offset + (edge_offset >= 0 ? 1 : 0), position);
    prompt_master = 1'b1;

    @(posedge clk_cfg);
    fork
      begin
        repeat (6 + edge_offset) @(posedge clk_cfg);
        access(write, addr, data, 4'hF);
      end
      reset_pulse(1, 12 * PERIOD + position, RESET_CYCLES);
    join
    wait_link_idle();
    watch_field = -1;
    prompt_master = 1'b0;

    reset_reference();
    if (result_aborted) begin
      fail("access abandoned with rst_cfg_n high");
    end else if (result_address_time > core_release_time) begin
      marks = {marks, "L"};
      expect_equal("response of an access taken after the reset", result_resp, OKAY);
      if (write) begin
        void'(ref_write(addr, data, 4'hF));
      end else begin
        expect_equal("read data of an access taken after the reset", result_rdata, ref_read(addr));
      end
    end else if (result_address_time > reset_time) begin
      // Taken in the edges before the readies fall: cut, not performed
      marks = {marks, "C"};
      expect_equal("response of an access taken during the core reset", result_resp, SLVERR);
      if (write) begin
        expect_equal("register write taken during the core reset seen at the output", watch_seen, 1'b0);
      end else begin
        expect_equal("read data of an access taken during the core reset", result_rdata, 32'd0);
      end
    end else begin
      marks = {marks, (result_resp == OKAY) ? "O" : "E"};
      if (write) begin
        expect_equal("register write seen at the output, against OKAY", watch_seen, result_resp == OKAY);
      end else begin
        expect_equal("read data cut by rst_n", result_rdata, (result_resp == OKAY) ? old_value : 32'd0);
      end
    end
    check_outputs();
    read_checked(addr);
    case_name = "";
  endtask

  // FIRST ACCESS AFTER A RESET
  task automatic first_access_after(input int kind);
    logic [31:0] data;
    data = $urandom;
    fork
      reset_pulse(kind, $urandom_range(1, PERIOD - 1), RESET_CYCLES);
    join
    if (kind != 2) begin
      reset_reference();
    end else begin
      ref_lut_low = 32'd0;
    end
    @(posedge clk_cfg);
    write_checked(KNOT_THRESHOLD, data, 4'hF);
    check_outputs();
    fork
      reset_pulse(kind, $urandom_range(1, PERIOD - 1), RESET_CYCLES);
    join
    if (kind != 2) begin
      reset_reference();
    end else begin
      ref_lut_low = 32'd0;
    end
    @(posedge clk_cfg);
    read_checked(KNOT_THRESHOLD);
    fork
      reset_pulse(kind, $urandom_range(1, PERIOD - 1), RESET_CYCLES);
    join
    if (kind != 2) begin
      reset_reference();
    end else begin
      ref_lut_low = 32'd0;
    end
    @(posedge clk_cfg);
    write_checked(13'h1004 + 13'd8 * 13'($urandom_range(0, 510)), data, 4'hF);
  endtask

  // TESTS
  int seed;
  logic [31:0] value_list [5] = '{32'd262, 32'd263, 32'd264, 32'h1FF, 32'd0};
  int sweep_positions [3] = '{1, HALF, PERIOD - 1};
  int offer_positions [4] = '{1, HALF, PERIOD + 1, PERIOD + HALF};

  initial begin
    logic [31:0] value;
    logic [8:0]  entry;
    time         b_time;
    time         r_time;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    wrong_expectation = $test$plusargs("wrong_expectation");
    void'($value$plusargs("error_limit=%d", error_limit));

    test_mode = 1'b0;
    scan_en = 1'b0;
    cfg_awaddr = 13'd0;
    cfg_awvalid = 1'b0;
    cfg_wdata = 32'd0;
    cfg_wstrb = 4'd0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_araddr = 13'd0;
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
    lut_reject_pulse = 1'b0;
    frame_cut_pulse = 1'b0;
    frame_done_pulse = 1'b0;
    stalled = 1'b0;
    busy_run = 0;
    grant_free = 1'b0;
    for (int i = 0; i < 512; i++) begin
      lut_memory[i] = {$urandom, $urandom};
      ref_lut[i] = lut_memory[i];
    end
    reset_reference();

    // Power-up and reset values
    power_up_reset();
    expect_equal("cfg_rdata after power-up", cfg_rdata, 32'd0);
    check_registers();
    write_checked(13'h1FFC, $urandom, 4'hF);
    $display("reset values checked");

    // Control registers, limits and byte strobes
    write_checked(CTRL, 32'hFFFF_FFFF, 4'hF);
    write_checked(LAST_ROW, 32'h0000_00AB, 4'hF);
    write_checked(KNOT_THRESHOLD, 32'h0000_0ABC, 4'hF);
    check_registers();
    foreach (value_list[i]) begin
      write_checked(LAST_ROW, value_list[i], 4'hF);
      check_outputs();
      read_checked(LAST_ROW);
    end
    write_checked(LAST_ROW, 32'h0000_0055, 4'h1);
    write_checked(LAST_ROW, 32'h0000_0100, 4'h2);
    write_checked(LAST_ROW, 32'h0000_0000, 4'h0);
    write_checked(KNOT_THRESHOLD, 32'h0000_0F00, 4'h2);
    write_checked(KNOT_THRESHOLD, 32'h0000_0012, 4'h1);
    write_checked(CTRL, 32'h0000_0000, 4'hE);
    write_checked(CTRL, 32'h0000_0000, 4'h1);
    check_registers();

    // Read-only and unused offsets
    write_checked(FRAME_COUNT, 32'hFFFF_FFFF, 4'hF);
    write_checked(REJECT_COUNT, 32'hFFFF_FFFF, 4'hF);
    write_checked(ID, 32'h0, 4'hF);
    write_checked(13'h018, 32'hFFFF_FFFF, 4'hF);
    write_checked(13'h020, 32'hFFFF_FFFF, 4'hF);
    write_checked(13'hFFC, 32'hFFFF_FFFF, 4'hF);
    read_checked(13'h020);
    read_checked(13'h800);
    read_checked(13'hFFC);
    check_registers();
    $display("control registers checked");

    // Status, counters and the stall bit
    pulse_events(3, 1'b1, 1'b0, 1'b0);
    pulse_events(1, 1'b0, 1'b1, 1'b1);
    pulse_events(4, 1'b0, 1'b0, 1'b1);
    stalled = 1'b1;
    check_registers();
    write_checked(STATUS, 32'h2, 4'hF);
    write_checked(STATUS, 32'h1, 4'h0);
    write_checked(STATUS, 32'h4, 4'hF);
    check_registers();
    write_checked(STATUS, 32'h1, 4'hF);
    stalled = 1'b0;
    check_registers();

    coincident_reject = 1'b1;
    pulse_events(2, 1'b1, 1'b0, 1'b0);
    coincident_armed = 1'b1;
    write_checked(STATUS, 32'h1, 4'hF);
    coincident_armed = 1'b0;
    ref_status[0] = 1'b1;
    ref_rejects = 16'd1;
    check_registers();
    coincident_reject = 1'b0;
    pulse_events(1, 1'b0, 1'b1, 1'b0);
    coincident_armed = 1'b1;
    write_checked(STATUS, 32'h2, 4'hF);
    coincident_armed = 1'b0;
    ref_status[1] = 1'b1;
    check_registers();
    expect_equal("clearing writes met by a core pulse", coincident_hits, 2);

    write_checked(STATUS, 32'h3, 4'hF);
    pulse_events(65537, 1'b1, 1'b0, 1'b1);
    check_registers();
    pulse_events(3, 1'b1, 1'b0, 1'b0);
    check_registers();
    write_checked(STATUS, 32'h1, 4'hF);
    check_registers();
    $display("status and counters checked");

    // LUT access through the holding register
    write_checked(13'h1000 + 13'd8 * 13'd5, 32'hA5A5_0001, 4'hF);
    write_checked(13'h1004 + 13'd8 * 13'd5, 32'h8000_0B0B, 4'hF);
    read_checked(13'h1000 + 13'd8 * 13'd5);
    read_checked(13'h1004 + 13'd8 * 13'd5);
    write_checked(13'h1000 + 13'd8 * 13'd7, 32'h0000_0C0C, 4'hF);
    write_checked(13'h1000 + 13'd8 * 13'd9, 32'h0000_0D0D, 4'hF);
    write_checked(13'h1004 + 13'd8 * 13'd7, 32'h0000_0E0E, 4'hF);
    write_checked(13'h1004 + 13'd8 * 13'd11, 32'h0000_0F0F, 4'hF);
    read_checked(13'h1000 + 13'd8 * 13'd9);
    read_checked(13'h1000 + 13'd8 * 13'd11);
    value = lut_write_count;
    write_checked(13'h1000 + 13'd8 * 13'd3, 32'h1234_5678, 4'h7);
    write_checked(13'h1004 + 13'd8 * 13'd3, 32'h1234_5678, 4'hE);
    write_checked(13'h1004 + 13'd8 * 13'd3, 32'h1234_5678, 4'h0);
    expect_equal("LUT writes made by refused accesses", lut_write_count - value, 0);
    write_checked(13'h1004 + 13'd8 * 13'd13, 32'h0000_1313, 4'hF);
    write_checked(13'h1000 + 13'd8 * 13'd15, 32'h0000_1515, 4'hF);
    read_checked(13'h1000 + 13'd8 * 13'd15);
    for (int i = 0; i < 40; i++) begin
      entry = (i == 0) ? 9'd0 : (i == 1) ? 9'd511 : 9'($urandom);
      write_checked(13'h1000 + 13'd8 * 13'(entry), $urandom, 4'hF);
      write_checked(13'h1004 + 13'd8 * 13'(entry), $urandom, 4'hF);
      read_checked(13'h1000 + 13'd8 * 13'(entry));
      read_checked(13'h1004 + 13'd8 * 13'(entry));
      read_checked(13'h1000 + 13'd8 * 13'($urandom_range(0, 511)) + 13'd4 * 13'($urandom_range(0, 1)));
    end
    for (int i = 0; i < 512; i++) begin
      expect_equal($sformatf("LUT entry %0d", i), lut_memory[i], ref_lut[i]);
    end
    $display("LUT access checked");

    // Write and read presented in the same cycle
    for (int round = 0; round < 2; round++) begin
      logic [12:0] pair_addr;
      logic [31:0] pair_data;
      logic [31:0] pair_read;
      logic [1:0]  pair_bresp;
      logic [1:0]  pair_rresp;
      logic        got_b;
      logic        got_r;
      pair_addr = (round == 0) ? KNOT_THRESHOLD : 13'h1004 + 13'd8 * 13'd21;
      pair_data = $urandom;
      void'(ref_write(pair_addr, pair_data, 4'hF));
      @(posedge clk_cfg);
      cfg_awaddr <= pair_addr;
      cfg_awvalid <= 1'b1;
      cfg_wdata <= pair_data;
      cfg_wstrb <= 4'hF;
      cfg_wvalid <= 1'b1;
      cfg_araddr <= pair_addr;
      cfg_arvalid <= 1'b1;
      cfg_bready <= 1'b1;
      cfg_rready <= 1'b1;
      got_b = 1'b0;
      got_r = 1'b0;
      b_time = 0;
      r_time = 0;
      for (int cycle = 0; cycle < 200 && !(got_b && got_r); cycle++) begin
        @(posedge clk_cfg);
        if (cfg_awvalid && cfg_awready) cfg_awvalid <= 1'b0;
        if (cfg_wvalid && cfg_wready) cfg_wvalid <= 1'b0;
        if (cfg_arvalid && cfg_arready) cfg_arvalid <= 1'b0;
        if (cfg_bvalid && cfg_bready) begin
          got_b = 1'b1;
          b_time = $time;
          pair_bresp = cfg_bresp;
        end
        if (cfg_rvalid && cfg_rready) begin
          got_r = 1'b1;
          r_time = $time;
          pair_rresp = cfg_rresp;
          pair_read = cfg_rdata;
        end
      end
      cfg_bready <= 1'b0;
      cfg_rready <= 1'b0;
      checks++;
      if (!(got_b && got_r) || b_time >= r_time) begin
        fail("write and read presented together were not answered write first");
      end
      expect_equal("write response of the pair", pair_bresp, OKAY);
      expect_equal("read response of the pair", pair_rresp, OKAY);
      expect_equal("read data of the pair", pair_read, ref_read(pair_addr));
    end
    $display("write and read together checked");

    // Resets in every cycle of a transfer, alone and together
    for (int kind = 1; kind <= 4; kind++) begin
      for (int access_type = 0; access_type <= 5; access_type++) begin
        for (int offset = -3; offset <= 36; offset++) begin
          reset_case(kind, access_type, offset);
        end
      end
      $display("resets of kind %0d checked: %0d OKAY (%0d accepted after the reset), %0d SLVERR, %0d abandoned",
               kind, outcome_okay[kind], outcome_late[kind], outcome_error[kind], outcome_aborted[kind]);
    end

    $display("abandoned writes found performed after rst_cfg_n: %0d", cut_performed);

    // Register and LUT writes cut by rst_n in every cycle
    foreach (sweep_okay[lut]) begin
      foreach (sweep_positions[p]) begin
        string marks;
        marks = "";
        for (int offset = 0; offset < 20; offset++) begin
          cut_write_case(lut, offset, sweep_positions[p], marks);
        end
        $display("%s write, rst_n %4d ps into clk cycles 0 to 19: %s", lut ? "LUT" : "register", sweep_positions[p], marks);
      end
      checks++;
      if (sweep_okay[lut] == 0 || sweep_error[lut] == 0) begin
        fail($sformatf("%s write sweep gave %0d OKAY and %0d SLVERR, so it missed the edge that performs the write",
                       lut ? "LUT" : "register", sweep_okay[lut], sweep_error[lut]));
      end
    end

    // Accesses offered on the clk_cfg edges around a fall of rst_n
    for (int write = 0; write < 2; write++) begin
      foreach (offer_positions[p]) begin
        string marks;
        marks = "";
        for (int edge_offset = -6; edge_offset <= 3; edge_offset++) begin
          offer_case(write[0], edge_offset, offer_positions[p], marks);
        end
        $display("%s offered at edges -6 to 4 of a rst_n fall %5d ps after a clk_cfg edge: %s", write ? "write" : "read ",
                 offer_positions[p], marks);
      end
    end

    // A LUT request that waits for its grant is withdrawn by a lone rst_cfg_n
    entry = 9'd77;
    value = lut_write_count;
    hold_grants = 1'b1;
    fork
      access(1'b1, 13'h1004 + 13'd8 * 13'(entry), 32'hBAD0_BAD0, 4'hF);
      begin
        wait (lut_req === 1'b1);
        repeat (3) @(posedge clk);
        reset_pulse(2, $urandom_range(1, PERIOD - 1), RESET_CYCLES);
      end
    join
    wait_link_idle();
    expect_equal("lut_req after rst_cfg_n", lut_req, 1'b0);
    hold_grants = 1'b0;
    repeat (20) @(posedge clk);
    expect_equal("LUT writes after a withdrawn request", lut_write_count - value, 0);
    ref_lut_low = 32'd0;
    write_checked(13'h1004 + 13'd8 * 13'(entry), 32'h0000_4D4D, 4'hF);
    read_checked(13'h1000 + 13'd8 * 13'(entry));

    // Test mode drives the domain resets straight from the pins
    test_mode = 1'b1;
    #(PERIOD / 3);
    rst_n = 1'b0;
    #1;
    expect_equal("core_rst_n in test mode", core_rst_n, 1'b0);
    rst_n = 1'b1;
    #1;
    expect_equal("core_rst_n released in test mode", core_rst_n, 1'b1);
    test_mode = 1'b0;
    wait_link_idle();
    reset_reference();
    check_registers();

    // First access after each reset
    for (int kind = 1; kind <= 3; kind++) begin
      first_access_after(kind);
    end
    check_registers();
    for (int i = 0; i < 512; i++) begin
      expect_equal($sformatf("LUT entry %0d at the end", i), lut_memory[i], ref_lut[i]);
    end
    $display("first accesses after reset checked");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS cfg_block_tb");
    end else begin
      $display("FAIL cfg_block_tb");
    end
    $finish;
  end

  initial begin
    #(500_000_000_000.0);
    $display("FAIL cfg_block_tb: time-out");
    $finish;
  end

endmodule
