// Lane port registers and the position delay line. Every cycle the positions
// are written into two 128-entry memories (lanes 0 and 1 in one, 2 and 3 in
// the other) and the valid bits into a flop array at the same pointer, and
// the entry written d cycles earlier is read back beside a register copy of
// the samples. A delay of 0 takes a register bypass, because a circular
// buffer can't read the entry that it writes in the same cycle. After reset
// or a DELAY write, pairs stay unusable until the line has been written d
// times under the new setting.
module sib_lane_delay (
  input  logic         clk,
  input  logic         reset,
  input  logic [3:0]   lane_valid,
  input  logic [95:0]  lane_sample,
  input  logic [127:0] lane_position,
  input  logic         lane_ready,
  input  logic [6:0]   delay,
  input  logic         delay_write,
  output logic [3:0]   pair_usable,
  output logic [95:0]  sample_pair,
  output logic [127:0] pair_position,
  output logic         pair_ready
);

  logic [3:0]   valid_port;
  logic [95:0]  sample_port;
  logic [127:0] position_port;

  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [6:0]   fill_count;
  logic         filled;
  logic         bypass;
  logic         bypass_select;
  logic [127:0] bypass_position;
  logic [127:0] delayed_position;

  logic [127:0] valid_history [4];
  logic [3:0]   delayed_valid;

  // Port registers
  always_ff @(posedge clk) begin
    valid_port <= lane_valid;
    sample_port <= lane_sample;
    position_port <= lane_position;
  end

  // Pointers and refill count. The registered read pointer trails a DELAY
  // write by one cycle, while the refill still holds every pair unusable.
  assign bypass = delay == 7'd0;
  assign filled = fill_count >= delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
    end else begin
      write_pointer <= write_pointer + 7'd1;
      read_pointer <= write_pointer + 7'd1 - delay;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || delay_write) begin
      fill_count <= 7'd0;
    end else if (fill_count != 7'd127) begin
      fill_count <= fill_count + 7'd1;
    end
  end

  // Position memories
  sib_delay_ram u_delay_low (
    .clk(clk),
    .write_enable(1'b1),
    .write_address(write_pointer),
    .write_data(position_port[63:0]),
    .read_enable(1'b1),
    .read_address(read_pointer),
    .read_data(delayed_position[63:0])
  );

  sib_delay_ram u_delay_high (
    .clk(clk),
    .write_enable(1'b1),
    .write_address(write_pointer),
    .write_data(position_port[127:64]),
    .read_enable(1'b1),
    .read_address(read_pointer),
    .read_data(delayed_position[127:64])
  );

  // Valid bit history
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = 0; entry < 128; entry++) begin
        if (write_pointer == 7'(entry)) begin
          valid_history[lane][entry] <= valid_port[lane];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      delayed_valid[lane] = valid_history[lane][read_pointer];
    end
  end

  // Pair register and bypass
  always_ff @(posedge clk) begin
    sample_pair <= sample_port;
    bypass_position <= position_port;
    bypass_select <= bypass;
    // ctl_ready of the cycle in which the pair sat in the port register
    pair_ready <= lane_ready;
  end

  always_ff @(posedge clk) begin
    if (reset || delay_write) begin
      pair_usable <= 4'd0;
    end else if (bypass) begin
      pair_usable <= valid_port;
    end else begin
      pair_usable <= valid_port & delayed_valid & {4{filled}};
    end
  end

  assign pair_position = bypass_select ? bypass_position : delayed_position;

endmodule
