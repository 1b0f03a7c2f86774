// Two-port 1024x32 state macro with its test pins
module grd_sram_2p_1024x32 (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        a_enable,
  input  logic        a_write,
  input  logic        a_read,
  input  logic [9:0]  a_address,
  input  logic [31:0] a_data,
  input  logic [31:0] a_mask,
  output logic [31:0] a_result,

  input  logic        b_enable,
  input  logic        b_write,
  input  logic        b_read,
  input  logic [9:0]  b_address,
  input  logic [31:0] b_data,
  input  logic [31:0] b_mask,
  output logic [31:0] b_result,

  input  logic        test_enable,
  input  logic        test_a_write,
  input  logic        test_a_read,
  input  logic        test_b_write,
  input  logic        test_b_read,
  input  logic [9:0]  test_address,
  input  logic [31:0] test_data,
  input  logic [31:0] test_mask
);

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (a_read),
    .A_ADDR      (a_address),
    .A_DIN       (a_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_result),
    .A_BM        (a_mask),
    .A_BIST_CLK  (clock),
    .A_BIST_EN   (test_enable),
    .A_BIST_MEN  (test_a_write | test_a_read),
    .A_BIST_WEN  (test_a_write),
    .A_BIST_REN  (test_a_read),
    .A_BIST_ADDR (test_address),
    .A_BIST_DIN  (test_data),
    .A_BIST_BM   (test_mask),
    .B_CLK       (clock),
    .B_MEN       (b_enable),
    .B_WEN       (b_write),
    .B_REN       (b_read),
    .B_ADDR      (b_address),
    .B_DIN       (b_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_result),
    .B_BM        (b_mask),
    .B_BIST_CLK  (clock),
    .B_BIST_EN   (test_enable),
    .B_BIST_MEN  (test_b_write | test_b_read),
    .B_BIST_WEN  (test_b_write),
    .B_BIST_REN  (test_b_read),
    .B_BIST_ADDR (test_address),
    .B_BIST_DIN  (test_data),
    .B_BIST_BM   (test_mask)
  );

  // Access as the macro sees it
  logic        a_writes;
  logic        a_reads;
  logic        b_writes;
  logic        b_reads;
  logic [9:0]  a_word;
  logic [9:0]  b_word;

  assign a_writes = test_enable ? test_a_write : a_enable & a_write;
  assign a_reads  = test_enable ? test_a_read : a_enable & a_read;
  assign b_writes = test_enable ? test_b_write : b_enable & b_write;
  assign b_reads  = test_enable ? test_b_read : b_enable & b_read;
  assign a_word   = test_enable ? test_address : a_address;
  assign b_word   = test_enable ? test_address : b_address;

  // The macro has no collision handling. A word written on one port on the
  // edge the other port reads it comes back undefined in every lane, while
  // the kit's model returns the old word, so we flag the case here.
  // Held off until reset has been seen low. A simulation that starts every
  // flop at 1 also starts the reset synchronizer at 1, so reset_n reads
  // inactive for the first two edges while the ports are still at random.
  // The flop feeds only the assertions and is left out of synthesis.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset_n && reset_seen) begin
      assert (!(a_writes && b_reads && a_word == b_word))
        else $error("grd_sram_2p_1024x32: port A writes word %0d as port B reads it", a_word);
      assert (!(b_writes && a_reads && a_word == b_word))
        else $error("grd_sram_2p_1024x32: port B writes word %0d as port A reads it", b_word);
      assert (!(a_writes && a_reads))
        else $error("grd_sram_2p_1024x32: port A reads and writes at once");
      assert (!(b_writes && b_reads))
        else $error("grd_sram_2p_1024x32: port B reads and writes at once");
    end
  end
`endif

endmodule
