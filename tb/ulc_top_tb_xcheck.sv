// Four-state check around the testbench: no control output of the top or of a lane is unknown
// once the core reset has been released
`timescale 1ns/1ps

module ulc_top_tb_xcheck;

  ulc_top_tb bench ();

  int unknown = 0;
  int checked = 0;
  int settle = 0;
  int stop_ns = 0;

  task automatic report(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown++;
      if (unknown <= 20)
        $display("%0.1f ns UNKNOWN %s", $realtime, name);
    end
  endtask

  // Checks start on the third core_clk edge after the release, when the reset synchronizers
  // have let go.
  always @(posedge bench.core_clk) begin
    if (!bench.core_rst_n)
      settle <= 0;
    else if (settle < 3)
      settle <= settle + 1;
    else begin
      checked++;
      report("mac_valid", bench.mac_valid);
      if (bench.mac_valid === 1'b1) begin
        report("mac_last", bench.mac_last);
        for (int i = 0; i < 8; i++)
          report($sformatf("mac_keep[%0d]", i), bench.mac_keep[i]);
      end
      for (int i = 0; i < 14; i++)
        report($sformatf("scan_out[%0d]", i), bench.scan_out[i]);
      report("lane 0 smp_valid", bench.dut.u_lane0.smp_valid);
      report("lane 0 sec_valid", bench.dut.u_lane0.sec_valid);
      report("lane 0 wreq_valid", bench.dut.u_lane0.wreq_valid);
      report("lane 0 meas_valid", bench.dut.u_lane0.meas_valid);
      report("lane 1 smp_valid", bench.dut.u_lane1.smp_valid);
      report("lane 1 sec_valid", bench.dut.u_lane1.sec_valid);
      report("lane 1 wreq_valid", bench.dut.u_lane1.wreq_valid);
      report("lane 1 meas_valid", bench.dut.u_lane1.meas_valid);
      report("lane 2 smp_valid", bench.dut.u_lane2.smp_valid);
      report("lane 2 sec_valid", bench.dut.u_lane2.sec_valid);
      report("lane 2 wreq_valid", bench.dut.u_lane2.wreq_valid);
      report("lane 2 meas_valid", bench.dut.u_lane2.meas_valid);
      report("lane 3 smp_valid", bench.dut.u_lane3.smp_valid);
      report("lane 3 sec_valid", bench.dut.u_lane3.sec_valid);
      report("lane 3 wreq_valid", bench.dut.u_lane3.wreq_valid);
      report("lane 3 meas_valid", bench.dut.u_lane3.meas_valid);
    end
  end

  always @(posedge bench.ring_clk) begin
    if (bench.ring_rst_n && bench.core_rst_n && settle == 3)
      report("ring_out_frame", bench.ring_out_frame);
  end

  function automatic void verdict();
    $display("%0d core cycles checked, %0d unknown control outputs", checked, unknown);
    if (unknown == 0 && checked > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
  endfunction

  // A short run stops early; the bench's own verdict then does not count.
  initial begin
    if ($value$plusargs("stop_ns=%d", stop_ns)) begin
      #(stop_ns * 1.0ns);
      verdict();
      $finish;
    end
  end

  final begin
    if (stop_ns == 0)
      verdict();
  end

endmodule
