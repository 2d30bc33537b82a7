// Return channel register: passes the word from the west, or else the word of
// the partition just west of it (only one partition returns in a cycle)
module sib_return_channel (
  input  logic         clk,
  input  logic         reset,
  input  logic         west_valid,
  input  logic [127:0] west_data,
  input  logic         part_valid,
  input  logic [127:0] part_data,
  output logic         valid,
  output logic [127:0] data
);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= west_valid || part_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (west_valid) begin
      data <= west_data;
    end else begin
      data <= part_data;
    end
  end

endmodule
