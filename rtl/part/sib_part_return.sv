// Return register: the word read by the bank being cleared, registered at the partition edge.
module sib_part_return (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic [3:0]   bank_clear,
  input  logic [511:0] bank_data,
  output logic [127:0] read_data,
  output logic         read_valid
);

  logic         return_valid;
  logic [127:0] return_data;

  // Bank select
  always_comb begin
    return_data = '0;
    for (int b = 0; b < 4; b++) begin
      return_data = return_data | (bank_data[128*b +: 128] & {128{bank_clear[b]}});
    end
  end

  assign return_valid = bank_clear != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= return_valid;
    end
  end

  // The data register is clocked only for a returned word and holds otherwise
  logic data_clk;

  sib_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (return_valid),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= return_data;
  end

endmodule
