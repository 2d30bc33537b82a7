// One reorder queue entry: a word address and four pixel increments of 24-bit sum and
// 8-bit count, laid out as in the bank word. In the placement cycle the entry compares its
// word and count room with each slot, takes the counts of the slots placed in it, and takes
// the word when it is opened. One cycle later the queue adds the sums of those slots in its
// shared slot adders, and the entry stores the results. The queue sees the stored increment
// and the slots still pending.
module sib_queue_entry (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic [3:0]   slot_hit,
  input  logic [31:0]  slot_word,
  input  logic [7:0]   slot_pixel,
  input  logic [11:0]  slot_count,
  input  logic         issue,
  input  logic         allocate,
  input  logic [3:0]   slot_merge,
  input  logic [3:0]   slot_fill,
  input  logic [15:0]  placed_select,
  input  logic [95:0]  placed_sum,
  output logic         valid,
  output logic [3:0]   slot_match,
  output logic [7:0]   word,
  output logic [127:0] stored,
  output logic [3:0]   pending
);

  logic [3:0]  placed;
  logic [3:0]  slot_waiting;
  logic [3:0]  pixel_high;
  logic [3:0]  pixel_room;
  logic [7:0]  count [4];
  logic [23:0] sum [4];
  logic [7:0]  count_next [4];
  logic [3:0]  count_enable;
  logic [23:0] sum_next [4];
  logic [3:0]  sum_enable;
  logic [7:0]  fill_word;
  logic        open_ready;

  // Slots on the word of this waiting entry
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_waiting[s] = valid & slot_hit[s] & (slot_word[8*s +: 8] == word);
    end
  end

  // Count room per slot
  // A count c fits when c <= 255 - count, and 255 - count is the inverted count, so only
  // counts of 248 and above need the low bits compared.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pixel_high[p] = count[p][7:3] == 5'b11111;
    end
    for (int s = 0; s < 4; s++) begin
      logic [1:0] pixel;

      pixel = slot_pixel[2*s +: 2];
      pixel_room[s] = ~pixel_high[pixel] | (slot_count[3*s +: 3] <= ~count[pixel][2:0]);
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_match[s] = slot_waiting[s] & pixel_room[s];
    end
  end

  // Counts of the placed slots
  // The crossbar has merged equal pixels, so at most one slot on this word hits a pixel and
  // an OR of the selected slot fields is enough. A waiting entry only takes merges and a
  // free entry only fills, so the valid register picks the source and the merge add never
  // waits for the opening of new entries. The clock gate takes the waiting slots, and a
  // free entry is clocked whenever the bank has a slot, so no gate enable waits for the
  // placement decision.
  assign open_ready = ~valid & (slot_hit != '0);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [2:0] waiting_count;
      logic [2:0] fill_count;
      logic       pixel_placed;

      waiting_count = '0;
      fill_count = '0;
      pixel_placed = 1'b0;
      count_enable[p] = open_ready;
      for (int s = 0; s < 4; s++) begin
        if (slot_pixel[2*s +: 2] == 2'(p)) begin
          waiting_count = waiting_count | (slot_count[3*s +: 3] & {3{slot_waiting[s]}});
          fill_count = fill_count | (slot_count[3*s +: 3] & {3{slot_fill[s]}});
          pixel_placed = pixel_placed | slot_merge[s];
          count_enable[p] = count_enable[p] | slot_waiting[s];
        end
      end
      if (!valid) begin
        count_next[p] = {5'b0, fill_count};
      end else if (pixel_placed) begin
        count_next[p] = count[p] + {5'b0, waiting_count};
      end else begin
        count_next[p] = count[p];
      end
    end
  end

  // Sums of the slots placed in the previous cycle
  // A free entry clears its sums whenever the bank has a slot, so a new entry starts from
  // zero and its first adds need no mask. A free entry never has a slot pending.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      sum_next[p] = '0;
      sum_enable[p] = open_ready;
      for (int s = 0; s < 4; s++) begin
        if (placed[s] && placed_select[4*s + p]) begin
          sum_next[p] = sum_next[p] | placed_sum[24*s +: 24];
          sum_enable[p] = 1'b1;
        end
      end
      stored[32*p +: 32] = {sum[p], count[p]};
    end
  end

  assign pending = placed;

  // Word of a new entry
  always_comb begin
    fill_word = '0;
    for (int s = 0; s < 4; s++) begin
      fill_word = fill_word | (slot_word[8*s +: 8] & {8{slot_fill[s]}});
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      placed <= '0;
    end else begin
      if (allocate) begin
        valid <= 1'b1;
      end else if (issue) begin
        valid <= 1'b0;
      end
      placed <= slot_merge | slot_fill;
    end
  end

  // Word register
  logic word_clk;

  sib_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (open_ready),
    .reset       (reset),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= fill_word;
  end

  // Pixel count and sum registers
  for (genvar p = 0; p < 4; p++) begin : g_pixel
    logic        count_clk;
    logic        sum_clk;
    logic [7:0]  count_stored;
    logic [23:0] sum_stored;

    sib_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_enable[p]),
      .reset       (reset),
      .test_enable (test_mode),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      count_stored <= count_next[p];
    end

    sib_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (sum_enable[p]),
      .reset       (reset),
      .test_enable (test_mode),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum_stored <= sum_next[p];
    end

    assign count[p] = count_stored;
    assign sum[p] = sum_stored;
  end

endmodule
