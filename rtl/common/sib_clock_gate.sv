// Clock gate wrapper around the kit's integrated clock gate cell.
module sib_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // The reset opens the gate so that every gated flop sees its synchronous reset.
  logic gate_enable;

  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
