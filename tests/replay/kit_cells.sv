// Behavioural stand-ins for the two kit cells that the RTL instantiates, for the capture harness alone
// (signoff's bench and gate simulation take the kit's own models).

// Clock gate: the enable is latched while the clock is low
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

// Flop with asynchronous active-low reset and set, inverted output
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);
  logic q;
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN)
      q <= 1'b0;
    else if (!SETN)
      q <= 1'b1;
    else
      q <= D;
  end
  assign QN = ~q;
endmodule
