// Pixel map of one lane, in two stages. The first scales the dwell value and
// takes the offset of the position from the tile origin as a 17-bit signed
// difference. The second shifts it arithmetically to a pixel, discards
// dwells off the tile or taken before the banks were ready, and forms the
// partition, bank, word and pixel of the hit.
module sib_pixel_map (
  input  logic        clk,
  input  logic        reset,
  input  logic        dwell_valid,
  input  logic [17:0] dwell_sum,
  input  logic [31:0] dwell_position,
  input  logic        dwell_ready,
  input  logic [3:0]  dwell_shift,
  input  logic [3:0]  pixel_shift,
  input  logic [15:0] origin_x,
  input  logic [15:0] origin_y,
  output logic        hit_valid,
  output logic [13:0] hit_key,
  output logic [15:0] hit_value,
  output logic        offtile_dwell,
  output logic        notready_dwell
);

  logic [17:0] scaled_sum;
  logic [15:0] value;
  logic [16:0] offset_x;
  logic [16:0] offset_y;

  logic        stage_valid;
  logic        stage_ready;
  logic [15:0] stage_value;
  logic signed [16:0] stage_offset_x;
  logic signed [16:0] stage_offset_y;

  logic signed [16:0] pixel_x;
  logic signed [16:0] pixel_y;
  logic        on_tile;
  logic [1:0]  gray_y;
  logic [1:0]  partition;
  logic [1:0]  bank;
  logic [7:0]  word;

  // Value and offsets
  assign scaled_sum = dwell_sum >> dwell_shift;
  assign value = (scaled_sum[17:16] != 2'd0) ? 16'hFFFF : scaled_sum[15:0];
  assign offset_x = {1'b0, dwell_position[15:0]} - {1'b0, origin_x};
  assign offset_y = {1'b0, dwell_position[31:16]} - {1'b0, origin_y};

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= dwell_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_ready <= dwell_ready;
    stage_value <= value;
    stage_offset_x <= offset_x;
    stage_offset_y <= offset_y;
  end

  // Pixel and tile check
  assign pixel_x = stage_offset_x >>> pixel_shift;
  assign pixel_y = stage_offset_y >>> pixel_shift;
  assign on_tile = (pixel_x[16:7] == 10'd0) && (pixel_y[16:7] == 10'd0);

  // Bank map
  assign gray_y = {pixel_y[6], pixel_y[6] ^ pixel_y[5]};
  assign partition = pixel_x[3:2] ^ gray_y;
  assign bank = pixel_y[1:0] ^ pixel_x[6:5];
  assign word = {pixel_y[6:2], pixel_x[6:4]};

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_valid <= 1'b0;
      offtile_dwell <= 1'b0;
      notready_dwell <= 1'b0;
    end else begin
      hit_valid <= stage_valid && stage_ready && on_tile;
      offtile_dwell <= stage_valid && stage_ready && !on_tile;
      notready_dwell <= stage_valid && !stage_ready;
    end
  end

  always_ff @(posedge clk) begin
    hit_key <= {partition, bank, word, pixel_x[1:0]};
    hit_value <= stage_value;
  end

endmodule
