Berea-BF integration notes
==========================

Berea-BF is the sub-band beamformer of the sonar chip, delivered as one flat hard block, ``berea_bf``, in IHP SG13G2. The die is 2,053.295 x 1,466.64 um with a keep-out in its south-east corner for the chip's process monitor. The block runs on two asynchronous clocks, ``clk`` and ``ring_clk`` (25 MHz). The product runs ``clk`` at 115 MHz, and the block is timed as a 140 MHz grade (7.143 ns at the slow corner). It contains ten SRAM macros and 26,354 standard cells, fill and decap cells not counted. The chip carries one instance. The ports and registers are defined in the Berea-BF interface, and the design in the Berea-BF specification.

This is release 2.3, a drop-in for release 2.2. It mends three faults where the two resets meet the handshakes of the ring node. After a core reset the event start now waits out the 31-cycle wait, the logic behind ``snap_ready``, ``beam_valid`` and the settle window takes copies of them on the synchronized reset, and the core copies SHIFT from a held copy that no reset clears (Berea-BF specification, Reset branches). The block is laid out anew from synthesis with the outline, pins and flow of release 2.2, and the tree builder now drives the leaf clusters of the clock trees with four-times cells. The outline, the pins with their shapes and order, the ports, the registers and the modes are those of release 2.2. The behaviour at the ports differs only in the outcomes of a reset that the Berea-BF interface, Resets, now states (see `Resets`_).

The skew at the registers of ``clk`` is 0.188 ns at the slow corner, against 0.227 ns in release 2.2 (see `Clocks`_). A layout that closes at 140 MHz meets 115 MHz with the same hold checks, so the 115 MHz product takes the same layout. Every target at the block's ports is that of release 2.2. The layout carries 38 clusters of spare cells, 304 spare cells in all, and none of them is in use (see `Spare cells`_). The block power over the workload is 24.50 mW with ``clk`` at 140 MHz, against 24.39 mW for release 2.2, and the clock trees take 4.61 mW of it, against 4.57 mW. Scaled at the same energy per cycle, an estimate that no run measured, this is about 20.1 mW at 115 MHz, against 20.0 mW for release 2.2.

The cells are placed and routed anew, so the base layers (Activ, GatPoly, Cont, pSD and NWell), Metal1 to Metal5 and Via1 to Via4 differ from release 2.2, and so do the pin shapes of the cells on Metal1 and the recognition layer of the antenna diodes. TopVia1, TopMetal1, the signal pin shapes on Metal3 and Metal4 and the outline do not. The frozen check of the sign-off compared the ports, the pin shapes and the outline of the final DEF of run L44 with the pin frame of release 2.0, which releases 2.1 and 2.2 keep too, and found no change. A chip that placed release 2.2 keeps its floorplan, the place of the block, its wiring to the pins and to the TopMetal1 supply pins, and its software. It takes:

- the new GDS and the other views of `Views`_
- the new clock insertion delays and the port delays restated against the clock pins (`Clocks`_, `Port timing`_)
- the scan chains, whose order and lengths change (`Scan and test`_)
- a static drop budget for the chip grid of 35.03 mV, against 34.96 mV for release 2.2 (`Supply pins and static drop`_)

A chip that carries release 2.1 takes the same, because release 2.2 kept the RTL, the pins and the behaviour at the ports of release 2.1. A chip that still carries release 2.0 also takes what release 2.1 changed. The last beam of a frame leaves 16,402 cycles after the frame's last beat, one cycle later than in release 2.0 and within the bound of 16,416 cycles in the Berea-BF interface. The paths between the clocks and from the reset and scan inputs are bounded to 7.0 ns instead of 8 ns, less than one core period at 140 MHz (`Constraints`_).

Figures come from run L44, the whole sign-off run of release 2.3 on a clean checkout of commit 32c147f (``make signoff SIGNOFF_ARGS=--record``), and those of release 2.2 from its sign-off run L42. Run L44 gave SIGNOFF PASS with 30 checks, the frozen check and the goals of the release among them. Every own check of the project passed but the stall paths by name, which still started the stall term at the ``snap_ready`` register that release 2.3 took out of it. With the check mended (commit 2d67e6d) it passes on the layout and parasitics of run L44 at both corners. The clock slew at the macro clock pins comes from the routed stage of run T27, whose DEF is that of run L44 (md5 8ce886f0). The views were built and read back in the release run L45 on the release commit cb32bc0 (`Views`_). `Figures`_ tells how to print the figures of these notes for a later run.

Views
-----

``make handoff`` builds the views below from the routed database of ``make final`` into ``build/handoff``, which is not under version control, and reads each back once. It needs the parasitics of a whole sign-off run on the same layout (``make signoff``). ``build/handoff/manifest.txt`` lists each file with its size and checksum.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - File in ``build/handoff``
     - Notes
   * - GDS
     - ``berea_bf.gds``
     - the flow's final GDS, SRAM layouts merged, no metal fill, nothing on TopVia2 or TopMetal2
   * - DEF
     - ``berea_bf.def``
     - routed, with fill and decap cells
   * - LEF
     - ``berea_bf.lef``
     - abstract with pins, supply straps as TopMetal1 pins, and obstructions on Metal1 to Metal5 and TopMetal1, open over the keep-out and 0.31 um either side of every reserved Metal5 track (``DESIGNRULEWIDTH 0.2``). TopMetal2 carries nothing.
   * - Liberty
     - ``berea_bf_slow_1p08V_125C.lib``, ``berea_bf_fast_1p32V_m40C.lib``
     - ``func`` mode, one corner a session, setup and hold arcs at the port registers, and setup arcs alone on the reset and ``scan_in`` ports (see `Constraints`_)
   * - netlist
     - ``berea_bf.v``, ``berea_bf.pg.v``
     - without and with supply pins
   * - SPEF
     - ``spef/berea_bf_CORNER.spef``
     - the sign-off extraction of each corner (slow, typical, fast)
   * - SDC
     - ``sdc/berea_bf_MODE_CORNER.sdc``
     - ``func`` and ``shift``, each corner, with every port delay stated as a number (see `Port timing`_)
   * - pin order
     - ``berea_bf_pins.csv``
     - every port with edge, order, layer and position
   * - rules and limits
     - ``rules_report.txt``, ``berea_bf.limits.toml``
     - the three manufacturability rule counts of the handed-off DEF, and the locked limits of the level

A LEF view must leave the keep-out free of obstructions below TopMetal1 and must not obstruct the reserved Metal5 tracks, because the chip uses both.

The views of release 2.3 were built and read back in the release run L45 (``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` on a clean checkout of commit cb32bc0), which rebuilt the DEF of run L44 (md5 8ce886f0). Its sign-off gave SIGNOFF PASS with 31 checks, the record check among them. Every own check of the project passed, the stall paths by name included, and so did every check of the hand-off. The read-back compares the port slacks of the stand-alone constraints with those of the project's constraints in both modes at three corners, and the port slacks of the timing models with those of the routed design, at every port. The stand-alone constraints match within 0.1 ps, and the timing models within 2.0 ps at the slow corner and 1.1 ps at the fast corner (tolerance 5 ps), against 1.6 ps and 1.0 ps for the views of release 2.2 (run L43). The LEF abstract keeps the keep-out and the 873 reserved Metal5 tracks open, and the GDS agrees with it.

The models of release 1.4 stated the hold of ``snap_valid`` 26.5 ps (slow) and 8.9 ps (fast) optimistic, and the chip added 27 ps and 9 ps to it. The cause was the router's timer, which leaves the arcs of inputs held by tie cells or case analysis out of its early slews, where sign-off's timer keeps them (Tools, Hand-off timing models). The hand-off now measures those early slews with sign-off's timer and assigns them before the model is written, so the hold of ``snap_valid`` is taken from the models like that of every other port.

Pins
----

The 145 signal pins lie on the north, west and east edges, and the south edge has none. Every pin has the edge, order, position, layer and shape that it has in releases 2.0 to 2.2, because the floorplan script takes the die from the pin frame of release 2.0 and derives the pins from the die. The frozen check of the sign-off holds the ports, the pin shapes and the outline to that frame. West and east pins are Metal3 shapes 0.72 x 0.20 um on a 2.52 um pitch, with centres at x = 0.36 um and x = 2,052.935 um. North pins are Metal4 shapes 0.20 x 0.72 um on a 2.40 um pitch, with centres at y = 1,466.28 um. Every pin shape touches the die edge, and no signal pin uses Metal5. Positions are pin centres in block coordinates, read from the PINS section of the final DEF of run L44. The order runs west to east on the north edge and south to north on the west and east edges.

The ring pins sit above the ring node in the north-west pocket. The test, reset and clock group sits above the central gap of the macro rows (x = 863.44 to 923.44 um), with ``clk`` at x = 893.28 um, 0.16 um west of the gap centre. The west and east groups are centred on channel M (y = 613.26 to 853.38 um), and the east group lies more than 300 um above the keep-out.

.. list-table:: North edge, Metal4, y = 1,466.28 um
   :header-rows: 1
   :widths: 12 30 8 26 12

   * - Order
     - Port
     - Dir
     - x (um)
     - Pitch (um)
   * - 1
     - ``ring_rst_n``
     - in
     - 203.04
     -
   * - 2
     - ``ring_clk``
     - in
     - 205.44
     -
   * - 3 to 10
     - ``ring_in_data[0..7]``
     - in
     - 207.84 to 224.64
     - 2.40
   * - 11
     - ``ring_in_valid``
     - in
     - 227.04
     -
   * - 12 to 19
     - ``ring_out_data[0..7]``
     - out
     - 229.44 to 246.24
     - 2.40
   * - 20
     - ``ring_out_valid``
     - out
     - 248.64
     -
   * - 21
     - ``scan_in[8]``
     - in
     - 251.04
     -
   * - 22
     - ``scan_out[8]``
     - out
     - 253.44
     -
   * - 23
     - ``test_mode``
     - in
     - 866.88
     -
   * - 24
     - ``scan_en``
     - in
     - 869.28
     -
   * - 25 to 32
     - ``scan_in[0..7]``
     - in
     - 871.68 to 888.48
     - 2.40
   * - 33
     - ``rst_n``
     - in
     - 890.88
     -
   * - 34
     - ``clk``
     - in
     - 893.28
     -
   * - 35 to 42
     - ``scan_out[0..7]``
     - out
     - 895.68 to 912.48
     - 2.40

.. list-table:: West edge, Metal3, x = 0.36 um
   :header-rows: 1
   :widths: 12 30 8 26 12

   * - Order
     - Port
     - Dir
     - y (um)
     - Pitch (um)
   * - 1 to 6
     - ``snap_bin[0..5]``
     - in
     - 662.76 to 675.36
     - 2.52
   * - 7 to 54
     - ``snap_data[0..47]``
     - in
     - 677.88 to 796.32
     - 2.52
   * - 55
     - ``snap_frame``
     - in
     - 798.84
     -
   * - 56
     - ``snap_ready``
     - out
     - 801.36
     -
   * - 57
     - ``snap_valid``
     - in
     - 803.88
     -

.. list-table:: East edge, Metal3, x = 2,052.935 um
   :header-rows: 1
   :widths: 12 30 8 26 12

   * - Order
     - Port
     - Dir
     - y (um)
     - Pitch (um)
   * - 1 to 6
     - ``beam_bin[0..5]``
     - out
     - 676.62 to 689.22
     - 2.52
   * - 7 to 38
     - ``beam_data[0..31]``
     - out
     - 691.74 to 769.86
     - 2.52
   * - 39 to 44
     - ``beam_index[0..5]``
     - out
     - 772.38 to 784.98
     - 2.52
   * - 45
     - ``beam_ready``
     - in
     - 787.50
     -
   * - 46
     - ``beam_valid``
     - out
     - 790.02
     -

Supply pins and static drop
---------------------------

The power pins ``VDD`` and ``VSS`` are the TopMetal1 straps of the block. They are vertical, 2.2 um wide and 18.9 um apart with the nets alternating, so each net repeats every 37.8 um. They run across the whole width, the keep-out included. They are the straps of releases 2.0 to 2.2. TopMetal2 and TopVia2 belong to the chip, and the block GDS has no shape on either. The chip grid connects to the TopMetal1 straps from above.

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 14 14 18

   * - Net
     - Straps
     - Centres, x (um)
     - Width (um)
     - Pitch (um)
     - y (um)
   * - ``VDD``
     - 54
     - 30.08 to 2,033.48
     - 2.2
     - 37.8
     - 11.12 to 1,455.52
   * - ``VSS``
     - 53
     - 48.98 to 2,014.58
     - 2.2
     - 37.8
     - 11.12 to 1,455.52

The static drop limit is 3% of the supply on each rail (36 mV at 1.2 V), counted from the pads of the chip to the cell and macro supply pins. The chip grid and the block grid share it, because their drops add. The sign-off IR check of run L44 fed each net from ideal sources at its TopMetal1 pin shapes (54 for ``VDD`` and 53 for ``VSS``), with instance powers from the workload run with ``clk`` at 140 MHz, 24.50 mW in the sign-off power check. At 115 MHz the block draws less, and its drop is smaller.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 20 34

   * - Rail
     - Block drop, run L44
     - Release 2.2 (L42)
     - Left for the chip grid
     - Worst point, run L44
   * - ``VDD``
     - 0.97 mV (0.081%)
     - 1.04 mV
     - 35.03 mV (2.92%)
     - buffer ``load_slew5814`` at (939.91, 778.96) um
   * - ``VSS``
     - 0.83 mV (0.069%)
     - 0.75 mV
     - 35.17 mV (2.93%)
     - clock buffer ``clkbuf_leaf_2_clock_arm_MW_5_net`` at (46.44, 979.40) um

The chip grid may therefore drop at most 35.03 mV (2.92%) from the pads to the TopMetal1 pins of the block, against 34.96 mV for release 2.2, so a chip grid that met release 2.2 meets release 2.3. The ``VDD`` point is an ``sg13g2_buf_2`` that repair put in channel M, just east of the central gap, to carry bit 0 of the reader's sample to the input registers of lanes 0 to 2. The ``VSS`` point is a leaf of the local tree below tap MW, an ``sg13g2_buf_4`` near the west edge of the die that clocks one register, the first stage of the core's settle window. The worst ``VSS`` drop is 0.08 mV above that of release 2.2, and ``VDD`` still sets the budget.

Reserved Metal5 tracks and metal fill
-------------------------------------

One horizontal Metal5 track in four is reserved across the whole die for chip routes from the receive front-end to the pad ring. In block coordinates the Metal5 tracks have a pitch of 0.42 um from an offset of 0.42 um above the lower die edge, and every fourth track from the first is reserved. The reserved centre lines therefore lie at y = 0.42 + 1.68k um for k = 0 to 872. That is 873 tracks, as in releases 2.0 to 2.2. The first lies at y = 0.42 um and the last at y = 1,465.38 um, 1.26 um below the north die edge. The chip routes on them with wires up to 0.20 um wide, and they cross the keep-out too.

The block keeps its Metal5 shapes 0.31 um from the centre line of each reserved track (half the chip wire and the kit spacing of 0.21 um). Shapes 0.39 um or wider that run alongside for 1 um or more keep 0.34 um, because the kit spacing for wide metal is 0.24 um. Between two reserved tracks this leaves a band of 1.00 um for a wide shape. The rule report of run L44 checked 66,860 block Metal5 shapes and found none inside these distances.

The block GDS carries no metal fill and no no-fill markers. The GDS of run L44 has no shape on the kit's fill datatype (22) or no-fill datatype (23), and the sign-off of the block does not judge metal density. The fill of the chip covers the block in the same pass as the rest of the die, and it must keep clear of the reserved tracks by the same distances.

Keep-out
--------

The keep-out is the south-east corner at x = 1,642.64 um or more and y = 366.66 um or less, 410.655 x 366.66 um. Its width is one fifth of the die width (410.659 um) rounded down to the 5 nm manufacturing grid, and its height is one quarter of the die height. It is meant for the process monitor of the chip, and it is the keep-out of releases 2.0 to 2.2.

On this die the top edge of the keep-out falls on a row boundary, so the lower Metal1 rail of row 94, the first row above it, is centred on that edge and would reach 0.22 um into it. Row 94 is therefore shortened like the rows beside the keep-out, and rows 0 to 94 end at x = 1,642.56 um, the last site boundary west of it. The table gives what the final DEF of run L44 holds inside the keep-out. The final GDS of run L44, read with the cell layouts merged, has no shape inside it apart from the TopMetal1 straps and the block boundary.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Block content
     - Inside the keep-out, run L44
   * - cells, including fill, decap and tie cells
     - none placed. Rows 0 to 94 end at x = 1,642.56 um
   * - signal and clock wiring, Metal1 to Metal5
     - none
   * - supply rails and straps, Metal1 to Metal5
     - none, and no Metal1 rail reaches into it. The Metal5 straps beside it stop at x = 1,637.68 um
   * - TopMetal1 supply straps
     - 21 cross it (11 ``VDD``, 10 ``VSS``), with no via under them inside it

The chip may place its own cells in the keep-out and route them on Metal1 to Metal5 and on TopMetal2, keeping clear of the TopMetal1 straps.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 18 18 18

   * - Clock
     - Functional
     - Scan shift
     - Insertion, slow (ns)
     - Insertion, typical (ns)
     - Insertion, fast (ns)
   * - ``clk``
     - 8.695 ns (115 MHz) in the product, timed at 7.143 ns (140 MHz)
     - 50 ns
     - 2.054
     - 1.284
     - 0.858
   * - ``ring_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - 50 ns
     - 0.689
     - 0.434
     - 0.287

The insertion delay is the mean arrival of the rising edge at the register clock pins after it passes the block pin. It comes from the sign-off clock check of run L44 in the ``func`` mode, at 1.08 V and 125 C (slow), 1.2 V and 25 C (typical) and 1.32 V and -40 C (fast). Release 2.2 had 1.995, 1.249 and 0.835 ns for ``clk`` and 0.729, 0.457 and 0.303 ns for ``ring_clk``. The 116 port registers of ``clk`` lie within 0.093 ns of the mean at the slow corner and 0.053 ns at the fast corner. The port registers of ``clk`` include the register of ``events_pending[4]``, because ``snap_valid`` reaches it through the stall term, and at every corner it is the farthest, before the mean. The 18 port registers of ``ring_clk`` lie within 0.012 ns of the mean at the slow corner and 0.014 ns at the fast corner. Clock slew at the registers is at most 71.0 ps at the typical corner.

The register arrivals of ``clk`` range from 1.958 to 2.147 ns at the slow corner without derates, a skew of 0.188 ns, and from 0.802 to 0.908 ns at the fast corner (the project's clock report on the extracted parasitics of run L44). Release 2.2 had 1.903 to 2.131 ns at the slow corner, a skew of 0.227 ns. The 139 registers clocked from the tree without a clock gate lie from 1.959 to 2.081 ns. The latest registers are weight registers of lanes 5 and 2 (up to 2.147 and 2.137 ns), which the tree clocks late on purpose, as described below. The registers of ``ring_clk`` lie from 0.616 to 0.718 ns, a skew of 0.102 ns against 0.030 ns in release 2.2. The four-times leaves raised it, and it is small beside the 40 ns period of the ring.

The tree of ``clk`` is a distribution designed from the floorplan (Berea-BF specification, Clock tree). A trunk of three ``sg13g2_buf_8`` stages runs from the pin down the central gap to a hub at the centre of channel M. Branches of two stages each lead from there up and down the gap to hubs in channels N and S, and arms along the channel centres feed seven taps, each five stages below the hub of channel M. Local trees below the taps reach the registers. The tree builder drives each leaf cluster, at most eight registers, with an ``sg13g2_buf_4`` or an ``sg13g2_inv_4``, because larger leaves would cost clock power at every edge. In the tree of this layout (run T27) 547 of the 566 leaves are these cells. A trim after the tree and another on the extracted parasitics of the routed layout bring the groups of registers behind the clock gates together, one cell size or one delay stage at a time.

The ten macro clock pins are taken early from the tree on purpose, because the macro inputs have a long hold time. The lane gates, whose outputs clock the weight macros, hang from early points fed from the hubs of channels N and S, and the snapshot macros from two early points fed from the hub of channel M. In the same report the macro clocks lead the registers that drive their inputs by 0.762 to 0.794 ns at the slow corner and 0.312 to 0.339 ns at the fast corner, against 0.749 to 0.796 ns and 0.309 to 0.340 ns in release 2.2. All ten lie within the 0.60 to 0.80 ns at the slow corner that the Berea-BF specification, Macro timing, accepts, the six weight macros at 0.768 to 0.794 ns and the four snapshot macros at 0.762 to 0.773 ns. The clock slew at the macro clock pins is at most 0.069 ns at the slow corner in the clock report of the routed stage of run T27, before the ECO stage, within the limit of 0.15 ns. The sign-off run meets every hold and removal check, by 0.076 ns at worst (fast corner), and meets setup at 7.143 ns by 0.219 ns (slow corner), against 0.084 ns and 0.314 ns in release 2.2. The worst setup path is the multiply path of lane 2, from a weight register to a sum register, because the weight registers carry the capture offset described below.

At 140 MHz the read of a macro closes only if its clock also leads the registers that capture its read data, by at least 0.64 ns at the slow corner as timed with the derates (Berea-BF specification, Macro timing). The tree therefore clocks the 384 registers that capture read data 0.08 ns later than the other registers by design. These are the 32 weight registers of each lane and the 48 word registers of each snapshot macro in the reader. On the sign-off parasitics the timed leads are 0.752 to 0.839 ns, against 0.746 to 0.814 ns in release 2.2, the worst read keeps 0.361 ns of setup slack (the weight macros of lanes 2 and 5), and the read data keep at least 1.826 ns of hold slack at the fast corner. These delays are inside the block and change nothing at its ports.

The block needs no phase relation between the two clocks. Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns, with a 5% derate on cells and nets.

Port timing
-----------

Inputs are driven by ``sg13g2_buf_4`` and outputs drive 20 fF. Minimum delays are zero. The maximum delays in the table are the budget outside the block. The constraints refer them to the clock arrival at one register clock pin, the one nearest the mean arrival of its clock, which a helper of the sign-off installation chooses for each layout. An input delay of 3.5 ns therefore lets the data reach the pin 3.5 ns after the clock edge reaches the registers of the block. An output delay of 4.0 ns keeps 4.0 ns for the path outside before the next such edge. The budgets are those of releases 2.0 to 2.2.

Restated against the clock pin, the insertion delay of `Clocks`_ is added to an input delay and subtracted from an output delay. The last two columns do this with the insertion delays of run L44, and they move with each layout. Against release 2.2 each of them moved by 0.06 ns or less. The Berea-BF specification, Timing budgets, gives what the budgets leave inside the block.

.. list-table::
   :header-rows: 1
   :widths: 34 10 26 15 15

   * - Ports
     - Mode
     - Constraint
     - At the pin, slow (ns)
     - At the pin, fast (ns)
   * - ``snap_valid``, ``snap_data``, ``snap_frame``, ``snap_bin``, ``beam_ready``
     - ``func``
     - 3.5 ns input delay on ``clk``
     - 5.55
     - 4.36
   * - ``snap_ready``, ``beam_valid``, ``beam_data``, ``beam_index``, ``beam_bin``
     - ``func``
     - 4.0 ns output delay on ``clk``
     - 1.95
     - 3.14
   * - ``ring_in_valid``, ``ring_in_data``
     - ``func``
     - 16 ns input delay on ``ring_clk``
     - 16.69
     - 16.29
   * - ``ring_out_valid``, ``ring_out_data``
     - ``func``
     - 16 ns output delay on ``ring_clk``
     - 15.31
     - 15.71
   * - ``rst_n``, ``ring_rst_n``, ``scan_in``
     - ``func``
     - 7.0 ns maximum delay into the block, clock latency ignored
     -
     -
   * - ``scan_out``
     - ``func``
     - unchecked (false path)
     -
     -
   * - inputs on ``clk``, with ``rst_n`` and ``scan_in[0..7]``
     - ``shift``
     - 20 ns input delay on ``clk`` at 50 ns
     - 22.05
     - 20.86
   * - outputs on ``clk``, with ``scan_out[0..7]``
     - ``shift``
     - 20 ns output delay on ``clk`` at 50 ns
     - 17.95
     - 19.14
   * - ring inputs, with ``ring_rst_n`` and ``scan_in[8]``
     - ``shift``
     - 20 ns input delay on ``ring_clk`` at 50 ns
     - 20.69
     - 20.29
   * - ring outputs, with ``scan_out[8]``
     - ``shift``
     - 20 ns output delay on ``ring_clk`` at 50 ns
     - 19.31
     - 19.71

``test_mode`` and ``scan_en`` are held by case analysis in both modes and carry no delay.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain. Both are active low and may be asserted at any time. Each is asserted asynchronously and released through a two-stage synchronizer inside the block, so the chip needs no synchronizer of its own. Internal reset ends at the second rising edge of the domain clock after the port rises, and a settle window of three more cycles follows, in which the domain ignores what it receives from the other. The settle window ends at most 43.5 ns after ``rst_n`` rises with ``clk`` at 115 MHz (35.7 ns at 140 MHz) and at most 200 ns after ``ring_rst_n`` rises. The chip must hold ``rst_n`` low across at least two rising edges of ``clk``. A shorter pulse is not a reset. It reaches only the asynchronous branch of the core reset, so ``snap_ready`` and ``beam_valid`` are low at the next three rising edges of ``clk`` while the core goes on, and a beat or a result can then be taken on one side of the port only. Any low pulse on ``ring_rst_n`` of 1 ns or more resets the whole ring domain, with or without a ``ring_clk`` edge inside it. The table sums up the Berea-BF interface, Resets, for each reset asserted alone. Release 2.3 changed the outcomes for events and held-off beats at a core reset, and the rest is as in release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset alone
     - Cleared
     - Kept
   * - ``rst_n``
     - ``snap_ready`` and ``beam_valid`` fall at once. The writer, both buffer halves, the reader, the lanes, the FIFO and the output register are cleared, and results not yet taken are lost. The core's enable and shift copy are cleared. Events raised before ``rst_n`` falls and not yet handed to the ring node, and a beat held off at the first rising edge of ``clk`` after the fall, may or may not be counted. Events raised later in the reset are lost, and a beat held off at a later edge is not counted until the core sets its enable again. A reset during a weight handover can lose the one or two words of that handover without an error.
     - All ring registers, the ERROR bits and the weight memory contents. CORE_RESET reads 1, and SHIFT and WEIGHT_DATA words are refused with WRITE_REJECTED until the settle window ends. If ENABLE is 1 the core then copies SHIFT and enables itself. No beat is taken at the first five ``clk`` edges after ``rst_n`` rises. For 31 ``clk`` cycles after the internal reset ends the ring node's core side starts no event handshake and takes no weight request, and events raised in that wait are handed over when it ends.
   * - ``ring_rst_n``
     - ``ring_out_valid`` falls at once and bytes are not taken. Every ring register returns to its reset value, so ENABLE is 0. Staged weight words are lost, and a word being handed over may or may not be written. Pending events may or may not be counted.
     - The core's frames and its shift copy. The core completes the frames it holds and stops. A core that sets its enable as the reset arrives copies the SHIFT value from before the reset. The weight memory keeps its contents, but software reloads the weights after a ring reset. Bytes at the first two ``ring_clk`` edges after ``ring_rst_n`` rises are neither taken nor forwarded, and the node then expects byte 0 of a packet.

When both are asserted each domain behaves as above. In ``func`` the wire from each reset port to its synchronizer is bounded to 7.0 ns. In ``shift`` the synchronizers are bypassed and each reset is timed as an input of its own clock.

Register ring
-------------

The register ring is a byte-wide chain through the blocks of the chip on ``ring_clk``, with no flow control. The block takes a byte at each rising edge at which ``ring_in_valid`` is high and presents each byte on ``ring_out_valid`` and ``ring_out_data`` two edges later, changed only in a packet addressed to it (node address 8'h2A). A packet is 3 + 4N bytes, and the node serves reads and writes of eight 32-bit registers, which hold the ID, the enable, the shift amount, the status, the sticky errors, the frame count and the weight load. Weights are loaded through the ring between pings, at up to one word every four ring cycles. The packet format, the registers and the conditional writes are defined in the Berea-BF interface, Register ring.

ERROR (address 0x04) holds five sticky bits: WRITE_REJECTED (bit 0), FRAME_ERROR (bit 1), BIN_ERROR (bit 2), SATURATED (bit 3) and STALLED (bit 4), which release 1.4 added. A 1 written to a bit clears it, so a write of 1 to bit 4 alone (0x10) clears STALLED, and a write of all ones clears every bit, STALLED included. STALLED is set when ``snap_ready`` holds off a beat that ``snap_valid`` offers at a ``clk`` edge while the core's enable has been set through both cycles before that edge. The event travels to the ring node with the other core events, and software reads and clears STALLED as it does SATURATED. The Berea-BF interface, Registers, bounds the delay from that edge to STALLED at 16 ``ring_clk`` cycles, and the testbench of run L44 measured at most 12. An event raised in the 31-cycle wait after a core reset counts from the end of that wait.

Scan and test
-------------

There are nine scan chains, and each flop is on a chain of its own clock domain, so no lockup latches are needed. The chains are stitched by location after placement, so their lengths and order change with each layout and are traced from the delivered netlist. The lengths below were traced from the netlist of run L44, and all 3,128 scan flops are on a chain, the 38 spare registers of `Spare cells`_ among them, none of which is in use. Release 2.3 is placed and stitched anew, so a chip that traced the chains of release 2.2 must trace them again. Each scan port has a buffer at its pin.

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 14 14 14

   * - Chain
     - Ports
     - Clock
     - Flops, run L44
     - Flops, release 2.2 (L42)
     - Spare registers among them, run L44
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - ``clk``
     - 355
     - 355
     - 7
   * - 1
     - ``scan_in[1]`` to ``scan_out[1]``
     - ``clk``
     - 353
     - 351
     - 4
   * - 2
     - ``scan_in[2]`` to ``scan_out[2]``
     - ``clk``
     - 352
     - 352
     - 4
   * - 3
     - ``scan_in[3]`` to ``scan_out[3]``
     - ``clk``
     - 354
     - 352
     - 3
   * - 4
     - ``scan_in[4]`` to ``scan_out[4]``
     - ``clk``
     - 350
     - 349
     - 5
   * - 5
     - ``scan_in[5]`` to ``scan_out[5]``
     - ``clk``
     - 352
     - 351
     - 4
   * - 6
     - ``scan_in[6]`` to ``scan_out[6]``
     - ``clk``
     - 353
     - 352
     - 7
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - ``clk``
     - 346
     - 348
     - 0
   * - 8
     - ``scan_in[8]`` to ``scan_out[8]``
     - ``ring_clk``
     - 313
     - 309
     - 4

A tester shifts the chains as below. It is the sequence of the project's scan shift simulation.

#. With both clocks stopped, hold ``rst_n`` and ``ring_rst_n`` high and set ``test_mode`` to 1. The reset synchronizers are then bypassed, and the reset ports act on the registers directly.
#. Set ``scan_en`` to 1. The clock gates are forced on and the SRAM enables are held off, so shifting writes no macro.
#. Run ``clk`` and ``ring_clk`` together from one tester clock at up to 20 MHz. Drive ``scan_in`` and read ``scan_out`` at the falling edge. A bit reaches ``scan_out`` after as many edges as its chain has flops, 355 for the longest chain of run L44.
#. To return to functional operation, stop the clocks, set ``scan_en`` and ``test_mode`` to 0, and reset both domains as at power-up with the clocks running.

``scan_en`` and ``test_mode`` are not timed in either constraint mode. Each may also change while the clocks run, inside a high or a low phase of either clock, because each clock gate takes its enables only while its clock is low. A change must lie at least 3 ns away from a rising edge of either clock at the block pins, as the Berea-BF interface, Test modes, requires. A scan operation keeps no functional state. When ``scan_en`` falls, the macros are written at the next ``clk`` edge with the shifted values of the registers that drive their inputs, before any reset can act, because those registers reset synchronously. No weight or snapshot content survives. After a scan operation the test sequence therefore returns ``test_mode`` to 0, asserts both resets, and software loads every setting and weight again over the ring.

The 38 spare registers have their reset input tied inactive and their data input tied low. They start unknown after reset and load the tied value only at a functional clock edge. The held event bits (``events_held``) have no reset and stay unknown until the core starts its first event handshake. The four bits of the held SHIFT copy (``shift_held``), new in release 2.3, have no reset either, and they take the value of SHIFT only at ring edges after the ring domain has settled with ENABLE at 0. A chip-level unload of the reset state must therefore mask the spare registers and the five held event bits, and also the held SHIFT copy unless ``ring_clk`` has run through the settle window after ``ring_rst_n`` rose. Test patterns count the faults of the spare cells as untestable, since their inputs are tied and the outputs of the combinational spares are open.

No constraint mode times a capture cycle (``scan_en`` low with ``test_mode`` high), and the project has generated no test patterns. In such a cycle the SRAM enables follow the logic, so a capture can write a macro. The project's scan shift simulation of the netlist of run L44 shifted a pattern through all nine chains and passed, as did the four-state reset simulation of the same netlist, which checks the five pending event bits, the five ERROR bits and a read of ERROR after each reset. Its mode-change simulation of the same netlist changed ``scan_en`` and ``test_mode`` inside high and low phases of both clocks while frames streamed, and the resets with ``test_mode`` high, with three seeds each. It found no short pulse at any of the 43 clock gates, and every beam checked against the model matched, before the shift and after the resets and the reload. In functional operation ``scan_en`` and ``test_mode`` must be held low, and ``scan_out`` follows the last flop of its chain and toggles.

SRAM test pins
--------------

The BIST port of each SRAM macro is tied off inside the block and is not brought to a pin. ``A_BIST_EN`` is low, so each macro always runs from its functional port. In the netlist of run L44 each tied pin has a tie cell of its own, 223 on each snapshot macro and 111 on each weight macro, 1,558 in all.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Pins
     - RM_IHPSG13_1P_512x64_c2_bm_bist (snapshot, four)
     - RM_IHPSG13_1P_512x32_c2_bm_bist (weights, six)
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - low
     - low
   * - ``A_BIST_ADDR[8:0]``
     - low
     - low
   * - ``A_BIST_DIN``, ``A_BIST_BM``
     - low (64 bits each)
     - low (32 bits each)
   * - ``A_BM``
     - high (64 bits), so all bits are written
     - high (32 bits), so all bits are written
   * - ``A_DLY``
     - high, as the macro datasheet requires
     - high, as the macro datasheet requires
   * - ``A_DIN[63:48]``
     - low, and ``A_DOUT[63:48]`` left open
     -

A chip memory test therefore cannot reach the macros through their BIST port. They are written and read only through the functional paths of the block.

Spare cells
-----------

The block carries 38 clusters of spare cells, which are its capacity for fixes in metal alone once the chip's base layers are made. Each cluster holds one scan flop with reset (``sg13g2_sdfrbpq_1``), seven combinational spares (``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_a21oi_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1`` and ``sg13g2_buf_4``), and one ``sg13g2_tielo`` and one ``sg13g2_tiehi`` cell that tie every input of the cluster. The outputs of the combinational spares are left open. Cells are named by region, cluster and kind (``spare_lane0_0_reg`` is the register of cluster 0 of lane 0). In the final layout of run L44 every spare cell has the size given here.

Every spare cell of release 2.3 is free, 304 in all: 38 registers, 34 of them on ``clk`` and 4 on ``ring_clk``, and 266 combinational spares. The table gives the spares of the final layout of run L44 by region, as the project's spare check lists them pin by pin. It equals the table Spare cells by region of the Berea-BF specification. Every tie cell is counted, since a tie cell stays in place when its loads are taken. Free spare cells count the free registers and combinational spares, not the tie cells.

.. list-table::
   :header-rows: 1
   :widths: 13 25 8 9 9 10 8 9 9

   * - Region
     - Place
     - Clusters
     - Free registers on ``clk``
     - Free registers on ``ring_clk``
     - Free combinational spares
     - Tie cells
     - Free spare cells
     - Spare cells in use
   * - ``lane0``
     - channel N, in front of the weight macro of lane 0
     - 3
     - 3
     - 0
     - 21
     - 6
     - 24
     - 0
   * - ``lane1``
     - channel N, in front of the weight macro of lane 1
     - 3
     - 3
     - 0
     - 21
     - 6
     - 24
     - 0
   * - ``lane2``
     - channel N, in front of the weight macro of lane 2
     - 3
     - 3
     - 0
     - 21
     - 6
     - 24
     - 0
   * - ``lane3``
     - channel S, in front of the weight macro of lane 3
     - 3
     - 3
     - 0
     - 21
     - 6
     - 24
     - 0
   * - ``lane4``
     - channel S, in front of the weight macro of lane 4
     - 3
     - 3
     - 0
     - 21
     - 6
     - 24
     - 0
   * - ``lane5``
     - channel S, in front of the weight macro of lane 5
     - 3
     - 3
     - 0
     - 21
     - 6
     - 24
     - 0
   * - ``memory``
     - channel M between the snapshot rows (writer and reader)
     - 5
     - 5
     - 0
     - 35
     - 10
     - 40
     - 0
   * - ``output``
     - strip east of the snapshot rows, beside the beam pins
     - 7
     - 7
     - 0
     - 49
     - 14
     - 56
     - 0
   * - ``ring_node``
     - west end of channel N above the pocket west of row 1, below the ring pins
     - 8
     - 4
     - 4
     - 56
     - 16
     - 64
     - 0
   * - total
     -
     - 38
     - 34
     - 4
     - 266
     - 76
     - 304
     - 0

By kind, the free combinational spares are 38 of each of the seven kinds. The ring node strip holds four free registers on ``clk`` and four on ``ring_clk``. An event bit of the kind that releases 1.1 and 1.4 added takes two registers on ``clk`` there (the pending and held flags of the event handshake) and one on ``ring_clk`` (the ERROR bit). The strip therefore serves two more event bits, and a third takes its registers on ``clk`` from channel M or the output strip.

A fix must keep these rules.

- A spare register keeps its scan connection. It stays on its chain, with its scan input, scan enable and clock as stitched, and a fix cuts only its data input from the tie cell and joins it to the new logic.
- A core fix that needs a reset takes the synchronized reset into its data term through the cluster's ``sg13g2_a21oi_1`` and leaves the register's reset input tied, because the core's only asynchronous reset net runs to a few registers far from most clusters. In the ring node the asynchronous reset tree of ``ring_clk`` lies 2 um from ``ring_node_0``, 4 um from ``ring_node_1``, 49 um from ``ring_node_2`` and 83 um from ``ring_node_3``, the four clusters with a register on ``ring_clk``, and a fix on ``ring_clk`` there may join it. The tree lies 87 to 144 um from the four clusters with a register on ``clk`` (``ring_node_4`` to ``ring_node_7``), and a fix there takes its reset through the data term like any other core fix. These distances run from the nearest cell of the cluster to the nearest cell on the tree, by cell origin in the final DEF of run L44.
- A core fix takes no input from a register that the asynchronous branch of the core reset clears (the settle window, ``snap_ready`` and ``beam_valid``) but from its copy on the synchronized reset (``core_running``, ``ready_internal`` or ``valid_internal``). A fix on ``clk`` samples a ring register only through a synchronizer or as data that a handshake or ENABLE holds still (Berea-BF specification, Reset branches).
- A fix in a unit behind a clock gate clocks its register on the ungated clock and holds its value through the cluster's multiplexer.
- A fix that uses spares adds them to the table Spare cells in use of the Berea-BF specification and takes them out of its table Spare cells by region in the same change. The project's spare check reads both tables, and a spare that has left its ties without an entry in use fails it.

Constraints
-----------

The ``func`` and ``shift`` constraint files are arranged by clock and interface, and each exception carries its reason in the file. Both source a helper of the sign-off installation that refers the port delays to the clock arrival at the registers (see `Port timing`_). The hand-off SDC (``build/handoff/sdc``) states every such delay as a number for one mode and one corner, measured on the routed design at the same reference pins, so a chip flow can read it without the helper. Its numbers hold for this layout only. The hand-off check reads it into the timer with the routed netlist and SPEF and compares its port slacks with those of the project's constraints at every corner, allowing 2 ps. For release 2.3 this is done in its release run L45.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Mode
     - Case analysis
     - Exceptions
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - Reset ports bounded to 7.0 ns to their synchronizers with no hold check. Paths between ``clk`` and ``ring_clk`` bounded to 7.0 ns each way with no hold check. ``scan_in`` bounded to 7.0 ns with no hold check. ``scan_out`` unchecked (false path).
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - Paths between ``clk`` and ``ring_clk`` bounded to 7.0 ns each way with no hold check. The reset ports are timed as inputs of their own clock.

The 7.0 ns bounds ignore clock latency and lie under one core period at 140 MHz. Release 2.0 bounded the same paths to 8 ns. Every path between the clocks ends at a synchronizer's first stage or at data that a four-phase handshake holds still. A Liberty model cannot state a bound that ignores clock latency, so on ``rst_n``, ``ring_rst_n`` and ``scan_in[0..8]`` the hand-off models give each setup or recovery check as a setup arc that includes the clock insertion delay to the capturing registers. Each arc therefore states the 7.0 ns bound of the block without clock latency, as the block's own constraints do. A chip that keeps ``set_max_delay 7.0 -ignore_clock_latency`` on these ports sees the block's own slack within a few picoseconds, and a chip that kept 8.0 for release 2.0 must lower it to 7.0. A chip that times them against its clock sees them pessimistic by the insertion delay. These ports have no hold arcs. The hand-off check compares the models' port slacks, these 11 ports included, with those of the routed design and allows 5 ps. For release 2.3 this is done in its release run L45. The models also carry arcs to ``scan_out``, which is a false path in ``func``. The layout flow repairs under the ``func`` constraints with the ``shift`` hold checks of the scan and reset ports added, and that combination is not a hand-off view.

Figures
-------

``scripts/integration_figures.py`` prints the figures of these notes under the same headings. It reads a layout run's folder (``final/`` and ``routed/``), the sign-off run's folder (``report.json`` and the IR logs) and, with ``--rules``, the layout rule report. It also reads the constraint files and the flow settings of the checkout. With ``--rst`` it prints the pin tables as list tables. Release 2.3 signs off into ``build/signoff/berea_bf``, so for a build from a clean checkout it runs as::

    python3 scripts/integration_figures.py build/flow build/signoff/berea_bf \
      --rules build/rules/report/rules_report.txt --rst

The figures of run L44 were printed in this way, in about 9 seconds, and the script found that the sign-off run had read the DEF of the layout run. It warns when the two differ. It also prints the reports in ``routed/`` when the layout folder has them, and these must come from the same layout. The layout folder of run L44 has none, so the clock slew at the macro clock pins is taken from the routed-stage clock report of run T27, whose DEF is the same (md5 8ce886f0). The script does not print the cell count of the opening paragraph, which is the figure ``placed_cells`` of ``report.json``, the arrival ranges and macro clock leads of `Clocks`_, which come from the clock report and the clock branch report in ``build/rules/clock``, the capture leads, read slacks and read data hold of `Clocks`_, which come from the endpoint class report in ``build/paths``, the clock slew at the macro clock pins, which comes from the routed-stage clock report of ``make route``, the spare cells of `Spare cells`_, which come from the spare check in ``build/spares``, the spare registers of each chain, counted in the chain list of the scan shift simulation in ``build/dft/scan``, or the figures of the hand-off check, which come from the log of the release run and from ``build/handoff``. The leaf cells of the tree are those that the record of release 2.3, Layout runs, gives for run T27. The frozen check, the goals, the worst setup and hold slacks and the STALLED delay of the testbench are read from ``report.json`` of the sign-off run, and the port register of ``events_pending[4]`` from the timing audit of its ``func`` mode. The power at 115 MHz scales the dynamic part of the sign-off power check by 115/140 and keeps its leakage. The row ends and the GDS content of `Keep-out`_, the cells at the worst drop points, the distances to the ring node's reset tree in `Spare cells`_ and the tie cells of `SRAM test pins`_ are counted directly on the final DEF, GDS and netlist of the layout run. The reset tree counts the buffers and multiplexers from the second stage of the ring reset synchronizer and the registers whose reset pins they drive. The layers that differ from release 2.2 come from ``scripts/mask_diff.py`` on the final GDS of release 2.2, rebuilt from its commit with the DEF of run L42 (md5 86806487), and that of run L44. It took about 10 minutes on four threads.
