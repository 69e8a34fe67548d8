// Configuration registers and host LUT port, served from the AXI4-Lite requests.
module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_clear,

  input  logic        req_toggle,
  input  logic [10:0] hold_addr,     // word address
  input  logic        hold_write,
  input  logic [31:0] hold_wdata,
  input  logic [3:0]  hold_wstrb,
  output logic        ack_toggle,
  output logic [31:0] resp_data,
  output logic        resp_error,

  output logic        ctrl_run,
  output logic [8:0]  last_row,
  output logic [11:0] knot_threshold,
  input  logic        lut_reject_pulse,
  input  logic        frame_cut_pulse,
  input  logic        frame_done_pulse,
  input  logic        stalled,

  output logic        lut_req,
  output logic        lut_write,
  output logic [8:0]  lut_addr,
  output logic [63:0] lut_wdata,
  input  logic        lut_gnt,
  input  logic        lut_rvalid,
  input  logic [63:0] lut_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4752_4131;
  localparam logic [8:0]  ROW_LIMIT = 9'd263;

  typedef enum logic [2:0] {
    IDLE,
    EXEC,
    GRANT,
    DATA,
    RESPOND
  } state_t;

  state_t state;
  state_t state_next;

  logic [8:0]  last_row_value;       // as written, limited at the output
  logic        lut_reject;
  logic        frame_cut;
  logic [15:0] frame_count;
  logic [15:0] reject_count;
  logic [31:0] lut_low;

  // DECODE
  logic        lut_space;
  logic        register_space;
  logic        full_strobe;
  logic        exec;
  logic        take;
  logic        strobe_error;
  logic        lut_low_write;
  logic        lut_start;
  logic        write_done;
  logic        read_captured;
  logic        capture;
  logic        acknowledge;
  logic        register_write;
  logic        ctrl_write;
  logic        last_row_write;
  logic        knot_write;
  logic        status_write;
  logic        clear_reject;
  logic        clear_cut;
  logic [31:0] register_data;
  logic [31:0] capture_data;

  assign lut_space = hold_addr[10];
  assign register_space = ~hold_addr[10] & (hold_addr[9:3] == 7'd0);
  assign full_strobe = &hold_wstrb;
  assign exec = (state == EXEC);
  assign take = (state == IDLE) & (req_toggle != ack_toggle);

  assign strobe_error = exec & lut_space & hold_write & ~full_strobe;
  assign lut_low_write = exec & lut_space & hold_write & full_strobe & ~hold_addr[0];
  assign lut_start = exec & lut_space & (~hold_write | (full_strobe & hold_addr[0]));

  assign register_write = exec & register_space & hold_write;
  assign ctrl_write = register_write & (hold_addr[2:0] == 3'd0);
  assign last_row_write = register_write & (hold_addr[2:0] == 3'd1);
  assign knot_write = register_write & (hold_addr[2:0] == 3'd2);
  assign status_write = register_write & (hold_addr[2:0] == 3'd3);
  assign clear_reject = status_write & hold_wstrb[0] & hold_wdata[0];
  assign clear_cut = status_write & hold_wstrb[0] & hold_wdata[1];

  // ACCESS SEQUENCE
  // A write is acknowledged on the edge that performs it, so a core reset
  // either cuts it before that edge or finds it already answered. A read is
  // acknowledged one edge after its data are captured.
  assign write_done = (exec & hold_write & ~lut_start) | ((state == GRANT) & lut_gnt & hold_write);
  assign read_captured = (exec & ~hold_write & ~lut_start) | ((state == DATA) & lut_rvalid);
  assign capture = (exec & hold_write) | read_captured;
  assign acknowledge = write_done | (state == RESPOND);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (take) begin
          state_next = EXEC;
        end
      end
      EXEC: begin
        if (lut_start) begin
          state_next = GRANT;
        end else if (hold_write) begin
          state_next = IDLE;
        end else begin
          state_next = RESPOND;
        end
      end
      GRANT: begin
        if (lut_gnt & hold_write) begin
          state_next = IDLE;
        end else if (lut_gnt) begin
          state_next = DATA;
        end
      end
      DATA: begin
        if (lut_rvalid) begin
          state_next = RESPOND;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lut_req <= 1'b0;
    end else if (link_clear) begin
      state <= IDLE;
      lut_req <= 1'b0;
    end else begin
      state <= state_next;
      lut_req <= (state_next == GRANT);
    end
  end

  // The address and upper data come straight from the clk_cfg holding
  // registers, which hold still until the acknowledge, so these outputs are
  // clk_cfg paths timed over one clk cycle.
  assign lut_write = hold_write;
  assign lut_addr = hold_addr[9:1];
  assign lut_wdata = {hold_wdata, lut_low};

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (link_clear) begin
      ack_toggle <= 1'b0;
    end else if (acknowledge) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  // READ DATA
  always_comb begin
    register_data = 32'd0;
    if (register_space) begin
      case (hold_addr[2:0])
        3'd0: register_data = {31'd0, ctrl_run};
        3'd1: register_data = {23'd0, last_row_value};
        3'd2: register_data = {20'd0, knot_threshold};
        3'd3: register_data = {29'd0, stalled, frame_cut, lut_reject};
        3'd4: register_data = {16'd0, frame_count};
        3'd5: register_data = {16'd0, reject_count};
        3'd7: register_data = BLOCK_ID;
        default: register_data = 32'd0;
      endcase
    end
  end

  assign capture_data = (state == DATA) ? (hold_addr[0] ? lut_rdata[63:32] : lut_rdata[31:0]) : register_data;

  // RESPONSE REGISTERS
  // The error bit of a write depends only on the holding registers, so it is
  // loaded at EXEC and the edge that writes the SRAM changes nothing else.
  logic response_enable;
  logic response_clk;

  assign response_enable = capture | link_clear;

  clock_gate u_gate_response (
    .clk         (clk),
    .enable      (response_enable),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (link_clear) begin
      resp_data <= 32'd0;
      resp_error <= 1'b0;
    end else begin
      resp_data <= capture_data;
      resp_error <= strobe_error;
    end
  end

  // CONTROL REGISTERS
  logic control_enable;
  logic control_clk;

  // Each gate of a register with a reset value also opens while rst_n is
  // low. A flop whose reset starts low, with no falling edge, takes its reset
  // value only on a clock edge.
  assign control_enable = ctrl_write | last_row_write | knot_write | ~rst_n;

  clock_gate u_gate_control (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_run <= 1'b0;
      last_row_value <= 9'h107;
      knot_threshold <= 12'h180;
    end else begin
      if (ctrl_write & hold_wstrb[0]) begin
        ctrl_run <= hold_wdata[0];
      end
      if (last_row_write & hold_wstrb[0]) begin
        last_row_value[7:0] <= hold_wdata[7:0];
      end
      if (last_row_write & hold_wstrb[1]) begin
        last_row_value[8] <= hold_wdata[8];
      end
      if (knot_write & hold_wstrb[0]) begin
        knot_threshold[7:0] <= hold_wdata[7:0];
      end
      if (knot_write & hold_wstrb[1]) begin
        knot_threshold[11:8] <= hold_wdata[11:8];
      end
    end
  end

  assign last_row = (last_row_value > ROW_LIMIT) ? ROW_LIMIT : last_row_value;

  // STATUS AND REJECT COUNT
  logic status_enable;
  logic status_clk;

  assign status_enable = lut_reject_pulse | frame_cut_pulse | status_write | ~rst_n;

  clock_gate u_gate_status (
    .clk         (clk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gclk        (status_clk)
  );

  // A bit set by the core in the cycle of a clearing write stays set, and the
  // count then restarts at 1.
  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      lut_reject <= 1'b0;
      frame_cut <= 1'b0;
      reject_count <= 16'd0;
    end else begin
      lut_reject <= lut_reject_pulse | (lut_reject & ~clear_reject);
      frame_cut <= frame_cut_pulse | (frame_cut & ~clear_cut);
      if (clear_reject) begin
        reject_count <= {15'd0, lut_reject_pulse};
      end else if (lut_reject_pulse & ~&reject_count) begin
        reject_count <= reject_count + 16'd1;
      end
    end
  end

  // FRAME COUNT
  logic frame_enable;
  logic frame_clk;

  assign frame_enable = frame_done_pulse | ~rst_n;

  clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (frame_enable),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
    end else begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // LUT HOLDING REGISTER
  logic lut_low_enable;
  logic lut_low_clk;

  assign lut_low_enable = lut_low_write | link_clear | ~rst_n;

  clock_gate u_gate_lut_low (
    .clk         (clk),
    .enable      (lut_low_enable),
    .test_enable (scan_en),
    .gclk        (lut_low_clk)
  );

  always_ff @(posedge lut_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      lut_low <= 32'd0;
    end else if (link_clear) begin
      lut_low <= 32'd0;
    end else begin
      lut_low <= hold_wdata;
    end
  end

endmodule
