// Window FIFO of one tile, written straight from the tile's window pins.
module window_fifo #(
  parameter int WIDTH = 166,
  parameter int DEPTH = 3,
  parameter int RESERVE = 2      // pushes that can still come after the condition
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  input  logic             select,     // this FIFO's head is read out
  output logic [WIDTH-1:0] head,       // zero unless selected
  output logic             crowded   // the next-state count leaves less than RESERVE free
);

  localparam int GROUPS = (WIDTH + 63) / 64;

  // POINTERS
  logic [1:0] wr_slot;
  logic [1:0] rd_slot;
  logic [2:0] count;
  logic [2:0] count_next;

  assign count_next = count + {2'd0, push} - {2'd0, pop};
  assign crowded = count_next > 3'(DEPTH - RESERVE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_slot <= 2'd0;
      rd_slot <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        wr_slot <= (wr_slot == 2'(DEPTH - 1)) ? 2'd0 : wr_slot + 2'd1;
      end
      if (pop) begin
        rd_slot <= (rd_slot == 2'(DEPTH - 1)) ? 2'd0 : rd_slot + 2'd1;
      end
      count <= count_next;
    end
  end

  // ENTRIES
  // Each entry captures the pins directly, so the hand-off has no logic on its data path.
  logic [WIDTH-1:0] entry_data [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             load;
    logic [WIDTH-1:0] value;

    assign load = push & (wr_slot == i);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int LOW = 64 * g;
      localparam int SIZE = (WIDTH - LOW < 64) ? WIDTH - LOW : 64;
      logic gclk_group;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gclk        (gclk_group)
      );

      always_ff @(posedge gclk_group) begin
        value[LOW +: SIZE] <= push_data[LOW +: SIZE];
      end
    end

    assign entry_data[i] = value;
  end

  // The head is masked here, so that the queue merges the tiles with a plain OR.
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry_data[i] & {WIDTH{select && (rd_slot == 2'(i))}});
    end
  end

  // ASSERTIONS
  always @(posedge clk) begin
    if (rst_n) begin
      a_no_overflow: assert (!push || (count < 3'(DEPTH)));
      a_no_underflow: assert (!pop || (count != 3'd0));
    end
  end

endmodule
