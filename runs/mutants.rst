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
