// Parameter loader, which reads each dot row from the LUT, applies the entry rules and loads the tiles.
module param_loader #(
  parameter int SLOTS = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,          // edge 1
  input  logic        run,            // CTRL.RUN, which starts the first frame's reads
  input  logic [3:0]  prm_ready,
  input  logic        host_waiting,   // lut_req from the configuration block
  input  logic        frame_start,
  output logic        head_ready,     // the next frame can start, its row 0 is loaded
  output logic        load_all,       // the frame in broadcast is loaded in full
  output logic [8:0]  load_row,       // or its rows below this one
  output logic        first_ready,    // the first frame after reset is read far enough

  output logic        lut_rd,
  output logic [8:0]  lut_addr,
  output logic        lut_capture,
  input  logic [41:0] lut_entry,      // enable, offset, background, threshold, origin row, origin col

  output logic [3:0]  prm_valid,
  output logic [3:0]  prm_slot,
  output logic [50:0] prm_data,
  output logic        reject_pulse,
  output logic        go              // rule stages advance at the coming edge
);

  localparam int LAST_DOT_ROW = 39;

  // STALL COPY AND READY INPUTS
  logic       hold;
  logic [3:0] ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
      ready_q <= 4'd0;
    end else begin
      hold <= stall;
      ready_q <= prm_ready;
    end
  end

  assign go = ~hold;

  // READ ISSUE
  // Reads are paced by the edge-1 stall, one edge ahead of the other stages, so that no read
  // waits at the macro output during a freeze and the host can use the LUT meanwhile.
  logic       running;
  logic       ahead;          // the loader has begun a frame that the feeder has not
  logic       reading;
  logic [5:0] dot_row;
  logic [3:0] slot;
  logic [8:0] dot;
  logic       parity;
  logic       begin_ok;
  logic       row_done;
  logic       frame_done;

  // A dot row does not begin while the host waits, so a host access waits at most SLOTS cycles.
  assign begin_ok = ready_q[dot_row[1:0]] & ~host_waiting & ((dot_row != 6'd0) | (running & ~ahead));
  assign lut_rd = ~stall & (reading | begin_ok);
  assign lut_addr = dot;
  assign row_done = slot == 4'(SLOTS - 1);
  assign frame_done = row_done & (dot_row == 6'(LAST_DOT_ROW));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      dot_row <= 6'd0;
      slot <= 4'd0;
      dot <= 9'd0;
      parity <= 1'b1;
    end else if (lut_rd & row_done) begin
      reading <= 1'b0;
      slot <= 4'd0;
      dot_row <= frame_done ? 6'd0 : dot_row + 6'd1;
      dot <= frame_done ? 9'd0 : dot + 9'd1;
      parity <= parity ^ frame_done;
    end else if (lut_rd) begin
      reading <= 1'b1;
      slot <= slot + 4'd1;
      dot <= dot + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      ahead <= 1'b0;
    end else begin
      if (run) begin
        running <= 1'b1;
      end
      if (frame_start) begin
        ahead <= 1'b0;
      end else if (lut_rd & ~reading & (dot_row == 6'd0)) begin
        ahead <= 1'b1;
      end
    end
  end

  // READ TOKEN
  logic       read_valid;
  logic [3:0] read_slot;
  logic [1:0] read_tile;
  logic [8:0] read_dot;
  logic       read_parity;
  logic       read_first;
  logic       read_frame_first;
  logic       read_row_last;
  logic       read_frame_last;
  logic       gclk_read;

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (lut_rd),
    .test_enable (scan_en),
    .gclk        (gclk_read)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lut_rd;
    end
  end

  always_ff @(posedge gclk_read) begin
    read_slot <= slot;
    read_tile <= dot_row[1:0];
    read_dot <= dot;
    read_parity <= parity;
    read_first <= slot == 4'd0;
    read_frame_first <= (slot == 4'd0) & (dot_row == 6'd0);
    read_row_last <= row_done;
    read_frame_last <= frame_done;
  end

  // ENTRY STAGE
  // The entry itself is captured at the macro, in step with this token.
  logic       entry_valid;
  logic [3:0] entry_slot;
  logic [1:0] entry_tile;
  logic [8:0] entry_dot;
  logic       entry_parity;
  logic       entry_first;
  logic       entry_frame_first;
  logic       entry_row_last;
  logic       entry_frame_last;
  logic       gclk_entry;

  assign lut_capture = read_valid;

  clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gclk        (gclk_entry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (go) begin
      entry_valid <= read_valid;
    end
  end

  always_ff @(posedge gclk_entry) begin
    entry_slot <= read_slot;
    entry_tile <= read_tile;
    entry_dot <= read_dot;
    entry_parity <= read_parity;
    entry_first <= read_first;
    entry_frame_first <= read_frame_first;
    entry_row_last <= read_row_last;
    entry_frame_last <= read_frame_last;
  end

  // ENTRY RULES
  // Origin rows are kept as {valid, row} with 0 for none, so a plain maximum merges them.
  logic [4:0] col;
  logic [7:0] row;
  logic       enabled;
  logic [5:0] prev_col;        // {valid, col} of the previous accepted entry of the dot row
  logic [8:0] row_max;         // accepted rows of the current dot row
  logic [8:0] history [7];     // per dot row, the previous seven
  logic [8:0] far4;            // dot rows r - 4 and earlier
  logic [8:0] far8;            // dot rows r - 8 and earlier
  logic [5:0] prev_now;
  logic [8:0] row_max_now;
  logic [8:0] far4_now;
  logic [8:0] far8_now;
  logic       rule_range;
  logic       rule_col;
  logic       rule_row4;
  logic       rule_row8;
  logic       accept;
  logic       evaluate;

  function automatic logic [8:0] row_maximum(logic [8:0] a, logic [8:0] b);
    return (a > b) ? a : b;
  endfunction

  assign col = lut_entry[4:0];
  assign row = lut_entry[12:5];
  assign enabled = lut_entry[41];

  always_comb begin
    prev_now = entry_first ? 6'd0 : prev_col;
    row_max_now = entry_first ? 9'd0 : row_max;
    far4_now = far4;
    far8_now = far8;
    if (entry_frame_first) begin
      far4_now = 9'd0;
      far8_now = 9'd0;
    end else if (entry_first) begin
      far4_now = row_maximum(far4, history[2]);
      far8_now = row_maximum(far8, history[6]);
    end
  end

  assign rule_range = (col <= 5'd30) & (row <= 8'd240);
  assign rule_col = ~prev_now[5] | ({1'b0, col} >= ({1'b0, prev_now[4:0]} + 6'd2));
  assign rule_row4 = ~far4_now[8] | ({1'b0, row} >= ({1'b0, far4_now[7:0]} + 9'd24));
  assign rule_row8 = ~far8_now[8] | ({1'b0, row} >= ({1'b0, far8_now[7:0]} + 9'd27));
  assign accept = enabled & rule_range & rule_col & rule_row4 & rule_row8;
  assign evaluate = go & entry_valid;

  logic gclk_rules;

  clock_gate u_gate_rules (
    .clk         (clk),
    .enable      (evaluate),
    .test_enable (scan_en),
    .gclk        (gclk_rules)
  );

  // The rule state needs no reset, because the first entry of every frame sets it.
  always_ff @(posedge gclk_rules) begin
    far4 <= far4_now;
    far8 <= far8_now;
    prev_col <= accept ? {1'b1, col} : prev_now;
    row_max <= accept ? row_maximum(row_max_now, {1'b1, row}) : row_max_now;
    if (entry_frame_first) begin
      for (int i = 0; i < 7; i++) begin
        history[i] <= 9'd0;
      end
    end else if (entry_first) begin
      history[0] <= row_max;
      for (int i = 1; i < 7; i++) begin
        history[i] <= history[i-1];
      end
    end
  end

  // TILE LOADS
  // prm_valid is cleared in every cycle that does not load, so a freeze never stretches it.
  logic gclk_load;

  clock_gate u_gate_load (
    .clk         (clk),
    .enable      (evaluate & accept),
    .test_enable (scan_en),
    .gclk        (gclk_load)
  );

  always_ff @(posedge gclk_load) begin
    prm_slot <= entry_slot;
    prm_data <= {entry_parity, entry_dot, lut_entry[40:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prm_valid <= 4'd0;
      reject_pulse <= 1'b0;
    end else begin
      prm_valid <= (evaluate & accept) ? (4'd1 << entry_tile) : 4'd0;
      reject_pulse <= evaluate & enabled & ~accept;
    end
  end

  // LOADED ROWS
  // Once dot row r is sent, rules 3 and 4 keep every window of dot rows r + 1 and later at or
  // below the first row that they allow for dot row r + 1, so the feeder may broadcast the
  // rows above it. Entries sent while the feeder has not yet started their frame count for
  // the next frame.
  logic       eval_ahead;     // the rule stage is on a frame that the feeder has not started
  logic [8:0] far4_next;
  logic [8:0] far8_next;
  logic [8:0] bound_row4;
  logic [8:0] bound_row8;
  logic       bound_update;
  logic [8:0] bound_row;
  logic       next_all;
  logic [8:0] next_row;
  logic       blocked;

  assign far4_next = row_maximum(far4, history[2]);
  assign far8_next = row_maximum(far8, history[6]);
  assign bound_row4 = far4_next[8] ? {1'b0, far4_next[7:0]} + 9'd24 : 9'd0;
  assign bound_row8 = far8_next[8] ? {1'b0, far8_next[7:0]} + 9'd27 : 9'd0;
  assign bound_update = evaluate & entry_row_last;
  assign bound_row = row_maximum(bound_row4, bound_row8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_ahead <= 1'b0;
      load_all <= 1'b0;
      load_row <= 9'd0;
      next_all <= 1'b0;
      next_row <= 9'd0;
    end else if (frame_start) begin
      eval_ahead <= 1'b0;
      load_all <= bound_update ? entry_frame_last : next_all;
      load_row <= bound_update ? bound_row : next_row;
      next_all <= 1'b0;
      next_row <= 9'd0;
    end else if (evaluate & entry_frame_first) begin
      eval_ahead <= 1'b1;
      next_all <= 1'b0;
      next_row <= 9'd0;
    end else if (bound_update & eval_ahead) begin
      next_all <= entry_frame_last;
      next_row <= bound_row;
    end else if (bound_update) begin
      load_all <= entry_frame_last;
      load_row <= bound_row;
    end
  end

  assign head_ready = next_all | (next_row != 9'd0);

  // A loader that waits for a tile holds a set of this frame in it, so the rows above the
  // bound are safe and the loader keeps ahead of the broadcast from then on.
  assign blocked = running & ahead & ~reading & ~ready_q[dot_row[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_ready <= 1'b0;
    end else if (next_all | (blocked & head_ready)) begin
      first_ready <= 1'b1;
    end
  end

  // ASSERTIONS
  always @(posedge clk) begin
    if (rst_n) begin
      a_capture_on_advance: assert (!read_valid || go);
      a_one_frame_ahead: assert (!frame_start || ahead);
      a_start_when_loaded: assert (!frame_start || (eval_ahead && head_ready));
    end
  end

endmodule
