`timescale 1ns/1ps

// Generator harness, not a bench: runs the system testbench's workload run around the RTL and records the
// inputs of partition 0 (dut.u_part0) at every falling clock edge, which the partition captures at the next
// rising edge. tests/replay/gen_part0_workload.sh builds it and writes tests/cases/part0_workload.hex.
module capture_part0;

  sib_tb tb ();

  int file;
  int cycles;
  bit armed;

  initial begin
    file = $fopen("build/replay/part0_capture.txt", "w");
    if (file == 0) begin
      $display("CAPTURE FAIL: build/replay/part0_capture.txt cannot be written");
      $finish;
    end
    cycles = 0;
    armed = 0;
  end

  // One line a cycle from the first rising edge with ready high: reset level, ready, slot bus, read request
  always @(negedge tb.dut.u_part0.clk_core) begin
    if (tb.dut.u_part0.ready === 1'b1)
      armed = 1;
    if (armed) begin
      $fwrite(file, "%b %b %h %h\n", tb.dut.u_part0.rst_core, tb.dut.u_part0.ready, tb.dut.u_part0.slot_bus,
              tb.dut.u_part0.read_request);
      cycles++;
    end
  end

  final begin
    $fclose(file);
    $display("CAPTURE cycles %0d", cycles);
  end

endmodule
