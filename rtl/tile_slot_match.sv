// Window slot parameters, and the match stage that assigns each beat to its slot and thresholds it.
(* keep_hierarchy *)  // synthesized apart, so that area recovery keeps to this stage's own depth
module tile_slot_match #(
  parameter int SLOTS = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,          // no freeze this cycle

  input  logic               prm_valid,
  input  logic [3:0]         prm_slot,
  input  logic [50:0]        prm_data,
  output logic               pending_any,

  input  logic               in_valid,
  input  logic               in_sof,
  input  logic               in_cut,
  input  logic [8:0]         in_row,
  input  logic [4:0]         in_col,
  input  logic [127:0]       in_data,

  output logic               match_valid,
  output logic [SLOTS-1:0]   match_slot,       // one-hot
  output logic               match_first,
  output logic               match_last,
  output logic               match_cut,
  output logic [4:0]         match_y,
  output logic               match_xb,
  output logic [127:0]       match_value,
  output logic [33:0]        match_window      // dot, offset, origin row, origin col
);

  // PENDING SETS
  logic [SLOTS-1:0]        pending_write;
  logic [SLOTS-1:0]        pending_valid;
  logic [SLOTS-1:0][50:0]  pending_set;
  logic [SLOTS-1:0]        update;

  for (genvar s = 0; s < SLOTS; s++) begin : pending
    assign pending_write[s] = prm_valid && (prm_slot == 4'(s));

    tile_register #(.WIDTH(51)) u_set (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (pending_write[s]),
      .scan_en (scan_en),
      .d       (prm_data),
      .q       (pending_set[s])
    );

    // A write in the cycle of a move keeps the new set pending while the old one moves.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_valid[s] <= 1'b0;
      end else if (pending_write[s]) begin
        pending_valid[s] <= 1'b1;
      end else if (advance && update[s]) begin
        pending_valid[s] <= 1'b0;
      end
    end
  end

  assign pending_any = |pending_valid;

  // ACTIVE SETS
  logic [SLOTS-1:0]        active_valid;
  logic [SLOTS-1:0][50:0]  active_set;
  logic [SLOTS-1:0]        hit;
  logic [SLOTS-1:0]        hit_last;

  for (genvar s = 0; s < SLOTS; s++) begin : active
    assign update[s] = active_valid[s] ? hit_last[s] : pending_valid[s];

    tile_register #(.WIDTH(52)) u_set (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (advance && update[s]),
      .scan_en (scan_en),
      .d       ({pending_valid[s], pending_set[s]}),
      .q       ({active_valid[s], active_set[s]})
    );
  end

  // FRAME PARITY
  logic frame_parity;
  logic beat_parity;

  tile_register #(.WIDTH(1)) u_parity (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (advance && in_valid && in_sof),
    .scan_en (scan_en),
    .d       (~frame_parity),
    .q       (frame_parity)
  );

  assign beat_parity = in_sof ? ~frame_parity : frame_parity;

  // SLOT COMPARE
  logic [SLOTS-1:0][9:0]  row_offset;
  logic [SLOTS-1:0][5:0]  col_offset;
  logic [SLOTS-1:0]       hit_first;
  logic [SLOTS-1:0][4:0]  masked_y;
  logic [SLOTS-1:0]       masked_xb;
  logic [SLOTS-1:0][15:0] masked_levels;
  logic [SLOTS-1:0][33:0] masked_window;

  for (genvar s = 0; s < SLOTS; s++) begin : compare
    logic row_hit;
    logic col_hit;

    assign row_offset[s] = {1'b0, in_row} - {2'b0, active_set[s][12:5]};
    assign col_offset[s] = {1'b0, in_col} - {1'b0, active_set[s][4:0]};
    assign row_hit = (row_offset[s] <= 10'd23);
    assign col_hit = (col_offset[s][5:1] == 5'd0);
    assign hit[s] = in_valid && active_valid[s] && (active_set[s][50] == beat_parity) && row_hit && col_hit;
    assign hit_first[s] = hit[s] && (row_offset[s] == 10'd0) && !col_offset[s][0];
    assign hit_last[s] = hit[s] && (row_offset[s] == 10'd23) && col_offset[s][0];
    assign masked_y[s] = {5{hit[s]}} & row_offset[s][4:0];
    assign masked_xb[s] = hit[s] & col_offset[s][0];
    assign masked_levels[s] = {16{hit[s]}} & active_set[s][28:13];
    assign masked_window[s] = {34{hit_last[s]}} & {active_set[s][49:29], active_set[s][12:0]};
  end

  // MATCHED SLOT FIELDS
  // The window fields are kept only on a last beat, so they are selected by
  // hit_last, which takes their load off the hit nets.
  logic [4:0]  hit_y;
  logic        hit_xb;
  logic [15:0] hit_levels;                     // background, threshold
  logic [33:0] hit_window;                     // dot, offset, origin row, origin col

  always_comb begin
    hit_y = '0;
    hit_levels = '0;
    hit_window = '0;
    for (int s = 0; s < SLOTS; s++) begin
      hit_y = hit_y | masked_y[s];
      hit_levels = hit_levels | masked_levels[s];
      hit_window = hit_window | masked_window[s];
    end
  end

  assign hit_xb = |masked_xb;

  // THRESHOLD AND BACKGROUND
  logic [7:0]   threshold;
  logic [7:0]   background;
  logic [127:0] value;

  assign threshold = hit_levels[7:0];
  assign background = hit_levels[15:8];

  // A pixel equal to the background gives zero either way, so the borrow of
  // the subtraction stands in for the comparison with the background.
  for (genvar i = 0; i < 16; i++) begin : pixel
    logic [7:0] p;
    logic [8:0] difference;

    assign p = in_data[8*i +: 8];
    assign difference = {1'b0, p} - {1'b0, background};
    assign value[8*i +: 8] = (p >= threshold && !difference[8]) ? difference[7:0] : 8'd0;
  end

  // MATCH STAGE REGISTERS
  tile_register #(.WIDTH(1)) u_match_valid (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (advance),
    .scan_en (scan_en),
    .d       (|hit),
    .q       (match_valid)
  );

  tile_register #(.WIDTH(SLOTS + 9 + 128)) u_match_beat (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (advance && |hit),
    .scan_en (scan_en),
    .d       ({hit, |hit_first, |hit_last, in_cut, hit_y, hit_xb, value}),
    .q       ({match_slot, match_first, match_last, match_cut, match_y, match_xb, match_value})
  );

  tile_register #(.WIDTH(34)) u_match_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (advance && |hit_last),
    .scan_en (scan_en),
    .d       (hit_window),
    .q       (match_window)
  );

endmodule
