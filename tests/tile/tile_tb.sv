`timescale 1ns/1ps

module tile_tb #(
  parameter int SLOTS = 9
);

  localparam int LATENCY = 5;                  // sampling edge to push edge, in unfrozen edges
  localparam int MAX_LINES = 65536;
  localparam int MAX_LOADS = 4096;
  localparam int MAX_PUSHES = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  // CASE FILES
  logic [147:0] beat_line [MAX_LINES];
  logic [72:0]  load_line [MAX_LOADS];        // lines to wait for, pair mark, dot row start, slot, set
  logic [175:0] push_line [MAX_PUSHES];
  logic [31:0]  meta [16];
  string        case_dir;
  int           beat_count;
  int           load_count;
  int           push_count;
  int           frame_count;

  // DEVICE UNDER TEST
  logic         bc_valid = 1'b0;
  logic         bc_sof = 1'b0;
  logic         bc_cut = 1'b0;
  logic [8:0]   bc_row = '0;
  logic [4:0]   bc_col = '0;
  logic [127:0] bc_data = '0;
  logic         bc_closes = 1'b0;
  logic         prm_valid = 1'b0;
  logic [3:0]   prm_slot = '0;
  logic [50:0]  prm_data = '0;
  logic         prm_ready;
  logic         stall = 1'b0;
  logic         win_valid;
  logic [8:0]   win_dot;
  logic         win_cut;
  logic [4:0]   win_col;
  logic [7:0]   win_row;
  logic [11:0]  win_offset;
  logic [139:0] win_data;
  logic [3:0]   scan_out;

  moment_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .bc_valid   (bc_valid),
    .bc_sof     (bc_sof),
    .bc_cut     (bc_cut),
    .bc_row     (bc_row),
    .bc_col     (bc_col),
    .bc_data    (bc_data),
    .prm_valid  (prm_valid),
    .prm_slot   (prm_slot),
    .prm_data   (prm_data),
    .prm_ready  (prm_ready),
    .stall      (stall),
    .win_valid  (win_valid),
    .win_dot    (win_dot),
    .win_cut    (win_cut),
    .win_col    (win_col),
    .win_row    (win_row),
    .win_offset (win_offset),
    .win_data   (win_data),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // STALL SOURCE
  // The stall pin plays the edge-1 register, and stall_copy is the feeder's
  // own edge-2 copy, so the feeder and loader freeze with the tile.
  logic [31:0] random_state = 32'h2545f491;
  int          burst = 0;
  int          stall_percent = 8;
  int          stall_period = 0;
  int          stall_length = 1;
  int          phase = 0;
  logic        stall_copy = 1'b0;
  logic        quiet = 1'b0;

  function automatic logic [31:0] next_random(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  always @(posedge clk) begin
    random_state <= next_random(random_state);
    stall_copy <= stall;
    phase <= (phase + 1 < stall_period) ? phase + 1 : 0;
    if (!rst_n || quiet) begin
      stall <= 1'b0;
    end else if (stall_period > 0) begin
      stall <= (phase < stall_length);
    end else if (burst > 0) begin
      burst <= burst - 1;
      stall <= 1'b1;
    end else if (random_state[7:0] < 8'(stall_percent * 256 / 100)) begin
      burst <= (random_state[12:8] < 5'd3) ? 40 : int'(random_state[10:8]);
      stall <= 1'b1;
    end else begin
      stall <= 1'b0;
    end
  end

  // LOADER
  // A dot row starts only when prm_ready has been sampled high at least
  // load_gap edges after the previous write, because prm_ready reflects a
  // write only from the third edge after the pulse.
  int load_index = 0;
  int load_gap = 3;
  int since_write = 0;
  int line_index = 0;

  // The stall source stays low from the first load of a pair until the
  // second is written. A freeze in between would keep the first set pending,
  // and the second write would overwrite it instead of meeting its move.
  always @(posedge clk) begin
    logic [72:0] load;

    load = load_line[load_index];
    prm_valid <= 1'b0;
    if (since_write < load_gap) begin
      since_write <= since_write + 1;
    end
    if (rst_n && !stall_copy && load_index < load_count && line_index >= int'(load[72:57])) begin
      if (!load[55] || (prm_ready && since_write >= load_gap)) begin
        prm_valid <= 1'b1;
        prm_slot <= load[54:51];
        prm_data <= load[50:0];
        load_index <= load_index + 1;
        since_write <= 0;
        quiet <= load[56];
      end
    end
  end

  // FEEDER
  int frame_index = 0;

  always @(posedge clk) begin
    if (rst_n && !stall_copy) begin
      if (line_index < beat_count) begin
        logic [147:0] line;

        line = beat_line[line_index];
        if (line[144] && line[143] && load_index < int'(meta[5 + frame_index])) begin
          bc_valid <= 1'b0;
        end else begin
          bc_valid <= line[144];
          bc_closes <= line[145];
          bc_sof <= line[143];
          bc_cut <= line[142];
          bc_row <= line[141:133];
          bc_col <= line[132:128];
          bc_data <= line[127:0];
          line_index <= line_index + 1;
          if (line[144] && line[143]) begin
            frame_index <= frame_index + 1;
          end
        end
      end else begin
        bc_valid <= 1'b0;
      end
    end
  end

  // PUSH CHECK
  int   advance_count = 0;
  int   due [$];
  int   push_index = 0;
  int   errors = 0;
  int   cycles = 0;
  int   frozen = 0;
  logic win_valid_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      if (stall_copy) begin
        frozen <= frozen + 1;
      end else begin
        advance_count <= advance_count + 1;
        if (bc_valid && bc_closes) begin
          due.push_back(advance_count + 1 + LATENCY);
        end
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if ($isunknown(win_valid) || $isunknown(prm_ready)) begin
        $display("ERROR cycle %0d: win_valid or prm_ready unknown", cycles);
        errors++;
      end
      if (win_valid && win_valid_before) begin
        $display("ERROR cycle %0d: win_valid high for two cycles", cycles);
        errors++;
      end
      if (win_valid) begin
        check_push();
      end
      win_valid_before = win_valid;
    end
  end

  task automatic check_push();
    logic [175:0] expected;
    logic [175:0] seen;
    int           due_count;

    seen = {1'b0, win_cut, win_dot, win_col, win_row, win_offset, win_data};
    if (push_index >= push_count) begin
      $display("ERROR cycle %0d: unexpected push of dot %0d", cycles, win_dot);
      errors++;
      return;
    end
    expected = push_line[push_index];
    if (seen !== expected) begin
      $display("ERROR push %0d: dot %0d seen %h expected %h", push_index, win_dot, seen, expected);
      errors++;
    end
    due_count = (due.size() > 0) ? due.pop_front() : -1;
    if (due_count != advance_count) begin
      $display("ERROR push %0d: after %0d unfrozen edges, due after %0d", push_index, advance_count, due_count);
      errors++;
    end
    push_index++;
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("BENCH FAIL: no +case=DIR given");
      $finish;
    end
    void'($value$plusargs("stall_percent=%d", stall_percent));
    void'($value$plusargs("stall_period=%d", stall_period));
    void'($value$plusargs("stall_length=%d", stall_length));
    void'($value$plusargs("load_gap=%d", load_gap));
    $readmemh({case_dir, "/meta.hex"}, meta);
    if ($isunknown(meta[0])) begin
      $display("BENCH FAIL: cannot read %s/meta.hex", case_dir);
      $finish;
    end
    beat_count = meta[0];
    load_count = meta[1];
    push_count = meta[2];
    frame_count = meta[3];
    if (meta[4] != SLOTS) begin
      $display("ERROR: case assumes SLOTS = %0d", meta[4]);
      errors++;
    end
    $readmemh({case_dir, "/beats.hex"}, beat_line, 0, beat_count - 1);
    $readmemh({case_dir, "/loads.hex"}, load_line, 0, load_count - 1);
    $readmemh({case_dir, "/expect.hex"}, push_line, 0, push_count - 1);

    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    while ((line_index < beat_count || load_index < load_count) && cycles < 8 * beat_count + 10000) begin
      @(posedge clk);
    end
    repeat (64) @(posedge clk);

    if (line_index < beat_count || load_index < load_count) begin
      $display("ERROR: time-out with %0d of %0d beats and %0d of %0d loads sent", line_index, beat_count, load_index, load_count);
      errors++;
    end
    if (push_index != push_count) begin
      $display("ERROR: %0d pushes seen, %0d expected", push_index, push_count);
      errors++;
    end
    if (!prm_ready) begin
      $display("ERROR: prm_ready low at the end");
      errors++;
    end
    $display("FIGURE tile_pushes %0d", push_index);
    $display("FIGURE tile_cycles %0d", cycles);
    $display("FIGURE tile_frozen_cycles %0d", frozen);
    if (errors == 0) begin
      $display("TILE TEST PASS");
      $display("BENCH PASS");
    end else begin
      $display("TILE TEST FAIL with %0d errors", errors);
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
