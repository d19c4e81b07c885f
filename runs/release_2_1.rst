Release 2.1: the 140 MHz grade
==============================

Release 2.1 closes the release 2.0 function with ``clk`` at 7.143 ns (140 MHz) at the slow corner, as a drop-in for release 2.0: the outline, pin shapes, ports, registers and modes are those of release 2.0, and only the pipeline is one cycle deeper. Every other limit is unchanged, apart from the bound on the crossings and asynchronous inputs, which stays under one core period and so becomes 7.0 ns. The 115 MHz product takes the same layout.

Limits and sources
------------------

The limits, both constraint files, ``design.json`` (the bench's period), the four-state reset bench, the power record, the stall path report and the glitch delay script took 7.143 ns and the 7.0 ns bound in one commit (caf0100), so the lock and constraints checks passed again at once (CI on that commit). The sign-off configuration freezes ``ports``, ``pins`` and ``outline`` against the pin frame of release 2.0 and takes the power goal of 25.9 mW, the energy per cycle of 21.3 mW at 115 MHz.

What failed at 7.143 ns
-----------------------

Run R31 timed the layout of release 2.0 (run L31) with the constraints of release 2.1, by sign-off's timing checks alone. The endpoint class report (``make endpoint-classes``) gives 49 failing endpoints in four classes::

    class                     below  failing    worst  worst path
    snapshot_read               169       21   -0.226  u_snapshot_memory[1].u_macro/A_DOUT[29] -> u_reader.g_word[1].word[29]
    select_to_sum                56       22   -0.178  u_lane[2].u_mac_lane.input_select/Q -> u_lane[2].u_mac_lane.sum_i[19]/D
    first_to_result              50        3   -0.091  u_lane[5].u_mac_lane.sum_first/Q -> u_lane[5].u_mac_lane.result[25]/D
    shift_to_rounding             8        3   -0.124  core_shift[1]/Q -> u_output.rounded_q[25]/D

The snapshot reads lacked clock lead over their word registers: snapshot macro 1 led them by 0.310 ns and macro 3 by 0.535 ns as timed. The lane paths ran from ``input_select`` through the pair select of the weight register and the 12 x 8 multiplies into the sum register, and from ``sum_first`` through the accumulator add and its clear select into the result register. The output stage decoded the rounding step from ``core_shift`` in front of the rounding add.

Run L33 then synthesized and laid out the release 2.0 RTL at 7.143 ns with the flow of release 2.0. Synthesis and repair at the new period closed setup on their own (+0.088 ns at sign-off, the worst path from ``weight[18]`` through the pair select into ``sum_q[19]``), but three snapshot macros and two weight macros led their capturing registers by less than 0.64 ns (0.595 ns at the least). The RTL changes of the plan were still made, each for the path that the reports named, and they gave the margin that the later clock steps used.

RTL
---

- The lane's weight register loads a word with the element 2p and then moves its second pair down for element 2p + 1, so the multiplies take bits 15:0 and the pair select leaves the multiply path. The plan asked for the weight read one cycle earlier. With a one-cycle read path that read delivers word p + 1 while the register must still give the pair of element 2p + 1 of word p, so it needs a third pair (16 flops in each lane); the shifting register keeps the read where it was and adds no register. The load-or-shift select now stands between the weight macro's ``A_DOUT`` and the register, on the weight read path.
- The result register loads from the accumulators one cycle after the last sum. The latency of the workload run is 16,402 cycles (bound 16,416).
- The output stage registers its rounding step (15 bits) with each merged result behind the merge clock gate.
- The reader's sample select, no longer read, was removed.

The locked testbench passes all 12 runs on the new RTL, and the project's gate check was brought to the new registers and given a check of the pair that the multiplies take against the word read for each element (5,271,192 checks over the runs). Run L34 laid out the new RTL: +0.207 ns at sign-off, with the snapshot read of macro 2 at a timed lead of 0.576 ns. Its die came from 52% of the larger netlist (2,058.59 x 1,470.42 um), not from the frozen outline, so the floorplan script takes the die from the pin frame of release 2.0 again, which gives 52.4%.

Clock tree and macro leads
--------------------------

A new step at the end of the clock tree times each macro's lead over the registers that capture its read data on a global route at the slow corner, with the derates and the common path credit. A macro whose lead is below 0.72 ns is hung again from the tap that brings it nearest 0.77 ns, and then delay buffers go one at a time, up to four, at the output of the capturing registers' clock gate. L35 stopped in that step, because a second buffer could not be put in front of a held first one, and the buffers are now held after the last one. L36 had every timed lead at 0.80 ns or more and +0.284 ns of setup, but four buffers behind snapshot macro 0 put its word registers 0.46 ns after the mean of ``clk`` and the skew at 0.632 ns. From L37 on a short macro is hung again first. That moved only the weight macros of lanes 0 and 5, because no tap came nearer the target, and snapshot macro 0 took three buffers instead of four.

The skew did not come back to release 1.3's 0.229 ns. On the frozen outline the ungated registers alone spread from 1.848 to 2.278 ns in L37, as they did in release 2.0 (0.418 ns), and the registers behind the delay buffers lie up to 0.32 ns after the mean, so the skew is 0.460 ns. L38 also balanced the leaf buffers of the ungated tree on a global route, and the extracted spread grew to 2.457 ns (skew 0.626 ns, setup +0.199 ns), so that step was taken out again. Snapshot macro 0 keeps a lead of only 0.527 ns over its drivers, because no tap on its path to the clock port gives more on a global route, and that is why its word registers need three buffers. The clock cells were not brought back to the sizes of release 1.3.

Placement and global route
--------------------------

At detailed placement the flow's report gives -1.14 ns in L37, on the path from the core reset synchronizer into ``core_shift`` through the unbuffered synchronous reset net, which the repair after the clock tree buffers. After the tree, on the global route, the worst setup slack is +0.27 ns, within 5% of the period before detailed routing started, with 5 edges over the reduced capacity.

Endpoints before and after
--------------------------

The same endpoints at the slow corner on the layout of release 2.0 (R31) and on the candidate (L39, the layout of L37).

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 30

   * - Endpoints
     - Failing, R31
     - Worst, R31
     - Worst, L39
   * - snapshot word registers (21 reads)
     - 21
     - -0.226 ns
     - +0.348 ns
   * - lane sum registers (22 paths from ``input_select``)
     - 22
     - -0.178 ns
     - +0.427 ns, from the weight register
   * - lane result registers (3 paths from ``sum_first``)
     - 3
     - -0.091 ns
     - +2.556 ns
   * - output stage rounded registers (3 paths from ``core_shift``)
     - 3
     - -0.124 ns
     - +0.773 ns, from the merge register
   * - accumulator loop, by name
     - 0
     - +0.281 ns
     - +0.693 ns
   * - lane weight registers (weight macro read)
     - 0
     - +0.165 ns
     - +0.313 ns
   * - ``beam_ready`` to the credits
     - 0
     - +0.694 ns
     - +0.935 ns
   * - crossings and asynchronous inputs, 7.0 ns bound
     - 0
     -
     - +3.413 ns

Sign-off of the candidate
-------------------------

Run L39 (``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit a661056) rebuilt the layout of L37 bit for bit (DEF md5 230a47a8), gave SIGNOFF PASS with 30 checks, the frozen check (ports, pin shapes and outline against the pin frame of release 2.0) and the goals among them, and every own check passed. Its ECO stage rerouted one net and changed no cell::

    eco after: slow setup wns   0.301 tns    0.000, hold wns   0.159 tns    0.000 ns
    eco after: ... antenna nets 0, clock trunk nets off Metal4-Metal5 beyond pin access 0

From its report and the own checks::

    SIGNOFF PASS berea_bf: 30 passed; not applicable: rebuilt, levels, faults, record
    goals: power_mw 25.324 (at most 25.9), bench_frame_latency_cycles 16402 (at most 16416), die_area_um2 3.0114e+06 (at most 3.035e+06)
    frozen: ports 0 changes, pins 0 changes, outline 0 changes
    pass  starting utilization 0.523: cells 357194 + padding 23518 + macros 1078729 um2 over 2793069 um2 (wanted 0.52 within 0.005)
    clock trunk layers   0
    cell padding         0
    reserved tracks      0
    spare check: PASS, 304 free spare cells, 0 in use and 76 tie cells in 38 clusters
    macro leads: every macro at 0.64 ns or more, with every read met
    equivalence of the final netlist with the RTL (make equiv-final): equivalent, with scan_en and test_mode held at 0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (L31, 8.695 ns)
     - Release 2.1 (L39, 7.143 ns)
   * - Power (clock tree)
     - 20.120 mW (4.489)
     - 25.324 mW (5.316)
   * - Setup, func, slow / typical / fast
     - +1.326 / +3.292 / +3.828 ns
     - +0.313 / +1.809 / +2.402 ns
   * - Setup, shift, slow / typical / fast
     - +4.538 / +5.937 / +6.720 ns
     - +3.413 / +4.922 / +5.748 ns
   * - Hold, func, slow / typical / fast
     - +0.268 / +0.157 / +0.078 ns
     - +0.243 / +0.154 / +0.077 ns
   * - Hold, shift, slow / typical / fast
     - +0.243 / +0.140 / +0.059 ns
     - +0.299 / +0.171 / +0.077 ns
   * - Skew of ``clk``, slow / fast (clock report)
     - 0.418 / 0.233 ns
     - 0.460 / 0.261 ns
   * - Timed macro clock lead over the capturing registers, slow
     - 0.310 to 0.733 ns (R31)
     - 0.774 to 0.960 ns
   * - Signal wire length
     - 1,684,624 um
     - 1,690,507 um
   * - Static drop, worst rail
     - 1.12 mV
     - 1.77 mV

The setup slack in ``shift`` at the slow corner is the 7.0 ns bound from ``u_ring_node.shift`` to ``core_shift``, which both modes time. The power goal holds with 0.58 mW to spare: the clock tree gives 5.32 mW, sequential cells 9.37 mW, combinational cells 7.49 mW and the macros 3.15 mW, over the window 496,448 to 1,509,720 ns that the bench marks.

The kit's extra DRC rules run apart on the same layout (run X37, ``signoff run signoff/berea_bf_extra_rules.toml --only drc`` on the layout of L37, whose DEF L39 rebuilt bit for bit). It found no marker in the main rules or the extra decks (862 rules, 5,039 s; it shared the machine with the sign-off run L39).

Release
-------

The release commit 8bc88e4 holds the record of L39 in ``runs/signoff.csv`` and the documents of the release. The release run L40 (``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` on a clean checkout of that commit) rebuilt the DEF of L39 (md5 230a47a8) and gave::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS berea_bf: 31 passed; not applicable: rebuilt, levels, faults
    constraints func slow_1p08V_125C: 253 port slacks compared (11 under a path delay bound), largest difference 0.0 ps (tolerance 2.0 ps)
    timing model slow_1p08V_125C: 253 port slacks compared (11 under a path delay bound), largest difference 2.3 ps (tolerance 5.0 ps)
    timing model fast_1p32V_m40C: 253 port slacks compared (11 under a path delay bound), largest difference 0.9 ps (tolerance 5.0 ps)
    check_gds: the GDS agrees with the abstract
    == every check passed

Every own check passed as in L39. Run B17 (``make release-rebuild RELEASE=2.1``) rebuilt release 2.1 from its commit in a clean clone with the same DEF, and run B18 (``make release-rebuild RELEASE=2.0``) rebuilt release 2.0 from commit ccca15b with the DEF of its release run (md5 adf86006), so release 2.0 stays buildable beside the new limits.

Runs
----

R31, L33 to L40, X37, B17 and B18 are in the table of runs. L35 (stopped in the clock tree) and L38 (leaf balance, skew 0.626 ns) failed and are kept there with their causes.
