package gate_pulses;

  localparam int REPORTED = 10;

  // nominal high phases of the two clocks, set by the testbench
  realtime clk_high_ns = 0.0;
  realtime ring_high_ns = 0.0;
  realtime tolerance_ns = 0.0005;

  bit armed = 1'b0;
  int watched = 0;
  int on_clk = 0;
  int on_ring = 0;
  int opened_with_scan_en = 0;
  longint pulses = 0;
  int failures = 0;

  function automatic void failed(input string message);
    failures++;
    if (failures <= REPORTED) begin
      $display("GATE PULSE %s", message);
    end
  endfunction

  // 1 for clk, 2 for ring_clk, 0 for a width that matches neither
  function automatic int domain_of(input realtime width);
    if (width > clk_high_ns - tolerance_ns && width < clk_high_ns + tolerance_ns) begin
      return 1;
    end
    if (width > ring_high_ns - tolerance_ns && width < ring_high_ns + tolerance_ns) begin
      return 2;
    end
    return 0;
  endfunction

  function automatic realtime high_of(input int domain);
    return domain == 2 ? ring_high_ns : clk_high_ns;
  endfunction

endpackage

// a correct gate passes whole pulses of its clock: its output rises with the clock pin and falls
// with it, and the clock pin's own pulses are whole high phases of clk or ring_clk
module gate_pulse_monitor (
  input GCLK,
  input CLK,
  input SCE
);

  realtime clock_rise = -1.0;
  realtime gate_rise = -1.0;
  int domain = 0;
  bit opened_in_shift = 1'b0;

  initial begin
    gate_pulses::watched++;
  end

  always @(posedge CLK) begin
    clock_rise = $realtime;
  end

  always @(negedge CLK) begin
    realtime width;
    int seen;
    width = $realtime - clock_rise;
    seen = gate_pulses::domain_of(width);
    if (gate_pulses::armed && clock_rise >= 0.0) begin
      if ($isunknown(CLK)) begin
        gate_pulses::failed($sformatf("%m: clock pin unknown at %0.3f ns", $realtime));
      end else if (seen == 0) begin
        gate_pulses::failed($sformatf("%m: clock pin high for %0.4f ns from %0.3f ns, not a whole high phase",
                                      width, clock_rise));
      end else if (domain != 0 && seen != domain) begin
        gate_pulses::failed($sformatf("%m: clock pin changed domain at %0.3f ns", $realtime));
      end
    end
    if (domain == 0 && seen != 0) begin
      domain = seen;
      if (seen == 1) begin
        gate_pulses::on_clk++;
      end else begin
        gate_pulses::on_ring++;
      end
    end
  end

  always @(posedge GCLK) begin
    gate_rise = $realtime;
    if (gate_pulses::armed && $isunknown(GCLK)) begin
      gate_pulses::failed($sformatf("%m: output unknown at %0.3f ns", $realtime));
    end
    if (gate_pulses::armed && SCE === 1'b1 && !opened_in_shift) begin
      opened_in_shift = 1'b1;
      gate_pulses::opened_with_scan_en++;
    end
  end

  always @(negedge GCLK) begin
    realtime width;
    realtime high;
    width = $realtime - gate_rise;
    high = gate_pulses::high_of(domain);
    if (gate_pulses::armed && gate_rise >= 0.0) begin
      gate_pulses::pulses++;
      if ($isunknown(GCLK)) begin
        gate_pulses::failed($sformatf("%m: output unknown at %0.3f ns", $realtime));
      end else if (domain == 0) begin
        gate_pulses::failed($sformatf("%m: output pulse at %0.3f ns before any whole clock pulse", gate_rise));
      end else if (width < high - gate_pulses::tolerance_ns || gate_rise != clock_rise) begin
        gate_pulses::failed($sformatf("%m: short pulse at %0.3f ns, %0.4f ns wide against a high phase of %0.4f ns",
                                      gate_rise, width, high));
      end
    end
  end

endmodule

bind sg13g2_slgcp_1 gate_pulse_monitor u_pulse_monitor (
  .GCLK(GCLK),
  .CLK(CLK),
  .SCE(SCE)
);
