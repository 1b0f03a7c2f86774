// Two-flop reset synchronizer, bypassed in scan mode
module grd_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  // The input is sampled as data, not on a reset pin, so that both the
  // assertion and the release of the domain's reset fall on a clock edge.
  always_ff @(posedge clock) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
  end

  assign reset_out_n = scan_mode ? reset_in_n : second_stage;

endmodule
