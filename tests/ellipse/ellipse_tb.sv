// Self-checking testbench of the ellipse unit against the model's vectors.
`timescale 1ns / 1ps
module ellipse_tb;

  localparam int MAX_ENTRIES = 8192;
  localparam int LATENCY = 29;       // from the cycle in which an entry is taken to its out_valid

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [11:0]  knot_threshold = 12'h180;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_marker = 1'b0;
  logic         in_cut = 1'b0;
  logic [4:0]   in_col = '0;
  logic [7:0]   in_row = '0;
  logic [11:0]  in_offset = '0;
  logic [139:0] in_moments = '0;
  logic         out_valid;
  logic         out_marker;
  logic [63:0]  out_record;

  ellipse_unit dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .knot_threshold (knot_threshold),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_marker      (in_marker),
    .in_cut         (in_cut),
    .in_col         (in_col),
    .in_row         (in_row),
    .in_offset      (in_offset),
    .in_moments     (in_moments),
    .out_valid      (out_valid),
    .out_marker     (out_marker),
    .out_record     (out_record)
  );

  always #4.1665 clk = ~clk;

  // VECTORS
  logic [179:0] inputs [MAX_ENTRIES];
  logic [64:0]  expects [MAX_ENTRIES];
  logic [31:0]  meta [1];
  int           entries;
  string        input_file;
  string        expect_file;

  initial begin
    if (!$value$plusargs("input=%s", input_file)) input_file = "tests/cases/ellipse/input.hex";
    if (!$value$plusargs("expect=%s", expect_file)) expect_file = "tests/cases/ellipse/expect.hex";
    $readmemh("tests/cases/ellipse/meta.hex", meta);
    $readmemh(input_file, inputs);
    $readmemh(expect_file, expects);
    entries = int'(meta[0]);
    if (entries <= 0 || entries > MAX_ENTRIES || $isunknown(inputs[entries - 1]) || $isunknown(expects[entries - 1])) begin
      $display("ERROR: vectors missing or unreadable");
      $display("0 passed, 1 failed");
      $finish;
    end
  end

  // MONITOR
  // Sampled on the falling edge, where every signal is settled for the rising edge that follows.
  longint cycle = 0;
  int     failures = 0;
  int     passes = 0;
  int     outputs = 0;
  logic   ready_before = 1'b0;
  logic   taken = 1'b0;
  longint accepted_at [$];

  always @(negedge clk) begin
    taken = in_valid && in_ready;
    if (!rst_n && in_ready) begin
      $display("ERROR: in_ready during reset in cycle %0d", cycle);
      failures++;
    end
    if (in_ready && ready_before) begin
      $display("ERROR: in_ready in two consecutive cycles, cycle %0d", cycle);
      failures++;
    end
    if (taken) begin
      accepted_at.push_back(cycle);
    end
    if (rst_n && out_valid) begin
      if (outputs >= entries) begin
        $display("ERROR: output %0d without an entry", outputs);
        failures++;
      end else if ({out_marker, out_record} !== expects[outputs]) begin
        $display("ERROR: output %0d is %017h, expected %017h", outputs, {out_marker, out_record}, expects[outputs]);
        failures++;
      end else begin
        passes++;
      end
      if (accepted_at.size() == 0 || cycle - accepted_at[0] != LATENCY) begin
        $display("ERROR: output %0d came %0d cycles after its entry", outputs,
                 accepted_at.size() == 0 ? -1 : cycle - accepted_at[0]);
        failures++;
      end
      if (accepted_at.size() != 0) void'(accepted_at.pop_front());
      outputs++;
    end
    ready_before = in_ready;
    cycle++;
  end

  // STIMULUS
  // Half of the entries follow at once, so in_ready is met on every second cycle, the rest after
  // a gap of up to 6 cycles. The unit drains and is reset before each change of the threshold,
  // so that many different windows are the first after a reset. The reset starts high, so that
  // every simulator sees its falling edge.
  int unsigned state = 32'h1234_5678;
  int          resets = 0;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) state = seed | 1;
    #1 rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int index = 0; index < entries; index++) begin
      if (inputs[index][179:168] != knot_threshold) begin
        while (outputs != index) @(posedge clk);
        #1 knot_threshold = inputs[index][179:168];
        rst_n = 1'b0;
        repeat (2) @(posedge clk);
        #1 rst_n = 1'b1;
        resets++;
      end
      if (next_random() % 2 == 0) begin
        repeat (1 + next_random() % 6) @(posedge clk);
        #1;
      end
      in_valid = 1'b1;
      {in_marker, in_cut, in_col, in_row, in_offset} = inputs[index][167:141];
      in_moments = inputs[index][139:0];
      do @(posedge clk); while (!taken);
      #1 in_valid = 1'b0;
      in_moments = 'x;
    end
    while (outputs < entries && cycle < accepted_at[$] + LATENCY + 5) @(posedge clk);
    repeat (5) @(posedge clk);
    if (outputs != entries) begin
      $display("ERROR: %0d outputs for %0d entries", outputs, entries);
      failures++;
    end
    $display("%0d resets between entries", resets);
    $display("%0d passed, %0d failed", passes, failures);
    $finish;
  end

endmodule
