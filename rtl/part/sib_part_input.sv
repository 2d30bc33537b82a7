// Partition input register for the slot bus and the readout request, with slot decode.
module sib_part_input (
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   part_id,
  input  logic [143:0] slot_bus,
  input  logic [12:0]  read_request,
  output logic [15:0]  slot_hit,
  output logic [31:0]  slot_word,
  output logic [7:0]   slot_pixel,
  output logic [11:0]  slot_count,
  output logic [5:0]   slot_same_word,
  output logic [71:0]  placed_value,
  output logic         request_valid,
  output logic [1:0]   request_bank,
  output logic [7:0]   request_word
);

  logic [1:0]   partition;
  logic [3:0]   slot_valid;
  logic [139:0] slot_fields;
  logic [71:0]  slot_value;
  logic         request_valid_in;
  logic [11:0]  request_fields;

  // Input register
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      request_valid_in <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        slot_valid[s] <= slot_bus[36*s + 35];
      end
      request_valid_in <= read_request[12];
    end
  end

  always_ff @(posedge clk) begin
    partition <= part_id;
    for (int s = 0; s < 4; s++) begin
      slot_fields[35*s +: 35] <= slot_bus[36*s +: 35];
    end
    request_fields <= read_request[11:0];
  end

  // Slot fields
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [34:0] fields;

      fields = slot_fields[35*s +: 35];
      for (int b = 0; b < 4; b++) begin
        slot_hit[4*b + s] = slot_valid[s] & (fields[34:33] == partition) & (fields[32:31] == 2'(b));
      end
      slot_word[8*s +: 8] = fields[30:23];
      slot_pixel[2*s +: 2] = fields[22:21];
      slot_value[18*s +: 18] = fields[20:3];
      slot_count[3*s +: 3] = fields[2:0];
    end
  end

  // Slot values for the adds one cycle after placement
  always_ff @(posedge clk) begin
    placed_value <= slot_value;
  end

  // Slot pairs on one word, ordered (0,1) (0,2) (1,2) (0,3) (1,3) (2,3)
  always_comb begin
    for (int s = 1; s < 4; s++) begin
      for (int r = 0; r < 3; r++) begin
        if (r < s) begin
          slot_same_word[r + s * (s - 1) / 2] = slot_word[8*r +: 8] == slot_word[8*s +: 8];
        end
      end
    end
  end

  // Readout request for this partition
  assign request_valid = request_valid_in & (request_fields[11:10] == partition);
  assign request_bank = request_fields[9:8];
  assign request_word = request_fields[7:0];

endmodule
