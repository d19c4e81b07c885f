Release 1.4: the stall flag, made with metal only
==================================================

Release 1.4 adds STALLED, bit 4 of ERROR, which reports a snapshot beat that the source offered and the running engine held off. The subbanding unit upstream holds only a few beats, so such a beat is close to being lost, and software had no way to see it. The chip's base layers are made from release 1.3, so the change is made with metal alone from the spare cells of release 1.3: every cell of the 1.3 layout stays the same cell in the same place. The RTL, bench and scripts of release 1.3 stay as they are, so that ``make`` still rebuilds the 1.3 database. The change is ``eco/rtl.patch`` (the top and the ring node) and ``eco/bench.patch`` (bench, model and run list), which ``make`` applies to a copy in ``build/eco/src``. Sign-off of 1.4 uses ``signoff/berea_bf_1_4.toml``, with the locked limits, a ``[frozen]`` table on the rebuilt 1.3 DEF and its own goals.

Run L27 is the whole sign-off run of release 1.4 (``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 91eff0f). Runs K1 to K6 are the trials of the ECO stage that decided its form, and Q1 and Q2 the equivalence runs of the 1.3 netlist against the 1.4 RTL.

The function
------------

A beat is held off at a rising edge of ``clk`` at which ``snap_valid`` is 1 and ``snap_ready`` is 0, and it counts when the core's enable was set through both cycles before that edge (Berea-BF interface, Registers). The enable rises only while the core has no work, so ``core_busy`` is high at an edge where the enable is high exactly when the enable was also high at the edge before, and the RTL needs no register for the rule::

    assign stalled = snap_valid && !snap_ready && core_enable && core_busy;

The event joins the other core events as bit 4 of the pending and held flags and of ERROR, with the same handshake, clear and reset rules as SATURATED. Synthesis of the 1.4 RTL gives three more registers than release 1.3 (3,067), ``events_pending[4]``, ``events_held[4]`` and ``error[4]``, and the rest of bit 4 has the structure of bit 3.

The edits
---------

``flow/stall_edits.tcl`` names each spare's new function and the pins that leave their tie cells; the specification's table Spare cells in use lists the 18 spares. Each cluster was chosen by the wire it needs, as the sum over the nets that its gates join of the distance from the cluster to the nearest cell on each net (release 1.3 layout, cell centres):

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Logic
     - Cluster, and the sum over the nets it joins
     - Next cluster
   * - stall term (NAND, NOR, AND-OR, buffer)
     - memory_0 in channel M, 990 um over four nets
     - memory_1, 1,167 um
   * - ``events_pending[4]`` and the no-pending term
     - ring_node_5, 481 um over three nets
     - ring_node_4, 627 um
   * - ``events_held[4]``
     - ring_node_4, 199 um (ring_node_5, at 159 um, has no second register)
     - ring_node_3, 258 um
   * - ``error[4]``, its set, clear and read terms
     - ring_node_3, 652 um over seven nets, the nearest with a register on ``ring_clk``; the clear term's NAND and the read term's NOR from ring_node_4, nearer the ERROR write and read logic (489 um)
     - ring_node_2, 1,171 um

Before the edits, ``scripts/eco_nets.py`` checks by simulation of the rebuilt 1.3 netlist, over 4,096 patterns steered to the stall terms, the event handshake and the ERROR address, that each of the 14 start nets that the edits join carries the function that the edits assume (core enable, ``core_busy``, ``snap_ready``, ``snap_valid`` after its input buffer, the core reset, the handshake's busy, no-pending and start terms, the ERROR write, the counted event, the first read byte, the ERROR address, bit 4 of the forwarded byte, and a branch of the ring reset). A net stated with another net's function (``_00891_`` as the ERROR address) failed it in 1,185 of 4,096 patterns, and a joined net with no stated function failed it too. Bit 4 of the forwarded byte is 0 whenever an ERROR read sends its first byte, which the check's function includes, so the read path ORs STALLED into it with the cluster's XOR.

The ECO stage
-------------

The stage (``flow/spare_eco.tcl``, run by ``make final`` as the flow variant ``stall``) starts only from a rebuilt 1.3 database whose DEF equals release 1.3's (md5 5350a35b) and stops otherwise. It releases ``dont_touch`` on the spares and tie nets that it changes and sets it again after the edits, reconnects the pins, and routes only the nets whose pins changed. A net that lost a pin loses its wires, since they still reach that pin; a net that only gained pins keeps its wires, and the router adds the branches. New nets and nets routed anew keep to Metal2 and Metal3. Every other wire within 20 um of a changed net's cells is held as fixed special wiring while the router works and put back after it, except the wires that cross a used spare, which the router must be free to move to reach the spare's pins. The stage then checks that every cell of the start, fill and decap included, has its master, place and orientation, lists each net whose wiring changed, and stops if a clock net moved. In L27::

    eco: 10 of them lost a pin and are routed anew: _00941_ _02269_ spare_memory_0_high spare_memory_0_low ...
    eco: 25 nets without wires on Metal2-Metal3
    eco: 5213 nets held in -7.0 720.9 743.4 1426.2 um
    eco moved: u_ring_node.weight_word\[4\], which the edits do not touch
    eco changes: 0 cells added, 0 resized, 0 removed, 0 moved; 41 nets rewired by the edits, 1 other nets moved, 0 of them clock nets
    eco after: slow setup wns   1.325 tns    0.000, hold wns   0.191 tns    0.000 ns
    eco after: fast setup wns   3.764 tns    0.000, hold wns   0.094 tns    0.000 ns
    eco after: setup ends below 0 0, hold ends below 0.05 ns 0, max slew 0, max capacitance 0, max fanout 0, antenna nets 0

The one net outside the edits that moved, ``u_ring_node.weight_word[4]``, runs on Metal2 over ``spare_ring_node_4_mux2`` and ``spare_ring_node_4_reg``, so it was among the 61 nets left free, and it moved to clear the new pins; its length went from 105.8 to 106.7 um. Five clock leaf nets cross used spares too and were left free, and none moved. The router reported no violation, and in L27 the global route put no jumper (K2 had two, against antennas). The stage takes about 10 s, and three runs of it gave the same DEF.

``scripts/wiring_diff.py`` compares the NETS sections of the 1.3 and 1.4 DEFs: 42 nets differ, the 41 of the edits and ``weight_word[4]``, 15 of them new. Their wire grows from 3,059 to 6,699 um. The longest is the stall term's wire from channel M to the ring node strip, 970 um on Metal2 and Metal3, for about 660 um between its ends, because it goes round the held wires.

Masks
~~~~~

``scripts/mask_diff.py`` compares the 1.3 and 1.4 GDS layer by layer (merged shapes, the kit's layer names). Eight masks change, each a new reticle:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Layer
     - Area that differs
     - Reason
   * - Via1, Metal2, Via2, Metal3
     - 1.0, 248, 4.4, 319 um2
     - the new nets, the nets routed anew and the new branches
   * - Via3, Metal4, Via4, Metal5
     - 0.9, 204, 0.2, 172 um2
     - new branches that the router laid on Metal4 and Metal5 on nets that keep their wires (``core_busy``, ``core_enable``, ``snap_ready``'s register output, ``snap_valid`` after its buffer, the ERROR address and write terms, the handshake terms, the counted event, ``assembly[4]``), and the Metal4 wire of ``_00941_``, routed anew after losing its pin

Metal1, TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer are unchanged; the frozen check holds TopVia1 and TopMetal1. Holding the nets that keep their wires to Metal2 and Metal3 as well was tried (K4): the router then routes such a net anew, wires and all, and removes its Metal4 and Metal5 wires, which changes the same four masks.

Trials
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Run
     - Stage
     - Outcome
   * - K1
     - first stages, stall term in memory_1, every changed net's wires destroyed, no layer setting; ``error[4]`` on the ring reset branch ``net5295``
     - the spares are ``dont_touch`` and refused the edit (now released and set again); with every neighbour held, a neighbour over ``spare_ring_node_4_mux2`` shut its output in (no access point), so wires over used spares are left free; then a fanout of 9 on ``net5295`` (limit 8), and ``net8351``, 5 loads and 37 um from the register, replaced it
   * - K2
     - as K1 with ``net8351`` (DEF md5 f744dbb1)
     - 8 masks differ; sign-off groups logic, layout and timing all pass but crossings, which lacked an entry for ``events_held[4]`` in its spare register (added, `Sign-off`_)
   * - K3
     - every changed net held to Metal2 and Metal3
     - rewired nets off Metal4 and Metal5, but six joined nets lose their Metal4 and Metal5 wires, so the same 8 masks differ
   * - K4
     - only nets that lost a pin lose their wires, all changed nets held to Metal2 and Metal3
     - the nets that kept their wires are routed anew whole, as in K3
   * - K5
     - nets that keep their wires left free; the global route's capacity on Metal4 and Metal5 taken away in a second try
     - the same DEF both times (md5 a2a5315e): old wires kept, new branches partly on Metal4 and Metal5; the capacity setting changed nothing
   * - K6
     - as K5 without the capacity setting, stall term in memory_0, the cluster nearest its logic
     - DEF md5 3f81a70c, the release layout; the stall wire 970 um against 1,291 um, new branches on the joined nets 796 um against 1,126 um

Sign-off
--------

L27 gave **SIGNOFF PASS** with 30 checks, frozen and the goals among them, and every own check passed::

    PASS  crossings    9 of 9 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 221 s
    PASS  frozen       8 of 8 items passed, 231 s
    PASS  rtl          7 of 7 items passed, 802 s
    PASS  lvs          11 of 11 items passed, 1374 s
    PASS  drc          3 of 3 items passed, 1561 s
    PASS  mutants      2 of 2 items passed, 1594 s
    PASS  routing      6 of 6 items passed, 1895 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS berea_bf_1_4: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check compared the final DEF with the rebuilt 1.3 DEF and kept ports, base layers, clock tree, pins, pin order and outline, and the TopVia1 and TopMetal1 shapes. It counts 42 rerouted nets, the 42 of ``scripts/wiring_diff.py``. The goals hold: no cell added, removed, resized or moved, power 19.278 mW against 21.3 mW on the locked workload, SATURATED and STALLED within 12 ring cycles against 16. ``events_held[4]`` is ``spare_ring_node_4_reg``, so the crossing check names that register in its own qualified entry, with the reason of the other held event bits.

Equivalence was proved against the synthesis of the 1.4 RTL (``equiv``), and the ``rtl`` check compared the final netlist with the 1.4 RTL. The project's equivalence checker proves the final netlist equal to the 1.4 RTL in CI (``make equiv-final``, 11 s). On the 1.3 netlist against the 1.4 RTL it ended not equivalent (Q1, exit 1, 2.5 minutes), but its counterexample is at ``ring_out_data[2]`` after 1,504 frames from a free start state, with ``event_request``, ``events_held`` and ``forward_data[4]`` of the two designs differing, and not an ERROR read that differs in bit 4. A job from both resets (Q2, 900 s) ended undecided (exit 2), which counts as no evidence. So the patched bench's stall run was run at gate level instead (``make stall-gate-sim``, in CI): on the final netlist it passes, and on the 1.3 netlist 25 checks fail, 10 of them naming STALLED::

    CHECK FAILED [stalled] cycle 154496, 1343495.8 ns: STALLED with a frame start held off for half 0: ERROR reads 00000000, expected 00000010

The scan shift simulation flushed every chain of the final netlist, the three used spare registers among them (chain lengths as in release 1.3). The four-state reset simulation now checks, after both resets, the core reset alone and the ring reset alone, the five pending bits, the five ERROR bits and an ERROR read, and passes on the final netlist; it failed with ``error[4]``'s reset tied high and with the core reset term of ``events_pending[4]`` tied low. The mode-change simulations pass on the final netlist. The spare check passes on what remains (270 free spare cells, 18 in use) and failed on the 1.4 layout against a table that still counted ``spare_memory_1_buf`` as free (from before K6) and on the 1.3 layout against the 1.4 table.

The new paths by name, from ``make stall-paths`` on L27's parasitics (func mode, setup and hold slack in ns):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - compare from ``snap_valid`` to ``events_pending[4]``
     - +3.408
     - +0.840
     - +4.380
     - +0.246
   * - stall term from ``snap_ready``
     - +6.485
     - +1.357
     - +7.718
     - +0.466
   * - stall term from the core enable
     - +6.226
     - +1.549
     - +7.619
     - +0.532
   * - ``events_pending[4]`` to ``events_held[4]`` (event handshake bit)
     - +6.145
     - +0.808
     - +7.562
     - +0.295
   * - ``events_pending[4]`` to the event request
     - +5.760
     - +1.744
     - +7.415
     - +0.639
   * - ``events_held[4]`` to ``error[4]`` (crossing, 8 ns bound, no hold check)
     - +6.423
     -
     - +7.414
     -
   * - ``error[4]`` kept
     - +38.827
     - +0.678
     - +39.378
     - +0.249
   * - ERROR read path to ``forward_data[4]``
     - +37.896
     - +1.076
     - +39.074
     - +0.375

The compare from ``snap_valid`` has the 3.5 ns input budget of the snapshot port. The worst setup path of func at the typical and fast corners is an older one, from ``snap_valid`` to the writer's ``snap_ready`` register, which lost 0.16 ns (typical) and 0.08 ns (fast) because the stall term taps the net behind ``snap_valid``'s input buffer and adds 225 um of wire to it. The crossing check counts 169 crossings and passes with the entry for ``spare_ring_node_4_reg``.

Release 1.3 against release 1.4
-------------------------------

The README's table compares L25 with L27. In short: power 19.279 and 19.278 mW; setup of func +1.275 / +3.348 / +3.925 ns (slow / typical / fast) and +1.275 / +3.186 / +3.846 ns; setup of shift +4.103 / +5.646 / +6.497 and +4.100 / +5.645 / +6.496 ns; hold unchanged to the picosecond but shift typical (+0.181 and +0.180 ns), worst +0.079 ns at the fast corner in both; skew of ``clk`` 0.229 ns slow and 0.136 ns fast in both, since the tree is that of release 1.3; scan chains of the same lengths. The frozen check's goals count 0 cells added, removed, resized or moved, and 42 nets rerouted.

The sign-off mutation draw of L27 caught 28 of 30 and 18 of 20, with survivors 14, 21, 91 and 108; the gate check fails 14, 21 and 108 (and 111 of earlier draws) on the 1.4 sources, and 91 is proved equivalent (`mutants`_).

Design review
-------------

A reviewer who did not write the change tried it against 21 cases (I1 to I21 of the Berea-BF design review), with the runs of the patched bench, the project's checks and runs of the reviewer's own. Twenty hold. One fails (I4): a pulse on ``rst_n`` that falls and rises between two rising edges of ``clk`` reaches only the asynchronous branch of the core reset, because the sampling stage of the reset synchronizer never sees it. ``snap_ready``, ``beam_valid`` and the settle window clear, the writer's frame and the core's enable survive, and the beats held off while ``snap_ready`` is low set STALLED, which the interface said could not happen after ``rst_n`` falls. Pulses of 1, 2 and 3 ns between edges set STALLED on the patched RTL and on the final netlist, and pulses of 6 and 20 ns across one and two edges did not. The partial reset is as old as release 1.0, and on the 1.3 netlist the same pulse leaves ERROR at 0 only because no event is raised. The interface (Resets) and the integration notes now require ``rst_n`` to stay low across at least two rising edges of ``clk`` and say what a shorter pulse does; this was added after the release commit, and no metal fix was tried. The review also left three covers open: the hold-back of the enable by WEIGHT_PENDING is not exercised, ERROR is not read after a scan shift in the mode-change simulation, and a change of the held flags inside the setup window of a ring edge is argued, not simulated.

Release run
-----------

Run L28 is the release run on a clean clone of the release commit ad4be28 (``make signoff SIGNOFF_ARGS=--release``, then ``make handoff``). It rebuilt release 1.3 with the release DEF (md5 5350a35b), made the same 1.4 DEF as L27 (md5 3f81a70c), and gave **SIGNOFF PASS** with 31 checks at the release bars, the record check against L27's figures among them::

    PASS  frozen       8 of 8 items passed, 279 s
    PASS  routing      6 of 6 items passed, 2033 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS berea_bf_1_4: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed, in 53 minutes with the sign-off run: the spare check, the scan shift and four-state reset simulations, the mode-change simulations, the gate check and handover run on the 1.4 sources, the three equivalence jobs (the final netlist equal to the 1.4 RTL, the 1.3 netlist not equivalent, mutant 91 equal), the gate-level stall run (BENCH PASS on the final netlist, 10 failed STALLED checks among 25 on the 1.3 netlist) and the new paths by name. The mutation draw left 14, 21, 91 and 108, as in L27.

``make handoff`` built every view and read each back in 8 minutes. The LEF, the GDS against the abstract, the netlist (25,257 instances, 22 signal ports) and the stand-alone constraints (every port slack within 0.1 ps of the project's constraints in both modes at three corners) passed. The timing models failed their comparison with the routed design on one port each, which is a miss of this release::

    timing model slow_1p08V_125C: 253 port slacks compared (11 under a path delay bound), largest difference 26.5 ps (tolerance 5.0 ps), the timing model from -2.9 to +26.5 ps against the routed design; FAIL, 1 differ
      snap_valid hold: 0.8558 ns with the routed design, 0.8823 ns with the timing model (+0.0265 ns)
    timing model fast_1p32V_m40C: ... largest difference 8.9 ps ...; FAIL, 1 differ
      snap_valid hold: 0.2520 ns with the routed design, 0.2609 ns with the timing model (+0.0089 ns)

The hold path of ``snap_valid`` that binds is now the new one, to ``events_pending[4]`` through the stall term's long wires, where in release 1.3 it ended at a register beside the input buffer, and the model states it 26.5 ps (slow) and 8.9 ps (fast) optimistic. The cause was not found: the sign-off timing of the block has the same path with +0.840 ns and +0.246 ns of hold slack, and a run without the timing derates moved it by far more than the difference, so the derates alone do not explain it. The tolerance stays at 5 ps; the integration notes tell the chip to take the block's hold figure for ``snap_valid`` less 27 ps until the model is mended. Every other port is within 2.9 ps, as in release 1.3.

Run B15 rebuilt release 1.4 from commit ad4be28 in a clean clone (``make release-rebuild RELEASE=1.4``): the DEF equals L27's and L28's. Run X27 ran the kit's extra DRC rules on the L27 layout and found no marker (`extra rules`_). CI passed on commit c0d3c21, which holds the release commit and its rebuild entry, in 23 minutes.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Run
     - What it decided
   * - K1 to K6
     - the form of the ECO stage (Trials above); K6 is the release layout
   * - S1
     - sign-off groups logic, layout and timing on the K2 layout: every check but crossings passed, which lacked the held bit's entry
   * - Q1
     - equivalence of the rebuilt 1.3 netlist with the 1.4 RTL (``make equiv-release-1.3``): not equivalent at ``ring_out_data[2]``, 2.5 minutes
   * - Q2
     - the same from both resets (mode reset, 900 s budget): undecided, no evidence
   * - L27
     - whole sign-off run of commit 91eff0f, ``--record``: SIGNOFF PASS with 30 checks, every own check, 49 minutes on 8 jobs
   * - X27
     - the kit's extra DRC rules on the L27 layout: no marker, 42 minutes
   * - L28
     - release run of commit ad4be28: same DEF, SIGNOFF PASS with 31 checks, every own check, every view read back; the timing models miss the 5 ps tolerance on ``snap_valid`` hold (26.5 ps slow, 8.9 ps fast)
   * - B15
     - release 1.4 rebuilt from its commit in a clean clone: DEF equal to L27's

.. _mutants: mutants.rst
.. _extra rules: extra_rules.rst
