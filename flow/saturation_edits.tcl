# release 1.1 netlist edits on the release 1.0 layout: the saturation event of the output stage
# and SATURATED in ERROR. the nets that these cells join were found in the 1.0 netlist by their
# function, and the equivalence checks prove the result against the 1.1 RTL.

# nets of the start that the edits join, with the function that scripts/eco_nets.py checks on the
# 1.0 netlist before the stage runs
set ::eco_net_functions {
  _02018_ "positive I saturates"
  _01940_ "negative I saturates"
  _02184_ "positive Q saturates"
  _02197_ "negative Q saturates"
  net7547 "core reset released"
  _00808_ "core reset asserted"
  _17569_ "event handshake busy"
  _17576_ "no event pending"
  _17577_ "event start"
  _01140_ "ERROR write"
  _01149_ "event counted"
  _00982_ "first read byte"
  _00940_ "ERROR address"
  _00991_ "forwarded bit 3"
}

# new cells: name, master, pins and nets; nets that do not exist yet are created
set ::eco_cells {
  {u_output.eco_clip sg13g2_or4_1
    {A _02018_ B _01940_ C _02184_ D _02197_ X u_output.clip}}
  {u_output.eco_saturated_next sg13g2_and3_1
    {A u_output.clip B u_output.rounded_valid C net7547 X u_output.saturated_next}}
  {u_ring_node.eco_pending_kept sg13g2_a21oi_1
    {A1 _17569_ A2 u_ring_node.events_pending\\[3\\] B1 u_output.saturated Y u_ring_node.pending_kept}}
  {u_ring_node.eco_pending_next sg13g2_nor2_1
    {A _00808_ B u_ring_node.pending_kept Y u_ring_node.pending_next}}
  {u_ring_node.eco_pending_none sg13g2_nor2b_1
    {A u_ring_node.events_pending\\[3\\] B_N _17576_ Y u_ring_node.pending_none}}
  {u_ring_node.eco_held_next sg13g2_mux2_1
    {A0 u_ring_node.events_held\\[3\\] A1 u_ring_node.events_pending\\[3\\] S _17577_ X u_ring_node.held_next}}
  {u_ring_node.eco_error_kept sg13g2_nand2_1
    {A _01140_ B u_ring_node.assembly\\[3\\] Y u_ring_node.error_kept}}
  {u_ring_node.eco_error_next_n sg13g2_a22oi_1
    {A1 u_ring_node.error_kept A2 u_ring_node.error\\[3\\] B1 _01149_ B2 u_ring_node.events_held\\[3\\]
      Y u_ring_node.error_next_n}}
  {u_ring_node.eco_error_next sg13g2_inv_1
    {A u_ring_node.error_next_n Y u_ring_node.error_next}}
  {u_ring_node.eco_read_error sg13g2_and3_1
    {A _00982_ B _00940_ C u_ring_node.error\\[3\\] X u_ring_node.read_error}}
  {u_ring_node.eco_read_bit3 sg13g2_or2_1
    {A _00991_ B u_ring_node.read_error X u_ring_node.read_bit3}}
}

# new registers, named as synthesis of the 1.1 RTL names them: name, data and output nets, clock,
# and the register whose reset net they share, or tie for the nearest tie cell
set ::eco_flops {
  {u_output.saturated$_DFF_P_ u_output.saturated_next u_output.saturated clk tie}
  {u_ring_node.events_pending\\[3\\]$_DFF_P_ u_ring_node.pending_next u_ring_node.events_pending\\[3\\] clk tie}
  {u_ring_node.events_held\\[3\\]$_DFFE_PP_ u_ring_node.held_next u_ring_node.events_held\\[3\\] clk tie}
  {u_ring_node.error\\[3\\]$_DFF_PP0_ u_ring_node.error_next u_ring_node.error\\[3\\] ring_clk
    u_ring_node.error\\[2\\]$_DFF_PP0_}
}

# existing pins moved to a new net: instance, pin, net
set ::eco_moves {
  {_34959_ A u_ring_node.pending_none}
  {u_ring_node.forward_data\\[3\\]$_DFF_PP0_ D u_ring_node.read_bit3}
}

# each new register starts beside its siblings; the saturation flag is registered in the output
# stage, so that its one long wire to the ring node starts at a register
set ::eco_near {
  {u_output.saturated$_DFF_P_ u_output.rounded_valid$_DFF_P_}
  {u_ring_node.events_pending\\[3\\]$_DFF_P_ u_ring_node.events_pending\\[2\\]$_DFF_P_}
  {u_ring_node.events_held\\[3\\]$_DFFE_PP_ u_ring_node.events_held\\[2\\]$_DFFE_PP_}
  {u_ring_node.error\\[3\\]$_DFF_PP0_ u_ring_node.error\\[2\\]$_DFF_PP0_}
}
