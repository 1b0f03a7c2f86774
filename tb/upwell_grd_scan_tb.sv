// Scan shift check of the stitched upwell_grd netlist
`timescale 1ns / 1ps

module upwell_grd_scan_tb;

  localparam int CHAINS = 8;
  localparam int CYCLE_LIMIT = 16384;
  localparam int MISMATCH_LIMIT = 5;

  logic clk_core;
  logic clk_reg;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  // Functional inputs at 0, resets and ready inputs high
  upwell_grd dut (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .rst_core_n     (1'b1),
    .rst_reg_n      (1'b1),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (32'h0),
    .s_axis_tkeep   (4'h0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .s_axil_awaddr  (8'h0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (8'h0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b1),
    .irq            (),
    .m_axis_tdata   (),
    .m_axis_tlast   (),
    .m_axis_tuser   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b1),
    .bist_en        (1'b0),
    .bist_select    (3'h0),
    .bist_port_b    (1'b0),
    .bist_write     (1'b0),
    .bist_read      (1'b0),
    .bist_address   (10'h0),
    .bist_data_in   (32'h0),
    .bist_mask      (32'h0),
    .bist_data_out  ()
  );

  // Both clocks at 25 MHz and in phase, as in shift mode
  initial begin
    clk_core = 1'b0;
    clk_reg = 1'b0;
    forever begin
      #20;
      clk_core = 1'b1;
      clk_reg = 1'b1;
      #20;
      clk_core = 1'b0;
      clk_reg = 1'b0;
    end
  end

  // Chain lengths and polarity from the netlist trace
  int length [CHAINS];
  logic invert [CHAINS];
  int cycles;

  // One 32-bit Galois LFSR per chain, with its own seed
  logic [31:0] lfsr [CHAINS];
  logic pushed [CHAINS][CYCLE_LIMIT];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int total_mismatches;

  task automatic advance(input int chain);
    lfsr[chain] = lfsr[chain][0] ? (lfsr[chain] >> 1) ^ 32'hA3000000 : lfsr[chain] >> 1;
  endtask

  initial begin
    logic expected;
    logic actual;
    int length_value;
    int invert_value;

    for (int chain = 0; chain < CHAINS; chain++) begin
      invert_value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length_value)) begin
        $display("ERROR no length for chain %0d", chain);
        $finish;
      end
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), invert_value));
      length[chain] = length_value;
      invert[chain] = invert_value != 0;
      lfsr[chain] = 32'h1234_5677 + 32'h0101_0101 * chain;
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles > CYCLE_LIMIT) begin
      $display("ERROR cycle count missing or above %0d", CYCLE_LIMIT);
      $finish;
    end
    total_mismatches = 0;

    scan_en = 1'b1;
    scan_mode = 1'b1;

    // First bit of every chain ahead of the first edge
    for (int chain = 0; chain < CHAINS; chain++) begin
      pushed[chain][0] = lfsr[chain][0];
      scan_in[chain] = lfsr[chain][0];
    end

    // Shift, comparing each chain once its first bit can have arrived
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pushed[chain][cycle - length[chain]] ^ invert[chain];
          actual = scan_out[chain];
          checked[chain]++;
          if (actual !== expected) begin
            mismatches[chain]++;
            total_mismatches++;
            if (mismatches[chain] <= MISMATCH_LIMIT) begin
              $display("MISMATCH chain %0d cycle %0d expected %b got %b", chain, cycle, expected, actual);
            end
          end
        end
        if (cycle < cycles) begin
          advance(chain);
          pushed[chain][cycle] = lfsr[chain][0];
          scan_in[chain] = lfsr[chain][0];
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d checked %0d mismatches %0d", chain, length[chain], checked[chain],
               mismatches[chain]);
    end
    $display("RESULT cycles %0d mismatches %0d", cycles, total_mismatches);
    $finish;
  end

endmodule
