Synthesis and the lane count
============================

Run SY1 synthesized the RTL at both lane counts that the architecture allows, with the slow-corner library, the technology LEF for wire estimates, registers kept by name and polarity, and the func constraints.

.. list-table::
   :header-rows: 1

   * -
     - 6 lanes
     - 4 lanes
   * - cells, total
     - 20,920
     - 16,337
   * - logic cells without buffers and ties
     - 19,778
     - 15,402
   * - standard cell area without buffers and ties (um2)
     - 329,010
     - 263,920
   * - flip-flops
     - 3,548
     - 3,007
   * - clock gates
     - 8
     - 6
   * - macros
     - 10
     - 8

The count nearest 31,000 is the six-lane one, so ``LANES`` stays at 6 and the locked limits, which are written for six lanes, apply unchanged. Both counts lie well below the plan's estimate of about 27,000 logic cells, mostly because the lanes came out at about 340 registers and 2,500 cells each against the 3,300 cells planned. The cell ceiling of the limits (62,000) is far away.

Synthesis estimated the clock as met with 0.008 ns to spare, including its estimate of wires and the clock tree. By ideal clocks and unbuffered fan-out the worst path was -1.114 ns, from the high-fan-out sample select of each lane into its product registers, which placement buffers. The RTL was not changed for it.
