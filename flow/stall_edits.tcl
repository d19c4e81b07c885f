# release 1.4 metal edits on the release 1.3 layout: STALLED, bit 4 of ERROR, built from spare cells.
# synthesis of the 1.4 RTL gives the same structure as bit 3 in the 1.3 netlist, and the equivalence
# checks prove the result against the 1.4 RTL.

# nets of the start that the edits join, with the function that scripts/eco_nets.py checks on the
# 1.3 netlist before the stage runs
set ::eco_net_functions {
  net4576 "snap_valid"
  net4631 "snap_ready"
  core_enable "core enable"
  core_busy "core busy"
  net7098 "core reset asserted"
  _02268_ "event handshake busy"
  _02269_ "no event pending"
  _02270_ "event start"
  _00996_ "ERROR write"
  _01004_ "event counted"
  _00891_ "not the first read byte"
  _00892_ "ERROR address"
  _00941_ "forwarded bit 4"
  net8351 "ring reset released"
}

# spares that take a function: instance, function, and the pins that leave their tie cell with the
# net each joins. nets that the start lacks are made here. a pin that is not named keeps its tie.
# a multiplexer input that must be 0 moves to the cluster's tie-low net.
set ::eco_spares {
  {spare_memory_0_nand2 "core enable held two cycles, inverted"
    {A core_enable B core_busy Y stall_running_n}}
  {spare_memory_0_nor2 "running and snap_ready low"
    {A stall_running_n B net4631 Y stall_held_off}}
  {spare_memory_0_a21oi "held-off beat, inverted (B1 stays low)"
    {A1 stall_held_off A2 net4576 Y stalled_n}}
  {spare_memory_0_buf "drives the held-off beat to the ring node"
    {A stalled_n X stalled_n_buffered}}

  {spare_ring_node_5_nand2 "pending stall kept while the handshake is busy, inverted"
    {A _02268_ B scan_chain_spare_ring_node_5_reg Y u_ring_node.pending_kept_n_4}}
  {spare_ring_node_5_a21oi "events_pending[4] next, with the synchronous core reset"
    {A1 stalled_n_buffered A2 u_ring_node.pending_kept_n_4 B1 net7098 Y u_ring_node.events_pending_next_4}}
  {spare_ring_node_5_reg "events_pending[4]"
    {D u_ring_node.events_pending_next_4}}
  {spare_ring_node_5_mux2 "no event pending, bit 4 included"
    {S scan_chain_spare_ring_node_5_reg A0 _02269_ A1 spare_ring_node_5_low X u_ring_node.no_event_pending}}

  {spare_ring_node_4_mux2 "events_held[4] next: loads at the event start, holds otherwise"
    {S _02270_ A0 scan_chain_spare_ring_node_4_reg A1 scan_chain_spare_ring_node_5_reg X u_ring_node.events_held_next_4}}
  {spare_ring_node_4_reg "events_held[4], no reset"
    {D u_ring_node.events_held_next_4}}
  {spare_ring_node_4_nand2 "STALLED kept unless an ERROR write clears it, inverted"
    {A _00996_ B u_ring_node.assembly\\[4\\] Y u_ring_node.error_kept_n_4}}

  {spare_ring_node_3_mux2 "STALLED set by a counted event"
    {S _01004_ A0 spare_ring_node_3_low A1 scan_chain_spare_ring_node_4_reg X u_ring_node.error_set_4}}
  {spare_ring_node_3_a21oi "error[4] next, inverted"
    {A1 scan_chain_spare_ring_node_3_reg A2 u_ring_node.error_kept_n_4 B1 u_ring_node.error_set_4
      Y u_ring_node.error_next_n_4}}
  {spare_ring_node_3_inv "error[4] next"
    {A u_ring_node.error_next_n_4 Y u_ring_node.error_next_4}}
  {spare_ring_node_3_reg "error[4], on the ring reset"
    {D u_ring_node.error_next_4 RESET_B net8351}}
  {spare_ring_node_3_nand2 "ERROR read with STALLED set, inverted"
    {A _00892_ B scan_chain_spare_ring_node_3_reg Y u_ring_node.read_stalled_n}}
  {spare_ring_node_4_nor2 "STALLED in the first byte of an ERROR read"
    {A u_ring_node.read_stalled_n B _00891_ Y u_ring_node.read_stalled}}
  {spare_ring_node_3_xor2 "forwarded bit 4; an OR, since bit 4 of an ERROR read was 0"
    {A _00941_ B u_ring_node.read_stalled X u_ring_node.forwarded_next_4}}
}

# existing pins cut from their net and joined to a net of the edits: instance, pin, net
set ::eco_moves {
  {_19231_ B u_ring_node.no_event_pending}
  {u_ring_node.forward_data\\[4\\]$_DFF_PP0_ D u_ring_node.forwarded_next_4}
}
