// Reset synchronizer: asynchronous assertion, release after two edges.
// The first flop is set in reset (QN low) and the second is preset (QN
// high), so the chain needs no inverter. test_mode holds the output low so
// that scan shifting never sees a reset.
module sib_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_out
);

  logic release_n;
  logic reset_held;

  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(1'b0),
    .RESETN(1'b1),
    .SETN(reset_n_in),
    .QN(release_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(release_n),
    .RESETN(reset_n_in),
    .SETN(1'b1),
    .QN(reset_held)
  );

  assign reset_out = reset_held & ~test_mode;

endmodule
