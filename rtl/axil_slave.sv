// AXI4-Lite slave that hands one access at a time to the core clock domain.
module axil_slave (
  input  logic        clk_cfg,
  input  logic        rst_n,
  input  logic        core_up,       // rst_n high, synchronized to clk_cfg
  input  logic        scan_en,
  input  logic        link_block,
  input  logic        link_clear,

  input  logic [12:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [12:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,

  output logic        req_toggle,
  output logic [10:0] hold_addr,     // word address
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  output logic [3:0]  hold_wstrb,
  input  logic        ack_toggle,
  input  logic [31:0] resp_data,
  input  logic        resp_error
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DATA,
    LAUNCH,
    WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;
  state_t state_next;
  logic   is_write;
  logic   cut;                       // a reset was seen during this transfer
  logic   error;
  logic   response_error;

  logic write_address_ready;
  logic read_address_ready;
  logic aw_handshake;
  logic w_handshake;
  logic ar_handshake;
  logic answered;
  logic respond;
  logic launch;
  logic address_enable;
  logic data_enable;
  logic read_data_enable;
  logic address_clk;
  logic data_clk;
  logic read_data_clk;

  // ADDRESS READY
  // Both readies are registers, so the host and the slave see the same value at every
  // edge. An address taken after rst_n has fallen is cut: core_up and link_block follow the
  // pin within a few edges, and the core that the access meets is held in reset until then.
  assign cfg_awready = write_address_ready;
  assign cfg_arready = read_address_ready;

  assign aw_handshake = cfg_awvalid & cfg_awready;
  assign w_handshake = cfg_wvalid & cfg_wready;
  assign ar_handshake = cfg_arvalid & cfg_arready;
  assign answered = (req_toggle == ack_toggle);

  // RESPONSE DECISION
  assign launch = (state == LAUNCH) & ~cut & ~link_block;
  assign respond = ((state == LAUNCH) & (cut | link_block)) | ((state == WAIT) & (answered | link_block));

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (aw_handshake) begin
          state_next = DATA;
        end else if (cfg_arvalid & ~cfg_awvalid & ~cfg_wvalid & ~link_block) begin
          state_next = READ;
        end
      end
      READ: begin
        if (ar_handshake) begin
          state_next = LAUNCH;
        end
      end
      DATA: begin
        if (w_handshake) begin
          state_next = LAUNCH;
        end
      end
      LAUNCH: begin
        state_next = WAIT;
      end
      WAIT: begin
        state_next = WAIT;
      end
      WRITE_RESPONSE: begin
        if (cfg_bready) begin
          state_next = IDLE;
        end
      end
      READ_RESPONSE: begin
        if (cfg_rready) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (respond & is_write) begin
      state_next = WRITE_RESPONSE;
    end
    if (respond & ~is_write) begin
      state_next = READ_RESPONSE;
    end
  end

  // A completed access keeps its own response even when a reset is seen in
  // the same cycle, because the acknowledge was given before the clear.
  assign error = ((state == WAIT) & answered) ? resp_error : 1'b1;

  // FSM AND CHANNEL FLAGS
  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      is_write <= 1'b0;
      cut <= 1'b0;
      write_address_ready <= 1'b0;
      cfg_wready <= 1'b0;
      read_address_ready <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      state <= state_next;
      if (aw_handshake) begin
        is_write <= 1'b1;
      end else if (ar_handshake) begin
        is_write <= 1'b0;
      end
      if (aw_handshake | ar_handshake) begin
        cut <= link_block | ~core_up;
      end else if (state == DATA) begin
        cut <= cut | link_block | ~core_up;
      end
      write_address_ready <= (state_next == IDLE) & ~link_block & core_up;
      cfg_wready <= (state_next == DATA);
      read_address_ready <= (state_next == READ) & ~link_block & core_up;
      cfg_bvalid <= (state_next == WRITE_RESPONSE);
      cfg_rvalid <= (state_next == READ_RESPONSE);
    end
  end

  // REQUEST TOGGLE
  // The toggle and the holding registers have no asynchronous reset. They are
  // cleared by link_clear only after the core side has been blocked, so an
  // asynchronous reset can never show the core a half-cleared request.
  always_ff @(posedge clk_cfg) begin
    if (link_clear) begin
      req_toggle <= 1'b0;
    end else if (launch) begin
      req_toggle <= ~req_toggle;
    end
  end

  // HOLDING REGISTERS
  assign address_enable = aw_handshake | ar_handshake | link_clear;
  assign data_enable = w_handshake | link_clear;

  clock_gate u_gate_address (
    .clk         (clk_cfg),
    .enable      (address_enable),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  clock_gate u_gate_data (
    .clk         (clk_cfg),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge address_clk) begin
    if (link_clear) begin
      hold_addr <= 11'd0;
      hold_write <= 1'b0;
    end else if (aw_handshake) begin
      hold_addr <= cfg_awaddr[12:2];
      hold_write <= 1'b1;
    end else begin
      hold_addr <= cfg_araddr[12:2];
      hold_write <= 1'b0;
    end
  end

  always_ff @(posedge data_clk) begin
    if (link_clear) begin
      hold_wdata <= 32'd0;
      hold_wstrb <= 4'd0;
    end else begin
      hold_wdata <= cfg_wdata;
      hold_wstrb <= cfg_wstrb;
    end
  end

  // RESPONSES
  // Also open in reset, so cfg_rdata takes its reset value from a reset
  // that starts low without a falling edge.
  assign read_data_enable = (respond & ~is_write) | ~rst_n;

  clock_gate u_gate_read_data (
    .clk         (clk_cfg),
    .enable      (read_data_enable),
    .test_enable (scan_en),
    .gclk        (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else if (error) begin
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rdata <= resp_data;
    end
  end

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      response_error <= 1'b0;
    end else if (respond) begin
      response_error <= error;
    end
  end

  assign cfg_bresp = {response_error, 1'b0};
  assign cfg_rresp = {response_error, 1'b0};

endmodule
