`timescale 1ns/1ps

// Self-checking testbench of the bank partition sib_part, one run for each +test=NAME
module sib_part_tb;

  // QUEUE_DEPTH of the partition, repeated here because a bench may not read the design's parameters
  localparam int DEPTH = 5;
  localparam int BANKS = 4;
  localparam int BANK_WORDS = 256;
  localparam int COUNT_MAX = 255;
  localparam int VALUE_MAX = 65535;
  localparam int READY_MIN = 256;
  localparam int READY_MAX = 264;
  localparam int RESET_CYCLES = 34;
  localparam int ERROR_LIMIT = 10;
  localparam int RING = 8;
  localparam int POOL_MAX = 256;

  // Ports
  logic clk_core;
  logic rst_core;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  logic [1:0] part_id;
  logic [143:0] slot_bus;
  logic [12:0] read_request;
  wire [127:0] read_data;
  wire read_valid;
  wire [4:0] drop_count;
  wire [11:0] saturate_count;
  wire ready;

  sib_part dut (
    .clk_core(clk_core),
    .rst_core(rst_core),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .part_id(part_id),
    .slot_bus(slot_bus),
    .read_request(read_request),
    .read_data(read_data),
    .read_valid(read_valid),
    .drop_count(drop_count),
    .saturate_count(saturate_count),
    .ready(ready)
  );

  // Run state
  string test_name;
  int unsigned seed;
  real core_period;
  real watchdog_ns;
  int error_count;
  bit stopping;
  int edge_count;

  function automatic void stop_run(string reason);
    if (!stopping) begin
      stopping = 1;
      $display("BENCH FAIL: %s", reason);
      $finish;
    end
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR %0s: %0s (edge %0d, %0.3f ns)", test_name, message, edge_count, $realtime);
    if (error_count >= ERROR_LIMIT)
      stop_run($sformatf("%0d errors", error_count));
  endfunction

  always @(posedge clk_core)
    edge_count = edge_count + 1;

  // Inputs as the partition input register captures them at the next edge
  bit slot_valid_in [4];
  int slot_partition_in [4];
  int slot_bank_in [4];
  int slot_word_in [4];
  int slot_pixel_in [4];
  int slot_value_in [4];
  int slot_count_in [4];
  bit request_valid_in;
  int request_partition_in;
  int request_bank_in;
  int request_word_in;

  // Reference of the four banks, stepped once a cycle
  int queue_size [BANKS];
  int queue_word [BANKS][DEPTH];
  int queue_count [BANKS][DEPTH][4];
  int queue_sum [BANKS][DEPTH][4];
  int allocations [BANKS];
  bit issue_valid [BANKS];
  int issue_word [BANKS];
  int issue_count [BANKS][4];
  int issue_sum [BANKS][4];
  bit write_valid [BANKS];
  int write_word [BANKS];
  int write_count [BANKS][4];
  int write_sum [BANKS][4];
  int forward_word [BANKS];
  int forward_count [BANKS][4];
  int forward_sum [BANKS][4];
  int read_count [BANKS][4];
  int read_sum [BANKS][4];
  int memory_count [BANKS][BANK_WORDS][4];
  int memory_sum [BANKS][BANK_WORDS][4];
  bit read_stage [BANKS];
  int read_stage_word [BANKS];
  bit clear_stage [BANKS];
  int clear_stage_word [BANKS];

  // Expected outputs by edge
  bit expect_valid [RING];
  logic [127:0] expect_data [RING];
  int expect_drop [RING];
  int expect_saturate [RING];

  // Reset and ready tracking
  bit model_on;
  bit waiting;
  int zero_from;
  int release_edge;

  // Balance of dwells since ready, from the ports alone
  longint sent_dwells;
  longint dropped_dwells;
  longint saturated_dwells;
  longint read_dwells;
  longint own_requests;
  longint returned_words;

  // Figures of what the runs reached
  int most_dropped;
  int most_saturated;
  int full_cycles;
  int forwarded_issues;
  int join_slots;
  int crowded_merges;
  int paired_requests;
  int saturating_resets;
  int dropping_resets;
  int last_request_bank;

  function automatic logic [127:0] pack_word(int count [4], int sum [4]);
    logic [127:0] data;
    for (int j = 0; j < 4; j++) begin
      data[32*j +: 8] = 8'(count[j]);
      data[32*j+8 +: 24] = 24'(sum[j]);
    end
    return data;
  endfunction

  function automatic void model_start();
    for (int b = 0; b < BANKS; b++) begin
      queue_size[b] = 0;
      allocations[b] = 0;
      issue_valid[b] = 0;
      write_valid[b] = 0;
      read_stage[b] = 0;
      clear_stage[b] = 0;
      // The clear ends with the write of zero to word 255, which the forward register keeps
      forward_word[b] = BANK_WORDS - 1;
      for (int j = 0; j < 4; j++) begin
        forward_count[b][j] = 0;
        forward_sum[b][j] = 0;
        read_count[b][j] = 0;
        read_sum[b][j] = 0;
      end
      for (int a = 0; a < BANK_WORDS; a++) begin
        for (int j = 0; j < 4; j++) begin
          memory_count[b][a][j] = 0;
          memory_sum[b][a][j] = 0;
        end
      end
    end
    for (int i = 0; i < RING; i++) begin
      expect_valid[i] = 0;
      expect_data[i] = '0;
      expect_drop[i] = 0;
      expect_saturate[i] = 0;
    end
    sent_dwells = 0;
    dropped_dwells = 0;
    saturated_dwells = 0;
    read_dwells = 0;
    own_requests = 0;
    returned_words = 0;
  endfunction

  // One accumulate write of bank b: base word plus increments, with count saturation
  function automatic int accumulate(int b, int word, int base_count [4], int base_sum [4], int add_count [4], int add_sum [4]);
    int discarded;
    discarded = 0;
    for (int j = 0; j < 4; j++) begin
      if (base_count[j] + add_count[j] > COUNT_MAX) begin
        discarded += add_count[j];
        memory_count[b][word][j] = base_count[j];
        memory_sum[b][word][j] = base_sum[j];
      end else begin
        memory_count[b][word][j] = base_count[j] + add_count[j];
        memory_sum[b][word][j] = base_sum[j] + add_sum[j];
      end
      forward_count[b][j] = memory_count[b][word][j];
      forward_sum[b][j] = memory_sum[b][word][j];
    end
    forward_word[b] = word;
    return discarded;
  endfunction

  // Cycle c of the partition, from the state after edge c and the inputs captured at edge c
  function automatic void model_step(int c);
    int drop_total;
    int saturate_total;
    bit return_valid;
    logic [127:0] return_data;

    drop_total = 0;
    saturate_total = 0;
    return_valid = 0;
    return_data = '0;
    if (request_valid_in && request_partition_in == int'(part_id_driven)) begin
      own_requests++;
      if (last_request_bank >= 0 && last_request_bank != request_bank_in)
        paired_requests++;
      last_request_bank = request_bank_in;
    end else begin
      last_request_bank = -1;
    end

    for (int b = 0; b < BANKS; b++) begin
      bit hold;
      bit busy;
      bit forward_hit;
      bit issue_forward;
      bit issue_read;
      bit pop;
      int occupied;
      int first_waiting;
      int opened;
      int base_count [4];
      int base_sum [4];
      int add_count [4];
      int add_sum [4];

      // Access of the next edge
      hold = request_valid_in && request_partition_in == int'(part_id_driven) && request_bank_in == b;
      busy = clear_stage[b] || read_stage[b] || write_valid[b];
      forward_hit = issue_valid[b] && issue_word[b] == forward_word[b];
      issue_forward = !busy && forward_hit;
      issue_read = !busy && issue_valid[b] && !forward_hit && !hold;
      pop = queue_size[b] > 0 && (!issue_valid[b] || issue_forward || issue_read);
      if (issue_forward)
        forwarded_issues++;

      // Returned word
      if (clear_stage[b]) begin
        return_valid = 1;
        return_data = return_data | pack_word(read_count[b], read_sum[b]);
      end

      if (clear_stage[b]) begin
        forward_word[b] = clear_stage_word[b];
        for (int j = 0; j < 4; j++) begin
          memory_count[b][clear_stage_word[b]][j] = 0;
          memory_sum[b][clear_stage_word[b]][j] = 0;
          forward_count[b][j] = 0;
          forward_sum[b][j] = 0;
        end
      end else if (read_stage[b]) begin
        for (int j = 0; j < 4; j++) begin
          read_count[b][j] = memory_count[b][read_stage_word[b]][j];
          read_sum[b][j] = memory_sum[b][read_stage_word[b]][j];
        end
      end else if (write_valid[b]) begin
        base_count = read_count[b];
        base_sum = read_sum[b];
        add_count = write_count[b];
        add_sum = write_sum[b];
        saturate_total += accumulate(b, write_word[b], base_count, base_sum, add_count, add_sum);
      end else if (issue_forward) begin
        base_count = forward_count[b];
        base_sum = forward_sum[b];
        add_count = issue_count[b];
        add_sum = issue_sum[b];
        saturate_total += accumulate(b, issue_word[b], base_count, base_sum, add_count, add_sum);
      end else if (issue_read) begin
        for (int j = 0; j < 4; j++) begin
          read_count[b][j] = memory_count[b][issue_word[b]][j];
          read_sum[b][j] = memory_sum[b][issue_word[b]][j];
        end
      end

      // Write after the read, and the readout stages
      write_valid[b] = issue_read;
      if (issue_read) begin
        write_word[b] = issue_word[b];
        write_count[b] = issue_count[b];
        write_sum[b] = issue_sum[b];
      end
      clear_stage[b] = read_stage[b];
      clear_stage_word[b] = read_stage_word[b];
      read_stage[b] = hold;
      read_stage_word[b] = request_word_in;

      // Placement of this cycle's slots, in slot order
      occupied = queue_size[b];
      first_waiting = pop ? 1 : 0;
      opened = 0;
      for (int s = 0; s < 4; s++) begin
        int target;
        int word;
        int pixel;

        if (!slot_valid_in[s] || slot_partition_in[s] != int'(part_id_driven) || slot_bank_in[s] != b)
          continue;
        sent_dwells += slot_count_in[s];
        word = slot_word_in[s];
        pixel = slot_pixel_in[s];
        target = -1;
        for (int i = queue_size[b] - 1; i >= first_waiting && target < 0; i--) begin
          if (queue_word[b][i] == word) begin
            if (queue_count[b][i][pixel] + slot_count_in[s] <= COUNT_MAX)
              target = i;
            else
              crowded_merges++;
          end
        end
        for (int i = queue_size[b]; i < queue_size[b] + opened && target < 0; i++) begin
          if (queue_word[b][i] == word) begin
            target = i;
            join_slots++;
          end
        end
        if (target < 0 && occupied + opened < DEPTH) begin
          target = queue_size[b] + opened;
          opened++;
          queue_word[b][target] = word;
          allocations[b]++;
          for (int j = 0; j < 4; j++) begin
            queue_count[b][target][j] = 0;
            queue_sum[b][target][j] = 0;
          end
        end
        if (target < 0) begin
          drop_total += slot_count_in[s];
        end else begin
          queue_count[b][target][pixel] += slot_count_in[s];
          queue_sum[b][target][pixel] += slot_value_in[s];
        end
      end
      queue_size[b] += opened;
      if (queue_size[b] == DEPTH)
        full_cycles++;

      // Issue register
      if (pop) begin
        issue_valid[b] = 1;
        issue_word[b] = queue_word[b][0];
        issue_count[b] = queue_count[b][0];
        issue_sum[b] = queue_sum[b][0];
        for (int i = 1; i < queue_size[b]; i++) begin
          queue_word[b][i-1] = queue_word[b][i];
          queue_count[b][i-1] = queue_count[b][i];
          queue_sum[b][i-1] = queue_sum[b][i];
        end
        queue_size[b]--;
      end else if (issue_forward || issue_read) begin
        issue_valid[b] = 0;
      end
    end

    // The returned word leaves one edge later, the drop and saturation totals two
    expect_valid[(c + 1) % RING] = return_valid;
    expect_data[(c + 1) % RING] = return_data;
    expect_drop[(c + 2) % RING] = drop_total;
    expect_saturate[(c + 2) % RING] = saturate_total;
    if (drop_total > most_dropped)
      most_dropped = drop_total;
    if (saturate_total > most_saturated)
      most_saturated = saturate_total;
  endfunction

  function automatic bit model_idle();
    for (int b = 0; b < BANKS; b++) begin
      if (queue_size[b] != 0 || issue_valid[b] || write_valid[b] || read_stage[b] || clear_stage[b])
        return 0;
    end
    return 1;
  endfunction

  // Outputs loaded at edge c
  function automatic void check_outputs(int c);
    int slot;

    slot = c % RING;
    if (model_on) begin
      if (ready !== 1'b1)
        fail("ready fell without a reset");
      if (read_valid !== expect_valid[slot])
        fail($sformatf("read_valid %b, expected %b", read_valid, expect_valid[slot]));
      else if (expect_valid[slot] && read_data !== expect_data[slot])
        fail($sformatf("read_data %h, expected %h", read_data, expect_data[slot]));
      if (drop_count !== 5'(expect_drop[slot]))
        fail($sformatf("drop_count %0d, expected %0d", drop_count, expect_drop[slot]));
      if (saturate_count !== 12'(expect_saturate[slot]))
        fail($sformatf("saturate_count %0d, expected %0d", saturate_count, expect_saturate[slot]));
      if (read_valid === 1'b1) begin
        returned_words++;
        for (int j = 0; j < 4; j++)
          read_dwells += read_data[32*j +: 8];
      end
      dropped_dwells += drop_count;
      saturated_dwells += saturate_count;
    end else if (waiting && c >= zero_from) begin
      if (read_valid !== 1'b0 || drop_count !== 5'd0 || saturate_count !== 12'd0)
        fail($sformatf("outputs not idle in reset or clear: read_valid %b, drop_count %0d, saturate_count %0d",
                       read_valid, drop_count, saturate_count));
      if (ready === 1'b1) begin
        if (release_edge < 0)
          fail("ready rose during reset");
        else if (c - release_edge < READY_MIN || c - release_edge > READY_MAX)
          fail($sformatf("ready rose %0d edges after reset, expected %0d to %0d", c - release_edge, READY_MIN, READY_MAX));
        waiting = 0;
        model_on = 1;
        model_start();
      end else if (ready !== 1'b0) begin
        fail("ready is unknown");
      end else if (release_edge >= 0 && c - release_edge > READY_MAX) begin
        stop_run($sformatf("ready still low %0d edges after reset", c - release_edge));
      end
    end
    expect_valid[slot] = 0;
    expect_data[slot] = '0;
    expect_drop[slot] = 0;
    expect_saturate[slot] = 0;
  endfunction

  // Stimulus
  logic [1:0] part_id_driven;
  int request_edge [BANKS];
  bit garbage;

  function automatic void quiet_inputs();
    for (int s = 0; s < 4; s++) begin
      slot_bus[36*s +: 36] = {1'b0, 35'({$urandom, $urandom})};
      slot_valid_in[s] = 0;
    end
    read_request = {1'b0, 12'($urandom)};
    request_valid_in = 0;
    if (garbage) begin
      slot_bus = {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
      read_request = 13'($urandom);
    end
  endfunction

  // Checks and the reference run first at each falling edge, then the run drives the next inputs.
  // A falling edge at time 0, from the initial clock value, ends no cycle.
  event stepped;

  always @(negedge clk_core) begin
    if (edge_count > 0) begin
      check_outputs(edge_count);
      if (rst_core === 1'b1) begin
        if (model_on && expect_saturate[(edge_count + 1) % RING] != 0)
          saturating_resets++;
        if (model_on && expect_drop[(edge_count + 1) % RING] != 0)
          dropping_resets++;
        // The partition registers rst_core once more, so its outputs are 0 from the next edge on
        if (!waiting) begin
          waiting = 1;
          zero_from = edge_count + 1;
        end
        model_on = 0;
        release_edge = -1;
      end else if (waiting && release_edge < 0) begin
        release_edge = edge_count;
      end
      if (model_on)
        model_step(edge_count);
    end
    quiet_inputs();
    -> stepped;
  end

  task automatic next_cycle();
    @(stepped);
  endtask

  task automatic idle_cycles(input int cycles);
    repeat (cycles)
      next_cycle();
  endtask

  function automatic void put_slot(int s, int partition, int bank, int word, int pixel, int value, int count);
    slot_bus[36*s +: 36] = {1'b1, 2'(partition), 2'(bank), 8'(word), 2'(pixel), 18'(value), 3'(count)};
    slot_valid_in[s] = 1;
    slot_partition_in[s] = partition;
    slot_bank_in[s] = bank;
    slot_word_in[s] = word;
    slot_pixel_in[s] = pixel;
    slot_value_in[s] = value;
    slot_count_in[s] = count;
  endfunction

  // Two requests to one bank of this partition leave at least one edge between them
  function automatic bit request_allowed(int bank);
    return request_edge[bank] < edge_count;
  endfunction

  function automatic void put_request(int partition, int bank, int word);
    if (partition == int'(part_id_driven) && !request_allowed(bank))
      fail($sformatf("bench error: two requests to bank %0d in consecutive cycles", bank));
    read_request = {1'b1, 2'(partition), 2'(bank), 8'(word)};
    request_valid_in = 1;
    request_partition_in = partition;
    request_bank_in = bank;
    request_word_in = word;
    if (partition == int'(part_id_driven))
      request_edge[bank] = edge_count + 1;
  endfunction

  // Traffic settings
  int slot_chance;
  int own_chance;
  int bank_mask;
  int count_max;
  int four_chance;
  int big_value_chance;
  int pixel_mask;
  int read_chance;
  int blocked_bank;
  int kept_word;
  int pool_size;
  int pool_word [BANKS][POOL_MAX];

  function automatic void choose_pool(int size);
    pool_size = size;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < size; i++) begin
        bit fresh;
        int word;
        fresh = 0;
        while (!fresh) begin
          word = $urandom_range(BANK_WORDS - 1);
          fresh = 1;
          for (int k = 0; k < i; k++)
            if (pool_word[b][k] == word)
              fresh = 0;
        end
        pool_word[b][i] = word;
      end
    end
  endfunction

  function automatic void default_traffic();
    slot_chance = 60;
    own_chance = 90;
    bank_mask = 15;
    count_max = 4;
    four_chance = 20;
    big_value_chance = 10;
    pixel_mask = 15;
    read_chance = 10;
    blocked_bank = -1;
    kept_word = -1;
    choose_pool(4);
  endfunction

  function automatic int pick_bank();
    int bank;
    do
      bank = $urandom_range(BANKS - 1);
    while (!bank_mask[bank]);
    return bank;
  endfunction

  function automatic int pick_pixel();
    int pixel;
    do
      pixel = $urandom_range(3);
    while (!pixel_mask[pixel]);
    return pixel;
  endfunction

  function automatic int pick_value(int count);
    int roll;
    roll = $urandom_range(99);
    if (roll < big_value_chance)
      return count * VALUE_MAX;
    if (roll < 2 * big_value_chance)
      return $urandom_range(3);
    return $urandom_range(count * VALUE_MAX);
  endfunction

  function automatic void random_slots();
    int keys [$];
    for (int s = 0; s < 4; s++) begin
      int partition;
      int bank;
      int word;
      int pixel;
      int count;
      int key;
      bit taken;

      if ($urandom_range(99) >= slot_chance)
        continue;
      partition = $urandom_range(99) < own_chance ? int'(part_id_driven) : $urandom_range(3);
      bank = pick_bank();
      word = pool_word[bank][$urandom_range(pool_size - 1)];
      pixel = pick_pixel();
      count = $urandom_range(99) < four_chance ? 4 : $urandom_range(1, count_max);
      key = (((partition * BANKS + bank) * BANK_WORDS + word) * 4) + pixel;
      taken = 0;
      foreach (keys[k])
        if (keys[k] == key)
          taken = 1;
      if (taken)
        continue;
      keys.push_back(key);
      put_slot(s, partition, bank, word, pixel, pick_value(count), count);
    end
  endfunction

  function automatic void random_request();
    int bank;
    int word;
    if (blocked_bank >= 0 && request_allowed(blocked_bank)) begin
      do
        word = $urandom_range(BANK_WORDS - 1);
      while (word == kept_word);
      put_request(int'(part_id_driven), blocked_bank, word);
      return;
    end
    if ($urandom_range(99) >= read_chance)
      return;
    if ($urandom_range(99) < 10) begin
      put_request((int'(part_id_driven) + $urandom_range(1, 3)) % 4, $urandom_range(BANKS - 1), $urandom_range(BANK_WORDS - 1));
      return;
    end
    bank = $urandom_range(BANKS - 1);
    if (!request_allowed(bank) || bank == blocked_bank)
      return;
    word = $urandom_range(99) < 70 ? pool_word[bank][$urandom_range(pool_size - 1)] : $urandom_range(BANK_WORDS - 1);
    put_request(int'(part_id_driven), bank, word);
  endfunction

  task automatic traffic(input int cycles);
    repeat (cycles) begin
      random_slots();
      random_request();
      next_cycle();
    end
  endtask

  // Reset, with random inputs while it is held, and the wait for ready
  task automatic core_reset(input int low_cycles, input logic [1:0] new_part_id);
    rst_core = 1'b1;
    next_cycle();
    part_id = new_part_id;
    part_id_driven = new_part_id;
    garbage = 1;
    repeat (low_cycles - 1)
      next_cycle();
    garbage = 0;
    rst_core = 1'b0;
    quiet_inputs();
    wait_ready();
  endtask

  task automatic wait_ready();
    int limit;
    limit = 0;
    while (!model_on && !stopping) begin
      next_cycle();
      limit++;
      if (limit > READY_MAX + 8)
        stop_run("ready did not rise");
    end
    foreach (request_edge[b])
      request_edge[b] = -10;
  endtask

  // Drain the queues, read every word of the four banks and check the balance
  task automatic drain_and_read_all();
    int limit;
    limit = 0;
    while (!model_idle() && limit < 200) begin
      next_cycle();
      limit++;
    end
    if (!model_idle())
      fail("queues did not drain");
    for (int k = 0; k < BANKS * BANK_WORDS; k++) begin
      put_request(int'(part_id_driven), k % BANKS, k / BANKS);
      next_cycle();
    end
    idle_cycles(6);
    if (sent_dwells != dropped_dwells + saturated_dwells + read_dwells)
      fail($sformatf("balance: %0d dwells sent, %0d dropped, %0d saturated, %0d read out",
                     sent_dwells, dropped_dwells, saturated_dwells, read_dwells));
    if (returned_words != own_requests)
      fail($sformatf("%0d words returned for %0d requests", returned_words, own_requests));
    $display("balance: %0d dwells sent, %0d dropped, %0d saturated, %0d read out",
             sent_dwells, dropped_dwells, saturated_dwells, read_dwells);
  endtask

  // Bring the pixels of one word in mask to a count, four dwells a pixel a cycle
  task automatic fill_word(input int bank, input int word, input int count, input int mask = 15);
    for (int left = count; left > 0; left -= 4) begin
      for (int j = 0; j < 4; j++)
        if (mask[j])
          put_slot(j, int'(part_id_driven), bank, word, j, pick_value(left > 4 ? 4 : left), left > 4 ? 4 : left);
      next_cycle();
    end
  endtask

  // A run fails when its traffic missed the case it was written for
  function automatic void require(bit reached, string what);
    if (!reached)
      fail($sformatf("the run never reached %0s", what));
  endfunction

  // Runs

  // Mixed traffic on a few words of every bank, with readouts
  task automatic test_basic();
    default_traffic();
    traffic(1500);
    choose_pool(16);
    read_chance = 30;
    traffic(1500);
    drain_and_read_all();
    require(most_dropped > 0 && forwarded_issues > 0 && join_slots > 0, "drops, forwarded writes and joined slots");
  endtask

  // Many dwells on one word, merges of slots into one entry and forwarded chains
  task automatic test_merge();
    default_traffic();
    big_value_chance = 2;
    choose_pool(1);
    slot_chance = 100;
    count_max = 1;
    four_chance = 0;
    read_chance = 0;
    traffic(60);
    bank_mask = 1;
    traffic(40);
    choose_pool(2);
    bank_mask = 15;
    slot_chance = 80;
    traffic(200);
    read_chance = 20;
    traffic(200);
    drain_and_read_all();
    choose_pool(3);
    count_max = 2;
    slot_chance = 70;
    read_chance = 15;
    traffic(400);
    drain_and_read_all();

    // Slots of every lane merged into every entry of a bank held by readouts
    choose_pool(DEPTH);
    count_max = 4;
    four_chance = 0;
    big_value_chance = 0;
    slot_chance = 100;
    read_chance = 0;
    for (int round = 0; round < 12; round++) begin
      blocked_bank = round % BANKS;
      bank_mask = 1 << blocked_bank;
      traffic(40);
      blocked_bank = -1;
      bank_mask = 15;
      traffic(3 + round);
      idle_cycles(20);
    end
    drain_and_read_all();
    require(full_cycles > 0 && forwarded_issues > 0 && join_slots > 0, "a full queue, forwarded writes and joined slots");
  endtask

  // Full queues: bursts of new words into one bank, and banks held by readouts
  task automatic test_full();
    default_traffic();
    choose_pool(64);
    slot_chance = 100;
    four_chance = 60;
    read_chance = 0;
    bank_mask = 2;
    traffic(40);
    bank_mask = 15;
    traffic(100);
    for (int b = 0; b < BANKS; b++) begin
      blocked_bank = b;
      bank_mask = 1 << b;
      traffic(30);
      bank_mask = 15;
      traffic(30);
    end
    blocked_bank = -1;
    read_chance = 40;
    traffic(300);
    choose_pool(6);
    slot_chance = 90;
    traffic(300);
    drain_and_read_all();
    require(most_dropped == 16, "sixteen dwells dropped in one cycle");
  endtask

  // Counts at 255 in the memory and in queue entries, and a second entry of one word
  task automatic test_saturate();
    int word;
    default_traffic();
    read_chance = 0;

    // Pixel counts near 255 in the memory, then more hits on them
    choose_pool(1);
    for (int b = 0; b < BANKS; b++)
      fill_word(b, pool_word[b][0], 251 + b);
    slot_chance = 100;
    four_chance = 50;
    traffic(100);

    // Entries that reach 255 while their bank is held by readouts
    for (int b = 0; b < BANKS; b++) begin
      blocked_bank = b;
      word = $urandom_range(BANK_WORDS - 1);
      for (int i = 0; i < 70; i++) begin
        put_slot(0, int'(part_id_driven), b, word, 0, pick_value(4), 4);
        if (i >= 60)
          put_slot(1, int'(part_id_driven), b, word, 1 + i % 3, pick_value(1), 1);
        if (i % 5 == 0)
          put_slot(2, int'(part_id_driven), b, (word + 1) % BANK_WORDS, i % 4, pick_value(3), 3);
        random_request();
        next_cycle();
      end
      blocked_bank = -1;
      idle_cycles(20);
    end

    // Full entries in two banks held by readouts, released together against pixels at 255
    for (int b = 0; b < BANKS; b++)
      fill_word(b, 17, 255);
    for (int i = 0; i < 140; i++) begin
      put_request(int'(part_id_driven), i % 2, 200 + i / 2);
      if (i < 126)
        for (int s = 0; s < 4; s++)
          put_slot(s, int'(part_id_driven), s, 17, (s + i / 64) % 4, pick_value(2), 2);
      next_cycle();
    end
    idle_cycles(20);
    drain_and_read_all();

    // Random traffic over few words until counts saturate
    default_traffic();
    choose_pool(2);
    slot_chance = 90;
    four_chance = 70;
    read_chance = 2;
    traffic(900);
    drain_and_read_all();
    require(most_saturated >= 252 && crowded_merges > 0, "a full entry and a discard of 252 dwells");
  endtask

  // Youngest waiting entry of a word in bank b that has room for a count on a pixel, or -1
  function automatic int youngest_room(int b, int word, int pixel, int count);
    for (int i = queue_size[b] - 1; i >= 0; i--)
      if (queue_word[b][i] == word && queue_count[b][i][pixel] + count <= COUNT_MAX)
        return i;
    return -1;
  endfunction

  // A second entry of one word beside one whose pixel is full. The older entry takes every place
  // in the circular queue, other words' entries open between the two, and the younger one opens
  // beside up to three other new entries. A pixel at 250 in the memory shows which entry took a
  // later hit, since the group that passes 255 is discarded.
  task automatic youngest_round(input int bank, input int place, input int between, input int extra, input bit same_cycle);
    int word;
    int younger;

    word = $urandom_range(BANK_WORDS - 1);
    fill_word(bank, word, 250, 4'b0010);
    idle_cycles(6);

    // Entries of other words until the older entry will take its place
    while ((allocations[bank] + 1) % DEPTH != place) begin
      put_slot(0, int'(part_id_driven), bank, (word + 10 + allocations[bank] % 64) % BANK_WORDS, 3, pick_value(1), 1);
      next_cycle();
      idle_cycles(3);
    end

    // The bank is held by readouts of other words while pixel 0 of the older entry fills
    blocked_bank = bank;
    kept_word = word;
    younger = -1;
    for (int i = 0; i < 72; i++) begin
      put_slot(0, int'(part_id_driven), bank, word, 0, pick_value(4), 4);
      if (i == 10)
        put_slot(1, int'(part_id_driven), bank, word, 1, pick_value(3), 3);
      if (i == 12)
        for (int e = 0; e < between; e++)
          put_slot(1 + e, int'(part_id_driven), bank, (word + 1 + e) % BANK_WORDS, e, pick_value(1), 1);
      if (younger < 0 && i > 12 && youngest_room(bank, word, 0, 4) < 0) begin
        younger = i;
        for (int e = 0; e < extra; e++)
          put_slot(1 + e, int'(part_id_driven), bank, (word + 5 + e) % BANK_WORDS, e, pick_value(1), 1);
        if (same_cycle && extra < 3)
          put_slot(1 + extra, int'(part_id_driven), bank, word, 1, pick_value(4), 4);
      end
      if (younger >= 0 && i == younger + 1) begin
        if (!same_cycle || extra == 3)
          put_slot(1, int'(part_id_driven), bank, word, 1, pick_value(4), 4);
        put_slot(2, int'(part_id_driven), bank, word, 2, pick_value(3), 3);
      end
      random_request();
      next_cycle();
    end
    if (younger < 0)
      fail("no second entry of the word opened");
    blocked_bank = -1;
    kept_word = -1;
    idle_cycles(20);
  endtask

  task automatic test_youngest();
    int between [10] = '{0, 0, 0, 0, 1, 1, 1, 2, 2, 3};
    int extra [10] = '{0, 1, 2, 3, 0, 1, 2, 0, 1, 0};
    int round;
    default_traffic();
    read_chance = 0;
    round = 0;
    for (int combination = 0; combination < 10; combination++) begin
      for (int place = 0; place < DEPTH; place++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          youngest_round(bank, place, between[combination], extra[combination], round % 3 == 2);
          round++;
        end
      end
    end
    drain_and_read_all();
    require(crowded_merges >= round, "a second entry of one word in every round");
  endtask

  // Readouts to different banks in consecutive cycles, with slots and foreign requests
  task automatic test_readout();
    default_traffic();
    choose_pool(8);
    read_chance = 100;
    traffic(600);
    slot_chance = 90;
    choose_pool(2);
    traffic(600);
    idle_cycles(2);
    for (int i = 0; i < 200; i++) begin
      int bank;
      bank = i % 2 == 0 ? 0 : 1 + (i / 2) % 3;
      put_request(int'(part_id_driven), bank, pool_word[bank][i % 2]);
      random_slots();
      next_cycle();
    end
    drain_and_read_all();
    require(paired_requests >= 200, "requests to different banks in consecutive cycles");
  endtask

  // Resets in mid-traffic, with drops and saturation in flight, from one edge to the full length
  task automatic test_reset();
    int lengths [10] = '{RESET_CYCLES, RESET_CYCLES, 1, 1, 2, 2, 1, 1, 0, 0};
    default_traffic();
    for (int r = 0; r < 10; r++) begin
      choose_pool(r % 2 == 0 ? 1 : 40);
      slot_chance = 100;
      four_chance = 80;
      read_chance = r % 2 == 0 ? 5 : 20;
      for (int b = 0; b < BANKS; b++)
        fill_word(b, pool_word[b][0], 250);
      traffic(30 + $urandom_range(20));
      core_reset(lengths[r] > 0 ? lengths[r] : $urandom_range(1, 40), 2'(r + 1));
      traffic(40);
    end
    drain_and_read_all();
    core_reset(RESET_CYCLES, 2'd0);
    drain_and_read_all();
    require(saturating_resets > 0 && dropping_resets > 0, "a reset with saturation and drops in flight");
  endtask

  // Random mixtures of the above
  task automatic test_random();
    default_traffic();
    repeat (16) begin
      choose_pool($urandom_range(1, 24));
      slot_chance = $urandom_range(20, 100);
      own_chance = $urandom_range(60, 100);
      bank_mask = $urandom_range(1, 15);
      count_max = $urandom_range(1, 4);
      four_chance = $urandom_range(0, 60);
      pixel_mask = $urandom_range(1, 15);
      read_chance = $urandom_range(0, 100);
      blocked_bank = $urandom_range(99) < 20 ? $urandom_range(BANKS - 1) : -1;
      traffic($urandom_range(100, 400));
      if ($urandom_range(99) < 15)
        core_reset($urandom_range(1, 40), 2'($urandom));
    end
    blocked_bank = -1;
    drain_and_read_all();
  endtask

  // Partition 0's inputs in the system testbench's workload run, one word a cycle from its first cycle with
  // ready high (tests/cases/part0_workload.hex, written by tests/replay/gen_part0_workload.sh). Word 0 holds
  // the number of cycles; each later word holds the slot bus in bits 156:13 and the read request in 12:0.
  localparam int REPLAY_MAX = 65536;
  localparam int REPLAY_MIN = 50000;
  logic [159:0] replay_words [REPLAY_MAX + 1];

  // The replayed traffic checked against the reference cycle by cycle, then every word read out. The
  // workload drops no dwell and saturates no pixel.
  task automatic test_workload();
    int cycles;
    longint own_slots;
    $readmemh("tests/cases/part0_workload.hex", replay_words);
    cycles = int'(replay_words[0]);
    if (cycles < REPLAY_MIN || cycles > REPLAY_MAX) begin
      stop_run($sformatf("tests/cases/part0_workload.hex gives %0d cycles, expected %0d to %0d", cycles, REPLAY_MIN, REPLAY_MAX));
      return;
    end
    own_slots = 0;
    for (int n = 1; n <= cycles && !stopping; n++) begin
      logic [143:0] bus;
      logic [12:0] request;
      bus = replay_words[n][156:13];
      request = replay_words[n][12:0];
      for (int s = 0; s < 4; s++) begin
        logic [35:0] slot;
        slot = bus[36*s +: 36];
        if (slot[35]) begin
          put_slot(s, int'(slot[34:33]), int'(slot[32:31]), int'(slot[30:23]), int'(slot[22:21]), int'(slot[20:3]), int'(slot[2:0]));
          if (slot[34:33] == part_id_driven)
            own_slots++;
        end else begin
          slot_bus[36*s +: 36] = slot;
        end
      end
      if (request[12])
        put_request(int'(request[11:10]), int'(request[9:8]), int'(request[7:0]));
      else
        read_request = request;
      next_cycle();
    end
    drain_and_read_all();
    $display("workload: %0d cycles replayed, %0d slots and %0d requests to this partition", cycles, own_slots, own_requests);
    require(own_slots > 30000 && own_requests > 8192, "the workload's slots and readouts");
    require(dropped_dwells == 0 && saturated_dwells == 0 && read_dwells == sent_dwells, "every dwell of the workload read out");
  endtask

  // Run selection

  initial begin
    test_name = "";
    seed = 1;
    core_period = 0.952;
    watchdog_ns = 80000.0;
    error_count = 0;
    stopping = 0;
    edge_count = 0;
    model_on = 0;
    waiting = 0;
    zero_from = 0;
    release_edge = -1;
    garbage = 0;
    most_dropped = 0;
    most_saturated = 0;
    full_cycles = 0;
    forwarded_issues = 0;
    join_slots = 0;
    crowded_merges = 0;
    paired_requests = 0;
    saturating_resets = 0;
    dropping_resets = 0;
    last_request_bank = -1;
    foreach (request_edge[b])
      request_edge[b] = -10;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    $display("run %0s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);

    clk_core = 1'b0;
    rst_core = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    // The workload is partition 0's traffic
    part_id_driven = test_name == "workload" ? 2'd0 : 2'($urandom);
    part_id = part_id_driven;
    quiet_inputs();

    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(watchdog_ns);
        stop_run($sformatf("watchdog after %0.0f ns", watchdog_ns));
      end
    join_none

    // Reset at the specified length, then the clear
    garbage = 1;
    idle_cycles(RESET_CYCLES);
    garbage = 0;
    rst_core = 1'b0;
    quiet_inputs();
    wait_ready();

    case (test_name)
      "workload": test_workload();
      "basic": test_basic();
      "merge": test_merge();
      "full": test_full();
      "saturate": test_saturate();
      "readout": test_readout();
      "youngest": test_youngest();
      "reset": test_reset();
      "random": test_random();
      default: fail($sformatf("unknown run %0s", test_name));
    endcase

    $display("reached: most dropped in a cycle %0d, most saturated in a cycle %0d, full queue cycles %0d, forwarded issues %0d, joined slots %0d, merges refused for room %0d",
             most_dropped, most_saturated, full_cycles, forwarded_issues, join_slots, crowded_merges);
    if (error_count > 0)
      stop_run($sformatf("%0d errors", error_count));
    if (!stopping) begin
      $display("run %0s done at edge %0d, %0.1f ns", test_name, edge_count, $realtime);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
