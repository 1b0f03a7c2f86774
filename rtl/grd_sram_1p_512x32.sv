// Single-port 512x32 line buffer macro with its test pins
module grd_sram_1p_512x32 (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  address,
  input  logic [31:0] data,
  input  logic [31:0] mask,
  output logic [31:0] result,

  input  logic        test_enable,
  input  logic        test_write,
  input  logic        test_read,
  input  logic [8:0]  test_address,
  input  logic [31:0] test_data,
  input  logic [31:0] test_mask
);

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (data),
    .A_DLY       (1'b1),
    .A_DOUT      (result),
    .A_BM        (mask),
    .A_BIST_CLK  (clock),
    .A_BIST_EN   (test_enable),
    .A_BIST_MEN  (test_write | test_read),
    .A_BIST_WEN  (test_write),
    .A_BIST_REN  (test_read),
    .A_BIST_ADDR (test_address),
    .A_BIST_DIN  (test_data),
    .A_BIST_BM   (test_mask)
  );

  // Write-through is never used
  // Held off until reset has been seen low, as in the two-port wrappers
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset_n && reset_seen) begin
      assert (!(test_enable ? test_write && test_read : enable && write && read))
        else $error("grd_sram_1p_512x32: reads and writes at once");
    end
  end
`endif

endmodule
