// Merging crossbar. Six comparators find lanes that hit the same pixel in one
// cycle, and the values of each group are summed into the slot of its lowest
// lane while the other slots are cleared. The first stage compares and
// reduces the selected values to a carry-save pair, the second adds the pair.
module sib_crossbar (
  input  logic         clk,
  input  logic         reset,
  input  logic [3:0]   hit_valid,
  input  logic [55:0]  hit_key,
  input  logic [63:0]  hit_value,
  output logic [143:0] slot_bus
);

  // Lanes of comparator k at bits 2k+1:2k
  localparam logic [11:0] PAIR_LOW = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [11:0] PAIR_HIGH = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};

  logic [5:0]  match;
  logic        same [4][4];
  logic [3:0]  merged_away;
  logic [17:0] operand [4][4];
  logic [17:0] first_sum [4];
  logic [17:0] first_carry [4];
  logic [2:0]  count [4];

  logic [3:0]  slot_valid;
  logic [13:0] slot_key [4];
  logic [17:0] slot_sum [4];
  logic [17:0] slot_carry [4];
  logic [2:0]  slot_count [4];

  // Comparators, one for each pair of lanes
  always_comb begin
    for (int pair = 0; pair < 6; pair++) begin
      match[pair] = hit_valid[PAIR_LOW[2*pair +: 2]] && hit_valid[PAIR_HIGH[2*pair +: 2]] && (hit_key[14*PAIR_LOW[2*pair +: 2] +: 14] == hit_key[14*PAIR_HIGH[2*pair +: 2] +: 14]);
    end

    for (int low = 0; low < 4; low++) begin
      for (int high = 0; high < 4; high++) begin
        same[low][high] = 1'b0;
      end
    end
    for (int pair = 0; pair < 6; pair++) begin
      same[PAIR_LOW[2*pair +: 2]][PAIR_HIGH[2*pair +: 2]] = match[pair];
    end
  end

  // Values and counts of each group in the slot of its lowest lane
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      merged_away[slot] = 1'b0;
      count[slot] = 3'd1;
      for (int lane = 0; lane < 4; lane++) begin
        if (same[lane][slot]) begin
          merged_away[slot] = 1'b1;
        end
        if (lane == slot) begin
          operand[slot][lane] = 18'(hit_value[16*lane +: 16]);
        end else if (same[slot][lane]) begin
          operand[slot][lane] = 18'(hit_value[16*lane +: 16]);
          count[slot] = count[slot] + 3'd1;
        end else begin
          operand[slot][lane] = 18'd0;
        end
      end

      first_sum[slot] = operand[slot][0] ^ operand[slot][1] ^ operand[slot][2];
      first_carry[slot] = ((operand[slot][0] & operand[slot][1]) | (operand[slot][0] & operand[slot][2]) | (operand[slot][1] & operand[slot][2])) << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 4'd0;
    end else begin
      slot_valid <= hit_valid & ~merged_away;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_key[slot] <= hit_key[14*slot +: 14];
      slot_sum[slot] <= first_sum[slot] ^ first_carry[slot] ^ operand[slot][3];
      slot_carry[slot] <= ((first_sum[slot] & first_carry[slot]) | (first_sum[slot] & operand[slot][3]) | (first_carry[slot] & operand[slot][3])) << 1;
      slot_count[slot] <= count[slot];
    end
  end

  // Slot register
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (reset) begin
        slot_bus[36*slot + 35] <= 1'b0;
      end else begin
        slot_bus[36*slot + 35] <= slot_valid[slot];
      end
      slot_bus[36*slot +: 35] <= {slot_key[slot], slot_sum[slot] + slot_carry[slot], slot_count[slot]};
    end
  end

endmodule
