// Normalizer. Each returned word addresses the four reciprocal tables with
// its pixel counts, and the sums wait one cycle for the table data, pass the
// multipliers and leave as four 16-bit pixels. The tables are also reached
// from the register port, which only uses them while no readout runs. The
// register port's request and table 0's read data are registered here, beside
// the tables, because the registers sit at the far side of the die.
// C stepping: a pixel with no hits is sent as the NODATA register's value.
// NODATA is reached over the table request path with the select bit
// table_nodata: the tables' write is blocked for it in the request register,
// and the read data register takes it in place of table 0's data. Its flops
// take the ungated clock of the request registers, since the gated clock
// runs only during a readout or a reset.
module sib_normalizer (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         reset,
  input  logic         tile_start,
  input  logic         return_valid,
  input  logic [127:0] return_data,
  input  logic         table_enable,
  input  logic         table_write,
  input  logic [7:0]   table_address,
  input  logic [31:0]  table_write_data,
  input  logic         table_nodata,
  output logic [31:0]  table_read_data,
  output logic         pix_valid,
  output logic         pix_sof,
  output logic [63:0]  pix_data
);

  logic [31:0] reciprocal [4];
  logic [23:0] sum [4];
  logic [3:0]  count_zero;
  logic [15:0] pixel [4];

  logic        request_enable;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_write_data;
  logic        request_read;
  logic        request_nodata;
  logic        request_nodata_write;
  logic [15:0] nodata;
  logic [3:0]  zero_scaled;
  logic [3:0]  zero_rounded;

  logic        first_pending;
  logic        table_valid;
  logic        table_sof;
  logic        partial_valid;
  logic        partial_sof;
  logic        rounded_valid;
  logic        rounded_sof;

  // Register port request
  always_ff @(posedge clk) begin
    if (reset) begin
      request_enable <= 1'b0;
      request_read <= 1'b0;
    end else begin
      request_enable <= table_enable;
      request_read <= request_enable && !request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (table_enable) begin
      request_write <= table_write && !table_nodata;
      request_nodata <= table_nodata;
      request_nodata_write <= table_write && table_nodata;
      request_address <= table_address;
      request_write_data <= table_write_data;
    end
  end

  // Reciprocal tables
  for (genvar lane = 0; lane < 4; lane++) begin : gen_table
    logic [7:0] address;

    assign address = request_enable ? request_address : return_data[32*lane +: 8];

    sib_recip_ram u_table (
      .clk(clk),
      .enable(return_valid || request_enable),
      .write(request_enable && request_write),
      .address(address),
      .write_data(request_write_data),
      .read_data(reciprocal[lane])
    );
  end

  // NODATA, written over the table request path
  always_ff @(posedge clk) begin
    if (reset) begin
      nodata <= 16'd0;
    end else if (request_enable && request_nodata_write) begin
      nodata <= request_write_data[15:0];
    end
  end

  // Table 0 or NODATA read data for the register port
  always_ff @(posedge clk) begin
    if (request_read) begin
      table_read_data <= request_nodata ? {16'd0, nodata} : reciprocal[0];
    end
  end

  // Sums wait for the table data
  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      sum[lane] <= return_data[32*lane + 8 +: 24];
      count_zero[lane] <= return_data[32*lane +: 8] == 8'd0;
    end
  end

  // Multipliers
  for (genvar lane = 0; lane < 4; lane++) begin : gen_scale
    sib_pixel_scale u_scale (
      .clk(gated_clk),
      .sum(sum[lane]),
      .reciprocal(reciprocal[lane]),
      .count_zero(count_zero[lane]),
      .pixel(pixel[lane])
    );
  end

  // Zero-count flags at the multiplier's stages, as the scale units carry
  // their own (synthesis may merge the two)
  always_ff @(posedge gated_clk) begin
    zero_scaled <= count_zero;
    zero_rounded <= zero_scaled;
  end

  // Word flags
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      first_pending <= 1'b0;
      table_valid <= 1'b0;
      table_sof <= 1'b0;
      partial_valid <= 1'b0;
      partial_sof <= 1'b0;
      rounded_valid <= 1'b0;
      rounded_sof <= 1'b0;
      pix_valid <= 1'b0;
      pix_sof <= 1'b0;
    end else begin
      first_pending <= tile_start || (first_pending && !return_valid);
      table_valid <= return_valid;
      table_sof <= return_valid && first_pending;
      partial_valid <= table_valid;
      partial_sof <= table_sof;
      rounded_valid <= partial_valid;
      rounded_sof <= partial_sof;
      pix_valid <= rounded_valid;
      pix_sof <= rounded_sof;
    end
  end

  // Output register, zero between words
  // The reset clears the data as well as the flags, so pix_data is zero from
  // the same edge as pix_valid although the reset register trails the pin.
  // A pixel with no hits is 0 out of the multiplier, and NODATA is ORed in
  // for it: one term at each register input.
  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rounded_valid && !reset) begin
        pix_data[16*lane +: 16] <= pixel[lane] | (nodata & {16{zero_rounded[lane]}});
      end else begin
        pix_data[16*lane +: 16] <= 16'd0;
      end
    end
  end

endmodule
