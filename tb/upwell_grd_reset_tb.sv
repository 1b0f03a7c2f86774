// Four-state reset check of the upwell_grd netlist
`timescale 1ns / 1ps

module upwell_grd_reset_tb;

  localparam logic [7:0] ADDRESS_STATUS = 8'h18;
  localparam logic [7:0] ADDRESS_ENABLE = 8'h20;

  // Reset lengths from the interface document, in cycles of each domain's own clock
  localparam int CORE_RESET_LENGTH = 4;
  localparam int REGISTER_RESET_LENGTH = 4;

  // Run lengths, covering the state clear after a core reset and the longest chain
  localparam int FUNCTION_CYCLES = 1500;
  localparam int SHIFT_CYCLES = 1000;
  localparam int WATCHDOG_NS = 200000;

  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  logic [31:0] s_axis_tdata;
  logic [3:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  wire s_axis_tready;

  logic [7:0] s_axil_awaddr;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready;
  logic [7:0] s_axil_araddr;
  logic s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready;
  wire irq;

  wire [31:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire m_axis_tvalid;
  logic m_axis_tready;

  logic bist_en;
  logic [2:0] bist_select;
  logic bist_port_b;
  logic bist_write;
  logic bist_read;
  logic [9:0] bist_address;
  logic [31:0] bist_data_in;
  logic [31:0] bist_mask;
  wire [31:0] bist_data_out;

  upwell_grd dut (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .bist_en        (bist_en),
    .bist_select    (bist_select),
    .bist_port_b    (bist_port_b),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_address   (bist_address),
    .bist_data_in   (bist_data_in),
    .bist_mask      (bist_mask),
    .bist_data_out  (bist_data_out)
  );

  // Clocks from one source, clk_reg rising with every second core edge in function mode
  logic shift;
  real half_period;

  initial begin
    shift = 1'b0;
    half_period = 5.0;
    clk_core = 1'b0;
    clk_reg = 1'b0;
  end

  always begin
    #(half_period);
    clk_core = 1'b1;
    clk_reg = shift ? 1'b1 : !clk_reg;
    #(half_period);
    clk_core = 1'b0;
    if (shift) begin
      clk_reg = 1'b0;
    end
  end

  // Output checks
  logic core_checked;
  logic register_checked;
  logic shift_checked;
  int function_cycles;
  int shift_cycles;
  int unknowns;

  task automatic expect_known(input string name, input logic [31:0] value, input int width);
    string bits;
    logic known;
    bits = "";
    known = 1'b1;
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      bits = {bits, $sformatf("%b", value[bit_index])};
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        known = 1'b0;
      end
    end
    if (!known) begin
      unknowns++;
      $display("UNKNOWN %s = %s at %0t ps", name, bits, $time);
    end
  endtask

  always @(negedge clk_core) begin
    if (core_checked) begin
      function_cycles++;
      expect_known("s_axis_tready", s_axis_tready, 1);
      expect_known("m_axis_tvalid", m_axis_tvalid, 1);
      expect_known("m_axis_tlast", m_axis_tlast, 1);
      expect_known("m_axis_tuser", m_axis_tuser, 1);
    end
    if (register_checked) begin
      expect_known("s_axil_awready", s_axil_awready, 1);
      expect_known("s_axil_wready", s_axil_wready, 1);
      expect_known("s_axil_bvalid", s_axil_bvalid, 1);
      expect_known("s_axil_bresp", s_axil_bresp, 2);
      expect_known("s_axil_arready", s_axil_arready, 1);
      expect_known("s_axil_rvalid", s_axil_rvalid, 1);
      expect_known("s_axil_rresp", s_axil_rresp, 2);
      expect_known("irq", irq, 1);
      if (s_axil_rvalid === 1'b1) begin
        expect_known("s_axil_rdata", s_axil_rdata, 32);
      end
    end
    if (shift_checked) begin
      shift_cycles++;
      expect_known("scan_out", scan_out, 8);
    end
  end

  // Register accesses, driven 1 ns after a clk_reg edge
  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    @(posedge clk_reg);
    #1;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do begin
      @(posedge clk_reg);
    end while (s_axil_awready !== 1'b1);
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    do begin
      @(posedge clk_reg);
    end while (s_axil_bvalid !== 1'b1);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    @(posedge clk_reg);
    #1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      @(posedge clk_reg);
    end while (s_axil_arready !== 1'b1);
    #1;
    s_axil_arvalid = 1'b0;
    do begin
      @(posedge clk_reg);
    end while (s_axil_rvalid !== 1'b1);
    data = s_axil_rdata;
  endtask

  // A handshake that never completes ends the run
  initial begin
    #(WATCHDOG_NS);
    $display("TIMEOUT at %0t ps", $time);
    $finish;
  end

  // Stimulus
  logic [31:0] status;

  initial begin
    core_checked = 1'b0;
    register_checked = 1'b0;
    shift_checked = 1'b0;
    function_cycles = 0;
    shift_cycles = 0;
    unknowns = 0;

    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    s_axis_tdata = 32'h0;
    s_axis_tkeep = 4'h0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axil_awaddr = 8'h0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'h0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = 8'h0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    m_axis_tready = 1'b1;
    bist_en = 1'b0;
    bist_select = 3'h0;
    bist_port_b = 1'b0;
    bist_write = 1'b0;
    bist_read = 1'b0;
    bist_address = 10'h0;
    bist_data_in = 32'h0;
    bist_mask = 32'h0;

    // Both resets at their minimum length
    fork
      begin
        repeat (CORE_RESET_LENGTH) @(posedge clk_core);
        #1;
        rst_core_n = 1'b1;
        core_checked = 1'b1;
      end
      begin
        repeat (REGISTER_RESET_LENGTH) @(posedge clk_reg);
        #1;
        rst_reg_n = 1'b1;
        register_checked = 1'b1;
      end
    join

    // Idle core with one register write and two reads
    register_write(ADDRESS_ENABLE, 32'h7);
    register_read(ADDRESS_STATUS, status);
    $display("STATUS after reset %h", status);
    repeat (FUNCTION_CYCLES) @(posedge clk_core);
    register_read(ADDRESS_STATUS, status);
    $display("STATUS after %0d cycles %h", FUNCTION_CYCLES, status);

    // Shift mode at 25 MHz with defined scan inputs
    @(negedge clk_core);
    core_checked = 1'b0;
    register_checked = 1'b0;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    @(posedge clk_core);
    #1;
    shift = 1'b1;
    half_period = 20.0;

    // The state bank output registers load the macros' read data, which stay unknown until a band
    // reads a cleared word, so both resets are pulsed again before scan_out is checked. Scan mode
    // takes them straight from the ports.
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (CORE_RESET_LENGTH) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    shift_checked = 1'b1;
    repeat (SHIFT_CYCLES) @(posedge clk_core);
    @(negedge clk_core);

    $display("RESULT function_cycles %0d shift_cycles %0d unknown %0d", function_cycles, shift_cycles, unknowns);
    $finish;
  end

endmodule
