// Dwell integrator of one lane. Usable samples are added in arrival order,
// the earlier (low) sample of a pair first, and a dwell closes after N
// samples, so with an odd N a pair can close one dwell and open the next. A
// dwell takes the position paired with its first sample. An unusable pair,
// or the cycle of a settings write, discards the open dwell as a gap discard.
module sib_integrator (
  input  logic        clk,
  input  logic        reset,
  input  logic        settings_write,
  input  logic [5:0]  dwell_last,
  input  logic [5:0]  dwell_pair,
  input  logic        pair_usable,
  input  logic [23:0] sample_pair,
  input  logic [31:0] pair_position,
  input  logic        pair_ready,
  output logic        dwell_valid,
  output logic [17:0] dwell_sum,
  output logic [31:0] dwell_position,
  output logic        dwell_ready,
  output logic        gap_discard
);

  logic [5:0]  open_count;
  logic [17:0] open_sum;
  logic [31:0] open_position;

  logic        usable;
  logic        empty;
  logic        close_split;
  logic        close_pair;
  logic [12:0] pair_total;
  logic [17:0] total_first;
  logic [17:0] total_both;

  // Open dwell as seen by this pair
  assign usable = pair_usable && !settings_write;
  assign empty = open_count == 6'd0;
  assign close_split = open_count == dwell_last;
  assign close_pair = open_count == dwell_pair;

  // The open sum is zero whenever no dwell is open
  assign pair_total = {1'b0, sample_pair[11:0]} + {1'b0, sample_pair[23:12]};
  assign total_first = open_sum + 18'(sample_pair[11:0]);
  assign total_both = open_sum + 18'(pair_total);

  // Open dwell state
  always_ff @(posedge clk) begin
    if (reset || !usable) begin
      open_count <= 6'd0;
    end else if (close_split) begin
      open_count <= 6'd1;
    end else if (close_pair) begin
      open_count <= 6'd0;
    end else begin
      open_count <= open_count + 6'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !usable || close_pair) begin
      open_sum <= 18'd0;
    end else if (close_split) begin
      open_sum <= 18'(sample_pair[23:12]);
    end else begin
      open_sum <= total_both;
    end
  end

  always_ff @(posedge clk) begin
    if (empty || close_split) begin
      open_position <= pair_position;
    end
  end

  // Closed dwell
  always_ff @(posedge clk) begin
    if (reset) begin
      dwell_valid <= 1'b0;
      gap_discard <= 1'b0;
    end else begin
      dwell_valid <= usable && (close_split || close_pair);
      gap_discard <= !empty && !usable;
    end
  end

  always_ff @(posedge clk) begin
    dwell_ready <= pair_ready;
    if (close_split) begin
      dwell_sum <= total_first;
    end else begin
      dwell_sum <= total_both;
    end
    if (empty) begin
      dwell_position <= pair_position;
    end else begin
      dwell_position <= open_position;
    end
  end

endmodule
