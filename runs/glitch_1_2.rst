Glitch power of releases 1.1 and 1.2
====================================

The sign-off power check and the power record take their activity from simulations without delays, so glitches are left out. Release 1.2 folds the lanes' product registers into the sum stage, and the 12 x 8 multipliers then drive the sum and difference adders directly, which is where glitches matter most. This record measures them for both releases over one busy window. The final netlist of each run (L13 for release 1.1, L20 for release 1.2) was simulated twice under the locked testbench (``+test=workload``), once without delays, as the power record does, and once with the typical delays of its layout. Both runs of a release were traced over the same 1,024 cycles of ``clk`` in the bench's frame 4, the first at the nominal spacing, starting 4,096 cycles after the frame's last beat, when every lane is computing. OpenROAD read each trace with ``read_vcd`` on the sign-off database and the typical parasitics (all pins annotated but three antenna diodes in L20 and five in L13). Cells are assigned to units as in the power record of release 1.1.

``make glitch-record`` reruns it (``scripts/power/glitch.mk``), on the sign-off folder that ``POWER_SIGNOFF`` names (up to release 1.2 that of ``build/signoff/berea_bf`` by default). Each release took about 20 minutes, 15 of them in the timed run. For L13 it ran with ``POWER_SIGNOFF``, ``POWER_NETLIST``, ``POWER_BENCH`` and ``POWER_BENCH_ROOT`` pointing at that run's folders, as for the power record of release 1.1.

Delays and the bench
--------------------

OpenROAD wrote the delays from the typical Liberty views, the database and the typical parasitics, with propagated clocks, and a second top-level module (``scripts/power/glitch_annotate.sv``) annotates them on the block. Every cell delay was applied. The macros' conditional timing checks and a few wire delays (8,051 entries in L20) were not. The macros are timed at their pins (3.76 to 3.89 ns from ``A_CLK`` to ``A_DOUT``). The bench period stays 8.695 ns.

The bench changes its inputs at the edge of the clock port, while the port budgets count from the mean clock arrival at the registers (specification, Timing budgets). Without a correction the ring node took each ring byte one cycle early and the bench stopped after 2 us. The delay file therefore delays the wires from ``snap_*`` and ``beam_ready`` by the mean arrival of ``clk`` and those from ``ring_in_*`` by that of ``ring_clk`` (``scripts/power/glitch_ports.py``), and the bench and netlist stay unchanged.

The timed run then fails two checks at 1.1 ns, which expect ``snap_ready``, ``beam_valid`` and ``ring_out_valid`` low 0.1 ns after reset is asserted, which a netlist with delays cannot do at start-up. Timing checks fail only at the first stage of the ring-to-core synchronizer, where the clocks meet (26 in L20, 28 in L13 up to the end of the window). They are reported without setting the register to X. Both runs of each release show the same 20 frame events and the same macro accesses in the window, and the registers change state exactly as often in both, so the timed run does the same work.

Busy window
-----------

Power in mW, averaged over the window:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Group
     - 1.1 without delays
     - 1.1 timed
     - 1.1 added
     - 1.2 without delays
     - 1.2 timed
     - 1.2 added
   * - lanes, logic
     - 6.865
     - 14.094
     - +7.229
     - 6.909
     - 15.577
     - +8.669
   * - lanes, registers
     - 13.629
     - 16.619
     - +2.990
     - 7.311
     - 9.424
     - +2.112
   * - other units, logic
     - 0.276
     - 0.402
     - +0.126
     - 0.268
     - 0.351
     - +0.083
   * - other units, registers
     - 4.019
     - 4.111
     - +0.091
     - 1.992
     - 2.076
     - +0.084
   * - repair buffers
     - 1.585
     - 1.748
     - +0.162
     - 1.540
     - 1.720
     - +0.180
   * - clock tree
     - 6.566
     - 6.568
     - +0.002
     - 4.533
     - 4.534
     - +0.001
   * - macros
     - 8.415
     - 8.396
     - -0.019
     - 8.413
     - 8.393
     - -0.020
   * - total
     - 41.356
     - 51.937
     - +10.581
     - 31.039
     - 42.148
     - +11.109

The lanes' logic is the multipliers, the sum and difference of the products and the accumulator adders. Glitches add 7.2 mW to it in release 1.1 and 8.7 mW in release 1.2, so the folded stage adds about 1.4 mW of glitch power while the lanes work, against the 6.3 mW of register power that it and the new gates remove. The registers gain internal power from the glitches that reach their ``D`` pins, although their outputs change no more often.

Register pins of the six lanes, counted in the same traces (changes between 0 and 1, summed over the bits):

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 15 15 15

   * - Nets
     - Bits
     - 1.1 ratio, timed to without delays
     - 1.2 without delays
     - 1.2 timed
     - 1.2 ratio
   * - ``sum_i``, ``sum_q``, ``D``
     - 252
     - 1.59
     - 127,822
     - 589,280
     - 4.61
   * - ``sum_i``, ``sum_q``, ``Q``
     - 252
     - 1.00
     - 127,858
     - 127,858
     - 1.00
   * - ``accumulator_*``, ``D``
     - 312
     - 2.17
     - 124,242
     - 267,620
     - 2.15
   * - every one-bit net of the block
     -
     - 1.81
     - 6,599,203
     - 13,469,819
     - 2.04

In release 1.1 the sum register took the difference of two registered products, and its inputs changed 1.6 times per real change. In release 1.2 it takes the products' sum straight from the multipliers, and its inputs change 4.6 times per real change. No net went to or from X or Z in either window.

Workload (estimate)
-------------------

The lanes work 69.3% of the sign-off window. If the busy window stands for all of that time and glitches add nothing while the lanes are idle, glitches add 10.58 x 0.693 = 7.3 mW to release 1.1 and 11.11 x 0.693 = 7.7 mW to release 1.2. The sign-off figures of 26.63 and 18.83 mW would become about 34.0 and 26.5 mW (estimate), so release 1.2 stays 22% below release 1.1 with glitches counted, against 29% without.

What went unchecked
-------------------

The timed runs were not carried to the end of the bench, so they have no verdict of their own. They were checked only for failed checks, for identical frame events and macro accesses, and for identical register outputs in the window. Only the typical corner was simulated. The simulator passes any pulse longer than a cell's delay at full swing, and the timer charges each traced change a full transition, so glitches that only partly swing are counted in full and the added power is an upper estimate in that respect. The idle part of a frame was not simulated with delays, and the window is 1,024 cycles of one frame.
