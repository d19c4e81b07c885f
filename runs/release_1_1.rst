Release 1.1: the saturation flag as a functional ECO
====================================================

Release 1.1 adds SATURATED, bit 3 of ERROR, which the output stage raises when it stores a result with I or Q clipped. The reason is the review of the interface: SHIFT sets the gain, and nothing told software that its setting clipped beams. The RTL of release 1.0 stays in ``rtl/`` so that the 1.0 layout rebuilds from it. The change is ``eco/rtl.patch`` (45 changed lines in the output stage, the ring node and the top) and ``eco/bench.patch`` (bench and model), which ``make`` applies to a copy in ``build/eco/src``. Sign-off of 1.1 uses ``signoff/berea_bf_eco.toml``, with the locked limits, a ``[frozen]`` table on the 1.0 layout and its own goals.

Run L13 is the whole sign-off run of release 1.1 (``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 47841d3). Run L14 is its release run (``make signoff SIGNOFF_ARGS=--release`` and ``make handoff`` on a clean checkout of commit 05af506, which holds L13's record).

The ECO stage
-------------

The stage runs in ``make final`` after the 1.0 database is rebuilt. The rebuild from a clean checkout gave the DEF of the release 1.0 run again (md5 d7ab9f3c), before and after a change of comments in the flow settings. The stage first checks, by simulation of the 1.0 netlist over 4,096 patterns steered to the saturation limits and the ERROR address, that each of the 14 start nets that the edits join carries the function that the edits assume (``scripts/eco_nets.py``). A wrong net (the complement of the positive I compare) and a joined net with no stated function both failed it. It then adds the cells, places each new register beside its sibling and each gate at the median of its connections, takes each register's clock from the nearest leaf below the fanout limit of 8 and stitches it after the nearest register of its clock, legalizes with every start cell locked, and reroutes the touched nets. Repair runs only if the findings ask for it, and they did not::

    eco start: slow setup wns   1.753 tns    0.000, hold wns   0.201 tns    0.000 ns
    eco start: fast setup wns   3.862 tns    0.000, hold wns   0.090 tns    0.000 ns
    eco round 1: 46 nets rerouted after the edits
    eco changes: 15 cells added, 0 resized, 0 removed, 0 moved, 46 nets rerouted
    eco after: slow setup wns   1.753 tns    0.000, hold wns   0.202 tns    0.000 ns
    eco after: fast setup wns   3.862 tns    0.000, hold wns   0.090 tns    0.000 ns
    eco after: setup ends below 0 0, hold ends below 0.05 ns 0, max slew 0, max capacitance 0, max fanout 0, antenna nets 0

The 15 cells are the flag register ``u_output.saturated`` and its OR of the four limit compares and AND with the valid and the reset, the pending flag (two gates and a register), the no-pending term of the event start (one gate, which takes over a pin of the 1.0 start gate), the held flag (a multiplexer and a register), ERROR bit 3 (three gates and a register) and its read path (two gates before the forwarded data bit 3). The new registers share the nearest tie cell or ERROR bit 2's reset net, so no tie cell was added. Global routing put two jumpers on two nets against antennas. The stage took 13 s, and a clean checkout gave the same final DEF (md5 41694e02) twice.

Sign-off and own checks
-----------------------

L13 gave SIGNOFF PASS with 30 checks, frozen among them, and every own check passed::

    PASS  frozen       7 of 7 items passed, 147 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS berea_bf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check compared the final DEF with the 1.0 DEF and kept ports, placement, clock tree, pins, pin order and outline. Its only exceptions are the four new registers, as new clock sinks. It counts 52 rerouted nets, six more than the stage. A comparison of the NETS sections of the two DEFs gives 46 nets with changed pins and six more whose wiring alone changed, because the router also rewired them beside the touched nets (one of them the ring clock leaf ``clknet_leaf_13_ring_clk``). Equivalence was proved against the synthesis of the 1.1 RTL (``equiv``), and the ``rtl`` check compared the final netlist with the 1.1 RTL, of which 384 of 12,789 compare points (the lanes' multiplier products, as in 1.0) rest on 64 random runs of 20,000 cycles and not on a proof. The equivalence checker of the project (``make equiv-final``) proved the final netlist equal to the 1.1 RTL in 4 s, and the 1.0 netlist against the same RTL ended without a proof (exit 2), which the target counts as a failure.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - L11, release 1.0
     - L13, release 1.1
   * - cells added, removed, resized, moved (frozen check)
     -
     - 15, 0, 0, 0
   * - nets rerouted (frozen check)
     -
     - 52
   * - placed cells, cell area
     - 26,088, 436,741 um2
     - 26,103, 437,111 um2
   * - registers
     - 3,548
     - 3,552
   * - setup slack func, slow / typical / fast
     - +1.736 / +3.355 / +3.935 ns
     - +1.736 / +3.358 / +3.936 ns
   * - hold slack func, slow / typical / fast
     - +0.249 / +0.151 / +0.082 ns
     - +0.249 / +0.151 / +0.087 ns
   * - setup slack shift, slow / typical / fast
     - +4.688 / +6.107 / +6.833 ns
     - +4.688 / +6.107 / +6.831 ns
   * - hold slack shift, slow / typical / fast
     - +0.317 / +0.167 / +0.082 ns
     - +0.303 / +0.180 / +0.090 ns
   * - power over the workload's frames
     - 26.61 mW
     - 26.63 mW
   * - static drop, VDD
     - 1.33 mV (0.110%)
     - 1.33 mV (0.110%)
   * - clock skew at the registers, slow (clock report)
     - 0.220 ns
     - 0.220 ns
   * - clock trunk, padding and reserved track rule counts
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - scan chains 0 to 8 (flops)
     - 408, 407, 405, 405, 404, 406, 405, 405, 303
     - 409, 408, 405, 405, 404, 406, 406, 405, 304
   * - throughput, latency (workload run)
     - 16,384, 16,402 cycles
     - 16,384, 16,402 cycles
   * - SATURATED latency, worst of the trials
     -
     - 12 ring edges (bound 16)
   * - mutants caught, all / control
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20

The new registers went to chains 0 (``events_held[3]``), 1 (``events_pending[3]``), 6 (``saturated``) and 8 (``error[3]``), and the scan shift simulation of the final netlist passed through all nine chains. The whole run took 16 minutes.

What the figures rest on
------------------------

The static drop comes from ideal supplies at the 54 TopMetal1 pin shapes of each rail, with instance powers from the workload run, as in 1.0. The chip grid adds its own drop. The power comes from activity without cell delays, so glitch power is left out. Three mutants of each draw are set aside by the sign-off command's rule (they change only a RAM's idle pins, unused reads or the order of words) and not proved. The kit's extra DRC rules are left out of the whole run, as the release setting for blocks of this size allows, and run apart on the layout (``signoff/berea_bf_extra_rules.toml``).

The release run
---------------

L14 rebuilt both layouts from the clean checkout of 05af506: the release 1.0 DEF again equalled the 1.0 release run's (md5 d7ab9f3c) and the 1.1 DEF equalled L13's (md5 41694e02). The sign-off command gave SIGNOFF PASS with 31 checks at the release bars, the record check among them (20 of 20 figures within 2% of L13's), and every own check passed::

    PASS  frozen       7 of 7 items passed, 180 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS berea_bf_eco: 31 passed; not applicable: rebuilt, levels, faults

``make handoff`` then built every view from the 1.1 database and read each back. Its first attempt, on the checkout of L13's documents (commit eb7eb70), stopped at the copy check: the hand-off took its database from the 1.0 variant, and the DEF of the 1.1 layout did not match it (361,041 against 361,126 instances). Commit 05af506 takes the database of the ECO's variant. In L14 the stand-alone SDC agreed with sign-off within 0.1 ps at every corner and mode, and the Liberty models within 2.2 ps (slow) and 0.8 ps (fast), with the 11 reset and ``scan_in`` ports listed apart as in release 1.0 (optimistic by up to 1.72 ns)::

    same_layout: build/handoff/berea_bf.def matches the database (361041 instances, 147 ports)
    check_netlist: 26113 instances and 22 signal ports in both
    timing model slow_1p08V_125C: 242 port slacks compared, largest difference 2.2 ps (tolerance 5.0 ps); 11 ports under a path delay bound listed apart
    == every check passed

Release 1.0 from the same tree
------------------------------

Run L15 judged the release 1.0 layout as this tree rebuilds it, with its own configuration: ``signoff run signoff/berea_bf.toml -j 8`` on commit 0a201a0, after ``make final`` had rebuilt ``build/flow/release_1_0`` (the DEF of the 1.0 release run again). It gave SIGNOFF PASS with 30 checks, the record check among them (19 of 19 figures within 2% of L11's), in 13 minutes. The project's own checks were not run on it, since they were run on the same layout in L11 and L12.
