Berea-BF integration notes
==========================

Berea-BF is the sub-band beamformer of the sonar chip, delivered as one flat hard block, ``berea_bf``, in IHP SG13G2. The die is 2,164.43 x 1,546.02 um with a keep-out in its south-east corner. The block runs on two asynchronous clocks (``clk`` at 115 MHz and ``ring_clk`` at 25 MHz) and contains ten SRAM macros and about 25,600 standard cells. The chip carries one instance. The ports and registers are defined in the Berea-BF interface, and the design in the Berea-BF specification. The block has not passed sign-off yet. Figures come from the routed run L1 of the Runs record unless another run is named.

Views
-----

The Makefile builds the views below from a clean checkout into ``build/``, which is not under version control. LEF and Liberty views of the block are not built yet.

.. list-table::
   :header-rows: 1
   :widths: 14 18 36 32

   * - View
     - Target
     - Location
     - Notes
   * - GDS
     - ``make final``
     - ``build/flow/final/berea_bf.gds``
     - macros merged, no metal fill
   * - DEF
     - ``make final``
     - ``build/flow/final/berea_bf.def``
     - routed, with fill cells
   * - netlist
     - ``make final``
     - ``build/flow/final/berea_bf.v``
     - with the stitched scan chains, without fill cells
   * - SPEF
     - ``make route``
     - ``build/flow/routed/routed.spef``
     - one extraction with the kit's rules, before fill cells
   * - SDC
     - none (source files)
     - ``constraints/``, one file per mode
     - ``func`` and ``shift``, see `Constraints`_
   * - LEF
     - none
     -
     - not built yet
   * - Liberty
     - none
     -
     - not built yet

A LEF view, once built, must leave the keep-out free of obstructions below TopMetal1 and must not obstruct the reserved Metal5 tracks, because the chip uses both.

Pins
----

The signal pins lie on the north, west and east edges, and the south edge has none. West and east pins are Metal3 shapes 0.72 x 0.20 um on a 2.52 um pitch, and north pins are Metal4 shapes 0.20 x 0.72 um on a 2.40 um pitch. The order below was read from the PINS section of the placed DEF, and the routed DEF has the same pins. Positions are pin centres.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Edge
     - Span (um)
     - Order
   * - north
     - x 173.76 to 224.16
     - west to east: ``ring_rst_n``, ``ring_clk``, ``ring_in_data[0..7]``, ``ring_in_valid``, ``ring_out_data[0..7]``, ``ring_out_valid``, ``scan_in[8]``, ``scan_out[8]``
   * - north
     - x 803.04 to 848.64
     - west to east: ``test_mode``, ``scan_en``, ``scan_in[0..7]``, ``rst_n``, ``clk`` (x 829.44), ``scan_out[0..7]``
   * - west
     - y 843.36 to 702.24
     - north to south: ``snap_valid``, ``snap_ready``, ``snap_frame``, ``snap_data[47..0]``, ``snap_bin[5..0]``
   * - east
     - y 829.50 to 716.10
     - north to south: ``beam_valid``, ``beam_ready``, ``beam_index[5..0]``, ``beam_data[31..0]``, ``beam_bin[5..0]``

The north groups sit above the ring node and above the central gap of the macro rows. The west and east groups are centred on channel M, and the east group lies well above the keep-out.

Keep-out
--------

The keep-out is the south-east corner at x of 1,731.545 um or more and y of 386.505 um or less, one fifth of the die width by one quarter of its height, and it is meant for the chip's process monitor. The block has no cells, rows or signal and clock wiring there on any layer, and its Metal5 straps stop at its edge. Only the block's TopMetal1 supply straps cross it. The chip may place its own cells in the keep-out and route them on Metal1 to Metal5 and on TopMetal2, keeping clear of the TopMetal1 straps.

Reserved Metal5 tracks
----------------------

One horizontal Metal5 track in four is reserved across the whole die for chip routes from the receive front-end to the pad ring. Metal5 tracks have a pitch of 0.42 um from an offset of 0.42 um above the lower die edge, and every fourth track from the first is reserved. The reserved centre lines therefore lie at y = 0.42 + 1.68k um for k = 0 to 920, the last on the north edge. The chip routes on them with wires up to 0.20 um wide.

The block keeps its Metal5 shapes 0.31 um from the centre line of every reserved track, and 0.34 um for shapes 0.39 um or wider that run alongside for 1 um or more. The layout rule report counts block shapes inside these distances, and the final layout shows none.

The block carries no metal fill, and its sign-off does not judge metal density. The chip's fill must keep clear of the reserved tracks by the same distances.

Power
-----

The power pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps. They are vertical, 2.2 um wide and 18.9 um apart with the nets alternating, so each net repeats every 37.8 um (57 ``VDD`` straps from x = 30.08 um and 56 ``VSS`` straps from x = 48.98 um). They run from y = 11.12 to 1,534.90 um across the whole width, the keep-out included. TopMetal2 belongs to the chip, and the block has no shapes on it. The chip grid connects to the TopMetal1 straps from above.

The static drop limit is 3% of the supply on each rail (36 mV at 1.2 V), counted from the chip's pads to the cell and macro supply pins. It is shared between the levels, because their drops add. The block's own drop, from ideal sources at its TopMetal1 pins with the activity of the workload run, is 0.11% (1.35 mV) in L1, which leaves 2.89% for the chip grid down to the block pins. The block draws 19.75 mW over the workload run in L1.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 50

   * - Clock
     - Functional
     - Scan shift
     - Tree in L1, slow corner
   * - ``clk``
     - 8.695 ns (115 MHz)
     - 50 ns
     - 8 to 9 levels, 1.57 to 1.66 ns insertion delay, 0.093 ns skew
   * - ``ring_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - 50 ns
     - 3 levels, 0.016 ns skew

The block needs no phase relation between the two clocks. Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns, with a 5% derate on cells and nets. The port budgets below count from the mean clock arrival at the block's registers, which lies about 1.6 ns after the clock pin at the slow corner.

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain. Both are active low, may be asserted at any time and are released through a two-stage synchronizer inside the block, so the chip needs no synchronizer of its own. In ``func`` the wire from each reset port to its synchronizer is bounded to 8 ns. In ``shift`` the synchronizers are bypassed, each reset is timed as an input of its own clock, and the tester holds both resets inactive while it shifts. What each reset does at the ports is given in the Berea-BF interface, Resets.

Port budgets
------------

Inputs are driven by ``sg13g2_buf_4`` and outputs drive 20 fF. Minimum delays are zero. The maximum delays are outside the block, counted from the mean clock arrival at its registers. The Berea-BF specification, Timing budgets, gives what they leave inside the block.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Ports
     - Mode
     - Budget outside the block
   * - ``snap_valid``, ``snap_data``, ``snap_frame``, ``snap_bin``, ``beam_ready``
     - ``func``
     - 3.5 ns input delay on ``clk``
   * - ``snap_ready``, ``beam_valid``, ``beam_data``, ``beam_index``, ``beam_bin``
     - ``func``
     - 4.0 ns output delay on ``clk``
   * - ``ring_in_valid``, ``ring_in_data``
     - ``func``
     - 16 ns input delay on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - ``func``
     - 16 ns output delay on ``ring_clk``
   * - ``rst_n``, ``ring_rst_n``, ``scan_in``
     - ``func``
     - 8 ns maximum delay inside the block
   * - every port
     - ``shift``
     - 20 ns each way at 50 ns, on the port's own clock

Test
----

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Port
     - Functional
     - Scan shift
   * - ``test_mode``
     - 0
     - 1, bypasses both reset synchronizers
   * - ``scan_en``
     - 0
     - 1, forces every clock gate on and holds every SRAM enable off, so shifting writes no macro
   * - ``scan_in[0..7]``, ``scan_out[0..7]``
     - unused
     - chains 0 to 7, on ``clk``
   * - ``scan_in[8]``, ``scan_out[8]``
     - unused
     - chain 8, on ``ring_clk``

There are nine chains, and every flop is on the chain of its own clock domain, so no lockup latches are needed. The chains are stitched by location after placement, so their lengths and order change with each layout and are traced from the delivered netlist. In the scan shift simulation of the routed netlist, chain 8 holds 303 flops and chains 0 to 7 hold 403 to 409 each (3,548 in all). Each scan port has a buffer at its pin. In functional operation ``scan_out`` follows the last flop of its chain and toggles.

Constraints
-----------

The ``func`` and ``shift`` constraint files are arranged by clock and interface, and each exception carries its reason in the file. Both read a helper of the sign-off installation that refers the port delays to the mean clock arrival at the registers, so a chip flow that reads them needs that helper or the delays restated against the clock pins.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Mode
     - Case analysis
     - Exceptions
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - reset ports bounded to 8 ns to their synchronizers with no hold check. Paths between ``clk`` and ``ring_clk`` bounded to 8 ns each way with no hold check. ``scan_in`` bounded to 8 ns with no hold check. ``scan_out`` unchecked (false path).
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - paths between ``clk`` and ``ring_clk`` bounded to 8 ns each way with no hold check. The reset ports are timed as inputs of their own clock.

The 8 ns bounds ignore clock latency. Every path between the clocks ends at a synchronizer's first stage or at data that a four-phase handshake holds still. The layout flow repairs under the ``func`` constraints with the ``shift`` hold checks of the scan ports added, and that combination is not a hand-off view.
