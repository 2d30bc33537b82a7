// Readout sequencer. An accepted start issues the 4,096 words of the tile in
// raster order, one read request a cycle, to the partition and bank of the
// pixel map. Busy stays high until the last word has left the normalizer,
// which is a fixed number of cycles after the last request.
module sib_readout_sequencer (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        reset,
  input  logic        start,
  input  logic        ready,
  output logic        accept,
  output logic        clock_enable,
  output logic        busy,
  output logic [12:0] read_request
);

  // Cycles from the first cycle without a request to the edge that clears
  // pix_valid. The request of the last word leaves the sequencer 11 edges
  // before its pix_valid rises.
  localparam logic [3:0] DRAIN_LAST = 4'd10;

  logic        request_valid;
  logic [11:0] issue_index;
  logic [11:0] next_index;
  logic [1:0]  gray_y;
  logic [1:0]  partition;
  logic [1:0]  bank;
  logic [7:0]  word;
  logic [3:0]  drain_count;

  assign accept = start && ready && !busy;
  assign clock_enable = busy || accept;

  // Raster word to partition, bank and word
  assign next_index = accept ? 12'd0 : issue_index;
  assign gray_y = {next_index[11], next_index[11] ^ next_index[10]};
  assign partition = next_index[1:0] ^ gray_y;
  assign bank = next_index[6:5] ^ next_index[4:3];
  assign word = {next_index[11:7], next_index[4:2]};

  // Request register
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else if (accept) begin
      request_valid <= 1'b1;
    end else if (issue_index == 12'd0) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      issue_index <= 12'd0;
    end else if (accept || request_valid) begin
      issue_index <= next_index + 12'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_request[11:0] <= {partition, bank, word};
  end

  assign read_request[12] = request_valid;

  // Busy until the pipeline has drained
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (!request_valid && drain_count == DRAIN_LAST) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || request_valid) begin
      drain_count <= 4'd0;
    end else if (busy) begin
      drain_count <= drain_count + 4'd1;
    end
  end

endmodule
