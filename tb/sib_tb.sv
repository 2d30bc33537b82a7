`timescale 1ns/1ps

// Self-checking testbench of sib_top, one run for each +test=NAME
module sib_tb;

  localparam int TILE = 128;
  localparam int WORDS = 4096;
  localparam int PIXELS = 16384;
  localparam int HISTORY = 65536;
  localparam int LATENCY = 12;
  localparam int LATENCY_LIMIT = 14;
  localparam int LAST_WORD = LATENCY + WORDS - 1;
  localparam int TILE_SLOTS = 16;
  localparam int ERROR_LIMIT = 12;
  localparam int DRAIN = 140;
  localparam real CFG_PERIOD = 4.0;
  localparam real RESET_NS = 32.0;
  localparam logic [31:0] RAW = 32'hFFFF_FFFF;
  localparam logic [31:0] ID_VALUE = 32'h51B0_0001;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] DELAY_ADDRESS = 12'h004;
  localparam logic [11:0] DWELL_ADDRESS = 12'h008;
  localparam logic [11:0] PIXEL_SHIFT_ADDRESS = 12'h00C;
  localparam logic [11:0] ORIGIN_ADDRESS = 12'h010;
  localparam logic [11:0] STATUS_ADDRESS = 12'h014;
  localparam logic [11:0] CLEAR_ADDRESS = 12'h018;
  localparam logic [11:0] COUNTER_ADDRESS = 12'h020;
  localparam logic [11:0] TABLE_ADDRESS = 12'h400;

  // Counter order in the register map
  localparam int DWELLS = 0;
  localparam int OFFTILE = 1;
  localparam int GAP = 2;
  localparam int NOTREADY = 3;
  localparam int DROPPED = 4;
  localparam int SATURATED = 5;

  // Ports
  logic clk_core;
  logic clk_cfg;
  logic rst_core_n;
  logic rst_cfg_n;
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in;
  wire [19:0] scan_out;
  logic [3:0] lane_valid;
  logic [95:0] lane_sample;
  logic [127:0] lane_position;
  wire pix_valid;
  wire pix_sof;
  wire [63:0] pix_data;
  logic ctl_readout_start;
  wire ctl_ready;
  wire ctl_readout_busy;
  logic cfg_req;
  logic cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  sib_top dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lane_valid(lane_valid),
    .lane_sample(lane_sample),
    .lane_position(lane_position),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_data(pix_data),
    .ctl_readout_start(ctl_readout_start),
    .ctl_ready(ctl_ready),
    .ctl_readout_busy(ctl_readout_busy),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // Run state
  string test_name;
  int unsigned seed;
  real core_period;
  real watchdog_ns;
  int error_count;
  bit stopping;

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
      $display("ERROR %0s: %0s (core edge %0d, cfg edge %0d, %0.3f ns)", test_name, message, core_cycle, cfg_cycle, $realtime);
    if (error_count >= ERROR_LIMIT)
      stop_run($sformatf("%0d errors", error_count));
  endfunction

  // Stops the run at the end of a step that found errors, so that a failing run ends early
  function automatic void step_done(string step);
    if (stopping)
      return;
    if (error_count > 0) begin
      stop_run($sformatf("%0d errors by the end of %0s", error_count, step));
      return;
    end
    $display("step passed: %0s (core edge %0d)", step, core_cycle);
  endfunction

  // Edge counters, lane history and output checks at the rising edges.  The
  // checks read the outputs that the previous edge loaded.  Lane inputs change
  // by non-blocking assignment at the rising edges, the others at the falling
  // edges.

  int core_cycle;
  int cfg_cycle;

  logic [3:0] history_valid [HISTORY];
  logic [95:0] history_sample [HISTORY];
  logic [127:0] history_position [HISTORY];
  int start_capture_edge;
  int accepted_starts [$];

  // Core reset as the checks see it
  bit core_checks_on;
  bit core_reset_low;
  int core_fall_edge;
  int core_rise_edge;
  int core_fall_cfg_edge;
  bit ready_risen;
  int ready_edge;

  // Readout in progress and stored tiles
  int readout_e0;
  int readout_words;
  int readout_first_edge;
  int readout_slot;
  int readouts_done;
  int readouts_started;
  int expected_start_edge;
  bit expected_start_accept;
  int latency_max;
  int gap_max;
  logic [63:0] tile_store [TILE_SLOTS][WORDS];
  int tile_e0 [TILE_SLOTS];
  logic [15:0] tile_nodata [TILE_SLOTS];

  always @(posedge clk_core) begin
    if (core_checks_on)
      core_check(core_cycle);
    core_cycle = core_cycle + 1;
    history_valid[core_cycle % HISTORY] = lane_valid;
    history_sample[core_cycle % HISTORY] = lane_sample;
    history_position[core_cycle % HISTORY] = lane_position;
    if (ctl_readout_start === 1'b1)
      start_capture_edge = core_cycle;
    lane_driver_step();
    lane_valid <= next_valid;
    lane_sample <= next_sample;
    lane_position <= next_position;
    if (next_start_driven)
      ctl_readout_start <= next_start;
  end

  // Outputs of cycle e, loaded at edge e
  function automatic void core_check(int e);
    bit accept;
    bit expect_valid;
    bit expect_busy;
    bit quiet;
    int word;

    // The RTL ties the scan outputs to 0. After layout each carries the last flop of its chain,
    // whose value is not specified in the functional mode, so the netlist is held only to known values.
    if ($isunknown(scan_out))
      fail($sformatf("scan_out is %h in the functional mode", scan_out));

    quiet = e <= core_fall_edge + 2;

    // A start captured at edge e sees ctl_ready and ctl_readout_busy of cycle e
    if (start_capture_edge == e && !quiet) begin
      accept = ctl_ready === 1'b1 && ctl_readout_busy === 1'b0;
      if (expected_start_edge == e && expected_start_accept != accept)
        fail($sformatf("readout start captured at edge %0d %0s, expected %0s (ctl_ready %b, busy %b)", e,
                       accept ? "accepted" : "ignored", expected_start_accept ? "accepted" : "ignored",
                       ctl_ready, ctl_readout_busy));
      if (accept) begin
        accepted_starts.push_back(e);
        readout_e0 = e;
        readout_words = 0;
        readout_slot = readouts_started % TILE_SLOTS;
        tile_nodata[readout_slot] = model_nodata;
        readouts_started++;
      end
    end

    if (quiet) begin
      readout_e0 = -1;
      return;
    end

    // Readout timing
    expect_busy = readout_e0 >= 0 && e >= readout_e0 + 1 && e <= readout_e0 + LAST_WORD;
    expect_valid = readout_e0 >= 0 && e >= readout_e0 + LATENCY && e <= readout_e0 + LAST_WORD;
    if (ctl_readout_busy !== expect_busy)
      fail($sformatf("ctl_readout_busy is %b, expected %b (readout started at edge %0d)", ctl_readout_busy, expect_busy, readout_e0));
    if (pix_valid !== expect_valid)
      fail($sformatf("pix_valid is %b, expected %b (readout started at edge %0d)", pix_valid, expect_valid, readout_e0));
    if (pix_sof !== (expect_valid && e == readout_e0 + LATENCY))
      fail($sformatf("pix_sof is %b at edge %0d (readout started at edge %0d)", pix_sof, e, readout_e0));
    if (pix_valid !== 1'b1 && pix_data !== 64'h0)
      fail($sformatf("pix_data is %h while pix_valid is low", pix_data));

    // Words of the readout in progress, measured from what arrives
    if (readout_e0 >= 0) begin
      if (pix_valid === 1'b1) begin
        if (readout_words == 0) begin
          readout_first_edge = e;
          if (e - readout_e0 > latency_max)
            latency_max = e - readout_e0;
        end
        word = readout_words;
        tile_store[readout_slot][word] = pix_data;
        readout_words++;
        if (readout_words == WORDS) begin
          if (e - readout_first_edge + 1 - WORDS > gap_max)
            gap_max = e - readout_first_edge + 1 - WORDS;
          tile_e0[readout_slot] = readout_e0;
          readouts_done++;
          readout_e0 = -1;
        end
      end else if (e > readout_e0 + LAST_WORD + 64) begin
        fail($sformatf("readout started at edge %0d sent %0d words", readout_e0, readout_words));
        readout_e0 = -1;
      end
    end

    // ctl_ready: low in reset and during the clear, then high until the next core reset
    if (core_reset_low) begin
      if (ctl_ready !== 1'b0)
        fail("ctl_ready is not 0 during the core reset");
    end else if (!ready_risen) begin
      if (ctl_ready === 1'b1) begin
        ready_risen = 1;
        ready_edge = e;
        if (e - core_rise_edge < 256 || e - core_rise_edge > 300)
          fail($sformatf("ctl_ready rose %0d cycles after rst_core_n rose, outside 256 to 300", e - core_rise_edge));
      end else if (ctl_ready !== 1'b0) begin
        fail($sformatf("ctl_ready is %b during the clear", ctl_ready));
      end else if (e - core_rise_edge > 300) begin
        fail("ctl_ready did not rise within 300 cycles of the core reset");
        ready_risen = 1;
      end
    end else if (ctl_ready !== 1'b1) begin
      fail("ctl_ready fell without a core reset");
    end
  endfunction

  // Register port checks at the clk_cfg edges
  bit cfg_checks_on;
  bit cfg_reset_low;
  int cfg_fall_edge;
  bit cfg_request_pending;
  bit cfg_access_write;
  logic cfg_ack_before;
  logic cfg_req_before;
  logic [31:0] cfg_rdata_before;

  always @(posedge clk_cfg) begin
    if (cfg_checks_on)
      cfg_check(cfg_cycle);
    cfg_cycle = cfg_cycle + 1;
    if (cfg_req === 1'b1)
      cfg_request_pending = 1;
  end

  function automatic void cfg_check(int c);
    bit quiet;
    quiet = c <= cfg_fall_edge + 1;
    if (quiet) begin
      cfg_request_pending = 0;
    end else begin
      if (cfg_ack !== 1'b1 && cfg_rdata !== 32'h0)
        fail($sformatf("cfg_rdata is %h while cfg_ack is low", cfg_rdata));
      if (cfg_ack === 1'b1 && cfg_access_write && cfg_rdata !== 32'h0)
        fail($sformatf("cfg_rdata is %h while a write is acknowledged", cfg_rdata));
      if (cfg_ack === 1'b1 && cfg_ack_before === 1'b1 && cfg_rdata !== cfg_rdata_before)
        fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack is high", cfg_rdata_before, cfg_rdata));
      if (cfg_ack === 1'b1 && cfg_ack_before !== 1'b1) begin
        if (!cfg_request_pending)
          fail("cfg_ack rose with no request");
        if (cfg_reset_low)
          fail("cfg_ack rose during the register port reset");
        if (core_reset_low && c > core_fall_cfg_edge + 3)
          fail($sformatf("cfg_ack rose %0d clk_cfg edges into the core reset", c - core_fall_cfg_edge));
        cfg_request_pending = 0;
      end
      if (cfg_ack === 1'b0 && cfg_ack_before === 1'b1 && cfg_req_before === 1'b1)
        fail("cfg_ack fell while cfg_req was high");
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1)
        fail("cfg_ack is unknown");
      if (cfg_reset_low && cfg_ack !== 1'b0)
        fail("cfg_ack is not 0 from the second clk_cfg edge of the port reset");
    end
    cfg_ack_before = cfg_ack;
    cfg_req_before = cfg_req;
    cfg_rdata_before = cfg_rdata;
  endfunction

  // Reciprocal table and NODATA as written, and the normalizer. NODATA
  // stays 0 unless the C stepping's run writes it.
  logic [31:0] table_value [256];
  bit table_known [256];
  logic [15:0] model_nodata;

  function automatic logic [31:0] mean_reciprocal(int count);
    longint unsigned value;
    if (count <= 1)
      return RAW;
    value = ((64'd1 << 32) + longint'(count / 2)) / longint'(count);
    return value > 64'hFFFF_FFFF ? RAW : value[31:0];
  endfunction

  function automatic int normalize(int sum, int count, logic [31:0] reciprocal, int nodata = 0);
    longint unsigned product;
    if (count == 0)
      return nodata;
    product = longint'(sum) * longint'({32'h0, reciprocal}) + 64'h8000_0000;
    product = product >> 32;
    return product > 65535 ? 65535 : int'(product);
  endfunction

  // Pixel map
  function automatic int gray_row(int y);
    return ((y >> 6) & 1) * 2 + (((y >> 6) ^ (y >> 5)) & 1);
  endfunction

  function automatic int partition_of(int x, int y);
    return ((x >> 2) & 3) ^ gray_row(y);
  endfunction

  function automatic int bank_of(int x, int y);
    return (y & 3) ^ ((x >> 5) & 3);
  endfunction

  function automatic int address_of(int x, int y);
    return ((y >> 2) << 3) | ((x >> 4) & 7);
  endfunction

  // Pixel index y * 128 + x of partition p, bank b, word address a, pixel j
  function automatic int pixel_at(int p, int b, int a, int j);
    int x;
    int y;
    x = ((a & 7) << 4) | j;
    y = (a >> 3) << 2;
    y = y | (b ^ ((x >> 5) & 3));
    x = x | ((p ^ gray_row(y)) << 2);
    return y * TILE + x;
  endfunction

  // Reference of the front end and the tile, run over the recorded lane history

  int model_edge;
  int model_delay;
  int model_length;
  int model_shift;
  int model_pixel_shift;
  int model_origin_x;
  int model_origin_y;
  int model_fill;
  int model_ignore_until;
  int model_maybe_until;
  int open_count [4];
  int open_sum [4];
  int open_first [4];
  logic [31:0] open_position [4];
  int model_count [PIXELS];
  int model_counter [6];
  int model_uncertain;
  int model_notready_maybe;
  int model_offtile_maybe;

  // Accumulated dwells (merged slots) that a readout has still to account for
  int event_pixel [$];
  int event_value [$];
  int event_count [$];
  int event_first [$];
  int event_last [$];
  int event_state [$];
  bit event_droppable [$];

  // Totals over an overlap period, with raw tables
  longint total_event_sum [PIXELS];
  longint total_tile_sum [PIXELS];

  function automatic void model_clear_tile();
    foreach (model_count[i]) begin
      model_count[i] = 0;
      count_edge[i] = 0;
    end
    accepted_starts.delete();
    event_pixel.delete();
    event_value.delete();
    event_count.delete();
    event_first.delete();
    event_last.delete();
    event_state.delete();
    event_droppable.delete();
  endfunction

  function automatic void model_clear_counters();
    foreach (model_counter[i])
      model_counter[i] = 0;
    model_uncertain = 0;
    model_notready_maybe = 0;
    model_offtile_maybe = 0;
  endfunction

  function automatic void model_discard_open(bit counted);
    for (int lane = 0; lane < 4; lane++) begin
      if (open_count[lane] > 0 && counted)
        model_counter[GAP]++;
      open_count[lane] = 0;
      open_sum[lane] = 0;
    end
  endfunction

  // Settings as after a core reset
  function automatic void model_reset_settings();
    model_delay = 0;
    model_length = 2;
    model_shift = 0;
    model_pixel_shift = 0;
    model_origin_x = 0;
    model_origin_y = 0;
    model_fill = 0;
    model_nodata = 16'h0;
  endfunction

  function automatic int clamp_length(int value);
    int length;
    length = value & 127;
    if (length < 2)
      length = 2;
    if (length > 64)
      length = 64;
    return length;
  endfunction

  function automatic bit pixel_on_tile(logic [31:0] position, output int pixel);
    int dx;
    int dy;
    int x;
    int y;
    dx = int'(position[15:0]) - model_origin_x;
    dy = int'(position[31:16]) - model_origin_y;
    x = dx >>> model_pixel_shift;
    y = dy >>> model_pixel_shift;
    pixel = y * TILE + x;
    return x >= 0 && x < TILE && y >= 0 && y < TILE;
  endfunction

  function automatic void add_event(int pixel, int value, int count, int first, int last, bit droppable);
    event_pixel.push_back(pixel);
    event_value.push_back(value);
    event_count.push_back(count);
    event_first.push_back(first);
    event_last.push_back(last);
    event_state.push_back(0);
    event_droppable.push_back(droppable);
    total_event_sum[pixel] += value;
  endfunction

  bit model_droppable;
  bit model_skip;
  int count_edge [PIXELS];

  // A readout clears each word as it passes, which restarts the count that
  // decides saturation
  function automatic void note_clears(int pixel, int e);
    int cleared;
    cleared = -1;
    foreach (accepted_starts[i])
      if (accepted_starts[i] + 1 + (pixel / TILE) * 32 + (pixel % TILE) / 4 <= e)
        cleared = accepted_starts[i] + 1 + (pixel / TILE) * 32 + (pixel % TILE) / 4;
    if (cleared > count_edge[pixel])
      model_count[pixel] = 0;
    count_edge[pixel] = e;
  endfunction

  // A DELAY write among running lanes, with dwells of two samples.  Samples
  // captured 16 or more edges after cfg_ack rises take the new delay, and
  // their position must then come after the restart of the delay line.
  // Closer to the write either delay, or none, can apply.
  bit window_on;
  int window_lo;
  int window_hi;
  int window_request;
  int window_old;
  int window_new;

  function automatic void model_window_dwell(int e, int source, int lane, int value, bit certain);
    int pixel;
    logic [31:0] position;
    position = history_position[(source + HISTORY) % HISTORY][32 * lane +: 32];
    if (certain)
      model_counter[DWELLS]++;
    else
      model_uncertain++;
    if (!pixel_on_tile(position, pixel)) begin
      if (certain)
        model_counter[OFFTILE]++;
      return;
    end
    note_clears(pixel, e);
    model_count[pixel]++;
    add_event(pixel, value, 1, e, e, !certain);
  endfunction

  function automatic void model_step_window(int e);
    int index;
    int value;
    bit old_pair;
    bit new_pair;
    index = e % HISTORY;
    if (model_length != 2)
      fail("bench error: a delay window needs dwells of two samples");
    for (int lane = 0; lane < 4; lane++) begin
      open_count[lane] = 0;
      open_sum[lane] = 0;
      if (history_valid[index][lane] !== 1'b1)
        continue;
      value = (int'(history_sample[index][24 * lane +: 12]) + int'(history_sample[index][24 * lane + 12 +: 12])) >> model_shift;
      if (value > 65535)
        value = 65535;
      old_pair = history_valid[(e - window_old + HISTORY) % HISTORY][lane] === 1'b1;
      new_pair = history_valid[(e - window_new + HISTORY) % HISTORY][lane] === 1'b1 && e - window_new >= window_request - 16;
      if (e >= window_hi) begin
        if (new_pair)
          model_window_dwell(e, e - window_new, lane, value, e - window_new >= window_hi);
      end else begin
        if (old_pair)
          model_window_dwell(e, e - window_old, lane, value, 0);
        if (new_pair && window_new != window_old)
          model_window_dwell(e, e - window_new, lane, value, 0);
      end
    end
  endfunction

  // One edge of the front end: usable pairs, dwells, fates, crossbar merge
  function automatic void model_step(int e);
    int index;
    int delayed;
    bit usable;
    int sample;
    int value;
    int pixel;
    bit closed [4];
    bit closed_maybe [4];
    bit group_maybe;
    int closed_pixel [4];
    int closed_value [4];
    int closed_first [4];
    bit merged [4];
    int group_count;
    int group_value;
    int group_first;

    index = e % HISTORY;
    if (e <= model_ignore_until || model_skip) begin
      model_discard_open(0);
      if (e <= model_ignore_until)
        model_fill = 0;
      return;
    end
    if (window_on && e > window_lo) begin
      if (e < window_hi + window_new) begin
        model_step_window(e);
        return;
      end
      window_on = 0;
      model_delay = window_new;
      model_fill = 1000;
    end
    delayed = (e - model_delay + HISTORY) % HISTORY;

    for (int lane = 0; lane < 4; lane++) begin
      closed[lane] = 0;
      closed_maybe[lane] = 0;
      usable = history_valid[index][lane] === 1'b1 && history_valid[delayed][lane] === 1'b1 && model_fill >= model_delay;
      if (!usable) begin
        if (open_count[lane] > 0)
          model_counter[GAP]++;
        open_count[lane] = 0;
        open_sum[lane] = 0;
        continue;
      end
      for (int half = 0; half < 2; half++) begin
        sample = int'(history_sample[index][24 * lane + 12 * half +: 12]);
        if (open_count[lane] == 0) begin
          open_position[lane] = history_position[delayed][32 * lane +: 32];
          open_first[lane] = e;
        end
        open_sum[lane] += sample;
        open_count[lane]++;
        if (open_count[lane] == model_length) begin
          value = open_sum[lane] >> model_shift;
          if (value > 65535)
            value = 65535;
          open_count[lane] = 0;
          open_sum[lane] = 0;
          if (e <= model_maybe_until) begin
            model_uncertain++;
          end else begin
            model_counter[DWELLS]++;
            if (!ready_risen || e <= ready_edge - 16) begin
              model_counter[NOTREADY]++;
            end else if (open_first[lane] < ready_edge) begin
              // Close to the rise of ctl_ready either fate is allowed
              model_notready_maybe++;
              if (!pixel_on_tile(open_position[lane], pixel)) begin
                model_offtile_maybe++;
              end else begin
                closed[lane] = 1;
                closed_maybe[lane] = 1;
                closed_pixel[lane] = pixel;
                closed_value[lane] = value;
                closed_first[lane] = open_first[lane];
              end
            end else if (!pixel_on_tile(open_position[lane], pixel)) begin
              model_counter[OFFTILE]++;
            end else begin
              closed[lane] = 1;
              closed_pixel[lane] = pixel;
              closed_value[lane] = value;
              closed_first[lane] = open_first[lane];
            end
          end
        end
      end
    end
    if (model_fill < 1000)
      model_fill++;

    // Merge equal pixels into the lowest lane, then add with the count rule
    foreach (merged[i])
      merged[i] = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (!closed[lane] || merged[lane])
        continue;
      group_count = 1;
      group_value = closed_value[lane];
      group_first = closed_first[lane];
      group_maybe = closed_maybe[lane];
      for (int other = lane + 1; other < 4; other++) begin
        if (closed[other] && !merged[other] && closed_pixel[other] == closed_pixel[lane]) begin
          merged[other] = 1;
          group_maybe = group_maybe || closed_maybe[other];
          group_count++;
          group_value += closed_value[other];
          if (closed_first[other] < group_first)
            group_first = closed_first[other];
        end
      end
      pixel = closed_pixel[lane];
      note_clears(pixel, e);
      if (model_count[pixel] + group_count > 255) begin
        model_counter[SATURATED] += group_count;
      end else begin
        model_count[pixel] += group_count;
        add_event(pixel, group_value, group_count, group_first, e, model_droppable || group_maybe);
      end
    end
  endfunction

  // One process runs the reference, so that its code is not copied into
  // every caller
  bit model_request;
  int model_target;

  always @(posedge model_request) begin
    while (model_edge < model_target) begin
      model_edge++;
      model_step(model_edge);
    end
    model_request = 0;
  end

  task automatic model_advance(input int to_edge);
    model_target = to_edge;
    model_request = 1;
    wait (!model_request);
  endtask

  // Tile checks against the dwell events.  A word w of a readout started at E0
  // takes every dwell whose samples were all captured 128 or more edges before
  // E0 + 1 + w, none whose first sample came at that edge or later, and either
  // fate in between.

  int low_sum [PIXELS];
  int low_count [PIXELS];
  int high_sum [PIXELS];
  int high_count [PIXELS];

  function automatic int tile_pixel(int slot, int pixel);
    int word;
    int x;
    x = pixel % TILE;
    word = (pixel / TILE) * 32 + x / 4;
    return int'(tile_store[slot][word][16 * (x % 4) +: 16]);
  endfunction

  function automatic void check_tile_now(int slot, string label);
    int e0;
    int boundary;
    int pixel;
    int got;
    int expected;
    int mismatches;
    int kept;
    bit raw;
    bit no_hits;

    e0 = tile_e0[slot];
    foreach (low_sum[i]) begin
      low_sum[i] = 0;
      low_count[i] = 0;
      high_sum[i] = 0;
      high_count[i] = 0;
    end
    foreach (event_pixel[i]) begin
      pixel = event_pixel[i];
      boundary = e0 + 1 + (pixel / TILE) * 32 + (pixel % TILE) / 4;
      if (event_state[i] == 0) begin
        if (event_last[i] <= boundary - 128 && !event_droppable[i]) begin
          low_sum[pixel] += event_value[i];
          low_count[pixel] += event_count[i];
          high_sum[pixel] += event_value[i];
          high_count[pixel] += event_count[i];
          event_state[i] = 2;
        end else if (event_last[i] <= boundary - 128) begin
          high_sum[pixel] += event_value[i];
          high_count[pixel] += event_count[i];
          event_state[i] = 2;
        end else if (event_first[i] < boundary) begin
          high_sum[pixel] += event_value[i];
          high_count[pixel] += event_count[i];
          event_state[i] = 1;
        end
      end else if (event_state[i] == 1) begin
        high_sum[pixel] += event_value[i];
        high_count[pixel] += event_count[i];
        if (event_last[i] <= boundary - 128)
          event_state[i] = 2;
      end
    end

    mismatches = 0;
    for (int index = 0; index < PIXELS; index++) begin
      got = tile_pixel(slot, index);
      no_hits = low_count[index] == 0 && got == int'(tile_nodata[slot]);
      total_tile_sum[index] += no_hits ? 0 : got;
      if (low_count[index] == high_count[index] && low_sum[index] == high_sum[index]) begin
        if (low_count[index] > 0 && !table_known[low_count[index]]) begin
          fail($sformatf("%0s: bench error, count %0d has no table entry", label, low_count[index]));
          continue;
        end
        expected = normalize(low_sum[index], low_count[index], table_value[low_count[index] & 255], int'(tile_nodata[slot]));
        if (got != expected) begin
          mismatches++;
          if (mismatches <= 6)
            fail($sformatf("%0s: pixel (%0d, %0d) is %0d, expected %0d (sum %0d, count %0d)", label,
                           index % TILE, index / TILE, got, expected, low_sum[index], low_count[index]));
        end
      end else begin
        // Only raw tables let an uncertain pixel be checked as a range of sums
        raw = 1;
        for (int count = low_count[index] > 1 ? low_count[index] : 1; count <= high_count[index] && count < 256; count++)
          if (!table_known[count] || table_value[count] != RAW)
            raw = 0;
        if (!raw) begin
          fail($sformatf("%0s: bench error, pixel (%0d, %0d) is uncertain with a normalizing table", label,
                         index % TILE, index / TILE));
          continue;
        end
        if (!no_hits && (got < (low_sum[index] > 65535 ? 65535 : low_sum[index]) || got > (high_sum[index] > 65535 ? 65535 : high_sum[index]))) begin
          mismatches++;
          if (mismatches <= 6)
            fail($sformatf("%0s: pixel (%0d, %0d) is %0d, expected %0d to %0d", label,
                           index % TILE, index / TILE, got, low_sum[index], high_sum[index]));
        end
      end
    end
    if (mismatches > 0)
      fail($sformatf("%0s: %0d pixels differ", label, mismatches));

    // Drop the events that this tile has taken
    kept = 0;
    foreach (event_pixel[i]) begin
      if (event_state[i] != 2) begin
        event_pixel[kept] = event_pixel[i];
        event_value[kept] = event_value[i];
        event_count[kept] = event_count[i];
        event_first[kept] = event_first[i];
        event_last[kept] = event_last[i];
        event_state[kept] = event_state[i];
        event_droppable[kept] = event_droppable[i];
        kept++;
      end
    end
    while (event_pixel.size() > kept) begin
      void'(event_pixel.pop_back());
      void'(event_value.pop_back());
      void'(event_count.pop_back());
      void'(event_first.pop_back());
      void'(event_last.pop_back());
      void'(event_state.pop_back());
      void'(event_droppable.pop_back());
    end
    foreach (model_count[i])
      model_count[i] = 0;
    foreach (event_pixel[i])
      model_count[event_pixel[i]] += event_count[i];
  endfunction

  bit check_request;
  int check_slot;
  string check_label;

  always @(posedge check_request) begin
    check_tile_now(check_slot, check_label);
    check_request = 0;
  end

  task automatic check_tile(input int slot, input string label);
    check_slot = slot;
    check_label = label;
    check_request = 1;
    wait (!check_request);
  endtask

  function automatic void clear_totals();
    foreach (total_event_sum[i]) begin
      total_event_sum[i] = 0;
      total_tile_sum[i] = 0;
    end
  endfunction

  // Over a period with raw tables, the tiles hold every accumulated sum once
  function automatic void check_totals(string label);
    int mismatches;
    mismatches = 0;
    if (event_pixel.size() != 0)
      fail($sformatf("%0s: %0d accumulated dwells were not read out", label, event_pixel.size()));
    foreach (total_event_sum[i]) begin
      if (total_event_sum[i] != total_tile_sum[i]) begin
        mismatches++;
        if (mismatches <= 6)
          fail($sformatf("%0s: pixel (%0d, %0d) read %0d in all tiles, accumulated %0d", label,
                         i % TILE, i / TILE, total_tile_sum[i], total_event_sum[i]));
      end
    end
  endfunction

  // Register port master, driving at the falling edges of clk_cfg

  real cfg_negedge_time;
  int cfg_req_edge;
  int cfg_ack_edge;
  int cfg_req_core_edge;
  int cfg_ack_core_edge;
  bit cfg_ack_flag;

  always @(negedge clk_cfg)
    cfg_negedge_time = $realtime;

  function automatic void scramble_request_fields();
    cfg_we = 1'($urandom);
    cfg_addr = 12'($urandom);
    cfg_wdata = $urandom;
  endfunction

  // One four-phase access.  hold keeps cfg_req high that many clk_cfg cycles
  // after cfg_ack is seen, and limit bounds the wait for cfg_ack in clk_cfg
  // cycles from the edge that captures the request.  One process performs
  // every access, so that the callers stay small.
  bit cfg_go;
  bit cfg_done;
  bit cfg_op_write;
  logic [11:0] cfg_op_address;
  logic [31:0] cfg_op_data;
  logic [31:0] cfg_op_result;
  int cfg_op_hold;
  int cfg_op_limit;

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input int hold = 0, input int limit = 16);
    cfg_op_write = write;
    cfg_op_address = address;
    cfg_op_data = data;
    cfg_op_hold = hold;
    cfg_op_limit = limit;
    cfg_done = 0;
    cfg_go = 1;
    wait (cfg_done);
    read_data = cfg_op_result;
  endtask

  initial begin : register_master
    int lower_edge;
    cfg_go = 0;
    cfg_done = 0;
    forever begin
      wait (cfg_go);
      cfg_go = 0;
      if ($realtime != cfg_negedge_time)
        @(negedge clk_cfg);
      while (cfg_ack !== 1'b0) begin
        fail("cfg_ack is high before a request");
        @(negedge clk_cfg);
      end
      cfg_we = cfg_op_write;
      cfg_addr = cfg_op_address;
      cfg_wdata = cfg_op_write ? cfg_op_data : $urandom;
      cfg_access_write = cfg_op_write;
      cfg_ack_flag = 0;
      cfg_req = 1'b1;
      cfg_req_edge = cfg_cycle + 1;
      cfg_req_core_edge = core_cycle;
      cfg_op_result = 32'h0;
      forever begin
        @(negedge clk_cfg);
        if (cfg_ack === 1'b1 || cfg_cycle - cfg_req_edge > cfg_op_limit)
          break;
      end
      if (cfg_ack !== 1'b1) begin
        fail($sformatf("no cfg_ack within %0d clk_cfg cycles for %0s of %h", cfg_op_limit,
                       cfg_op_write ? "a write" : "a read", cfg_op_address));
        cfg_req = 1'b0;
        repeat (4) @(negedge clk_cfg);
      end else begin
        cfg_op_result = cfg_rdata;
        cfg_ack_edge = cfg_cycle;
        cfg_ack_core_edge = core_cycle;
        cfg_ack_flag = 1;
        repeat (cfg_op_hold) @(negedge clk_cfg);
        cfg_req = 1'b0;
        lower_edge = cfg_cycle;
        scramble_request_fields();

        // cfg_ack falls at the edge after the one that captures cfg_req low
        @(negedge clk_cfg);
        if (cfg_ack !== 1'b1 && !cfg_reset_low)
          fail("cfg_ack fell at the edge that captured cfg_req low");
        @(negedge clk_cfg);
        if (cfg_ack !== 1'b0 && !cfg_reset_low)
          fail($sformatf("cfg_ack still high %0d clk_cfg edges after cfg_req fell", cfg_cycle - lower_edge));
        while (cfg_ack === 1'b1)
          @(negedge clk_cfg);
      end
      cfg_done = 1;
    end
  end

  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data, input int limit = 16);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored, 0, limit);
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data, input int limit = 16);
    cfg_access(1'b0, address, 32'h0, data, 0, limit);
  endtask

  task automatic cfg_expect(input logic [11:0] address, input logic [31:0] expected, input string label, input int limit = 16);
    logic [31:0] data;
    cfg_read(address, data, limit);
    if (data !== expected)
      fail($sformatf("%0s: register %h reads %h, expected %h", label, address, data, expected));
  endtask

  task automatic table_write(input int count, input logic [31:0] value);
    cfg_write(TABLE_ADDRESS + 12'(4 * count), value);
    table_value[count] = value;
    table_known[count] = 1;
  endtask

  task automatic table_mean(input int first, input int last);
    for (int count = first; count <= last; count++)
      table_write(count, mean_reciprocal(count));
  endtask

  task automatic table_raw(input int first, input int last);
    for (int count = first; count <= last; count++)
      table_write(count, RAW);
  endtask

  // Counters as the register port reads them
  task automatic read_counters(output logic [31:0] values [6]);
    for (int index = 0; index < 6; index++)
      cfg_read(COUNTER_ADDRESS + 12'(4 * index), values[index]);
  endtask

  // Lanes, driven for the next edge at each rising edge of clk_core, idle
  // unless a pattern runs

  localparam int LANES_SPREAD = 1;
  localparam int LANES_COVER = 2;
  localparam int LANES_COUNTS = 3;
  localparam int LANES_GAPS = 4;
  localparam int LANES_MIX = 5;
  localparam int LANES_OVERLOAD = 6;
  localparam int LANES_FIXED = 7;
  localparam int LANES_BEAMS = 8;
  localparam int LANES_LIST = 9;
  localparam int LANES_RANDOM = 10;
  localparam int LANES_WORKLOAD = 11;
  localparam int LANES_IMAGE = 12;
  localparam int LANES_PLAN = 13;

  localparam int SAMPLES_RANDOM = 0;
  localparam int SAMPLES_HIGH = 1;
  localparam int SAMPLES_FIXED = 2;
  localparam int SAMPLES_MAX = 3;
  localparam int SAMPLES_LANE = 4;

  int last_traffic_edge;
  int pattern;
  int pattern_cycles;
  int pattern_salt;
  int pattern_mask;
  int pattern_samples;
  int pattern_first;
  int pattern_second;
  int pattern_gaps;
  int pattern_arg [8];
  int image_pixel [4][72];
  int image_cycles [4][72];
  int image_items [4];
  int plan_pixel [$];
  int pattern_pixel [4];
  int pattern_offset [4];
  int pattern_lane_first [4];
  int pattern_lane_second [4];
  logic [31:0] pattern_list [4][64];
  bit pattern_list_valid [4][64];
  bit lanes_go;
  bit lanes_done;
  bit lanes_active;
  int lane_step;
  int lane_left [4];
  int lane_visited [4];
  int lane_current [4];
  int lane_run [4];
  int lane_gap [4];
  int workload_lines_count;
  int workload_start_edges [$];
  int workload_next_start;

  logic [3:0] next_valid;
  logic [95:0] next_sample;
  logic [127:0] next_position;
  bit next_start_driven;
  logic next_start;

  function automatic void drive_lane(int lane, bit valid, int first, int second, logic [31:0] position);
    next_valid[lane] = valid;
    next_sample[24 * lane +: 24] = {12'(second), 12'(first)};
    next_position[32 * lane +: 32] = position;
    if (valid)
      last_traffic_edge = core_cycle + 1;
  endfunction

  // Drives step 0 of the list at this falling edge, for the next edge, when a
  // pattern would start one cycle too late
  function automatic void drive_list_now();
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] = pattern_list_valid[lane][0];
      lane_sample[24 * lane +: 24] = {12'($urandom % 4096), 12'(1 + $urandom % 4095)};
      lane_position[32 * lane +: 32] = pattern_list[lane][0];
    end
    last_traffic_edge = core_cycle + 1;
  endfunction

  // A position that the current settings map to the pixel, anywhere inside it
  function automatic logic [31:0] position_of(int pixel);
    int x;
    int y;
    x = model_origin_x + ((pixel % TILE) << model_pixel_shift) + int'($urandom % (1 << model_pixel_shift));
    y = model_origin_y + ((pixel / TILE) << model_pixel_shift) + int'($urandom % (1 << model_pixel_shift));
    if (x > 65535 || y > 65535)
      fail("bench error: position out of range");
    return {16'(y), 16'(x)};
  endfunction

  // Idle lanes carry random samples and on-tile positions, which must not count
  function automatic void idle_lanes();
    logic [31:0] position;
    bit on_tile;
    on_tile = model_origin_x + (TILE << model_pixel_shift) <= 65536 && model_origin_y + (TILE << model_pixel_shift) <= 65536;
    for (int lane = 0; lane < 4; lane++) begin
      position = on_tile ? position_of(int'($urandom % PIXELS)) : $urandom;
      drive_lane(lane, 1'b0, int'($urandom % 4096), int'($urandom % 4096), position);
    end
  endfunction

  function automatic int sample_of(int mode, int fixed);
    case (mode)
      SAMPLES_HIGH: return 4095 - int'($urandom % 64);
      SAMPLES_FIXED: return fixed;
      SAMPLES_MAX: return 4095;
      default: return int'($urandom % 4096);
    endcase
  endfunction

  // Pixel of a lane's step in a pattern that gives each partition one lane
  // and each bank one new word every fourth cycle, so no queue can fill
  function automatic int spread_pixel(int lane, int step, int salt);
    int address;
    int j;
    address = ((step / 4) * 37 + salt * 11 + lane * 5) % 256;
    j = (step / 4 + salt + lane) % 4;
    return pixel_at(lane, step % 4, address, j);
  endfunction

  // Step k of lane i visits every pixel of partition i once in 4,096 steps
  function automatic int cover_pixel(int lane, int step);
    return pixel_at(lane, step % 4, (step / 4) % 256, (step / 1024) % 4);
  endfunction

  function automatic void pattern_begin();
    for (int lane = 0; lane < 4; lane++) begin
      lane_left[lane] = 0;
      lane_visited[lane] = 0;
      lane_run[lane] = 0;
      lane_gap[lane] = 0;
    end
    workload_next_start = 0;
  endfunction

  // Drives step 'step' of the pattern, or returns 0 at its end
  function automatic bit pattern_cycle(int step);
    bit busy;
    bit valid;
    int pixel;
    int sub;
    int band;
    int x;
    int y;
    logic [31:0] position;

    if (pattern == LANES_WORKLOAD) begin
      next_start_driven = 1;
      if (workload_next_start >= workload_start_edges.size()) begin
        next_start = 1'b0;
        return 0;
      end
      if (step < workload_lines_count) begin
        next_valid = workload_lines[step][227:224];
        next_sample = workload_lines[step][223:128];
        next_position = workload_lines[step][127:0];
        if (next_valid != 4'h0)
          last_traffic_edge = core_cycle + 1;
      end else begin
        idle_lanes();
      end
      if (workload_start_edges[workload_next_start] == step) begin
        next_start = 1'b1;
        expected_start_edge = core_cycle + 1;
        expected_start_accept = 1;
        workload_next_start++;
      end else begin
        next_start = 1'b0;
      end
      return 1;
    end

    // Each lane holds its listed pixels in turn, each for its number of cycles
    if (pattern == LANES_IMAGE) begin
      busy = 0;
      idle_lanes();
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_left[lane] == 0 && lane_visited[lane] < image_items[lane]) begin
          lane_current[lane] = image_pixel[lane][lane_visited[lane]];
          lane_left[lane] = image_cycles[lane][lane_visited[lane]];
          lane_visited[lane]++;
        end
        if (lane_left[lane] > 0) begin
          drive_lane(lane, 1'b1, sample_of(pattern_samples, pattern_first), sample_of(pattern_samples, pattern_second),
                     position_of(lane_current[lane]));
          lane_left[lane]--;
          busy = 1;
        end
      end
      return busy;
    end

    // Four pixels a step from the plan, -1 for an idle lane
    if (pattern == LANES_PLAN) begin
      idle_lanes();
      if (4 * step >= plan_pixel.size())
        return 0;
      for (int lane = 0; lane < 4; lane++)
        if (plan_pixel[4 * step + lane] >= 0)
          drive_lane(lane, 1'b1, sample_of(pattern_samples, pattern_first), sample_of(pattern_samples, pattern_second),
                     position_of(plan_pixel[4 * step + lane]));
      return 1;
    end

    if (pattern == LANES_COUNTS) begin
      busy = 0;
      idle_lanes();
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_left[lane] == 0 && lane_visited[lane] < pattern_arg[0]) begin
          lane_current[lane] = spread_pixel(lane, lane_visited[lane], pattern_salt);
          lane_left[lane] = 1 + (lane_visited[lane] + lane) % 6;
          lane_visited[lane]++;
        end
        if (lane_left[lane] > 0 && pattern_mask[lane]) begin
          drive_lane(lane, 1'b1, sample_of(pattern_samples, pattern_first), sample_of(pattern_samples, pattern_second),
                     position_of(lane_current[lane]));
          lane_left[lane]--;
          busy = 1;
        end
      end
      return busy;
    end

    if (step >= pattern_cycles) begin
      idle_lanes();
      if (pattern == LANES_RANDOM) begin
        next_start_driven = 1;
        next_start = 1'b0;
      end
      return 0;
    end
    idle_lanes();

    for (int lane = 0; lane < 4; lane++) begin
      if (!pattern_mask[lane])
        continue;
      case (pattern)
        LANES_SPREAD: begin
          valid = pattern_gaps == 0 || $urandom % pattern_gaps != 0;
          drive_lane(lane, valid, sample_of(pattern_samples, pattern_first), sample_of(pattern_samples, pattern_second),
                     position_of(spread_pixel(lane, step, pattern_salt)));
        end
        LANES_COVER:
          drive_lane(lane, 1'b1, sample_of(pattern_samples, pattern_first), sample_of(pattern_samples, pattern_second),
                     position_of(cover_pixel(lane, step + pattern_arg[0])));
        LANES_GAPS: begin
          if (lane == 3 && pattern_arg[2] != 0) begin
            valid = step % 2 == 0;
          end else begin
            if (lane_run[lane] == 0 && lane_gap[lane] == 0) begin
              lane_run[lane] = 1 + int'($urandom % pattern_arg[0]);
              lane_gap[lane] = 1 + int'($urandom % pattern_arg[1]);
            end
            valid = lane_run[lane] > 0;
            if (lane_run[lane] > 0)
              lane_run[lane]--;
            else
              lane_gap[lane]--;
          end
          drive_lane(lane, valid, sample_of(pattern_samples, pattern_first), sample_of(pattern_samples, pattern_second),
                     position_of(spread_pixel(lane, step, pattern_salt)));
        end
        LANES_MIX: begin
          if ($urandom % 8 == 0)
            drive_lane(lane, 1'b0, 5, 6, position_of(spread_pixel(lane, step, pattern_salt)));
          else if ($urandom % 5 == 0)
            drive_lane(lane, 1'b1, int'($urandom % 4096), int'($urandom % 4096), {16'(10), 16'(128 + $urandom % 1000)});
          else
            drive_lane(lane, 1'b1, int'($urandom % 4096), int'($urandom % 4096), position_of(spread_pixel(lane, step, pattern_salt)));
        end
        LANES_OVERLOAD:
          // arg: partition and bank, or -1 to move to the next bank every 8 cycles
          if (pattern_arg[0] < 0)
            drive_lane(lane, 1'b1, sample_of(pattern_samples, pattern_first), sample_of(pattern_samples, pattern_second),
                       position_of(pixel_at((step / 32) % 4, (step / 8) % 4, (4 * step + lane) % 256, 1)));
          else
            drive_lane(lane, 1'b1, sample_of(pattern_samples, pattern_first), sample_of(pattern_samples, pattern_second),
                       position_of(pixel_at(pattern_arg[0], pattern_arg[1], (4 * step + lane) % 256, 0)));
        LANES_FIXED:
          if (step >= pattern_offset[lane] && pattern_samples == SAMPLES_LANE)
            drive_lane(lane, 1'b1, pattern_lane_first[lane], pattern_lane_second[lane], position_of(pattern_pixel[lane]));
          else if (step >= pattern_offset[lane])
            drive_lane(lane, 1'b1, sample_of(pattern_samples, pattern_first), sample_of(pattern_samples, pattern_second),
                       position_of(pattern_pixel[lane]));
        LANES_BEAMS: begin
          // arg: x0, y0, lane offset x, lane offset y, speed numerator and
          // denominator in sub-pixels a cycle, band width in pixels
          sub = step * pattern_arg[4] / pattern_arg[5];
          band = pattern_arg[6] << model_pixel_shift;
          x = ((pattern_arg[0] + pattern_arg[2] * lane) << model_pixel_shift) + sub % band;
          y = ((pattern_arg[1] + pattern_arg[3] * lane + sub / band) << model_pixel_shift) + int'($urandom % (1 << model_pixel_shift));
          drive_lane(lane, 1'b1, sample_of(pattern_samples, pattern_first), sample_of(pattern_samples, pattern_second),
                     {16'(model_origin_y + y), 16'(model_origin_x + x)});
        end
        LANES_LIST:
          if (pattern_list_valid[lane][step] && pattern_samples == SAMPLES_FIXED)
            drive_lane(lane, 1'b1, pattern_first, pattern_second, pattern_list[lane][step]);
          else if (pattern_list_valid[lane][step])
            drive_lane(lane, 1'b1, 1 + int'($urandom % 4095), int'($urandom % 4096), pattern_list[lane][step]);
        LANES_RANDOM: begin
          drive_lane(lane, 1'($urandom), int'($urandom % 4096), int'($urandom % 4096), $urandom);
          if (lane == 0) begin
            next_start_driven = 1;
            next_start = $urandom % 64 == 0;
          end
        end
        default: ;
      endcase
    end
    return 1;
  endfunction

  function automatic void lane_driver_step();
    next_start_driven = 0;
    if (lanes_go) begin
      lanes_go = 0;
      lanes_active = 1;
      lane_step = 0;
      pattern_begin();
    end
    if (lanes_active) begin
      if (pattern_cycle(lane_step)) begin
        lane_step++;
      end else begin
        lanes_active = 0;
        lanes_done = 1;
      end
    end else begin
      idle_lanes();
    end
  endfunction

  task automatic lanes_run(input int kind, input int cycles, input int salt = 0, input int mask = 15);
    pattern = kind;
    pattern_cycles = cycles;
    pattern_salt = salt;
    pattern_mask = mask;
    lanes_done = 0;
    lanes_go = 1;
    wait (lanes_done);
    @(negedge clk_core);
  endtask

  function automatic void samples(int mode, int first = 0, int second = 0);
    pattern_samples = mode;
    pattern_first = first;
    pattern_second = second;
  endfunction

  // Core-domain inputs change only at falling edges of clk_core, never at a
  // rising edge that clk_cfg's falling edge happens to meet
  real core_negedge_time;

  always @(negedge clk_core)
    core_negedge_time = $realtime;

  task automatic core_align();
    if ($realtime != core_negedge_time)
      @(negedge clk_core);
  endtask

  task automatic idle_cycles(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // Lanes idle long enough for every dwell to be counted and added
  task automatic settle();
    while (core_cycle < last_traffic_edge + DRAIN)
      @(negedge clk_core);
  endtask

  // Dwells need 16 idle cycles before a settings write
  task automatic settle_short();
    while (core_cycle < last_traffic_edge + 20)
      @(negedge clk_core);
  endtask

  // Settings through the register port, with the lanes idle

  function automatic void model_setting(logic [11:0] address, logic [31:0] value);
    model_discard_open(1);
    case (address & 12'hFFC)
      DELAY_ADDRESS: begin
        model_delay = int'(value[6:0]);
        model_fill = 0;
      end
      DWELL_ADDRESS: begin
        model_length = clamp_length(int'(value[6:0]));
        model_shift = int'(value[11:8]);
      end
      PIXEL_SHIFT_ADDRESS:
        model_pixel_shift = int'(value[3:0]);
      ORIGIN_ADDRESS: begin
        model_origin_x = int'(value[15:0]);
        model_origin_y = int'(value[31:16]);
      end
      default: ;
    endcase
  endfunction

  task automatic write_setting(input logic [11:0] address, input logic [31:0] value);
    settle_short();
    model_advance(core_cycle);
    cfg_write(address, value);
    @(negedge clk_core);
    model_advance(core_cycle);
    model_setting(address, value);
    idle_cycles(20);
  endtask

  task automatic write_settings(input int delay, input int dwell, input int pixel_shift, input int origin_x, input int origin_y);
    logic [31:0] values [4];
    logic [11:0] addresses [4];
    values = '{32'(delay), 32'(dwell), 32'(pixel_shift), {16'(origin_y), 16'(origin_x)}};
    addresses = '{DELAY_ADDRESS, DWELL_ADDRESS, PIXEL_SHIFT_ADDRESS, ORIGIN_ADDRESS};
    for (int index = 0; index < 4; index++)
      write_setting(addresses[index], values[index]);
  endtask

  task automatic counter_clear();
    settle();
    model_advance(core_cycle);
    cfg_write(CLEAR_ADDRESS, 32'h1);
    model_clear_counters();
  endtask

  // Counters at rest against the reference.  Uncertain dwells (near a reset
  // or a settings write) may or may not have been counted.
  bit counters_go;
  bit counters_done;
  string counters_label;
  bit counters_drops;
  bit counters_saturation;
  logic [31:0] counters_read [6];

  task automatic check_counters(input string label, input bit drops_possible = 0, input bit saturation_loose = 0);
    counters_label = label;
    counters_drops = drops_possible;
    counters_saturation = saturation_loose;
    counters_done = 0;
    counters_go = 1;
    wait (counters_done);
  endtask

  initial begin : counter_checker
    string names [6];
    int low;
    int high;
    names = '{"DWELLS", "OFFTILE_DWELLS", "GAP_DISCARDS", "NOTREADY_DWELLS", "DROPPED_DWELLS", "SATURATED_DWELLS"};
    counters_go = 0;
    counters_done = 0;
    forever begin
      wait (counters_go);
      counters_go = 0;
      settle();
      model_advance(core_cycle);
      read_counters(counters_read);
      for (int index = 0; index < 6; index++) begin
        low = model_counter[index];
        high = model_counter[index];
        if (index == DWELLS || index == NOTREADY || index == GAP)
          high = high + model_uncertain;
        if (index == NOTREADY)
          high = high + model_notready_maybe;
        if (index == OFFTILE)
          high = high + model_offtile_maybe;
        if (index == DROPPED && counters_drops) begin
          if (counters_read[index] == 0)
            fail($sformatf("%0s: DROPPED_DWELLS is 0 under overload", counters_label));
        end else if (index == SATURATED && counters_saturation) begin
          if (counters_read[index] == 0)
            fail($sformatf("%0s: SATURATED_DWELLS is 0", counters_label));
        end else if (counters_read[index] < low || counters_read[index] > high) begin
          if (low == high)
            fail($sformatf("%0s: %0s is %0d, expected %0d", counters_label, names[index], counters_read[index], low));
          else
            fail($sformatf("%0s: %0s is %0d, expected %0d to %0d", counters_label, names[index], counters_read[index], low, high));
        end
      end
      counters_done = 1;
    end
  end

  // Readouts

  // Drives a one-cycle start pulse for the next edge
  task automatic pulse_start(input bit accept);
    core_align();
    expected_start_edge = core_cycle + 1;
    expected_start_accept = accept;
    ctl_readout_start = 1'b1;
    @(negedge clk_core);
    ctl_readout_start = 1'b0;
  endtask

  task automatic wait_readouts(input int count);
    int limit;
    limit = core_cycle + 4400;
    while (readouts_done < count && core_cycle < limit)
      @(negedge clk_core);
    if (readouts_done < count)
      fail("readout did not complete");
  endtask

  function automatic int last_slot();
    return (readouts_started - 1) % TILE_SLOTS;
  endfunction

  // A readout of a settled tile, checked against the reference
  task automatic readout_check(input string label);
    int done;
    settle();
    model_advance(core_cycle);
    done = readouts_done;
    pulse_start(1);
    wait_readouts(done + 1);
    model_advance(core_cycle);
    check_tile(last_slot(), label);
  endtask

  // A readout whose tile the caller checks
  task automatic readout_only();
    int done;
    settle();
    model_advance(core_cycle);
    done = readouts_done;
    pulse_start(1);
    wait_readouts(done + 1);
    model_advance(core_cycle);
  endtask

  // Resets

  task automatic note_core_fall();
    model_advance(core_cycle);
    window_on = 0;
    model_clear_tile();
    model_clear_counters();
    model_discard_open(0);
    core_reset_low = 1;
    core_fall_edge = core_cycle;
    core_fall_cfg_edge = cfg_cycle;
    ready_risen = 0;
    readout_e0 = -1;
    core_checks_on = 1;
  endtask

  function automatic void note_core_rise();
    core_reset_low = 0;
    core_rise_edge = core_cycle;
    model_ignore_until = core_cycle;
    model_maybe_until = core_cycle + 8;
    model_reset_settings();
  endfunction

  function automatic void note_cfg_fall();
    cfg_reset_low = 1;
    cfg_fall_edge = cfg_cycle;
    cfg_checks_on = 1;
  endfunction

  // A core reset of low_ns.  With first_start, the release comes just after a
  // falling edge of clk_core, and a readout start is captured at the first
  // edge after it.
  int core_rise_cfg_edge;

  task automatic core_reset(input real low_ns = RESET_NS, input bit first_start = 0);
    rst_core_n = 1'b0;
    note_core_fall();
    #(low_ns);
    if (first_start) begin
      @(negedge clk_core);
      if (first_start) begin
        expected_start_edge = core_cycle + 1;
        expected_start_accept = 0;
        ctl_readout_start = 1'b1;
      end
      #(0.05);
    end
    rst_core_n = 1'b1;
    note_core_rise();
    core_rise_cfg_edge = cfg_cycle;
    if (first_start) begin
      @(negedge clk_core);
      ctl_readout_start = 1'b0;
    end
  endtask

  task automatic cfg_reset(input real low_ns = RESET_NS);
    rst_cfg_n = 1'b0;
    note_cfg_fall();
    #(low_ns);
    rst_cfg_n = 1'b1;
    cfg_reset_low = 0;
  endtask

  // Returns at the falling edge in the cycle in which ctl_ready first reads 1
  task automatic wait_ready();
    int limit;
    limit = core_cycle + 400;
    while (ctl_ready !== 1'b1 && core_cycle < limit)
      @(negedge clk_core);
    if (ctl_ready !== 1'b1)
      fail("ctl_ready did not rise");
  endtask

  // Both resets from power-up, then the clear
  task automatic power_up(input bit wait_for_ready = 1);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    #(2.1);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    note_core_fall();
    note_cfg_fall();
    #(RESET_NS + 8.0);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    note_core_rise();
    cfg_reset_low = 0;
    @(negedge clk_core);
    if (wait_for_ready)
      wait_ready();
  endtask

  // Workload run on the reference model's Lissajous trajectory

  logic [227:0] workload_lines [HISTORY];
  logic [31:0] workload_starts [64];
  logic [159:0] workload_total [WORDS];

  task automatic test_workload();
    int file;
    int fields;
    int lines;
    int checked;
    int trajectory_cycles;
    string text;
    string name;
    logic [31:0] address;
    logic [31:0] value;
    logic [31:0] settings [4];
    logic [11:0] addresses [4];
    logic [31:0] counters [6];
    longint expected;
    int mismatches;
    int reference_mismatches;
    real per_cycle;

    // Register settings and the length of the stream
    lines = 0;
    settings = '{32'h0, 32'h2, 32'h0, 32'h0};
    addresses = '{DELAY_ADDRESS, DWELL_ADDRESS, PIXEL_SHIFT_ADDRESS, ORIGIN_ADDRESS};
    file = $fopen("tests/cases/workload_config.txt", "r");
    if (file == 0) begin
      fail("tests/cases/workload_config.txt cannot be read");
      return;
    end
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      fields = $sscanf(text, "%s 0x%h 0x%h", name, address, value);
      if (fields == 3 && name == "DELAY")
        settings[0] = value;
      if (fields == 3 && name == "DWELL")
        settings[1] = value;
      if (fields == 3 && name == "PIXEL_SHIFT")
        settings[2] = value;
      if (fields == 3 && name == "ORIGIN")
        settings[3] = value;
      fields = $sscanf(text, "%s %d", name, value);
      if (fields == 2 && name == "workload")
        lines = int'(value);
    end
    $fclose(file);
    if (lines <= 0 || lines > HISTORY) begin
      fail($sformatf("workload length %0d not found in tests/cases/workload_config.txt", lines));
      return;
    end
    trajectory_cycles = lines - int'(settings[0][6:0]);

    foreach (workload_starts[i])
      workload_starts[i] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/workload_lanes.hex", workload_lines, 0, lines - 1);
    $readmemh("tests/cases/workload_readouts.hex", workload_starts);
    $readmemh("tests/cases/workload_total.hex", workload_total);
    workload_lines_count = lines;
    workload_start_edges.delete();
    foreach (workload_starts[i])
      if (workload_starts[i] != 32'hFFFF_FFFF && workload_start_edges.size() == i)
        workload_start_edges.push_back(int'(workload_starts[i]));
    if (workload_start_edges.size() == 0) begin
      fail("no readouts in tests/cases/workload_readouts.hex");
      return;
    end
    $display("workload: %0d lines, %0d readouts, settings %h %h %h %h", lines, workload_start_edges.size(),
             settings[0], settings[1], settings[2], settings[3]);

    power_up();
    for (int index = 0; index < 4; index++)
      write_setting(addresses[index], settings[index]);
    table_raw(0, 255);
    clear_totals();
    settle();
    model_advance(core_cycle);
    step_done("workload set-up");

    // Line t is captured at edge base + t, and so are the readout starts
    checked = 0;
    fork
      lanes_run(LANES_WORKLOAD, 0);
      while (!lanes_done || checked < readouts_done) begin
        @(negedge clk_core);
        if (checked < readouts_done) begin
          model_advance(core_cycle);
          check_tile(checked % TILE_SLOTS, $sformatf("workload readout %0d", checked));
          checked++;
        end
      end
    join
    wait_readouts(workload_start_edges.size());
    model_advance(core_cycle);
    while (checked < readouts_done) begin
      check_tile(checked % TILE_SLOTS, $sformatf("workload readout %0d", checked));
      checked++;
    end
    if (readouts_done != workload_start_edges.size())
      fail($sformatf("%0d readouts completed, %0d started", readouts_done, workload_start_edges.size()));
    check_totals("workload");

    // Every readout together against the reference model's totals
    mismatches = 0;
    reference_mismatches = 0;
    for (int index = 0; index < PIXELS; index++) begin
      expected = longint'(workload_total[(index / TILE) * 32 + (index % TILE) / 4][40 * (index % 4) + 16 +: 24]);
      if (total_tile_sum[index] != expected) begin
        mismatches++;
        if (mismatches <= 6)
          fail($sformatf("workload: pixel (%0d, %0d) sums to %0d over all readouts, the reference model gives %0d",
                         index % TILE, index / TILE, total_tile_sum[index], expected));
      end
      if (total_event_sum[index] != expected)
        reference_mismatches++;
    end
    if (reference_mismatches > 0)
      fail($sformatf("workload: the bench and the reference model disagree on %0d pixel totals", reference_mismatches));
    step_done("workload readouts");

    settle();
    model_advance(core_cycle);
    read_counters(counters);
    for (int index = 0; index < 6; index++)
      if (counters[index] != model_counter[index])
        fail($sformatf("workload: counter %0d is %0d, expected %0d", index, counters[index], model_counter[index]));

    per_cycle = real'(counters[DWELLS] - counters[DROPPED] - counters[OFFTILE] - counters[SATURATED] - counters[GAP] - counters[NOTREADY])
                / real'(trajectory_cycles);
    $display("FIGURE trajectory_dwells %0d", counters[DWELLS]);
    $display("FIGURE dropped_dwells %0d", counters[DROPPED]);
    $display("FIGURE dwells_per_cycle %0.4f", per_cycle);
    $display("FIGURE readout_latency_cycles %0d", latency_max);
    $display("FIGURE readout_gap_cycles %0d", gap_max);

    // Goals of the specification
    if (counters[DWELLS] < 160000)
      fail($sformatf("trajectory_dwells %0d is below 160000", counters[DWELLS]));
    if (counters[DROPPED] != 0)
      fail($sformatf("dropped_dwells is %0d", counters[DROPPED]));
    if (per_cycle < 4.0)
      fail($sformatf("dwells_per_cycle %0.4f is below 4.0", per_cycle));
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("readout_latency_cycles %0d is over %0d", latency_max, LATENCY_LIMIT));
    if (gap_max != 0)
      fail($sformatf("readout_gap_cycles is %0d", gap_max));
    step_done("workload counters and figures");
  endtask

  // Register run

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] counts_before [6];
    logic [31:0] counts_after [6];
    int entries [$];
    int unmapped [$];
    logic [11:0] check_address [$];
    logic [31:0] check_write [$];
    logic [31:0] check_read [$];
    int e0;
    int done;
    int pixel_a;
    logic [31:0] new_value;

    // STATUS and not-ready dwells during the clear after reset
    power_up(0);
    fork
      cfg_expect(STATUS_ADDRESS, 32'h0, "STATUS during the clear");
      begin
        idle_cycles(20);
        lanes_run(LANES_MIX, 100, 1);
      end
    join
    wait_ready();
    cfg_expect(STATUS_ADDRESS, 32'h1, "STATUS after the clear");
    check_counters("dwells during the clear, some off the tile");
    if (model_counter[NOTREADY] == 0 || model_counter[OFFTILE] != 0)
      fail($sformatf("bench error: %0d not-ready dwells", model_counter[NOTREADY]));
    step_done("status and not-ready dwells");

    // Reset values and unmapped addresses
    check_address = '{ID_ADDRESS, DELAY_ADDRESS, DWELL_ADDRESS, PIXEL_SHIFT_ADDRESS, ORIGIN_ADDRESS, CLEAR_ADDRESS};
    check_read = '{ID_VALUE, 32'h0, 32'h2, 32'h0, 32'h0, 32'h0};
`ifdef SIB_STEPPING_C
    unmapped = '{12'h01C, 12'h03C, 12'h040, 12'h100, 12'h3FC, 12'h804, 12'h818, 12'hC00, 12'hFFC};
`else
    unmapped = '{12'h01C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h3FC, 12'h804, 12'h818, 12'hC00, 12'hFFC};
`endif
    foreach (unmapped[i]) begin
      check_address.push_back(12'(unmapped[i]));
      check_read.push_back(32'h0);
    end
    foreach (check_address[i])
      cfg_expect(check_address[i], check_read[i], "reset value or unmapped address");
    step_done("reset values");

    // Read and write behaviour, reserved bits, the DWELL clamp, address bits [1:0]
    check_address = '{DELAY_ADDRESS, DELAY_ADDRESS, PIXEL_SHIFT_ADDRESS, PIXEL_SHIFT_ADDRESS, ORIGIN_ADDRESS,
                      ORIGIN_ADDRESS, DWELL_ADDRESS, DWELL_ADDRESS, DWELL_ADDRESS, 12'h007, 12'h00A, PIXEL_SHIFT_ADDRESS};
    check_write = '{32'hFFFF_FFFF, 32'hFFFF_FF80, 32'hFFFF_FFFF, 32'hFFFF_FFF5, 32'hFFFF_FFFF,
                    32'hA5A5_5A5A, 32'hFFFF_FFFF, 32'h0, 32'hFFFF_F0C1, 32'h13, 32'h304, 32'h0};
    check_read = '{32'h7F, 32'h0, 32'hF, 32'h5, 32'hFFFF_FFFF,
                   32'hA5A5_5A5A, 32'h0000_0F40, 32'h2, 32'h40, 32'h13, 32'h304, 32'h0};
    foreach (check_address[i]) begin
      write_setting(check_address[i], check_write[i]);
      cfg_expect(check_address[i] ^ 12'(i % 4), check_read[i], $sformatf("write %h of %h", check_write[i], check_address[i]));
    end
    step_done("read and write behaviour");

    // Writes to read-only and unmapped addresses change nothing
    write_settings(32'h11, 32'h204, 3, 32'h5678, 32'h1234);
    for (int count = 0; count < 4; count++)
      table_write(count, 32'h0F0F_0000 + 32'(count));
    read_counters(counts_before);
    check_address = '{ID_ADDRESS, STATUS_ADDRESS, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034};
    foreach (unmapped[i])
      check_address.push_back(12'(unmapped[i]));
    foreach (check_address[i])
      cfg_write(check_address[i], 32'hFFFF_FFFF);
    check_address = '{ID_ADDRESS, STATUS_ADDRESS, DELAY_ADDRESS, DWELL_ADDRESS, PIXEL_SHIFT_ADDRESS, ORIGIN_ADDRESS,
                      12'h400, 12'h404, 12'h408, 12'h40C};
    check_read = '{ID_VALUE, 32'h1, 32'h11, 32'h204, 32'h3, 32'h1234_5678,
                   32'h0F0F_0000, 32'h0F0F_0001, 32'h0F0F_0002, 32'h0F0F_0003};
    foreach (check_address[i])
      cfg_expect(check_address[i], check_read[i], "after writes to read-only and unmapped addresses");
    read_counters(counts_after);
    foreach (counts_before[i])
      if (counts_after[i] != counts_before[i])
        fail($sformatf("counter %0d changed from %0d to %0d on writes elsewhere", i, counts_before[i], counts_after[i]));
    step_done("read-only and unmapped writes");

    // Table entries, each address its own
    entries = '{4, 5, 7, 8, 16, 32, 64, 85, 127, 128, 170, 254, 255};
    foreach (entries[i])
      table_write(entries[i], $urandom);
    foreach (entries[i])
      cfg_expect(TABLE_ADDRESS + 12'(4 * entries[i]), table_value[entries[i]], $sformatf("table entry %0d", entries[i]));
    step_done("table write and read");

    // Back-to-back accesses, each performed once and in order
    for (int round = 0; round < 3; round++) begin
      new_value = {1'b0, 15'($urandom), 1'b0, 15'($urandom)};
      cfg_write(ORIGIN_ADDRESS, new_value);
      model_advance(core_cycle);
      model_setting(ORIGIN_ADDRESS, new_value);
      cfg_expect(ORIGIN_ADDRESS, new_value, "ORIGIN read right after its write");
      data = $urandom;
      table_write(100 + round, data);
      cfg_expect(TABLE_ADDRESS + 12'(4 * (100 + round)), data, "table read right after its write");
      cfg_expect(ID_ADDRESS, ID_VALUE, "ID between accesses");
      cfg_write(DELAY_ADDRESS, 32'(round + 7));
      model_advance(core_cycle);
      model_setting(DELAY_ADDRESS, 32'(round + 7));
      cfg_expect(DELAY_ADDRESS, 32'(round + 7), "DELAY read right after its write");
    end
    step_done("back-to-back accesses");

    // A COUNTER_CLEAR whose request stays high long after cfg_ack: a second
    // clear would lose the dwells counted meanwhile
    write_settings(0, 2, 0, 0, 0);
    settle();
    model_advance(core_cycle);
    cfg_ack_flag = 0;
    fork
      cfg_access(1'b1, CLEAR_ADDRESS, 32'h1, data, 100);
      begin
        wait (cfg_ack_flag);
        @(negedge clk_core);
        model_advance(core_cycle);
        model_clear_counters();
        idle_cycles(130);
        lanes_run(LANES_SPREAD, 200, 6);
      end
    join
    check_counters("dwells after a held COUNTER_CLEAR");
    step_done("held COUNTER_CLEAR");

    // A DELAY write held the same way: a second restart would lose pairs
    write_setting(DELAY_ADDRESS, 32'd40);
    settle();
    model_advance(core_cycle);
    pattern_arg[0] = 0;
    fork
      begin
        repeat (75) @(negedge clk_cfg);
        cfg_access(1'b1, DELAY_ADDRESS, 32'd40, data, 100);
      end
      lanes_run(LANES_COVER, 800);
    join
    window_lo = cfg_req_core_edge - 16;
    window_hi = cfg_ack_core_edge + 16;
    window_request = cfg_req_core_edge;
    window_old = 40;
    window_new = 40;
    window_on = 1;
    check_counters("held DELAY write");
    step_done("held DELAY write");

    // A core reset clears the tile and the settings, not the tables
    core_reset();
    idle_cycles(20);
    lanes_run(LANES_SPREAD, 100, 11);
    wait_ready();
    cfg_expect(12'h408, 32'h0F0F_0002, "table entry 2 after a core reset");
    cfg_expect(DELAY_ADDRESS, 32'h0, "DELAY after a core reset");
    step_done("core reset");

    // Arbitrary table values through all four normalizer lanes, while a table
    // write waits for the readout and other accesses go ahead
    table_write(1, RAW);
    for (int count = 2; count <= 12; count++)
      table_write(count, $urandom);
    pattern_arg[0] = 70;
    lanes_run(LANES_COUNTS, 0, 3);
    write_setting(DWELL_ADDRESS, 32'h010);
    samples(SAMPLES_HIGH);
    pattern_arg[0] = 25;
    lanes_run(LANES_COUNTS, 0, 4);
    samples(SAMPLES_RANDOM);
    settle();
    model_advance(core_cycle);
    done = readouts_done;
    e0 = core_cycle + 1;
    pulse_start(1);
    new_value = $urandom;
    fork
      begin
        repeat (20) @(negedge clk_cfg);
        cfg_expect(STATUS_ADDRESS, 32'h3, "STATUS during a readout");
        cfg_expect(DWELL_ADDRESS, 32'h010, "DWELL during a readout");
        if (cfg_ack_core_edge >= e0 + LAST_WORD)
          fail("a register read waited for the readout");
        cfg_access(1'b1, TABLE_ADDRESS + 12'h8, new_value, data, 0, 1200);
        if (cfg_ack_core_edge <= e0 + LAST_WORD)
          fail($sformatf("a table write completed at core edge %0d, before the readout ended at %0d", cfg_ack_core_edge, e0 + LAST_WORD + 1));
      end
      wait_readouts(done + 1);
    join
    model_advance(core_cycle);
    check_tile(last_slot(), "arbitrary tables, with a table write waiting");
    table_value[2] = new_value;
    cfg_expect(12'h408, new_value, "table entry 2 after the readout");
    step_done("normalizer and a table write during a readout");

    // Every counter counts, then COUNTER_CLEAR with bit 0 clear and set
    write_settings(0, 3, 0, 0, 0);
    lanes_run(LANES_MIX, 100, 10);
    check_counters("gaps and off-tile dwells");
    write_setting(DWELL_ADDRESS, 32'h2);
    model_droppable = 1;
    pattern_arg[0] = 0;
    pattern_arg[1] = 0;
    lanes_run(LANES_OVERLOAD, 40);
    pixel_a = pixel_at(2, 1, 77, 3);
    pattern_pixel = '{default: pixel_a};
    pattern_offset = '{default: 0};
    samples(SAMPLES_FIXED, 1, 2);
    lanes_run(LANES_FIXED, 70);
    samples(SAMPLES_RANDOM);
    check_counters("overload and saturation", 1, 1);
    model_droppable = 0;
    read_counters(counts_before);
    foreach (counts_before[i])
      if (counts_before[i] == 0)
        fail($sformatf("counter %0d is 0 before COUNTER_CLEAR", i));
    cfg_write(CLEAR_ADDRESS, 32'hFFFF_FFFE);
    read_counters(counts_after);
    foreach (counts_before[i])
      if (counts_after[i] != counts_before[i])
        fail($sformatf("counter %0d changed from %0d to %0d on COUNTER_CLEAR with bit 0 clear", i, counts_before[i], counts_after[i]));
    cfg_write(CLEAR_ADDRESS, 32'h1);
    read_counters(counts_after);
    foreach (counts_after[i])
      if (counts_after[i] != 0)
        fail($sformatf("counter %0d is %0d after COUNTER_CLEAR", i, counts_after[i]));
    step_done("counter clear");
  endtask

  // Pixel map run

  function automatic void beams(int x0, int y0, int offset_x, int offset_y, int numerator, int denominator, int width);
    pattern_arg = '{x0, y0, offset_x, offset_y, numerator, denominator, width, 0};
  endfunction

  task automatic test_map();
    int origin_x;
    int origin_y;
    int steps;
    int inside_x;
    int inside_y;
    int xs [$];
    int ys [$];
    int slot;
    longint sum;
    logic [31:0] counters [6];
    logic [31:0] counts_before [6];

    power_up();
    table_mean(0, 40);

    // Positions at the tile edges for every PIXEL_SHIFT
    for (int shift = 0; shift < 16; shift++) begin
      origin_x = 1000 + 16 * shift;
      origin_y = 2000 + 8 * shift;
      write_setting(PIXEL_SHIFT_ADDRESS, 32'(shift));
      write_setting(ORIGIN_ADDRESS, {16'(origin_y), 16'(origin_x)});
      inside_x = origin_x + (5 << shift) < 65536 ? origin_x + (5 << shift) : origin_x;
      inside_y = origin_y + (7 << shift) < 65536 ? origin_y + (7 << shift) : origin_y;
      xs = '{origin_x - 1, origin_x, 65535, 0, inside_x};
      ys = '{origin_y - 1, origin_y, 65535, 0};
      if (origin_x + (128 << shift) <= 65535)
        xs = '{origin_x - 1, origin_x, 65535, 0, inside_x, origin_x + (128 << shift) - 1, origin_x + (128 << shift)};
      if (origin_y + (128 << shift) <= 65535)
        ys = '{origin_y - 1, origin_y, 65535, 0, origin_y + (128 << shift) - 1, origin_y + (128 << shift)};
      steps = 0;
      foreach (pattern_list_valid[lane, step])
        pattern_list_valid[lane][step] = 0;
      foreach (xs[i]) begin
        pattern_list[steps % 4][steps / 4] = {16'(inside_y), 16'(xs[i])};
        pattern_list_valid[steps % 4][steps / 4] = 1;
        steps++;
      end
      foreach (ys[i]) begin
        pattern_list[steps % 4][steps / 4] = {16'(ys[i]), 16'(inside_x)};
        pattern_list_valid[steps % 4][steps / 4] = 1;
        steps++;
      end
      lanes_run(LANES_LIST, (steps + 3) / 4);
      if (shift % 5 == 4)
        check_counters($sformatf("tile edges up to PIXEL_SHIFT %0d", shift));
    end

    // At PIXEL_SHIFT 0, differences of 2^k plus a little are off the tile
    write_setting(PIXEL_SHIFT_ADDRESS, 32'h0);
    write_setting(ORIGIN_ADDRESS, {16'd300, 16'd200});
    foreach (pattern_list_valid[lane, step])
      pattern_list_valid[lane][step] = 0;
    for (int bit_index = 7; bit_index < 16; bit_index++) begin
      for (int lane = 0; lane < 4; lane++) begin
        pattern_list[lane][2 * (bit_index - 7)] = {16'(310 + lane), 16'(200 + (1 << bit_index) + lane)};
        pattern_list[lane][2 * (bit_index - 7) + 1] = {16'(300 + (1 << bit_index) + lane), 16'(205 + lane)};
        pattern_list_valid[lane][2 * (bit_index - 7)] = 200 + (1 << bit_index) + lane < 65536;
        pattern_list_valid[lane][2 * (bit_index - 7) + 1] = 300 + (1 << bit_index) + lane < 65536;
      end
    end
    lanes_run(LANES_LIST, 18);

    // The 17-bit difference at the ends of the position range
    for (int shift = 8; shift < 10; shift++) begin
      write_setting(PIXEL_SHIFT_ADDRESS, 32'(shift));
      write_setting(ORIGIN_ADDRESS, 32'h0);
      foreach (pattern_list_valid[lane, step])
        pattern_list_valid[lane][step] = 0;
      pattern_list[0][0] = {16'(3 << shift), 16'hFFFF};
      pattern_list[1][0] = {16'hFFFF, 16'(9 << shift)};
      pattern_list[2][0] = {16'hFFFF, 16'hFFFF};
      pattern_list[3][0] = {16'(1 << shift), 16'(2 << shift)};
      for (int lane = 0; lane < 4; lane++)
        pattern_list_valid[lane][0] = 1;
      lanes_run(LANES_LIST, 1);
      write_setting(ORIGIN_ADDRESS, 32'hFFFF_FFFF);
      pattern_list[0][0] = {16'hFFFF, 16'h0};
      pattern_list[1][0] = {16'h0, 16'hFFFF};
      pattern_list[2][0] = {16'h0, 16'h0};
      pattern_list[3][0] = {16'hFFFF, 16'hFFFF};
      lanes_run(LANES_LIST, 1);
    end
    check_counters("position extremes");
    step_done("off-tile rule");

    // Beamlets a quarter tile apart in x, in y and on the diagonal, at one
    // pixel a cycle, each in a band of its own
    write_settings(0, 2, 2, 256, 512);
    beams(1, 40, 32, 0, 4, 1, 30);
    lanes_run(LANES_BEAMS, 300);
    beams(0, 4, 0, 32, 4, 1, 128);
    lanes_run(LANES_BEAMS, 300);
    beams(1, 14, 32, 32, 4, 1, 30);
    lanes_run(LANES_BEAMS, 300);
    check_counters("beamlets 32 pixels apart");

    // Two slow beamlets four rows apart share a partition and a bank on
    // different words, one dwell a cycle each
    if (partition_of(20, 48) != partition_of(20, 52) || bank_of(20, 48) != bank_of(20, 52) || address_of(20, 48) == address_of(20, 52))
      fail("bench error: the slow beamlets do not share a bank");
    beams(20, 48, 0, 4, 2, 5, 40);
    lanes_run(LANES_BEAMS, 400, 0, 4'b0011);
    check_counters("two slow beamlets in one bank");
    readout_check("beamlets and tile edges");
    step_done("beamlets");

    // Four new words a cycle in one bank and then in each bank in turn:
    // dropped dwells are counted, and every other dwell lands whole.  Each
    // pixel takes at most one dwell of value 1, so it reads its count.
    write_settings(0, 2, 0, 0, 0);
    read_counters(counts_before);
    samples(SAMPLES_FIXED, 1, 0);
    model_droppable = 1;
    pattern_arg[0] = 1;
    pattern_arg[1] = 2;
    lanes_run(LANES_OVERLOAD, 64);
    pattern_arg[0] = -1;
    lanes_run(LANES_OVERLOAD, 128);
    settle();
    model_advance(core_cycle);
    model_droppable = 0;
    samples(SAMPLES_RANDOM);
    check_counters("one bank overloaded", 1);
    counters = counters_read;
    readout_check("overloaded banks");
    slot = last_slot();
    sum = 0;
    for (int pixel = 0; pixel < PIXELS; pixel++)
      sum += tile_pixel(slot, pixel);
    if (sum + longint'(counters[DROPPED] - counts_before[DROPPED]) != longint'(counters[DWELLS] - counts_before[DWELLS])
        || counters[DWELLS] - counts_before[DWELLS] != 768)
      fail($sformatf("the tile holds %0d of %0d dwells, and %0d were counted as dropped", sum,
                     counters[DWELLS] - counts_before[DWELLS], counters[DROPPED] - counts_before[DROPPED]));
    step_done("drops under overload");
  endtask

  // Delay run

  task automatic test_delay();
    int delays [$];
    int lengths [$];
    int request_edge [2];
    int ack_edge [2];
    int old_delay;
    logic [31:0] data;

    power_up();
    table_raw(0, 24);

    // DELAY written while the lanes run: from 0 to 100, then from 100 to 3
    delays = '{100, 3};
    settle();
    model_advance(core_cycle);
    pattern_arg[0] = 0;
    fork
      lanes_run(LANES_COVER, 1500);
      for (int change = 0; change < 2; change++) begin
        repeat (60 + 100 * change) @(negedge clk_cfg);
        cfg_access(1'b1, DELAY_ADDRESS, 32'(delays[change]), data);
        request_edge[change] = cfg_req_core_edge;
        ack_edge[change] = cfg_ack_core_edge;
      end
    join
    old_delay = 0;
    for (int change = 0; change < 2; change++) begin
      window_lo = request_edge[change] - 16;
      window_hi = ack_edge[change] + 16;
      window_request = request_edge[change];
      window_old = old_delay;
      window_new = delays[change];
      window_on = 1;
      model_advance(window_hi + window_new + 2);
      old_delay = delays[change];
    end
    check_counters("DELAY written among running lanes");
    step_done("DELAY written among running lanes");

    // Lanes with gaps shorter and longer than the delay; lane 3 is valid every
    // other cycle in odd segments, so an odd delay never gives it a pair
    delays = '{0, 1, 5, 40, 127, 127, 17};
    lengths = '{2, 3, 2, 3, 2, 7, 4};
    foreach (delays[segment]) begin
      write_setting(DELAY_ADDRESS, 32'(delays[segment]));
      write_setting(DWELL_ADDRESS, 32'(lengths[segment]));
      pattern_arg[0] = 40;
      pattern_arg[1] = delays[segment] + 3;
      pattern_arg[2] = segment % 2;
      lanes_run(LANES_GAPS, 200, segment);
      if (segment % 2 == 1)
        check_counters($sformatf("lane gaps up to DELAY %0d, DWELL %0d", delays[segment], lengths[segment]));
    end
    readout_check("DELAY writes among lanes, and lane gaps at several delays");
    step_done("lane gaps at several delays");
  endtask

  // Dwell run

  task automatic test_dwell();
    logic [31:0] writes [$];
    logic [31:0] reads [$];
    int lengths [$];
    int shifts [$];
    int modes [$];
    int gaps [$];
    int cycles;
    int first_edge;
    int found;
    int samples_before;
    int samples_after;
    int expected_dwells;
    int expected_gap;
    int request_edge;
    int ack_edge;
    logic [31:0] data;
    logic [31:0] counts_before [6];
    logic [31:0] counts_after [6];

    power_up();
    table_mean(0, 16);

    // Clamp and reserved bits of DWELL
    writes = '{0, 1, 3, 63, 65, 127, 32'h80, 32'hC2, 32'h7FF, 32'hFFFF_FFFF, 32'h1234};
    reads = '{2, 2, 3, 63, 64, 64, 2, 64, 32'h740, 32'hF40, 32'h234};
    foreach (writes[i]) begin
      write_setting(DWELL_ADDRESS, writes[i]);
      cfg_expect(DWELL_ADDRESS, reads[i], $sformatf("DWELL written with %h", writes[i]));
    end
    step_done("DWELL clamp");

    // Dwell lengths and shifts, with the 16-bit value limit
    lengths = '{2, 3, 5, 63, 64, 64, 64, 7, 16, 63};
    shifts = '{0, 0, 1, 0, 2, 1, 15, 15, 4, 6};
    modes = '{SAMPLES_RANDOM, SAMPLES_RANDOM, SAMPLES_RANDOM, SAMPLES_MAX, SAMPLES_MAX, SAMPLES_HIGH,
              SAMPLES_RANDOM, SAMPLES_RANDOM, SAMPLES_RANDOM, SAMPLES_RANDOM};
    gaps = '{0, 6, 0, 0, 0, 0, 0, 8, 0, 40};
    foreach (lengths[segment]) begin
      write_setting(DWELL_ADDRESS, 32'(lengths[segment] | (shifts[segment] << 8)));
      samples(modes[segment]);
      pattern_gaps = gaps[segment];
      cycles = lengths[segment] * 3 > 120 ? lengths[segment] * 3 : 120;
      lanes_run(LANES_SPREAD, cycles, 20 + segment);
      pattern_gaps = 0;
      if (segment % 3 == 2)
        check_counters($sformatf("dwells up to DWELL %0d, shift %0d", lengths[segment], shifts[segment]));
    end
    samples(SAMPLES_RANDOM);
    readout_check("dwell lengths and shifts");
    step_done("dwell lengths and shifts");

    // A DWELL write while the lanes run discards every open dwell.  The lanes
    // start 8 cycles apart and hold one pixel and one sample value; we look
    // for one discard edge that explains DWELLS and GAP_DISCARDS.
    write_setting(DWELL_ADDRESS, 32'h540);
    settle();
    model_advance(core_cycle);
    read_counters(counts_before);
    model_skip = 1;
    for (int lane = 0; lane < 4; lane++) begin
      pattern_pixel[lane] = spread_pixel(lane, 3, 77);
      pattern_offset[lane] = 8 * lane;
    end
    samples(SAMPLES_FIXED, 500, 500);
    fork
      begin
        repeat (12 * 32 + 12) @(negedge clk_core);
        cfg_access(1'b1, DWELL_ADDRESS, 32'h540, data);
        request_edge = cfg_req_core_edge;
        ack_edge = cfg_ack_core_edge;
      end
      lanes_run(LANES_FIXED, 24 * 32);
    join
    samples(SAMPLES_RANDOM);
    settle();
    model_advance(core_cycle);
    model_skip = 0;
    read_counters(counts_after);
    first_edge = last_traffic_edge - 24 * 32 + 1;
    found = 0;
    for (int edge_index = request_edge - 16; edge_index <= ack_edge + 16; edge_index++) begin
      expected_gap = 0;
      expected_dwells = 0;
      for (int lane = 0; lane < 4; lane++) begin
        samples_before = 2 * (edge_index - first_edge - pattern_offset[lane]);
        if (samples_before < 0)
          samples_before = 0;
        samples_after = 2 * (last_traffic_edge + 1 - edge_index);
        if (samples_before == 0)
          samples_after = 2 * (24 * 32 - pattern_offset[lane]);
        expected_dwells += samples_before / 64 + samples_after / 64;
        expected_gap += (samples_before % 64 != 0) + (samples_after % 64 != 0);
      end
      if (expected_gap == int'(counts_after[GAP] - counts_before[GAP]) && expected_dwells == int'(counts_after[DWELLS] - counts_before[DWELLS]))
        found++;
    end
    if (found == 0)
      fail($sformatf("a DWELL write among running lanes: %0d dwells and %0d gap discards fit no discard edge",
                     counts_after[DWELLS] - counts_before[DWELLS], counts_after[GAP] - counts_before[GAP]));
    step_done("discard on a DWELL write");
  endtask

  // Queue grouping

  function automatic void plan_step(int pixel_0, int pixel_1, int pixel_2, int pixel_3);
    plan_pixel.push_back(pixel_0);
    plan_pixel.push_back(pixel_1);
    plan_pixel.push_back(pixel_2);
    plan_pixel.push_back(pixel_3);
  endfunction

  function automatic void plan_idle(int steps);
    for (int step = 0; step < steps; step++)
      plan_step(-1, -1, -1, -1);
  endfunction

  // Merged and joined slots opening and entering entries at every queue
  // position, checked through the counts that a mean table shows, and groups
  // that the count limit discards whole.  Every dwell has the same value, so a
  // pixel reads its count times that value under a raw table and the value
  // itself under a mean table.
  task automatic queue_groups();
    int value;
    int count [PIXELS];
    int saturating [$];
    int dwells;
    int saturated;
    int pixel;
    int other;
    int got;
    int expected;
    int slot;
    int mismatches;
    int address;
    int opener;
    int joiner;
    int pair_opener [9];
    int pair_joiner [9];
    logic [31:0] counts_before [6];
    logic [31:0] counts_after [6];

    value = 157;
    pair_opener = '{0, 0, 0, 1, 1, 2, 2, 1, 2};
    pair_joiner = '{1, 2, 3, 2, 3, 3, 3, 2, 3};
    table_mean(0, 8);
    table_raw(240, 255);
    plan_pixel.delete();

    // Each bank of each partition takes one new word every three cycles, on
    // which one to four lanes merge into the lowest slot and the rest join it
    // on another pixel.  A bank needs at most three cycles for a word and a
    // same-word follower, so no queue fills.
    for (int partition = 0; partition < 4; partition++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int item = 0; item < 20; item++) begin
          pixel = pixel_at(partition, bank, 16 + item, item % 4);
          for (int repeat_step = 0; repeat_step < 2; repeat_step++) begin
            case (item % 3)
              0: plan_step(pixel, pixel, pixel, pixel);
              1: plan_step(pixel, pixel, pixel, pixel_at(partition, bank, 16 + item, (item + 1) % 4));
              default: plan_step(pixel, pixel, pixel_at(partition, bank, 16 + item, (item + 2) % 4),
                                 pixel_at(partition, bank, 16 + item, (item + 2) % 4));
            endcase
          end
          plan_idle(1);
        end
      end
    end

    // One pixel of each bank of partition 0 and each pixel position is
    // brought to a count of 248, so that a group of 8 passes 255 and a group
    // of 4 does not
    for (int bank = 0; bank < 4; bank++) begin
      for (int j = 0; j < 4; j++) begin
        pixel = pixel_at(0, bank, 100 + j, j);
        saturating.push_back(pixel);
        for (int step = 0; step < 62; step++)
          plan_step(pixel, pixel, pixel, pixel);
      end
    end
    plan_idle(16);

    // Three new entries from two cycles, then two merged slots of four on a
    // pixel at 248.  The first slot opens an entry that waits behind the
    // three, so the second is added into it, and the group of 8 is discarded
    // whole at its write.  Each round opens four entries, so five rounds put
    // the group in every queue position.
    saturated = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int round = 0; round < 20; round++) begin
        pixel = pixel_at(0, bank, 40 + 3 * round, round % 4);
        other = pixel_at(0, bank, 40 + 3 * round, (round + 1) % 4);
        plan_step(pixel, pixel, other, pixel_at(0, bank, 41 + 3 * round, round % 4));
        pixel = pixel_at(0, bank, 42 + 3 * round, round % 4);
        plan_step(pixel, pixel, pixel, pixel);
        pixel = pixel_at(0, bank, 100 + round / 5, round / 5);
        plan_step(pixel, pixel, pixel, pixel);
        plan_step(pixel, pixel, pixel, pixel);
        plan_idle(14);
        saturated += 8;
      end
    end

    // Two or three slots of one new word, the higher ones joining the entry
    // that the lowest one opens, for each pair of slot positions and with no,
    // one or two new words opened by lower slots.  Each round starts on an empty
    // queue, and the number of entries it opens is prime to the depth, so
    // five rounds put the opened entry at every position.
    for (int bank = 0; bank < 4; bank++) begin
      address = 110;
      for (int round = 0; round < 45; round++) begin
        int lanes [4];
        lanes = '{-1, -1, -1, -1};
        opener = pair_opener[round / 5];
        joiner = pair_joiner[round / 5];
        lanes[opener] = pixel_at(0, bank, address, round % 4);
        lanes[joiner] = pixel_at(0, bank, address, (round + 1) % 4);
        address++;
        if (round / 5 == 6) begin
          lanes[0] = pixel_at(0, bank, address, round % 4);
          lanes[1] = pixel_at(0, bank, address + 1, (round + 2) % 4);
          address += 2;
        end
        if (round / 5 == 7)
          lanes[3] = pixel_at(0, bank, address - 1, (round + 2) % 4);
        if (round / 5 >= 7) begin
          lanes[0] = pixel_at(0, bank, address, round % 4);
          address++;
        end
        plan_step(lanes[0], lanes[1], lanes[2], lanes[3]);
        plan_idle(9);
      end
    end

    foreach (count[i])
      count[i] = 0;
    dwells = 0;
    foreach (plan_pixel[i]) begin
      if (plan_pixel[i] >= 0) begin
        count[plan_pixel[i]]++;
        dwells++;
      end
    end
    foreach (saturating[i])
      count[saturating[i]] = 248;

    settle();
    model_advance(core_cycle);
    read_counters(counts_before);
    model_skip = 1;
    samples(SAMPLES_FIXED, 100, 57);
    lanes_run(LANES_PLAN, 0);
    samples(SAMPLES_RANDOM);
    settle();
    model_advance(core_cycle);
    model_skip = 0;
    read_counters(counts_after);
    readout_only();
    slot = last_slot();

    if (int'(counts_after[DWELLS] - counts_before[DWELLS]) != dwells)
      fail($sformatf("queue groups: DWELLS grew by %0d for %0d dwells", counts_after[DWELLS] - counts_before[DWELLS], dwells));
    if (counts_after[DROPPED] != counts_before[DROPPED])
      fail($sformatf("queue groups: %0d dwells were dropped, none expected", counts_after[DROPPED] - counts_before[DROPPED]));
    if (int'(counts_after[SATURATED] - counts_before[SATURATED]) != saturated)
      fail($sformatf("queue groups: SATURATED_DWELLS grew by %0d, expected %0d", counts_after[SATURATED] - counts_before[SATURATED], saturated));
    mismatches = 0;
    for (int index = 0; index < PIXELS; index++) begin
      got = tile_pixel(slot, index);
      expected = normalize(count[index] * value, count[index], table_value[count[index] & 255]);
      if (got != expected) begin
        mismatches++;
        if (mismatches <= 6)
          fail($sformatf("queue groups: pixel (%0d, %0d) is %0d, expected %0d (count %0d)", index % TILE, index / TILE,
                         got, expected, count[index]));
      end
    end
    if (mismatches > 0)
      fail($sformatf("queue groups: %0d pixels differ", mismatches));
    step_done("queue groups and whole-group saturation");
  endtask

  // Count limit run

  // Raw tables and sums of 8, 12 and 16 dwells of 8190 in each bank of each
  // partition. A sum of 65520 passes unchanged, and the larger ones must be
  // clamped to 65535 by the normalizer.
  task automatic normalizer_clamp();
    int count [PIXELS];
    int pixel;
    int got;
    int expected;
    int slot;
    int mismatches;
    logic [31:0] counts_before [6];
    logic [31:0] counts_after [6];

    table_raw(0, 16);
    plan_pixel.delete();
    foreach (count[i])
      count[i] = 0;
    for (int item = 0; item < 16; item++) begin
      pixel = pixel_at(item % 4, item / 4, 200 + item, (item / 4) % 4);
      for (int step = 0; step < 2 + item % 3; step++) begin
        plan_step(pixel, pixel, pixel, pixel);
        count[pixel] += 4;
      end
      plan_idle(2);
    end

    settle();
    model_advance(core_cycle);
    read_counters(counts_before);
    model_skip = 1;
    samples(SAMPLES_FIXED, 4095, 4095);
    lanes_run(LANES_PLAN, 0);
    samples(SAMPLES_RANDOM);
    settle();
    model_advance(core_cycle);
    model_skip = 0;
    read_counters(counts_after);
    readout_only();
    slot = last_slot();

    if (counts_after[DROPPED] != counts_before[DROPPED] || counts_after[SATURATED] != counts_before[SATURATED])
      fail("normalizer clamp: dwells were dropped or saturated");
    mismatches = 0;
    for (int index = 0; index < PIXELS; index++) begin
      got = tile_pixel(slot, index);
      expected = normalize(count[index] * 8190, count[index], table_value[count[index]]);
      if (got != expected) begin
        mismatches++;
        if (mismatches <= 6)
          fail($sformatf("normalizer clamp: pixel (%0d, %0d) is %0d, expected %0d (count %0d)", index % TILE, index / TILE,
                         got, expected, count[index]));
      end
    end
    if (mismatches > 0)
      fail($sformatf("normalizer clamp: %0d pixels differ", mismatches));
    step_done("normalizer clamp");
  endtask

  task automatic test_saturate();
    int pixel [5];
    int unit [5];
    int hits [5];
    int partition [5];
    int restart [3];
    int got;
    int count;
    int accumulated;
    int slot;
    logic [31:0] counts_before [6];
    logic [31:0] counts_after [6];

    power_up();
    table_raw(224, 255);
    table_mean(0, 8);

    // 300 cycles of one dwell a cycle on pixel A from lane 0, on pixel B from
    // lanes 1 and 2 merged, and on pixel C beside A from lane 3; then 150
    // cycles on pixel D from lanes 0 and 1 merged and on pixel E from lanes 2
    // and 3 merged.  A and C lie in partition 2, B in partition 0, D in
    // partition 1 and E in partition 3, so every partition's saturation count
    // reaches SATURATED_DWELLS through the status channel.  The bank queue
    // groups the hits, so the count limit leaves a count between 224 and 255
    // and the balance with SATURATED_DWELLS.  Each pixel's dwells have one
    // value, so the raw table shows each count as sum / value.
    pixel = '{20 * TILE + 10, 90 * TILE + 77, 20 * TILE + 11, 60 * TILE + 50, 105 * TILE + 118};
    unit = '{3, 2, 5, 2, 4};
    hits = '{300, 600, 300, 300, 300};
    partition = '{2, 0, 2, 1, 3};
    for (int index = 0; index < 5; index++)
      if (partition_of(pixel[index] % TILE, pixel[index] / TILE) != partition[index])
        fail($sformatf("count limit: pixel (%0d, %0d) is not in partition %0d", pixel[index] % TILE, pixel[index] / TILE,
                       partition[index]));
    pattern_pixel = '{pixel[0], pixel[1], pixel[1], pixel[2]};
    pattern_offset = '{default: 0};
    pattern_lane_first = '{1, 1, 1, 2};
    pattern_lane_second = '{2, 1, 1, 3};
    settle();
    model_advance(core_cycle);
    read_counters(counts_before);
    model_skip = 1;
    samples(SAMPLES_LANE);
    lanes_run(LANES_FIXED, 300);
    pattern_pixel = '{pixel[3], pixel[3], pixel[4], pixel[4]};
    pattern_lane_first = '{1, 1, 2, 2};
    pattern_lane_second = '{1, 1, 2, 2};
    lanes_run(LANES_FIXED, 150);
    samples(SAMPLES_RANDOM);
    pattern_pixel = '{pixel[0], pixel[1], pixel[1], pixel[2]};
    settle();
    model_advance(core_cycle);
    model_skip = 0;
    read_counters(counts_after);
    readout_only();
    slot = last_slot();
    accumulated = 0;
    for (int index = 0; index < 5; index++) begin
      got = tile_pixel(slot, pixel[index]);
      count = got / unit[index];
      accumulated += count;
      if (got % unit[index] != 0 || count < 224 || count > 255)
        fail($sformatf("pixel (%0d, %0d) after %0d dwells reads %0d, not %0d times a count from 224 to 255",
                       pixel[index] % TILE, pixel[index] / TILE, hits[index], got, unit[index]));
    end
    if (int'(counts_after[DWELLS] - counts_before[DWELLS]) != 1800)
      fail($sformatf("DWELLS grew by %0d for 1800 dwells", counts_after[DWELLS] - counts_before[DWELLS]));
    if (counts_after[DROPPED] != counts_before[DROPPED])
      fail("dwells on five pixels were dropped");
    if (int'(counts_after[SATURATED] - counts_before[SATURATED]) + accumulated != 1800)
      fail($sformatf("SATURATED_DWELLS grew by %0d with %0d dwells in the tile, of 1800", counts_after[SATURATED] - counts_before[SATURATED], accumulated));
    for (int index = 0; index < PIXELS; index++)
      if (!(index inside {pixel[0], pixel[1], pixel[2], pixel[3], pixel[4]}) && tile_pixel(slot, index) != 0)
        fail($sformatf("pixel (%0d, %0d) is %0d", index % TILE, index / TILE, tile_pixel(slot, index)));
    step_done("count limit");

    // After the readout the counts start from zero: no dwell saturates.  The
    // lanes are back on pixels A, B and C, which the next steps avoid.
    counter_clear();
    samples(SAMPLES_RANDOM);
    lanes_run(LANES_FIXED, 5);
    check_counters("dwells after the readout cleared the pixels");
    restart = '{pixel[0], pixel[1], pixel[2]};
    step_done("counts restart after a readout");

    normalizer_rounding(restart);
    queue_groups();
    normalizer_clamp();
  endtask

  // Table entry that puts sum times the entry within one sum of a rounding
  // point: just below it with below set, else at it or just above it
  function automatic logic [31:0] rounding_reciprocal(int sum, bit below);
    longint unsigned quotient;
    longint unsigned reciprocal;
    quotient = 1 + longint'($urandom % (sum < 65534 ? sum : 65534));
    reciprocal = ((quotient << 32) - 64'h8000_0000) / longint'(sum);
    if (!below)
      reciprocal++;
    if (reciprocal > 64'hFFFF_FFFF)
      reciprocal = 64'hFFFF_FFFF;
    return reciprocal[31:0];
  endfunction

  // Rounding points in every normalizer lane.  Every pixel takes a dwell, and
  // one pixel of each count from 2 to 255 takes more, with sums up to 254
  // dwells of 65520.  Each table entry then puts the largest sum of its count
  // within one sum of a rounding point, on a random side, so that a product
  // off by the sum or more changes that pixel.
  task automatic normalizer_rounding(input int avoid [3]);
    int pixel;
    int target;
    int address;
    int sum [PIXELS];
    int count [PIXELS];
    int best [256];
    int expected;
    bit below;
    logic [31:0] reciprocal;

    samples(SAMPLES_RANDOM);
    pattern_arg[0] = 0;
    lanes_run(LANES_COVER, 4096);

    // Lane i stays in partition i, one word at a time, so no queue fills.
    // The pixel in the word follows the count, so the targets of every
    // normalizer lane come from all four lanes.
    foreach (image_items[lane])
      image_items[lane] = 0;
    for (int total = 2; total <= 251; total++) begin
      address = (37 * image_items[total % 4] + 11 * (total % 4) + 5) % 256;
      pixel = pixel_at(total % 4, image_items[total % 4] % 4, address, (total / 4) % 4);
      if (pixel == avoid[0] || pixel == avoid[1] || pixel == avoid[2])
        pixel = pixel_at(total % 4, image_items[total % 4] % 4, (address + 128) % 256, (total / 4) % 4);
      image_pixel[total % 4][image_items[total % 4]] = pixel;
      image_cycles[total % 4][image_items[total % 4]] = total - 1;
      image_items[total % 4]++;
    end
    samples(SAMPLES_HIGH);
    lanes_run(LANES_IMAGE, 0);

    // Counts 252 to 255 with the largest sums, from dwells of 16 samples
    write_setting(DWELL_ADDRESS, 32'h10);
    for (int lane = 0; lane < 4; lane++) begin
      image_pixel[lane][0] = pixel_at(lane, 3 - lane, 250 - lane, lane);
      image_cycles[lane][0] = 8 * (251 + lane);
      image_items[lane] = 1;
    end
    samples(SAMPLES_MAX);
    lanes_run(LANES_IMAGE, 0);
    samples(SAMPLES_RANDOM);
    write_setting(DWELL_ADDRESS, 32'h2);
    settle();
    model_advance(core_cycle);

    // Pixels as the reference holds them, and the target of each count
    foreach (sum[i]) begin
      sum[i] = 0;
      count[i] = 0;
    end
    foreach (event_pixel[i]) begin
      if (event_droppable[i])
        fail("bench error: an uncertain dwell before the rounding readout");
      sum[event_pixel[i]] += event_value[i];
      count[event_pixel[i]] += event_count[i];
    end
    foreach (best[i])
      best[i] = -1;
    for (int index = 0; index < PIXELS; index++) begin
      if (count[index] == 0 || count[index] > 255)
        continue;
      if (best[count[index]] < 0 || sum[index] > sum[best[count[index]]])
        best[count[index]] = index;
    end
    for (int total = 2; total <= 255; total++)
      if (best[total] < 0 || sum[best[total]] == 0)
        fail($sformatf("bench error: no pixel has count %0d", total));

    for (int total = 0; total < 256; total++) begin
      target = best[total];
      if (target < 0 || sum[target] == 0) begin
        table_write(total, $urandom);
        continue;
      end
      below = 1'($urandom);
      reciprocal = rounding_reciprocal(sum[target], below);
      expected = normalize(sum[target], total, reciprocal);
      if (normalize(sum[target], total, below ? reciprocal + 1 : reciprocal - 1) == expected)
        fail($sformatf("bench error: count %0d, sum %0d is not at a rounding point", total, sum[target]));
      table_write(total, reciprocal);
    end
    step_done("dense image and tables at rounding points");

    readout_check("normalizer rounding points");
    step_done("normalizer rounding points");
  endtask

  // Queue run

  // Word k of a round's four in one bank, pixel j counted from the round's own
  function automatic int round_pixel(int partition, int bank, int round, int word, int j);
    return pixel_at(partition, bank, 4 * round + word, (round + j) % 4);
  endfunction

  // Four new words in one bank, then every lane merges into pixels that
  // already hold a sum in the entries still waiting.  The first word issues at
  // once and each later one two cycles after the one before, so the second
  // takes merges for one cycle, the third for three and the fourth for five.
  // A round opens four entries, prime to the queue depth of five, so twenty
  // rounds of one bank bring each merging slot to every queue position and
  // pixel.
  function automatic void burst_round(int partition, int bank, int round);
    int first [4];
    int second [4];
    int third [4];
    int fourth [4];
    for (int j = 0; j < 4; j++) begin
      first[j] = round_pixel(partition, bank, round, 0, j);
      second[j] = round_pixel(partition, bank, round, 1, j);
      third[j] = round_pixel(partition, bank, round, 2, j);
      fourth[j] = round_pixel(partition, bank, round, 3, j);
    end
    plan_step(first[0], second[1], third[2], fourth[3]);
    plan_step(second[1], third[2], fourth[3], fourth[0]);
    plan_step(third[2], fourth[3], fourth[0], third[3]);
    plan_step(fourth[3], fourth[0], fourth[1], third[3]);
    plan_step(fourth[0], fourth[0], fourth[0], fourth[0]);
    plan_step(-1, -1, fourth[1], fourth[3]);
  endfunction

  // Dwells of 18 samples near full scale, each clamped to 65535, merged three
  // or four to a slot, so that every slot sum is above 2^17.  Four of them
  // give the largest sum that the crossbar can send.
  function automatic void large_slots(int partition, int bank);
    int group [3];
    int single [3];
    for (int kind = 0; kind < 3; kind++) begin
      group[kind] = pixel_at(partition, bank, 128 + kind, (kind + partition + bank) % 4);
      single[kind] = pixel_at(partition, bank, 128 + kind, (kind + partition + bank + 1) % 4);
    end
    for (int step = 0; step < 9; step++)
      plan_step(single[0], group[0], group[0], group[0]);
    for (int step = 0; step < 9; step++)
      plan_step(group[1], group[1], group[1], group[1]);
    for (int step = 0; step < 9; step++)
      plan_step(group[2], group[2], group[2], single[2]);
  endfunction

  task automatic test_queue();
    power_up();
    table_mean(1, 8);

    // Merges into waiting entries
    plan_pixel.delete();
    for (int round = 0; round < 20; round++)
      for (int partition = 0; partition < 4; partition++)
        for (int bank = 0; bank < 4; bank++)
          burst_round(partition, bank, round);

    // Near full scale, bits 10 to 12 of every sum that an entry holds are set
    samples(SAMPLES_HIGH);
    lanes_run(LANES_PLAN, 0);

    // Largest slot sums
    write_setting(DWELL_ADDRESS, 32'd18);
    plan_pixel.delete();
    for (int partition = 0; partition < 4; partition++)
      for (int bank = 0; bank < 4; bank++)
        large_slots(partition, bank);
    lanes_run(LANES_PLAN, 0);
    samples(SAMPLES_RANDOM);

    readout_check("merges into waiting entries and the largest slot sums");
    check_counters("merges into waiting entries and the largest slot sums");
    step_done("merges into waiting entries and the largest slot sums");
  endtask

  // Readout run

  function automatic void list_pixels(int pixel_0, int pixel_1, int pixel_2, int pixel_3);
    int pixels [4];
    pixels = '{pixel_0, pixel_1, pixel_2, pixel_3};
    foreach (pattern_list_valid[lane, step])
      pattern_list_valid[lane][step] = 0;
    for (int lane = 0; lane < 4; lane++) begin
      pattern_list_valid[lane][0] = pixels[lane] >= 0;
      pattern_list[lane][0] = pixels[lane] >= 0 ? position_of(pixels[lane]) : 32'h0;
    end
  endfunction

  task automatic test_readout();
    int e0;
    int e1;
    int done;
    int first_slot;
    int pixel_e;
    int pixel_f;
    logic [31:0] data;

    power_up();
    table_mean(0, 12);
    table_mean(76, 90);
    table_mean(245, 255);

    // Pixel 0 of every other word, more on part of the tile, and two pixels
    // with large values from four merged lanes, one at the count limit
    pattern_arg[0] = 0;
    lanes_run(LANES_COVER, 512);
    pattern_arg[0] = 30;
    lanes_run(LANES_COUNTS, 0, 12);
    write_setting(DWELL_ADDRESS, 32'h010);
    samples(SAMPLES_MAX);
    pattern_offset = '{default: 0};
    pixel_e = 63 * TILE + 126;
    pixel_f = 64 * TILE + 1;
    pattern_pixel = '{default: pixel_e};
    lanes_run(LANES_FIXED, 20 * 8);
    pattern_pixel = '{default: pixel_f};
    lanes_run(LANES_FIXED, 63 * 8);
    idle_cycles(4);
    model_advance(core_cycle);
    while (model_count[pixel_f] < 255) begin
      lanes_run(LANES_FIXED, 8, 0, 4'b0001);
      idle_cycles(4);
      model_advance(core_cycle);
    end
    samples(SAMPLES_RANDOM);
    write_setting(DWELL_ADDRESS, 32'h002);

    // Readout 1 gets an ignored start, hits behind it on words 0, 2047 and
    // 2048, and a start at the edge where busy falls, so readout 2 follows
    // at once.  Readout 2 runs among lanes, gets a hit on word 4095, a table
    // read that waits for it, and an ignored start in its last cycle.
    settle();
    model_advance(core_cycle);
    done = readouts_done;
    first_slot = readouts_started % TILE_SLOTS;
    e0 = core_cycle + 1;
    pulse_start(1);
    fork
      cfg_expect(STATUS_ADDRESS, 32'h3, "STATUS during a readout");
      begin
        while (core_cycle < e0 + 99)
          @(negedge clk_core);
        pulse_start(0);
        while (core_cycle < e0 + 2199)
          @(negedge clk_core);
        list_pixels(3, 63 * TILE + 127, 64 * TILE + 3, 64 * TILE + 127);
        lanes_run(LANES_LIST, 1);
        while (core_cycle < e0 + LAST_WORD)
          @(negedge clk_core);
        e1 = core_cycle + 1;
        pulse_start(1);
        fork
          begin
            repeat (10) @(negedge clk_cfg);
            cfg_access(1'b0, TABLE_ADDRESS + 12'(4 * 250), 32'h0, data, 0, 1200);
            if (data !== table_value[250])
              fail($sformatf("table entry 250 read %h during a readout, expected %h", data, table_value[250]));
            if (cfg_ack_core_edge <= e1 + LAST_WORD)
              fail("a table read completed before the readout ended");
          end
          begin
            pattern_arg[0] = 1024;
            lanes_run(LANES_COVER, 2000);
            list_pixels(127 * TILE + 127, 3, 126 * TILE + 127, -1);
            lanes_run(LANES_LIST, 1);
            while (core_cycle < e1 + LAST_WORD - 1)
              @(negedge clk_core);
            pulse_start(0);
          end
        join
      end
    join
    wait_readouts(done + 2);
    check_tile(first_slot, "readout 1");
    clear_totals();
    settle();
    model_advance(core_cycle);
    check_tile((first_slot + 1) % TILE_SLOTS, "readout 2, back to back, among running lanes");
    cfg_expect(STATUS_ADDRESS, 32'h1, "STATUS after the readouts");
    step_done("readout timing, ignored starts and back-to-back tiles");

    // The hits that readout 2 left behind: each hit in exactly one tile
    readout_check("readout 3");
    check_totals("lanes during readout 2");
    check_counters("readouts");
    step_done("every hit in exactly one tile");

    // Starts during a core reset and during the clear after it are ignored
    fork
      core_reset();
      begin
        idle_cycles(6);
        pulse_start(0);
      end
    join
    idle_cycles(2);
    pulse_start(0);
    idle_cycles(150);
    pulse_start(0);
    wait_ready();
    idle_cycles(20);
    step_done("starts during a core reset and the clear");
  endtask

  // Core reset run

  task automatic test_reset_core();
    logic [31:0] data;
    logic [31:0] preset;
    logic [31:0] value;
    logic [31:0] expected;
    bit write;
    bit before_reset;
    int done;

    power_up();
    write_settings(3, 2, 0, 0, 0);
    table_raw(0, 12);

    // Reset in mid-traffic: lanes running, a readout under way and a write in
    // flight.  A start comes in the first cycle after the reset ends, and the
    // lanes run on through the clear and past the rise of ctl_ready.
    settle();
    model_advance(core_cycle);
    fork
      lanes_run(LANES_SPREAD, 1100, 30);
    join_none
    idle_cycles(200);
    pulse_start(1);
    idle_cycles(390);
    fork
      cfg_access(1'b1, ORIGIN_ADDRESS, 32'h0040_0020, data, 30, 60);
      begin
        #(9.0);
        core_reset(RESET_NS, 1);
      end
    join
    before_reset = cfg_ack_edge <= core_fall_cfg_edge + 3;
    if (!before_reset && cfg_ack_edge > core_rise_cfg_edge + 20)
      fail($sformatf("a held write was acknowledged %0d clk_cfg cycles after the core reset", cfg_ack_edge - core_rise_cfg_edge));
    if (!before_reset)
      model_setting(ORIGIN_ADDRESS, 32'h0040_0020);
    wait_ready();

    // In the first cycle after ctl_ready: a start, a dwell and a register read
    list_pixels(100 * TILE + 40, -1, -1, -1);
    done = readouts_done;
    core_align();
    drive_list_now();
    fork
      pulse_start(1);
      cfg_expect(ID_ADDRESS, ID_VALUE, "ID read in the first cycle after ctl_ready");
    join
    wait_readouts(done + 1);
    while (lanes_active || lanes_go)
      @(negedge clk_core);
    model_advance(core_cycle);
    check_tile(last_slot(), "first readout after a core reset");
    readout_check("second readout after a core reset");
    check_counters("counters after a core reset in mid-traffic");
    cfg_expect(ORIGIN_ADDRESS, before_reset ? 32'h0 : 32'h0040_0020, "ORIGIN written across the core reset");
    step_done("core reset in mid-traffic");

    // The reset's start swept over a register transfer, 4 ns a step
    for (int step = 0; step < 10; step++) begin
      preset = 32'h0100_0200 + 32'(step);
      value = 32'h0300_0400 + 32'(step);
      write = step % 2 == 0;
      write_setting(ORIGIN_ADDRESS, preset);
      fork
        cfg_access(write, ORIGIN_ADDRESS, value, data, 3, 60);
        begin
          wait (cfg_req === 1'b1);
          #(4.0 * step + 1.1 * (step % 4) + 0.3);
          core_reset();
        end
      join
      before_reset = cfg_ack_edge <= core_fall_cfg_edge + 3;
      if (!before_reset && cfg_ack_edge > core_rise_cfg_edge + 20)
        fail($sformatf("step %0d: acknowledged %0d clk_cfg cycles after the core reset", step, cfg_ack_edge - core_rise_cfg_edge));
      if (!write && data !== (before_reset ? preset : 32'h0))
        fail($sformatf("step %0d: ORIGIN read %h across the core reset, expected %h", step, data, before_reset ? preset : 32'h0));
      expected = write && !before_reset ? value : 32'h0;
      if (write && !before_reset)
        model_setting(ORIGIN_ADDRESS, value);
      wait_ready();
      cfg_expect(ORIGIN_ADDRESS, expected, $sformatf("step %0d: ORIGIN after a %0s across the core reset", step, write ? "write" : "read"));
    end
    step_done("core reset swept over a register transfer");

    write_settings(3, 2, 0, 0, 0);
    pattern_arg[0] = 60;
    lanes_run(LANES_COUNTS, 0, 32);
    check_counters("counters after the reset sweep");
    step_done("block after core resets");
  endtask

  // Register port reset run

  // One access with rst_cfg_n pulsed offset ns after cfg_req rises.  keep holds
  // a request that is not yet acknowledged through the reset, otherwise the
  // master drops it there.  hold keeps cfg_req high after cfg_ack.
  bit port_reset_done;
  bit port_acked;
  bit port_dropped;
  int port_release_edge;
  logic [31:0] port_data;

  task automatic access_across_port_reset(input bit write, input logic [11:0] address, input logic [31:0] value,
                                          input real offset, input bit keep, input int hold);
    int held;
    int waited;
    @(negedge clk_cfg);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = value;
    cfg_access_write = write;
    cfg_req = 1'b1;
    port_reset_done = 0;
    port_acked = 0;
    port_dropped = 0;
    held = 0;
    fork
      begin
        #(offset);
        cfg_reset();
        port_release_edge = cfg_cycle;
        port_reset_done = 1;
      end
    join_none
    for (waited = 0; waited < 300; waited++) begin
      @(negedge clk_cfg);
      if (cfg_req === 1'b1 && cfg_reset_low && (port_acked || !keep)) begin
        cfg_req = 1'b0;
        port_dropped = !port_acked;
      end
      if (cfg_req === 1'b1 && !port_acked && cfg_ack === 1'b1) begin
        port_acked = 1;
        port_data = cfg_rdata;
        if (port_reset_done && cfg_cycle > port_release_edge + 24)
          fail($sformatf("a request held through the port reset was acknowledged %0d clk_cfg cycles after it", cfg_cycle - port_release_edge));
      end else if (cfg_req === 1'b1 && port_acked) begin
        if (held >= hold) begin
          cfg_req = 1'b0;
          scramble_request_fields();
        end
        held++;
      end
      if (port_reset_done && cfg_req === 1'b0 && cfg_ack === 1'b0)
        break;
    end
    if (waited >= 300)
      fail("an access across a port reset did not finish");
  endtask

  task automatic test_reset_cfg();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] written [64];
    bit certain [64];
    bit write;
    int kind;
    int entry;
    int done;
    int first_slot;

    power_up();
    write_settings(2, 2, 0, 0, 0);
    table_raw(0, 15);
    for (int count = 200; count < 240; count++)
      table_write(count, 32'h0);
    clear_totals();
    samples(SAMPLES_RANDOM);
    settle();
    model_advance(core_cycle);
    first_slot = readouts_started % TILE_SLOTS;
    done = readouts_done;

    // Lanes and a readout run on while the port is reset, at 1.5 ns steps
    // over a transfer: reads only while the readout runs, then table writes too
    fork
      lanes_run(LANES_SPREAD, 3500, 40);
      begin
        idle_cycles(150);
        pulse_start(1);
        for (int step = 0; step < 36; step++) begin
          if (step == 12)
            wait_readouts(done + 1);
          kind = step < 12 ? 1 + step % 2 : step % 3;
          write = kind == 0;
          entry = 200 + step;
          value = $urandom;
          case (kind)
            0: access_across_port_reset(1'b1, TABLE_ADDRESS + 12'(4 * entry), value, 1.5 * (step % 24) + 0.2, step % 2, step % 4 == 3 ? 3 : 0);
            1: access_across_port_reset(1'b0, ID_ADDRESS, 32'h0, 1.5 * (step % 24) + 0.2, step % 2, step % 4 == 3 ? 3 : 0);
            default: access_across_port_reset(1'b0, DELAY_ADDRESS, 32'h0, 1.5 * (step % 24) + 0.2, step % 2, step % 4 == 3 ? 3 : 0);
          endcase
          if (port_acked && !write && port_data !== (kind == 1 ? ID_VALUE : 32'h2))
            fail($sformatf("step %0d: read %h across a port reset", step, port_data));
          if (write) begin
            written[step] = value;
            certain[step] = port_acked;
          end
          if (port_dropped)
            cfg_expect(ID_ADDRESS, ID_VALUE, "ID read in the first cycle after a port reset");
        end
      end
    join
    step_done("port reset swept over register transfers");

    // Tables as written, the core untouched
    for (int step = 12; step < 36; step++) begin
      if (step % 3 != 0)
        continue;
      cfg_read(TABLE_ADDRESS + 12'(4 * (200 + step)), data);
      if (certain[step] ? data !== written[step] : data !== written[step] && data !== 32'h0)
        fail($sformatf("table entry %0d reads %h, written %h%0s", 200 + step, data, written[step], certain[step] ? "" : " or not"));
    end
    cfg_expect(DELAY_ADDRESS, 32'h2, "DELAY after port resets");
    wait_readouts(done + 1);
    model_advance(core_cycle);
    check_tile(first_slot, "readout during port resets");
    readout_check("readout after port resets");
    check_totals("lanes during port resets");
    check_counters("counters after port resets");
    step_done("core unaffected by port resets");
  endtask

  // Run with both resets from a random state

  task automatic test_reset_both();
    int cycles;
    real core_offset;
    real cfg_offset;
    real core_length;
    real cfg_length;
    int waited;
    logic [11:0] check_address [$];
    logic [31:0] check_read [$];

    power_up();
    check_address = '{ID_ADDRESS, DELAY_ADDRESS, DWELL_ADDRESS, PIXEL_SHIFT_ADDRESS, ORIGIN_ADDRESS, STATUS_ADDRESS};
    check_read = '{ID_VALUE, 32'h0, 32'h2, 32'h0, 32'h0, 32'h1};
    for (int round = 0; round < 3; round++) begin
      // Random inputs everywhere, unchecked
      core_checks_on = 0;
      cfg_checks_on = 0;
      cycles = 200 + int'($urandom % 400);
      fork
        lanes_run(LANES_RANDOM, cycles);
        repeat (cycles / 4) begin
          @(negedge clk_cfg);
          cfg_req = 1'($urandom);
          cfg_we = 1'($urandom);
          cfg_addr = 12'($urandom);
          cfg_wdata = $urandom;
        end
      join

      // Both resets at random offsets and at least the minimum length, with
      // random lanes and starts going on into the reset
      core_offset = real'($urandom % 8000) / 1000.0;
      cfg_offset = real'($urandom % 8000) / 1000.0;
      core_length = RESET_NS + real'($urandom % 4000) / 1000.0;
      cfg_length = RESET_NS + real'($urandom % 4000) / 1000.0;
      fork
        lanes_run(LANES_RANDOM, 40);
        begin
          #(core_offset);
          rst_core_n = 1'b0;
          note_core_fall();
          #(core_length);
          rst_core_n = 1'b1;
          note_core_rise();
        end
        begin
          #(cfg_offset);
          rst_cfg_n = 1'b0;
          note_cfg_fall();
          cfg_req = 1'b0;
          if (round == 1) begin
            // A read held through both resets completes after them
            @(negedge clk_cfg);
            cfg_we = 1'b0;
            cfg_addr = ID_ADDRESS;
            cfg_access_write = 0;
            cfg_req = 1'b1;
          end
          #(cfg_length);
          rst_cfg_n = 1'b1;
          cfg_reset_low = 0;
        end
      join
      if (round == 1) begin
        waited = 0;
        while (cfg_ack !== 1'b1 && waited < 80) begin
          @(negedge clk_cfg);
          waited++;
        end
        if (cfg_ack !== 1'b1 || cfg_rdata !== ID_VALUE)
          fail($sformatf("a read held through both resets gave cfg_ack %b, cfg_rdata %h", cfg_ack, cfg_rdata));
        cfg_req = 1'b0;
        scramble_request_fields();
        while (cfg_ack === 1'b1)
          @(negedge clk_cfg);
      end
      wait_ready();
      foreach (check_address[i])
        cfg_expect(check_address[i], check_read[i], $sformatf("round %0d: register after both resets", round));
      check_counters($sformatf("round %0d: counters after both resets", round));
      pattern_arg[0] = 20;
      samples(SAMPLES_RANDOM);
      lanes_run(LANES_COUNTS, 0, 50 + round);
      check_counters($sformatf("round %0d: dwells after both resets", round));
      step_done($sformatf("both resets, round %0d", round));
    end

    // The random writes may have reached the tables, which resets keep
    table_mean(0, 8);
    readout_check("tile after both resets");
    step_done("tile after both resets");
  endtask

`ifdef SIB_STEPPING_C
  // NODATA run (C stepping)

  localparam logic [11:0] NODATA_ADDRESS = 12'h038;

  task automatic nodata_write(input logic [31:0] value);
    cfg_write(NODATA_ADDRESS, value);
    model_nodata = value[15:0];
  endtask

  // Lane i holds pixels of partition i, one word after another, each for its
  // count of cycles. The pixel in the word follows the item, so every
  // normalizer lane sends pixels with and without hits.
  function automatic void nodata_image(int counts [$]);
    int lane;
    int item;
    foreach (image_items[i])
      image_items[i] = 0;
    foreach (counts[index]) begin
      lane = index % 4;
      item = image_items[lane];
      image_pixel[lane][item] = pixel_at(lane, item % 4, (37 * item + 11 * lane + 5) % 256, (item + lane) % 4);
      image_cycles[lane][item] = counts[index];
      image_items[lane]++;
    end
  endfunction

  function automatic int pixels_of_value(int slot, int value);
    int found;
    found = 0;
    for (int index = 0; index < PIXELS; index++)
      if (tile_pixel(slot, index) == value)
        found++;
    return found;
  endfunction

  task automatic test_nodata();
    int counts [$];
    int zero_counts [4];
    int visited;
    int e0;
    int done;
    logic [31:0] data;

    power_up();
    cfg_expect(NODATA_ADDRESS, 32'h0, "NODATA after power-up");

    // The select bit keeps a NODATA write out of the tables (R[14] has
    // the same table address), and a table write leaves NODATA alone
    table_write(14, 32'h5A5A_C3C3);
    nodata_write(32'hFFFF_BEEF);
    cfg_expect(NODATA_ADDRESS, 32'h0000_BEEF, "NODATA written with bits [31:16] set");
    cfg_expect(TABLE_ADDRESS + 12'(4 * 14), 32'h5A5A_C3C3, "R[14] after a NODATA write");
    table_write(14, mean_reciprocal(14));
    cfg_expect(NODATA_ADDRESS | 12'h3, 32'h0000_BEEF, "NODATA after a write to R[14]");
    cfg_expect(TABLE_ADDRESS + 12'(4 * 14), mean_reciprocal(14), "R[14] after its own write");
    step_done("NODATA and R[14] written and read back");

    // Counts from 1 to 255, four pixels of zero sum beside pixels with
    // hits, and every other pixel unvisited
    counts = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 31, 32, 63, 64, 100, 127, 128, 170, 200, 250, 254, 255};
    zero_counts = '{255, 1, 16, 100};
    foreach (counts[i])
      table_write(counts[i], mean_reciprocal(counts[i]));
    nodata_image(counts);
    samples(SAMPLES_RANDOM);
    lanes_run(LANES_IMAGE, 0);
    for (int lane = 0; lane < 4; lane++) begin
      image_pixel[lane][0] = pixel_at(lane, 0, 11 * lane + 5, (lane + 2) % 4);
      image_cycles[lane][0] = zero_counts[lane];
      image_items[lane] = 1;
    end
    samples(SAMPLES_FIXED, 0, 0);
    lanes_run(LANES_IMAGE, 0);
    samples(SAMPLES_RANDOM);
    readout_check("readout at NODATA 0xBEEF");
    visited = counts.size() + 4;
    if (pixels_of_value(last_slot(), 16'hBEEF) != PIXELS - visited)
      fail($sformatf("%0d pixels read NODATA, expected %0d", pixels_of_value(last_slot(), 16'hBEEF), PIXELS - visited));
    step_done("pixels of every count and unvisited pixels at NODATA 0xBEEF");

    // NODATA at 0 gives the B stepping's tile
    nodata_write(32'h0);
    cfg_expect(NODATA_ADDRESS, 32'h0, "NODATA written 0");
    nodata_image(counts);
    lanes_run(LANES_IMAGE, 0);
    readout_check("readout at NODATA 0");
    if (pixels_of_value(last_slot(), 0) < PIXELS - counts.size())
      fail("unvisited pixels are not 0");
    step_done("unvisited pixels at 0 with NODATA 0");

    // A NODATA write issued during a readout completes after it, so the
    // readout keeps the old value and the next one takes the new one. A
    // NODATA read waits in the same way.
    nodata_write(32'h8001);
    nodata_image(counts);
    lanes_run(LANES_IMAGE, 0);
    settle();
    model_advance(core_cycle);
    done = readouts_done;
    e0 = core_cycle + 1;
    pulse_start(1);
    fork
      begin
        repeat (100) @(negedge clk_cfg);
        cfg_access(1'b1, NODATA_ADDRESS, 32'hFFFF_4110, data, 0, 1200);
        if (cfg_req_core_edge >= e0 + LAST_WORD)
          fail("bench error: the NODATA write was issued after the readout");
        if (cfg_ack_core_edge <= e0 + LAST_WORD)
          fail($sformatf("a NODATA write was acknowledged at core edge %0d, before ctl_readout_busy fell at %0d", cfg_ack_core_edge, e0 + LAST_WORD + 1));
      end
      wait_readouts(done + 1);
    join
    model_advance(core_cycle);
    check_tile(last_slot(), "readout during a NODATA write, old value");
    model_nodata = 16'h4110;
    settle();
    model_advance(core_cycle);
    done = readouts_done;
    e0 = core_cycle + 1;
    pulse_start(1);
    fork
      begin
        repeat (100) @(negedge clk_cfg);
        cfg_access(1'b0, NODATA_ADDRESS, 32'h0, data, 0, 1200);
        if (data !== 32'h0000_4110)
          fail($sformatf("NODATA read %h during a readout, expected 00004110", data));
        if (cfg_ack_core_edge <= e0 + LAST_WORD)
          fail($sformatf("a NODATA read was acknowledged at core edge %0d, before ctl_readout_busy fell at %0d", cfg_ack_core_edge, e0 + LAST_WORD + 1));
      end
      wait_readouts(done + 1);
    join
    model_advance(core_cycle);
    check_tile(last_slot(), "readout after the NODATA write, new value");
    step_done("NODATA write during a readout");

    // The register port reset keeps NODATA and the core reset clears it
    cfg_reset();
    cfg_expect(NODATA_ADDRESS, 32'h0000_4110, "NODATA after a register port reset");
    core_reset();
    wait_ready();
    cfg_expect(NODATA_ADDRESS, 32'h0, "NODATA after a core reset");
    readout_check("readout after a core reset");
    if (pixels_of_value(last_slot(), 0) != PIXELS)
      fail("unvisited pixels are not 0 after a core reset");
    step_done("NODATA through a port reset and a core reset");
  endtask
`endif

  // Run selection

  initial begin
    test_name = "";
    seed = 1;
    core_period = 0.952;
    watchdog_ns = 150000.0;
    error_count = 0;
    stopping = 0;
    core_cycle = 0;
    cfg_cycle = 0;
    start_capture_edge = -1;
    core_checks_on = 0;
    core_reset_low = 0;
    core_fall_edge = -100;
    core_rise_edge = 0;
    core_fall_cfg_edge = -100;
    core_rise_cfg_edge = 0;
    ready_risen = 0;
    ready_edge = 0;
    readout_e0 = -1;
    readout_words = 0;
    readout_first_edge = 0;
    readout_slot = 0;
    readouts_done = 0;
    readouts_started = 0;
    expected_start_edge = -1;
    expected_start_accept = 0;
    latency_max = 0;
    gap_max = 0;
    cfg_checks_on = 0;
    cfg_reset_low = 0;
    cfg_fall_edge = -100;
    cfg_request_pending = 0;
    cfg_access_write = 0;
    cfg_ack_before = 1'b0;
    cfg_req_before = 1'b0;
    cfg_rdata_before = 32'h0;
    cfg_negedge_time = -1.0;
    core_negedge_time = -1.0;
    cfg_ack_flag = 0;
    last_traffic_edge = 0;
    model_edge = 0;
    model_request = 0;
    check_request = 0;
    model_ignore_until = 0;
    model_maybe_until = 0;
    model_droppable = 0;
    model_skip = 0;
    window_on = 0;
    pattern = 0;
    pattern_cycles = 0;
    pattern_salt = 0;
    pattern_mask = 15;
    pattern_gaps = 0;
    lanes_go = 0;
    lanes_done = 0;
    lanes_active = 0;
    lane_step = 0;
    next_valid = 4'h0;
    next_sample = 96'h0;
    next_position = 128'h0;
    next_start_driven = 0;
    next_start = 1'b0;
    samples(SAMPLES_RANDOM);
    foreach (pattern_arg[i])
      pattern_arg[i] = 0;
    model_reset_settings();
    model_clear_tile();
    model_clear_counters();
    model_discard_open(0);
    clear_totals();
    foreach (table_known[i]) begin
      table_known[i] = 0;
      table_value[i] = 32'h0;
    end
    foreach (history_valid[i])
      history_valid[i] = 4'h0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    $display("run %0s, seed %0d, clk_core period %0.3f ns, clk_cfg period %0.1f ns", test_name, seed, core_period, CFG_PERIOD);

    clk_core = 1'b0;
    clk_cfg = 1'b0;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 20'h0;
    ctl_readout_start = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 12'h0;
    cfg_wdata = 32'h0;
    lane_valid = 4'h0;
    lane_sample = 96'h0;
    lane_position = 128'h0;

    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(1.3);
        forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
      end
      begin
        #(watchdog_ns);
        stop_run($sformatf("watchdog after %0.0f ns", watchdog_ns));
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "map": test_map();
      "delay": test_delay();
      "dwell": test_dwell();
      "saturate": test_saturate();
      "regs": test_regs();
      "readout": test_readout();
      "queue": test_queue();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
`ifdef SIB_STEPPING_C
      "nodata": test_nodata();
`endif
      default: fail($sformatf("unknown run %0s", test_name));
    endcase

    if (error_count > 0)
      stop_run($sformatf("%0d errors", error_count));
    if (!stopping) begin
      $display("run %0s done at core edge %0d, %0.1f ns", test_name, core_cycle, $realtime);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
