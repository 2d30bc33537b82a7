// Readout slots: read of the requested word two edges after the input register, clear one edge later.
module sib_part_readout (
  input  logic       clk,
  input  logic       reset,
  input  logic       request_valid,
  input  logic [1:0] request_bank,
  input  logic [7:0] request_word,
  output logic [3:0] bank_hold,
  output logic [3:0] bank_read,
  output logic [3:0] bank_clear,
  output logic [7:0] read_word,
  output logic [7:0] clear_word
);

  // Bank decode
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_hold[b] = request_valid & (request_bank == 2'(b));
    end
  end

  // Request stages, one bit a bank
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_read <= '0;
      bank_clear <= '0;
    end else begin
      bank_read <= bank_hold;
      bank_clear <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= request_word;
    clear_word <= read_word;
  end

endmodule
