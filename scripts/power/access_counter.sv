`timescale 1ns/1ps

// Counts the accesses of one SRAM macro at the rising edges of its clock between
// +count_from_ns and +count_to_ns, and prints them when the simulation ends.
module access_counter (
  input logic clock,
  input logic enable,
  input logic write,
  input logic read
);
  real from_ns = 0.0;
  real to_ns = 0.0;
  longint reads = 0;
  longint writes = 0;
  longint both = 0;
  bit counting = 0;

  initial begin
    counting = $value$plusargs("count_from_ns=%f", from_ns) && $value$plusargs("count_to_ns=%f", to_ns);
  end

  always @(posedge clock)
    if (counting && $realtime > from_ns && $realtime <= to_ns && enable === 1'b1) begin
      if (write === 1'b1 && read === 1'b1)
        both <= both + 1;
      else if (write === 1'b1)
        writes <= writes + 1;
      else if (read === 1'b1)
        reads <= reads + 1;
    end

  final
    if (counting)
      $display("ACCESS reads %0d writes %0d both %0d window_ns %0.3f at %m", reads, writes, both, to_ns - from_ns);
endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist access_counter counter (.clock(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN));
bind RM_IHPSG13_1P_512x32_c2_bm_bist access_counter counter (.clock(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN));
