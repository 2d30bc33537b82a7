// Behavioural model of the fakeram7_256x32 macro
module fakeram7_256x32 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input         clk;
  input         ce_in;
  input         we_in;
  input  [7:0]  addr_in;
  input  [31:0] wd_in;
  output [31:0] rd_out;

  reg [31:0] mem [0:255];
  reg [31:0] rd_out;

  // Write replaces the word; the read in the same cycle returns the old data
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
