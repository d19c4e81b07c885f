Mutants
=======

The sign-off command's mutation check draws 30 mutants over all modules and 20 more in control logic. The first passing testbench caught 28 of 30 and 17 of 20, above both bars, and left five survivors. Each was worked through the RTL to see what it changes at the ports.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Verdict
   * - ``ring_node.sv`` line 325, ``event_stale`` inverted at its clear
     - Caught after a new check in the ring_reset run: an event is raised just before ``ring_rst_n`` falls, so its request is still high when the settle window ends, and ERROR and FRAME_COUNT must read 0. The mutant counts the event (ERROR reads 2). It failed for ring clock phases from 40 seeds; the design passed them all.
   * - ``ring_node.sv`` line 78, ``settle_count[1]`` inverted
     - Not observable under the interface. The ring settle window shrinks from three cycles to one. It gates only event intake and the weight handover, no weight word can be staged that soon after a reset, and events raised during the reset or the settle window may or may not be counted.
   * - ``snapshot_reader.sv`` line 127, ``active`` stuck at 1
     - Not observable. The weight memories are also read while the reader is idle. That data reaches only the lanes' weight register, which the first real read of every group overwrites before any product uses it. These are reads that no output uses.
   * - ``ring_node.sv`` line 106, ``phase == PHASE_DATA`` stuck at 1
     - Not observable. The three header bytes also shift through the byte assembly register, but the byte index is 0 during them, so no write completes, and the register is refilled by the data bytes before any word is used. A formal proof on the ring node alone gave no answer in 8 minutes, so this rests on reasoning and simulation.
   * - ``mac_lane.sv`` line 121, lane 1 ``input_valid`` stuck at 1
     - Not observable. The lane's clock gate stays open and its finish follows the sample's last flag alone, which is only high with a valid sample. A false finish from a value left over after a very short core reset clears before lane 0 shifts.

For the four that were not caught, every output of the design and of each mutant was recorded at every edge of both clocks over all twelve runs, and they were identical. The draw after the new check: 28 of 30 and 18 of 20 caught, three set aside by the command's rule and one proved equivalent.

Release 1.1
-----------

The draw on the release 1.1 sources (the copy that ``eco/eco.mk`` patches, with the new bench runs ``saturation`` and ``saturation_resets``) caught 29 of 30 and 18 of 20. Three mutants were set aside by the command's rule (6, 7 and 10, which change only a RAM's idle pins, unused reads or the order of words) and redrawn, and one was proved equivalent.

The settle-window mutant (``settle_count[1]`` inverted) is now caught. The Berea-BF interface, Resets, states which errors are counted around the ring reset, and the ``saturation_resets`` run raises a bin error by a beat taken before the third ``ring_clk`` edge after ``ring_rst_n`` rises, which the design discards and the mutant counts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Reason
   * - ``snapshot_reader.sv`` line 127, ``u_reader.active`` stuck at 1
     - The weight memories are also read while the reader is idle, which costs power and changes no port. The read data reaches only the lanes' weight registers and is overwritten before any product uses it, and a write that meets such a read still writes. It shows only at the macros' chip select and read enable pins inside the block, and the sign-off command's bench may not reach inside the design, so no check was added.
   * - ``mac_lane.sv`` line 121, lane 1 ``input_valid`` stuck at 1
     - Lane 1's clock gate stays open, which costs power and changes no port, since the lane's finish still follows the sample's last flag, which is high only with a valid sample. It shows only at the clock gate's enable inside the block, for the same reason not checked.
   * - ``ring_node.sv`` line 107, ``phase == PHASE_DATA`` stuck at 1
     - As in release 1.0: the header bytes also pass through the byte assembly register, which the data bytes refill before any word is used. Not checked again for 1.1.

Run: ``make lock-bench`` on commit f9f5c81 (sign-off function checks of ``signoff/berea_bf_eco.toml``), and the same checks on the bench's worktree before it was taken into ``eco/bench.patch``.

Release 1.2
-----------

The draw in the whole sign-off run L20 on commit e57a954 caught 28 of 30 (93.3%) and 18 of 20 in control logic (90%), above both bars. Mutants 7 and 10 were set aside by the command's rule and redrawn, and so was mutant 108 in control logic, which is the lane 1 ``input_valid`` stuck at 1 of release 1.1. Mutant 103 was proved equivalent.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Reason
   * - 14, ``clock_gate.sv`` line 8, test enable inverted at the SCE pin of lane 2's lane gate
     - In functional mode the lane gate of lane 2 is always open. The lane's data registers then also load in idle cycles, but each value they take there is used only under a valid flag that stays low, and the accumulator restarts at the first sample of every group. The bench keeps ``scan_en`` low, so the gate's behaviour in shift is not reached.
   * - 21, ``snapshot_reader.sv`` line 130, ``u_reader.active`` stuck at 1 in the weight read
     - Once the reader has run a group, the weight read stays high whenever it is idle, so the lane, address and weight gates of every lane stay open and the weight memories are read. The data reaches only the weight registers, which the first read of the next group overwrites before any product uses them.
   * - 91, ``ring_node.sv`` line 108, ``phase == PHASE_DATA`` stuck at 1
     - As in releases 1.0 and 1.1. The byte assembly register takes the header bytes too and is refilled by the data bytes before any word is used.
   * - 111, ``mac_lane.sv`` line 107, lane 5 ``memory_read`` stuck at 1 in the weight load
     - Lane 5's weight load stays high after the reset, so its lane gate and weight gate open in every cycle and the weight follows the macro's read data, as release 1.1 clocked it. The macro's output holds the last word read, so the weight register reloads the same word.

None of these changes what the ports see, and the sign-off command's bench cannot look inside the block. The project's own gate check (``make gate-check``, which the sign-off command does not count) now judges every clock gate at every edge of its clock. A gate's output must rise exactly when the registers behind it must load, and the reference is built inside the checker on the free-running clock from the unit's inputs and registered state. The lane's reference follows its inputs, the weight gate's follows the lane's macro read, and the reader's weight read must follow the reader's active register. Survivor 91 cannot be reached by a check of this kind. The byte assembly register is clocked by ``ring_clk`` without a gate, and ``data_byte`` reaches a gate enable (the staging gate's accepted word) only through a completed word, which needs a fourth byte that a header never has.

Each mutant below was made by hand in a copy of the RTL, with the change that the sign-off command made, and the gate check ran the bench's twelve runs on it. The release 1.2 check is the gate check of commit e57a954, and the extended check adds the edge checks above. Only the first eight failures of a run are printed, and the last column names the checks among them. The ``ring_access`` run starts no group, so mutants that act only during or after a group pass it.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Mutant
     - Release 1.2 check
     - Extended check
     - First assertions to fail
   * - None (the release 1.2 RTL)
     - 12 pass
     - 12 pass
     - none
   * - 14, lane 2 gate test enable inverted
     - 12 pass
     - 12 fail
     - lane gate of lane 2
   * - 21, reader ``active`` stuck at 1
     - 12 pass
     - 11 fail
     - reader weight read
   * - 111, lane 5 weight load stuck high
     - 12 pass
     - 11 fail
     - lane and weight gates of lane 5
   * - 108, lane 1 ``input_valid`` stuck at 1
     - 11 pass, ``saturation_resets`` fails (weight value)
     - 12 fail
     - lane gate of lane 1
   * - Each of the twelve one-enable changes of the release 1.2 record
     - 11 or 12 fail
     - 11 or 12 fail
     - the changed gate's edge check, mostly with a value check

The one-enable changes were run both on their copies of the 679d7e2 sources and again on the e57a954 sources, with the same counts on both. Each fails every run except ``ring_access``. The address and write data changes fail that run too, and the staging gate change fails it under the extended check. With the RTL unchanged, every lane gate was judged closed in about 100,000 cycles of the ``workload`` run, and the reader's weight read was checked in all 199,179 cycles after the first reset.

The bench never raises ``scan_en``, so the gates' test enable is checked only while low, and the check was run with six lanes only.

Run: ``make gate-check`` on e57a954 with the extended checkers, and on each mutant's copy with ``GATE_CHECK_LIST`` naming the copy's file list and ``GATE_CHECK_FILES`` naming the checkers of e57a954 or the extended ones.

Release 1.3
-----------

Release 1.3 keeps the RTL and the bench of release 1.2, so its sign-off draw is one of the same mutants. In run L25 the whole draw caught 29 of 30 and the control draw 18 of 20. Three mutants survived: 21 (``u_reader.active`` stuck at 1 in the weight read term, weight reads while the reader is idle), 91 (``phase == PHASE_DATA`` stuck at 1 in the ring node's byte assembly) and 111 (lane 5's ``memory_read`` stuck at 1 in the ``weight_loading`` term). Four were set aside by the sign-off command's rule (7 and 10 on the macros' enables in scan mode, 14 on a gate's test enable, 108 on lane 1's ``input_valid``) and one was found equivalent (103). Mutants 21 and 111 change only when macros are read, and the gate check of the release 1.2 section catches both. Mutant 91 is the ring byte assembly case of release 1.0.

The release run L26 of the same layout drew again: 28 of 30 and 18 of 20 caught, with mutants 7 and 10 set aside by the command's rule and redrawn. Its four survivors, 14 (lane 2's gate test enable inverted), 21, 91 and 108 (lane 1's ``input_valid`` stuck at 1), are all survivors of the release 1.2 draws above, with the same verdicts: on the same RTL, the extended gate check of the release 1.2 runs above failed on 14, 21 and 108, and 91 rests on reasoning and simulation as in release 1.0. The draw changes from run to run on the same sources, so each release run's survivors are listed here.

Since release 1.3, ``make mode-sim`` raises ``scan_en`` and ``test_mode`` in a simulation of the final netlist, so the gates' test enables are no longer checked only while low. The gate check itself still runs on the RTL with both held at 0.

Release 1.4
-----------

Release 1.4 changes the ring node and the top (STALLED) and the bench, so its draws are of the patched sources in ``build/eco/src``. The first sign-off draw on them, while the bench was written, caught 28 of 30 and 18 of 20, with mutants 7 and 10 set aside by the command's rule and 103 found equivalent. It left 14, 21, 91 and 108, the survivors of the release 1.3 release run, and drew no mutant in the new stall logic, so the bench's STALLED checks were also run against hand-made faults: the 1.3 RTL, a stall term without the enable history, without ``snap_ready`` or without ``snap_valid``, and a clear that wins over a set in the same cycle each fail runs of the patched bench.

The whole sign-off run L27 and the release run L28 drew the same mutants: 28 of 30 and 18 of 20 caught, 7 and 10 set aside by the command's rule, 103 equivalent, and 14, 21, 91 and 108 left. The power-only survivors keep their gate-check verdicts on the 1.4 sources and bench. Each of 14, 21, 108 and 111 was made in a copy of the patched RTL (108 applied where the lane reads ``input_valid``, as the sign-off netlist does), and ``make gate-check`` with the copy's file list and the twelve runs of the 1.4 bench failed on each, while an unmutated copy passed all twelve:

.. list-table::
   :header-rows: 1
   :widths: 10 40 12 38

   * - Mutant
     - Change
     - Runs failed
     - First failure (``workload``)
   * - 14
     - lane 2's gate test enable inverted
     - 12 of 12
     - lane 2's lane gate opened at an edge whose loads gave enable 0
   * - 21
     - ``u_reader.active`` stuck at 1 in the weight read term
     - 11 of 12
     - weight read 1 where the sequencer state of the cycle before gave 0
   * - 108
     - lane 1's ``input_valid`` stuck at 1
     - 12 of 12
     - lane 1's lane gate opened at an edge whose loads gave enable 0
   * - 111
     - lane 5's ``memory_read`` stuck at 1 in the ``weight_loading`` term
     - 11 of 12
     - lane 5's weight gate opened at an edge whose loads gave enable 0

Every run of every copy still ended with BENCH PASS, so the failures are the gate checkers' alone. ``ring_access`` passes 21 and 111 because it starts no group, so no weight is read.

Mutant 91 (``phase == PHASE_DATA`` stuck at 1 in the ring node's byte assembly, line 109 of the 1.4 ``ring_node.sv``) is now proved equivalent to the RTL at the ring node's ports, from a ring reset, by the project's equivalence checker (``make equiv-mutant-91``, in CI)::

    make equiv-mutant-91: equivalent, from a ring reset, with no pairing of registers

The two assembly registers differ after every header byte, so no pairing of registers exists. The job passes through a witness design, the release ring node with the mutant's assembly register kept beside its own, and invariants that say when the two registers hold the same bytes: the byte index is 0 outside the data phase, once byte k of a word has arrived the top k bytes agree, all 24 bits agree at byte 3, and all agree after byte 0 of a served read. The checker proves each link, and with the first invariant removed the job ended without a proof (exit 2). From a state that no reset reaches (a byte index of 3 outside the data phase) the mutant does complete a word on a header byte, which is why the job starts from a ring reset. The same job ends not equivalent on two mutants that change a port, ``phase == PHASE_DATA`` stuck at 0 and read bytes 1 to 3 taken from the wrong assembly byte (``ring_out_data[0]`` differs in both). The proof covers the ring node alone with ``LANES`` = 6 and the node address that the top passes, which is enough because the node is instantiated once and nothing else changes. It does not cover glitches, the crossings or scan, and the 1.3 sources were not run. Before release 1.4 the verdict on 91 rested on reasoning and simulation, which this proof replaces.

Release 2.0
-----------

Release 2.0 takes the RTL of release 1.4 into ``rtl/`` with no change, and the sign-off draw of run L31 is the same as that of L27 and L28: 28 of 30 mutants caught over all runs and 18 of 20 control mutants, with mutants 7 and 10 set aside by rule and redrawn, and the survivors 14, 21, 91 and 108. Their verdicts carry forward for the same mutants on the same RTL. Mutant 91 is proved equivalent to the RTL at the ring node's ports in L31 (``make equiv-mutant-91``, now reading ``rtl/``), and 14, 21 and 108 fail the gate check as in release 1.4. The gate check of mutant 111, outside the draw, was not run again.

Release 2.1
-----------

Release 2.1 changes the RTL of the lanes, the reader and the output stage, so the draw is new. In the whole sign-off run L39 (and in the same checks run alone on the RTL before the layout) it caught 28 of 30 mutants over all runs and 18 of 20 control mutants, above both bars. Mutants 7 and 10 were set aside by the command's rule and redrawn, one control mutant was proved equivalent by the command, and four survived:

- 14: the test enable of lane 2's lane gate inverted at its ``SCE`` pin.
- 21: ``u_reader.active`` stuck at 1 in the term of ``weight_read``.
- 92: ``phase == PHASE_DATA`` stuck at 1 in ``u_ring_node.data_byte``, the change of survivor 91 of the earlier draws, which ``make equiv-mutant-91`` proves equivalent to the RTL at the ring node's ports (own check of ``make signoff`` in L39).
- 108: lane 1's ``input_valid`` stuck at 1 where it is read, in the lane clock enable, the weight gate enable and ``sum_valid``.

Each of 14, 21 and 108 was made by hand in a copy of the RTL with exactly the change that the command made at the same instance, read from its mutated netlist (14 through a parameter on lane 2's lane gate alone, 108 on the readers of lane 1's register, which keeps its name), and the gate check ran the twelve bench runs on it. An unmutated copy passes 12 of 12.

.. list-table::
   :header-rows: 1
   :widths: 10 40 12 38

   * - Mutant
     - Change
     - Runs failed
     - First failure (``workload``)
   * - 14
     - lane 2's lane gate, test enable inverted
     - 12 of 12
     - ``u_lane[2].u_mac_lane.u_gate_check.u_lane_gate``: gate opened at an edge whose loads gave enable 0
   * - 21
     - reader's weight read with ``active`` stuck at 1
     - 11 of 12
     - ``u_reader.u_gate_check``: weight read 1, sequencer state of the cycle before gave 0
   * - 108
     - lane 1's ``input_valid`` stuck at 1 where read
     - 12 of 12
     - ``u_lane[1].u_mac_lane.u_gate_check.u_weight_gate``: gate opened at an edge whose loads gave enable 0

The ``ring_access`` run starts no group, so mutant 21 passes it. Every run of every copy still ends in BENCH PASS, so the failures are the gate check's. Mutant 111 of the earlier records (lane 5's ``weight_loading`` stuck at 1) is no longer a change that only power sees: with the shifting weight register it fails the bench's own beam checks as well as the gate check.

The gate check itself was changed for the new registers, and each assertion added or changed was seen to fail on a mutated copy: a weight shift by 8 bits, the result loaded from the adder one cycle late, the weight gate opened one cycle late, the result gate opened early (which the locked bench passes), ``finished`` left out of the lane clock enable, the multiplies given the high pair, a lane that never reads its macro, a wrong sub-band in the weight address, a load skipped at the end of a group, a whole rounding step instead of half, and an unrounded ``rounded_q``.

The gate check then gained the result and reset assertions and the two case runs of design review W5 and W6, and each new assertion and count was seen to fail on a bad input. The mutants below were made by hand in copies of the RTL and run with ``make gate-check`` (``GATE_CHECK_LIST`` naming the copy's file list), through all 14 runs. The reset mutants leave a register unknown through the power-up reset in four states, which fails every run at once, so they were also run with every register started at 0 (an option of the simulator, given by overriding its command in make). An unmutated copy passes 14 of 14, and so does the RTL with registers started at 0.

.. list-table::
   :header-rows: 1
   :widths: 16 32 18 34

   * - Mutant
     - Change
     - Runs failed
     - First failure
   * - frame start room
     - at the end of a frame's last group the reader starts the next frame without room in the FIFO
     - W5 only
     - ``u_result_check``: 22 results of 513 groups not yet in the output register, room for 16
   * - credit short
     - a group starts with room for five results
     - ``backpressure``, ``saturation``, W5
     - ``u_result_check``: 17 results of 3 groups not yet in the output register, room for 16 (``backpressure``)
   * - full drop
     - the output register takes the next result when the FIFO is full, dropping the held one
     - ``backpressure``, W5
     - bench: beam output changed before it was taken, then the result order check (beam 7 of bin 2 is ``40f0b9e4``, the next result of lane 1 gives ``0372fd1b``)
   * - store bypass
     - ``beam_valid`` rises in the cycle in which the FIFO stores a result
     - 13 of 14 (not ``ring_access``)
     - ``u_result_check``: beam 6 of bin 0 taken with no result of lane 0 left for it, then the FIFO holds -1 results (``saturation``)
   * - finished kept
     - ``finished`` not cleared by the reset
     - all 14, W6 only from 0
     - ``u_lane[0].u_mac_lane.u_result_check``: lane active after a core reset before a new group, finished 1 (W6), and the result gate opened at an edge whose loads gave enable 0
   * - done kept
     - the result chain ``done`` not cleared by the reset
     - all 14, ``stalled_resets`` seed 3 and W6 from 0
     - ``u_lane[0].u_mac_lane.u_result_check``: lane active after a core reset before a new group, shift 1
   * - merge kept
     - ``merge_valid`` not cleared by the reset
     - all 14, ``stalled_resets`` seeds 3 and 1 from 0
     - ``u_result_check``: output active after a core reset before a new result, merge 1
   * - store kept
     - a result stored at the reset edge stays in the FIFO
     - none
     - no run resets the core at a FIFO store
   * - bin kept
     - the reader keeps its bin through the reset
     - 13 of 14, from 0 ``core_reset``, ``saturation_resets``, both ``stalled_resets`` runs
     - bench: beam value, frame 2 bin 0 beam 0 expected ``fe9bfeee``, seen ``003bff46`` (W6), and the pair assertion in ``core_reset``

The counts were seen to fail on the stimulus. Without the hold driver the W5 run counts 0 of 3 loads held and fails, and with seed 3 of ``stalled_resets`` (the locked seed) the W6 run counts 0 of 4 resets and fails. The mutant that starts a frame's first group without room is the one that only a held output at the frame end can show, and the lane whose ``finished`` the reset does not clear is caught only by the W6 run once the power-up reset is out of the way. A result stored at the reset edge is never reached, because no run resets the core while the output stage stores. The FIFO check fired only on a spurious result (fewer than 0 held), because on an overflow the room check fires first.
