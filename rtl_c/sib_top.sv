// Sparse-scan image accumulator. Four lanes are delayed, integrated into
// dwells and mapped to pixels at the west, and a merging crossbar sends the
// hits along the north strip to four bank partitions. A readout walks the
// tile in raster order, and the returned words come back along the south
// strip to the normalizer, which sends four pixels east each cycle.
// C stepping: the table request carries the NODATA select bit from the
// register block to the normalizer.
module sib_top (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // Chains 0 to 3 are stitched at the top by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,
  input  logic [3:0]   lane_valid,
  input  logic [95:0]  lane_sample,
  input  logic [127:0] lane_position,
  output logic         pix_valid,
  output logic         pix_sof,
  output logic [63:0]  pix_data,
  input  logic         ctl_readout_start,
  output logic         ctl_ready,
  output logic         ctl_readout_busy,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  logic         core_reset;
  logic         cfg_reset;
  logic         front_reset;
  logic         map_reset;
  logic         control_reset;
  logic         register_reset;
  logic         sequencer_reset;
  logic         normalizer_reset;
  logic [3:0]   strip_reset;
  logic [2:0]   south_reset;
  logic         core_reset_crossing;
  logic         cfg_reset_crossing;

  logic [6:0]   delay;
  logic         delay_write;
  logic         settings_write;
  logic [5:0]   dwell_last;
  logic [5:0]   dwell_pair;
  logic [3:0]   dwell_shift;
  logic [3:0]   pixel_shift;
  logic [15:0]  origin_x;
  logic [15:0]  origin_y;

  logic [3:0]   pair_usable;
  logic [95:0]  sample_pair;
  logic [127:0] pair_position;
  logic         pair_ready;

  logic [3:0]   dwell_valid;
  logic [17:0]  dwell_sum [4];
  logic [31:0]  dwell_position [4];
  logic [3:0]   dwell_ready;
  logic [3:0]   gap_discard;

  logic [3:0]   hit_valid;
  logic [55:0]  hit_key;
  logic [63:0]  hit_value;
  logic [3:0]   offtile_dwell;
  logic [3:0]   notready_dwell;

  logic [143:0] slot_bus;
  logic [143:0] slot_channel [3];

  logic         start_port;
  logic         readout_accept;
  logic         readout_enable;
  logic         readout_clk;
  logic         normalizer_clk;
  logic [12:0]  read_request;
  logic [12:0]  request_channel [3];

  logic [3:0]   part_ready;
  logic [3:0]   read_valid;
  logic [127:0] read_data [4];
  logic [19:0]  drop_count;
  logic [47:0]  saturate_count;
  logic [2:0]   ready_channel;
  logic         ready_total;
  logic [4:0]   drop_port [4];
  logic [11:0]  saturate_port [4];
  logic [6:0]   drop_channel [2];
  logic [6:0]   drop_total;
  logic [13:0]  saturate_channel [2];
  logic [13:0]  saturate_total;

  logic [2:0]   return_valid;
  logic [127:0] return_data [3];
  logic         normalizer_valid;
  logic [127:0] normalizer_data;
  logic [3:0]   normalizer_enable;
  logic [3:0]   tile_start;

  logic         request_level;
  logic         ack_level;
  logic         request_write;
  logic [9:0]   request_address;
  logic [31:0]  request_write_data;
  logic         access_write;
  logic [9:0]   access_address;
  logic [31:0]  access_write_data;
  logic         access_start;
  logic         access_cancel;
  logic         access_done;
  logic [31:0]  access_read_data;
  logic         table_enable;
  logic         table_write;
  logic [7:0]   table_address;
  logic [31:0]  table_write_data;
  logic [31:0]  table_read_data;
  logic         table_nodata;

  // Resets
  sib_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .reset_n_in(rst_core_n),
    .test_mode(test_mode),
    .reset_out(core_reset)
  );

  sib_reset_sync u_cfg_reset_sync (
    .clk(clk_cfg),
    .reset_n_in(rst_cfg_n),
    .test_mode(test_mode),
    .reset_out(cfg_reset)
  );

  // Core reset registers, one for each region
  // Each region takes its synchronous reset from a register of its own, so
  // the synchronizer output drives only these few registers. Synthesis would
  // merge registers that share an input, hence the keep attributes. The
  // north strip passes the reset east from partition to partition, and the
  // south strip passes it west from the normalizer.
  (* keep *) always_ff @(posedge clk_core) begin
    front_reset <= core_reset;
  end

  (* keep *) always_ff @(posedge clk_core) begin
    map_reset <= core_reset;
  end

  (* keep *) always_ff @(posedge clk_core) begin
    control_reset <= core_reset;
  end

  (* keep *) always_ff @(posedge clk_core) begin
    register_reset <= core_reset;
  end

  (* keep *) always_ff @(posedge clk_core) begin
    sequencer_reset <= core_reset;
  end

  (* keep *) always_ff @(posedge clk_core) begin
    normalizer_reset <= core_reset;
  end

  (* keep *) always_ff @(posedge clk_core) begin
    strip_reset[0] <= core_reset;
  end

  always_ff @(posedge clk_core) begin
    strip_reset[3:1] <= strip_reset[2:0];
  end

  always_ff @(posedge clk_core) begin
    south_reset[2] <= normalizer_reset;
    south_reset[1] <= south_reset[2];
    south_reset[0] <= south_reset[1];
  end

  // Resets toward the other domain, each from a register placed with the
  // bridge so that the crossing starts at one flop
  (* keep *) always_ff @(posedge clk_core) begin
    core_reset_crossing <= core_reset;
  end

  always_ff @(posedge clk_cfg) begin
    cfg_reset_crossing <= cfg_reset;
  end

  always_ff @(posedge clk_core) begin
    if (control_reset) begin
      ctl_ready <= 1'b0;
    end else begin
      ctl_ready <= ready_total;
    end
  end

  // Front end
  sib_lane_delay u_lane_delay (
    .clk(clk_core),
    .reset(front_reset),
    .lane_valid(lane_valid),
    .lane_sample(lane_sample),
    .lane_position(lane_position),
    .lane_ready(ctl_ready),
    .delay(delay),
    .delay_write(delay_write),
    .pair_usable(pair_usable),
    .sample_pair(sample_pair),
    .pair_position(pair_position),
    .pair_ready(pair_ready)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    sib_integrator u_integrator (
      .clk(clk_core),
      .reset(front_reset),
      .settings_write(settings_write),
      .dwell_last(dwell_last),
      .dwell_pair(dwell_pair),
      .pair_usable(pair_usable[lane]),
      .sample_pair(sample_pair[24*lane +: 24]),
      .pair_position(pair_position[32*lane +: 32]),
      .pair_ready(pair_ready),
      .dwell_valid(dwell_valid[lane]),
      .dwell_sum(dwell_sum[lane]),
      .dwell_position(dwell_position[lane]),
      .dwell_ready(dwell_ready[lane]),
      .gap_discard(gap_discard[lane])
    );

    sib_pixel_map u_pixel_map (
      .clk(clk_core),
      .reset(map_reset),
      .dwell_valid(dwell_valid[lane]),
      .dwell_sum(dwell_sum[lane]),
      .dwell_position(dwell_position[lane]),
      .dwell_ready(dwell_ready[lane]),
      .dwell_shift(dwell_shift),
      .pixel_shift(pixel_shift),
      .origin_x(origin_x),
      .origin_y(origin_y),
      .hit_valid(hit_valid[lane]),
      .hit_key(hit_key[14*lane +: 14]),
      .hit_value(hit_value[16*lane +: 16]),
      .offtile_dwell(offtile_dwell[lane]),
      .notready_dwell(notready_dwell[lane])
    );
  end

  sib_crossbar u_crossbar (
    .clk(clk_core),
    .reset(map_reset),
    .hit_valid(hit_valid),
    .hit_key(hit_key),
    .hit_value(hit_value),
    .slot_bus(slot_bus)
  );

  // Slot bus channel registers along the north strip
  always_ff @(posedge clk_core) begin
    slot_channel[0] <= slot_bus;
    slot_channel[1] <= slot_channel[0];
    slot_channel[2] <= slot_channel[1];
  end

  // Readout sequencer
  always_ff @(posedge clk_core) begin
    start_port <= ctl_readout_start;
  end

  sib_readout_sequencer u_sequencer (
    .clk(clk_core),
    .gated_clk(readout_clk),
    .reset(sequencer_reset),
    .start(start_port),
    .ready(ctl_ready),
    .accept(readout_accept),
    .clock_enable(readout_enable),
    .busy(ctl_readout_busy),
    .read_request(read_request)
  );

  sib_clock_gate u_readout_gate (
    .clk(clk_core),
    .enable(readout_enable),
    .reset(sequencer_reset),
    .test_enable(test_mode),
    .gated_clk(readout_clk)
  );

  // Read request channel registers along the north strip
  // The readout gate is open for the whole reset, which covers the few
  // cycles by which each channel's reset register trails the sequencer's
  always_ff @(posedge readout_clk) begin
    if (strip_reset[1]) begin
      request_channel[0][12] <= 1'b0;
    end else begin
      request_channel[0][12] <= read_request[12];
    end
  end

  always_ff @(posedge readout_clk) begin
    if (strip_reset[2]) begin
      request_channel[1][12] <= 1'b0;
    end else begin
      request_channel[1][12] <= request_channel[0][12];
    end
  end

  always_ff @(posedge readout_clk) begin
    if (strip_reset[3]) begin
      request_channel[2][12] <= 1'b0;
    end else begin
      request_channel[2][12] <= request_channel[1][12];
    end
  end

  always_ff @(posedge readout_clk) begin
    request_channel[0][11:0] <= read_request[11:0];
    request_channel[1][11:0] <= request_channel[0][11:0];
    request_channel[2][11:0] <= request_channel[1][11:0];
  end

  // Bank partitions
  sib_part u_part0 (
    .clk_core(clk_core),
    .rst_core(strip_reset[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .part_id(2'd0),
    .slot_bus(slot_bus),
    .read_request(read_request),
    .read_data(read_data[0]),
    .read_valid(read_valid[0]),
    .drop_count(drop_count[4:0]),
    .saturate_count(saturate_count[11:0]),
    .ready(part_ready[0])
  );

  sib_part u_part1 (
    .clk_core(clk_core),
    .rst_core(strip_reset[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .part_id(2'd1),
    .slot_bus(slot_channel[0]),
    .read_request(request_channel[0]),
    .read_data(read_data[1]),
    .read_valid(read_valid[1]),
    .drop_count(drop_count[9:5]),
    .saturate_count(saturate_count[23:12]),
    .ready(part_ready[1])
  );

  sib_part u_part2 (
    .clk_core(clk_core),
    .rst_core(strip_reset[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .part_id(2'd2),
    .slot_bus(slot_channel[1]),
    .read_request(request_channel[1]),
    .read_data(read_data[2]),
    .read_valid(read_valid[2]),
    .drop_count(drop_count[14:10]),
    .saturate_count(saturate_count[35:24]),
    .ready(part_ready[2])
  );

  sib_part u_part3 (
    .clk_core(clk_core),
    .rst_core(strip_reset[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .part_id(2'd3),
    .slot_bus(slot_channel[2]),
    .read_request(request_channel[2]),
    .read_data(read_data[3]),
    .read_valid(read_valid[3]),
    .drop_count(drop_count[19:15]),
    .saturate_count(saturate_count[47:36]),
    .ready(part_ready[3])
  );

  // Top-level chains are stitched in the flow
  assign scan_out[3:0] = 4'd0;

  // Status gathered westward along the south strip
  // Each partition total is registered before the add, because its budget
  // leaves only the wire to the channel. The sums mix cycles, which the
  // counters allow.
  always_ff @(posedge clk_core) begin
    if (south_reset[2]) begin
      ready_channel[2] <= 1'b0;
    end else begin
      ready_channel[2] <= part_ready[3];
    end
  end

  always_ff @(posedge clk_core) begin
    if (south_reset[1]) begin
      ready_channel[1] <= 1'b0;
    end else begin
      ready_channel[1] <= ready_channel[2] && part_ready[2];
    end
  end

  always_ff @(posedge clk_core) begin
    if (south_reset[0]) begin
      ready_channel[0] <= 1'b0;
      ready_total <= 1'b0;
    end else begin
      ready_channel[0] <= ready_channel[1] && part_ready[1];
      ready_total <= ready_channel[0] && part_ready[0];
    end
  end

  always_ff @(posedge clk_core) begin
    for (int part = 0; part < 4; part++) begin
      drop_port[part] <= drop_count[5*part +: 5];
      saturate_port[part] <= saturate_count[12*part +: 12];
    end
  end

  always_ff @(posedge clk_core) begin
    drop_channel[1] <= 7'(drop_port[3]) + 7'(drop_port[2]);
    drop_channel[0] <= drop_channel[1] + 7'(drop_port[1]);
    drop_total <= drop_channel[0] + 7'(drop_port[0]);
  end

  always_ff @(posedge clk_core) begin
    saturate_channel[1] <= 14'(saturate_port[3]) + 14'(saturate_port[2]);
    saturate_channel[0] <= saturate_channel[1] + 14'(saturate_port[1]);
    saturate_total <= saturate_channel[0] + 14'(saturate_port[0]);
  end

  // Return channel registers along the south strip
  sib_return_channel u_return0 (
    .clk(normalizer_clk),
    .reset(south_reset[0]),
    .west_valid(1'b0),
    .west_data(128'd0),
    .part_valid(read_valid[0]),
    .part_data(read_data[0]),
    .valid(return_valid[0]),
    .data(return_data[0])
  );

  sib_return_channel u_return1 (
    .clk(normalizer_clk),
    .reset(south_reset[1]),
    .west_valid(return_valid[0]),
    .west_data(return_data[0]),
    .part_valid(read_valid[1]),
    .part_data(read_data[1]),
    .valid(return_valid[1]),
    .data(return_data[1])
  );

  sib_return_channel u_return2 (
    .clk(normalizer_clk),
    .reset(south_reset[2]),
    .west_valid(return_valid[1]),
    .west_data(return_data[1]),
    .part_valid(read_valid[2]),
    .part_data(read_data[2]),
    .valid(return_valid[2]),
    .data(return_data[2])
  );

  // Partition 3 returns straight to the normalizer
  assign normalizer_valid = return_valid[2] || read_valid[3];
  assign normalizer_data = return_valid[2] ? return_data[2] : read_data[3];

  // Normalizer clock enable and tile start, carried east along the north
  // strip. The first return word reaches the channel east of partition 0 at
  // edge 6, so the gate, open from edge 5, leaves one cycle of margin.
  always_ff @(posedge clk_core) begin
    for (int stage = 0; stage < 4; stage++) begin
      if (strip_reset[stage]) begin
        normalizer_enable[stage] <= 1'b0;
        tile_start[stage] <= 1'b0;
      end else if (stage == 0) begin
        normalizer_enable[stage] <= readout_enable;
        tile_start[stage] <= readout_accept;
      end else begin
        normalizer_enable[stage] <= normalizer_enable[stage - 1];
        tile_start[stage] <= tile_start[stage - 1];
      end
    end
  end

  // Normalizer
  sib_clock_gate u_normalizer_gate (
    .clk(clk_core),
    .enable(normalizer_enable[3]),
    .reset(normalizer_reset),
    .test_enable(test_mode),
    .gated_clk(normalizer_clk)
  );

  sib_normalizer u_normalizer (
    .clk(clk_core),
    .gated_clk(normalizer_clk),
    .reset(normalizer_reset),
    .tile_start(tile_start[3]),
    .return_valid(normalizer_valid),
    .return_data(normalizer_data),
    .table_enable(table_enable),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_nodata(table_nodata),
    .table_read_data(table_read_data),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_data(pix_data)
  );

  // Register port
  sib_bridge_cfg u_bridge_cfg (
    .clk(clk_cfg),
    .reset(cfg_reset),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .core_reset(core_reset_crossing),
    .ack_level(ack_level),
    .core_read_data(access_read_data),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .request_level(request_level),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data)
  );

  sib_bridge_core u_bridge_core (
    .clk(clk_core),
    .reset(control_reset),
    .cfg_reset(cfg_reset_crossing),
    .request_level(request_level),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .access_done(access_done),
    .access_start(access_start),
    .access_cancel(access_cancel),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .ack_level(ack_level)
  );

  sib_registers u_registers (
    .clk(clk_core),
    .reset(register_reset),
    .access_start(access_start),
    .access_cancel(access_cancel),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .ready(ctl_ready),
    .readout_busy(ctl_readout_busy),
    .dwell_closed(dwell_valid),
    .gap_discard(gap_discard),
    .offtile_dwell(offtile_dwell),
    .notready_dwell(notready_dwell),
    .drop_total(drop_total),
    .saturate_total(saturate_total),
    .delay(delay),
    .delay_write(delay_write),
    .settings_write(settings_write),
    .dwell_last(dwell_last),
    .dwell_pair(dwell_pair),
    .dwell_shift(dwell_shift),
    .pixel_shift(pixel_shift),
    .origin_x(origin_x),
    .origin_y(origin_y),
    .table_enable(table_enable),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_nodata(table_nodata),
    .table_read_data(table_read_data)
  );

endmodule
