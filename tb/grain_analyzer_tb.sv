// Self-checking testbench of the grain analyzer at its top-level ports.
module grain_analyzer_tb;

  // CONSTANTS

  localparam int MAX_BEATS = 81920;
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_UPDATES = 1024;
  localparam int LUT_WORDS = 512;
  localparam int DOT_ROWS = 40;

  localparam logic [12:0] ADDR_CTRL = 13'h0000;
  localparam logic [12:0] ADDR_LAST_ROW = 13'h0004;
  localparam logic [12:0] ADDR_KNOT_THRESHOLD = 13'h0008;
  localparam logic [12:0] ADDR_STATUS = 13'h000C;
  localparam logic [12:0] ADDR_FRAME_COUNT = 13'h0010;
  localparam logic [12:0] ADDR_REJECT_COUNT = 13'h0014;
  localparam logic [12:0] ADDR_ID = 13'h001C;
  localparam logic [12:0] ADDR_LUT = 13'h1000;

  localparam logic [31:0] ID_VALUE = 32'h47524131;
  localparam logic [31:0] LAST_ROW_RESET = 32'h107;
  localparam logic [31:0] KNOT_THRESHOLD_RESET = 32'h180;
  localparam logic [31:0] STATUS_LUT_REJECT = 32'h1;
  localparam logic [31:0] STATUS_FRAME_CUT = 32'h2;
  localparam logic [31:0] STATUS_STALLED = 32'h4;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] NO_RESPONSE = 2'd3;

  // Reset lengths in clk cycles, for either reset or both
  localparam int RESET_MINIMUM = 4;
  localparam int RESET_CYCLES = 16;

  localparam int FAILURE_LIMIT = 10;
  localparam int AXI_TIMEOUT = 1000;          // clk_cfg cycles
  localparam int FRAME_CYCLE_LIMIT = 8704;
  localparam int FROZEN_SAMPLES = 64;
  localparam int STALL_CONFIRM_CYCLES = 1000;
  localparam int FREEZE_LIMIT = 3000;
  localparam int DRAIN_CYCLES = 1000;
  localparam int STALL_WINDOW_CYCLES = 3000;
  localparam int SILENCE_CYCLES = 30000;

  // Configuration port against a core reset. The address readies may still be 1 at this many clk_cfg edges after
  // rst_n falls, and a handshake that they take then must end with SLVERR.
  localparam int READY_FALL_EDGES = 3;
  localparam real HOST_BUDGET_NS = 8.3;
  localparam int LATE_ACCESS_LIMIT = 64;      // clk_cfg cycles

  // The result buffer holds 512 records and the window queue is made of flops, so the design
  // cannot keep this many records back without stalling.
  localparam int MUST_STALL_RECORDS = 800;

  localparam int RUN_OFF = 0;
  localparam int RUN_ON = 1;
  localparam int RUN_CHANGING = 2;

  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD = 2;
  localparam int SINK_PULSE = 3;
  localparam int SINK_BURST = 4;

  localparam int RANDOM_PIXEL = 0;
  localparam int RANDOM_SINK = 1;
  localparam int RANDOM_CFG = 2;
  localparam int RANDOM_TEST = 3;

  // PORTS

  logic clk;
  logic clk_cfg;
  logic rst_n;
  logic rst_cfg_n;
  logic scan_en;
  logic test_mode;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  logic [127:0] pix_tdata;
  logic pix_tvalid;
  logic pix_tuser;
  logic pix_tlast;
  logic pix_tready;

  logic [63:0] res_tdata;
  logic res_tvalid;
  logic res_tlast;
  logic res_tready;

  logic [12:0] cfg_awaddr;
  logic cfg_awvalid;
  logic cfg_awready;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_wstrb;
  logic cfg_wvalid;
  logic cfg_wready;
  logic [1:0] cfg_bresp;
  logic cfg_bvalid;
  logic cfg_bready;
  logic [12:0] cfg_araddr;
  logic cfg_arvalid;
  logic cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_rvalid;
  logic cfg_rready;

  grain_analyzer dut (
    .clk         (clk),
    .clk_cfg     (clk_cfg),
    .rst_n       (rst_n),
    .rst_cfg_n   (rst_cfg_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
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

  // BENCH STATE

  real period_ns = 8.333;
  real high_ns = 4.167;
  real low_ns = 4.166;
  real drive_ns = 1.0;
  int cycle = 0;
  int cycle_limit = 400000;
  int failures = 0;
  bit armed = 1'b0;
  logic [31:0] random_state [4];

  logic [129:0] stream_beats [MAX_BEATS];
  logic [64:0] expect_records [MAX_RECORDS];
  logic [63:0] lut_entries [LUT_WORDS];
  logic [31:0] meta [256];
  logic [11:0] update_index [MAX_UPDATES];
  logic [63:0] update_value [MAX_UPDATES];
  string case_name = "";
  int beat_count = 0;
  int record_count = 0;
  int frames = 0;
  int slots = 12;
  int lut_limit = DOT_ROWS * 12;
  int update_count = 0;
  int update_after = 0;
  int expected_rejects = 0;
  int expected_frames = 0;
  bit expected_frame_cut = 1'b0;
  logic [31:0] case_last_row = LAST_ROW_RESET;
  logic [31:0] case_knot_threshold = KNOT_THRESHOLD_RESET;
  int frame_records [MAX_FRAMES];
  int frame_beats [MAX_FRAMES];
  int frame_first_record [MAX_FRAMES + 1];
  int frame_first_beat [MAX_FRAMES + 1];

  int run_state = RUN_OFF;
  int pix_index = 0;
  int pix_limit = 0;
  int pix_gap_percent = 0;
  int pix_gap_max = 1;
  int pix_gap_left = 0;
  int first_beat_cycle = -1;
  real first_beat_ns = 0.0;
  int frames_started = 0;
  int frame_start_cycle [MAX_FRAMES];
  int steady_from_beat = -1;                  // pix_tready must stay 1 from this beat, when not negative
  int steady_to_beat = -1;
  int steady_lows = 0;
  bit stall_confirmed = 1'b0;
  int frozen_samples = 0;
  bit frozen = 1'b0;
  int holds = 0;
  int lasting_stalls = 0;
  int freezes = 0;

  int sink_mode = SINK_READY;
  int sink_percent = 100;
  int sink_period = 2;
  int sink_high = 1;
  int sink_low = 1;
  int sink_count = 0;
  int record_index = 0;
  int record_limit = 0;
  int frames_done = 0;
  int frame_end_cycle [MAX_FRAMES];
  int record_cycle [MAX_RECORDS];
  int last_record_cycle = 0;
  int restart_frame = 0;

  int write_addresses = 0;
  int write_data = 0;
  int write_responses = 0;
  int read_addresses = 0;
  int read_responses = 0;
  bit axi_jitter = 1'b0;
  int response_wait = -1;                     // cycles before bready or rready, when not negative
  int data_delay = -1;                        // cycles before wvalid, when not negative
  int write_requests = 0;
  int write_served = 0;
  logic [12:0] write_request_address = '0;
  logic [31:0] write_request_data = '0;
  logic [3:0] write_request_strobe = '0;
  bit write_request_checked = 1'b0;
  logic [1:0] write_request_wanted = '0;
  logic [1:0] write_answer = '0;
  int read_requests = 0;
  int read_served = 0;
  logic [12:0] read_request_address = '0;
  int read_request_mode = 0;
  logic [31:0] read_request_mask = '0;
  logic [31:0] read_request_wanted = '0;
  string read_request_name = "";
  logic [31:0] read_answer_data = '0;
  logic [1:0] read_answer = '0;
  int write_accept_cycle = 0;
  int write_response_cycle = 0;
  int read_response_cycle = 0;
  int core_release_cycle = 0;
  real cfg_edge_ns = -1.0;
  int core_low_edges = 0;                     // clk_cfg edges that rst_n has been low for
  int cut_outcomes [3][4];                    // reset kind, response

  logic [31:0] ctrl_value = '0;
  logic [31:0] last_row_value = LAST_ROW_RESET;
  logic [31:0] knot_threshold_value = KNOT_THRESHOLD_RESET;
  logic [63:0] lut_model [LUT_WORDS];
  bit lut_known [LUT_WORDS];
  logic [31:0] holding_value = '0;
  bit holding_known = 1'b0;

  // CLOCKS

  // clk_cfg toggles on every rising edge of clk, so its rising edges fall on every second one. The time of each
  // rising edge of clk_cfg and the state of rst_n there are noted before the edge.
  initial begin
    clk = 1'b0;
    clk_cfg = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    drive_ns = period_ns / 8.0;
    forever begin
      #(low_ns * 1ns);
      if (!clk_cfg) begin
        cfg_edge_ns = now_ns();
        core_low_edges = rst_n ? 0 : core_low_edges + 1;
      end
      clk = 1'b1;
      clk_cfg = ~clk_cfg;
      #(high_ns * 1ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Inputs change a little after a rising edge. Outputs are sampled at the falling edge of clk
  // before the edge that takes them, which for clk_cfg is the falling edge while clk_cfg is low.
  task automatic clk_drive();
    @(posedge clk);
    #(drive_ns * 1ns);
  endtask

  task automatic clk_sample();
    @(negedge clk);
  endtask

  task automatic cfg_drive();
    @(posedge clk_cfg);
    #(drive_ns * 1ns);
  endtask

  task automatic cfg_sample();
    @(negedge clk);
    while (clk_cfg)
      @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      clk_drive();
  endtask

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  // VERDICT

  // The caller must not go on in the time step that $finish completes.
  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
    @(posedge clk);
  endtask

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.1f ns: %s", now_ns(), message);
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS

  function automatic void seed_random(int seed);
    for (int channel = 0; channel < 4; channel++)
      random_state[channel] = 32'h9E3779B9 * (seed + 1) + 32'h7F4A7C15 * (channel + 1);
  endfunction

  function automatic int random_below(int channel, int limit);
    logic [31:0] state;
    state = random_state[channel];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[channel] = state;
    if (limit <= 1)
      return 0;
    return int'(state % limit);
  endfunction

  function automatic int random_between(int channel, int low, int high);
    return low + random_below(channel, high - low + 1);
  endfunction

  // CASE DATA

  task automatic load_case(string name);
    string folder;
    int record_sum;
    int beat_sum;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (meta[index])
      meta[index] = '1;
    $readmemh({folder, "meta.hex"}, meta);
    frames = int'(meta[10]);
    if (meta[10] == '1 || frames < 1 || frames > MAX_FRAMES) begin
      fail($sformatf("case %s: meta.hex is missing or gives %0d frames", name, meta[10]));
      finish_run();
    end
    beat_count = int'(meta[0]);
    record_count = int'(meta[1]);
    case_last_row = meta[2];
    case_knot_threshold = meta[3];
    slots = int'(meta[4]);
    expected_rejects = int'(meta[5]);
    expected_frames = int'(meta[6]);
    expected_frame_cut = meta[7][0];
    update_count = int'(meta[8]);
    update_after = int'(meta[9]);
    lut_limit = DOT_ROWS * slots;
    if (beat_count > MAX_BEATS || record_count > MAX_RECORDS || update_count > MAX_UPDATES || slots < 1 || slots > 12) begin
      fail($sformatf("case %s: %0d beats, %0d records, %0d updates or %0d slots exceed the bench", name, beat_count,
                     record_count, update_count, slots));
      finish_run();
    end

    // Frame boundaries
    record_sum = 0;
    beat_sum = 0;
    for (int frame = 0; frame < frames; frame++) begin
      frame_records[frame] = int'(meta[11 + frame]);
      frame_beats[frame] = int'(meta[11 + frames + frame]);
      frame_first_record[frame] = record_sum;
      frame_first_beat[frame] = beat_sum;
      record_sum += frame_records[frame];
      beat_sum += frame_beats[frame];
    end
    frame_first_record[frames] = record_sum;
    frame_first_beat[frames] = beat_sum;
    if (record_sum != record_count || beat_sum != beat_count) begin
      fail($sformatf("case %s: frames add up to %0d records and %0d beats, meta.hex gives %0d and %0d", name,
                     record_sum, beat_sum, record_count, beat_count));
      finish_run();
    end

    // Case files with end markers
    stream_beats[beat_count - 1] = '1;
    lut_entries[LUT_WORDS - 1] = '1;
    expect_records[record_count > 0 ? record_count - 1 : 0] = '1;
    update_value[update_count > 0 ? update_count - 1 : 0] = '1;
    $readmemh({folder, "stream.hex"}, stream_beats);
    $readmemh({folder, "lut.hex"}, lut_entries);
    if (record_count > 0)
      $readmemh({folder, "expect.hex"}, expect_records);
    if (update_count > 0) begin
      $readmemh({folder, "lut_update_index.hex"}, update_index);
      $readmemh({folder, "lut_update_value.hex"}, update_value);
    end
    if (stream_beats[beat_count - 1] === '1 || lut_entries[LUT_WORDS - 1] === '1 ||
        (record_count > 0 && expect_records[record_count - 1] === '1) ||
        (update_count > 0 && update_value[update_count - 1] === '1)) begin
      fail($sformatf("case %s: a case file is shorter than meta.hex says", name));
      finish_run();
    end

    // res_tlast on each frame's last record
    for (int frame = 0; frame < frames; frame++)
      for (int record = frame_first_record[frame]; record < frame_first_record[frame + 1]; record++)
        if (expect_records[record][64] !== (record == frame_first_record[frame + 1] - 1))
          fail($sformatf("case %s: expect.hex record %0d has res_tlast %b", name, record, expect_records[record][64]));

    $display("case %s: %0d frames, %0d beats, %0d records, LAST_ROW %0d, KNOT_THRESHOLD 0x%03h, SLOTS %0d", name, frames,
             beat_count, record_count, case_last_row, case_knot_threshold, slots);
  endtask

  function automatic int frame_of_record(int record);
    for (int frame = 0; frame < frames; frame++)
      if (record < frame_first_record[frame + 1])
        return frame;
    return frames;
  endfunction

  function automatic int frame_of_beat(int beat);
    for (int frame = 0; frame < frames; frame++)
      if (beat < frame_first_beat[frame + 1])
        return frame;
    return frames;
  endfunction

  // PIXEL STREAM

  initial begin : pixel_driver
    bit accepted;
    bit ready_reported;
    logic [129:0] beat;
    pix_tvalid = 1'b0;
    pix_tdata = '0;
    pix_tuser = 1'b0;
    pix_tlast = 1'b0;
    ready_reported = 1'b0;
    forever begin
      clk_sample();
      accepted = pix_tvalid && pix_tready && rst_n;

      // Ready rules
      if (armed && pix_tready && (!rst_n || run_state == RUN_OFF)) begin
        if (!ready_reported)
          fail($sformatf("pix_tready is 1 while %s", rst_n ? "CTRL.RUN is 0" : "rst_n is asserted"));
        ready_reported = 1'b1;
      end else begin
        ready_reported = 1'b0;
      end

      // Freeze after a confirmed stall
      if (!stall_confirmed || res_tready || !rst_n) begin
        frozen_samples = 0;
      end else if (accepted) begin
        if (frozen_samples >= FROZEN_SAMPLES)
          fail($sformatf("beat %0d accepted after pix_tready had been low for %0d cycles in a stall with res_tready low",
                         pix_index, frozen_samples));
        frozen_samples = 0;
      end else if (pix_tvalid && !pix_tready) begin
        frozen_samples++;
      end
      frozen = frozen_samples >= FROZEN_SAMPLES;

      // Both streams at full rate
      if (armed && rst_n && pix_tvalid && !pix_tready && sink_mode == SINK_READY && steady_from_beat >= 0 &&
          pix_index >= steady_from_beat && pix_index < steady_to_beat) begin
        steady_lows++;
        fail($sformatf("pix_tready is 0 at beat %0d (frame %0d) with pix_tvalid and res_tready held at 1", pix_index,
                       frame_of_beat(pix_index)));
      end

      if (accepted) begin
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle + 1;
          first_beat_ns = now_ns();
        end
        if (pix_tuser && frames_started < MAX_FRAMES) begin
          frame_start_cycle[frames_started] = cycle + 1;
          frames_started++;
        end
        pix_index++;
      end

      // Next beat, or a gap
      clk_drive();
      if (!rst_n) begin
        pix_tvalid = 1'b0;
        pix_gap_left = 0;
      end else if (accepted || !pix_tvalid) begin
        if (pix_gap_left > 0) begin
          pix_gap_left--;
          pix_tvalid = 1'b0;
        end else if (pix_index < pix_limit && pix_gap_percent > 0 && random_below(RANDOM_PIXEL, 100) < pix_gap_percent) begin
          pix_gap_left = random_below(RANDOM_PIXEL, pix_gap_max);
          pix_tvalid = 1'b0;
        end else if (pix_index < pix_limit) begin
          beat = stream_beats[pix_index];
          pix_tdata = beat[127:0];
          pix_tuser = beat[128];
          pix_tlast = beat[129];
          pix_tvalid = 1'b1;
        end else begin
          pix_tvalid = 1'b0;
        end
      end
    end
  end

  // RESULT STREAM

  function automatic void check_record(logic [64:0] got);
    int frame;
    logic [64:0] wanted;
    if (record_index >= record_limit) begin
      fail($sformatf("extra record %0d: %016h last %b", record_index, got[63:0], got[64]));
      record_index++;
      return;
    end
    frame = frame_of_record(record_index);
    wanted = expect_records[record_index];
    if (got !== wanted)
      fail($sformatf("record %0d (frame %0d, record %0d of the frame): expected %016h last %b, got %016h last %b",
                     record_index, frame, record_index - frame_first_record[frame], wanted[63:0], wanted[64],
                     got[63:0], got[64]));
    if (wanted[64]) begin
      frame_end_cycle[frame] = cycle + 1;
      frames_done = frame + 1;
    end
    record_cycle[record_index] = cycle + 1;
    last_record_cycle = cycle + 1;
    record_index++;
  endfunction

  initial begin : result_sink
    bit held;
    logic [64:0] held_record;
    res_tready = 1'b0;
    held = 1'b0;
    held_record = '0;
    forever begin
      clk_sample();
      if (armed && !rst_n) begin
        if (res_tvalid && res_tready)
          fail("a record was taken while rst_n was asserted");
        held = 1'b0;
      end else if (armed) begin
        if (held && !(res_tvalid && {res_tlast, res_tdata} === held_record))
          fail($sformatf("record %0d: res_tvalid, res_tlast or res_tdata changed while res_tready was low", record_index));
        if (res_tvalid && res_tready)
          check_record({res_tlast, res_tdata});
        held = res_tvalid && !res_tready;
        held_record = {res_tlast, res_tdata};
      end

      // Ready pattern
      clk_drive();
      sink_count++;
      case (sink_mode)
        SINK_READY:
          res_tready = 1'b1;
        SINK_RANDOM:
          res_tready = random_below(RANDOM_SINK, 100) < sink_percent;
        SINK_PULSE:
          res_tready = sink_count % sink_period == 0;
        SINK_BURST:
          res_tready = sink_count % (sink_high + sink_low) < sink_high;
        default:
          res_tready = 1'b0;
      endcase
    end
  end

  // AXI4-LITE CHECKS

  initial begin : axi_monitor
    bit ready_reported;
    bit channel_reported;
    bit write_held;
    bit read_held;
    bit write_cut;
    bit read_cut;
    bit write_taken;
    bit read_taken;
    logic [1:0] held_bresp;
    logic [33:0] held_read;
    ready_reported = 1'b0;
    channel_reported = 1'b0;
    write_held = 1'b0;
    read_held = 1'b0;
    write_cut = 1'b0;
    read_cut = 1'b0;
    write_taken = 1'b0;
    read_taken = 1'b0;
    held_bresp = '0;
    held_read = '0;
    forever begin
      cfg_sample();

      // Ready while a domain is in reset
      if (armed && (cfg_awready || cfg_arready) && (!rst_cfg_n || (!rst_n && core_low_edges >= READY_FALL_EDGES))) begin
        if (!ready_reported)
          fail($sformatf("cfg_awready %b cfg_arready %b %s", cfg_awready, cfg_arready,
                         rst_cfg_n ? $sformatf("%0d clk_cfg edges after rst_n fell", core_low_edges + 1) :
                         "while rst_cfg_n is asserted"));
        ready_reported = 1'b1;
      end else begin
        ready_reported = 1'b0;
      end

      // Every other ready and valid falls with rst_cfg_n
      if (armed && !rst_cfg_n && (cfg_wready || cfg_bvalid || cfg_rvalid)) begin
        if (!channel_reported)
          fail($sformatf("cfg_wready %b cfg_bvalid %b cfg_rvalid %b while rst_cfg_n is asserted", cfg_wready, cfg_bvalid,
                         cfg_rvalid));
        channel_reported = 1'b1;
      end else begin
        channel_reported = 1'b0;
      end

      if (!armed || !rst_cfg_n) begin
        write_addresses = 0;
        write_data = 0;
        write_responses = 0;
        read_addresses = 0;
        read_responses = 0;
        write_held = 1'b0;
        read_held = 1'b0;
        write_cut = 1'b0;
        read_cut = 1'b0;
        write_taken = 1'b0;
        read_taken = 1'b0;
      end else begin
        // Handshakes of the last edge, judged by rst_n at that edge
        if (core_low_edges > 0 && write_taken)
          write_cut = 1'b1;
        if (core_low_edges > 0 && read_taken)
          read_cut = 1'b1;

        // Responses hold until taken
        if (write_held && !(cfg_bvalid && cfg_bresp === held_bresp))
          fail("cfg_bvalid or cfg_bresp changed before cfg_bready");
        if (read_held && !(cfg_rvalid && {cfg_rresp, cfg_rdata} === held_read))
          fail("cfg_rvalid, cfg_rresp or cfg_rdata changed before cfg_rready");

        // No response without a request
        if (cfg_bvalid && !(write_addresses > write_responses && write_data > write_responses))
          fail("cfg_bvalid with no write outstanding");
        if (cfg_rvalid && !(read_addresses > read_responses))
          fail("cfg_rvalid with no read outstanding");

        // Cut and failed accesses
        if (cfg_bvalid && cfg_bready && write_cut && cfg_bresp !== SLVERR)
          fail($sformatf("a write whose address or data was taken during rst_n ends with %s", response_name(cfg_bresp)));
        if (cfg_rvalid && cfg_rready && read_cut && cfg_rresp !== SLVERR)
          fail($sformatf("a read taken while rst_n was asserted ends with %s", response_name(cfg_rresp)));
        if (cfg_rvalid && cfg_rready && cfg_rresp === SLVERR && cfg_rdata !== '0)
          fail($sformatf("a read that ends with SLVERR returns 0x%08h", cfg_rdata));
        if (cfg_bvalid && cfg_bready)
          write_cut = 1'b0;
        if (cfg_rvalid && cfg_rready)
          read_cut = 1'b0;
        write_taken = cfg_awvalid && cfg_awready || cfg_wvalid && cfg_wready;
        read_taken = cfg_arvalid && cfg_arready;

        write_addresses += int'(cfg_awvalid && cfg_awready);
        write_data += int'(cfg_wvalid && cfg_wready);
        write_responses += int'(cfg_bvalid && cfg_bready);
        read_addresses += int'(cfg_arvalid && cfg_arready);
        read_responses += int'(cfg_rvalid && cfg_rready);
        write_held = cfg_bvalid && !cfg_bready;
        read_held = cfg_rvalid && !cfg_rready;
        held_bresp = cfg_bresp;
        held_read = {cfg_rresp, cfg_rdata};
      end
    end
  end

  // Every output of the configuration port changes only on a rising edge of clk_cfg, so that the host sees the
  // slave's value throughout its input budget. rst_cfg_n may clear them at any time.
  logic [40:0] cfg_outputs;
  assign cfg_outputs = {cfg_awready, cfg_arready, cfg_wready, cfg_bvalid, cfg_bresp, cfg_rvalid, cfg_rresp, cfg_rdata};

  initial begin : cfg_output_monitor
    logic [40:0] previous;
    logic [40:0] changed;
    real reported_ns;
    string names;
    reported_ns = -1.0;
    previous = cfg_outputs;
    forever begin
      @(cfg_outputs);
      changed = cfg_outputs ^ previous;
      previous = cfg_outputs;
      if (armed && rst_cfg_n && now_ns() != cfg_edge_ns && now_ns() != reported_ns) begin
        names = "";
        if (changed[40]) names = {names, " cfg_awready"};
        if (changed[39]) names = {names, " cfg_arready"};
        if (changed[38]) names = {names, " cfg_wready"};
        if (changed[37]) names = {names, " cfg_bvalid"};
        if (changed[36:35] != '0) names = {names, " cfg_bresp"};
        if (changed[34]) names = {names, " cfg_rvalid"};
        if (changed[33:32] != '0) names = {names, " cfg_rresp"};
        if (changed[31:0] != '0) names = {names, " cfg_rdata"};
        fail($sformatf("%s changed %0.3f ns after the clk_cfg edge, with rst_n %b", names.substr(1, names.len() - 1),
                       now_ns() - cfg_edge_ns, rst_n));
        reported_ns = now_ns();
      end
    end
  end

  // AXI4-LITE MASTER

  initial begin
    cfg_awaddr = '0;
    cfg_awvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_araddr = '0;
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
  end

  // An access gives up without a response once rst_cfg_n is asserted.
  task automatic write_transfer(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] response);
    int address_wait;
    int data_wait;
    int ready_wait;
    int timeout;
    bit address_taken;
    bit data_taken;
    address_wait = axi_jitter ? random_below(RANDOM_CFG, 3) : 0;
    data_wait = axi_jitter ? random_below(RANDOM_CFG, 3) : 0;
    ready_wait = axi_jitter ? random_below(RANDOM_CFG, 4) : 0;
    if (data_delay >= 0)
      data_wait = data_delay;
    if (response_wait >= 0)
      ready_wait = response_wait;
    address_taken = 1'b0;
    data_taken = 1'b0;
    response = NO_RESPONSE;
    timeout = AXI_TIMEOUT;
    write_accept_cycle = -1;
    cfg_drive();
    cfg_bready = 1'b0;

    // Address and data
    while (!(address_taken && data_taken)) begin
      if (!rst_cfg_n) begin
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        return;
      end
      if (!address_taken && address_wait == 0) begin
        cfg_awaddr = address;
        cfg_awvalid = 1'b1;
      end else if (!address_taken) begin
        address_wait--;
      end
      if (!data_taken && data_wait == 0) begin
        cfg_wdata = data;
        cfg_wstrb = strobe;
        cfg_wvalid = 1'b1;
      end else if (!data_taken) begin
        data_wait--;
      end
      cfg_sample();
      if (rst_cfg_n && cfg_awvalid && cfg_awready)
        address_taken = 1'b1;
      if (rst_cfg_n && cfg_wvalid && cfg_wready)
        data_taken = 1'b1;
      timeout--;
      if (timeout == 0) begin
        fail($sformatf("write to 0x%04h: no cfg_awready or cfg_wready in %0d cycles", address, AXI_TIMEOUT));
        cfg_drive();
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        return;
      end
      if (address_taken && data_taken)
        write_accept_cycle = cycle + 1;
      cfg_drive();
      if (address_taken)
        cfg_awvalid = 1'b0;
      if (data_taken)
        cfg_wvalid = 1'b0;
    end

    // Response
    forever begin
      if (!rst_cfg_n) begin
        cfg_bready = 1'b0;
        return;
      end
      if (ready_wait == 0)
        cfg_bready = 1'b1;
      else
        ready_wait--;
      cfg_sample();
      if (rst_cfg_n && cfg_bvalid && cfg_bready) begin
        response = cfg_bresp;
        write_response_cycle = cycle + 1;
        return;
      end
      timeout--;
      if (timeout == 0) begin
        fail($sformatf("write to 0x%04h: no cfg_bvalid in %0d cycles", address, AXI_TIMEOUT));
        return;
      end
      cfg_drive();
    end
  endtask

  task automatic read_transfer(input logic [12:0] address, output logic [31:0] data, output logic [1:0] response);
    int address_wait;
    int ready_wait;
    int timeout;
    bit address_taken;
    address_wait = axi_jitter ? random_below(RANDOM_CFG, 3) : 0;
    ready_wait = axi_jitter ? random_below(RANDOM_CFG, 4) : 0;
    if (response_wait >= 0)
      ready_wait = response_wait;
    address_taken = 1'b0;
    response = NO_RESPONSE;
    data = '0;
    timeout = AXI_TIMEOUT;
    cfg_drive();
    cfg_rready = 1'b0;

    // Address
    while (!address_taken) begin
      if (!rst_cfg_n) begin
        cfg_arvalid = 1'b0;
        return;
      end
      if (address_wait == 0) begin
        cfg_araddr = address;
        cfg_arvalid = 1'b1;
      end else begin
        address_wait--;
      end
      cfg_sample();
      if (rst_cfg_n && cfg_arvalid && cfg_arready)
        address_taken = 1'b1;
      timeout--;
      if (timeout == 0) begin
        fail($sformatf("read of 0x%04h: no cfg_arready in %0d cycles", address, AXI_TIMEOUT));
        cfg_drive();
        cfg_arvalid = 1'b0;
        return;
      end
      cfg_drive();
      if (address_taken)
        cfg_arvalid = 1'b0;
    end

    // Data
    forever begin
      if (!rst_cfg_n) begin
        cfg_rready = 1'b0;
        return;
      end
      if (ready_wait == 0)
        cfg_rready = 1'b1;
      else
        ready_wait--;
      cfg_sample();
      if (rst_cfg_n && cfg_rvalid && cfg_rready) begin
        data = cfg_rdata;
        response = cfg_rresp;
        read_response_cycle = cycle + 1;
        return;
      end
      timeout--;
      if (timeout == 0) begin
        fail($sformatf("read of 0x%04h: no cfg_rvalid in %0d cycles", address, AXI_TIMEOUT));
        return;
      end
      cfg_drive();
    end
  endtask

  localparam int READ_RAW = 0;
  localparam int READ_OKAY = 1;
  localparam int READ_COMPARE = 2;

  // Each channel is served by one process, which also checks the outcome, and a caller posts its access and waits.
  // A task with timing is copied into every caller by Verilator, so this keeps the bench quick to compile.
  initial begin : write_server
    forever begin
      wait (write_requests != write_served);
      write_transfer(write_request_address, write_request_data, write_request_strobe, write_answer);
      if (write_request_checked && write_answer !== write_request_wanted)
        fail($sformatf("write of 0x%08h to 0x%04h with strobes %04b: %s, expected %s", write_request_data,
                       write_request_address, write_request_strobe, response_name(write_answer),
                       response_name(write_request_wanted)));
      write_served++;
    end
  end

  initial begin : read_server
    forever begin
      wait (read_requests != read_served);
      read_transfer(read_request_address, read_answer_data, read_answer);
      if (read_request_mode != READ_RAW && read_answer !== OKAY)
        fail($sformatf("read of %s (0x%04h): %s", read_request_name, read_request_address, response_name(read_answer)));
      else if (read_request_mode == READ_COMPARE && (read_answer_data & read_request_mask) !== (read_request_wanted & read_request_mask))
        fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h under mask 0x%08h", read_request_name,
                       read_request_address, read_answer_data, read_request_wanted, read_request_mask));
      read_served++;
    end
  end

  task automatic post_write(logic [12:0] address, logic [31:0] data, logic [3:0] strobe, bit checked,
                            logic [1:0] wanted, output logic [1:0] response);
    write_request_address = address;
    write_request_data = data;
    write_request_strobe = strobe;
    write_request_checked = checked;
    write_request_wanted = wanted;
    write_requests++;
    wait (write_served == write_requests);
    response = write_answer;
  endtask

  task automatic post_read(logic [12:0] address, int mode, logic [31:0] mask, logic [31:0] wanted, string name,
                           output logic [31:0] data, output logic [1:0] response);
    read_request_address = address;
    read_request_mode = mode;
    read_request_mask = mask;
    read_request_wanted = wanted;
    read_request_name = name;
    read_requests++;
    wait (read_served == read_requests);
    data = read_answer_data;
    response = read_answer;
  endtask

  task automatic axi_write(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    post_write(address, data, strobe, 1'b0, OKAY, response);
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data, output logic [1:0] response);
    post_read(address, READ_RAW, '0, '0, "", data, response);
  endtask

  // REGISTER ACCESS

  function automatic string response_name(logic [1:0] response);
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      NO_RESPONSE: return "no response";
      default: return $sformatf("response %0d", response);
    endcase
  endfunction

  function automatic logic [12:0] lut_address(int index, bit high);
    return ADDR_LUT + 13'(8 * index) + (high ? 13'd4 : 13'd0);
  endfunction

  task automatic write_expect(logic [12:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] wanted);
    logic [1:0] response;
    post_write(address, data, strobe, 1'b1, wanted, response);
  endtask

  task automatic reg_write(logic [12:0] address, logic [31:0] data);
    write_expect(address, data, 4'b1111, OKAY);
  endtask

  task automatic reg_read(logic [12:0] address, output logic [31:0] data);
    logic [1:0] response;
    post_read(address, READ_OKAY, '0, '0, "register", data, response);
  endtask

  task automatic reg_check(logic [12:0] address, logic [31:0] mask, logic [31:0] wanted, string name);
    logic [31:0] data;
    logic [1:0] response;
    post_read(address, READ_COMPARE, mask, wanted, name, data, response);
  endtask

  function automatic void core_register_reset();
    ctrl_value = '0;
    last_row_value = LAST_ROW_RESET;
    knot_threshold_value = KNOT_THRESHOLD_RESET;
    holding_value = '0;
    holding_known = 1'b1;
  endfunction

  task automatic check_configuration();
    reg_check(ADDR_CTRL, 32'h1, ctrl_value, "CTRL");
    reg_check(ADDR_LAST_ROW, 32'h1FF, last_row_value, "LAST_ROW");
    reg_check(ADDR_KNOT_THRESHOLD, 32'hFFF, knot_threshold_value, "KNOT_THRESHOLD");
    reg_check(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
  endtask

  task automatic set_run(bit value);
    run_state = RUN_CHANGING;
    reg_write(ADDR_CTRL, {31'd0, value});
    ctrl_value = {31'd0, value};
    run_state = value ? RUN_ON : RUN_OFF;
  endtask

  task automatic lut_write_low(int index, logic [31:0] value);
    write_expect(lut_address(index, 1'b0), value, 4'b1111, OKAY);
    holding_value = value;
    holding_known = 1'b1;
  endtask

  task automatic lut_write_high(int index, logic [31:0] value);
    write_expect(lut_address(index, 1'b1), value, 4'b1111, OKAY);
    lut_model[index] = {value, holding_value};
    lut_known[index] = holding_known;
  endtask

  task automatic lut_write(int index, logic [63:0] value);
    lut_write_low(index, value[31:0]);
    lut_write_high(index, value[63:32]);
  endtask

  task automatic lut_check(int index);
    if (!lut_known[index])
      return;
    reg_check(lut_address(index, 1'b0), 32'hFFFFFFFF, lut_model[index][31:0], $sformatf("LUT[%0d].LO", index));
    reg_check(lut_address(index, 1'b1), 32'hFFFFFFFF, lut_model[index][63:32], $sformatf("LUT[%0d].HI", index));
  endtask

  task automatic lut_check_all();
    for (int index = 0; index < LUT_WORDS; index++)
      lut_check(index);
  endtask

  // RESETS

  // Both resets fall 1 ps after time 0, so that every asynchronous reset
  // sees a falling edge even where a register starts at a random value.
  initial begin
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    #0.001;
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  task automatic hold_resets(bit core, bit cfg, int edges);
    wait_cycles(edges);
    if (core)
      core_release_cycle = cycle;
    if (core)
      rst_n = 1'b1;
    if (cfg)
      rst_cfg_n = 1'b1;
  endtask

  // Both resets are low from 1 ps after time 0, and the checks start once they have acted.
  task automatic power_on_reset(int edges);
    wait_cycles(2);
    armed = 1'b1;
    hold_resets(1'b1, 1'b1, edges - 2);
    run_state = RUN_OFF;
    core_register_reset();
  endtask

  // The records still inside the design are lost, and the frame in progress is dropped up to its next pix_tuser.
  function automatic void core_reset_bookkeeping();
    int frame;
    frame = frame_of_beat(pix_index);
    restart_frame = (frame < frames && pix_index == frame_first_beat[frame]) ? frame : frame + 1;
    record_index = frame_first_record[restart_frame];
    run_state = RUN_OFF;
    core_register_reset();
  endfunction

  task automatic restart_after_core_reset();
    reg_write(ADDR_LAST_ROW, case_last_row);
    last_row_value = case_last_row;
    reg_write(ADDR_KNOT_THRESHOLD, case_knot_threshold);
    knot_threshold_value = case_knot_threshold;
    set_run(1'b1);
  endtask

  // rst_cfg_n alone cuts a LUT access, and an access follows in the first cycle after it.
  // A cut write is performed whole or not at all, and the LUT holding register is 0 afterwards.
  task automatic cfg_reset_during_access(int index, int offset, int edges, bit write_access);
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    logic [63:0] found;
    logic [31:0] data;
    logic [1:0] response;
    old_entry = lut_model[index];
    new_entry = {old_entry[63:32] ^ 32'h0F0F_0000, old_entry[31:0]};
    if (write_access)
      lut_write_low(index, old_entry[31:0]);
    fork
      begin
        if (write_access) begin
          axi_write(lut_address(index, 1'b1), new_entry[63:32], 4'b1111, response);
        end else begin
          axi_read(lut_address(index, 1'b1), data, response);
          if (response !== NO_RESPONSE && (response !== OKAY || data !== old_entry[63:32]))
            fail($sformatf("LUT[%0d].HI read before rst_cfg_n: 0x%08h %s", index, data, response_name(response)));
        end
      end
      begin
        cfg_drive();
        wait_cycles(offset);
        rst_cfg_n = 1'b0;
        hold_resets(1'b0, 1'b1, edges);
      end
    join
    cut_outcomes[0][response]++;
    holding_value = '0;
    holding_known = 1'b1;
    reg_check(ADDR_KNOT_THRESHOLD, 32'hFFF, knot_threshold_value, "KNOT_THRESHOLD read just after rst_cfg_n");
    reg_read(lut_address(index, 1'b0), found[31:0]);
    reg_read(lut_address(index, 1'b1), found[63:32]);
    if (write_access && response === OKAY && found !== new_entry)
      fail($sformatf("LUT[%0d] reads %016h after a write answered OKAY before rst_cfg_n, expected %016h", index, found,
                     new_entry));
    else if (found !== old_entry && !(write_access && found === new_entry))
      fail($sformatf("LUT[%0d] reads %016h after rst_cfg_n cut a %s at offset %0d, expected %016h%s", index, found,
                     write_access ? "write" : "read", offset, old_entry,
                     write_access ? $sformatf(" or %016h", new_entry) : ""));
    lut_model[index] = found;
    check_configuration();
  endtask

  // rst_n alone cuts a LUT access. OKAY means that the access was performed and SLVERR that it was not. An access
  // presented during the reset waits for it and is performed with the cleared holding register.
  task automatic core_reset_during_access(int index, int offset, int edges, bit write_access, bit resume);
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    logic [63:0] found;
    logic [31:0] data;
    logic [31:0] identifier;
    logic [1:0] response;
    logic [1:0] identifier_response;
    old_entry = lut_model[index];
    new_entry = {old_entry[63:32] ^ 32'h00F0_0F00, old_entry[31:0]};
    if (write_access)
      lut_write_low(index, old_entry[31:0]);
    identifier_response = NO_RESPONSE;
    fork
      begin
        if (write_access)
          axi_write(lut_address(index, 1'b1), new_entry[63:32], 4'b1111, response);
        else
          axi_read(lut_address(index, 1'b1), data, response);
      end
      begin
        cfg_drive();
        wait_cycles(offset);
        rst_n = 1'b0;
        core_reset_bookkeeping();
        hold_resets(1'b1, 1'b0, edges);
      end
      begin
        cfg_drive();
        wait_cycles(offset + 1);
        if (!rst_n && write_access)
          axi_read(ADDR_ID, identifier, identifier_response);
      end
    join
    cut_outcomes[1][response]++;
    if (resume)
      $display("LUT %s cut by rst_n at offset %0d: %s", write_access ? "write" : "read", offset, response_name(response));
    if (identifier_response === OKAY && identifier !== ID_VALUE)
      fail($sformatf("ID read presented during rst_n returns 0x%08h", identifier));
    if (response !== OKAY && response !== SLVERR)
      fail($sformatf("LUT[%0d].HI %s cut by rst_n: %s", index, write_access ? "write" : "read", response_name(response)));
    if (!write_access && response === OKAY && data !== old_entry[63:32])
      fail($sformatf("LUT[%0d].HI read across rst_n returns 0x%08h, expected 0x%08h", index, data, old_entry[63:32]));

    // Write taken after the reset
    if (write_access && write_accept_cycle > core_release_cycle)
      new_entry[31:0] = '0;
    reg_read(lut_address(index, 1'b0), found[31:0]);
    reg_read(lut_address(index, 1'b1), found[63:32]);
    if (write_access && response === OKAY && found !== new_entry)
      fail($sformatf("LUT[%0d] reads %016h after a write answered OKAY across rst_n (offset %0d), expected %016h", index,
                     found, offset, new_entry));
    else if ((!write_access || response === SLVERR) && found !== old_entry)
      fail($sformatf("LUT[%0d] reads %016h after rst_n cut a %s answered %s (offset %0d), expected %016h", index, found,
                     write_access ? "write" : "read", response_name(response), offset, old_entry));
    lut_model[index] = found;
    check_configuration();
    reg_check(ADDR_STATUS, 32'h3, 32'h0, "STATUS after rst_n");
    reg_check(ADDR_FRAME_COUNT, 32'hFFFF, 32'h0, "FRAME_COUNT after rst_n");
    if (resume)
      restart_after_core_reset();
  endtask

  // Both resets cut a LUT write, which is performed whole or not at all.
  task automatic both_resets_during_write(int index, int offset, int edges);
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    logic [63:0] found;
    logic [1:0] response;
    old_entry = lut_model[index];
    new_entry = {old_entry[63:32] ^ 32'h3300_0033, old_entry[31:0]};
    lut_write_low(index, old_entry[31:0]);
    fork
      axi_write(lut_address(index, 1'b1), new_entry[63:32], 4'b1111, response);
      begin
        cfg_drive();
        wait_cycles(offset);
        rst_n = 1'b0;
        rst_cfg_n = 1'b0;
        core_reset_bookkeeping();
        hold_resets(1'b1, 1'b1, edges);
      end
    join
    cut_outcomes[2][response]++;
    reg_read(lut_address(index, 1'b0), found[31:0]);
    reg_read(lut_address(index, 1'b1), found[63:32]);
    if (response === OKAY && found !== new_entry)
      fail($sformatf("LUT[%0d] reads %016h after a write answered OKAY before both resets, expected %016h", index, found,
                     new_entry));
    else if (found !== old_entry && found !== new_entry)
      fail($sformatf("LUT[%0d] reads %016h after both resets cut a write at offset %0d, expected %016h or %016h", index,
                     found, offset, old_entry, new_entry));
    lut_model[index] = found;
    check_configuration();
    reg_check(ADDR_STATUS, 32'h3, 32'h0, "STATUS after both resets");
    reg_check(ADDR_FRAME_COUNT, 32'hFFFF, 32'h0, "FRAME_COUNT after both resets");
  endtask

  // rst_cfg_n falls while a response waits for its ready. The valid must fall with it, and the access
  // stays performed, because it had been answered.
  task automatic cfg_reset_during_response(bit write_access);
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] response;
    int samples;
    value = write_access ? 32'h0000_0456 : knot_threshold_value;
    response_wait = 64;
    fork
      begin
        if (write_access)
          axi_write(ADDR_KNOT_THRESHOLD, value, 4'b1111, response);
        else
          axi_read(ADDR_KNOT_THRESHOLD, data, response);
      end
      begin
        samples = 0;
        cfg_sample();
        while (!(write_access ? cfg_bvalid : cfg_rvalid) && samples < 48) begin
          cfg_sample();
          samples++;
        end
        if (samples >= 48)
          fail($sformatf("no %s to cut with rst_cfg_n", write_access ? "cfg_bvalid" : "cfg_rvalid"));
        cfg_drive();
        rst_cfg_n = 1'b0;
        hold_resets(1'b0, 1'b1, RESET_MINIMUM);
      end
    join
    response_wait = -1;
    if (response !== NO_RESPONSE)
      fail($sformatf("%s of KNOT_THRESHOLD ends with %s across rst_cfg_n, expected no response",
                     write_access ? "write" : "read", response_name(response)));
    knot_threshold_value = value;
    holding_value = '0;
    holding_known = 1'b1;
    check_configuration();
  endtask

  // rst_n falls between the address and the data of a write, and the data come only after the link has been
  // cleared and released. The write ends with SLVERR and is not performed.
  task automatic core_reset_between_address_and_data();
    int samples;
    data_delay = 40;
    fork
      write_expect(ADDR_KNOT_THRESHOLD, 32'h0000_0789, 4'b1111, SLVERR);
      begin
        samples = 0;
        cfg_sample();
        while (!(cfg_awvalid && cfg_awready) && samples < 48) begin
          cfg_sample();
          samples++;
        end
        if (samples >= 48)
          fail("no address handshake to cut with rst_n");
        cfg_drive();
        rst_n = 1'b0;
        run_state = RUN_OFF;
        core_register_reset();
        hold_resets(1'b1, 1'b0, RESET_MINIMUM);
      end
    join
    data_delay = -1;
    check_configuration();
  endtask

  // The host takes each ready into its register HOST_BUDGET_NS before the clk_cfg edge, which the port budget allows.
  // rst_n alone falls after that point, fall_ns before the edge that takes the address, and rises RESET_MINIMUM clk
  // cycles later. The access must end with a response within LATE_ACCESS_LIMIT clk_cfg cycles. Without one, the
  // slave is freed with rst_cfg_n.
  task automatic late_host_access(bit write_access, logic [12:0] address, logic [31:0] data, real fall_ns,
                                  output logic [1:0] response, output logic [31:0] read_data);
    real edge_ns;
    bit fallen;
    bit address_seen;
    bit data_seen;
    bit response_seen;
    response = NO_RESPONSE;
    read_data = '0;
    fallen = 1'b0;
    cfg_drive();
    if (write_access) begin
      cfg_awaddr = address;
      cfg_awvalid = 1'b1;
      cfg_wdata = data;
      cfg_wstrb = 4'b1111;
      cfg_wvalid = 1'b1;
      cfg_bready = 1'b1;
    end else begin
      cfg_araddr = address;
      cfg_arvalid = 1'b1;
      cfg_rready = 1'b1;
    end

    for (int edges = 0; edges < LATE_ACCESS_LIMIT; edges++) begin
      // Host register input
      edge_ns = cfg_edge_ns + 2.0 * period_ns;
      #((edge_ns - HOST_BUDGET_NS - now_ns()) * 1ns);
      address_seen = write_access ? cfg_awvalid && cfg_awready : cfg_arvalid && cfg_arready;
      data_seen = cfg_wvalid && cfg_wready;
      response_seen = write_access ? cfg_bvalid : cfg_rvalid;
      if (response_seen) begin
        response = write_access ? cfg_bresp : cfg_rresp;
        read_data = cfg_rdata;
      end

      // Core reset before the address edge
      if (address_seen && !fallen) begin
        fallen = 1'b1;
        #((HOST_BUDGET_NS - fall_ns) * 1ns);
        rst_n = 1'b0;
        run_state = RUN_OFF;
        core_register_reset();
        fork
          begin
            #(RESET_MINIMUM * period_ns * 1ns);
            core_release_cycle = cycle;
            rst_n = 1'b1;
          end
        join_none
      end

      cfg_drive();
      if (address_seen) begin
        cfg_awvalid = 1'b0;
        cfg_arvalid = 1'b0;
      end
      if (data_seen)
        cfg_wvalid = 1'b0;
      if (response_seen) begin
        cfg_bready = 1'b0;
        cfg_rready = 1'b0;
        wait (rst_n);
        return;
      end
    end

    if (!fallen)
      fail($sformatf("access to 0x%04h: the host never saw the address ready in %0d clk_cfg cycles", address,
                     LATE_ACCESS_LIMIT));
    else if (write_access)
      fail($sformatf("write to 0x%04h, rst_n falling %0.1f ns before the address edge: no response in %0d clk_cfg cycles",
                     address, fall_ns, LATE_ACCESS_LIMIT));
    else
      fail($sformatf("read of 0x%04h, rst_n falling %0.1f ns before the address edge: no response in %0d clk_cfg cycles",
                     address, fall_ns, LATE_ACCESS_LIMIT));
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_rready = 1'b0;
    wait (rst_n);
    rst_cfg_n = 1'b0;
    hold_resets(1'b0, 1'b1, RESET_CYCLES);
    holding_value = '0;
    holding_known = 1'b1;
  endtask

  // Register and LUT accesses whose address edge follows a fall of rst_n. A write is performed exactly when it ends
  // with OKAY, which for a register shows only when it is performed after the reset.
  task automatic core_reset_at_address_edges(int index);
    real falls [4];
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] found;
    logic [63:0] entry;
    logic [63:0] old_entry;
    logic [31:0] new_high;
    string outcomes;
    falls = '{2.0, 0.5, 5.0, 8.0};
    foreach (falls[fall]) begin
      // Register write
      late_host_access(1'b1, ADDR_KNOT_THRESHOLD, 32'h0000_05A5, falls[fall], response, data);
      outcomes = response_name(response);
      reg_read(ADDR_KNOT_THRESHOLD, found);
      if (response === SLVERR && found[11:0] !== KNOT_THRESHOLD_RESET[11:0])
        fail($sformatf("KNOT_THRESHOLD reads 0x%03h after a write answered SLVERR across rst_n", found[11:0]));
      else if (response === OKAY && found[11:0] !== 12'h5A5 && found[11:0] !== KNOT_THRESHOLD_RESET[11:0])
        fail($sformatf("KNOT_THRESHOLD reads 0x%03h after a write of 0x5A5 answered OKAY across rst_n", found[11:0]));
      knot_threshold_value = {20'd0, found[11:0]};

      // LUT write
      old_entry = lut_model[index];
      new_high = old_entry[63:32] ^ 32'h0A50_05A0;
      lut_write_low(index, old_entry[31:0]);
      late_host_access(1'b1, lut_address(index, 1'b1), new_high, falls[fall], response, data);
      outcomes = {outcomes, ", LUT write ", response_name(response)};
      holding_value = '0;
      holding_known = 1'b1;
      reg_read(lut_address(index, 1'b0), entry[31:0]);
      reg_read(lut_address(index, 1'b1), entry[63:32]);
      if (response === SLVERR && entry !== old_entry)
        fail($sformatf("LUT[%0d] reads %016h after a write answered SLVERR across rst_n, expected %016h", index, entry,
                       old_entry));
      else if (response === OKAY && entry !== {new_high, old_entry[31:0]} && entry !== {new_high, 32'd0})
        fail($sformatf("LUT[%0d] reads %016h after a write answered OKAY across rst_n, expected upper word %08h",
                       index, entry, new_high));
      lut_model[index] = entry;

      // Register read
      reg_write(ADDR_KNOT_THRESHOLD, 32'h0000_03C3);
      late_host_access(1'b0, ADDR_KNOT_THRESHOLD, '0, falls[fall], response, data);
      outcomes = {outcomes, ", read ", response_name(response)};
      if (response === OKAY && data[11:0] !== 12'h3C3 && data[11:0] !== KNOT_THRESHOLD_RESET[11:0])
        fail($sformatf("KNOT_THRESHOLD read across rst_n returns 0x%03h with OKAY", data[11:0]));
      knot_threshold_value = KNOT_THRESHOLD_RESET;

      // LUT read
      late_host_access(1'b0, lut_address(index, 1'b1), '0, falls[fall], response, data);
      outcomes = {outcomes, ", LUT read ", response_name(response)};
      if (response === OKAY && data !== lut_model[index][63:32])
        fail($sformatf("LUT[%0d].HI read across rst_n returns 0x%08h with OKAY, expected 0x%08h", index, data,
                       lut_model[index][63:32]));
      $display("rst_n %0.1f ns before the address edge: write %s", falls[fall], outcomes);
      check_configuration();
    end
  endtask

  // CASE FLOW

  // Disabled entries need only the upper word, which holds the enable bit.
  task automatic program_case();
    bit saved_jitter;
    saved_jitter = axi_jitter;
    axi_jitter = 1'b0;
    for (int index = 0; index < lut_limit; index++) begin
      if (lut_entries[index][63])
        lut_write(index, lut_entries[index]);
      else
        lut_write_high(index, lut_entries[index][63:32]);
    end
    reg_write(ADDR_LAST_ROW, case_last_row);
    last_row_value = case_last_row;
    reg_write(ADDR_KNOT_THRESHOLD, case_knot_threshold);
    knot_threshold_value = case_knot_threshold;
    axi_jitter = saved_jitter;
  endtask

  // Writes only the entries below 40 x SLOTS that differ from what the LUT is known to hold. Disabled entries differ
  // only in the enable bit.
  task automatic program_changes();
    for (int index = 0; index < lut_limit; index++) begin
      if (lut_known[index] && (lut_model[index] === lut_entries[index] || (!lut_model[index][63] && !lut_entries[index][63])))
        continue;
      if (lut_entries[index][63])
        lut_write(index, lut_entries[index]);
      else
        lut_write_high(index, lut_entries[index][63:32]);
    end
    reg_write(ADDR_LAST_ROW, case_last_row);
    last_row_value = case_last_row;
    reg_write(ADDR_KNOT_THRESHOLD, case_knot_threshold);
    knot_threshold_value = case_knot_threshold;
  endtask

  task automatic bring_up(string name, int reset_edges);
    load_case(name);
    cycle_limit = 60000 + 16000 * frames;
    record_limit = record_count;
    power_on_reset(reset_edges);
    program_case();
    check_configuration();
  endtask

  task automatic start_stream();
    set_run(1'b1);
    pix_limit = beat_count;
  endtask

  task automatic wait_for_records(int count, int timeout);
    int start;
    start = cycle;
    while (record_index < count && cycle - start < timeout)
      wait_cycles(16);
    if (record_index < count)
      fail($sformatf("only %0d of %0d records after %0d cycles (%0d of %0d beats accepted), next expected %016h last %b",
                     record_index, count, timeout, pix_index, pix_limit, expect_records[record_index][63:0],
                     expect_records[record_index][64]));
  endtask

  task automatic wait_for_stream(int timeout);
    int start;
    start = cycle;
    while (pix_index < pix_limit && cycle - start < timeout)
      wait_cycles(16);
    if (pix_index < pix_limit)
      fail($sformatf("only %0d of %0d beats accepted after %0d cycles", pix_index, pix_limit, timeout));
  endtask

  task automatic wait_for_frame_count(int wanted, int timeout);
    logic [31:0] data;
    int start;
    start = cycle;
    reg_read(ADDR_FRAME_COUNT, data);
    while (data[15:0] != 16'(wanted) && cycle - start < timeout) begin
      wait_cycles(64);
      reg_read(ADDR_FRAME_COUNT, data);
    end
    if (data[15:0] != 16'(wanted))
      fail($sformatf("FRAME_COUNT is %0d after %0d cycles, expected %0d", data[15:0], timeout, wanted));
  endtask

  task automatic finish_case(int frames_counted, bit check_status);
    sink_mode = SINK_READY;
    pix_gap_percent = 0;
    wait_for_stream(20000 + 2 * (pix_limit - pix_index));
    wait_for_records(record_limit, 20000);
    wait_for_frame_count(frames_counted, 12000);
    wait_cycles(DRAIN_CYCLES);
    if (record_index != record_limit)
      fail($sformatf("%0d records taken, expected %0d", record_index, record_limit));
    if (check_status) begin
      reg_check(ADDR_STATUS, 32'h7, {29'd0, 1'b0, expected_frame_cut, expected_rejects > 0}, "STATUS");
      reg_check(ADDR_REJECT_COUNT, 32'hFFFF, expected_rejects > 32'hFFFF ? 32'hFFFF : expected_rejects, "REJECT_COUNT");
    end
    reg_check(ADDR_FRAME_COUNT, 32'hFFFF, frames_counted, "FRAME_COUNT");
    check_configuration();
    $display("%0d beats and %0d records by cycle %0d", pix_index, record_index, cycle);
    if (holds > 0)
      $display("%0d holds of res_tready, %0d with a lasting stall, %0d froze the pixel stream", holds, lasting_stalls,
               freezes);
  endtask

  // A stall counts only once STATUS.STALLED has read 1 for STALL_CONFIRM_CYCLES, because the window queue's stall
  // clears by itself and padded frames keep pix_tready low without one. The result buffer's stall then holds until
  // res_tready rises.
  task automatic hold_until_stalled(int limit, output bit stalled);
    int start;
    int first_stalled;
    int remaining;
    logic [31:0] status;
    sink_mode = SINK_HOLD;
    stall_confirmed = 1'b0;
    holds++;
    start = cycle;
    first_stalled = -1;
    remaining = record_limit - record_index;
    while (!stall_confirmed && cycle - start < limit) begin
      wait_cycles(32);
      reg_read(ADDR_STATUS, status);
      if (!status[2])
        first_stalled = -1;
      else if (first_stalled < 0)
        first_stalled = cycle;
      else if (cycle - first_stalled >= STALL_CONFIRM_CYCLES)
        stall_confirmed = 1'b1;
    end
    stalled = stall_confirmed;
    if (!stalled) begin
      if (remaining > MUST_STALL_RECORDS)
        fail($sformatf("res_tready held low for %0d cycles with %0d records to come, and no lasting STATUS.STALLED",
                       cycle - start, remaining));
      else
        $display("hold of res_tready ended at beat %0d without a lasting stall, %0d records to come", pix_index,
                 remaining);
      return;
    end

    // Row buffer fills
    lasting_stalls++;
    start = cycle;
    while (!frozen && pix_index < pix_limit && cycle - start < FREEZE_LIMIT)
      wait_cycles(8);
    if (!frozen && pix_index < pix_limit)
      fail($sformatf("pix_tready still takes beats %0d cycles into a stall with res_tready low", FREEZE_LIMIT));
    freezes += int'(frozen);
  endtask

  task automatic release_hold(int mode);
    stall_confirmed = 1'b0;
    sink_mode = mode;
  endtask

  // Plays a frame of the case once more at the end of the stream. Records depend on the frame and the LUT alone.
  task automatic replay_frame(int source);
    if (frames >= MAX_FRAMES || beat_count + frame_beats[source] > MAX_BEATS ||
        record_count + frame_records[source] > MAX_RECORDS) begin
      fail($sformatf("no room to replay frame %0d", source));
      return;
    end
    for (int beat = 0; beat < frame_beats[source]; beat++)
      stream_beats[beat_count + beat] = stream_beats[frame_first_beat[source] + beat];
    for (int record = 0; record < frame_records[source]; record++)
      expect_records[record_count + record] = expect_records[frame_first_record[source] + record];
    frame_beats[frames] = frame_beats[source];
    frame_records[frames] = frame_records[source];
    beat_count += frame_beats[source];
    record_count += frame_records[source];
    frames++;
    frame_first_beat[frames] = beat_count;
    frame_first_record[frames] = record_count;
    record_limit = record_count;
    expected_frames++;
    cycle_limit += 16000;
    $display("frame %0d replayed as frame %0d", source, frames - 1);
  endtask

  // One frame's records do not fill the result buffer, so a hold needs the next frame too.
  task automatic replay_last_frame();
    replay_frame(frames - 1);
  endtask

  // Each record of frames 1 to count - 1 must come at the same cycle against its frame's first beat as the record
  // of frame 0 in the same place. The frames must have the same LUT and come back to back at full rate.
  task automatic check_frame_timing(int count);
    int first;
    int shift;
    int moved;
    int total;
    real mean;
    for (int frame = 0; frame < count; frame++) begin
      first = frame_first_record[frame];
      mean = 0.0;
      for (int record = first; record < frame_first_record[frame + 1]; record++)
        mean += record_cycle[record] - frame_start_cycle[frame];
      mean /= frame_records[frame];
      $display("frame %0d: records %0d to %0d cycles after its first beat, %0.2f on average", frame,
               record_cycle[first] - frame_start_cycle[frame],
               record_cycle[frame_first_record[frame + 1] - 1] - frame_start_cycle[frame], mean);
    end
    for (int frame = 1; frame < count; frame++) begin
      if (frame_records[frame] != frame_records[0]) begin
        fail($sformatf("frame %0d has %0d records and frame 0 %0d, so their times cannot be compared", frame,
                       frame_records[frame], frame_records[0]));
        continue;
      end
      moved = 0;
      total = 0;
      for (int record = 0; record < frame_records[0]; record++) begin
        shift = (record_cycle[frame_first_record[frame] + record] - frame_start_cycle[frame]) -
                (record_cycle[record] - frame_start_cycle[0]);
        moved += int'(shift != 0);
        total += shift;
      end
      if (moved > 0)
        fail($sformatf("%0d of the %0d records of frame %0d come at other times against its first beat than in frame 0, %0.2f cycles later on average",
                       moved, frame_records[0], frame, real'(total) / frame_records[0]));
    end
  endtask

  task automatic check_silence();
    if (pix_index >= pix_limit && record_index < record_limit && cycle - last_record_cycle > SILENCE_CYCLES) begin
      fail($sformatf("no record for %0d cycles at record %0d of %0d", SILENCE_CYCLES, record_index, record_limit));
      finish_run();
    end
  endtask

  // TESTS

  // Frames 0 to 4 come back to back with both streams at full rate. Frames 5 to 7 take the stall and then run at
  // full rate again.
  task automatic test_workload();
    int limit;
    bit stalled;
    real stall_start_ns;
    real stall_end_ns;
    bring_up("workload", RESET_CYCLES);
    if (frames != 2 || frame_records[0] == 0 || frame_beats[0] != frame_beats[1])
      fail("the workload case needs two full frames with records");
    for (int frame = 2; frame < 8; frame++)
      replay_frame(frame % 2);
    sink_mode = SINK_READY;

    // Frame 0 may hold pix_tready low while the loader starts, so the steady rule begins with frame 1.
    steady_from_beat = frame_first_beat[1];
    steady_to_beat = frame_first_beat[5];
    start_stream();

    // Frame 0 at full rate
    limit = cycle + 3 * frame_beats[0] + 4000;
    while (frames_done < 1 && cycle < limit)
      wait_cycles(16);
    if (frames_done < 1) begin
      fail("frame 0 did not complete");
      finish_run();
    end
    $display("FIGURE frame_cycles %0d", frame_end_cycle[0] - first_beat_cycle);
    $display("FIGURE load_start_ns %0.1f", first_beat_ns + 1024.0 * period_ns);
    $display("FIGURE load_end_ns %0.1f", first_beat_ns + 8192.0 * period_ns);

    // Frames 1 to 4 at full rate
    limit = cycle + 5 * frame_beats[0];
    while (frames_done < 5 && cycle < limit)
      wait_cycles(16);
    if (frames_done < 5) begin
      fail($sformatf("only %0d of 5 frames complete at full rate", frames_done));
      finish_run();
    end
    check_frame_timing(5);
    $display("pix_tready low in %0d cycles of frames 1 to 4", steady_lows);

    // Held result stream, no host access in the stalled window
    hold_until_stalled(40000, stalled);
    if (!stalled) begin
      fail("no lasting stall for the stalled window");
      finish_run();
    end
    $display("stall confirmed at beat %0d, record %0d", pix_index, record_index);
    wait_cycles(32);
    stall_start_ns = now_ns();
    wait_cycles(STALL_WINDOW_CYCLES);
    stall_end_ns = now_ns();
    reg_check(ADDR_STATUS, STATUS_STALLED, STATUS_STALLED, "STATUS at the end of the stalled window");
    $display("FIGURE stall_start_ns %0.1f", stall_start_ns);
    $display("FIGURE stall_end_ns %0.1f", stall_end_ns);
    release_hold(SINK_READY);

    // Full rate after the stall, with the row buffer full, from the next frame on
    steady_lows = 0;
    steady_from_beat = frame_first_beat[frame_of_beat(pix_index) + 1];
    steady_to_beat = beat_count;
    if (steady_from_beat >= beat_count)
      fail("no frame left to run at full rate after the stall");
    $display("stall released at beat %0d, steady from beat %0d", pix_index, steady_from_beat);
    finish_case(expected_frames, 1'b1);
    $display("pix_tready low in %0d cycles after the stall", steady_lows);
  endtask

  task automatic backpressure_traffic(int hold_percent, int gap_percent);
    bit stalled;
    int segment_end;
    int percents [4];
    percents = '{20, 50, 80, 95};
    pix_gap_percent = gap_percent;
    pix_gap_max = 8;
    while (record_index < record_limit) begin
      if (record_limit - record_index > 600 && random_below(RANDOM_TEST, 100) < hold_percent) begin
        hold_until_stalled(40000, stalled);
        if (stalled)
          wait_cycles(random_between(RANDOM_TEST, 64, 1024));
      end
      release_hold(SINK_RANDOM);
      sink_percent = percents[random_below(RANDOM_TEST, 4)];
      segment_end = cycle + random_between(RANDOM_TEST, 300, 2500);
      while (cycle < segment_end && record_index < record_limit) begin
        wait_cycles(16);
        check_silence();
      end
    end
  endtask

  task automatic test_backpressure();
    bit stalled;
    bring_up("backpressure", RESET_CYCLES);
    axi_jitter = 1'b1;
    pix_gap_percent = 20;
    pix_gap_max = 8;
    start_stream();
    hold_until_stalled(40000, stalled);
    if (stalled)
      wait_cycles(500);
    backpressure_traffic(30, 20);
    finish_case(expected_frames, 1'b1);
  endtask

  task automatic test_adjacent_windows();
    bring_up("adjacent_windows", RESET_CYCLES);
    sink_mode = SINK_READY;
    start_stream();
    finish_case(expected_frames, 1'b1);
  endtask

  task automatic test_frames_rows();
    bring_up("frames_rows", RESET_CYCLES);
    start_stream();
    backpressure_traffic(25, 10);
    finish_case(expected_frames, 1'b1);
  endtask

  // Pulses near the rate at which records arrive keep the result buffer at its threshold, so the stall rises and
  // falls at many phases.
  task automatic test_stall_sweep();
    bit stalled;
    int period;
    int stalled_reads;
    int reads;
    logic [31:0] status;
    bring_up("stall_sweep", RESET_CYCLES);
    replay_last_frame();
    start_stream();
    hold_until_stalled(40000, stalled);
    if (!stalled)
      fail("the first hold gave no lasting stall");
    period = 24;
    stalled_reads = 0;
    reads = 0;
    while (pix_index < pix_limit) begin
      if (period % 4 != 3) begin
        release_hold(SINK_PULSE);
        sink_period = period;
      end else begin
        release_hold(SINK_BURST);
        sink_high = random_between(RANDOM_TEST, 1, 4);
        sink_low = random_between(RANDOM_TEST, 16, 64);
      end
      repeat (12) begin
        wait_cycles(32);
        reg_read(ADDR_STATUS, status);
        stalled_reads += int'(status[2]);
        reads++;
      end
      period = period >= 56 ? 24 : period + 2;
    end
    $display("STATUS.STALLED read as 1 in %0d of %0d reads during the sweep", stalled_reads, reads);
    finish_case(expected_frames, 1'b1);
  endtask

  task automatic test_early_tuser();
    bring_up("early_tuser", RESET_CYCLES);
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    pix_gap_percent = 5;
    pix_gap_max = 4;
    start_stream();
    wait_for_records(record_limit, 12000 * frames);
    finish_case(expected_frames, 1'b1);

    // Clearing FRAME_CUT alone
    reg_write(ADDR_STATUS, STATUS_FRAME_CUT);
    reg_check(ADDR_STATUS, STATUS_FRAME_CUT | STATUS_LUT_REJECT, {30'd0, 1'b0, expected_rejects > 0},
              "STATUS after clearing FRAME_CUT");
  endtask

  task automatic test_lut_rules();
    bring_up("lut_rules", RESET_CYCLES);
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    start_stream();
    wait_for_records(record_limit, 12000 * frames);
    finish_case(expected_frames, 1'b1);

    // Clearing LUT_REJECT and REJECT_COUNT
    reg_write(ADDR_STATUS, STATUS_LUT_REJECT);
    reg_check(ADDR_STATUS, STATUS_FRAME_CUT | STATUS_LUT_REJECT, {30'd0, expected_frame_cut, 1'b0},
              "STATUS after clearing LUT_REJECT");
    reg_check(ADDR_REJECT_COUNT, 32'hFFFF, 32'h0, "REJECT_COUNT after clearing LUT_REJECT");
  endtask

  // The updates must land soon after their record, so neither stream is held back.
  task automatic test_lut_update();
    bring_up("lut_update", RESET_CYCLES);
    if (update_count == 0)
      fail("the lut_update case has no updates");
    sink_mode = SINK_READY;
    start_stream();
    wait_for_records(update_after, 12000 * frames);
    $display("LUT updates start after record %0d, at beat %0d", record_index, pix_index);
    for (int update = 0; update < update_count; update++)
      lut_write(int'(update_index[update]), update_value[update]);
    $display("LUT updates end after record %0d, at beat %0d", record_index, pix_index);
    finish_case(expected_frames, 1'b1);
    for (int update = 0; update < update_count; update++)
      lut_check(int'(update_index[update]));
  endtask

  task automatic test_random();
    int choice;
    logic [31:0] status;
    bring_up("random", RESET_CYCLES);
    axi_jitter = 1'b1;
    pix_gap_percent = random_between(RANDOM_TEST, 0, 30);
    pix_gap_max = random_between(RANDOM_TEST, 1, 12);
    start_stream();

    // Random result timing and host reads
    while (record_index < record_limit) begin
      choice = random_below(RANDOM_TEST, 10);
      if (choice < 2 && record_limit - record_index > 600) begin
        sink_mode = SINK_HOLD;
      end else if (choice < 8) begin
        sink_mode = SINK_RANDOM;
        sink_percent = random_between(RANDOM_TEST, 10, 100);
      end else begin
        sink_mode = SINK_READY;
      end
      repeat (random_between(RANDOM_TEST, 4, 40)) begin
        choice = random_below(RANDOM_TEST, 4);
        if (choice == 0) begin
          reg_read(ADDR_STATUS, status);
        end else if (choice == 1) begin
          check_configuration();
        end else begin
          lut_check(random_below(RANDOM_TEST, lut_limit));
        end
      end
      check_silence();
    end
    finish_case(expected_frames, 1'b1);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    int unused_offsets [6];
    unused_offsets = '{'h018, 'h020, 'h07C, 'h400, 'h800, 'hFFC};
    cycle_limit = 200000;
    power_on_reset(RESET_CYCLES);

    // Reset values
    reg_check(ADDR_CTRL, 32'h1, 32'h0, "CTRL after reset");
    reg_check(ADDR_LAST_ROW, 32'h1FF, LAST_ROW_RESET, "LAST_ROW after reset");
    reg_check(ADDR_KNOT_THRESHOLD, 32'hFFF, KNOT_THRESHOLD_RESET, "KNOT_THRESHOLD after reset");
    reg_check(ADDR_STATUS, 32'h7, 32'h0, "STATUS after reset");
    reg_check(ADDR_FRAME_COUNT, 32'hFFFF, 32'h0, "FRAME_COUNT after reset");
    reg_check(ADDR_REJECT_COUNT, 32'hFFFF, 32'h0, "REJECT_COUNT after reset");
    reg_check(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    lut_write_high(20, 32'h0000_0020);
    lut_check(20);

    // Entries that the loader reads
    // These are written disabled before RUN, which starts the reads of the first frame, because the LUT
    // has no reset value. Without a case, lut_limit covers 12 slots, the most that the bench takes.
    for (int index = 0; index < lut_limit; index++)
      lut_write_high(index, 32'h0);

    // Read and write
    set_run(1'b1);
    reg_check(ADDR_CTRL, 32'h1, 32'h1, "CTRL");
    set_run(1'b0);
    reg_check(ADDR_CTRL, 32'h1, 32'h0, "CTRL");
    reg_write(ADDR_LAST_ROW, 32'h0AA);
    reg_check(ADDR_LAST_ROW, 32'h1FF, 32'h0AA, "LAST_ROW");
    reg_write(ADDR_LAST_ROW, 32'h155);
    reg_check(ADDR_LAST_ROW, 32'h1FF, 32'h155, "LAST_ROW");
    reg_write(ADDR_KNOT_THRESHOLD, 32'hA5C);
    reg_check(ADDR_KNOT_THRESHOLD, 32'hFFF, 32'hA5C, "KNOT_THRESHOLD");
    reg_write(ADDR_KNOT_THRESHOLD, 32'h5A3);
    reg_check(ADDR_KNOT_THRESHOLD, 32'hFFF, 32'h5A3, "KNOT_THRESHOLD");

    // Byte strobes
    write_expect(ADDR_LAST_ROW, 32'h0000_01FF, 4'b0001, OKAY);
    reg_check(ADDR_LAST_ROW, 32'h1FF, 32'h1FF, "LAST_ROW after a write of byte 0");
    write_expect(ADDR_LAST_ROW, 32'h0000_0000, 4'b0010, OKAY);
    reg_check(ADDR_LAST_ROW, 32'h1FF, 32'h0FF, "LAST_ROW after a write of byte 1");
    write_expect(ADDR_LAST_ROW, 32'h0000_0000, 4'b1100, OKAY);
    reg_check(ADDR_LAST_ROW, 32'h1FF, 32'h0FF, "LAST_ROW after a write of bytes 2 and 3");
    write_expect(ADDR_KNOT_THRESHOLD, 32'h0000_0FFF, 4'b0010, OKAY);
    reg_check(ADDR_KNOT_THRESHOLD, 32'hFFF, 32'hFA3, "KNOT_THRESHOLD after a write of byte 1");
    write_expect(ADDR_KNOT_THRESHOLD, 32'h0000_0000, 4'b0000, OKAY);
    reg_check(ADDR_KNOT_THRESHOLD, 32'hFFF, 32'hFA3, "KNOT_THRESHOLD after a write with no strobe");
    run_state = RUN_CHANGING;
    write_expect(ADDR_CTRL, 32'h0000_0001, 4'b1110, OKAY);
    run_state = RUN_OFF;
    reg_check(ADDR_CTRL, 32'h1, 32'h0, "CTRL after a write without byte 0");
    last_row_value = 32'h0FF;
    knot_threshold_value = 32'hFA3;

    // Address bits 1:0 ignored
    reg_check(ADDR_KNOT_THRESHOLD + 13'd1, 32'hFFF, 32'hFA3, "KNOT_THRESHOLD at offset 0x009");
    reg_check(ADDR_KNOT_THRESHOLD + 13'd3, 32'hFFF, 32'hFA3, "KNOT_THRESHOLD at offset 0x00B");
    reg_write(ADDR_LAST_ROW + 13'd2, 32'h0000_0107);
    last_row_value = 32'h107;
    reg_check(ADDR_LAST_ROW, 32'h1FF, 32'h107, "LAST_ROW after a write at offset 0x006");

    // Read-only and write-one-to-clear registers
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_check(ADDR_STATUS, 32'h7, 32'h0, "STATUS after a write of ones");
    reg_write(ADDR_FRAME_COUNT, 32'hFFFF_FFFF);
    reg_check(ADDR_FRAME_COUNT, 32'hFFFF, 32'h0, "FRAME_COUNT after a write");
    reg_write(ADDR_REJECT_COUNT, 32'hFFFF_FFFF);
    reg_check(ADDR_REJECT_COUNT, 32'hFFFF, 32'h0, "REJECT_COUNT after a write");
    reg_write(ADDR_ID, 32'h0);
    reg_check(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write");

    // Unused offsets
    foreach (unused_offsets[index]) begin
      reg_check(13'(unused_offsets[index]), 32'hFFFFFFFF, 32'h0, $sformatf("unused offset 0x%03h", unused_offsets[index]));
      reg_write(13'(unused_offsets[index]), 32'hFFFF_FFFF);
      reg_check(13'(unused_offsets[index]), 32'hFFFFFFFF, 32'h0,
                $sformatf("unused offset 0x%03h after a write", unused_offsets[index]));
    end
    check_configuration();
    reg_check(ADDR_STATUS, 32'h7, 32'h0, "STATUS after writes to unused offsets");

    // Whole LUT
    for (int index = 0; index < LUT_WORDS; index++)
      lut_write(index, {12'(index), 20'hA5A5A ^ 20'(index * 7), 32'h1234_5678 ^ 32'(index * 32'h0101_0103)});
    lut_check_all();

    // Strobe rule and shared holding register
    lut_write_low(3, 32'hCAFE_0003);
    write_expect(lut_address(5, 1'b0), 32'hDEAD_BEEF, 4'b0111, SLVERR);
    write_expect(lut_address(5, 1'b1), 32'hDEAD_BEEF, 4'b1110, SLVERR);
    write_expect(lut_address(5, 1'b1), 32'hDEAD_BEEF, 4'b0000, SLVERR);
    lut_check(5);
    lut_check(3);
    lut_write_high(9, 32'h0BAD_0009);
    lut_check(9);
    lut_check(3);
    lut_check(5);

    // LO reads from the SRAM
    lut_write_low(11, 32'h5555_AAAA);
    lut_check(11);
    lut_write_high(12, 32'h0000_0012);
    lut_check(11);
    lut_check(12);

    // Write and read together
    fork
      axi_write(ADDR_KNOT_THRESHOLD, 32'h0000_0321, 4'b1111, write_response);
      axi_read(ADDR_KNOT_THRESHOLD, data, read_response);
    join
    knot_threshold_value = 32'h321;
    if (write_response !== OKAY || read_response !== OKAY)
      fail($sformatf("write and read together: %s and %s", response_name(write_response), response_name(read_response)));
    else if (data[11:0] !== 12'h321)
      fail($sformatf("KNOT_THRESHOLD read presented with its write returns 0x%03h, expected 0x321", data[11:0]));
    if (read_response_cycle < write_response_cycle)
      fail("the read presented with a write was answered first");
    fork
      lut_write_low(19, 32'h7777_0013);
      axi_read(lut_address(19, 1'b0), data, read_response);
    join
    if (data !== lut_model[19][31:0])
      fail($sformatf("LUT[19].LO read presented with a LO write returns 0x%08h, expected the SRAM's 0x%08h", data,
                     lut_model[19][31:0]));
    fork
      lut_write_high(19, 32'h8888_0013);
      axi_read(lut_address(19, 1'b1), data, read_response);
    join
    if (data !== 32'h8888_0013)
      fail($sformatf("LUT[19].HI read presented with its write returns 0x%08h, expected 0x88880013", data));
    lut_check(19);

    // Responses cut by rst_cfg_n, and a write's data after a core reset
    cfg_reset_during_response(1'b0);
    cfg_reset_during_response(1'b1);
    core_reset_between_address_and_data();

    // Core reset just before an address edge
    core_reset_at_address_edges(27);
    lut_check(19);
    check_configuration();
    reg_check(ADDR_STATUS, 32'h7, 32'h0, "STATUS at the end");
  endtask

  task automatic test_resets();
    int spare;
    bring_up("resets", RESET_CYCLES);
    if (frames < 3)
      fail("the resets case needs three frames");
    spare = lut_limit < LUT_WORDS ? lut_limit : LUT_WORDS - 1;
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    start_stream();

    // rst_cfg_n alone, cutting a read and a write
    wait_for_beat(frame_first_beat[0] + frame_beats[0] / 3);
    lut_write(spare, 64'h0123_4567_89AB_CDEF);
    cfg_reset_during_access(spare, 3, RESET_CYCLES, 1'b0);
    cfg_reset_during_access(spare, 5, RESET_CYCLES, 1'b1);

    // rst_n alone, cutting a write
    wait_for_beat(frame_first_beat[1] + frame_beats[1] / 2);
    core_reset_during_access(spare, 4, RESET_CYCLES, 1'b1, 1'b1);
    $display("rst_n at beat %0d, records resume with frame %0d", pix_index, restart_frame);

    // Later frames and the whole LUT
    finish_case(expected_frames - restart_frame, expected_rejects == 0 && !expected_frame_cut);
    lut_check_all();

    // First frames after a core reset
    test_first_frames();
  endtask

  task automatic report_first_frame(int frame);
    int cycles;
    cycles = frame_end_cycle[frame] - first_beat_cycle;
    $display("first frame after a core reset, frame %0d of %s: %0d cycles from the first beat to the last record", frame,
             case_name, cycles);
    if (cycles > FRAME_CYCLE_LIMIT)
      fail($sformatf("frame %0d of %s takes %0d cycles from its first beat to its last record, more than %0d", frame,
                     case_name, cycles, FRAME_CYCLE_LIMIT));
  endtask

  // Both resets at their minimum length, and frame 0 of first_frames. Then rst_n alone, after which the host
  // rewrites the LUT, and frame 1. Both frames are the first after a core reset, and their dot rows open at origin
  // row 0 behind empty dot rows.
  task automatic test_first_frames();
    cfg_drive();
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    run_state = RUN_OFF;
    core_register_reset();
    hold_resets(1'b1, 1'b1, RESET_MINIMUM);
    pix_limit = 0;
    pix_index = 0;
    load_case("first_frames");
    if (frames != 2 || update_count == 0 || update_after != frame_records[0])
      fail("the first_frames case needs two frames and LUT updates after frame 0");
    cycle_limit = cycle + 80000;
    record_index = 0;
    frames_done = 0;
    record_limit = frame_first_record[1];
    program_changes();
    check_configuration();

    // Frame 0
    first_beat_cycle = -1;
    set_run(1'b1);
    pix_limit = frame_first_beat[1];
    wait_for_records(record_limit, 3 * frame_beats[0]);
    report_first_frame(0);
    wait_cycles(DRAIN_CYCLES);

    // rst_n alone, LUT rewritten, frame 1
    cfg_drive();
    rst_n = 1'b0;
    core_reset_bookkeeping();
    hold_resets(1'b1, 1'b0, RESET_MINIMUM);
    for (int update = 0; update < update_count; update++)
      lut_write(int'(update_index[update]), update_value[update]);
    first_beat_cycle = -1;
    record_limit = record_count;
    restart_after_core_reset();
    pix_limit = beat_count;
    wait_for_records(record_limit, 3 * frame_beats[1]);
    report_first_frame(1);
    finish_case(1, 1'b1);
  endtask

  task automatic wait_for_beat(int beat);
    int start;
    start = cycle;
    while (pix_index < beat && cycle - start < 40000)
      wait_cycles(4);
    if (pix_index < beat)
      fail($sformatf("beat %0d not reached", beat));
  endtask

  task automatic test_reset_lengths();
    int spare;
    int span;
    bring_up("backlog_cuts", RESET_MINIMUM);
    cycle_limit = 400000;
    spare = lut_limit < LUT_WORDS ? lut_limit : LUT_WORDS - 1;
    lut_write(spare, 64'h0246_8ACE_1357_9BDF);

    // Access length
    span = cycle;
    write_expect(lut_address(spare, 1'b1), lut_model[spare][63:32], 4'b1111, OKAY);
    span = cycle - span;
    lut_check(spare);
    span = span + 2;
    $display("a LUT write takes %0d clk cycles", span - 2);

    for (int offset = 0; offset <= span; offset++) begin
      cfg_reset_during_access(spare, offset, RESET_MINIMUM, 1'b1);
      cfg_reset_during_access(spare, offset, RESET_MINIMUM, 1'b0);
      core_reset_during_access(spare, offset, RESET_MINIMUM, 1'b1, 1'b0);
      core_reset_during_access(spare, offset, RESET_MINIMUM, 1'b0, 1'b0);
      both_resets_during_write(spare, offset, RESET_MINIMUM);
    end
    $display("accesses cut by rst_cfg_n: %0d OKAY, %0d no response", cut_outcomes[0][OKAY], cut_outcomes[0][NO_RESPONSE]);
    $display("accesses cut by rst_n: %0d OKAY, %0d SLVERR", cut_outcomes[1][OKAY], cut_outcomes[1][SLVERR]);
    $display("writes cut by both resets: %0d OKAY, %0d no response", cut_outcomes[2][OKAY], cut_outcomes[2][NO_RESPONSE]);

    // Traffic after minimum-length resets
    restart_after_core_reset();
    pix_limit = beat_count;
    sink_mode = SINK_RANDOM;
    sink_percent = 90;
    finish_case(expected_frames, 1'b1);
    lut_check_all();
  endtask

  // WATCHDOG

  initial begin : watchdog
    forever begin
      repeat (1024)
        @(posedge clk);
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: no verdict after %0d cycles (beat %0d of %0d, record %0d of %0d)", cycle, pix_index,
                       pix_limit, record_index, record_limit));
        finish_run();
      end
    end
  end

  // MAIN

  initial begin : main
    string test_name;
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    foreach (lut_known[index])
      lut_known[index] = 1'b0;
    foreach (cut_outcomes[kind, response])
      cut_outcomes[kind][response] = 0;
    $display("test %s, seed %0d", test_name, seed);
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "adjacent_windows": test_adjacent_windows();
      "frames_rows": test_frames_rows();
      "stall_sweep": test_stall_sweep();
      "early_tuser": test_early_tuser();
      "lut_rules": test_lut_rules();
      "lut_update": test_lut_update();
      "resets": test_resets();
      "reset_lengths": test_reset_lengths();
      "random": test_random();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
