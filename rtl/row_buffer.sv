// Row buffer of 16 ring rows of 32 beats in four two-port SRAMs, with a tag FIFO of flops.
module row_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wr_en,
  input  logic [8:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         push_cut,
  input  logic [15:0]  cut_tag,
  input  logic         push_end,
  input  logic [15:0]  end_tag,
  output logic [3:0]   wr_ring,
  output logic         room,

  input  logic         rd_en,
  input  logic [4:0]   rd_beat,
  input  logic         capture,
  input  logic         pop,
  output logic [127:0] rd_data,
  output logic         head_valid,
  output logic [15:0]  head_tag
);

  // RING POINTERS
  logic [4:0] wr_ptr;
  logic [4:0] rd_ptr;
  logic [4:0] wr_ptr_next;
  logic [4:0] rd_ptr_next;
  logic [4:0] level;
  logic [4:0] level_next;
  logic [8:0] rd_addr;

  assign wr_ptr_next = wr_ptr + {4'd0, push_cut} + {4'd0, push_end};
  assign rd_ptr_next = rd_ptr + {4'd0, pop};
  assign level = wr_ptr - rd_ptr;
  assign level_next = wr_ptr_next - rd_ptr_next;
  assign wr_ring = wr_ptr[3:0];
  assign head_valid = level != 5'd0;
  assign rd_addr = {rd_ptr[3:0], rd_beat};

  // The input registers pix_tready, so up to two rows can still be pushed and one cut row
  // opened after it falls. Stopping at 13 waiting rows keeps the open row off unread data.
  assign room = level_next <= 5'd13;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= 5'd0;
      rd_ptr <= 5'd0;
    end else begin
      wr_ptr <= wr_ptr_next;
      rd_ptr <= rd_ptr_next;
    end
  end

  // TAG FIFO
  logic [3:0]  end_slot;
  logic [15:0] tag_array [16];

  assign end_slot = wr_ptr[3:0] + {3'd0, push_cut};

  for (genvar i = 0; i < 16; i++) begin : g_tag
    logic        load_cut;
    logic        load_end;
    logic        gclk_tag;
    logic [15:0] tag_value;

    assign load_cut = push_cut & (wr_ptr[3:0] == i);
    assign load_end = push_end & (end_slot == i);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_cut | load_end),
      .test_enable (scan_en),
      .gclk        (gclk_tag)
    );

    always_ff @(posedge gclk_tag) begin
      tag_value <= load_end ? end_tag : cut_tag;
    end

    assign tag_array[i] = tag_value;
  end

  assign head_tag = tag_array[rd_ptr[3:0]];

  // SRAM BANKS
  // Read data is captured right at each macro, with no logic in between.
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic [31:0] bank_data;
    logic        gclk_capture;

    sram_2p_512x32 u_sram (
      .clk     (clk),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data[32*k +: 32]),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (bank_data)
    );

    clock_gate u_gate_capture (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gclk        (gclk_capture)
    );

    always_ff @(posedge gclk_capture) begin
      rd_data[32*k +: 32] <= bank_data;
    end
  end

  // ASSERTIONS
  always @(posedge clk) begin
    if (rst_n) begin
      a_no_conflict: assert (!(wr_en && rd_en && (wr_addr == rd_addr)));
      a_write_free_row: assert (!wr_en || ((level + {4'd0, push_cut}) <= 5'd15));
      a_tag_room: assert (level_next <= 5'd16);
      a_pop_valid: assert (!pop || head_valid);
      a_read_valid: assert (!rd_en || head_valid);
    end
  end

endmodule
