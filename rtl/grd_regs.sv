// AXI4-Lite register port on the register clock. Settings, start validation,
// status and the interrupt. A start leaves as a pulse one register cycle long,
// and BUSY covers the gap until the core's own busy is seen.
module grd_regs (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  // verilator lint_on UNUSEDSIGNAL
  output logic        irq,

  // verilator lint_off SYMRSVDWORD
  output logic [1:0]  template,
  // verilator lint_on SYMRSVDWORD
  output logic        typical_on,
  output logic [7:0]  at_x,
  output logic [7:0]  at_y,
  output logic [14:0] width,
  output logic [15:0] height,
  output logic        start_pulse,

  input  logic        core_busy,
  input  logic        core_in_reset,
  input  logic        band_done,
  input  logic [15:0] rows_done
);

  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CONTROL = 6'h01;
  localparam logic [5:0] CONFIG = 6'h02;
  localparam logic [5:0] AT = 6'h03;
  localparam logic [5:0] WIDTH = 6'h04;
  localparam logic [5:0] HEIGHT = 6'h05;
  localparam logic [5:0] STATUS = 6'h06;
  localparam logic [5:0] INTERRUPT = 6'h07;
  localparam logic [5:0] INTERRUPT_ENABLE = 6'h08;
  localparam logic [5:0] ROWS = 6'h09;

  logic        write_accept;
  logic        read_accept;
  logic [5:0]  write_register;
  logic [5:0]  read_register;
  logic [15:0] write_bits;
  logic        start_request;
  logic        start_pending;
  logic        busy;
  logic        settings_valid;
  logic        at_valid;
  logic        start_drop;
  logic        start_refuse;
  logic        start_take;
  logic [2:0]  interrupt;
  logic [2:0]  interrupt_enable;
  logic [2:0]  interrupt_set;
  logic [2:0]  interrupt_clear;
  logic [2:0]  interrupt_next;
  logic [2:0]  interrupt_enable_next;
  logic [31:0] read_value;
  logic        settings_clock;
  logic        read_clock;

  // Handshake
  assign write_accept   = reset_n && s_axil_awvalid && s_axil_wvalid && !s_axil_bvalid;
  assign read_accept    = reset_n && s_axil_arvalid && !s_axil_rvalid;
  assign s_axil_awready = write_accept;
  assign s_axil_wready  = write_accept;
  assign s_axil_arready = reset_n && !s_axil_rvalid;
  assign s_axil_bresp   = 2'b00;
  assign s_axil_rresp   = 2'b00;
  assign write_register = s_axil_awaddr[7:2];
  assign read_register  = s_axil_araddr[7:2];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      if (write_accept) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      if (read_accept) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  // Byte strobes
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      write_bits[8*lane +: 8] = {8{s_axil_wstrb[lane]}};
    end
  end

  // Settings
  // Each gate also opens during reset. A simulation that starts with reset low
  // has no falling reset edge, so the registers behind a gate need clock edges
  // to take their reset values.
  grd_clock_gate u_settings_gate (
    .clock       (clock),
    .enable      (write_accept || !reset_n),
    .test_enable (scan_enable),
    .gated_clock (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge reset_n) begin
    if (!reset_n) begin
      template <= 2'd1;
      typical_on <= 1'b0;
      at_x <= 8'h03;
      at_y <= 8'hFF;
      width <= 15'h4000;
      height <= 16'h0001;
    end else begin
      if (write_register == CONFIG) begin
        if (s_axil_wstrb[0]) begin
          template <= s_axil_wdata[1:0];
          typical_on <= s_axil_wdata[4];
        end
      end
      if (write_register == AT) begin
        if (s_axil_wstrb[0]) begin
          at_x <= s_axil_wdata[7:0];
        end
        if (s_axil_wstrb[1]) begin
          at_y <= s_axil_wdata[15:8];
        end
      end
      if (write_register == WIDTH) begin
        width <= (width & ~write_bits[14:0]) | (s_axil_wdata[14:0] & write_bits[14:0]);
      end
      if (write_register == HEIGHT) begin
        height <= (height & ~write_bits[15:0]) | (s_axil_wdata[15:0] & write_bits[15:0]);
      end
    end
  end

  // Start validation
  assign at_valid = ((at_y == 8'hFE || at_y == 8'hFF) && ($signed(at_x) >= -8'sd16) && ($signed(at_x) <= 8'sd15))
                 || (at_y == 8'h00 && ($signed(at_x) >= -8'sd16) && ($signed(at_x) <= -8'sd4));
  assign settings_valid = template != 2'd0
                       && width != 15'd0
                       && width <= 15'd16384
                       && height != 16'd0
                       && at_valid;
  assign busy = core_busy || start_pending;
  assign start_request = write_accept && write_register == CONTROL && s_axil_wstrb[0] && s_axil_wdata[0];
  assign start_drop = start_request && (core_in_reset || busy);
  assign start_refuse = start_request && !start_drop && !settings_valid;
  assign start_take = start_request && !start_drop && settings_valid;

  // The pending flag holds BUSY from the start until the core's busy is seen.
  // A core reset abandons the band, so it clears the flag too.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      start_pulse <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      start_pulse <= start_take;
      if (start_take) begin
        start_pending <= 1'b1;
      end else if (core_busy || core_in_reset) begin
        start_pending <= 1'b0;
      end
    end
  end

  // Interrupt
  assign interrupt_set = {start_drop, start_refuse, band_done};
  assign interrupt_clear = (write_accept && write_register == INTERRUPT && s_axil_wstrb[0]) ? s_axil_wdata[2:0] : 3'b000;
  assign interrupt_next = (interrupt & ~interrupt_clear) | interrupt_set;
  assign interrupt_enable_next = (write_accept && write_register == INTERRUPT_ENABLE && s_axil_wstrb[0]) ? s_axil_wdata[2:0] : interrupt_enable;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      interrupt <= 3'b000;
      interrupt_enable <= 3'b000;
      irq <= 1'b0;
    end else begin
      interrupt <= interrupt_next;
      interrupt_enable <= interrupt_enable_next;
      irq <= |(interrupt_next & interrupt_enable_next);
    end
  end

  // Read data
  always_comb begin
    read_value = 32'h0;
    case (read_register)
      ID: read_value = 32'h47524401;
      CONFIG: read_value = {27'h0, typical_on, 2'b00, template};
      AT: read_value = {16'h0, at_y, at_x};
      WIDTH: read_value = {17'h0, width};
      HEIGHT: read_value = {16'h0, height};
      STATUS: read_value = {30'h0, core_in_reset, busy};
      INTERRUPT: read_value = {29'h0, interrupt};
      INTERRUPT_ENABLE: read_value = {29'h0, interrupt_enable};
      ROWS: read_value = {16'h0, rows_done};
      default: read_value = 32'h0;
    endcase
  end

  grd_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_accept || !reset_n),
    .test_enable (scan_enable),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock or negedge reset_n) begin
    if (!reset_n) begin
      s_axil_rdata <= 32'h0;
    end else begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
