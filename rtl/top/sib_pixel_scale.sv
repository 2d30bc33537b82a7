// Pixel scaling of one lane: sum times reciprocal, rounded to 16 bits. The
// reciprocal is recoded in radix-4 Booth digits (-2 to +2), so every row is
// the sum, twice the sum, or their complement, and the whole 24 x 32 product
// is kept because every bit below the rounding point can carry into it. The
// first stage reduces the rows of each reciprocal byte to a carry-save pair,
// the second reduces those to two vectors and resolves their low 24 bits, and
// the last adds bits 24 to 47 and saturates in front of the output register.
module sib_pixel_scale (
  input  logic        clk,
  input  logic [23:0] sum,
  input  logic [31:0] reciprocal,
  input  logic        count_zero,
  output logic [15:0] pixel
);

  logic [16:0] digit_one;
  logic [16:0] digit_two;
  logic [16:0] digit_negative;
  logic [33:0] row [4][4];
  logic [33:0] first_sum [4];
  logic [33:0] first_carry [4];
  logic [33:0] byte_sum [4];
  logic [33:0] byte_carry [4];
  logic [15:0] byte_negative;
  logic [23:0] byte_top_row;
  logic        byte_zero;

  logic [55:0] aligned [9];
  logic [55:0] third_sum [3];
  logic [55:0] third_carry [3];
  logic [55:0] fourth_sum;
  logic [55:0] fourth_carry;
  logic [55:0] fifth_sum;
  logic [55:0] fifth_carry;
  logic [55:0] sixth_sum;
  logic [55:0] sixth_carry;
  logic [55:0] final_sum;
  logic [55:0] final_carry;
  // Only the carry out of the low 24 columns is kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] low_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] product_sum;
  logic [31:0] product_carry;
  logic        product_low_carry;
  logic        product_zero;
  // Bits 24 to 31 of the product only carry into the rounded result
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  high_byte;
  logic        saturate;

  // Booth digits: digit k reads reciprocal bits 2k+1, 2k and 2k-1
  always_comb begin
    for (int digit = 0; digit < 17; digit++) begin
      logic upper;
      logic middle;
      logic lower;
      upper = (digit < 16) ? reciprocal[2*digit + 1] : 1'b0;
      middle = (digit < 16) ? reciprocal[2*digit] : 1'b0;
      lower = (digit > 0) ? reciprocal[2*digit - 1] : 1'b0;
      digit_one[digit] = middle ^ lower;
      digit_two[digit] = (upper && !middle && !lower) || (!upper && middle && lower);
      digit_negative[digit] = upper;
    end
  end

  // Rows of digits 0 to 15, four to a reciprocal byte. A row holds the
  // magnitude, inverted when the digit is negative, its sign inverted at bit
  // 25, and the constant bits that stand for all the sign extensions. The +1
  // of each negative row goes into the increment vector of the next stage.
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      for (int index = 0; index < 4; index++) begin
        logic [25:0] magnitude;
        logic [33:0] pattern;
        int digit;
        digit = 4*part + index;
        magnitude = 26'd0;
        if (digit_one[digit]) begin
          magnitude = 26'(sum);
        end else if (digit_two[digit]) begin
          magnitude = {1'b0, sum, 1'b0};
        end
        pattern = 34'({26{digit_negative[digit]}} ^ magnitude);
        if (digit == 0) begin
          pattern[25] = digit_negative[digit];
          pattern[26] = digit_negative[digit];
          pattern[27] = !digit_negative[digit];
        end else if (digit < 15) begin
          pattern[25] = !digit_negative[digit];
          pattern[26] = 1'b1;
        end else begin
          pattern[25] = !digit_negative[digit];
        end
        row[part][index] = pattern << (2*index);
      end
    end
  end

  // Four rows to two in two carry-save levels
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      first_sum[part] = row[part][0] ^ row[part][1] ^ row[part][2];
      first_carry[part] = ((row[part][0] & row[part][1]) | (row[part][0] & row[part][2]) | (row[part][1] & row[part][2])) << 1;
    end
  end

  // Every row is positive and a byte of rows stays below 2^34, so the pair
  // never needs a bit at 34 or above.
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      byte_sum[part] <= first_sum[part] ^ first_carry[part] ^ row[part][3];
      byte_carry[part] <= ((first_sum[part] & first_carry[part]) | (first_sum[part] & row[part][3]) | (first_carry[part] & row[part][3])) << 1;
    end
    byte_negative <= digit_negative[15:0];
    byte_top_row <= digit_one[16] ? sum : 24'd0;
    byte_zero <= count_zero;
  end

  // Eight aligned vectors and the increments to two in four carry-save
  // levels. The increment vector holds the +1 of each negative row at bit 2k,
  // the rounding constant at bit 31 and the row of digit 16 from bit 32. The
  // vectors add up to the rounded product plus 2^56, which is dropped.
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      aligned[2*part] = 56'({22'd0, byte_sum[part]} << (8*part));
      aligned[2*part + 1] = 56'({22'd0, byte_carry[part]} << (8*part));
    end
    aligned[8] = {byte_top_row, 32'h8000_0000};
    for (int digit = 0; digit < 16; digit++) begin
      aligned[8][2*digit] = byte_negative[digit];
    end

    for (int group = 0; group < 3; group++) begin
      third_sum[group] = aligned[3*group] ^ aligned[3*group + 1] ^ aligned[3*group + 2];
      third_carry[group] = ((aligned[3*group] & aligned[3*group + 1]) | (aligned[3*group] & aligned[3*group + 2]) | (aligned[3*group + 1] & aligned[3*group + 2])) << 1;
    end

    fourth_sum = third_sum[0] ^ third_carry[0] ^ third_sum[1];
    fourth_carry = ((third_sum[0] & third_carry[0]) | (third_sum[0] & third_sum[1]) | (third_carry[0] & third_sum[1])) << 1;

    fifth_sum = third_carry[1] ^ third_sum[2] ^ third_carry[2];
    fifth_carry = ((third_carry[1] & third_sum[2]) | (third_carry[1] & third_carry[2]) | (third_sum[2] & third_carry[2])) << 1;

    sixth_sum = fourth_sum ^ fourth_carry ^ fifth_sum;
    sixth_carry = ((fourth_sum & fourth_carry) | (fourth_sum & fifth_sum) | (fourth_carry & fifth_sum)) << 1;

    final_sum = sixth_sum ^ sixth_carry ^ fifth_carry;
    final_carry = ((sixth_sum & sixth_carry) | (sixth_sum & fifth_carry) | (sixth_carry & fifth_carry)) << 1;
  end

  // The low 24 columns are resolved in this stage
  assign low_total = {1'b0, final_sum[23:0]} + {1'b0, final_carry[23:0]};

  always_ff @(posedge clk) begin
    product_sum <= final_sum[55:24];
    product_carry <= final_carry[55:24];
    product_low_carry <= low_total[24];
    product_zero <= byte_zero;
  end

  // Bits 24 to 47 of the product. Bits 48 to 55 are the top bytes of the
  // pair plus the carry out of this add, and they are not zero exactly when
  // the pixel saturates. The top bytes are added apart, so the test waits
  // only for that carry.
  assign product = {1'b0, product_sum[23:0]} + {1'b0, product_carry[23:0]} + 25'(product_low_carry);
  assign high_byte = product_sum[31:24] + product_carry[31:24];
  assign saturate = product[24] ? (high_byte != 8'hFF) : (high_byte != 8'h00);

  always_comb begin
    if (product_zero) begin
      pixel = 16'd0;
    end else if (saturate) begin
      pixel = 16'hFFFF;
    end else begin
      pixel = product[23:8];
    end
  end

endmodule
