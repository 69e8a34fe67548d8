// Per-slot window moments with a one-cycle read-modify-write.
module tile_accumulator #(
  parameter int SLOTS = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,

  input  logic               inc_valid,
  input  logic [SLOTS-1:0]   inc_slot,
  input  logic               inc_first,
  input  logic               inc_cut,
  input  logic [11:0]        inc_m00,
  input  logic [16:0]        inc_m10,
  input  logic [16:0]        inc_m01,
  input  logic [21:0]        inc_m20,
  input  logic [21:0]        inc_m02,
  input  logic [21:0]        inc_m11,

  output logic [139:0]       total_moments,
  output logic               total_cut
);

  // SLOT READ
  logic [SLOTS-1:0][140:0] slot_state;         // cut, m11, m02, m20, m01, m10, m00
  logic [140:0]            selected;

  always_comb begin
    selected = '0;
    for (int s = 0; s < SLOTS; s++) begin
      selected = selected | ({141{inc_slot[s]}} & slot_state[s]);
    end
  end

  // ADD
  // The first beat of a window loads its increments, so a slot needs no clearing.
  logic [17:0] m00;
  logic [21:0] m10;
  logic [21:0] m01;
  logic [25:0] m20;
  logic [25:0] m02;
  logic [25:0] m11;
  logic        cut;

  always_comb begin
    if (inc_first) begin
      m00 = {6'd0, inc_m00};
      m10 = {5'd0, inc_m10};
      m01 = {5'd0, inc_m01};
      m20 = {4'd0, inc_m20};
      m02 = {4'd0, inc_m02};
      m11 = {4'd0, inc_m11};
      cut = inc_cut;
    end else begin
      m00 = selected[17:0] + {6'd0, inc_m00};
      m10 = selected[39:18] + {5'd0, inc_m10};
      m01 = selected[61:40] + {5'd0, inc_m01};
      m20 = selected[87:62] + {4'd0, inc_m20};
      m02 = selected[113:88] + {4'd0, inc_m02};
      m11 = selected[139:114] + {4'd0, inc_m11};
      cut = selected[140] | inc_cut;
    end
  end

  assign total_moments = {m11, m02, m20, m01, m10, m00};
  assign total_cut = cut;

  // SLOT WRITE
  for (genvar s = 0; s < SLOTS; s++) begin : slot
    tile_register #(.WIDTH(141)) u_state (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (advance && inc_valid && inc_slot[s]),
      .scan_en (scan_en),
      .d       ({total_cut, total_moments}),
      .q       (slot_state[s])
    );
  end

endmodule
