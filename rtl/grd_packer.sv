// Output stream skid buffer
module grd_packer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  input  logic        word_first,
  output logic        word_ready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        row_sent
);

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        skid_first;
  logic        output_free;
  logic        output_load;
  logic        skid_load;
  logic        output_clock;
  logic        skid_clock;

  // Handshake
  assign word_ready  = !skid_valid;
  assign output_free = !m_axis_tvalid || m_axis_tready;
  assign output_load = output_free && (skid_valid || word_valid);
  assign skid_load   = !output_free && word_valid && !skid_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      row_sent <= 1'b0;
    end else begin
      if (output_free) begin
        m_axis_tvalid <= skid_valid || word_valid;
      end
      if (output_free) begin
        skid_valid <= 1'b0;
      end else if (word_valid) begin
        skid_valid <= 1'b1;
      end
      row_sent <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

  // Output register
  // Each gate also opens during reset. A simulation that starts with reset low
  // has no falling reset edge, so the registers behind a gate need clock edges
  // to take their reset values.
  grd_clock_gate u_output_gate (
    .clock       (clock),
    .enable      (output_load || !reset_n),
    .test_enable (scan_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock or negedge reset_n) begin
    if (!reset_n) begin
      m_axis_tdata <= 32'h0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else if (skid_valid) begin
      m_axis_tdata <= skid_data;
      m_axis_tlast <= skid_last;
      m_axis_tuser <= skid_first;
    end else begin
      m_axis_tdata <= word_data;
      m_axis_tlast <= word_last;
      m_axis_tuser <= word_first;
    end
  end

  // Skid register
  grd_clock_gate u_skid_gate (
    .clock       (clock),
    .enable      (skid_load || !reset_n),
    .test_enable (scan_enable),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock or negedge reset_n) begin
    if (!reset_n) begin
      skid_data <= 32'h0;
      skid_last <= 1'b0;
      skid_first <= 1'b0;
    end else begin
      skid_data <= word_data;
      skid_last <= word_last;
      skid_first <= word_first;
    end
  end

endmodule
