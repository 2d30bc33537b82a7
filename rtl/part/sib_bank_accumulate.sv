// Accumulate of one bank word: four pixel adds with count saturation. A pixel whose count
// would pass 255 keeps its old sum and count, and its increment count is reported as
// discarded. This is the single-cycle path from the memory read data to its write data.
module sib_bank_accumulate (
  input  logic [127:0] base,
  input  logic [127:0] increment,
  output logic [127:0] accumulated,
  output logic [31:0]  discarded
);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [8:0]  count_sum;
      logic [23:0] sum;

      count_sum = {1'b0, base[32*p +: 8]} + {1'b0, increment[32*p +: 8]};
      sum = base[32*p+8 +: 24] + increment[32*p+8 +: 24];
      if (count_sum[8]) begin
        accumulated[32*p +: 32] = base[32*p +: 32];
        discarded[8*p +: 8] = increment[32*p +: 8];
      end else begin
        accumulated[32*p +: 32] = {sum, count_sum[7:0]};
        discarded[8*p +: 8] = '0;
      end
    end
  end

endmodule
