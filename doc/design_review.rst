Berea-BF design review
======================

The plan was reviewed before design work by reviewers who had no part in it. They worked concrete cases through it and recomputed its budgets, and each finding below is one case that failed. R1 to R14 come from that review. S1 to S6 were found in a second reading of the plan. F1 to F7 come from a review of the floorplan as changed after run L5 for 52% utilization, by a reviewer who got only the statement of work and the specification. E1 to E11 are the cases that the release 1.1 change (SATURATED in ERROR, made as a functional ECO) was tried against. G1 to G12 are the cases that the release 1.2 power change (clock gates on registers that were clocked every cycle, and no product register in the lanes) was tried against, and the gate check named in their covers is the testbench run with assertions that hold each gated register to the value of the ungated design wherever that value is used. H1 to H18 are the cases that the release 1.3 change (spare cells, the rebuilt clock tree and the mode-change tests) was tried against. H1 to H9 were listed with the change, and H10 to H18 come from a review by an engineer who did not write it, who also tried H1 to H9 on the routed candidate T2. I1 to I21 are the cases that the release 1.4 change (STALLED, bit 4 of ERROR, built from spare cells with metal only) was tried against by a reviewer who did not write it, on the final layout of DEF md5 3f81a70c, and their covers also name the runs ``stalled`` and ``stalled_resets`` of the patched testbench, make targets of the project and the review's own runs. J1 to J18 are the cases that the release 2.0 change (a new layout of the release 1.4 function on the smaller outline that the 52% rule gives, with STALLED in synthesized logic and every spare free) was tried against by a reviewer who did not write it, on the final layout of run L29 (DEF md5 2e1e39e1), and their covers also name the review's own runs on copies of that layout and of its sign-off parasitics. J4, J6, J7, J15 and J18 were fixed after the review, and their fixes were judged on the release candidate L31. V1 to V5 come from a review of the release 2.1 plan (the 140 MHz grade of release 2.0 on its outline and pins), and W1 to W13 are the cases that a reviewer who did not write the release 2.1 change tried against its RTL with the locked testbench, the gate check and probes of its own, and against the release candidate L39. The fixes are in the Berea-BF interface and the Berea-BF specification. A cover names a run of the top-level testbench (``workload``, ``backpressure``, ``core_reset``, ``ring_reset``, ``enable_clear``, ``shift_guard``, ``markers``, ``ring_access``, ``saturation`` or ``saturation_resets``), a flow run of the Runs record (named as run SY1, P1, P2, L1, L9 or L11), a check in CI or the layout rule report. A cover marked planned does not exist yet. X1 to X5 come from the review of the release 2.2 plan (a designed clock distribution for release 2.1), made before the work by a reviewer who had no part in it, and each is covered on the layout of run L42. X6 to X12 are the cases that a reviewer who did not write the tree would try on it; they were run on the layout of run L42 with the sign-off command and the project's own checks, whose results the covers give. Y1 to Y3 are the faults in the reset crossings of the ring node that release 2.3 mends, each with the run or check that fails on release 2.2 and passes on release 2.3.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - R1
     - The writer is at beat 500 of a frame when ENABLE is cleared, with nothing buffered. The core reports idle, weight writes are accepted for the 15,000 cycles that the frame still needs, and the frame is formed with partly new weights.
     - serious
     - BUSY also covers a frame inside the writer, a frame held in either half and work in the reader, a lane or the merge.
     - ``enable_clear``
   * - R2
     - A core reset clears the error toggle and the ring node sees an error that did not happen. A ring reset alone shows a false error at the first status read. Two errors 8.7 ns apart are caught by the ring clock about 22% of the time, and a Gray count stepping from 5 to 0 at a core reset can read as 7.
     - serious
     - Events are pending flags in the core, sent by a four-phase handshake and cleared when acknowledged. Sticky bits and the frame count stay in the ring domain, and each side ignores its synchronized inputs for a settle window after its reset.
     - ``core_reset``, ``ring_reset``, ``markers``
   * - R3
     - With two frames buffered, software clears ENABLE, writes a new shift and sets ENABLE within a microsecond. The new shift applies with up to 32,768 cycles of work left, and later beams of a frame leave 12 dB lower.
     - moderate
     - SHIFT writes are accepted only while ENABLE is 0 and the core is idle, like weight writes.
     - ``shift_guard``
   * - R4
     - Words arrive one every four ring cycles and a handshake takes eight. Both staging buffers are still held when the third word leaves the assembly register, and a word is lost. A load of an odd number of words leaves its last word staged without a handshake.
     - moderate
     - A byte assembly register and word buffers (four after S5). Each idle handshake takes one or two staged words, and the core copies and acknowledges before it writes the macro.
     - ``workload`` (back-to-back load at the full ring rate, checked through the beams), ``enable_clear`` (lone words written and used)
   * - R5
     - At four lanes a macro word holds four weights but a ring word is 32 bits. A single-word update overwrites two other weights of the same beam.
     - moderate
     - At four lanes the bit mask selects the addressed 32-bit half.
     - none, since six lanes are built (run SY1)
   * - R6
     - The first synthesis gives 36,000 cells at six lanes and 29,000 at four. The rule keeps four, a frame takes 24,576 cycles and the locked goals of 16,384 and 16,416 cycles fail.
     - moderate
     - The goals and the floorplan are stated for six lanes, and the limits are reissued if four are chosen.
     - synthesis at both lane counts, run SY1
   * - R7
     - On a 2,170 x 1,550 um die row 3 runs to x = 1,894.5 um with its bottom at 421 um, while the keep-out covers x above 1,736 um and y below 387.5 um. The 159 result nets of the south lanes must pass a slot 34 um tall with about 128 tracks.
     - moderate
     - The rows start near the west edge and the snapshot rows end at least 90 um west of the keep-out. The three lanes of a channel share one result bus. The 90 um clearance was withdrawn after run L5, where rows 2 and 3 lay wholly above the keep-out, and the slot under row 3 is now sized for the one south bus (F3).
     - global-route overflow in runs P1 (5 edges), P2 (none) and L1 (1 edge over the reduced capacity)
   * - R8
     - The slow-corner hold of the macro data and address inputs is 0.87 to 1.05 ns against about 0.38 ns of clock-to-output. Hold fails by 0.68 ns with balanced clocks and by 0.18 ns with a 0.5 ns early clock, and skew built at slow shrinks at fast.
     - moderate
     - Early macro clocks with a target derived from the hold at both corners (Berea-BF specification, Macro timing), and delay cells on the pins still short.
     - hold into the macro inputs at both corners in runs P1 and L1, and in both modes in the sign-off timing check of L1, closed in L5
   * - R9
     - A 1.0 um strap with its edge 0.31 um from a reserved track lies 0.21 um from a chip wire, where the wide-metal rule asks 0.24 um. Block DRC passes because the chip wire is absent. A two-cut TopVia1 landing is 0.62 um tall, and only one rail in four can stack straight.
     - moderate
     - 0.34 um keep-away for wide shapes, straps centred and at most 0.9 um wide, Metal4 offsets for three rails in four.
     - reserved-track count of the layout rule report, which flags a wide strap 0.31 um from a reserved track
   * - R10
     - The Metal5 density rule asks 35 to 60%, the block gives about 17%, and fill shapes of 2.0 x 5.0 um would land on reserved tracks every 1.68 um.
     - serious as raised, resolved by scope
     - The block is not a filled chip. Its sign-off does not judge density and its GDS carries no metal fill. The integration notes tell the chip fill to keep clear of the reserved tracks.
     - reserved-track count of the layout rule report on the final layout, and a check of the final GDS for fill shapes (planned)
   * - R11
     - Channels of 230, 300 and 230 um and four rows of 191.34 um total 1,525 um against a die 1,539 um tall at 52%, which leaves 14 um for default core margins of 17.5 um.
     - minor
     - The floorplan script derives the channel heights from the die, takes the slack from channel M and sets the core margin and halos explicitly.
     - floorplan check in CI
   * - R12
     - About 1,560 tied macro pins, about 500 hold delay cells and about 450 leaf clock buffers add about 2,500 cells that the estimate left out.
     - minor
     - Counted in the estimate.
     - cell counts at synthesis (run SY1) and after routing (run L1)
   * - R13
     - The flow platform sets Metal5 tracks at 0.48 um, while the reserved-track arithmetic assumes 0.42 um.
     - minor
     - The floorplan script makes Metal5 tracks at 0.42 um from a stated offset.
     - floorplan check in CI, and the layout rule report, which holds the Metal5 pitch and offset of the layout to the flow settings
   * - R14
     - At four lanes two 784.48 um weight macros and the gap make row 4 1,619 um long, 158 um into the keep-out.
     - minor
     - The floorplan is for six lanes and is redrawn if four are chosen.
     - floorplan check in CI
   * - S1
     - The core raises an event request and the ring is reset before it acknowledges. After its settle window the node takes the high request as its reference and does not acknowledge, and the core waits with its events pending for ever. A core reset can leave a weight request waiting in the same way.
     - serious
     - A receiver that finds a request high when its settle window ends acknowledges it. The node drops the events of such a request. After a core reset the core waits 31 cycles before it takes a weight request, and then writes the words it is given again. A core reset within a handover can lose its words, and software reloads the weights (Berea-BF interface, Resets).
     - ``ring_reset`` (event request across a ring reset) and ``core_reset`` (a core reset during a back-to-back weight load)
   * - S2
     - ENABLE is 1 and SHIFT is 6 when ``rst_n`` is pulsed alone. The core clears its shift copy, finds the synchronized ENABLE already high and restarts with the reset shift of 0, and beams leave 64 times too large.
     - moderate
     - The core treats ENABLE found high as a rise. Once idle it copies SHIFT and enables before ``snap_ready`` can rise (Berea-BF interface, Enable and shift).
     - ``core_reset``
   * - S3
     - ``rst_n`` is pulsed at beat 500 of a frame and the source sends the remaining beats. The writer can take one of them as a frame start, which misaligns the input, or wait with ``snap_ready`` low and stall the source.
     - serious
     - The writer discards beats until one has ``snap_frame`` = 1 and ``snap_bin`` = 0, with one frame error (Berea-BF interface, Writer states).
     - ``core_reset``, ``markers``
   * - S4
     - ``rst_n`` falls just after a ``clk`` edge that starts a weight write. The registers that drive ``A_ADDR`` or ``A_DIN`` change inside the macro hold window of about 1 ns, and a stored weight is corrupted although a core reset keeps the weights.
     - serious
     - The registers that drive the SRAM inputs, and the logic that feeds them, are reset synchronously from the synchronized reset (Berea-BF interface, Resets).
     - structural check of the synthesized netlist (SRAM input drivers) in CI
   * - S5
     - With words one every four ring cycles and handshakes of up to eight ring cycles, two word buffers overflow at the ring rate that the plan itself allows.
     - moderate
     - Four word buffers, at most two words per handshake, oldest first. The worst case holds all four for one edge with three ring cycles of slack (Berea-BF specification, Weight loading).
     - ``workload`` (back-to-back load at the full ring rate)
   * - S6
     - A ring reset returns SHIFT to 0 while the core still works through two buffered frames. Software sets ENABLE again at once, the core copies SHIFT at the rise, and the rest of the frame leaves with the new shift.
     - moderate
     - The core acts on ENABLE high only once it is idle (Berea-BF interface, Enable and shift).
     - ``shift_guard``, ``ring_reset``
   * - F1
     - The kit's density rules ask 35% on Metal5 and 25% on TopMetal1. The TopMetal1 straps cover 11.6% and Metal5 can reach 38.7% only with every free track used, so the block alone fails them, and the reason given for leaving out fill (fill would land on reserved tracks) does not hold, since fill fits in the 1.00 um bands.
     - serious as raised, resolved by scope
     - As R10. The reason is corrected: density is judged over the chip, whose fill covers the block in one pass with its own windows (Berea-BF specification, Reserved Metal5 tracks).
     - the sign-off DRC runs without the density rules and says so in its notes; the reserved-track count of the layout rule report
   * - F2
     - With straps in one band of six, a rail whose own band or nearest band holds the other net's strap cannot stack by an offset of 0.42 or 0.84 um, and its rows lose a supply.
     - moderate
     - The grid script already lands each stack in the nearest of the rail's band and its two neighbours that holds no strap of either net, with a Metal4 jog of up to 1.68 um. The specification described only the short offsets and is corrected.
     - the flow's power grid check after the floorplan, and the sign-off grid and IR checks of runs L9 and L11
   * - F3
     - The slot under row 3 holds 11 cell rows whose via stacks under the TopMetal1 straps block about 29 Metal3 tracks and 9 Metal5 bands. The south bus then fills about 70% of Metal3, and at the script's 30 um guard only about 50 Metal3 tracks remain for its 53 nets.
     - moderate
     - The guard is raised to 40 um, where about 70 Metal3 tracks remain, and the specification counts the stacks.
     - the floorplan script stops below 40 um and the floorplan check in CI fails a slot under 40 um; the route-guide demand map of run L9 for the slot
   * - F4
     - Cell rows left in the central gap carry rails with via stacks under each TopMetal1 strap that crosses it, about six tracks on each of Metal2 and Metal4 per strap, which the gap's track count leaves out.
     - minor
     - Row pieces with a macro halo at both ends are removed, so the gap holds no rows and only routing. The gap is 60 um, sized from about 106 crossing nets at the router's adjusted capacity (run L6 left one gcell edge over at 50 um).
     - global route of run L9 (no edge over the adjusted capacity) and its route-guide demand map for both halves of the gap
   * - F5
     - Row 3's halo, not row 3, is 44.3 um above the keep-out, and the pocket west of row 1 counts 3,678 um2 of row 2's halo.
     - minor
     - Corrected.
     - none needed
   * - F6
     - Channel S has 120,855 um2 a lane against 150,486 um2 in channel N, not the most room, and the east route through the slot is a second way into channel S.
     - minor
     - Corrected, with the east route's length.
     - none needed
   * - F7
     - The drop estimate uses straps 76.8 um apart (built at 37.8 um, so 75.6), TopMetal1 at 0.005 ohm/um (0.0095 from the kit's 0.021 ohm/sq over 2.2 um) and a strap 1,535 um long (the die is 1,485.5 um tall), which gives 2.7 mV for the strap and not 1.5 mV.
     - minor
     - Corrected. The total stays under 5 mV against 36 mV.
     - the sign-off IR check of runs L9 and L11
   * - E1
     - A result of exactly 32,767 or -32,768, or one step inside, reaches the port with the same value as a clipped one, so a flag taken from the output word would report it.
     - serious
     - The flag comes from the value before saturation, compared against both limits.
     - ``saturation`` (frame with results at and one step inside each limit in I and Q, ERROR polled through it)
   * - E2
     - Only I clips, or only Q, at either limit.
     - moderate
     - The four limit compares (I and Q, above and below) feed one OR.
     - ``saturation`` (frame with 32,768 and -32,769 in I and Q, and values far beyond both limits)
   * - E3
     - Software clears SATURATED while a clipped result waits in the FIFO with ``beam_ready`` low. The event was raised when the result was stored, so the result does not set the bit again when it is taken.
     - moderate
     - The interface states it: a result stored before the clear may not set the bit again, one stored after it does.
     - ``saturation`` (backlog case)
   * - E4
     - A saturation event is counted in the ring cycle in which software writes 1 to bit 3.
     - minor
     - The bit stays set, as for every ERROR bit.
     - ``saturation`` (meeting set and clear)
   * - E5
     - Software that cleared all errors by writing 7 leaves SATURATED set, and a write of 1 to another bit must not clear it.
     - minor
     - Each bit clears alone. The bench's clears write 0xF.
     - ``saturation`` (each bit cleared alone, both ways), ``ring_access``
   * - E6
     - The saturation event arrives while another event's handshake is in progress and waits for it.
     - moderate
     - The worst case is 12 ring edges after the result is stored (the specification, Events), inside the interface bound of 16 after it is taken.
     - ``saturation`` (32 trials with a frame error a few cycles ahead, figure ``saturated_latency_ring_cycles``)
   * - E7
     - A core reset arrives with a saturation event pending in the core.
     - moderate
     - The event is lost, and the bit keeps its value and is read right after the reset.
     - ``saturation_resets``
   * - E8
     - A ring reset arrives with saturated results flowing.
     - moderate
     - The bit returns to 0 and the first read after the reset returns 0. Results stored later set it again.
     - ``saturation_resets``
   * - E9
     - A saturation event and a frame completion meet in one handshake.
     - minor
     - Both are taken from the held flags, so FRAME_COUNT steps and SATURATED is set.
     - ``workload`` (79 clipped components, ERROR exactly 8 and FRAME_COUNT after the frames)
   * - E10
     - A register added by the ECO joins a clock leaf that already drives the kit's fanout limit of 8, or lengthens a scan chain that the scan test expects at its old length.
     - moderate
     - The ECO stage takes the nearest leaf below the limit. Chain lengths are traced from the final netlist.
     - sign-off electrical and clocks checks, the scan shift simulation of the final netlist
   * - E11
     - The ECO joins start nets by name, and a changed 1.0 build could give a name to another function.
     - serious
     - The ECO stage first checks each named net's function by simulation on the 1.0 netlist, and sign-off proves the result against the 1.1 RTL.
     - the ECO stage of ``make final``, sign-off equiv and rtl checks
   * - G1
     - A gate is closed when ``scan_en`` rises inside the high phase of ``clk``, and ``scan_en`` falls again after the shift or pulses inside a low phase. A gate that passed part of a pulse would clock its registers on a short edge.
     - serious
     - None. Every gate is the kit latch gate behind the ``clock_gate`` wrapper, which takes its enable and its test enable only while the clock is low, so a change of either acts from the next whole pulse.
     - ``make mode-sim`` (``scan``) on the final netlist: ``scan_en`` and ``test_mode`` rise inside high phases of both clocks, pulse inside low phases and fall after a shift during traffic, with a monitor on every latch gate output, then both resets, a full reload and a frame against the model. A copy with an unlatched test enable gave 34 short pulses.
   * - G2
     - In shift a gate that is not forced open leaves its registers out of the shift, and the chains through them break.
     - serious
     - None. All 43 gates, 35 of them new, take ``scan_en`` as test enable.
     - the scan shift simulation of the final netlist, which fails on the chains of a gate whose test enable is tied low
   * - G3
     - With ``test_mode`` = 1 the reset synchronizers are bypassed, so ``rst_n`` reaches the enables of the ``beam_data`` gate and of the ring node's entry gate between clock edges.
     - moderate
     - None. The latch takes the new enable at the next low phase, so the registers clear at the same edge as the synchronously reset registers beside them.
     - ``make mode-sim`` (``test_mode``) on the final netlist: resets fall and rise between edges with ``test_mode`` at 1 during traffic, with the gate monitor. A copy whose gates pass a rising enable in the high phase failed at the reset edges.
   * - G4
     - ``rst_n`` falls with beats arriving and results in the lanes and the FIFO. ``snap_ready`` and ``beam_valid`` fall at once, which moves the enables of the beat and output gates between clock edges, and the first weight read, macro read and beam after the reset find the gated registers holding values from before it.
     - serious
     - None. A gated register is used only after its own enable has loaded it, and each enable comes from the reset valid and request bits that also mark the later use, so no value from before the reset is used. The beat and output gates take ``ready_internal`` and ``valid_internal``, which change only at clock edges, so the early fall of the ports does not reach them (Y3). The entry registers and ``beam_data`` still clear in reset, because their enables include it.
     - ``core_reset`` (two seeds) and ``saturation_resets`` with the gate check
   * - G5
     - ``ring_rst_n`` falls during a weight handover. The request drops at once, and the core can still copy the two head buffers, which must keep their values.
     - moderate
     - None. The staging gate opens only for a handover start, a handover end or an accepted word, and each of these is low from the reset until the ring settle window ends.
     - ``ring_reset``, ``shift_guard`` and ``saturation_resets`` with the gate check, for ring resets with frames in flight, and ``make ring-handover-sim``: 56 ring resets from 0.4 to 197.5 ns after a weight request rises, each macro write checked by lane, address and data, with the gate assertions bound in. A copy whose staging buffers clear in the ring reset failed it.
   * - G6
     - ENABLE is cleared inside a frame, and a frame start arrives while the core enable is low. A write address register clocked for the discarded start would move the next stored beat.
     - moderate
     - None. The write address and data are clocked by ``store``, the same term that sets the macro write, and a start with the enable low is not stored.
     - ``enable_clear``, ``markers`` and ``shift_guard`` with the gate check
   * - G7
     - ERROR is cleared while clipped results and frame events are in flight.
     - minor
     - None. No gated register is on the event path. The saturation compare reads the rounded registers only when ``rounded_valid`` is high.
     - ``saturation`` and ``ring_access``
   * - G8
     - After a long idle every new gate has been closed, and the first frame makes the first read of each snapshot macro, the first weight read of each lane and the first beam.
     - serious
     - None. A lane clocks its address in the cycle of ``weight_read``, the macro reads at the next edge and the weight is clocked one cycle later, before the sum stage takes the first element of the pair. The reader clocks each macro word in the cycle after its read, one edge before the sample register takes it.
     - every run of the testbench with the gate check, since each starts its frames from idle
   * - G9
     - ``beam_ready`` is low while results stand in the lanes' result chains and in the merge register.
     - moderate
     - None. ``beam_data`` is clocked only by a pop, as it was loaded before, and results already in the pipeline move on, because a group starts only when the FIFO has room for it.
     - ``backpressure`` and ``saturation`` (backlog case) with the gate check
   * - G10
     - A weight word arrives over the ring while the lanes compute, so that a write and a read meet in one lane and the address gate loads one of them.
     - moderate
     - None. Words are accepted only with ENABLE at 0, BUSY at 0 and CORE_RESET at 0, and the core enables only after WEIGHT_PENDING falls, so a write request and a weight read never meet.
     - ``enable_clear`` (words refused while busy) and ``workload`` with the gate check
   * - G11
     - A handover carries two words, so the core writes on two consecutive cycles and the second entry must move into the write entry.
     - moderate
     - None. The entry gate opens for ``second_pending`` as well as for the copy.
     - ``workload`` and ``core_reset`` (back-to-back loads at the full ring rate) with the gate check
   * - G12
     - The product register is gone, so the sum stage takes the products of the input and weight registers directly, and results reach the merge one cycle earlier.
     - moderate
     - None. The weight of a pair is loaded one edge before the sum stage takes its first element, and every lane moves by the same cycle, so the merge order is unchanged. The last beam is taken 16,401 cycles after the last beat, within the bound of 16,416.
     - ``workload`` (figure ``frame_latency_cycles``) and every run, which compares each beam with the model
   * - H1
     - A spare register's data input is tied, so the scan stitcher takes it for a synchronizer's first stage and chains it into a second stage that does not exist, or the chain ends on it and the checks read that end as a synchronizer.
     - serious
     - The stitcher passes over spare registers when it looks for first stages and never ends a chain on one.
     - the spare check (a spare register's output loads only the scan input of a flop of its domain), the floorplan check's chain rules, the scan shift simulation of the final netlist
   * - H2
     - A spare register joins no chain, joins the other clock's chain, or takes its scan enable from elsewhere, and the full-scan rule fails once a fix uses it.
     - serious
     - None. Spares are created before stitching, on their domain's clock pin, with the scan enable on ``scan_en``.
     - the floorplan check (every register a scan flop on one chain of its clock, enable from ``scan_en``), the spare check on the final layout
   * - H3
     - The final netlist has 36 registers and 324 cells that neither the RTL nor the synthesized netlist has, and the equivalence checks fail or prove less.
     - moderate
     - None. A spare register's output reaches only a scan input, so with ``scan_en`` at 0 it is unobservable, and the combinational spares drive nothing.
     - CI equivalence of the placed and final netlists with the RTL, sign-off ``equiv`` and ``rtl``, the gate-level bench in sign-off ``gatesim``
   * - H4
     - Repair removes or resizes a spare, or buffers a tie net, and a spare register marked ``dont_touch`` stops the tree builder.
     - serious
     - Combinational spares, ties and tie nets are ``dont_touch``. Spare registers are not, so the tree builder takes them as sinks, and repair may size one up (``spare_memory_4_reg`` became ``sg13g2_sdfrbpq_2`` in T2), which keeps its function.
     - the clock tree stage of every flow run, the spare check (cell types and tie loads pin by pin on the final layout, a register of any drive)
   * - H5
     - A tie cell drives every input of its cluster, more than the kit's fanout limit of 8.
     - moderate
     - Each cluster has a tie-low and a tie-high cell with eight loads each.
     - sign-off ``electrical`` (fanout), the spare check
   * - H6
     - Spare registers stand far from other sinks of their clock, in regions where only gated registers stand, and widen the skew, or a spare in the ring node strip joins ``clk`` where ``ring_clk`` was meant.
     - moderate
     - The tree builder takes the spares as sinks at build time, and each cluster names its register's clock.
     - the clock branch report of the own clock report, the spare check (clock domain by cluster, no clock gate on the way)
   * - H7
     - Skew is judged on the clock-tree database, whose wire estimates ranked the branches of run L20 unlike its extracted layout, and a candidate that looks balanced there is worse after routing.
     - serious
     - Candidates are screened on a global route of the clock-tree database, which ranked the L20 branches as extraction did (rank correlation 0.83 against 0.69 for placement estimates), and each one taken is judged on the routed layout with the sign-off run's extracted parasitics.
     - the tree candidates T0 to T11 of the Runs record
   * - H8
     - After a scan operation the macros hold values written at the first edge after ``scan_en`` falls, and a test sequence that expects weights to survive loses them.
     - serious
     - The interface states, in Test modes, that no macro content survives a scan operation and that software reloads every setting and weight.
     - ``make mode-sim`` (``scan``): the frame after the return to functional mode is checked only after a full reload
   * - H9
     - Spare scan flops and spare cells with five or more signal pins stand in the keep-out, on the reserved Metal5 tracks or without their padding.
     - moderate
     - None. Spares are placed inside the unit regions, which end outside the keep-out, and legalized with the padding like every cell. Cells place no Metal5.
     - the rule report (cell padding, reserved tracks), the floorplan check (keep-out), the spare check (each spare inside its region)
   * - H10
     - Repair puts inverter pairs on the long ``scan_en`` and scan data nets, and sizes a spare register up, so a check that follows buffers alone and wants one drive fails a good layout (40 items on T2).
     - serious
     - The spare check follows buffers and inverters and fails on an odd count, and takes a spare register of any drive of the scan flop with reset.
     - the spare check on T8 (pass) and on a copy of it with one scan enable moved behind an odd inverter (fail)
   * - H11
     - A spare register's clock pin is moved to an inverted clock net, and the check still passes, so a fix would use a falling-edge register.
     - moderate
     - The spare check counts inverters on the clock path and fails on an odd count.
     - the spare check (the review's mutation went unseen before the parity rule)
   * - H12
     - A fix uses spares, and the spare check and the specification's table then fail, with no list of used spares.
     - moderate
     - The specification's Spare cells section has the fix take its spares out of the table and the check in the same change. Opens and shorts on tie nets are left to LVS.
     - sign-off ``lvs``; the table update is a rule for the fix
   * - H13
     - A core fix needs a register with a reset, but the core resets synchronously and its asynchronous reset net runs 88 to 779 um from the core clusters.
     - moderate
     - A core fix takes the synchronized reset into its data term through the AND-OR spare and leaves the reset input tied, as the Spare cells section states. Ring node clusters stand within about 65 um of the ring reset tree.
     - none; a rule for the fix
   * - H14
     - Stitching by location runs a chain 533 um out to a spare in channel M and back, and in T2 the worst shift hold endpoint of the block is a spare register.
     - moderate
     - None. The chains keep every register, and shift hold is met at both corners (+0.079 ns at the fast corner in L25, where the worst hold path starts at a snapshot input port).
     - sign-off ``slack`` (shift mode, fast corner)
   * - H15
     - ``scan_en`` or ``test_mode`` changes within the setup and hold window of a gate latch at a rising clock edge, which no simulation without delays and no constraint mode covers, since both pins are constant in every mode.
     - moderate
     - The interface's Test modes section has the chip change both pins at least 3 ns from a rising edge of either clock at the block pins.
     - none beyond ``make mode-sim``, whose changes fall 0.9 to 2.1 ns inside a phase
   * - H16
     - The spare registers and their leaf buffers clock every cycle and add power.
     - minor
     - None. The power goal holds.
     - sign-off ``power`` against 21.3 mW; the README compares releases 1.2 and 1.3
   * - H17
     - The spares are not in any hand-off view but the netlist, spare registers start unknown after reset, and test patterns count faults in spare cells as untestable.
     - moderate
     - The Berea-BF integration notes list the population, and state that a chip-level unload of the reset state masks the spare registers.
     - none
   * - H18
     - The table's registers served total 3,049 against 3,064 registers, and a cluster has two tie cells where one was asked for.
     - minor
     - The 15 other registers are the core's settings copies and the reset synchronizers, served by the nearest region. One tie cell of each polarity keeps each tie at the kit's fanout limit of 8.
     - the spare check (tie loads)
   * - I1
     - The source keeps offering the next frame start while software clears ENABLE, reloads the weights and writes ENABLE again right after the last word, so that WEIGHT_PENDING may still hold the enable back from the core. A beat held off during the reload would set STALLED although the engine was stopped.
     - moderate
     - None. The core's enable is clear from the moment the core sees ENABLE at 0 until it is idle with ENABLE seen high and WEIGHT_PENDING low, and ``snap_ready`` first rises one edge later, so no beat held off across the reload counts. In the run the STATUS read just after the ENABLE write already returned WEIGHT_PENDING at 0, so the hold-back itself was not seen.
     - ``stalled`` (reload with the source running, no held-off beat counted across it). The hold-back by WEIGHT_PENDING is not covered.
   * - I2
     - ``ring_rst_n`` falls while the source is held off and STALLED is set. ENABLE returns to 0 at once, but the core sees it through its synchronizer, so beats held off in the next few ``clk`` cycles still meet a set enable and raise events while the node is in reset or in its settle window.
     - moderate
     - None. Such events may or may not be counted (Berea-BF interface, Resets), the first ERROR read after the reset returns STALLED at 0 unless one of them was counted, and beats held off once the core's enable has cleared never count.
     - ``stalled_resets`` (ring reset with beats held off and the first ERROR read after it, 200 ring cycles with ENABLE at 0 and the frame start offered, both resets together)
   * - I3
     - ``rst_n`` falls in mid-frame and the source goes on offering beats through the reset, the settle window and the wait for the core's enable. ``snap_ready`` falls at once, but ``core_enable`` and ``core_busy`` clear only at the edge at which the synchronized reset acts, so the stall term is high at one or two edges after the fall.
     - serious
     - The stall term takes the writer's ``ready_internal``, which the synchronized reset clears with the enable, so in mid-frame the term stays low until then. While the writer waits, a beat held off at the first edge after the fall can be handed over at the second edge, and the interface lets it count. An event start needs the end of the 31-cycle wait, which the synchronized reset clears at the third edge, so a beat held off at any later edge never counts. After the reset the enable stays clear until the core sets it, and ``snap_ready`` first rises an edge later. Nothing that the event start or the pending flags take changes between clock edges (Y3).
     - ``stalled_resets`` (49 beats held off from the fall of ``rst_n`` to the first high ``snap_ready``, none counted, and STALLED kept through a core reset), ``make check-reset-paths``
   * - I4
     - A pulse of 1 to 3 ns on ``rst_n`` falls and rises between two rising edges of ``clk`` in mid-frame. The sampling stage of the reset synchronizer never sees it, so the synchronized reset does not assert, while ``snap_ready``, ``beam_valid`` and the settle window clear at once. The writer goes on with its frame, ``core_enable`` and ``core_busy`` stay set, and ``snap_ready`` stays low for five edges until the settle window ends. Each of those held-off beats counts and STALLED reads 1, where the interface says that a beat held off after ``rst_n`` falls is never counted. The 1.3 netlist makes the same partial reset but leaves ERROR at 0, so it went unseen.
     - moderate
     - The interface (Resets) now requires ``rst_n`` to stay low across at least two rising edges of ``clk`` and states what a shorter pulse does, and the integration notes repeat the rule. The rule was added after the release commit of 1.4, and the partial reset is as old as release 1.0: on the release 1.3 netlist the same pulse leaves ERROR at 0 only because no event is raised. A metal fix was not tried. Both registers of the sampling stage are scan flops with their reset input tied high, so one could take the asynchronous reset.
     - not covered by the project's runs. The review's pulse run showed it on the patched RTL and on the final netlist, with STALLED at 1 after pulses of 1, 2 and 3 ns between edges and at 0 after pulses of 6 and 20 ns across one and two edges.
   * - I5
     - A core reset cuts the event request after the node's synchronizer has taken it. The core restarts, raises a new event and loads the held flags, STALLED's among them, while the node may still count the old request.
     - moderate
     - The core side starts no event handshake until 31 cycles after its internal reset ends (Y1). The old acknowledge is low at the core 11 cycles or more before the first new request can rise (the specification, Events), so it is never taken for a new request, and the held flags change only after the node has taken them.
     - ``make event-reset-sim`` (Y1), ``stalled_resets``, ``core_reset`` and ``saturation_resets``
   * - I6
     - ``ring_rst_n`` falls inside an event handshake that carries a stall event, before or after the node has acknowledged it, and the core still holds its request.
     - moderate
     - None. STALLED returns to 0 with the other ERROR bits, and a request that the node finds high when its settle window ends is acknowledged and its events dropped (S1), so the handshake ends and STALLED is set again only by a later event. The monitor of I5 saw no count without a new load in these runs.
     - ``stalled_resets`` (first ERROR read after a ring reset with beats held off), ``ring_reset`` (event request across a ring reset)
   * - I7
     - A write of 1 to bit 4 of ERROR takes effect at the ring edge at which a counted stall event sets STALLED, or one edge before or after it.
     - moderate
     - None. The next value is ``error & ~clear | set``, so the set wins at the same edge, a clear one edge earlier leaves STALLED set by the event, and a clear one edge later clears it. The spares build the same term, with the set on the OR input of the AND-OR cell.
     - ``stalled`` (clears placed at ring edges 3 and 4 after a lone stall that sets STALLED at edge 3), ``equiv-final``
   * - I8
     - ``events_held[4]`` is a spare register with its reset tied off, so after power-up or a scan shift it holds any value, and it crosses to ``ring_clk``, where ``error[4]`` samples it through a multiplexer.
     - moderate
     - None. The node takes it only in a counted handshake, whose event start loaded all five held flags from the pending flags, and a request left from before a reset is dropped at the end of the node's settle window. The register changes only at an event start, which needs the request and the synchronized acknowledge low, so it is still whenever the node counts. The path to ``error[4]`` has 6.42 ns of slack against the 8 ns bound at the slow corner.
     - ``make reset-sim`` on the final netlist (``events_held`` unknown through all three resets, ERROR read 0 after each), ``make stall-paths``, the monitor of I5
   * - I9
     - The sign-off crossing check finds a new path from a ``clk`` register to a ``ring_clk`` register, ``spare_ring_node_4_reg`` to ``spare_ring_node_3_reg``, whose names match no ``[[crossing]]`` entry of release 1.3. A sign-off run before the entry was added failed on it.
     - moderate
     - None. The 1.4 configuration lists the spare as a qualified crossing for the reason given for ``events_held``, whose other bits keep their own entry. The check judges structure only and leaves the stability of the data to the bench, which I5 and I8 cover.
     - sign-off ``crossings`` on the final layout (9 of 9 items)
   * - I10
     - The three spare registers that the change takes must stay on the chains of their own clocks, now that their outputs also drive logic.
     - serious
     - None. The edits change only their data inputs and the reset input of ``spare_ring_node_3_reg``. The chains traced from the final netlist equal those of release 1.3, with ``spare_ring_node_4_reg`` and ``spare_ring_node_5_reg`` on the ``clk`` chains 0 and 1 and ``spare_ring_node_3_reg`` on the ``ring_clk`` chain 8.
     - ``make scan-sim`` on the final netlist (9 chains, 3,100 flops, 430 shifts), the spare check
   * - I11
     - A scan shift leaves any value in ``error[4]``, ``events_pending[4]`` and ``events_held[4]``, and beats are offered while ``scan_en`` is 1, so STALLED can read 1 after a shift.
     - moderate
     - None. In a shift the pending flag takes its scan input, so a held-off beat is not taken, and the interface (Test modes) has the test sequence reset both domains, which clears the pending flag and STALLED. The four-state reset simulation starts from unknown registers and reads ERROR at 0 after both resets. The mode-change simulation reads no ERROR after its shift.
     - ``make reset-sim`` on the final netlist. ERROR after a shift is not covered by ``make mode-sim``.
   * - I12
     - The stall term takes ``snap_valid`` from its input buffer over a 225 um branch to cluster ``memory_0`` and a 970 um wire on Metal2 and Metal3 to ``events_pending[4]``, within the ``clk`` cycle that remains after the 3.5 ns input budget.
     - moderate
     - None. On the sign-off parasitics the path has 3.41 ns of setup slack at the slow corner and 4.38 ns at the fast corner, and 0.84 and 0.25 ns of hold slack. The check must run in the timer that its make target names. Run in the router's timer, the script leaves the clock tree mark unset, so the SDC helper times the input against an ideal clock and a hold slack of -0.87 ns is reported that is not real.
     - ``make stall-paths`` on the final layout (8 paths, none short, at both corners)
   * - I13
     - ``error[4]`` takes its reset from ``net8351``, a branch of the ring reset tree that drove five registers, and a slow branch would fail recovery at ``ring_clk``.
     - minor
     - None. The branch drives six registers from an ``sg13g2_buf_2`` over 119 um of wire (83 um before). At the slow corner recovery at ``spare_ring_node_3_reg`` has 37.4 ns of slack and removal 2.0 ns.
     - sign-off ``electrical`` and ``slack`` on the final layout
   * - I14
     - ``spare_ring_node_3_xor2`` joins STALLED into bit 4 of the forwarded read byte. As an OR it is wrong wherever release 1.3 could forward a 1 in that bit while an ERROR read takes STALLED.
     - serious
     - None. The STALLED term needs the ERROR address and the first data byte of a read, where release 1.3 forwards bit 4 of the ERROR value, which is 0. Bit 4 of FRAME_COUNT and of WEIGHT_ADDRESS reaches that byte only at their own addresses. The ECO stage checks the function of the joined net on the 1.3 netlist before it runs, and the final netlist is proved against the 1.4 RTL.
     - ``equiv-final`` (equivalent, exit 0), the function check of the ECO stage (4,096 patterns)
   * - I15
     - ``spare_ring_node_3_tiehi`` loses all its loads and is left driving a net that nothing else is on.
     - minor
     - None. A tie cell alone on its net is legal, keeps its place for a later fix and still counts as a tie in the spare check. The net has no wire, so it adds nothing to routing or LVS.
     - the spare check (PASS, 18 spares in use, 72 tie cells), sign-off ``drc``, ``lvs`` and ``routing`` on the final layout
   * - I16
     - The ECO stage holds every wire within 20 um of a touched net's cells as fixed wiring but leaves free the 66 nets whose wires cross a used spare, eight clock nets among them, so the router may move wires that the edits do not touch.
     - moderate
     - None. The stage compares the wiring of every net before and after routing, names each net that moved and stops on a clock net. One net moved, ``u_ring_node.weight_word[4]``, over ``spare_ring_node_4_mux2`` (105.8 um before, 106.7 um after), and no clock net did. A comparison of the final DEF with that of release 1.3 finds 42 nets rewired, the 41 that the edits touch and that one.
     - the ECO stage's report, ``scripts/wiring_diff.py`` on the 1.3 and final DEFs, sign-off ``frozen`` (8 of 8 items), ``drc``, ``lvs`` and ``routing``
   * - I17
     - Nets that only gain pins keep their wires and take their new branches on Metal4 and Metal5 (``net4576`` ran on Metal1 and Metal2 before and reaches Metal5 now, and ``_01004_`` and ``core_enable`` likewise), so the change reaches Metal5 with its reserved tracks.
     - moderate
     - None. Eight masks change, Via1 to Metal5, as the specification states, and Metal1 and the top layers do not. No Metal5 shape lies within the keep-away of a reserved track.
     - ``scripts/mask_diff.py`` on the 1.3 and final GDS (8 of 35 layers differ), the layout rule report on the final layout (no reserved-track item)
   * - I18
     - ``equiv-release-1.3`` passes on exit 1 alone. Its counterexample is at ``ring_out_data[2]`` in frame 1504 from a free start state, with an incomplete witness, no trace at a port and 2,577 golden registers unknown, so it shows that the 1.3 netlist differs somewhere, not that STALLED is what differs. A run of the same comparison in another mode ended undecided.
     - moderate
     - The target still fails on an undecided end (exit 2), and the gate-level stall run stands as the evidence that the change is what differs, since the ``stalled`` run passes on the final netlist and fails 25 checks on the 1.3 netlist, STALLED among them.
     - ``equiv-release-1.3`` (exit 1), ``make stall-gate-sim``
   * - I19
     - The power goal compares the releases only if the 1.4 workload run has the stimulus and window of release 1.3, while the patched model makes the vectors again and the patched bench counts held-off beats.
     - moderate
     - None. The four workload vector files of the patched copy equal those of release 1.3 (only ``markers.hex`` changes), and the window runs from 496,448 ns to 1,729,826 ns in both. The workload holds off 30,721 beats, which now count and keep the event handshake busy, and that is the change's own cost.
     - sign-off ``power`` of release 1.3 (19.279 mW) and of release 1.4 on the final layout (19.278 mW), over the same window and against 21.3 mW
   * - I20
     - While the source is held off, a stall event is pending at every event start, so the handshake runs back to back and a frame completion or a clipped result waits behind a stall handshake.
     - moderate
     - None. Pending flags merge, so an event waits for at most the one handshake in progress, as behind any other event. The patched bench measures SATURATED and STALLED at 12 ring edges against the bound of 16, and FRAME_COUNT and ERROR after the workload, which holds off 30,721 beats, read as expected.
     - ``saturation`` and ``stalled`` (figures ``saturated_latency_ring_cycles`` and ``stalled_latency_ring_cycles``), ``workload``
   * - I21
     - The stall term reads the enable history from ``core_busy`` and has no register of its own. If the enable could rise while the core had work, ``core_busy`` would be high at the first edge after the rise and a beat held off there would count.
     - moderate
     - None. The enable rises only with ``core_work`` at 0, and ``core_busy`` is the registered OR of the enable and ``core_work``, so it is high at an edge with the enable set only if the enable was also set at the edge before. A copy of the term without the history failed five runs.
     - ``stalled`` (a frame start held across the enable, none counted), ``enable_clear``, ``core_reset``
   * - J1
     - The smaller die packs the channels tighter, and the densest one overflows the global route. On the final layout of L29 the strip east of rows 2 and 3 holds 35.2% of its free area in cells (31.9% on the final layout of L27), channel S 34.8% (33.4%) and channel N 33.0% (31.4%). The route guides ask up to 0.88 of the Metal3 tracks of a gcell in channel N and 0.82 in channel S, against 0.82 and 0.76 in L27.
     - minor
     - None. The router ends with one gcell edge one track over its adjusted capacity, with free tracks left, on Metal3 just above the halo of lane 1's macro at (1,058, 1,246) um, where L27 ended with two edges two tracks over. Its tightest area, at (1,454, 1,368) um in channel N, is 82% full, as in L27. The placed areas of L29 equal the specification's table.
     - the router's report of L29 (``5_1_grt.log``), ``make channel-areas`` on the placed and final DEFs of L29 and on the final DEF of L27, ``scripts/congestion_map.py`` on the route guides of both runs, sign-off ``routing`` (no router violation)
   * - J2
     - The central gap and the slot under row 3 keep their widths while the lanes and the output stage move closer together, and more nets may crowd through them.
     - minor
     - None. A line across each half of the gap at the height of the macro rows is crossed by the guides of 86 nets in the south half and 90 in the north half (63 and 72 in L27), against the 150 that 60 um offers. The slot is 45.26 um tall (44.32 um in release 1.4) and carries 53 nets, 42 of them on Metal3 and 11 on Metal5 (46 nets in L27), which are the south result bits, the buffers that repair put on them and one scan net. The guides fill the slot's Metal3 to at most 0.41 of its tracks.
     - the review's guide count on the route guides of L29 and L27, ``scripts/congestion_map.py`` (gap and slot areas), the router's report of L29
   * - J3
     - The snapshot bus and the lane channels lose width, and the wires from the snapshot macros to the reader and from the reader to the six lanes change length. Setup and hold of those paths could move against release 1.4.
     - moderate
     - None, but hold margins shrink at the fast corner. On the sign-off parasitics of L29 against those of L27, the read data paths from the snapshot macros keep 1.52 to 1.65 ns of setup at the slow corner (1.53 to 1.70 ns), and the broadcast into the lane input registers 5.17 to 5.69 ns (5.03 to 5.38 ns). The weight address paths from the reader into the lanes lose 0.57 to 0.89 ns of setup and keep 4.79 to 5.33 ns. At the fast corner the hold into the snapshot macro inputs falls to 0.053 ns at ``u_snapshot_memory[0]`` ``A_DIN[26]`` (0.097 ns) and to 0.139 ns on ``A_ADDR`` (0.254 ns), just above the 0.05 ns routed hold margin. The block's worst hold is 0.028 ns, from ``snap_bin[4]`` to ``u_writer.beat_bin[4]`` (0.079 ns in L27), and its worst setup 1.427 ns (1.275 ns).
     - sign-off ``slack`` of L29 and L27, the review's path groups (macro to reader, reader to each lane, lane to macro, result chain) on both runs' sign-off parasitics at both corners
   * - J4
     - The keep-out's top edge falls on a row boundary on the new die (1,466.64 / 4 = 366.66 um = 11.34 + 94 x 3.78 um), which never happened on the release 1.1 outline, where it lay inside row 95 (371.385 um). Row 94 starts on that edge and runs east over the keep-out to the core edge, and the 120 decap and fill cells placed there east of x = 1,642.64 um bring the lower half of their Metal1 ``VSS`` rail into the keep-out, a shape 399.76 x 0.22 um at (1,642.64, 366.44) to (2,042.40, 366.66) um. The hand-off LEF leaves the keep-out open on Metal1, so the chip's process monitor may draw there, and the hand-off check fails.
     - serious
     - Fixed after the review. Rows whose rails reach the keep-out are shortened at its west edge like the rows beside it (95 rows on this die), and the floorplan check now fails a row whose rails reach the keep-out (it fails on the layout of L30 and passes on that of L27).
     - ``make check-floorplan`` in ``make signoff`` and CI (passes in L31), ``make handoff`` on the L31 layout (run H2, GDS check passes) and in the release run
   * - J5
     - The reserved Metal5 tracks are counted from the lower die edge, and the new die ends 1.26 um above the last one, where the old die ended on a reserved track.
     - moderate
     - None. The floorplan makes 873 reserved tracks, at y = 0.42 + 1.68k um for k = 0 to 872, the last at 1,465.38 um. No Metal5 shape of 57,838 lies within the keep-away of a reserved track, every track is a 0.2 um obstruction across the die, and the hand-off LEF leaves all 873 open for a 0.2 um wire. The chip must align the block to its own track grid as before, now with 873 tracks (885 in release 1.4).
     - the layout rule report on the final layout of L29 (reserved tracks 0), ``make check-floorplan``, the LEF check of the review's ``make handoff``
   * - J6
     - The clock trunk through the central gap, ``clknet_1_0_0_clk`` from ``clkbuf_1_0_0_clk`` at the north mouth of the gap to ``clkbuf_2_0_0_clk`` in channel M, is left on Metal2 and Metal3 for about 625 um, in 9 segments of 664.92 um in all with 6 vias, and an antenna diode (``ANTENNA_3``) hangs on it. The ECO stage found five trunk nets off Metal4 and Metal5, routed three of them again without the non-default rule, and ended with this one still off its layers, but it does not stop on it. The rule report counts 15 items, so the project's own checks of ``make signoff`` fail although the sign-off command passes.
     - moderate
     - Fixed after the review. The router's own antenna cure had routed the trunk again on lower layers after a Metal4 wire of 343 times the gate area of ``clock_feed6243`` (``sg13g2_buf_4``). The ECO stage now routes without that cure, sizes a trunk buffer up one step where its input breaks an antenna rule, and in its last round drops the rule of the trunks beside a stray. L30 and L31 end with no trunk off its layers and no diode on a clock net in L31. The stage still does not stop on a stray, and the rule report of ``make signoff`` remains the check.
     - the ECO stage's log and the layout rule report of L30 and L31 (clock trunk layers 0), trials E1 to E9 of the release record
   * - J7
     - The integration notes are those of release 1.4, and the chip places the block from their numbers. They give the die as 2,079.755 x 1,485.54 um, the keep-out from x = 1,663.805 um and y = 371.385 um, 885 reserved tracks with the last on the north edge, 54 ``VSS`` straps up to x = 2,052.38 um and y = 1,474.42 um, and pin positions that every pin has left. On the final DEF of L29 the die is 2,053.295 x 1,466.64 um, the keep-out starts at x = 1,642.635 um and y = 366.66 um, the tracks are 873, ``VSS`` has 53 straps up to x = 2,014.58 um, the straps end at y = 1,455.52 um, and the pins sit as J8 gives.
     - serious
     - Fixed after the review. The notes were printed again from run L31 (``scripts/integration_figures.py`` and the own checks' reports), with STALLED as synthesized logic, the spare tables of the spare check and the keep-out at x = 1,642.64 um as built. The Clock tree and Macro timing sections of the specification now give L31.
     - the integration notes and the specification at the release commit
   * - J8
     - The pin order is kept while the pins move to the new die edges, and the frozen check compares only ports and order, so it holds no position.
     - moderate
     - None. The 145 signal pins of L29 have the edge, order, layer and shape of the release 1.1 frame and of L27 on all three edges, and each edge moves by one offset: the west pins 9.24 um down, the east pins 26.46 um west and 9.24 um down, and the north pins 18.9 um down to the new edge. Every pitch is kept, so the chip can move each bus end as a whole. The chip must place the block anew, route to the new positions, feed 54 ``VDD`` and 53 ``VSS`` TopMetal1 straps, and take every view again.
     - sign-off ``frozen`` of L29 (ports and pin order, 0 changes), the review's comparison of the PINS sections of the frame and the final DEFs of L27 and L29
   * - J9
     - The spare population is placed again on the new die with two more clusters on ``clk`` in the ring node strip, and a cluster could fall outside its region, off its clock or off a chain.
     - minor
     - None. The spare check of L29 passes with 38 clusters, 304 free spare cells and 76 tie cells, every cluster inside its region, every spare register on the rising edge of its own clock (``clk`` through 16 or 17 buffers and inverters, ``ring_clk`` through 3) and on a chain of that clock. The next event bit takes its pending and held registers from clusters 4 to 7 of the ring node strip at y = 1,251 um, about 170 um north of ``events_pending`` in the pocket, and its ERROR bit from clusters 0 to 3, about 150 um from ``error[1..4]``. The strip holds two such bits.
     - ``make spare-check`` on the final layout of L29 (PASS, 304 free, 0 in use)
   * - J10
     - The power goal compares release 2.0 with release 1.4 only if the stimulus and the workload window are the same.
     - minor
     - None. The nine vector files equal those of the patched copy that L27 ran, the bench differs only in their paths, the run list of ``design.json`` is the same, and the workload window is 496,448 ns to 1,729,826 ns in both runs. The power rises from 19.278 mW to 19.474 mW (1.0%), most of it in logic and clock cells, against the goal of 21.3 mW.
     - sign-off ``power`` and ``goals`` of L29 and L27
   * - J11
     - The TopMetal1 pins follow the new width, and ``VSS`` loses one strap, so the east end of the output strip lies 28 um from the nearest ``VSS`` strap.
     - minor
     - None. The static drop is 1.03 mV on ``VDD`` and 0.92 mV on ``VSS`` (1.40 and 0.88 mV in L27), both worst at clock feed buffers at the north end of the gap, and no cell east of x = 2,015 um drops more than 0.24 mV.
     - sign-off ``ir`` of L29 (54 ``VDD`` and 53 ``VSS`` pin shapes), the review's reading of its voltage tables
   * - J12
     - The hand-off timing models of release 1.4 were 26.5 ps optimistic on the hold of ``snap_valid``, and the new layout could keep or widen that.
     - moderate
     - None. The hold path of ``snap_valid`` still ends at ``events_pending[4]``, now synthesized. The models state 0.5423 ns against 0.5429 ns of the routed design at the slow corner and 0.1370 against 0.1369 ns at the fast corner, and every one of the 253 port slacks is within 1.8 ps (slow) and 0.9 ps (fast). The stand-alone constraints match within 0.1 ps.
     - the review's ``make handoff`` on L29 with its sign-off parasitics (models and constraints pass, the GDS check fails as J4 gives). The release run has not built the views.
   * - J13
     - The clock tree is built anew on the smaller floorplan, and the skew and the macro clock leads may leave the ranges of release 1.4.
     - moderate
     - None against a limit. On the sign-off parasitics of L29 the ``clk`` skew is 0.277 ns slow and 0.181 ns fast (0.229 and 0.136 ns in L25), with the lanes 4 and 5 earliest and the reader, the writer and the output stage latest. The macro clocks lead by 0.648 to 0.790 ns at the slow corner and 0.242 to 0.325 ns at the fast corner (0.724 to 0.765 and 0.303 to 0.368 ns). Snapshot macros 0 and 1 lead by 0.650 and 0.648 ns, under the 0.70 ns target and inside the accepted 0.60 to 0.80 ns, and the tree step could not bring macro 1 nearer on a global route. J3 gives the hold that remains at their inputs. On the release candidate L31, whose rows above the keep-out changed after the review, the skew is 0.418 ns slow and 0.233 ns fast, and snapshot macro 1 leads by 0.427 ns, below the accepted range, with +0.574 ns (slow) and +0.192 ns (fast) of hold slack at its inputs. Both are open in the README.
     - ``make clock-report`` on the final layout of L29 with its sign-off parasitics (own check of ``make signoff``), the clock tree step's log of L29, sign-off ``clocks`` and ``slack``
   * - J14
     - A late stage is restarted from its saved database after one of its inputs changed, and the result may differ from a run from scratch, or make may rerun too much or too little.
     - minor
     - None. In a copy of the L29 build, a comment in ``flow/reports.tcl`` made ``make final`` do nothing (2 s) and ``make place-report`` rerun only the placed report, with the same placed DEF (md5 6e8ccd44). A comment in ``flow/route_repair.tcl`` made ``make final`` rerun detailed routing, fill, the ECO stage, its report and the GDS (59 s), and gave the same ``5_2_route.odb`` as L29 and the same final DEF (md5 2e1e39e1).
     - the review's runs in its own build copy, 4 threads each
   * - J15
     - Some inputs of the layout stages have no checksum stamp, so a change to them reruns nothing and leaves the layout stale. ``tools/clock_trunk_routing.tcl`` is read by the global route stage through ``CLOCK_TRUNK_ROUTING_TCL``, and ``CTS_ARGS`` and ``ECO_REPAIR_ARGS`` in ``tools/tools.mk`` and ``CLOCK_TRUNK_ACCESS_REACH`` in ``flow/eco.mk`` are read by the clock tree and ECO stages. A comment added to ``tools/clock_trunk_routing.tcl`` made ``make final`` rerun no stage.
     - moderate
     - Fixed after the review. The clock tree, global route and ECO stages now take ``CTS_ARGS``, the clock trunk routing script, ``ECO_REPAIR_ARGS`` and ``CLOCK_TRUNK_ACCESS_REACH`` as inputs, the settings through files in ``build/flow/settings`` that are rewritten only when a value changes.
     - a setting file rewritten only when its value changes (``CTS_ARGS`` changed on the make command line and back, in a copy of the L31 build), and each file or stamp a prerequisite of its stage (``make -p``); no stage was rerun for it, and it is not in CI
   * - J16
     - A build copied into another checkout, as this review did, reruns the whole flow, because the stamps are named by absolute path and the RTL of a new clone is newer than the copied netlist. ``make -n`` lists every stage whatever changed, since each stamp has a forced rule.
     - minor
     - None for the layout. The full rerun took 8 min 55 s at 4 threads and gave the DEF and netlist of L29 bit for bit (md5 2e1e39e1 and 11b4bc9f) and a GDS that ``strmcmp`` finds equal. A copy must have its stamps copied under the new path and ``make -o build/synth/berea_bf.v``.
     - the review's runs in its own build copy
   * - J17
     - The output strip loses 9.2% of its free area, and the output stage, its merge FIFO and seven spare clusters must still fit beside the beam pins.
     - minor
     - None. The final layout fills 35.2% of the strip. The result buses reach the merge with 4.64 ns of setup (3.64 ns in L27), the beam outputs leave with 3.04 ns (3.46 ns) at the slow corner, and the output hold at the fast corner is 0.24 ns (0.20 ns).
     - ``make channel-areas`` on the final DEF of L29, the review's path groups, sign-off ``slack``
   * - J18
     - The specification names a section ``Release 2.0 in the layout`` that does not exist, and its table Spare cells in use has a header and no row, which docutils rejects, so the table is dropped from the built document.
     - minor
     - Fixed after the review. The section is written, and the table Spare cells in use has one row ``none``, which the spare check reads as no spare in use and fails when any other cell of that row is filled.
     - ``make spare-check`` (passes in L31, fails on a specification with a filled ``none`` row), docutils on the specification
   * - V1
     - At 7.143 ns the snapshot read needs 0.26 + 6.846 + 0.218 + 0.355 = 7.679 ns, so each macro clock must lead the registers that capture its data by 0.536 ns as timed with the derates. The accepted range of 0.60 to 0.80 ns over the drivers does not give it: snapshot macro 3 of release 2.0 leads its drivers by 0.644 ns and its read keeps -0.097 ns, and snapshot macro 1 keeps -0.226 ns.
     - serious
     - Fixed. The specification's Macro timing requires a timed lead of at least 0.64 ns over the capturing registers. The clock tree hangs a short macro again from the tap that brings that lead nearest 0.77 ns, and then puts delay buffers at the output of the capturing registers' gate until the lead is 0.72 ns on a global route. The word registers load only the broadcast register, which keeps about 4.5 ns.
     - ``make endpoint-classes`` on the sign-off run (own check of ``make signoff``, fails below 0.64 ns or on a failing read): timed leads 0.774 to 0.960 ns in L39; the read data hold at the fast corner +1.658 ns or more; sign-off ``slack``
   * - V2
     - The accumulator add with its clear select into the result register (``sum_first`` to ``result``) keeps -0.091 ns at 7.143 ns in lane 5, and the plan's table of paths left it out.
     - serious
     - Fixed. The result register loads from the accumulators one cycle after the last sum, which adds one cycle of latency and no register bank. The accumulator loop stays one cycle.
     - ``make endpoint-classes`` (the accumulator loop by name, +0.693 ns in L39), the workload run's latency of 16,402 cycles against 16,416
   * - V3
     - Moving the lane's pair select ahead of its input register needs a new stage of about 258 scan flops (17,300 um2 with padding), twice the room between 52.2% and the check's 52.5% on the frozen outline.
     - medium
     - Fixed otherwise. The weight register moves its second pair down after the first element, so the multiplies take a fixed pair and the select sits ahead of the register, with no new register and no added latency. The plan's earlier weight read was not taken, because with a one-cycle read path the register would have to hold the odd element's pair of the old word when the new word arrives, which needs a third pair (16 flops in each lane). A copy with the read one cycle earlier and two pairs fails 11 of 12 bench runs, and one with three pairs passes.
     - floorplan check, 52.4% on the frozen outline (L39); the gate check's pair assertion (5,271,192 checks over the 12 runs); equivalence of the final netlist with the RTL in CI
   * - V4
     - ``func.sdc`` creates ``clk`` at 8.695 ns with four 8.0 ns bounds, ``shift.sdc`` has two more, ``design.json`` runs the bench at 8.695 ns, and the four-state reset bench and the power record hard-code 8.695 ns, so the first CI run after the new limits would fail the constraints check.
     - medium
     - Fixed in the commit that takes the new limits (caf0100), with the stall path report and the glitch delay script. The crossings then keep +3.413 ns against the 7.0 ns bound (L39).
     - ``signoff run --only lock,design,bench`` and the constraints check in CI (passed on caf0100); sign-off ``sdc``, ``constrained`` and ``slack``
   * - V5
     - The plan scaled the power window of release 2.0 by 7.143 / 8.695, but the window starts after the weight load over the 25 MHz ring, which does not scale.
     - low
     - Fixed. Sign-off takes the window from the bench's own figures, 496,448 to 1,509,720 ns at 7.143 ns.
     - sign-off ``power`` of L39
   * - W1
     - The weight register loads at a bin boundary, where the element 31 of the last group and the element 0 of the next group's word meet at one edge.
     - none found
     - Groups and bins run back to back, so the load for element 0 falls on the edge at which element 31 would shift, and the load wins. The address takes the new sub-band.
     - gate check pair assertion, 20,598 checks on the first element of a bin over the 12 runs; the review's probe saw 3,359 bin starts with the load on that edge and 16 after an idle input register (``backpressure``)
   * - W2
     - The same at a frame boundary.
     - none found
     - The same mechanism. A start from idle loads before element 0 arrives.
     - gate check pair assertion, 89,088 checks in the first bin of a frame; the probe saw 20 frame starts back to back and 31 from idle
   * - W3
     - The same in the first bin after a core reset.
     - none found
     - The reset clears ``weight_loading`` and ``input_valid``, the reader starts again at bin 0, and the first load comes before element 0.
     - gate check pair assertion, 10,752 checks in the first bin after a core reset (``core_reset``, ``saturation_resets``, ``stalled_resets``)
   * - W4
     - The late result load at the last group of a frame, where the next frame's first sum clears the accumulators at the same edge.
     - none found
     - The result register takes the accumulators at the edge at which they clear, so it reads the value before that edge.
     - gate check result assertion; the probe saw 53 last groups of a frame, 20 of them with the next frame's first sum at that edge; ``workload`` latency 16,402 cycles
   * - W5
     - The late result load under back-pressure on the beam output.
     - minor
     - None needed. The credits are taken at the start of a group, so the extra cycle adds no result beyond the FIFO's room. The locked bench never holds the beam output at the last group of a frame, so the gate check adds a ``backpressure`` run (seed 1) with a driver that takes over ``beam_ready`` at each frame end. It stops the receiver after beam 30 of bin 63, which leaves four results in the FIFO and one group in the pipeline when the last group starts, or lets one result in eight through from bin 62, or stops the receiver as the last group starts, and it never takes a result at the late result load. All 3 late result loads of a frame's last group in that run find ``beam_valid`` high and ``beam_ready`` low, and the FIFO reaches 16 of 16 while held. The gate check holds each group start to the FIFO's room for it and for every result in the pipeline, holds the FIFO between 0 and 16 results, and compares each beam taken with the next lane result in group and lane order, rounded, shifted and saturated. A reader that starts a frame's first group without room fails only this run.
     - ``make gate-check``, case run W5 (3 of 3 late result loads held, FIFO up to 16 of 16; the run fails on a count of 0); the room, FIFO and result order assertions over all 14 runs; ``backpressure``: the FIFO full at 16 of 16 and never over
   * - W6
     - A core reset in mid-traffic while the last sum or ``finished`` is set, with the pipeline one cycle deeper.
     - minor
     - None needed. ``finished`` and ``done`` reset synchronously. No locked run resets in that cycle, so the gate check adds seed 1 of ``stalled_resets``, in which 2 of the 4 core resets reach the lanes with the last sum (1) or ``finished`` (1) set at the first edge of the synchronized reset. That count gives seeds 1, 2, 4 to 8 and 12, the seeds that the review found. After each core reset the gate check requires that no lane takes an input, sums, loads or shifts a result or holds a valid result until it takes a new group's first sample, and that the output stage neither merges, stores nor presents a result until a new one reaches the merge. The first frame after the reset is checked by the bench's scoreboard, which drops every expected beam when ``rst_n`` falls and compares each later beam in order and by value with its model of the frames written after the reset, and by the gate check's pair assertion and result order check. In the run the frame after one counted reset ran to its last beam, and the next reset cut the frame after the other. A lane whose ``finished`` the reset does not clear fails only this run when registers start at 0. In four states it fails every run at the power-up reset.
     - ``make gate-check``, case run W6 (2 of 4 core resets at the last sum or ``finished``; the run fails on a count of 0); the lane and output assertions after every core reset of the 14 runs; ``core_reset``, ``saturation_resets``, ``stalled_resets`` (5 of the 8 locked resets in mid-traffic)
   * - W7
     - A transfer at a port in the first cycle after a core reset, with the deeper pipeline.
     - none found
     - Port timing is unchanged. The five beats offered at the first edge after ``rst_n`` rises were held off, the first was taken at edge 8, and ``beam_valid`` was low at that edge after every reset.
     - ``core_reset`` and the review's probe
   * - W8
     - The registered rounding step could belong to an earlier shift than the result that it rounds.
     - none found
     - The core copy of the shift changes only while nothing is pending, so the step taken with each merged result equals the decode of the current shift.
     - gate check rounding assertion, 164,706 checks over the 12 runs
   * - W9
     - The word registers clocked later take hold margin from the read data at the fast corner.
     - none found
     - The macros' minimum clock-to-output at the fast corner is about 2.2 ns after the derate, against at most about 0.9 ns of delay between the macro clock and its capturing registers.
     - ``make endpoint-classes``, read data hold at the fast corner +1.658 to +1.913 ns (L39); sign-off ``slack`` (hold)
   * - W10
     - The crossings and the asynchronous inputs under the 7.0 ns bound.
     - none found
     - The bound holds with room.
     - sign-off ``slack`` at the slow corner, worst path delay +3.413 ns (``u_ring_node.shift`` to ``core_shift``, L39)
   * - W11
     - Scan shift through every chain with the moved and added registers and the delay buffers on the capturing clocks.
     - none found
     - The chains are stitched by location after placement, as before, and the hold of the chains is repaired with the rest.
     - ``make scan-sim`` on the final netlist of L39; sign-off ``slack`` in ``shift``
   * - W12
     - The weight register now clocks at every lane input, twice as often as before, and the power goal is scaled to 140 MHz.
     - none found
     - The power check counts it.
     - sign-off ``power`` of L39 against 25.9 mW
   * - W13
     - After a core reset the core side of the ring node takes no weight request for 31 ``clk`` cycles, which is 221 ns at 140 MHz instead of 270 ns.
     - none found
     - An acknowledge cut short by the reset reaches the ring node's synchronizer within 7.0 ns, is caught within two ring edges, and the request falls at the next edge and passes the core's two stages within 7.0 ns and three cycles, at most about 156 ns in all.
     - argued, not simulated at that edge (``core_reset`` and ``ring_reset`` pass)
   * - X1
     - A lead range with no delayed capturing register cannot keep the setup slack of release 2.1: the worst path of L39 (+0.313 ns) is a weight read that needs 0.461 ns of timed lead, and with the capturing registers at the drivers' arrival the timed lead is the lead less about 0.05 ns of derate.
     - serious
     - Fixed in part. The specification's Macro timing derives a capture offset of +0.08 ns for the 192 lane weight registers and the 192 reader word registers, counted inside the skew limit, which the tree builder builds as skew from latency intents; the timed lead is 0.75 ns by design, not the 0.78 ns that the fix asked, because the weight registers launch the multiply paths and are the latest group of the tree (run T13: +0.109 ns on ``weight[9]`` to ``sum_i[20]`` with the offset). The routed trim takes the worst setup paths into its cost.
     - ``make endpoint-classes`` on L42 (each macro's timed lead and read); sign-off setup at the slow corner +0.314 ns (L42), against +0.313 ns in L39
   * - X2
     - The weight macros cannot take their clock from a branch point: the macro's ``A_CLK`` is the lane gate's output, and every register of the lane sits below the gate.
     - serious
     - Fixed. Each lane gate's ``CLK`` is fed from an early point beside it, fed from hub N or S two stages above the taps; the macro hangs at the gate output and the tree builder builds the subtree below the gate 0.72 ns deeper by the latency intent.
     - the clock report on L42: the weight macros lead their drivers by 0.749 to 0.796 ns at the slow corner; the clock region report: lane gates' enable setup +1.883 to +2.385 ns at the routed stage of the L42 layout
   * - X3
     - The snapshot macros cannot share a tap with their drivers: all four are driven by one register group in channel M, with their ``A_CLK`` pins near x 465 and 1,310 um.
     - serious
     - Fixed. Two early points fed from hub M clock the west and the east pair, and the intents set all four leads against the driver group's mean; the specification bounds the west-to-east difference at 0.03 ns.
     - the clock report on L42: 0.761 ns (west pair) and 0.780 to 0.782 ns (east pair) over the same 68 drivers; ``make endpoint-classes`` on L42
   * - X4
     - The tree from channel M's centre is neither symmetric nor balanced by construction: from the pin to the quarter-point taps the wire runs 1,131 to 1,989 um, and the builder's skew bound holds only within one gated net.
     - serious
     - Fixed. Every tap stands five stages below hub M, the longest path setting that count (the specification's stage table); the trim after the tree balances the groups behind all 43 gates on a global route and may add stages, and the routed trim does the same by cell sizes on the extracted parasitics.
     - the clock regions at the tree, global route and routed stages; the clock report and the clock branch report on L42: skew 0.227 ns at the slow corner against the limit of 0.229 ns
   * - X5
     - The clock power goal was not like for like: release 1.3's 3.739 mW at 115 MHz is 4.55 mW at 140 MHz at the same cycles, before the weight registers that now clock at every lane input and the branch wire.
     - medium
     - Fixed. The goal is 4.7 mW at 140 MHz on the sign-off figure ``clock_power_mw``, with that reason in the sign-off configuration.
     - sign-off goals on L42
   * - X6
     - Scan shift through every chain on the new tree, with the trims' delay stages and sized cells.
     - none found
     - The chains are stitched by location after placement as before, and the hold of the chains is repaired with the rest.
     - ``make scan-sim`` on the final netlist of L42; sign-off ``slack`` in ``shift`` (L42)
   * - X7
     - Hold at the macro inputs and at the read data at the fast corner, with the macro clocks 0.75 to 0.80 ns early and the capturing registers 0.08 ns late.
     - none found
     - Hold repair covers the macro inputs; the read data keeps the macros' 2.2 ns of minimum clock-to-output against less than 0.5 ns of capture delay at the fast corner.
     - sign-off ``slack`` (hold at the fast corner, L42); ``make endpoint-classes``, read data hold at the fast corner (L42)
   * - X8
     - The lane gates' enable setup with their clocks taken two stages early.
     - none found
     - The enables come from lane control registers with most of a cycle to spare.
     - clock region report of the routed stage of the L42 layout: +1.883 to +2.385 ns on the six lane gates, +1.405 ns or more on all 43
   * - X9
     - The spare registers' clocks: the 38 spare registers hang on the taps of their regions like other ungated registers.
     - none found
     - They are counted among the registers of each clock by the clock report and the skew.
     - ``make spare-check`` on L42; the clock report's 2,810 registers of ``clk`` include them
   * - X10
     - Clock slew at each ``A_CLK`` with the early points and the snapshot nodes sized down by the trim.
     - none found
     - The specification's limit is 0.15 ns at the slow corner.
     - clock region report of the routed stage of the L42 layout: 0.033 to 0.105 ns; sign-off ``electrical`` (L42)
   * - X11
     - The trunk rule on every branch of the distribution, with spans of 412 and 506 um across the macro rows.
     - none found
     - The trunk nets are routed on Metal4 and Metal5, and the ECO reroutes strays, four of them without their non-default rule in L42.
     - the rule report on L42: no clock trunk wire off Metal4 and Metal5 beyond pin access
   * - X12
     - Antennas on the long trunk wires into the distribution's stages.
     - none found
     - The trunk's small loads are sized up to ``sg13g2_buf_4`` after the tree, and the ECO checks the antennas after routing and sizes a trunk buffer up where a rule breaks; the trims' delay stages and smaller sizes come after the first of these, so the ECO's check is the one that counts.
     - sign-off ``antenna`` on L42; the ECO's antenna count of 0 after routing
   * - Y1
     - ``rst_n`` falls 30 to 60 ns after the core raised a frame error and stays low across two ``clk`` edges. The node's first synchronizer stage can take the request that the reset cut short as late as the third edge after the fall, and its acknowledge reaches the core after the settle window. The core raises a bin error right after the reset, starts a new request and takes the old acknowledge for it, so the bin error is never counted.
     - serious
     - The event start waits for the end of the 31-cycle wait after a core reset, as the weight copy does.
     - ``make event-reset-sim`` (31 reset times in 1 ns steps in each build, ``LANES`` 6 and 4), which fails on the release 2.2 RTL
   * - Y2
     - ``ring_rst_n`` falls just before the ``clk`` edge at which the core sets its enable and copies SHIFT. The four SHIFT registers clear asynchronously and the core samples them without a synchronizer, so each bit can be old or 0, and a frame is scaled by a shift that software never wrote.
     - serious
     - The core copies SHIFT from ``shift_held``, which no reset clears and which follows SHIFT only at ring edges while ENABLE is 0 and the node is settled.
     - ``make check-reset-paths`` (ring branch into ``clk`` registers), which fails on the release 2.2 netlist; sign-off ``crossings``
   * - Y3
     - ``rst_n`` falls inside the setup window of a ``clk`` edge. ``core_settled``, ``snap_ready`` and ``beam_valid``, which the asynchronous branch clears, feed the weight copy, the event start, the core enable, the beat register and the pointers, whose registers, clock gates and macro writes are not cleared until the synchronized reset, so a macro word can be written with mixed bits and an event request can carry flags that were never loaded whole.
     - serious
     - The logic behind the ports takes ``core_running``, ``ready_internal`` and ``valid_internal``, copies on the synchronized reset, and the node's copy and start take the 31-cycle wait (the specification, Reset branches).
     - ``make check-reset-paths`` (core branch), which fails on the release 2.2 netlist
