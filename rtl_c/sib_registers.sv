// Register file and status counters in clk_core. An access from the bridge
// completes in one cycle for registers and in five for the reciprocal
// tables, whose request and read data are registered beside the tables. A
// table access waits while a readout runs. The read data register holds its
// value until the next access, so the bridge can pass it across.
// C stepping: the NODATA register sits beside the tables in the normalizer
// and is reached over the table request path. Its word is decoded as part of
// the table window, so it waits for a readout and completes as a table
// access does, and the request carries a select bit, table_nodata.
module sib_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        access_start,
  input  logic        access_cancel,
  input  logic        access_write,
  input  logic [9:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,
  input  logic        ready,
  input  logic        readout_busy,
  input  logic [3:0]  dwell_closed,
  input  logic [3:0]  gap_discard,
  input  logic [3:0]  offtile_dwell,
  input  logic [3:0]  notready_dwell,
  input  logic [6:0]  drop_total,
  input  logic [13:0] saturate_total,
  output logic [6:0]  delay,
  output logic        delay_write,
  output logic        settings_write,
  output logic [5:0]  dwell_last,
  output logic [5:0]  dwell_pair,
  output logic [3:0]  dwell_shift,
  output logic [3:0]  pixel_shift,
  output logic [15:0] origin_x,
  output logic [15:0] origin_y,
  output logic        table_enable,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [31:0] table_write_data,
  output logic        table_nodata,
  input  logic [31:0] table_read_data
);

  localparam logic [31:0] IDENTITY = 32'h51B0_0001;

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_DELAY = 10'h001;
  localparam logic [9:0] ADDRESS_DWELL = 10'h002;
  localparam logic [9:0] ADDRESS_PIXEL_SHIFT = 10'h003;
  localparam logic [9:0] ADDRESS_ORIGIN = 10'h004;
  localparam logic [9:0] ADDRESS_STATUS = 10'h005;
  localparam logic [9:0] ADDRESS_COUNTER_CLEAR = 10'h006;
  localparam logic [9:0] ADDRESS_DWELLS = 10'h008;
  localparam logic [9:0] ADDRESS_OFFTILE = 10'h009;
  localparam logic [9:0] ADDRESS_GAP = 10'h00A;
  localparam logic [9:0] ADDRESS_NOTREADY = 10'h00B;
  localparam logic [9:0] ADDRESS_DROPPED = 10'h00C;
  localparam logic [9:0] ADDRESS_SATURATED = 10'h00D;
  localparam logic [9:0] ADDRESS_NODATA = 10'h00E;

  logic        table_access;
  logic        nodata_access;
  logic        register_write;
  logic        counter_clear;
  logic        counter_clear_held;
  logic        counters_clear;
  logic [6:0]  dwell_length;
  logic [6:0]  length_clamped;
  logic [5:0]  length_last;
  logic [5:0]  length_pair;
  logic [31:0] register_value;

  logic        table_waiting;
  logic        table_issue;
  logic        table_sent;
  logic        table_accessed;
  logic        table_capture;

  logic [2:0]  dwells_increment;
  logic [2:0]  gap_increment;
  logic [2:0]  offtile_increment;
  logic [2:0]  notready_increment;
  logic [6:0]  dropped_increment;
  logic [13:0] saturated_increment;

  logic [31:0] dwells;
  logic [31:0] offtile;
  logic [31:0] gaps;
  logic [31:0] notready;
  logic [31:0] dropped;
  logic [31:0] saturated;

  // Access decode
  assign nodata_access = access_address == ADDRESS_NODATA;
  assign table_access = access_address[9:8] == 2'b01 || nodata_access;
  assign register_write = access_start && access_write;
  assign delay_write = register_write && access_address == ADDRESS_DELAY;
  assign counter_clear = register_write && access_address == ADDRESS_COUNTER_CLEAR && access_write_data[0];

  always_comb begin
    if (access_write_data[6:0] < 7'd2) begin
      length_clamped = 7'd2;
    end else if (access_write_data[6:0] > 7'd64) begin
      length_clamped = 7'd64;
    end else begin
      length_clamped = access_write_data[6:0];
    end
  end

  // The integrators compare their sample count with N - 1 and N - 2, which
  // are kept in registers of their own to keep the subtraction off that path
  assign length_last = 6'(length_clamped - 7'd1);
  assign length_pair = 6'(length_clamped - 7'd2);

  // Settings
  always_ff @(posedge clk) begin
    if (reset) begin
      delay <= 7'd0;
      dwell_length <= 7'd2;
      dwell_last <= 6'd1;
      dwell_pair <= 6'd0;
      dwell_shift <= 4'd0;
      pixel_shift <= 4'd0;
      origin_x <= 16'd0;
      origin_y <= 16'd0;
      settings_write <= 1'b0;
    end else begin
      if (delay_write) begin
        delay <= access_write_data[6:0];
      end
      if (register_write && access_address == ADDRESS_DWELL) begin
        dwell_length <= length_clamped;
        dwell_last <= length_last;
        dwell_pair <= length_pair;
        dwell_shift <= access_write_data[11:8];
      end
      if (register_write && access_address == ADDRESS_PIXEL_SHIFT) begin
        pixel_shift <= access_write_data[3:0];
      end
      if (register_write && access_address == ADDRESS_ORIGIN) begin
        origin_x <= access_write_data[15:0];
        origin_y <= access_write_data[31:16];
      end
      settings_write <= register_write && (access_address == ADDRESS_DELAY || access_address == ADDRESS_DWELL || access_address == ADDRESS_PIXEL_SHIFT || access_address == ADDRESS_ORIGIN);
    end
  end

  // Read multiplexer
  always_comb begin
    case (access_address)
      ADDRESS_ID: register_value = IDENTITY;
      ADDRESS_DELAY: register_value = {25'd0, delay};
      ADDRESS_DWELL: register_value = {20'd0, dwell_shift, 1'b0, dwell_length};
      ADDRESS_PIXEL_SHIFT: register_value = {28'd0, pixel_shift};
      ADDRESS_ORIGIN: register_value = {origin_y, origin_x};
      ADDRESS_STATUS: register_value = {30'd0, readout_busy, ready};
      ADDRESS_DWELLS: register_value = dwells;
      ADDRESS_OFFTILE: register_value = offtile;
      ADDRESS_GAP: register_value = gaps;
      ADDRESS_NOTREADY: register_value = notready;
      ADDRESS_DROPPED: register_value = dropped;
      ADDRESS_SATURATED: register_value = saturated;
      default: register_value = 32'd0;
    endcase
  end

  // Table access, held off by a readout
  assign table_issue = !readout_busy && ((access_start && table_access) || (table_waiting && !access_cancel));

  always_ff @(posedge clk) begin
    if (reset) begin
      table_waiting <= 1'b0;
      table_enable <= 1'b0;
      table_sent <= 1'b0;
      table_accessed <= 1'b0;
      table_capture <= 1'b0;
    end else begin
      table_waiting <= readout_busy && ((access_start && table_access) || (table_waiting && !access_cancel));
      table_enable <= table_issue;
      table_sent <= table_enable;
      table_accessed <= table_sent;
      table_capture <= table_accessed;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      table_write <= access_write;
      table_address <= access_address[7:0];
      table_write_data <= access_write_data;
      table_nodata <= nodata_access;
    end
  end

  // Completion and read data
  always_ff @(posedge clk) begin
    if (reset) begin
      access_done <= 1'b0;
    end else begin
      access_done <= (access_start && !table_access) || table_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start && !table_access) begin
      access_read_data <= access_write ? 32'd0 : register_value;
    end else if (table_capture) begin
      access_read_data <= table_write ? 32'd0 : table_read_data;
    end
  end

  // Counter increments. The partition totals are summed along the south
  // strip and registered once more here before the counters.
  always_ff @(posedge clk) begin
    dwells_increment <= 3'(dwell_closed[0]) + 3'(dwell_closed[1]) + 3'(dwell_closed[2]) + 3'(dwell_closed[3]);
    gap_increment <= 3'(gap_discard[0]) + 3'(gap_discard[1]) + 3'(gap_discard[2]) + 3'(gap_discard[3]);
    offtile_increment <= 3'(offtile_dwell[0]) + 3'(offtile_dwell[1]) + 3'(offtile_dwell[2]) + 3'(offtile_dwell[3]);
    notready_increment <= 3'(notready_dwell[0]) + 3'(notready_dwell[1]) + 3'(notready_dwell[2]) + 3'(notready_dwell[3]);
    dropped_increment <= drop_total;
    saturated_increment <= saturate_total;
  end

  // Counters
  // The clear is taken from a register, so the access decode does not run
  // into the clear of all six counters in the same cycle. The counters clear
  // one cycle after the write, which the clear's tolerance allows.
  always_ff @(posedge clk) begin
    counter_clear_held <= counter_clear;
  end

  assign counters_clear = reset || counter_clear_held;

  sib_counter #(.INCREMENT_WIDTH(3)) u_dwells (
    .clk(clk),
    .clear(counters_clear),
    .increment(dwells_increment),
    .value(dwells)
  );

  sib_counter #(.INCREMENT_WIDTH(3)) u_offtile (
    .clk(clk),
    .clear(counters_clear),
    .increment(offtile_increment),
    .value(offtile)
  );

  sib_counter #(.INCREMENT_WIDTH(3)) u_gaps (
    .clk(clk),
    .clear(counters_clear),
    .increment(gap_increment),
    .value(gaps)
  );

  sib_counter #(.INCREMENT_WIDTH(3)) u_notready (
    .clk(clk),
    .clear(counters_clear),
    .increment(notready_increment),
    .value(notready)
  );

  sib_counter #(.INCREMENT_WIDTH(7)) u_dropped (
    .clk(clk),
    .clear(counters_clear),
    .increment(dropped_increment),
    .value(dropped)
  );

  sib_counter #(.INCREMENT_WIDTH(14)) u_saturated (
    .clk(clk),
    .clear(counters_clear),
    .increment(saturated_increment),
    .value(saturated)
  );

endmodule
