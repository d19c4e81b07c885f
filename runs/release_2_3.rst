Release 2.3: reset crossings of the ring node
=============================================

Release 2.3 mends three faults in the paths between the two resets and the ring node's handshakes (design review Y1 to Y3), as one RTL change laid out anew on the outline, pins and flow of release 2.2. The interface, the registers and the modes are those of release 2.2 apart from the reset outcomes that the Berea-BF interface, Resets, now states, and every limit stays as locked.

Faults and mends
----------------

**Y1, an event lost after a short core reset.** The core side of the ring node started an event handshake as soon as its settle window ended. A request that a core reset cut short could still be taken by the node's first synchronizer stage up to the third ``clk`` edge after ``rst_n`` fell, and the node's acknowledge of it reached the core about 80 ns later, after a two-edge reset had ended. A bin error raised right after the reset started a new request, the old acknowledge was taken for it, and the new flags were never counted. The event start now waits for the end of the 31-cycle wait after a core reset, as the weight copy already did; the specification, Events, derives the margin (the old acknowledge is low at the core 11 cycles or more before the first new request at 140 MHz).

**Y2, a torn SHIFT copy.** The core copied the ring node's SHIFT register at the edge at which it set its enable, on four paths with no synchronizer, while a ring reset clears that register at any time. The core now copies ``shift_held``, a ring-side copy that no reset clears and that follows SHIFT only at ring edges while ENABLE is 0 and the node is settled.

**Y3, logic behind the asynchronous reset branch.** ``core_settled``, ``snap_ready`` and ``beam_valid`` clear at once when ``rst_n`` falls, and they fed the weight copy, the event start, the core enable, the beat register and the output pointers, whose registers, three clock gates and macro writes are cleared only by the synchronized reset two edges later. The weight copy and the event start now take only the wait (cleared by the synchronized reset), the core enable and the writer's ready take ``core_running``, a settle window on the synchronized reset, and the writer and the output stage take ``ready_internal`` and ``valid_internal``, copies of their port registers with the same next value on the synchronized reset. The port registers keep their asynchronous clear. The specification, Reset branches, lists every register of the asynchronous branches and what takes it.

The locked testbench passes its 12 runs on the new RTL unchanged. The gate check judges the writer's beat gate against ``ready_internal``, by which its registers now load.

Checks that fail on release 2.2
-------------------------------

``make event-reset-sim`` (``tests/resets/event_reset_tb.sv``, written from the interface) sets up a frame error in flight, holds ``rst_n`` low across exactly two ``clk`` edges from 30 to 60 ns after it in 1 ns steps, raises a bin error right after the reset and reads ERROR 300 ring cycles later, 31 trials at a random ring phase in each build. On the release 2.2 RTL::

    LANES 6: 31 of 31 trials valid, FRAME_ERROR counted in 27, BIN_ERROR lost in 5 (fall at 30 36 37 38 43 ns after edge A+1)
    FAIL  events across a core reset, LANES 6, /var/cache/berea-bf/resets_v22/rtl (exit 1, 0.1 s, log build/resets/resets_v22/lanes6.log)
    LANES 4: 31 of 31 trials valid, FRAME_ERROR counted in 29, BIN_ERROR lost in 6 (fall at 31 34 35 37 43 51 ns after edge A+1)
    FAIL  events across a core reset, LANES 4, /var/cache/berea-bf/resets_v22/rtl (exit 1, 0.1 s, log build/resets/resets_v22/lanes4.log)

Seeds 1 to 20 lost 3 to 10 trials per build on release 2.2 and none on release 2.3. With the ring phase pinned, the losses on release 2.2 lie in whole-cycle windows of the reset time for ring phases of 14.5 to 37.5 ns at edge A+1, up to 18 of 31 trials at one phase.

``make check-reset-paths`` (``scripts/check_reset_paths.py``) traces the synthesized netlist from every register that the asynchronous branch of either reset synchronizer clears. On the release 2.2 netlist::

    rule A (core reset, asynchronous branch into logic not cleared with it): 141 violations
    rule B (ring reset, asynchronous branch into the core clock domain): 4 violations
    reset paths: FAIL

Rule A found ``core_settled`` reaching the node's weight copy and event start (``weight_acknowledge``, ``write_valid``, ``second_pending``, ``write_entry``, ``second_entry``, the entry clock gate, ``event_request``, ``events_pending``, ``events_held``) and ``core_enable`` and ``core_shift``, ``snap_ready`` reaching ``beat_valid``, the beat clock gate and the stall flag, and ``beam_valid`` reaching the pointers, the credits, the output clock gate, the beam tags, ``frame_done``, ``core_busy`` and ``core_enable``. Rule B found the four SHIFT registers reaching ``core_shift``. On the release 2.3 netlist both rules give 0, ``core_settled`` reaches only the first stage of its synchronizer, and ``snap_ready`` and ``beam_valid`` reach only their ports. Edited netlists with one added path each failed once under each rule.

Layout runs
-----------

The change adds nine registers (``run_window``, ``core_running``, ``ready_internal``, ``valid_internal`` and four ``shift_held``), and the whole flow runs again from synthesis. The clock power estimates are ``make power-estimate POWER_STAGE=4_cts`` at the typical corner with the activity of T23's sign-off power check, which gives 4.72 mW for release 2.2's tree rebuilt from its commit (DEF md5 86806487, equal to L42's). "Sign-off" figures are ``signoff run --only slack,electrical,power`` on the routed layout and the project's clock report on its parasitics.

.. list-table::
   :header-rows: 1
   :widths: 8 36 28 28

   * - Run
     - Change
     - Tree
     - Verdict
   * - T23
     - the flow of release 2.2 on the new RTL
     - builder skew 48.6 ps, offset built within 33 ps; leaves 188 ``sg13g2_buf_8``, 112 ``sg13g2_inv_8``, 149 ``sg13g2_inv_4``, 24 ``sg13g2_buf_4``; 5.43 mW estimated
     - sign-off: clock power 5.273 mW (goal 4.7), skew 0.226 ns, setup +0.264 ns, lane 0's macro lead 0.802 ns (over 0.80)
   * - T24
     - slew aim of 0.10 ns at the registers (``-max_slew 0.1``)
     - builder skew 74.8 ps; 290 ``sg13g2_buf_8`` in the tree
     - more eight-times cells; its estimate was lost when the estimate's make rebuilt the tree with the default settings
   * - T25
     - ``-max_skew 0.15`` in place of 0.08
     - the tree of T23
     - no effect
   * - T26
     - leaf clusters on ``sg13g2_buf_4`` or ``sg13g2_inv_4`` (``-sink_clustering_buffer``)
     - builder skew 93.1 ps, offset short by 55 ps; 625 leaves of 5.2 registers on average; 5.10 mW estimated
     - the clusters split for the builder's own slew aim of 83.6 ps
   * - T27
     - both settings
     - builder skew 50.5 ps, offset short by 28 ps; 566 leaves, 547 of them four-times cells; 4.72 mW estimated; 0.154 ns after the trim on the global route
     - the ECO stopped on a flipped cell (below); with the ECO mended, sign-off: clock power 4.611 mW, skew 0.188 ns, setup +0.219 ns, macro leads 0.762 to 0.794 ns

Left to choose, the builder built the capture offset of the specification's Latency intents by sizing up the leaves of every register but the 384 capturing ones, which costs power at every edge. Release 2.2's tree came out at 4.574 mW because the builder, on that placement, built the offset only in part (short by 59 ps) with smaller leaves, and the trims did the rest; the new placement let it build the offset almost whole. T27 names the leaf cells and a slew aim for them that eight registers and a cluster's wire allow, and the trims again take up the offset.

The first ECO of T27 stopped on a placement check (DPL-0033) with two Metal1 shorts at the rails of ``_30188_`` (``sg13g2_and3_1``, lane 5). The ECO puts every unchanged cell back before it legalizes the new and resized ones, and it restored the location but not the orientation of a cell that the hold repair had moved and flipped. It now restores both, and its count of moved cells compares the orientation too. The rerun placed every cell in its row, ended with 0 router markers and 0 cells moved, and gave the DEF of md5 8ce886f0.

Setup at the slow corner is +0.219 ns, against +0.314 ns in release 2.2. The worst path is the lane multiply path again (lane 2, ``weight[10]`` to ``sum_q[20]``), whose weight registers carry the capture offset behind the lane's weight gate and launch 0.27 ns after the sum registers capture. The routed trim's measure on the flow's extraction put it at +0.342 ns, 0.12 ns above sign-off's, where release 2.2's flow and sign-off differed by 0.005 to 0.015 ns; the cause of the larger difference was not found.

Sign-off runs
-------------

L44 is the whole sign-off run with ``--record`` on a clean checkout of commit 32c147f, whose flow is that of T27: SIGNOFF PASS with 30 checks, the goals among them (clock power 4.611 mW against 4.7 mW, power 24.504 mW against 25.9 mW), and its DEF equals T27's (md5 8ce886f0). It took 39 minutes from the clean checkout. Every own check passed but the stall paths by name, which failed at both corners because it still named ``u_writer.snap_ready`` as the start of the stall term::

    stall term from snap_ready                      none      none
    FAIL  stall paths, slow corner (log build/paths/slow.log)

Commit 2d67e6d starts that path at ``u_writer.ready_internal``, and on the layout and parasitics of L44 the check then passes at both corners (the stall term from the writer's ready has +6.259 ns of setup and +0.451 ns of hold at the fast corner). The other own checks of L44::

    pass  starting utilization 0.522: cells 357159 + padding 23391 + macros 1078729 um2 over 2793069 um2 (wanted 0.52 within 0.005)
    reset paths: pass
    clock report: pass, clk skew 0.188 ns at the slow corner within the limit of 0.229 ns
    spare check: PASS, 304 free spare cells, 0 in use and 76 tie cells in 38 clusters
    pass  events across a core reset, LANES 6, rtl (0.1 s)
    pass  events across a core reset, LANES 4, rtl (0.1 s)
    macro leads: every macro at 0.64 ns or more, with every read met

The gate check passed its 14 runs, the handover run its three seeds, the mode-change simulations their six runs, the scan shift 9 chains in 431 shifts, and the equivalence jobs of the final netlist and of mutant 91 ended EQUIVALENT. The sign-off crossing check passed its 8 items with ``u_ring_node.shift_held`` in place of ``u_ring_node.shift``. The kit's extra DRC rules (X40, ``signoff run signoff/berea_bf_extra_rules.toml --only drc``) found no marker on the layout of L44: 862 rules, 1,096 s on four jobs.

The layout of L44 at each stage, from the stage reports of T27 (``make cts``, ``make grt``, ``make route``) and the routed-stage ECO's own measure, both on the flow's estimates and extraction:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Setup, slow
     - Hold, fast
     - Macro leads over drivers
   * - clock tree (placement estimates)
     - -0.084 ns
     - +0.079 ns
     -
   * - global route (trim: skew 0.154 ns)
     - +0.150 ns
     - +0.087 ns
     -
   * - routed, before the ECO
     - +0.294 ns (ECO: +0.275 ns)
     - +0.095 ns
     - 0.726 to 0.770 ns
   * - after the ECO (trim: skew 0.179 ns, 13 cells sized)
     - +0.342 ns
     - +0.096 ns
     -
   * - sign-off (L44)
     - +0.219 ns
     - +0.076 ns
     - 0.762 to 0.794 ns

On the routed stage of T27 the ``A_CLK`` slews were 0.035 to 0.069 ns and the timed leads over the capturing registers 0.695 to 0.809 ns. At sign-off the timed leads over the capturing registers are 0.752 to 0.839 ns (endpoint classes) and the read data hold at the fast corner +1.826 ns or more.

Release run and rebuilds
------------------------

L45 is the release run on a clean checkout of the release commit cb32bc0: ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff``. It built the DEF of L44 (md5 8ce886f0), gave SIGNOFF PASS with 31 checks at the release bars, the record check among them (21 figures within 2% of L44's), and passed every own check, the stall paths by name, the reset paths and the events across a core reset among them. ``make handoff`` built every view and read each back::

    constraints func slow_1p08V_125C: 253 port slacks compared (11 under a path delay bound), largest difference 0.1 ps (tolerance 2.0 ps)
    timing model slow_1p08V_125C: 253 port slacks compared (11 under a path delay bound), largest difference 2.0 ps (tolerance 5.0 ps)
    timing model fast_1p32V_m40C: 253 port slacks compared (11 under a path delay bound), largest difference 1.1 ps (tolerance 5.0 ps)
    == every check passed

The sign-off run took 46 minutes, with B21 and CI running beside it, and the hand-off 5 minutes. B21 rebuilt release 2.3 from commit cb32bc0 in a clean clone (``make release-rebuild RELEASE=2.3``, 28 minutes) with the DEF of L44 and L45. The tag v2.3 is on commit cb32bc0.

In L44 and L45 the four-state reset simulation ran in ``build/resets/current``, because the event reset run's make variable of the same name replaced its run folder, and the event run's clean-up then removed it; it passed in both runs on the final netlist. Commit 5341c9e gives the event run's variables a prefix of their own, and the simulation passes again in its own folder on the final netlist of L45.

CI (``.ci/run`` with an empty home folder) passed locally on commit 00f8cd4 and again on commit f41697c, in 35 minutes each with other runs beside it, and its final DEF equals L44's both times.
