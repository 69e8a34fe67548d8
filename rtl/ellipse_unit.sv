// Ellipse unit, which turns the moments of one closed window into a dot record every 2 cycles.
module ellipse_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [11:0]  knot_threshold,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_marker,
  input  logic         in_cut,
  input  logic [4:0]   in_col,
  input  logic [7:0]   in_row,
  input  logic [11:0]  in_offset,
  input  logic [139:0] in_moments,
  output logic         out_valid,
  output logic         out_marker,
  output logic [63:0]  out_record
);

  // round(K * 2**16), K the gain of the 12 CORDIC iterations
  localparam logic [16:0] GAIN = 17'd107922;

  // ACCEPT SLOTS
  // in_ready alternates, so entries are at least 2 cycles apart and every block can spend two
  // cycles on each window.
  logic accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~in_ready;
    end
  end

  assign accept = in_valid & in_ready;

  // INPUT REGISTER
  logic [139:0] moments;
  logic         marker_0;
  logic         cut_0;
  logic [4:0]   col_0;
  logic [7:0]   row_0;
  logic [11:0]  offset_0;

  ellipse_register #(.WIDTH(140)) u_moments (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (accept & ~in_marker),
    .d       (in_moments),
    .q       (moments)
  );

  ellipse_register #(.WIDTH(27)) u_slot_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (accept),
    .d       ({in_marker, in_cut, in_col, in_row, in_offset}),
    .q       ({marker_0, cut_0, col_0, row_0, offset_0})
  );

  logic [17:0] m00;
  logic [21:0] m10;
  logic [21:0] m01;
  logic [25:0] m20;
  logic [25:0] m02;
  logic [25:0] m11;

  assign {m11, m02, m20, m01, m10, m00} = moments;

  // CYCLE CHAINS
  // entry marks any entry in each cycle of the unit, work only the windows that need arithmetic.
  logic [25:1] entry;
  logic [24:2] work;
  logic        flag_0;
  logic        work_1;
  logic [24:1] active;
  logic        chain_clk;

  assign flag_0 = cut_0 | (m00 == '0);
  assign work_1 = entry[1] & ~marker_0 & ~flag_0;
  assign active = {work, work_1};

  clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (accept | (|entry)),
    .test_enable (scan_en),
    .gclk        (chain_clk)
  );

  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
      work <= '0;
    end else begin
      entry <= {entry[24:1], accept};
      work <= {work[23:2], work_1};
    end
  end

  // SIDE DATA
  // Slot k holds one entry for cycles 2k + 1 and 2k + 2 and loads at the end of cycle 2k.
  logic        marker_1;
  logic        flag_1;
  logic [11:0] offset_1;
  logic [4:0]  col_1;
  logic [7:0]  row_1;
  logic        marker_2;
  logic        flag_2;
  logic [11:0] offset_2;
  logic [4:0]  col_2;
  logic [7:0]  row_2;

  ellipse_register #(.WIDTH(27)) u_slot_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (entry[2]),
    .d       ({marker_0, flag_0, offset_0, col_0, row_0}),
    .q       ({marker_1, flag_1, offset_1, col_1, row_1})
  );

  ellipse_register #(.WIDTH(27)) u_slot_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (entry[4]),
    .d       ({marker_1, flag_1, offset_1, col_1, row_1}),
    .q       ({marker_2, flag_2, offset_2, col_2, row_2})
  );

  // CENTROID
  logic [12:0] centroid_x;
  logic [12:0] centroid_y;

  ellipse_centroid u_centroid (
    .clk        (clk),
    .scan_en    (scan_en),
    .active     (active[6:1]),
    .m00        (m00),
    .m10        (m10),
    .m01        (m01),
    .origin_col (col_2),
    .origin_row (row_2),
    .centroid_x (centroid_x),
    .centroid_y (centroid_y)
  );

  // Slots 3 to 9 carry marker, flag, offset and centroid, slots 10 to 12 also the orientation.
  logic [11:0] orientation_19;

  for (genvar k = 3; k <= 9; k++) begin : early_slot
    logic [39:0] previous;
    logic [39:0] value;

    if (k == 3) begin : first
      assign previous = {marker_2, flag_2, offset_2, centroid_y, centroid_x};
    end else begin : later
      assign previous = early_slot[k-1].value;
    end

    ellipse_register #(.WIDTH(40)) u_slot (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (entry[2 * k]),
      .d       (previous),
      .q       (value)
    );
  end

  for (genvar k = 10; k <= 12; k++) begin : late_slot
    logic [51:0] previous;
    logic [51:0] value;

    if (k == 10) begin : first
      assign previous = {orientation_19, early_slot[9].value};
    end else begin : later
      assign previous = late_slot[k-1].value;
    end

    ellipse_register #(.WIDTH(52)) u_slot (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (entry[2 * k]),
      .d       (previous),
      .q       (value)
    );
  end

  // CENTRAL MOMENTS AND NORMALIZATION
  logic signed [45:0] sum;
  logic signed [45:0] difference;
  logic signed [45:0] cross_term;
  logic [19:0]        sum_n;
  logic signed [19:0] difference_n;
  logic signed [19:0] cross_n;
  logic [5:0]         align;
  logic               zero;

  ellipse_moments u_moments_unit (
    .clk        (clk),
    .scan_en    (scan_en),
    .active     (active[4:1]),
    .m00        (m00),
    .m10        (m10),
    .m01        (m01),
    .m20        (m20),
    .m02        (m02),
    .m11        (m11),
    .sum        (sum),
    .difference (difference),
    .cross_term (cross_term)
  );

  ellipse_normalize u_normalize (
    .clk          (clk),
    .scan_en      (scan_en),
    .active       (active[5]),
    .sum          (sum),
    .difference   (difference),
    .cross_term   (cross_term),
    .sum_n        (sum_n),
    .difference_n (difference_n),
    .cross_n      (cross_n),
    .align        (align),
    .zero         (zero)
  );

  // ORIENTATION AND MAGNITUDE
  // The CORDIC gain is applied to the sum rather than the magnitude, in parallel with the
  // iterations.
  logic [36:0] gained;
  logic [15:0] angle;
  logic [23:0] magnitude;
  logic [22:0] scaled_sum;
  logic [5:0]  align_18;
  logic [15:0] rounded;

  assign gained = sum_n * GAIN;

  ellipse_cordic #(.SIDE_WIDTH(29)) u_cordic (
    .clk          (clk),
    .scan_en      (scan_en),
    .active       (active[17:6]),
    .difference_n (difference_n),
    .cross_n      (cross_n),
    .zero         (zero),
    .side_in      ({gained[36:14], align}),
    .angle        (angle),
    .magnitude    (magnitude),
    .side_out     ({scaled_sum, align_18})
  );

  assign rounded = angle + 16'd8;

  ellipse_register #(.WIDTH(12)) u_orientation (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (active[18]),
    .d       (rounded[15:4]),
    .q       (orientation_19)
  );

  // ELONGATION
  logic        saturate;
  logic [11:0] quotient;

  ellipse_ratio u_ratio (
    .clk        (clk),
    .scan_en    (scan_en),
    .active     (active[24:18]),
    .magnitude  (magnitude),
    .scaled_sum (scaled_sum),
    .align      (align_18),
    .saturate   (saturate),
    .quotient   (quotient)
  );

  // RECORD
  logic [11:0] orientation;
  logic        marker_12;
  logic        flag_12;
  logic [11:0] offset_12;
  logic [25:0] centroid;
  logic [11:0] elongation;
  logic [11:0] grain;
  logic [63:0] record;

  assign {orientation, marker_12, flag_12, offset_12, centroid} = late_slot[12].value;
  assign elongation = saturate ? 12'hFFF : quotient;
  assign grain = orientation + offset_12;

  always_comb begin
    if (marker_12) begin
      record = '0;
    end else if (flag_12) begin
      record = {1'b1, 63'd0};
    end else begin
      record = {1'b0, elongation < knot_threshold, grain, elongation, orientation, centroid};
    end
  end

  ellipse_register #(.WIDTH(64)) u_record (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (entry[25]),
    .d       (record),
    .q       (out_record)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_marker <= 1'b0;
    end else begin
      out_valid <= entry[25];
      out_marker <= entry[25] & marker_12;
    end
  end

endmodule
