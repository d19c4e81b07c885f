--timescale 1ns/1ps
-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
tb/cells/sg13g2_slgcp_1.v
rtl/synchronizer.sv
rtl/reset_synchronizer.sv
rtl/clock_gate.sv
rtl/snapshot_memory.sv
rtl/weight_memory.sv
rtl/corner_turn_writer.sv
rtl/snapshot_reader.sv
rtl/mac_lane.sv
rtl/output_stage.sv
rtl/ring_node.sv
rtl/berea_bf.sv
tb/berea_bf_tb.sv
