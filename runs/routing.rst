Clock tree and routing
======================

Run L0: the first routed run ended with 152,864 router markers, all Via4 cut spacing. They came from the power grid's via arrays over the SRAM Metal4 supply pins, which ignored the kit's 0.29 um spacing for cut arrays. The grid connection script now sets that spacing.

Run L1 is the first clean routed run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow / fast (ns)
     - Hold WNS slow / fast (ns)
     - Overflow
     - Router markers
     - Cell area (um2)
   * - placed
     - -0.28 / +2.83
     - -0.56 / -0.24 (ideal clocks)
     - 0 (trial)
     -
     - 420,228
   * - clock tree
     - +1.48 / +3.44
     - +0.146 / +0.091
     -
     -
     - 431,279
   * - global route
     - +1.37 / +3.35
     - +0.122 / +0.049
     - 1 edge over the reduced capacity
     -
     - 432,379
   * - routed, extracted
     - +1.61 / +3.70
     - +0.175 / +0.088
     -
     - 0
     - 433,224

The clock tree has 582 buffers in 8 to 9 levels, 1.57 to 1.66 ns of latency and 93 ps of skew on ``clk``, and three levels with 16 ps of skew on ``ring_clk``. Each SRAM clock pin hangs on an earlier tap, so the macros are clocked 0.69 to 0.76 ns (slow) and 0.30 to 0.34 ns (fast) ahead of the registers that drive their inputs, against the specification's target of 0.70 ns. That cut the hold buffers at the clock tree from 848 to 467. A tree skew bound of 0.15 ns was needed, because without it the tree builder left 707 ps of skew with the beam output registers about 0.7 ns late.

The sign-off command's timing and layout groups on L1 (``--only timing,layout``) passed placement, grid, antenna, parasitics, corners, macros, constrained, clocks, sdc, exceptions, routing, power and ir, and failed two items::

    fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], ...
    fail hold/shift/fast_1p32V_m40C: -0.025463 ns (at least 0), scan_in[0] to u_ring_node.second_entry[16]$_DFFE_PP_/SCD

Both come from the scan ports. The flow buffers no scan port, and with ``scan_in`` free of hold checks in the func constraints, the shift-mode hold of the first flop of chain 8 was never repaired. The same run gave 19.75 mW of power over the workload run and a static drop of 0.11% (1.35 mV) against the 3% limit, fed at the TopMetal1 pins. A chip-level drop adds to it. The project's rule report on L1 was not clean: clock nets were not yet held to Metal4 and Metal5, and the padding was applied only at placement, so later legalization packed buffers against padded cells.
