// Per-slot window moments with a one-cycle read-modify-write, and the close stage behind them.
(* keep_hierarchy *)  // synthesized apart, so that area recovery keeps to this stage's own depth
module tile_accumulator #(
  parameter int SLOTS = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,

  input  logic               inc_valid,
  input  logic [SLOTS-1:0]   inc_slot,
  input  logic [5:0][SLOTS-1:0] inc_read,      // one copy for each moment
  input  logic               inc_last,
  input  logic               inc_cut,
  input  logic [11:0]        inc_m00,
  input  logic [16:0]        inc_m10,
  input  logic [16:0]        inc_m01,
  input  logic [21:0]        inc_m20,
  input  logic [21:0]        inc_m02,
  input  logic [21:0]        inc_m11,
  input  logic [33:0]        inc_window,

  output logic               close_valid,
  output logic [33:0]        close_window,
  output logic [139:0]       close_moments,
  output logic               close_cut
);

  // SLOT READ
  logic [SLOTS-1:0][140:0] slot_state;         // cut, m11, m02, m20, m01, m10, m00
  logic [SLOTS-1:0][140:0] masked;
  logic [140:0]            selected;

  for (genvar s = 0; s < SLOTS; s++) begin : read
    logic [140:0] mask;

    assign mask = {{27{inc_read[5][s]}}, {26{inc_read[4][s]}}, {26{inc_read[3][s]}},
                   {22{inc_read[2][s]}}, {22{inc_read[1][s]}}, {18{inc_read[0][s]}}};
    assign masked[s] = mask & slot_state[s];
  end

  always_comb begin
    selected = '0;
    for (int s = 0; s < SLOTS; s++) begin
      selected = selected | masked[s];
    end
  end

  // ADD
  // The first beat of a window reads no slot and so loads its increments,
  // and a slot needs no clearing.
  logic [17:0]  m00;
  logic [21:0]  m10;
  logic [21:0]  m01;
  logic [25:0]  m20;
  logic [25:0]  m02;
  logic [25:0]  m11;
  logic         cut;
  logic [140:0] total;

  assign m00 = selected[17:0] + {6'd0, inc_m00};
  assign m10 = selected[39:18] + {5'd0, inc_m10};
  assign m01 = selected[61:40] + {5'd0, inc_m01};
  assign m20 = selected[87:62] + {4'd0, inc_m20};
  assign m02 = selected[113:88] + {4'd0, inc_m02};
  assign m11 = selected[139:114] + {4'd0, inc_m11};
  assign cut = selected[140] | inc_cut;
  assign total = {cut, m11, m02, m20, m01, m10, m00};

  // SLOT WRITE
  for (genvar s = 0; s < SLOTS; s++) begin : slot
    tile_register #(.WIDTH(141)) u_state (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (advance && inc_valid && inc_slot[s]),
      .scan_en (scan_en),
      .d       (total),
      .q       (slot_state[s])
    );
  end

  // CLOSE STAGE
  // The last beat's sum is also registered here, and the window
  // outputs load from this register at the next unfrozen edge, which keeps
  // the add out of the path to the window outputs.
  tile_register #(.WIDTH(1)) u_close_valid (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (advance),
    .scan_en (scan_en),
    .d       (inc_valid && inc_last),
    .q       (close_valid)
  );

  tile_register #(.WIDTH(141 + 34)) u_close (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (advance && inc_valid && inc_last),
    .scan_en (scan_en),
    .d       ({total, inc_window}),
    .q       ({close_cut, close_moments, close_window})
  );

endmodule
