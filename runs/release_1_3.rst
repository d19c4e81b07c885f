Release 1.3: spare cells and a rebuilt clock tree
=================================================

Release 1.3 puts a designed population of spare cells into a new layout of the release 1.2 design, so that a later functional change can be made in metal alone, and rebuilds the clock tree that set the skew of release 1.2. Function, RTL, testbench, vectors, ports, pins and outline are those of release 1.2, and the configuration keeps the frozen check against the pin frame of release 1.1. The whole sign-off run L25 (``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 6d34d9b) gave SIGNOFF PASS with 30 checks, the power goal and the frozen check among them, and every own check: floorplan, SRAM input drivers, the rule report (0 / 0 / 0 with the spares placed), the clock report, the scan shift and reset simulations, the spare check and the mode-change simulations.

Spare cells
-----------

The specification's Spare cells section derives the population: a cluster of one scan flop with reset and seven combinational spares (NAND, NOR, inverter, AND-OR, XOR, multiplexer, buffer) for each 100 registers of a unit, 36 clusters in the channel of each lane, channel M, the output strip and the ring node strip, 288 spare cells with 72 tie cells. ``flow/spares.tcl`` creates them after global placement, before the chains are stitched and the tree is built. The combinational spares, the ties and the tie nets are ``dont_touch``; the spare registers are not, and the tree builder takes them as sinks of their domain's ungated tree. The stitcher takes them by location, never as a synchronizer's first stage and never at a chain's end. The spare check (``make spare-check``, in ``make signoff`` and CI) lists them from the final layout by region and type, pin by pin, against the specification's table.

The first placement with spares (run P3) put the last cell of ring node cluster 5 0.5 um over its region's east edge, which the spare check found. The clusters are now centred on their points and kept 60 um inside the region. The first routed layout with spares (T2) failed the spare check with 40 items: repair had put inverter pairs on the long scan enable and scan data nets, and sized one spare register up to ``sg13g2_sdfrbpq_2`` on a 533 um scan detour. The check now follows buffers and inverters and fails only on an odd count, which also catches a spare clocked on an inverted clock (a case that the review found unseen), and it takes any drive of the scan flop with reset. It fails on a copy of the T8 layout with one spare's scan enable moved behind an odd inverter.

Clock tree
----------

The project's clock report of L20 gave 0.381 ns of skew at the slow corner. The clock branch report (``scripts/clock_branches.tcl``, now part of the clock report) groups the registers by the clock gate above them. In L20 the registers of lane 5 arrived 0.166 to 0.199 ns after the mean, because the tap of lane 5's weight macro slowed them by 0.157 ns and the gate was moved up the tree only where delay buffers had been added. Lanes 1 and 4 arrived up to 0.164 ns early.

Candidates were screened on the clock-tree database before routing. With wires estimated from placement, the branch report of L20's tree ranked its 43 branches with a rank correlation of 0.69 against the routed, extracted layout (three of the five earliest and all five latest in common). Estimated from a global route of the same database, the correlation was 0.83 (four and five), and the extracted offsets were 1.22 times the screened ones. The global route was therefore the screen, and each candidate that was taken was judged on a routed layout with the sign-off run's extracted parasitics (``signoff run --only parasitics,slack,clocks,electrical`` and the project's clock report). All candidates start from the same placement with spares.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - Run
     - Tree
     - Skew, screen (ns)
     - Skew, extracted slow / fast (ns)
     - Macro lead, extracted slow (ns)
     - Hold, fast (ns)
   * - L20
     - release 1.2: builder bound 0.15 ns, no balance
     - 0.313
     - 0.381 / 0.212
     - 0.70 to 0.79
     - +0.030
   * - T0
     - builder 0.15 ns, gates hung again by offsets from placement estimates; the first try stopped on a ``dont_touch`` tap buffer (ODB-0362)
     - 0.382
     -
     -
     -
   * - T1
     - builder 0.15 ns with the macro tap fix
     - 0.308
     -
     -
     -
   * - T2
     - builder 0.08 ns with the macro tap fix
     - 0.256
     - 0.268 / 0.140
     - 0.742 to 0.800
     - +0.071
   * - T3
     - builder 0.05 ns: a weight macro led by only 0.47 ns
     - 0.645
     -
     -
     -
   * - T4
     - builder 0.15 ns, leaf nets and gates hung again twice, offsets on a global route, taps by placement estimates
     - 0.367
     -
     -
     -
   * - T5
     - as T4 with builder 0.08 ns, gates only, top level then each gate
     - 0.368
     -
     -
     -
   * - T6
     - as T5, top level only
     - 0.418
     -
     -
     -
   * - T7
     - as T5 with builder 0.15 ns
     - 0.570
     -
     -
     -
   * - T8
     - builder 0.08 ns, top-level gates hung again with every candidate judged on a global route (L24)
     - 0.309
     - 0.205 / 0.127
     - 0.741 to 0.811
     - +0.061
   * - T9
     - as T8, then each nested gate; stopped in its first level, for time
     -
     -
     -
     -
   * - T10
     - as T8 with screened candidates, then macro leads judged on a global route (L25)
     - 0.277
     - 0.229 / 0.136
     - 0.724 to 0.765
     - +0.079
   * - T11
     - T10's code with the builder bound at 0.15 ns, to check the bound
     -
     - 0.296 / 0.235
     - 0.701 to 0.815
     - +0.089

The skews screened on a global route are those of the clock branch report at the slow corner. The screen ranked the branches of L20 as extraction did, but its skew, the spread of single registers, did not rank the three routed candidates T2, T8 and T10 as extraction did (0.256, 0.309 and 0.277 against 0.268, 0.205 and 0.229). It served to set aside candidates that were far off (T3 to T7), and every candidate that was kept was judged on the routed, extracted layout. Every tap chosen by placement estimates moved its branch by a different amount on the global route than intended, and the balance made the screened skew worse (T4 to T7). Judged on the global route itself, the top-level gates came within -0.049 to +0.071 ns of the mean (T8). The tree builder's own bound of 0.08 ns helps, and 0.05 ns leaves it room that the macro taps then undo (T3).

T8, taken as run L24, gave SIGNOFF PASS and every own check with 0.205 ns of skew, but its four snapshot macros led their registers by 0.807 to 0.811 ns, above the 0.80 ns end of the range in the specification's Macro timing section. Placement estimates put those leads at 0.70 ns and a global route at 0.74 to 0.78 ns. T10 judges the macro leads on a global route after the balance and ranks each hang's candidates by placement estimates before the global route judges the best eight. Its leads are 0.72 to 0.77 ns, inside the range, its skew 0.024 ns larger than T8's, its shift hold 0.018 ns better, and its clock tree stage took 5 minutes in L25 against 18 in L24 (both with other runs beside them). T10 was taken: it meets every range of the specification, where T8 gives up the macro lead range for 0.024 ns of skew, which has no limit. L25 is T10's code on a clean checkout, and its DEF equals T10's. T11 ran T10's code with the tree builder's earlier bound of 0.15 ns: 0.296 ns of skew and a lead of 0.815 ns, so the tighter bound is kept.

In L25 the branch means of ``clk`` lie from 0.111 ns before to 0.099 ns after the clock's mean at the slow corner (L20: 0.164 before to 0.199 after), the earliest registers are those of lanes 2 and 4 and the latest those of the output stage, the ring node's entries and the reader. The project's clock report, on the sign-off run's extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``clk``
     - L20 (release 1.2)
     - L25 (release 1.3)
   * - register arrivals, slow corner
     - 1.838 to 2.218 ns, mean 2.019
     - 1.827 to 2.056 ns, mean 1.953
   * - skew, slow / fast
     - 0.381 / 0.212 ns
     - 0.229 / 0.136 ns
   * - insertion delay, mean, fast
     - 0.890 ns
     - 0.830 ns
   * - macro clock lead, slow / fast
     - 0.70 to 0.79 / 0.29 to 0.34 ns
     - 0.72 to 0.77 / 0.30 to 0.37 ns
   * - hold, func slow / func fast / shift fast
     - +0.247 / +0.082 / +0.030 ns
     - +0.248 / +0.079 / +0.079 ns
   * - setup, func slow / shift slow
     - +1.114 / +4.645 ns
     - +1.275 / +4.103 ns
   * - ``ring_clk`` skew, slow
     - 0.024 ns
     - 0.022 ns

The lower skew cost no macro lead, and hold in shift mode, where release 1.2 had its worst margin, gained 0.049 ns. The worst hold path of L25 in both modes runs from the port ``snap_bin[1]`` to the writer's ``beat_bin[1]`` register (+0.079 ns at the fast corner). In T2 it ended at a spare register at the end of a long scan detour. The clock rule report counts 278 trunk nets of ``clk`` and 12 of ``ring_clk`` and no trunk wire off Metal4 and Metal5.

Power
-----

The sign-off power check gives 19.279 mW in L25 against 18.834 mW in L20, inside the goal of 21.3 mW. Clock power rose from 3.460 to 3.739 mW and sequential power from 6.911 to 7.070 mW, combinational and macro power stayed (5.876 to 5.883, 2.587 to 2.587 mW), and leakage stayed at 0.081 mW. The 36 spare registers take 0.177 mW at their clock pins, and the 18 leaf buffers that clock only spare registers 0.099 mW, so the spares cost 0.28 mW of the 0.44 mW rise. The 360 spare and tie cells leak 0.07 uW. The rest is the rebuilt tree, whose balance adds buffers above the early gates.

Release run
-----------

Run L26 is the release run of release 1.3: ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` on a clean clone of commit 0721713, which carries L25's record and the documents of the release, with the build folder under ``/var/cache``. Its DEF equals L25's (md5 5350a35b). The sign-off command gave SIGNOFF PASS with 31 checks at the release bars, the record check among them (each of the recorded figures of L25 within its bound), and every own check passed, the spare check, the clock branch report and the mode-change simulations among them. It took 66 minutes with CI and a release rebuild beside it::

    PASS  frozen       4 of 4 items passed, 236 s
    PASS  power        4 of 4 items passed, 735 s
    PASS  drc          3 of 3 items passed, 1552 s
    PASS  lvs          11 of 11 items passed, 1785 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS berea_bf: 31 passed; not applicable: rebuilt, levels, faults
    spare check: PASS, 288 spare cells and 72 tie cells in 36 clusters
    clock clk: 2792 registers in 43 branches, arrivals 1.827 to 2.056 (mean 1.953), skew 0.229

Its figures equal L25's: 19.279 mW, setup +1.275 ns (func, slow), hold +0.079 ns (fast, both modes), skew 0.229 ns slow and 0.136 ns fast. Its mutant draw differs from L25's: 28 of 30 and 18 of 20 caught, survivors 14, 21, 91 and 108, each a survivor of release 1.2's draws whose verdict and project test stand in the `mutants`_ record.

``make handoff`` built the hand-off views into ``build/handoff`` and read each back: the abstract against the GDS, the netlist with 25,257 instances (the 288 spares and 72 ties among them), the hand-off constraints of both modes at the three corners against the project's constraints (largest difference 0.1 ps over 253 ``func`` and 282 ``shift`` port slacks, tolerance 2 ps), and the timing models against the routed design (largest difference 2.9 ps at the slow corner and 1.0 ps at the fast, tolerance 5 ps). The rule report in the views counts 0 / 0 / 0.

Run B14, ``make release-rebuild RELEASE=1.3`` once ``scripts/release.mk`` named the release commit, cloned the repository, checked out commit 0721713 in a work tree of the clone under ``build/releases/1.3``, ran its ``make final`` with a clean environment and printed ``release 1.3: DEF md5 5350a35bb81e86fea1a3d87b54df63bc equals the release run's`` after 16 minutes. CI on commit 0721713 (``.ci/run`` with an empty home) passed in 24 minutes beside L26.

The tag v1.3 names commit 0721713.

Runs
----

- P3: placement with spares, commit a038cfa.
- T0 to T11: the clock tree candidates above.
- B13: release 1.2 rebuilt from commit 59d9f6d in a clean clone (``make release-signoff RELEASE=1.2``): DEF md5 d83a4ebc, equal to that of L20 and L22, and its own ``make signoff`` gave SIGNOFF PASS with 30 checks (lock, rebuilt, levels and faults not applicable, since the clone lies outside the workspace) and every own check.
- L23: the first whole run of release 1.3 (commit 417e392), stopped in the clock tree step once the review showed that its spare check would fail (above).
- L24: whole sign-off run of commit 903f56e (T8's tree): SIGNOFF PASS with 30 checks and every own check, skew 0.205 ns, snapshot macro leads 0.807 to 0.811 ns.
- L25: whole sign-off run of commit 6d34d9b (T10's tree), the release layout.
- L26: the release run of commit 0721713, above.
- B14: release 1.3 rebuilt from commit 0721713, above.
- X25: the kit's extra DRC rules on the L25 layout (``signoff run signoff/berea_bf_extra_rules.toml --only drc -j 6``): no marker in any deck, drc PASS in 3,005 s (`extra rules`_).

.. _extra rules: extra_rules.rst
.. _mutants: mutants.rst
