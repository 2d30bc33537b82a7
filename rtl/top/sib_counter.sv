// 32-bit wrapping status counter. The increment is added to the low half and
// its carry reaches the high half one cycle later, so no carry runs across
// all 32 bits in one cycle. The value read back adds the carry still pending,
// which keeps it exact in every cycle.
module sib_counter #(
  parameter int INCREMENT_WIDTH = 3
) (
  input  logic                       clk,
  input  logic                       clear,
  input  logic [INCREMENT_WIDTH-1:0] increment,
  output logic [31:0]                value
);

  logic [15:0] low;
  logic [15:0] high;
  logic        carry;
  logic [16:0] low_next;

  assign low_next = {1'b0, low} + 17'(increment);

  always_ff @(posedge clk) begin
    if (clear) begin
      low <= 16'd0;
      high <= 16'd0;
      carry <= 1'b0;
    end else begin
      low <= low_next[15:0];
      carry <= low_next[16];
      high <= high + 16'(carry);
    end
  end

  assign value = {high + 16'(carry), low};

endmodule
