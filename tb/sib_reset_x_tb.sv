`timescale 1ns/1ps

// Four-state reset check of sib_top, run in Icarus by scripts/reset_x_check.sh
module sib_reset_x_tb;

  reg clk_core;
  reg clk_cfg;
  reg rst_core_n;
  reg rst_cfg_n;
  reg test_mode;
  reg scan_en;
  reg [19:0] scan_in;
  reg [3:0] lane_valid;
  reg [95:0] lane_sample;
  reg [127:0] lane_position;
  reg ctl_readout_start;
  reg cfg_req;
  reg cfg_we;
  reg [11:0] cfg_addr;
  reg [31:0] cfg_wdata;
  wire [19:0] scan_out;
  wire pix_valid;
  wire pix_sof;
  wire [63:0] pix_data;
  wire ctl_ready;
  wire ctl_readout_busy;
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

  integer unknown;
  integer checked;
  integer ready_seen;
  reg checking;

  always #0.476 clk_core = ~clk_core;

  always #2.0 clk_cfg = ~clk_cfg;

  // Control outputs, once both resets have ended
  always @(negedge clk_core) begin
    if (checking) begin
      checked = checked + 1;
      if (^{pix_valid, pix_sof, ctl_ready, ctl_readout_busy, scan_out} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("unknown at %0.3f ns: pix_valid %b pix_sof %b ctl_ready %b ctl_readout_busy %b scan_out %h",
                   $realtime, pix_valid, pix_sof, ctl_ready, ctl_readout_busy, scan_out);
      end
      if (ctl_ready === 1'b1)
        ready_seen = 1;
    end
  end

  always @(negedge clk_cfg) begin
    if (checking && cfg_ack !== 1'b0 && cfg_ack !== 1'b1) begin
      unknown = unknown + 1;
      if (unknown <= 10)
        $display("unknown at %0.3f ns: cfg_ack %b", $realtime, cfg_ack);
    end
  end

  // Every register starts unknown.  The control inputs are held idle and the
  // data inputs stay unknown throughout.
  initial begin
    unknown = 0;
    checked = 0;
    ready_seen = 0;
    checking = 1'b0;
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    lane_valid = 4'h0;
    ctl_readout_start = 1'b0;
    cfg_req = 1'b0;
    #0.1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #40.0;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    #20.0;
    checking = 1'b1;
    #500.0;
    if (^{pix_data, cfg_rdata} === 1'bx)
      $display("note: pix_data %h, cfg_rdata %h", pix_data, cfg_rdata);
    if (unknown > 0)
      $display("RESET X CHECK FAIL: %0d samples with an unknown control output", unknown);
    else if (ready_seen == 0)
      $display("RESET X CHECK FAIL: ctl_ready did not rise after the resets");
    else
      $display("RESET X CHECK PASS: %0d core cycles without an unknown control output", checked);
    $finish;
  end

endmodule
