// Moment tile, which accumulates the raw moments of one dot row's windows at a time.
module moment_tile #(
  parameter int SLOTS = 9
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bc_valid,
  input  logic         bc_sof,
  input  logic         bc_cut,
  input  logic [8:0]   bc_row,
  input  logic [4:0]   bc_col,
  input  logic [127:0] bc_data,

  input  logic         prm_valid,
  input  logic [3:0]   prm_slot,
  input  logic [50:0]  prm_data,
  output logic         prm_ready,

  input  logic         stall,

  output logic         win_valid,
  output logic [8:0]   win_dot,
  output logic         win_cut,
  output logic [4:0]   win_col,
  output logic [7:0]   win_row,
  output logic [11:0]  win_offset,
  output logic [139:0] win_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Chains are stitched by the flow.
  assign scan_out = 4'd0;

  // STALL AND PARAMETER INPUTS
  logic        stall_q;
  logic        advance;
  logic        prm_valid_q;
  logic [3:0]  prm_slot_q;
  logic [50:0] prm_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
      prm_valid_q <= 1'b0;
    end else begin
      stall_q <= stall;
      prm_valid_q <= prm_valid;
    end
  end

  // The parameter word is clocked only by its own pulse, never by the stall.
  tile_register #(.WIDTH(55)) u_prm_word (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (prm_valid),
    .scan_en (scan_en),
    .d       ({prm_slot, prm_data}),
    .q       ({prm_slot_q, prm_data_q})
  );

  assign advance = ~stall_q;

  // BROADCAST INPUT
  logic         in_valid;
  logic         in_sof;
  logic         in_cut;
  logic [8:0]   in_row;
  logic [4:0]   in_col;
  logic [127:0] in_data;

  tile_register #(.WIDTH(1)) u_in_valid (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (advance),
    .scan_en (scan_en),
    .d       (bc_valid),
    .q       (in_valid)
  );

  tile_register #(.WIDTH(144)) u_in_beat (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (advance),
    .scan_en (scan_en),
    .d       ({bc_sof, bc_cut, bc_row, bc_col, bc_data}),
    .q       ({in_sof, in_cut, in_row, in_col, in_data})
  );

  // MATCH
  logic               pending_any;
  logic               match_valid;
  logic [SLOTS-1:0]   match_slot;
  logic               match_first;
  logic               match_last;
  logic               match_cut;
  logic [4:0]         match_y;
  logic               match_xb;
  logic [127:0]       match_value;
  logic [33:0]        match_window;

  tile_slot_match #(.SLOTS(SLOTS)) u_match (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .prm_valid        (prm_valid_q),
    .prm_slot         (prm_slot_q),
    .prm_data         (prm_data_q),
    .pending_any      (pending_any),
    .in_valid         (in_valid),
    .in_sof           (in_sof),
    .in_cut           (in_cut),
    .in_row           (in_row),
    .in_col           (in_col),
    .in_data          (in_data),
    .match_valid      (match_valid),
    .match_slot       (match_slot),
    .match_first      (match_first),
    .match_last       (match_last),
    .match_cut        (match_cut),
    .match_y          (match_y),
    .match_xb         (match_xb),
    .match_value      (match_value),
    .match_window     (match_window)
  );

  // BEAT SUMS
  logic               sum_valid;
  logic [SLOTS-1:0]   sum_slot;
  logic               sum_first;
  logic               sum_last;
  logic               sum_cut;
  logic [4:0]         sum_y;
  logic [9:0]         sum_y_square;
  logic               sum_xb;
  logic [11:0]        sum_a;
  logic [14:0]        sum_b;
  logic [15:0]        sum_c_low;
  logic [18:0]        sum_c_high;
  logic [33:0]        sum_window;

  tile_beat_sums #(.SLOTS(SLOTS)) u_sums (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .match_valid      (match_valid),
    .match_slot       (match_slot),
    .match_first      (match_first),
    .match_last       (match_last),
    .match_cut        (match_cut),
    .match_y          (match_y),
    .match_xb         (match_xb),
    .match_value      (match_value),
    .match_window     (match_window),
    .sum_valid        (sum_valid),
    .sum_slot         (sum_slot),
    .sum_first        (sum_first),
    .sum_last         (sum_last),
    .sum_cut          (sum_cut),
    .sum_y            (sum_y),
    .sum_y_square     (sum_y_square),
    .sum_xb           (sum_xb),
    .sum_a            (sum_a),
    .sum_b            (sum_b),
    .sum_c_low        (sum_c_low),
    .sum_c_high       (sum_c_high),
    .sum_window       (sum_window)
  );

  // INCREMENTS
  logic               inc_valid;
  logic [SLOTS-1:0]   inc_slot;
  logic [5:0][SLOTS-1:0] inc_read;
  logic               inc_last;
  logic               inc_cut;
  logic [11:0]        inc_m00;
  logic [16:0]        inc_m10;
  logic [16:0]        inc_m01;
  logic [21:0]        inc_m20;
  logic [21:0]        inc_m02;
  logic [21:0]        inc_m11;
  logic [33:0]        inc_window;

  tile_increments #(.SLOTS(SLOTS)) u_increments (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .sum_valid    (sum_valid),
    .sum_slot     (sum_slot),
    .sum_first    (sum_first),
    .sum_last     (sum_last),
    .sum_cut      (sum_cut),
    .sum_y        (sum_y),
    .sum_y_square (sum_y_square),
    .sum_xb       (sum_xb),
    .sum_a        (sum_a),
    .sum_b        (sum_b),
    .sum_c_low    (sum_c_low),
    .sum_c_high   (sum_c_high),
    .sum_window   (sum_window),
    .inc_valid    (inc_valid),
    .inc_slot     (inc_slot),
    .inc_read     (inc_read),
    .inc_last     (inc_last),
    .inc_cut      (inc_cut),
    .inc_m00      (inc_m00),
    .inc_m10      (inc_m10),
    .inc_m01      (inc_m01),
    .inc_m20      (inc_m20),
    .inc_m02      (inc_m02),
    .inc_m11      (inc_m11),
    .inc_window   (inc_window)
  );

  // ACCUMULATE AND CLOSE
  logic         close_valid;
  logic [33:0]  close_window;
  logic [139:0] close_moments;
  logic         close_cut;

  tile_accumulator #(.SLOTS(SLOTS)) u_accumulator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .inc_valid     (inc_valid),
    .inc_slot      (inc_slot),
    .inc_read      (inc_read),
    .inc_last      (inc_last),
    .inc_cut       (inc_cut),
    .inc_m00       (inc_m00),
    .inc_m10       (inc_m10),
    .inc_m01       (inc_m01),
    .inc_m20       (inc_m20),
    .inc_m02       (inc_m02),
    .inc_m11       (inc_m11),
    .inc_window    (inc_window),
    .close_valid   (close_valid),
    .close_window  (close_window),
    .close_moments (close_moments),
    .close_cut     (close_cut)
  );

  // WINDOW AND READY OUTPUTS
  logic push;

  assign push = advance && close_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      prm_ready <= 1'b1;
    end else begin
      win_valid <= push;
      prm_ready <= ~pending_any;
    end
  end

  // The window word is clocked only on a push.
  tile_register #(.WIDTH(175)) u_win_word (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (push),
    .scan_en (scan_en),
    .d       ({close_window, close_cut, close_moments}),
    .q       ({win_dot, win_offset, win_row, win_col, win_cut, win_data})
  );

endmodule
