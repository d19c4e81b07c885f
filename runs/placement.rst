Placement
=========

Run P1: first placement
-----------------------

The first floorplan placed the four macro rows as planned, with the weight macros in lane order from west to east. Setup at the slow corner was -0.10 ns (TNS -0.18 ns), global routing overflowed on 5 edges, and hold into the SRAM inputs read -0.57 ns (slow) and -0.24 ns (fast) with ideal clocks. Utilization was 48.1% at the floorplan and 49.1% after placement.

The picture showed lanes 0 to 2 and the ring node in channel M instead of channel N. Each lane has 145 to 191 broadcast and shared-control nets and 94 to 169 result-chain nets whose other pins lie south of row 1, against the 77 pins of its own weight memory to the north, and global placement starts every cell at the die centre, which lies in channel M.

Run P1F: a fence chosen by instance name held only the 2,370 lane registers, because synthesis names registers, clock gates and macros but not gates. The multipliers and adders were pushed out into channel M, the lane 2 accumulator loop took 15.5 ns (WNS -7.4 ns), and 4,374 edges overflowed, 3,150 of them in the central gap of rows 1 and 2.

Run P2: regions by connectivity
-------------------------------

Two fixes went into the next run. Each gate now joins the unit that receives all of its outputs, and regions in front of the six weight macros and a pocket for the ring node guide global placement. The regions are released after global placement, because legalization pushed repair buffers to their edges. The weight macros were also reordered (row 1 lanes 2, 1, 0 and row 4 lanes 5, 4, 3 from west to east), so that each channel's result bus leaves from the lane at the east end, nearest the output stage.

.. list-table::
   :header-rows: 1

   * -
     - P1
     - P2
   * - setup WNS, slow (ns)
     - -0.10
     - -0.28
   * - setup TNS, slow (ns)
     - -0.18
     - -1.22
   * - trial global route overflow
     - 5
     - 0
   * - lane registers in front of their own macro
     - lanes 3 to 5 only
     - at least 98% for every lane

Hold into the SRAM inputs at P2, with ideal clocks, before the macro clocks are taken early (R8 of the design review), from the placed report::

    u_lane[4].u_weight_memory.g_word32.u_macro/A_DIN[31]    0.86    0.29   -0.57 (VIOLATED)
    u_lane[3].u_weight_memory.g_word32.u_macro/A_DIN[22]    0.85    0.29   -0.56 (VIOLATED)
    u_lane[5].u_weight_memory.g_word32.u_macro/A_DIN[31]    0.85    0.29   -0.56 (VIOLATED)

The data and address inputs of every macro miss by 0.55 to 0.57 ns at the slow corner and by about 0.24 ns at the fast corner, as the specification's macro timing predicts. The clock tree of L1 takes the macro clocks about 0.7 ns early, and hold repair covers the rest.

Congestion at the keep-out's north-west corner (R7): P1 overflowed on 5 global-route edges over the whole die and on none within 150 um of that corner, and P2 on none. The south result bus passes through the 33.6 um slot between row 4 and the keep-out and then east of row 3.

The worst setup path of P2 is ``beam_ready`` into the beam output registers, which repair after the clock tree clears. Utilization stays at 48.1% at the floorplan. The die width is fixed by the snapshot rows (two 784.48 um macros and the central gap) ending 90 um west of a keep-out that is one fifth of the width, so the die is at least about 2,160 um wide whatever the cell area. The plan's 52% assumed 560,000 um2 of cells, and synthesis gave 329,010 um2 (390,882 um2 with scan flops). This miss is open, and no logic is added to reach a size.
