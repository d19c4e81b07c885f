Release 1.2: power recovery on a new layout
===========================================

Release 1.2 lowers the power of Berea-BF with the same function, ports, interface, outline and pins. The goal was at most 21.3 mW over the workload of the locked testbench, 20% below the 26.63 mW of release 1.1 (run L13), as the sign-off command's power check measures it. Run L20, the whole sign-off run of release 1.2 (``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit e57a954), gives 18.83 mW and SIGNOFF PASS with 30 checks, the power goal and the frozen check among them, and every own check of the project passes.

The testbench and its vectors are those of release 1.1 and stand in the lock, so the workload is the same in both runs. The first commit of the release (4dab5b5) folded the patches of release 1.1 into the tree. The power record of release 1.1 (`power 1.1`_) came next, and each RTL change below takes its reason from it.

.. _power 1.1: power_1_1.rst

RTL changes
-----------

The record found 4.9 mW in registers that are clocked in every cycle but load only now and then, and 2.77 mW in the lanes' product registers, a pipeline stage that the worst path did not need. Commit 679d7e2 made both changes, and commit e57a954 moved four of the lanes' new gates behind the lane gate (see Clock tree below).

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Registers
     - Clocked now
     - L13 (mW)
     - L20 (mW)
   * - lanes ``result`` (312)
     - at a group's finish or a chain shift
     - 0.952
     - 0.234
   * - lanes ``memory_write_data`` (192), ``memory_address`` (54)
     - for a weight write, for any macro access
     - 0.864
     - 0.138
   * - lanes ``weight`` (192)
     - in the cycle after a weight read
     - 0.826
     - 0.570
   * - lanes ``product_*`` (480)
     - removed, the products feed the sum register
     - 2.772
     - 0
   * - reader ``read_word`` (192)
     - each word in the cycle after its macro's read
     - 0.622
     - 0.152
   * - output ``merge_*``, ``rounded_*``, ``beam_data`` (136)
     - with a valid result, with a transfer
     - 0.599
     - 0.159
   * - writer ``beat_data``, ``memory_write_data``, ``memory_address`` (105)
     - with a beat taken, with a macro write
     - 0.425
     - 0.041
   * - ring node ``write_entry``, ``second_entry`` (88), ``staged`` (176)
     - for a copy, an advance or a reset; when a word is staged or handed over
     - 0.629
     - 0.000 (no weight load in the window)

The new gates open exactly as the registers behind them must load. The own gate check (``make gate-check``, in CI) binds assertions into the RTL for the bench's twelve runs, and each asserts that a gated register holds, where it is used, the value that an ungated register would hold. Each assertion was seen to fail on a copy of the RTL with one enable changed. The review cases G1 to G12 of the design review were worked through by an engineer who did not write the change, with their tests.

Layout
------

The layout is new, from the scripts of release 1.1, with three changes:

- The die comes from the outline of release 1.1 and not from the cell area (``FLOORPLAN_FRAME``), because the chip has placed that block. ``signoff/frames/berea_bf_1_1.def`` holds the outline, rows, macros and pins of the release 1.1 DEF (md5 41694e02), written by ``scripts/pin_frame.py``, and the ``[frozen]`` table of ``signoff/berea_bf.toml`` keeps ports, pins, pin order and outline against it. The macro and pin placement that the floorplan script derives from that die equal those of release 1.1. With 28,000 um2 less of standard cells, starting utilization is 50.9% against 52%, listed in ``signoff/pending``.
- Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) fill every gap of four sites or more in the fill step, as run D1 had found clean, and fill cells the rest. Run L17 (commit 301291a) gave SIGNOFF PASS but failed the project's rule report: 3,818 padded cells had a decap cell in their padding site, which the rules admit only for fill cells. ``flow/decap_padding.tcl`` now puts a fill cell into every free padding site before the fill step and before the ECO stage's refill, and L18 and L20 count 0. In L20 the decap cells leak 0.073 mW of the 0.081 mW of leakage, and the static drop is 0.053% (0.63 mV) against 0.11% in release 1.1.
- The tree builder and the clock scripts are unchanged. Their macro taps hang each weight macro from its lane gate and delay the gate's other loads, so that the macro is clocked 0.70 ns ahead of the registers that launch into it (specification, Macro timing). In run L18 (commit a4c8a83) the lanes' new gates hung from the clock beside the lane gate, so the address and write data registers, which launch into the weight macro, were not among the gate's loads. The taps delayed the lane's other registers instead, the weight macros led by only 0.33 to 0.67 ns, and the skew at the registers reached 0.592 ns. With the four gates behind the lane gate (commit e57a954) the leads are 0.70 to 0.79 ns at all ten macros and the skew is 0.381 ns, against 0.220 ns in release 1.1.

Ideas judged before routing
---------------------------

``make power-estimate`` reads a stage's database with the workload activity of a sign-off run and reports the typical-corner power (estimated parasitics, so its level differs from sign-off's, and only differences count). Clock buffers take their activity from the gate or port above them, so trees of different builds compare fairly. Each idea ran on the clock-tree database of run L16, the first layout of release 1.2, whose power check gave 19.10 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Idea (run)
     - Estimate (mW)
     - Timing
     - Taken
   * - as built
     - 17.37
     - WNS +1.152 ns at the tree
     -
   * - power-aware sizing, ``repair_timing -recover_power 100`` after the tree (C1)
     - 17.21, combinational 6.11 to 5.98
     - WNS +0.498 ns
     - no: 0.9% for 0.65 ns of setup slack
   * - tree of ``sg13g2_buf_2`` and ``sg13g2_buf_4`` only (C2)
     - 17.75, clock 3.68 to 4.02
     - insertion 3.74 to 3.83 ns against 1.55 to 1.73 ns
     - no
   * - the tree builder's level balancing for gated branches (C3)
     - unchanged
     - the same tree (1.55 to 1.73 ns, skew 180 ps by its own estimate)
     - no effect

Sign-off
--------

L20 gave SIGNOFF PASS in 19 minutes on 8 cores, and every own check passed (floorplan with the utilization miss listed, SRAM input drivers, rule counts 0 / 0 / 0, clock report, scan shift through all nine chains, four-state reset)::

    PASS  frozen       4 of 4 items passed, 98 s
    PASS  power        4 of 4 items passed, 371 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS berea_bf: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - L13, release 1.1
     - L20, release 1.2
   * - power over the workload (typical corner)
     - 26.63 mW
     - 18.83 mW
   * - sequential, combinational, clock, macro
     - 13.29, 5.78, 4.97, 2.59 mW
     - 6.91, 5.88, 3.46, 2.59 mW
   * - synthesized logic cells, registers, clock gates
     - 19,859, 3,552, 8
     - 19,102, 3,064, 43
   * - placed cells, cell area
     - 26,103, 437,111 um2
     - 24,878, 399,355 um2
   * - setup slack func, slow / typical / fast
     - +1.736 / +3.358 / +3.936 ns
     - +1.114 / +3.381 / +3.966 ns
   * - hold slack func, slow / typical / fast
     - +0.249 / +0.151 / +0.087 ns
     - +0.247 / +0.147 / +0.082 ns
   * - setup slack shift, slow / typical / fast
     - +4.688 / +6.107 / +6.831 ns
     - +4.645 / +6.005 / +6.734 ns
   * - hold slack shift, slow / typical / fast
     - +0.303 / +0.180 / +0.090 ns
     - +0.296 / +0.138 / +0.030 ns
   * - clock insertion at the registers, slow (mean)
     - 1.759 ns
     - 2.019 ns
   * - clock skew at the registers, slow (clock report)
     - 0.220 ns
     - 0.381 ns
   * - static drop, VDD
     - 1.33 mV (0.110%)
     - 0.63 mV (0.053%)
   * - clock trunk, padding and reserved track rule counts
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - scan chains 0 to 8 (flops)
     - 409, 408, 405, 405, 404, 406, 406, 405, 304
     - 345, 350, 347, 344, 343, 345, 346, 340, 304
   * - throughput, latency (workload run)
     - 16,384, 16,402 cycles
     - 16,384, 16,401 cycles
   * - SATURATED latency, worst of the trials
     - 12 ring edges
     - 12 ring edges
   * - coverage, lines and branches
     - 100%, 98.5%
     - 100%, 98.0%
   * - mutants caught, all / control
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20

The hold slack in shift mode at the fast corner fell to +0.030 ns. The flow repairs hold with a margin of 0.05 ns on its own extraction, and sign-off's extraction reads 20 ps less on scan paths between the lanes' gated branches, which hang at different depths of the tree.

Glitch power
------------

The power check leaves glitches out. Timed simulations of the busy part of a frame (`glitch 1.2`_) show the lanes' arithmetic with 7.2 mW of glitches in release 1.1 and 8.7 mW in release 1.2, whose sum register now takes the products straight from the multipliers (its inputs change 4.6 times per real change, against 1.6). Over the workload glitches would add about 7.3 and 7.7 mW (estimates), so release 1.2 stays 22% below release 1.1 with glitches counted, and about 17% with the SRAM access energy by count added as well (43.1 against 35.7 mW, estimates).

.. _glitch 1.2: glitch_1_2.rst

Release 1.1 rebuilt from its commit
-----------------------------------

Run B11 is ``make release-signoff RELEASE=1.1`` on this tree, which clones the repository, checks out commit 05af506 in a work tree of the clone under ``build/releases/1.1``, runs its ``make final`` with a clean environment and compares the DEF with that of the release run. It printed::

    release 1.1: DEF md5 41694e02b4531212ba51b2844b7aede8 equals the release run's
    SIGNOFF PASS berea_bf_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The release's own ``make signoff`` ran its configuration and its own checks, all of which passed, and the record check found 20 of 20 figures within 2% of L13's. The lock check had nothing to compare, because the clone lies outside the workspace that holds the lock. The rebuild and sign-off took 20 minutes.

Run B10 is ``make release-rebuild RELEASE=1.0`` on the same tree, the rebuild of release 1.0 from commit b6cb919, which took 3 minutes and printed::

    release 1.0: DEF md5 d7ab9f3cf2afab652e5ac5577c28ec47 equals the release run's

Its sign-off was not run again, since run L15 judged the same DEF. Once release 1.2 had its release commit, run B12, ``make release-rebuild RELEASE=1.2`` on commit fe8fbb4, rebuilt it from commit 59d9f6d in 3.5 minutes and printed ``release 1.2: DEF md5 d83a4ebc09c5ac1929280974a2c833bb equals the release run's``.

Release run
-----------

Run L21 was the first release run, ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` on a clean checkout of commit b9b4201, which holds L20's record. Its layout equals L20's (the same DEF), and the sign-off command gave SIGNOFF PASS with 31 checks, the record check among them (20 of 20 figures within 2% of L20's), with every own check passed::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS berea_bf: 31 passed; not applicable: rebuilt, levels, faults

The hand-off then failed its read-back of the Liberty models on one port::

    timing model slow_1p08V_125C: 253 port slacks compared (11 under a path delay bound), largest difference 16.3 ps (tolerance 5.0 ps), the timing model from -16.3 to +1.0 ps against the routed design; FAIL, 1 differ
      rst_n setup: 6.3656 ns with the routed design, 6.3493 ns with the timing model (-0.0163 ns)

The models raise the setup arcs of the reset and ``scan_in`` ports so that they carry the 8 ns bound with the clock latency. Each arc rose by the largest latency among the registers behind the port. ``rst_n`` reaches registers on branches of different depth, and the register with the least slack is not the one with the largest latency, so the arc came out 16 ps pessimistic. The arc must rise by the difference between the least slack with the latency credited and the least slack without it, and the model script now takes that (commit 1e01fdf). On the layout of L21 the read-back then passed every check, with the models within 1.6 ps (slow) and 0.9 ps (fast) of the routed design at all 253 port slacks.

Run L22 is the release run of release 1.2: ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` on a clean checkout of commit 59d9f6d, which carries that change and L20's record. Its DEF equals L20's again. The sign-off command gave SIGNOFF PASS with 31 checks at the release bars, the record check among them, every own check passed, and every hand-off view was read back, in 26 minutes::

    SIGNOFF PASS berea_bf: 31 passed; not applicable: rebuilt, levels, faults
    same_layout: build/handoff/berea_bf.def matches the database (144676 instances, 147 ports)
    check_netlist: 24888 instances and 22 signal ports in both
    constraints func slow_1p08V_125C: 253 port slacks compared (11 under a path delay bound), largest difference 0.0 ps (tolerance 2.0 ps)
    timing model slow_1p08V_125C: 253 port slacks compared (11 under a path delay bound), largest difference 1.6 ps (tolerance 5.0 ps)
    timing model fast_1p32V_m40C: 253 port slacks compared (11 under a path delay bound), largest difference 0.9 ps (tolerance 5.0 ps)
    == every check passed

The stand-alone SDC agreed with the project's constraints within 0.1 ps at every corner and mode (253 ``func`` and 282 ``shift`` port slacks). The Liberty models agreed with the routed design within 1.6 ps (slow) and 0.9 ps (fast) at every port, the reset and ``scan_in`` ports included, so no port is listed apart any more. This is release 1.2 of Berea-BF, at commit 59d9f6d, tagged v1.2.

What went unchecked
-------------------

The sign-off power leaves out glitches and most of the SRAM access energy, as in release 1.1 (see Glitch power and the power record). The power estimates of the layout ideas rest on estimated parasitics and on the activity of L16, and they were used only to compare. The sign-off bench cannot see a gate that opens more often than needed. The three power-only survivors of the mutation check are of that kind, and the project's gate check catches them (`mutants`_).

.. _mutants: mutants.rst
