Clean rebuild and the whole sign-off run
========================================

Run L3 rebuilt the layout from a clean checkout after the writer change (a frame start is no longer stored while the engine is disabled) and ran the whole sign-off command on it. It passed 27 checks, DRC and LVS among them, and failed two::

    fail reset/rst_n: rst_n to u_core_reset.sync_stage[0]: stage 1 of 2 (u_core_reset.sync_stage[0]) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[1], u_core_reset.sync_stage[1]
    fail removal/shift/fast_1p32V_m40C: -0.001189 ns (at least 0), rst_n to u_core_reset.async_stage[1]$_DFF_PN0_/RESET_B; 2 of 125 endpoints miss, by 0.00197 ns in all

The new netlist moved the chain order, and the stitch picked the core reset synchronizer's first stage as the last flop of chain 1, because that flop resets and its data comes from the ``rst_n`` port, which the stitch did not take for a crossing. L2 had passed only because its chains ended elsewhere. A flop fed from an asynchronous input port (``rst_n``, ``ring_rst_n``) through buffers is now treated as a synchronizer's first stage and chained straight into its second stage (L4 tried every input port, which would also have paired ordinary input registers, and was stopped before routing).

The removal miss is in the shift mode, where ``test_mode`` bypasses the synchronizers and sign-off gives the reset ports a zero minimum delay. The flow repaired under the func constraints, in which the reset ports have no hold or removal check. The flow's own SDC now gives both reset ports the zero minimum delay, so hold repair covers the path into each synchronizer's clear.

.. list-table::
   :header-rows: 1

   * -
     - L3
     - L5
   * - crossings
     - fail (chain 1 ends on a first stage)
     - pass
   * - removal, shift, fast (ns)
     - -0.001
     - pass
   * - setup func, slow (ns)
     - +1.81
     - +1.78
   * - hold, worst of both modes and corners (ns)
     - -0.001
     - +0.085
   * - DRC main rules, LVS
     - pass, pass
     - pass, pass
   * - sign-off verdict
     - FAIL (crossings, slack)
     - PASS

Run L5 is the whole ``make signoff`` on a clean checkout of commit bde85dd. The sign-off command gave SIGNOFF PASS with 29 checks passed (frozen, rebuilt, levels, faults and record not applicable) and recorded its figures in ``runs/signoff.csv``. The project's own checks then failed on two counts. The clock trunk rule counted 5 items (2.6 um of Metal2 and Metal3 in three segments and two vias, on two trunk nets beside clock buffer pins). The scan chain tracer refused links and scan enable paths that timing repair had rebuffered with inverter pairs; it now accepts an even count of inverters, and the scan shift simulation of the L5 netlist then passed all nine chains. Utilization stays a listed miss.

Worst paths of each mode and corner in L5, from the sign-off command's timing reports:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Start
     - End
     - Slack (ns)
   * - func, slow, setup
     - ``u_snapshot_memory[0].u_macro``
     - ``u_reader.read_word[10]``
     - +1.783
   * - func, slow, hold
     - ``u_writer.memory_write_data[15]``
     - ``u_snapshot_memory[0].u_macro``
     - +0.243
   * - func, fast, setup
     - ``u_output.beam_valid``
     - ``beam_valid``
     - +3.887
   * - func, fast, hold
     - ``snap_data[30]``
     - ``u_writer.beat_data[30]``
     - +0.085
   * - shift, slow, setup
     - ``u_ring_node.handover_two``
     - ``u_ring_node.second_entry[15]``
     - +4.495
   * - shift, slow, hold
     - ``scan_in[2]``
     - ``u_lane[2].u_mac_lane.accumulator_q[12]``
     - +0.189
   * - shift, fast, setup
     - ``u_ring_node.handover_two``
     - ``u_ring_node.second_entry[15]``
     - +6.622
   * - shift, fast, hold
     - ``snap_data[30]``
     - ``u_writer.beat_data[30]``
     - +0.085

The slowest path is the snapshot SRAM's read into the reader's register at its pins, as the specification's read budget expects (about 1.3 ns with balanced clocks, more with the early macro clock). The SRAM input hold at the slow corner, the case of R8 in the design review, is met with 0.243 ns.

The kit's extra DRC rules are left out of the whole run, as at a release of a block over 10,000 cells. In an earlier run the main, front-end and well decks and four of the six extra decks reported no marker, and the other two had not finished after 75 minutes on one core each.
