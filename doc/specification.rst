Berea-BF specification
======================

Berea-BF is the sub-band beamformer of a forward-looking multibeam sonar. It forms 48 receive beams in each of four sub-bands from a 32-element line array. A frame of 64 frequency bins arrives every 256 us (29,440 cycles of the 115 MHz core clock). The block writes it into a ping-pong corner-turn buffer, reads it back bin by bin and multiplies it against stored weights in six complex multiply-accumulate lanes. Each result is rounded, shifted, saturated to 16-bit I/Q and sent on the beam output with its beam and bin tags. A register-ring node on its own 25 MHz clock holds the configuration and status and loads the weights between pings. Release 2.1 is timed for the 140 MHz grade of `Clocks, resets and modes`_, and the 115 MHz product takes its layout.

The block is one flat level, ``berea_bf``, in IHP SG13G2, with ten SRAM macros and 26,505 standard cells after routing in release 2.1 (run L39), against 25,569 in release 2.0 (run L31), 25,247 in releases 1.3 (run L25) and 1.4 (run L27), which changes only metal, 24,878 in release 1.2 (run L20) and 26,103 in release 1.1 (run L13). Each count takes every component of the final DEF except the macros and the fill and decap cells, so it includes the tie cells and the antenna diodes, and from release 1.3 on the spare cells and their tie cells (304 and 76 in release 2.0). The ports, registers, ring packets, word layouts and the outcome of each corner case are defined in the Berea-BF interface and are not repeated here. Sizes are for ``LANES`` = 6. Figures marked as estimates rest on the cell estimate of the Berea-BF architecture or on typical-only views. Figures from synthesis and layout name their run in the Runs record.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 45 15

   * - Unit
     - Module
     - Contents
     - Cells (estimate)
   * - Corner-turn writer
     - ``corner_turn_writer``
     - input register, beat counter, marker checks, half control
     - 500
   * - Snapshot reader
     - ``snapshot_reader``
     - frame and group sequencer, read data registers at the macro pins, sample select, broadcast register
     - 1,500
   * - MAC lane (six)
     - ``mac_lane``
     - weight read and shifting weight register, four 12 x 8 multipliers, sum stage, accumulators, result register
     - 3,300 each
   * - Output stage
     - ``output_stage``
     - lane merge, round, shift, saturate, merge FIFO, output register
     - 2,500
   * - Register-ring node
     - ``ring_node``
     - ring receive and forward, registers, weight staging, crossings
     - 2,000
   * - Wrappers
     - ``snapshot_memory``, ``weight_memory``, ``clock_gate``, ``synchronizer``, ``reset_synchronizer``
     - macro, clock gate and synchronizer instances
     - 500

The estimates total about 27,000 logic cells. Synthesis (run S1) gave 20,920 cells in total at six lanes, the ten macros included, of which 19,778 are logic cells without buffers and ties (329,010 um2), 3,548 are flip-flops and 8 are clock gates. At four lanes it gave 16,337 cells, and six lanes are kept. The synthesis of release 1.2 in run L20 gave 20,087 cells in total, of which 19,112 are without buffers and ties (the ten macros and 19,102 standard cells of 301,656 um2), 3,064 are flip-flops and 43 are clock gates. Synthesis names only registers, clock gates and macros, so its counts are not split by unit. The layout adds tie cells for the 1,558 tied macro pins, hold delay cells (see `Macro timing`_) and the clock tree. The tied pins are the bit masks, the BIST inputs, ``A_DLY`` (tied high as the macro datasheet requires) and bits 63:48 of the snapshot write data.

.. list-table::
   :header-rows: 1
   :widths: 28 42 10 20

   * - Instance
     - Macro
     - Count
     - Use
   * - ``u_snapshot_memory[0..3]``
     - RM_IHPSG13_1P_512x64_c2_bm_bist (784.48 x 191.34 um)
     - 4
     - half 0 is macros 0 and 1, half 1 is macros 2 and 3
   * - ``u_lane[0..5].u_weight_memory``
     - RM_IHPSG13_1P_512x32_c2_bm_bist (416.64 x 191.34 um)
     - 6
     - weights of one lane

Data flow
---------

The writer stores beat (p, b) of a frame at word address ``{b[4:0], p[3:0]}`` of the macro selected by ``b[5]`` in the half that it is filling. Bins 0 to 31 go to the even macro of the half. A word holds two complex samples in bits 47:0. One frame fills one half, and the half is handed to the reader once its last beat is written. The writer then fills the other half if the reader has released it, and otherwise holds ``snap_ready`` low.

The reader takes full halves in order and reads them bin-major. It reads each bin as eight groups of 32 cycles, one 64-bit word every second cycle, and broadcasts one complex sample per cycle with its first and last flags. It reads a bin again for each group instead of holding 32 samples in registers. Each read data pin goes straight into a register at the macro pin edge, because the read access takes nearly the whole period of the 140 MHz grade (6.85 of 7.143 ns at the slow corner). The macro clock must lead these registers, as `Macro timing`_ derives.

In group k lane l forms beam 6k + l. The lane reads one weight word every second cycle at address ``{bin[5:4], k[2:0], p[3:0]}`` and forms the full complex product without conjugation. The word is loaded into the lane's 32-bit weight register with element 2p, and with element 2p + 1 the register shifts its upper pair down into bits 15:0. The multiplies therefore always take bits 15:0, and the choice of pair is made by the load or shift in front of the register instead of on the multiply path. The weight read stays where release 2.0 had it. A read one cycle earlier would deliver word p + 1 while the register still has to present the pair of element 2p + 1, which would need a third pair of storage.

The 12 x 8 products are 20 bits, their sum or difference 21 bits, and the sum over 32 elements fits in a 26-bit accumulator without overflow. The four products and their sum and difference form one pipeline stage, the sum register. The accumulator loop is one cycle, a 26-bit add with its clear select, for I and for Q. The lane's result register loads from the accumulators one cycle after the last sum of a group, so the add and its clear select end at the accumulators and do not reach the result register.

The three lanes of a channel form a result chain. At the end of a group each lane loads its result, and the chain shifts it toward lane 0 in channel N and lane 3 in channel S, so one result bus leaves each channel, from lane 0 and from lane 3. The output stage takes the three north results and then the three south results, one per cycle, which merges the six results of a group in lane order. Beams therefore leave in order within a bin, and bins leave in order. The output stage rounds half up, shifts right arithmetically by the core copy of the shift amount and saturates to 16 bits. The rounding step (2^(k-1) for a shift k above 0, and 0 for k = 0) is decoded into a 15-bit register that loads with each merged result, so the rounding add starts from registers and the shift decode is off its path. The core copy of the shift changes only while the core is idle, so the registered step always belongs to the shift of its result. When it stores a result whose I or Q value lies outside the 16-bit range, it raises a saturation event for the ring node. The merge FIFO holds 16 results. The sequencer starts a group only when the FIFO has room for that group and for all results still in the pipeline (at most 12). Back-pressure therefore stops the schedule at a group boundary and not inside the pipeline.

Schedule
--------

A frame takes 64 bins x 8 groups x 32 cycles = 16,384 cycles against the 29,440 cycles between frames at the nominal rate, and the engine is busy 56% of the time. When both halves hold a frame the next frame starts in the cycle after the last group of the previous one, and with ``beam_ready`` high the last beams of consecutive frames leave 16,384 cycles apart.

The latency bound of 16,416 cycles in the Berea-BF interface, Throughput and latency, leaves 32 cycles beyond the frame for the write, the first read, the pipeline and the merge of the last group. The table gives the pipeline as built. Edge 0 is the ``clk`` edge at which the frame's last beat is taken, and the engine is idle at that edge.

For a group whose first read address is registered at edge S, the macro reads word j (elements 2j and 2j + 1) at edge S + 2j + 1, and the read data register holds element e from edge S + e + 2. The first group of a frame starts at F and the last at S = F + 16,352, since 511 groups of 32 cycles come before it.

.. list-table::
   :header-rows: 1
   :widths: 52 18 15

   * - Step
     - Relative edge
     - Edge
   * - last beat taken at the port, input register
     -
     - 0
   * - write register, half handed to the reader
     -
     - 1
   * - macro write of the last beat, first read address of the frame registered (F)
     - F
     - 2
   * - last group of the frame starts (S)
     - F + 16,352
     - 16,354
   * - read data register holds element e
     - S + e + 2
     -
   * - broadcast register
     - S + e + 3
     -
   * - weight macro reads the word of elements e and e + 1 (e even)
     - S + e + 3
     -
   * - lane input register, and the weight register with the pair of element e
     - S + e + 4
     -
   * - sum register (products and their sum or difference)
     - S + e + 5
     -
   * - accumulator holds element e
     - S + e + 6
     -
   * - accumulator holds the group result (e = 31)
     - S + 37
     - 16,391
   * - lane result register
     - S + 38
     - 16,392
   * - merge register and rounding step carry lane l (l = 0 to 5)
     - S + 39 + l
     - 16,398 for lane 5
   * - round register
     - S + 45
     - 16,399
   * - shift, saturate and FIFO write
     - S + 46
     - 16,400
   * - output register, ``beam_valid`` high
     - S + 47
     - 16,401
   * - last beam taken
     - S + 48
     - 16,402

The last beam is taken at edge 16,402, so 18 of the 32 spare cycles are used and 14 remain. Releases 1.2 to 2.0 loaded the result register from the accumulator adder at the last sum and took the last beam at edge 16,401. Up to release 1.1 the products had a register stage of their own, which also gave edge 16,402. The workload run of the testbench measures 16,402 cycles of latency and 16,384 cycles between the last beams of consecutive frames (figures ``frame_latency_cycles`` and ``frame_cycles``).

Weight loading
--------------

The ring carries at most one byte per ``ring_clk`` cycle and has no flow control, and the node must keep up with back-to-back weight packets. A weight word takes four data bytes, which limits words to one every four ring cycles. A packet carries up to 255 words after 3 header bytes, which only lowers the rate. The node assembles bytes in a separate register and moves a completed word into one of four word buffers at the edge that takes its last byte. At each idle handshake it hands the oldest one or two staged words to the core, and the core copies them into registers and acknowledges before it writes the macro.

A four-phase handshake takes six to eight ring cycles. The count below is for the rising half and is the same for the falling half. Each crossing wire is bounded to 7.0 ns (see `Crossings`_), and the core cycles are counted at the 115 MHz product clock, the slower case.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Worst time after the request edge
   * - request register set at ring edge 0, wire to the core synchronizer
     - 7.4 ns
   * - core synchronizer, two stages, output high 2 to 3 ``clk`` cycles of 8.695 ns after the request arrives
     - 33.5 ns (7.4 + 3 x 8.695)
   * - core copies the words and sets the acknowledge at the next ``clk`` edge
     - 42.2 ns
   * - acknowledge wire to the ring synchronizer
     - 49.7 ns, before ring edge 2 (80 ns)
   * - ring synchronizer, caught at ring edge 1 or 2, second stage at edge 2 or 3
     - ring edge 3
   * - request cleared and the two buffers released
     - ring edge 3 or 4
   * - falling half, the same steps
     - next request at ring edge 6 to 8

The core writes the two copied words into the macro at the second and third ``clk`` edges after the copy, within 70 ns of the request edge. Both writes are therefore done within two ring cycles of the request edge.

When every half takes four ring cycles the handshake moves two words in eight ring cycles, which equals the peak word rate. An exhaustive search over early and late resolution of each half, with a word completing each fourth ring cycle, gives the worst case below. A word that completes at the edge where a request rises misses it, and the node locks into that pattern. The held count includes the buffers released at that edge, because a buffer cannot be refilled at the edge that releases it.

.. list-table::
   :header-rows: 1
   :widths: 12 60 18

   * - Ring edge
     - Event
     - Buffers held
   * - 0
     - word W0 complete
     - 1
   * - 1
     - request rises with W0
     - 1
   * - 4
     - W1 complete, request falls (early), W0 released
     - 2
   * - 8
     - W2 complete, request rises with W1
     - 2
   * - 12
     - W3 complete, request falls, W1 released
     - 3
   * - 16
     - W4 complete, request rises with W2 and W3
     - 3
   * - 20
     - W5 complete, request falls, W2 and W3 released
     - 4
   * - 24
     - W6 complete, request rises with W4 and W5
     - 3
   * - 28
     - W7 complete, request falls, W4 and W5 released
     - 4

The pattern repeats every eight ring cycles from edge 16. The buffers released at edge 20 are needed again at edge 24, and they could be released up to three ring cycles later without losing a word. The slack is therefore three ring cycles. With two or three buffers the search loses a word, even when all handshakes resolve late. A word waits at most eight ring cycles for its handshake and is written within two more. The worst time from the edge that takes its last byte to its macro write is 10 ring cycles, inside the bound of 24 in the Berea-BF interface, Conditional writes. Note that the handshake has no rate margin in the all-late case. A slower acknowledge path (for example a third synchronizer stage) would need more words per handshake.

Events
------

The core raises five events: a frame error, a bin error, a completed frame, a saturated result and, from release 1.4, a held-off beat. Each sets a pending flag in the core side of the ring node. When no handshake is in progress, and after a core reset once the 31-cycle wait of the weight handshake has ended, the core copies the pending flags into held flags, clears them and raises the event request. The node acknowledges the request, sets the ERROR bits and counts the frame from the held flags, and the core drops the request. Events raised during a handshake wait in the pending flags for the next one, so each handshake can carry several events, and events of one kind that meet in one handshake count once.

A saturated result is stored at edge W (``shift, saturate and FIFO write`` in the pipeline table above). The saturation flag register is set at that edge and the pending flag at W + 1. In the worst case another event starts a handshake at W + 1, so the flag waits for that whole handshake. The table counts ring edges from the first ``ring_clk`` edge after that earlier request reaches the node's synchronizer, at most 8.695 + 7.0 ns after W + 1 with the 7.0 ns crossing bound. Edge 1 is therefore at most the second ring edge after W. A signal that reaches a synchronizer within 7.0 ns after a ring edge is caught one edge later (the late case).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Ring edge
   * - earlier request caught by the first and second synchronizer stages
     - 1, 2
   * - acknowledge set, ERROR bits of the earlier events set
     - 3
   * - acknowledge through the wire and the two core stages, request falls at the next core edge, within 7.0 + 3 x 8.695 = 33.1 ns
     - before 4
   * - falling request caught (late case)
     - 5, 6
   * - acknowledge cleared
     - 7
   * - acknowledge low in the core, new request with the saturation flag, within 33.1 ns
     - before 8
   * - new request caught (late case)
     - 9, 10
   * - SATURATED set
     - 11

SATURATED is therefore set at most 12 ring edges after W. The result is taken at the beam port after W, so the bound of 16 ring edges after the transfer in the Berea-BF interface, Register ring, leaves four ring cycles. With no handshake in progress the flag reaches ERROR at most five ring edges after W.

A held-off beat needs no register of its own. The stall term is formed at the snapshot port from ``snap_valid``, the writer's internal ready (``ready_internal``, equal to ``snap_ready`` at every edge but the two after ``rst_n`` falls), the core enable and ``core_busy``, and it sets the pending flag at the same edge S that holds the beat off. The enable rises only while the core has no work, so ``core_busy`` is high at an edge where the enable is high exactly when the enable was also high at the edge before, which is the interface's two-cycle rule without a further register. From S + 1 the flag follows the table above, so STALLED is set at most 12 ring edges after S, against the interface's bound of 16. The testbench measures 12 over 32 trials behind another event's handshake (figure ``stalled_latency_ring_cycles``).

A core reset can cut an event request short after the node's first synchronizer stage has taken it. The synchronized reset clears the request at E3, the third ``clk`` edge after ``rst_n`` falls, and with the 7.0 ns crossing bound the node can still take it at a ring edge up to E3 + 7.0 ns. Its acknowledge rises two ring edges later and falls one ring edge after that, at most E3 + 127 ns, and reaches the core at most 7.0 ns and three ``clk`` cycles later: 155.4 ns (21.8 cycles) at 140 MHz and 160.1 ns (18.4 cycles) at 115 MHz. The core's first new request rises at E36 at the earliest (two edges of synchronized reset and 31 edges of wait), 33 cycles after E3, so the old acknowledge has been low at the core for 11 cycles or more when it does. An event raised in the wait is handed over when it ends, at the 34th edge after ``rst_n`` rises. The first beat whose hold-off can count is held off at the eighth edge, 26 edges earlier (186 ns at 140 MHz, 226 ns at 115 MHz). No other handshake can be in progress then, so STALLED is set at most five ring edges after the wait ends, within 11 ring cycles of that beat and inside the bound of 16. Saturated results and frame completions come a whole frame after a reset, long after the wait.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 48

   * - Clock
     - Functional
     - Scan shift
     - Registers
   * - ``clk``
     - 8.695 ns (115 MHz), timed at 7.143 ns (140 MHz)
     - 50 ns (20 MHz)
     - all units except the ring node
   * - ``ring_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - 50 ns
     - ring node

The product clocks the core at 115 MHz. Release 2.1 is the 140 MHz grade of release 2.0 on the same outline and pins, and its layout is timed with ``clk`` at 7.143 ns at the slow corner (1.08 V, 125 C). A layout that closes at 140 MHz meets 115 MHz with the same hold, so the 115 MHz product takes the same layout. Every other clock, bound and budget is the same for both.

The grade is bounded by the read of the 512x64 snapshot macros. From the macro clock edge the read takes 7.686 ns at the slow corner with the derates: the derated access of 6.851 ns, 0.22 ns of wire and buffer from ``A_DOUT``, 0.355 ns of setup at the capturing register and 0.26 ns of uncertainty (`Macro timing`_ gives the Liberty figures). This is more than the period, and the read closes only because the macro clock leads the registers that capture its data. The early macro clock of `Macro timing`_ leads registers at the clock mean by 0.70 ns at its target, which the timer counts as 0.65 ns after the 5% derate on the unshared clock path. With 0.10 ns of margin the shortest period is 7.686 + 0.10 - 0.65 = 7.136 ns (140.1 MHz). At the top of the lead range (0.80 ns, 0.75 ns as timed) it would be 7.036 ns (142 MHz), so about 140 MHz is the fastest grade that an early macro clock can carry. A 145 MHz grade (6.897 ns) would need a timed lead of 0.79 ns, 0.89 ns with the margin, beyond the 0.80 ns at which the range of the macro clock lead ends. Every capturing register, the lanes' weight registers included, would then have to be clocked about 0.24 ns after the drivers of the macro inputs, and in the lanes that delay comes out of the multiply path into the sum register.

Each reset is asserted asynchronously and released through a two-stage reset synchronizer in its domain. Internal reset ends at the second rising edge after the port rises, and the settle window adds three cycles of the domain clock. The settle window therefore ends at most 5 x 8.695 = 43.5 ns after ``rst_n`` rises and at most 5 x 40 = 200 ns after ``ring_rst_n`` rises. What each reset alone does is given in the Berea-BF interface, Resets. The core registers that drive the SRAM inputs, and all logic that feeds them, use the synchronized reset as a synchronous reset. An asynchronous assertion then cannot move an SRAM input inside its hold window. A structural check of the synthesized netlist in CI confirms it.

Reset branches
~~~~~~~~~~~~~~

A register that the asynchronous branch of a reset clears changes between clock edges. Where it feeds a register, latch or clock gate enable that is not cleared with it, that input can change inside its setup window, so a macro can be written with a mix of old and new bits, a clock gate can give a runt pulse, or a handshake request can rise for one or two cycles with held data that was never loaded whole. The table gives every register of the asynchronous branches and what takes its output.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Registers cleared at once
     - What takes them
     - Treatment
   * - core settle window (``settle_window``, ``core_settled``)
     - the node's synchronizer of CORE_RESET
     - a synchronizer. The core enable, the writer's ready and the node's core side take ``core_running`` instead, a copy of the window on the synchronized reset that ends at the same edge
   * - ``snap_ready``
     - the port
     - the writer takes beats, and the stall term its held-off beats, by ``ready_internal``, which takes the same next value and is cleared by the synchronized reset
   * - ``beam_valid``
     - the port
     - the output stage pops, counts credits, clocks the output register and counts the frame by ``valid_internal``, in the same way
   * - core reset synchronizer (``async_stage``)
     - the reset pins
     - reset only
   * - ring node registers with a reset (ENABLE, SHIFT, the handshake registers, the packet parser)
     - the ring node's own logic, the synchronizers toward the core, and the staging buffers, their clock gate and ``handover_two``, which have no reset
     - the core samples no ring register but through a synchronizer or as data that a handshake or ENABLE holds still. The staging buffers can take a runt clock when ``ring_rst_n`` falls at a ring edge, but a buffer that the core may still be copying then holds its own value at its input, because the request is high and the acknowledge low
   * - ring reset synchronizer
     - the reset pins
     - reset only

The node's weight copy and event start, which drive the entry clock gate, the macro write and both handshakes, are qualified by the end of the 31-cycle wait after a core reset, which the synchronized reset clears. So in the two ``clk`` edges between the fall of ``rst_n`` and the synchronized reset the core goes on as before the fall, inside the block, and the synchronized reset then clears it. A weight word copied in those edges is written whole or not at all, and an event handshake started in them carries events raised before the fall. The project's reset path check (``make check-reset-paths``) traces the synthesized netlist from every register that an asynchronous branch clears and fails on any core register, latch or clock gate enable reached that is not cleared with it, and on any ``clk`` register reached from the ring branch other than a synchronizer first stage. The ring node's own paths into the staging buffers are argued above and not checked.

There are two modes, each with a constraint file. In ``func`` the ports ``scan_en`` and ``test_mode`` are held at 0 by case analysis and ``scan_out`` has a false path. In ``shift`` the tester drives both clocks at 20 MHz with ``scan_en`` and ``test_mode`` high. ``test_mode`` bypasses the reset synchronizers so that the tester controls the resets directly. While ``scan_en`` is high the clock gates are forced on and the macro enables are held off, and shifting cannot write a macro. No lockup latches are needed because each scan chain stays in one clock domain. Uncertainty is 0.26 ns for setup and 0.05 ns for hold in both modes, with a 5% derate for on-chip variation.

Crossings
~~~~~~~~~

Each path between ``clk`` and ``ring_clk`` ends at a synchronizer first stage or at data that a handshake holds still. Each such path is bounded to 7.0 ns, less than one core period at 140 MHz, instead of being timed against either clock, and no hold check is made between the clocks. The reset ports carry the same 7.0 ns bound to their synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - Crossing
     - Direction
     - Scheme
     - What holds it
   * - ENABLE
     - ring to core
     - two-stage synchronizer
     - a level, held back by the node while weight words are pending
   * - shift amount
     - ring to core
     - copied by the core from ``shift_held`` when it sees ENABLE high and is idle
     - ``shift_held`` follows SHIFT only at ring edges while ENABLE is 0 and the node is settled, and no reset clears it. SHIFT is written only while ENABLE, BUSY and CORE_RESET read 0, so the copy is stable long before the synchronized ENABLE rises. A ring reset clears SHIFT and ENABLE at once, and ``shift_held`` keeps its value until the node has settled, at least five ring cycles later, when the core has long seen ENABLE low
   * - weight words with lane and address
     - ring to core
     - four-phase request and acknowledge, one or two words
     - the node buffers are held until the request falls
   * - weight acknowledge
     - core to ring
     - two-stage synchronizer
     - the core holds it until the request falls
   * - error events, frame completions, saturated results and held-off beats
     - core to ring
     - pending flags sent by a four-phase handshake and cleared when acknowledged
     - the core holds the flags of a request until the acknowledge rises, and after a core reset starts no request until the 31-cycle wait has ended, so an acknowledge of a request that the reset cut short is never taken for a new one
   * - event acknowledge
     - ring to core
     - two-stage synchronizer
     - the node holds it until the request falls
   * - busy, core reset state
     - core to ring
     - two-stage synchronizer
     - levels
   * - ``rst_n``, ``ring_rst_n``
     - port to domain
     - reset synchronizer, asynchronous assertion
     - released at the second edge of the domain clock

Macro timing
------------

The macro inputs have a long hold time, longer than the minimum clock-to-output of a scan flop, so the macro clocks are taken early from the tree. The table uses the kit Liberty views at a clock slew of 0.15 ns at the macro and a data slew of 0.06 ns. The launching flop is ``sg13g2_sdfrbp_1`` with a minimum clock-to-output of 0.329 ns at the slow corner (1.08 V, 125 C) and 0.154 ns at the fast corner (1.32 V, -55 C for the macros, -40 C for the cells), derated by 0.95. The early clock needed is the hold less that clock-to-output, plus 0.05 ns of hold uncertainty and 0.05 ns for the 5% derate on the clock path that the macro and the register do not share.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Pins
     - Macro
     - Hold, slow (ns)
     - Early clock needed, slow
     - Hold, fast (ns)
     - Early clock needed, fast
   * - ``A_ADDR``
     - both
     - 0.93
     - 0.72
     - 0.41
     - 0.37
   * - ``A_DIN``
     - 512x64
     - 1.04
     - 0.83
     - 0.39
     - 0.35
   * - ``A_DIN``
     - 512x32
     - 0.90
     - 0.69
     - 0.34
     - 0.29
   * - ``A_MEN``, ``A_WEN``
     - both
     - 0.46
     - 0.25
     - 0.25
     - 0.21
   * - ``A_REN``
     - both
     - 0.50
     - 0.28
     - 0.26
     - 0.21

``A_BM`` has the same hold as ``A_DIN`` but is tied high and carries no hold check. The hold rises by about 0.09 ns for each 0.1 ns of clock slew, and the clock slew at the macro clock pins must stay at or below 0.15 ns at the slow corner.

Skew built from buffer delay shrinks at the fast corner by the ratio of the buffer delays. For ``sg13g2_buf_8`` at 0.15 ns slew and 50 fF this is 0.097 / 0.184 = 0.53. Meeting the fast corner without delay cells needs 0.37 / 0.53 = 0.70 ns at the slow corner. The target is set there.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - macro clock skew
     - ``A_CLK`` 0.70 ns earlier than the mean clock arrival at the registers that drive the macro inputs, at the slow corner, accepted from 0.60 to 0.80 ns
   * - clock slew at ``A_CLK``
     - at most 0.15 ns at the slow corner
   * - macro clock lead over the registers that capture its read data
     - at least 0.64 ns at the slow corner, as timed with the derates and the common path credit (derived below)

At 0.70 ns the slow corner leaves 0.13 ns short on the 48 driven ``A_DIN`` pins of each snapshot macro (192 pins) and 0.02 ns short on ``A_ADDR`` (90 pins). Hold repair puts a delay cell such as ``sg13g2_dlygate4sd1_1`` (0.22 to 0.29 ns at slow, 0.10 to 0.14 ns at fast) in front of each short pin, 282 pins at the target. At the low end of the range (0.60 ns, about 0.32 ns at fast) the weight ``A_DIN`` pins are also short, and the count rises to 474 of the 504 driven macro inputs. A larger skew would take the macro clocks from the trunk and lengthen the unshared clock path that the derate acts on. The range therefore ends at 0.80 ns. In run L25 of release 1.3 the macro clocks lead the registers that drive their inputs by 0.724 to 0.765 ns at the slow corner and 0.303 to 0.368 ns at the fast corner (the clock report on the sign-off run's extracted parasitics), within the range. The four snapshot macros lead by 0.752 to 0.765 ns at the slow corner. The sign-off run meets hold with 0.079 ns of worst slack (fast corner) and setup with 1.275 ns (slow corner). In run L31 of release 2.0 the leads are 0.427 to 0.789 ns at the slow corner and 0.202 to 0.349 ns at the fast corner, and snapshot macro 1 at 0.427 ns is below the range (see `Clock tree`_). That run meets hold with 0.059 ns of worst slack (``shift``, fast corner) and setup with 1.326 ns (slow corner). By the repair messages of the flow logs, hold repair added 512 buffers after the clock tree, 51 at global routing and 37 after detailed routing, and the ECO stage added none. The setup repair after the clock tree removed 1,385 buffers and inserted 1,172, and the design repair at global routing inserted 124.

At 7.143 ns (releases 2.1 and 2.2) the range is derived again and stays 0.60 to 0.80 ns. Its lower end comes from the hold times and the launching flop's clock-to-output above, and its upper end from the derate on the unshared clock path and the count of delay cells, none of which depends on the period. The one figure that does is the time left for the paths into the macros after the early clock, 7.143 - 0.80 - 0.37 - 0.26 - 0.44 = 5.27 ns for the worst of them (``A_MEN`` and ``A_WEN``), which is still ample. The tree of release 2.2 aims its macro clocks 0.72 ns ahead of the clock mean (`Clock tree`_), because sign-off's extraction put the leads 0.03 to 0.05 ns above the global route's estimates in run T14, and 0.72 ns keeps them inside the range with that; the trims hold the leads within 0.65 to 0.76 ns on the global route and within 0.61 to 0.79 ns on the routed layout's extraction.

The read path runs from ``A_CLK`` through the access time to a register at the pin edge. The slow Liberty views of the macros (``RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib`` and ``RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib``) give the ``A_DOUT`` delay from ``A_CLK`` by clock slew and load. At the clock slew index of 0.0616 ns the rising output is the later one, 6.5133 and 6.5712 ns at 33.9 and 64.0 fF for the 512x64 macro and 6.4786 and 6.5336 ns for the 512x32 macro. At 40 fF this gives 6.525 and 6.490 ns, or 6.851 and 6.814 ns with the 5% derate. The falling output is about 0.13 ns earlier. At the limit of 0.15 ns of clock slew the access is 0.03 ns longer, which the margin below covers. The capturing registers are ``sg13g2_sdfrbpq_1`` (a few are ``sg13g2_sdfrbpq_2``, which has the same setup). In ``sg13g2_stdcell_slow_1p08V_125C.lib``, at a data slew of 0.10 ns and a clock slew of 0.06 ns, their setup is 0.338 ns for a rising and 0.355 ns for a falling input, and the table takes the larger. The wire and buffer from ``A_DOUT`` to the register take about 0.22 ns. In the lanes the load or shift logic in front of the weight register also stands in this part of the path and takes from the weight macro's margin.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Read path, slow corner, 140 MHz
     - 512x64 (ns)
     - 512x32 (ns)
   * - period
     - 7.143
     - 7.143
   * - setup uncertainty
     - -0.26
     - -0.26
   * - access time with 5% derate
     - -6.851
     - -6.814
   * - wire and buffer from ``A_DOUT``
     - -0.22
     - -0.22
   * - setup of the capturing flop
     - -0.355
     - -0.355
   * - slack with the macro and its capturing registers clocked together
     - -0.543
     - -0.506
   * - timed lead needed
     - 0.54
     - 0.51
   * - timed lead required
     - 0.64
     - 0.64
   * - margin
     - 0.10
     - 0.13

The timed lead is the capturing register's clock arrival with the early derate and the common path credit, less the macro clock arrival with the late derate, at the slow corner. One requirement of 0.64 ns covers both macro types and leaves 0.10 ns over the need of the snapshot macros. The early macro clock at its target gives about 0.65 ns as timed, so the requirement is met without help only where the capturing registers sit near the clock mean and the lead is near its target.

The lead of each macro clock over the registers that drive its inputs stays as the hold above sets it, and the lead over the capturing registers is made up by clocking those registers later by a capture offset (design review X1). With the capturing registers at the drivers' arrival the timed lead is the lead less about 0.04 to 0.05 ns of derate on the unshared clock path, 0.67 to 0.68 ns at a lead of 0.72 ns, too near 0.64 ns for the spread of a tree, and release 2.1's setup of +0.313 ns rested on timed leads of 0.774 ns or more. The capture offset applies to the 32 weight registers of each lane (behind the lane's weight gate) and the 48 word registers of each snapshot macro in the reader (behind its word gate), 384 registers in all, and is set at +0.08 ns. The timed lead is then 0.72 + 0.08 - 0.05 = 0.75 ns by design, and the tree's spread moves it by a few hundredths either way. The offset counts inside the skew limit of `Clock tree`_ (0.229 ns at the slow corner), since these registers are registers of ``clk`` like any other. A larger offset was not taken, for two reasons found in the runs of release 2.2: the weight registers launch the multiply and sum paths, which lose what the offset gives the read (run T13: +0.109 ns at sign-off from ``weight[9]`` into ``sum_i[20]`` of lane 4), and they are the latest group of the tree, so each hundredth of offset is a hundredth of skew. The plan's aim of 0.78 ns of timed lead by design is therefore not met; the requirement of 0.64 ns is. The word registers load only the broadcast register, whose path keeps about 4.5 ns of slack at 7.143 ns. The scan input of a delayed register loses as much hold as its clock is delayed, and hold repair covers it. The endpoint class report (``make endpoint-classes``) gives each macro's timed lead over the register at the end of its worst read path, on the sign-off run's layout and parasitics, and fails a macro below 0.64 ns or with a failing read.

A later capturing clock also takes hold margin from the read data at the fast corner. The fast Liberty views give a minimum clock-to-output of 2.316 ns for the 512x64 macro and 2.303 ns for the 512x32 macro (falling ``A_DOUT``, the smallest entries of the tables at 0.004 ns of clock slew and 0.8 fF), 2.19 ns with the 0.95 derate. The hold of ``sg13g2_sdfrbpq_1`` at the fast corner is negative (at most -0.01 ns for clock slews up to 0.52 ns) and is taken as zero. With 0.05 ns of hold uncertainty and the 5% derate on the unshared clock path, the capturing registers may be clocked up to about 2.0 ns after the macro at the fast corner. The early macro clock and the capture offset put them at most about 0.47 ns after it at the fast corner (0.80 + 0.08 ns at the slow corner times 0.53), and a delay step of the tree's trim (one ``sg13g2_buf_2``, about 0.12 ns at the fast corner) would add little more. More than 1.5 ns of hold slack remains.

The early clock takes 0.70 ns from the paths into the macros. The worst of them, into ``A_MEN`` and ``A_WEN`` with 0.37 ns of setup, still has 7.143 - 0.70 - 0.37 - 0.26 - 0.44 = 5.4 ns for logic, wire and delay cells after the clock-to-output of its register.

Floorplan
---------

The outline is a rectangle at 1.4:1. Utilization is counted as standard cell area (with scan flops and padding) plus macro area, over the core area less the keep-out, and the start value is 52%. The macros take 4 x 784.48 x 191.34 + 6 x 416.64 x 191.34 = 1,078,729 um2. The floorplan script derives the die and every coordinate from the synthesized netlist and the flow settings.

Synthesis of the release 2.0 RTL gives 301,984 um2 of cells (355,421 um2 with scan flops), and the padding adds 24,030 um2, against the estimate of 560,000 um2 in the Berea-BF architecture, Floorplan. The die follows from the 52% target: (355,421 + 24,030 + 1,078,729) / 0.52 = 2,804,192 um2 of free core, which at 1.4:1 with a 10 um core margin and the keep-out taken out needs a die 1,469.4 um tall. The core height is rounded down to whole rows, so the die is never larger than the target gives. The die is 2,053.295 x 1,466.64 um (3,011,445 um2, 1.400:1), the core runs from (10.08, 11.34) to (2,042.88, 1,455.30) um, and the starting utilization is 1,458,180 / 2,793,433 = 52.2%. The floorplan check counts the same 52.2% on the placed layout of run L31 (355,352 um2 of synthesized cells with scan flops, 24,030 um2 of padding and the macros over 2,793,069 um2), since it finds the cells in the layout and the core from the rows. Utilization counts the synthesized cells only. Placement adds ties, buffers and the spare cells, and the clock tree and repair add more. Release 1.1 had a die of 2,079.76 x 1,485.54 um by the same rule from a larger netlist, and releases 1.2 to 1.4 kept it (`Release 2.0 in the layout`_).

The rows fit this die with room to spare, because only row 4 lies beside the keep-out. Row 4 is three weight macros, a halo and the gap, 1,319.92 um from x = 20.16 um, and must end a halo west of the keep-out at 0.8 W, so W must be at least (20.16 + 1,319.92 + 10) / 0.8 = 1,687.6 um. Row 1 is the longest row (1,746.56 um) and needs W of at least 1,786.8 um with its halo and the core margin. Rows 1 to 3 lie wholly above the keep-out and may run on over it.

.. list-table::
   :header-rows: 1
   :widths: 16 40 16 14 14

   * - From north
     - Contents
     - Orientation
     - Height (um)
     - Bottom (um)
   * - Channel N
     - lanes 0 to 2, ring node, north pins
     -
     - 215.46
     - 1,239.84
   * - Row 1
     - weight macros of lanes 2, 1 and 0, west to east
     - MX, pins north
     - 191.34
     - 1,048.50
   * - Row 2
     - snapshot macros 0 and 1
     - R0, pins south
     - 191.34
     - 853.38
   * - Channel M
     - writer, reader, and the output stage in the strip east of rows 2 and 3
     -
     - 240.12
     - 613.26
   * - Row 3
     - snapshot macros 2 and 3
     - MX, pins north
     - 191.34
     - 421.92
   * - Row 4
     - weight macros of lanes 5, 4 and 3, west to east
     - R0, pins south
     - 191.34
     - 226.80
   * - Channel S
     - lanes 3 to 5
     -
     - 215.46
     - 11.34

The core is 1,443.96 um tall (382 rows of 3.78 um). Channels N and S each take 15% of the core height rounded to whole rows (215.46 um). Rows 1 and 2, and rows 3 and 4, stand back to back with one row (3.78 um) between them, because their pins face the channels. Channel M takes the remaining 240.12 um, since its logic needs the least area. Halos lie inside the channels.

All four snapshot macros face channel M. The corner turn is therefore compact, with the input pins at its west end and the output stage at its east end next to the output pins. The central gap is 60 um wide, at x = 863.44 to 923.44 um (44% of the width). Its place is set by row 4, which must hold two weight macros west of the gap so that its third macro ends well west of the keep-out. Row 4 holds lanes 5 and 4 west of the gap and lane 3 east of it, and ends at x = 1,340.08 um, 302.6 um west of the keep-out. The snapshot rows run from x = 78.96 um to the gap and from the gap to x = 1,707.92 um, which is 65.3 um east of the keep-out's west edge, with row 3's bottom 55.3 um above the keep-out's top. Row 1 holds lane 2 west of the gap and lanes 1 and 0 east of it, and ends at x = 1,766.72 um. The lanes stand in reverse order (lanes 2, 1 and 0 in row 1, lanes 5, 4 and 3 in row 4, from west to east), so that lanes 0 and 3, where the result buses leave their channels, are at the east end nearest the output stage.

The central gap carries everything that crosses the macro rows between channel M and channels N and S, and the clock trunk. The only other way into channel S is the east route through the slot under row 3, over 1.5 mm longer for nets from the reader or the ring node, because row 4 starts at the west halo. The crossing into channel S carries the lane inputs (sample, valid, first, last and, up to release 2.0, select, 27 nets from release 2.1), the weight read (10 nets), the weight writes from the ring node (valid, lane, address and data, 45 nets) and about ten scan, reset and enable nets, 92 nets. Because the ring node lies in channel N, the weight writes to channel S pass through both halves of the gap, so the crossing into channel N carries about the same number. The clock trunk takes one Metal4 wire at double width and spacing, about three tracks. The gap holds no cell rows, so it has no rails and no via stacks under the TopMetal1 straps that cross it, and every vertical track is free for routing. The south result bus can also pass through the gap (below), which would add up to 53 nets.

The gap width follows from these counts. The global router keeps 35% of the Metal2 tracks and 85% of the Metal4 tracks for signal routing (the global-route layer adjustments of the flow settings, 0.65 on Metal2 and 0.15 on Metal4), so a gap of W um offers W / 0.48 x 1.2 = 2.5 W vertical nets. At 50 um that is 125, and the first layout with this floorplan (run L6) put 110 nets through the south half and left one gcell edge at the gap's north mouth one track over. At 60 um the gap offers 150. Run L7 routed about 106 nets through each half (71%), the south bus among them, with no edge over, and run L9, with the south bus in the slot, 81 through the south half and 98 through the north half.

Each channel's result bus is 53 nets (52 bits and a valid). The north bus leaves lane 0 at the east end of channel N and runs south past the east end of rows 1 and 2 (x = 1,776.72 um and x = 1,717.92 um with their halos) into the east end of channel M. The south bus leaves lane 3 and has two routes to the output stage. One runs east in channel S to the 302.6 um between row 4 and the keep-out, rises, and passes under the east end of row 3 in the slot between the keep-out's top (y = 366.66 um) and row 3's halo (y = 411.92 um). The slot is 45.3 um tall and 65.3 um long and holds 11 cell rows. Their rails reach the TopMetal1 straps that cross the slot by via stacks, and each stack blocks two or three Metal3 tracks and a whole Metal5 band, so the whole bus would take most of the 107 horizontal Metal3 tracks that the slot holds. The other runs through the gap beside the broadcast. Global placement guides the output stage into the strip east of the snapshot rows, beside the beam pins, so that the route through the slot is the shorter one. Placed at the west end of that strip's channel instead, the output stage drew the bus into the gap (run L8), and with the region 39 nets cross the slot and none of the bus crosses the gap (run L9). East of row 3 the strip to the core edge is 325.0 um wide, with 677 vertical tracks on each of Metal2 and Metal4.

.. list-table::
   :header-rows: 1
   :widths: 22 30 20 16 12

   * - Channel
     - Free area (um2)
     - Units
     - Placed cell area, run L31 (um2)
     - Share of the free area
   * - N
     - 2,032.80 x 215.46 = 437,987
     - lanes 0 to 2, ring node
     - 139,290
     - 31.8%
   * - pocket west of row 1
     - 426.72 x 191.34 = 81,649
     - ring node
     - 20,265
     - 24.8%
   * - M
     - 1,707.84 x 240.12 = 410,087
     - writer, reader
     - 42,499
     - 10.4%
   * - strip east of rows 2 and 3
     - 324.96 x 622.80 = 202,385
     - output stage
     - 70,595
     - 34.9%
   * - S
     - 1,632.56 x 215.46 = 351,751
     - lanes 3 to 5
     - 116,221
     - 33.0%

Against the outline of releases 1.1 to 1.4 every channel is shorter or narrower, and the table gives what each lost. The figures of release 1.4 are those of run L25, whose placement release 1.4 kept.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 14 14 14

   * - Channel
     - Size, release 1.4 (um)
     - Size, release 2.0 (um)
     - Free area lost (um2)
     - Share, release 1.4
     - Share, release 2.0
   * - N
     - 2,059.20 x 219.24
     - 2,032.80 x 215.46
     - 13,472 (3.0%)
     - 30.1%
     - 31.8%
   * - pocket west of row 1
     - 426.72 x 191.34
     - 426.72 x 191.34
     - 0
     - 28.4%
     - 24.8%
   * - M
     - 1,707.84 x 251.46
     - 1,707.84 x 240.12
     - 19,366 (4.5%)
     - 10.1%
     - 10.4%
   * - strip east of rows 2 and 3
     - 351.36 x 634.14
     - 324.96 x 622.80
     - 20,426 (9.2%)
     - 31.6%
     - 34.9%
   * - S
     - 1,653.72 x 219.24
     - 1,632.56 x 215.46
     - 10,811 (3.0%)
     - 32.0%
     - 33.0%

The strip east of the snapshot rows loses most, because both the die width and the height between the keep-out and channel N shrink there while the snapshot rows keep their length. Channel S loses its east end to the keep-out, which moves west with the die edge. The macro rows, the central gap and the pocket keep their places and sizes, since they are set from the west core edge.

The project's channel area report (``make channel-areas``) gives these figures from the placed DEF. A cell counts in the channel that holds its centre. Ties, buffers, clock cells and spare cells count, and fill, decap and tap cells do not. Channel M ends where the strip begins, at the east halo of the snapshot rows (x = 1,717.92 um). Another 472 um2 lies in the central gap, the slot and the halos in run L31. Channel S holds the densest logic because the keep-out takes its east end. The output stage lies in the strip east of rows 2 and 3, where both result buses arrive.

Each lane sits in front of its weight macro. Global placement is guided by a region for each lane in the channel in front of its macro, by a region for the ring node in the north-west pocket west of row 1 and channel N above it, which is also placement area, and by a region for the output stage in the strip east of rows 2 and 3. The regions are released after global placement.

The keep-out is the south-east corner, one fifth of the die width by one quarter of the height (x at or above 1,642.64 um and y at or below 366.66 um). It holds no cells and no block signal or clock wiring on any layer. Row 4 and channel S end west of it. Row 3 starts 55.3 um above it, and the slot under row 3 carries the south result bus. The floorplan script stops if row 4 comes within a halo of the keep-out or if that slot is less than 40 um tall, where the bus still fits on Metal3 beside the stacks.

The snapshot input pins are on the west edge at channel M, the beam output pins on the east edge at channel M above the keep-out, and the ring, clock, reset and test pins on the north edge. ``clk`` is above the central gap and ``ring_clk`` and the ring pins are above the ring node. Pins use Metal3 on the west and east edges and Metal4 on the north edge, and none use Metal5. The Berea-BF integration notes give the pin order.

Reserved Metal5 tracks
----------------------

One Metal5 track in four across the block is reserved for chip routes from the receive front-end to the pad ring. The floorplan makes horizontal Metal5 tracks at the 0.42 um pitch of the kit LEF (the flow platform sets 0.48 um), from an offset of 0.42 um above the lower die edge. Each track whose index is a multiple of four is reserved across the whole die, so the reserved tracks lie at y = 0.42 + 1.68k um. The router sees each one as a 0.20 um routing obstruction.

A chip wire on a reserved track is 0.20 um wide. A block shape on Metal5 must therefore keep 0.10 + 0.21 = 0.31 um from the centre line of a reserved track. A shape 0.39 um or wider that runs alongside for 1 um or more must keep 0.10 + 0.24 = 0.34 um, because the kit spacing for wide metal is then 0.24 um. Between two reserved tracks this leaves a band of 1.68 - 2 x 0.34 = 1.00 um for a wide shape. Power straps and other wide Metal5 shapes are centred in the band and at most 0.9 um wide, which keeps 0.05 um on each side for grid snapping and a slightly wider chip wire. The three signal tracks in each band lie 0.42 um from a reserved track and are free for the router.

The block GDS carries no metal fill. The kit's density rules (35% on Metal5 and 25% on TopMetal1, among others) are judged over the chip, whose fill covers the block in the same pass as the rest of the die, and the block's own metal cannot meet them alone (the TopMetal1 straps cover 11.6%). Fill could stand in the 1.00 um bands between reserved tracks, but the chip would redo it with its own density windows. The block's sign-off therefore runs the design rules without the density rules, and the Berea-BF integration notes tell the chip fill to keep clear of the reserved tracks. The rule report of each routed run counts block shapes within the keep-away of a reserved track and must show zero.

Power grid
----------

The grid uses Metal1 followpin rails, Metal5 horizontal straps and TopMetal1 vertical straps, which are the power pins of the block. TopMetal2 belongs to the chip and the block puts nothing on it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Layer
     - Use
   * - Metal1
     - followpin rails of the cell library, 0.44 um wide, 3.78 um apart, VDD and VSS alternating
   * - Metal2 to Metal4
     - via stacks from the rails only, with Metal4 offsets where a rail does not lie under a free band
   * - Metal5
     - straps 0.9 um wide centred in one band in six (10.08 um apart), VDD and VSS alternating. Each net repeats at 20.16 um and the straps take 3 of 24 tracks (12.5%, within the 15% allowed)
   * - TopMetal1
     - vertical straps 2.2 um wide, VDD and VSS alternating 18.9 um apart so that each net repeats at 37.8 um, across the whole die including the keep-out

Rails reach TopMetal1 by via stacks under the TopMetal1 straps of the same net. A stack lands on Metal5 and TopVia1 with a shape 0.9 um tall, which must sit in a free band. Rails are 3.78 um apart and 3.78 mod 1.68 = 0.42, and successive rails therefore lie at four positions 0.42 um apart relative to the reserved tracks. A stack lands in the band that holds the rail or in one of its two neighbours, whichever is nearest and holds no Metal5 strap of either net, and a short Metal4 jog joins the rail to the landing. Because straps take one band in six, one of the three bands is always free. Where the rail's own band is a strap band the jog runs to a neighbouring band, up to 1.68 um. Metal4 carries nothing else of the grid. The Metal5 straps cross the macros and join their Metal4 supply pins. The macro ``VDD!`` pins cover only the 38.8 um nearest the pin edge and ``VDDARRAY!`` the rest, and the 20.16 um repeat puts at least one VDD strap over each of them. Metal5 straps stop at the keep-out and TopMetal1 straps continue across it.

The static drop limit is 3% of the supply on each rail, 36 mV at 1.2 V. It counts from ideal sources at the TopMetal1 pins to the cell and macro supply pins. The drop of the chip grid from its pads to these pins adds to it. The Berea-BF integration notes therefore give the measured block drop for the chip budget. The block power is estimated at about 50 mW (about 42 mA). Of this, 16.7 mW are macro reads and writes at the Liberty typical access energies (68.9 pJ per snapshot read every second cycle, 36.0 pJ per weight read in six lanes every second cycle), and about 33 mW are logic and clock (estimate). The table gives the estimated drop for a lane area at three times the average current density of 13 mA/mm2. It was worked out for TopMetal1 straps of one net 75.6 um apart, twice the spacing as built, so it overstates the drop.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Part
     - Estimate
     - Drop (estimate)
   * - Metal1 rail between stacks 75.6 um apart (0.31 ohm/um)
     - 0.15 uA/um
     - 0.03 mV
   * - via stack, two cuts per level (about 42 ohm)
     - 12 uA
     - 0.5 mV
   * - TopMetal1 strap fed only at its ends (0.021 ohm/sq over 2.2 um, 0.0095 ohm/um, 1,466.6 um)
     - 1.5 mA
     - 2.7 mV
   * - Metal5 straps over a snapshot macro, 38.4 um to a TopMetal1 strap
     - 3.3 mA over 9 straps
     - 1.6 mV
   * - total
     -
     - under 5 mV

The grid is therefore set by pin access, electromigration and the routing space on Metal5 rather than by the drop. With the activity of the workload run, the whole sign-off run L11 gave 26.6 mW over the frames of the workload and a static drop of 0.11% (1.33 mV), and run L13 of release 1.1 gave the same to the figures shown. Run L20 of release 1.2 gave 18.83 mW and a static drop of 0.05% (0.63 mV on VDD, 0.58 mV on VSS). Its layout places decap cells on free sites outside the cell padding of `Scan`_, 89,953 ``sg13g2_decap_8`` and 5,026 ``sg13g2_decap_4``. They leak 0.073 mW in the sign-off power check, which is 90% of the block's leakage of 0.081 mW and 0.4% of its power.

Clock tree
----------

The ``clk`` pin is on the north edge at x 893.28 um, above the central gap (x 863.44 to 923.44 um). All clock nets from the pin down to the last buffer level before the flops are routed on Metal4 and Metal5 only, apart from pin access. The tree builder gives the trunk nets a non-default rule whose Metal4 spacing (0.29 um) is more than the 0.28 um between adjacent tracks, so a trunk net whose pin lies under a neighbouring trunk's track can reach Metal4 only two or three tracks away, and the router then jogs on Metal2 or Metal3. The ECO stage of the flow reroutes every trunk net that the rule would count, and routes one that still strays without the non-default rule (one net in run L10, four in run L42), and in its last round the trunks beside such a stray too, whose rule can hold the tracks over the stray's pin. The router's own antenna cure would route a trunk again on lower layers, so the stage routes without it and sizes a trunk buffer up one step where its input breaks an antenna rule (``clock_feed6243``, ``sg13g2_buf_4`` to ``sg13g2_buf_8``, in run L30). Clock wires on Metal5 keep to free bands and follow the keep-away of the reserved tracks. Each lane, the reader and the FIFO storage sit behind a clock gate, the kit scan-enabled latch gate ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with its test enable on ``scan_en``. Since release 1.2, 35 more gates clock registers that load only now and then: in each lane the macro address, the macro write data, the weight and the result, in the reader each macro's read word, in the output stage the merge, round and output registers, in the writer the beat data and the macro write, and in the ring node the weight entries on each side. Each takes the condition under which its registers load as its enable, so its registers hold the values that they would load every cycle otherwise. Of the 2,810 registers of ``clk`` only 134 are ungated, and 18 gates and the four snapshot macros hang on the port net before the tree is built. ``ring_clk`` has a separate small tree from a north pin next to the ring node.

From release 2.2 the tree of ``clk`` is a distribution designed from the floorplan with local trees below it (``flow/clock_distribution.tcl`` before the tree builder, ``flow/clock_tree.tcl`` after it, and ``flow/clock_trim_routed.tcl`` in the routed-stage ECO). The script finds the gap and the channels from the macros: the gap between the snapshot macros, channel M between the snapshot rows (centre y 733.32 um), channel N above the weight row 1 (centre y 1,347.57 um) and channel S below the weight row 4 (centre y 119.07 um), 614.25 um from channel M's centre each.

Distribution
~~~~~~~~~~~~

- **Trunk.** From the pin down the gap to hub M at the centre of channel M (x 893.44, y 733.32 um), 732.6 um in three stages.
- **Branches.** From hub M up and down the gap to hubs N and S at the centres of channels N and S, 614.25 um each in two stages. The north branch runs back up beside the trunk, so that channels N and S lie at the same distance from hub M.
- **Arms and taps.** From hubs N and S east and west along the channel centres, and from hub M east and west along channel M's centre, to one tap for each region: NW, NE, MW, ME, SW and SE, each at the mean x of its region's clock pins. The east strip (the output stage, east of the snapshot rows) has its own tap E, fed from the second stage of channel M's east arm.
- **Stage counts (design review X4).** Every tap stands the same number of stages below hub M, so that the stage delays, which are most of a tap's arrival, are alike for all. The longest path from hub M sets that number at one stage for each 300 um of Metal4 and Metal5 or part of it; in run L42 that is tap SE, 614 + 638 = 1,252 um, so five stages. The branches to hubs N and S take two of them and the arms three; channel M's arms take all five on their own shorter way, and the strip's arm the three after the second stage of channel M's east arm. The table gives the paths of run L42.

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 16 30

   * - Tap
     - Clock pins (registers and gates)
     - Path from hub M (um)
     - Stages below hub M
     - Length of a stage in the channel (um)
   * - NW
     - 34
     - 614 + 506
     - 2 + 3
     - about 169
   * - NE
     - 10
     - 614 + 317
     - 2 + 3
     - about 106
   * - SW
     - 6
     - 614 + 455
     - 2 + 3
     - about 152
   * - SE
     - 7
     - 614 + 638
     - 2 + 3
     - about 213
   * - MW
     - 41
     - 416
     - 5
     - about 83
   * - ME
     - 5
     - 235
     - 5
     - about 47
   * - E
     - 43
     - 94 + 873
     - 2 + 3
     - about 291

The gap has no rows beside the macro rows, so the stages that the script sets there are legalized to the nearest channel edge: the trunk's second stage and the north branch's first stand at the top edge of channel M (y 839 um), the trunk's first in channel N (y 1,251 um) and the south branch's first at the bottom edge of channel M (y 624 um). One ``sg13g2_buf_8`` therefore drives each of the spans across the macro rows, 412 um (trunk) and 506 um (north branch). From the pin the taps lie 968 um (ME) to 1,985 um (SE) of wire away, a spread of about 1,000 um that equal stage counts turn into a spread of segment lengths; the stage delays at the slow corner run from 0.11 ns (short arm stages) to 0.19 ns (hub N with its four loads), and the trim below takes up the rest.

Cells by level
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Level
     - Cell
     - Reason
   * - trunk, branches, arms, taps, early points
     - ``sg13g2_buf_8``
     - drives one span of Metal4 or Metal5 and the next stage (about 20 to 125 fF) with an output slew of 0.04 to 0.13 ns at the slow corner; ``sg13g2_buf_4`` would double the delay's dependence on the span, and ``sg13g2_buf_16`` doubles the input load and the power of each stage for an edge that the spans do not need
   * - trims
     - ``sg13g2_buf_2`` as a delay stage (after the tree only); a stage or tree cell one size up or down
     - the smallest steps that the kit's clock buffers give: a buffer size step moves a group by 0.01 to 0.05 ns, a delay stage by about 0.1 ns. In run L42 the trim after the tree put one delay stage in front of channel M's east tap tree and sized six cells, among them the early point of lane 4 (to ``sg13g2_buf_16``) and the two snapshot nodes (to ``sg13g2_buf_4``), and the routed trim sized eight cells: the first stages of the arms ME and NW to ``sg13g2_buf_4``, the south branch's first stage to ``sg13g2_buf_16`` and five cells of the local trees
   * - leaf clusters
     - ``sg13g2_buf_4`` or ``sg13g2_inv_4``
     - a cluster keeps to the kit fanout limit of 8. Eight register clock pins (about 22 fF) and the cluster's wire (about 20 fF over 100 um) take a four-times cell with a slew under 0.10 ns at the slow corner, which is the builder's slew aim at the registers. Left to choose, the builder sizes the leaves up to build the capture offset of `Latency intents`_ by speeding up every other register, and in run T23 that took 0.7 mW more clock power than these cells
   * - local trees above the leaves, below the taps and early points
     - the tree builder's choice of the kit's buffers and inverters, ``sg13g2_buf_1`` to ``_16`` and ``sg13g2_inv_1`` to ``_16``, sized by load
     - the builder sizes each cell for its load and slew
   * - trunk loads below the builder's own cells
     - ``sg13g2_buf_1`` and ``_2`` on trunk nets sized up to ``sg13g2_buf_4``
     - a long trunk wire into a small input can break the antenna ratio

``sg13g2_buf_16`` is derived for no level of the distribution. The tree builder places it in the local trees where it sizes for a load, and the trims take it where a measured arrival calls for one size more: 22 in run L44, 12 on ``clk`` and 10 on ``ring_clk``, against 32 in run L42 and 46 in release 2.1. That the builder's choices are not derived here stays open (README).

Early points
~~~~~~~~~~~~

- **Lane gates (design review X2).** In each lane the weight macro's ``A_CLK`` is the lane gate's output, and every register of the lane, drivers and capturers alike, sits below that gate. The lane gate's ``CLK`` is fed from an early point, a stage beside the gate fed from hub N or S, two stages above the taps. The macro hangs at the gate output, and the tree builder builds the subtree below the gate 0.72 ns deeper than the macro's pin (the latency intent below), so that the lane's registers land with the rest of the clock and the macro leads them. The gate's enable is timed with its clock that early; the clock region report gives its setup slack for each gate, +1.883 to +2.385 ns on the six lane gates in the routed-stage report of the layout of run L42.
- **Snapshot macros (design review X3).** All four snapshot macros are driven by one register group in channel M (the writer's write data and address and the reader's address and read enable, through the address select of the top level), and their ``A_CLK`` pins lie near x 465 um (macros 0 and 2) and x 1,310 um (macros 1 and 3). Two early points fed from hub M, one over each pair, clock them, so that all four take their clock from channel M's root, as their drivers do through taps MW and ME. The leads are set against the driver group's mean by the latency intent below. The difference between the leads of the west and the east pair is bounded at 0.03 ns at the slow corner; in run L42 it is 0.02 ns (0.761 ns west, 0.780 and 0.782 ns east).

Latency intents
~~~~~~~~~~~~~~~

Before the tree is built each macro's ``A_CLK`` is given a latency of -0.72 ns and each of the 384 registers of the capture offset of `Macro timing`_ one of +0.08 ns. The tree builder builds these as skew on purpose and then takes the latencies off again (``-latency_as_skew``), so that every pin is timed through the tree as built.

Trim on a global route
~~~~~~~~~~~~~~~~~~~~~~

The tree builder builds the local trees below the taps and early points, and where it balances them it puts cells on the distribution's own nets too, but the groups behind the 43 gates still land apart by tens of picoseconds: 0.261 to 0.289 ns of skew before the trim in runs T12 to T14. The trim then judges the tree on a global route, with estimates from the kit's extraction rules, which foretold extraction to within 0.01 ns of mean insertion delay in run T12. It measures the arrivals at the registers of ``clk`` without the derates at the slow corner and takes one step at a time: on the clock paths of the earliest registers (on three different leaves) a delay stage in front of one of their cells or a cell one size smaller, and on those of the latest registers a cell one size larger. Each step is tried and taken back, and the one that cuts the cost most is kept. The cost is the skew, plus the mean distance of the registers beyond 0.09 ns from the middle of the arrivals, plus ten times any macro lead over its drivers outside 0.65 to 0.76 ns or capture lead (untimed) below 0.78 ns on the global route; the clock paths of such macros offer the same steps. The trim ends when no step cuts the cost by 0.002 ns. It keeps the balance of the gates on a global route that release 1.3 introduced, now over every group below a distribution stage, gated or not.

Trim on the extracted parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's extraction put the skew of run T14 0.028 ns above the global route's after the trim (0.239 against 0.211 ns), mostly at the far strip and the far arms, over the limit. The routed-stage ECO therefore trims the tree again on the parasitics that it extracts from the routed layout, with sizes only: one clock buffer or inverter at a time one size up or down, on the clock paths of the eight earliest and eight latest registers and of the eight worst setup paths at the slow corner (a smaller cell on the capturing clock's path, a larger one on the launching clock's). Each step is tried on the standing parasitics of its nets and taken back. The cost counts ten times the skew above 0.21 ns, ten times a macro lead outside 0.61 to 0.79 ns or a capture lead below 0.78 ns, five times the worst setup slack below +0.35 ns and a tenth of the skew; the aims lie inside the targets by the difference between the flow's extraction and sign-off's that runs T19 to T22 showed (0.011 to 0.03 ns of skew, 0.005 to 0.015 ns of setup). The sized cells are legalized, their nets are routed again with the ECO's other changes, and the ECO's hold repair covers what the steps cost. A trim on the skew alone (run T19) brought the skew to 0.161 ns at sign-off but took setup to +0.267 ns on the lane multiply paths, because the weight registers and the sum registers of a lane lie in different groups; the setup term keeps the trim from spending more skew than the setup allows.

Judging and reports
~~~~~~~~~~~~~~~~~~~

Each tree is judged at the clock tree stage on a global route before routing: the stage reports of the tree, global route and routed stages (``make cts``, ``make grt``, ``make route``) give ``clock_regions.rpt`` with the arrivals by region of the distribution and by gate, each macro's lead over its drivers and timed lead over its capturing register, ``A_CLK`` slew and the gates' enable setup, besides setup and hold. ``make power-estimate POWER_STAGE=5_1_grt`` gives the clock power estimate. The project's clock report (``make clock-report``, an own check of ``make signoff``) reads the sign-off run's extracted parasitics and fails where the skew of ``clk`` at the registers exceeds 0.229 ns at the slow corner, release 1.3's figure; the fast corner is reported. The clock branch report gives the same arrivals by gate.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Extracted, without derates
     - ``clk``, run L44
     - ``clk``, run L42
     - ``clk``, run L39
     - ``ring_clk``, run L44
   * - registers
     - 2,815
     - 2,810
     - 2,810
     - 313
   * - insertion delay at the registers, mean and range, slow corner
     - 2.054 ns, 1.958 to 2.147 ns
     - 1.995 ns, 1.903 to 2.131 ns
     - 1.986 ns, 1.848 to 2.308 ns
     - 0.689 ns, 0.616 to 0.718 ns
   * - insertion delay at the registers, mean and range, fast corner
     - 0.858 ns, 0.802 to 0.908 ns
     - 0.835 ns, 0.782 to 0.893 ns
     - 0.849 ns, 0.773 to 1.034 ns
     - 0.287 ns, 0.249 to 0.307 ns
   * - skew, slow corner (limit 0.229 ns)
     - 0.188 ns
     - 0.227 ns
     - 0.460 ns
     - 0.102 ns
   * - skew, fast corner
     - 0.106 ns
     - 0.111 ns
     - 0.261 ns
     - 0.058 ns
   * - macro clock lead over the registers that drive the macro inputs, slow corner (0.60 to 0.80 ns)
     - 0.762 to 0.794 ns
     - 0.749 to 0.796 ns
     - 0.527 to 0.966 ns
     -
   * - macro clock lead, fast corner
     - 0.312 to 0.339 ns
     - 0.309 to 0.340 ns
     - 0.209 to 0.473 ns
     -

Run L44 is the sign-off run of release 2.3, whose leaf clusters take the cells of `Cells by level`_. In run L44 the skew is 0.188 ns at the slow corner and setup is +0.219 ns (lane 2's multiply path from its weight registers), 0.095 ns under release 2.2's. The routed trim's measure on the flow's extraction put that setup at +0.342 ns. The ``ring_clk`` tree's skew rose from 0.030 to 0.102 ns with the four-times leaves, within the ring's 40 ns period.

Run L42 is the sign-off run of release 2.2 and run L39 that of release 2.1. The arrivals and leads come from the project's clock report on the parasitics that each sign-off run extracted. The registers include the spare registers of `Spare cells`_.

In run L42 the skew is 0.227 ns at the slow corner, 0.002 ns inside the limit, and setup is +0.314 ns (lane 4's weight read), 0.001 ns over release 2.1's +0.313 ns; both margins are thin, and the release record gives the runs that led there. The earliest registers are those of the writer's beat and store gates, the output stage's merge, round and output gates and the ungated registers (0.04 to 0.08 ns before the mean); the latest are the weight registers of lanes 0 and 1, 0.113 and 0.132 ns after it, where the capture offset and the routed trim's setup steps put them. Run L41, on the tree without the routed trim (run T14), had 0.239 ns of skew and +0.291 ns of setup.

Release 2.1's tree, for comparison: the tree builder's generic tree from the port, then a post-pass that hung the macros and gates again on taps picked on a global route and put up to four delay buffers behind the capturing gates (14 in run L39). Its skew was 0.460 ns at the slow corner, its macro leads 0.527 to 0.966 ns, and it had 780 clock cells, 156 ``sg13g2_buf_8`` and 46 ``sg13g2_buf_16``, with 5.32 mW of clock power at 140 MHz. The tree of release 1.3 reached 0.229 ns by the same post-pass with the gates balanced on a global route.

Scan
----

Each register is a scan flop on a chain of its clock domain. There are eight chains on ``clk`` (``scan_in[0..7]`` to ``scan_out[0..7]``) and one on ``ring_clk`` (``scan_in[8]`` to ``scan_out[8]``). Flops are swapped for scan flops after the floorplan, and the chains are stitched by location after the first global placement. Scan flops and all cells with five or more signal pins get one site of padding on each side, and only fill cells may stand in the padding. Project scripts run a scan shift simulation through each chain and a four-state reset simulation.

Release 1.1 in the layout
-------------------------

Release 1.1 adds the saturation flag to the release 1.0 layout as a functional ECO, with four registers and eleven gates and no other cell moved. The flag register stands in the output stage beside ``rounded_valid``. Its data gate takes the four limit compares (I and Q, above and below) from nets of the existing saturation logic, so the shift and compare logic is not built twice. Its output is the one new long wire, about 1.6 mm from the output stage to the core side of the ring node, where the pending and held flags stand beside their siblings. The ERROR bit and its read path stand beside ERROR bit 2. Each new register is on a clock leaf that stays within the fanout limit of 8 and follows the register beside it on that register's chain, so chains 0, 1 and 6 on ``clk`` and chain 8 on ``ring_clk`` are one flop longer. The clock tree is that of release 1.0 with four more sinks. The Runs record gives the ECO's figures.

Release 1.2 in the layout
-------------------------

Release 1.2 is a new layout, made by the same flow scripts from the release 1.2 netlist on the outline and pins of release 1.1, which the chip has already placed. The floorplan script takes the die from a frame of the release 1.1 DEF (``signoff/frames/berea_bf_1_1.def``, written by ``scripts/pin_frame.py`` and named by ``FLOORPLAN_FRAME`` in the flow settings) instead of deriving it from the utilization target, and derives the keep-out, macro rows and pins from that die as before, so they fall where release 1.1 has them. Sign-off checks the ports, pins, pin order and outline against the same frame. The 35 new clock gates are sinks of the tree like the first eight, and each drives a small tree of its own to its registers. The address, write data, weight and result gates of each lane hang behind the lane gate, so the delay that the tree puts below the lane gate to clock the weight macro early also reaches the registers that drive the macro inputs. The lane gates stand three to five buffer levels below the ``clk`` pin, and every new gate on ``clk`` six to eight. The ring node's staging gate takes ``ring_clk`` at the pin. In run L20 the macro clocks lead the registers that drive their inputs by 0.70 to 0.79 ns at the slow corner and 0.29 to 0.34 ns at the fast corner, within the range of `Macro timing`_. The fill step places decap cells on free sites outside the cell padding, which admits fill cells only, and fill cells in the rest. The smaller netlist on the kept outline gives a starting utilization of 50.9% in run L20 (355,156 um2 of cells with scan flops, 23,979 um2 of padding and 1,078,729 um2 of macros over 2,866,332 um2) against the 52% of `Floorplan`_, and the floorplan check lists this as an open item. The Runs record gives the figures of run L20.

Release 1.3 in the layout
-------------------------

Release 1.3 is a new layout of the release 1.2 netlist on the same outline and pins, made by the same flow scripts with two changes. The spare clusters of `Spare cells`_ are created after the first global placement and stitched into the scan chains with the other flops, so the chains carry 3,100 flops, 36 of them spare registers. The clock tree is rebuilt as `Clock tree`_ describes, with the tree builder bounded to 0.08 ns and the gated branches moved and hung again to bring their registers near the clock mean. The spares come after the floorplan, so the starting utilization of run L25 stays at the 50.9% of release 1.2 (355,160 um2 of cells with scan flops, 23,979 um2 of padding and 1,078,729 um2 of macros over 2,866,332 um2), and the floorplan check still lists it as an open item. The final layout of run L25 has 25,247 standard cells against 24,878 in run L20, which is 360 spare and tie cells and 9 other cells more.

Release 1.4 in the layout
-------------------------

Release 1.4 adds STALLED to the release 1.3 layout with metal only. Every cell of release 1.3 stays the same cell in the same place, and the 18 spares of the table Spare cells in use (see `Spare cells`_) take the new function. The stall term stands in cluster 0 of channel M, the cluster nearest the logic that it joins: summed over its four inputs (the core enable, ``core_busy``, the writer's ``snap_ready`` register and the input buffer of ``snap_valid``), the nearest cell of each input lies 990 um away, against 1,167 um for cluster 1. Its buffer drives the one long wire, 970 um to cluster 5 of the ring node strip, which holds ``events_pending[4]`` and the no-pending term of the event start beside the core side of the handshake. ``events_held[4]`` takes cluster 4, since cluster 5 has no second register, and ``error[4]`` takes cluster 3, the nearest cluster with a register on ``ring_clk``, with two gates of cluster 4, which lies nearer the ERROR write and read terms.

The change joins 14 nets of the release 1.3 netlist and moves two pins: the no-pending input of the event start and the data input of ``forward_data[4]``. The stage routes only the 41 nets whose pins changed. The ten that lost a pin (eight tie nets and the two nets whose pins moved) lose their wires, and they and the 15 new nets keep to Metal2 and Metal3. The 16 nets that only gained pins keep their wires, and the router adds the new branches, partly on Metal4 and Metal5, since a net held to lower layers than its wires is routed anew, wires and all. Every other wire near the change is held as fixed wiring while the router works, except the wires that cross a used spare, which the router must be free to move to reach the spare's pins. Of those, one moved (``u_ring_node.weight_word[4]``, over ``spare_ring_node_4_mux2``), and no clock net moved. The masks of Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 change; the base layers, Metal1, TopVia1, TopMetal1, TopVia2 and TopMetal2 do not. The Runs record gives the ECO's figures.

Release 2.0 in the layout
-------------------------

Release 2.0 is a new layout of the release 1.4 function, made by the same flow scripts on the outline that the 52% starting utilization of `Floorplan`_ gives for the release 1.4 netlist. Releases 1.2 to 1.4 kept the outline of release 1.1 (2,079.76 x 1,485.54 um, 50.9% in release 1.4), because the chip had placed that block. The floorplan script derives the die from its utilization rule again, with no frame, and the keep-out, pin places, macro rows, channels, reserved tracks, power grid and clock trunks follow from the new die. The pins keep the edges and the order of release 1.1 and move with the die edges. STALLED is synthesized logic, and every spare cell of `Spare cells`_ is free.

Two steps of the flow changed for the new die. Its keep-out's top edge falls on a row boundary (1,466.64 / 4 = 366.66 um = 11.34 + 94 x 3.78 um), where the row above the keep-out would bring half of its Metal1 rail into the keep-out, so rows whose rails reach the keep-out are now shortened at its west edge like the rows beside it (95 rows in all). In the central gap the router's own antenna cure once routed a trunk on Metal2, and the ECO stage now sizes the trunk's buffer up instead (`Clock tree`_). The final layout of run L31 has 25,569 standard cells, against 25,247 in release 1.4, and the Runs record gives its figures.

Release 2.1 in the layout
-------------------------

Release 2.1 is the 140 MHz grade of release 2.0 on its outline and pins. The floorplan script takes the die from the pin frame of release 2.0 again, so the keep-out, pin places, macro rows, channels, reserved tracks, power grid and clock trunks are those of release 2.0. The netlist synthesized at 7.143 ns is larger (360,490 um2 of cells and 23,518 um2 of padding, against 355,421 and 24,030 um2), and the starting utilization on the frozen outline is 52.4%. The clock tree adds the capture lead step of `Clock tree`_. The final layout of run L39 has 26,505 standard cells, against 25,569 in release 2.0, and the Runs record gives its figures.

Release 2.2 in the layout
-------------------------

Release 2.2 is the release 2.1 netlist, function, ports, registers, modes, pin shapes and outline with a new clock tree of ``clk``: the designed distribution of `Clock tree`_, with its latency intents, the trim after the tree on a global route and the trim on the routed layout's extracted parasitics. Synthesis and the floorplan and placement scripts are those of release 2.1, and the frozen check of ports, pins and outline against the pin frame of release 2.0 stays. The flow's timing repairs (at the floorplan, after the tree and after the global route) now work on paths below +0.4 ns against 0 before, so the placed netlist differs from release 2.1's by its repair buffers, and the ECO's setup repair works on ends below +0.35 ns. The tap searches, headroom buffers, branch balance and capture delay buffers of release 2.1 are gone. The floorplan check counts 52.2% on the placed layout of run L42 (357,119 um2 of cells with scan flops, 23,518 um2 of padding and the macros over 2,793,069 um2), against 52.3% (357,194 um2 of cells) in release 2.1. The final layout of run L42 has 26,391 standard cells (412,531 um2) against 26,505 (416,370 um2) in release 2.1, and the Runs record gives its figures.

Release 2.3 in the layout
-------------------------

Release 2.3 is the release 2.2 flow, outline and pins with the RTL of `Reset branches`_ and the shift copy of `Crossings`_, laid out anew from synthesis. The tree builder drives its leaf clusters with the cells of `Cells by level`_, and the routed-stage ECO puts the cells that it restores back in their own orientation. The floorplan check counts 52.2% on the placed layout of run L44 (357,159 um2 of cells with scan flops, 23,391 um2 of padding and the macros over 2,793,069 um2). The final layout of run L44 has 26,354 standard cells (412,872 um2) against 26,391 (412,531 um2) in release 2.2, and the Runs record gives its figures.

Spare cells
-----------

Once the chip's base layers are made, a fix to the block can change only its metal. The layout therefore carries spare cells from release 1.3 on, placed where a late fix is likely to need them and wired so that a fix only has to cut and join metal. A late fix in a block of this kind is usually one of the following, and each needs only a few cells.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fix
     - Cells
   * - a status or error bit with its set and clear terms
     - one register, one ``sg13g2_a21oi_1`` for set or hold-unless-clear, one or two inverters
   * - an enable or condition widened, narrowed or inverted
     - one ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` or ``sg13g2_inv_1``
   * - a compare bit
     - one ``sg13g2_xor2_1``, and a NAND or NOR gate to merge it into the compare
   * - a counter stage
     - one register, one ``sg13g2_xor2_1`` for the sum, a NAND gate and an inverter for the carry
   * - a multiplexer on a datapath or read-back bit
     - one ``sg13g2_mux2_1``
   * - a buffer for a new long wire
     - one ``sg13g2_buf_4``

A spare cluster holds one of each: ``sg13g2_sdfrbpq_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_a21oi_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1`` and ``sg13g2_buf_4``, and one ``sg13g2_tielo`` and one ``sg13g2_tiehi`` that tie every input of the cluster. A cluster covers the largest fix of the list above, a status bit with its read-back multiplexer, or two or three of the small ones. The tie-low cell drives the register's data input and the inputs of the NOR, inverter, AND-OR and buffer, and the tie-high cell drives the register's reset and the inputs of the NAND, XOR and multiplexer, eight pins each, which is the kit's fanout limit. The outputs of the combinational spares are left open, and they are kept by ``dont_touch`` so that repair never removes them.

A register added by a fix must join the scan chains like every other register. The spare register is therefore the kit's scan flop with reset. It is created after the first global placement, on the clock pin of its domain, so that the tree builder takes it as a sink, with its scan enable on ``scan_en``. The chains are stitched afterwards and take it by location like any flop, but never at a chain's end, which must be a register with a known value in reset and which the checks would otherwise read as a synchronizer's first stage. Spare registers carry no ``dont_touch``, because the tree builder stops on such a register. A fix that uses one cuts its data input from the tie cell and joins it to its logic. The core resets its registers synchronously, and its only asynchronous reset net runs to the few registers that reset so, far from most clusters, so a core fix that needs a reset takes the synchronized reset into its data term through the cluster's AND-OR spare and leaves the reset input tied. In the ring node the asynchronous reset tree of ``ring_clk`` runs within 45 um of the four clusters with a register on ``ring_clk`` in run L31, and a fix there may join it. The clusters on ``clk`` lie 96 to 153 um from it and take their reset through the data term like any other core fix. A fix in a gated unit clocks its register on the ungated clock and holds its value through the multiplexer. A fix that takes spares adds them to the table of spares in use and takes them out of the free counts by region in the same change.

Spares are sized by the state that a fix may touch, one cluster for each 100 registers of a unit or part of one, counted by clock domain. The 15 registers outside the four kinds of unit (the core's enable and shift copies and the reset synchronizers) are served by the nearest region. The ring node strip has two clusters on ``clk`` more than that rule gives, because an event bit of the kind that releases 1.1 and 1.4 added takes two registers on ``clk`` there (the pending and held flags of the event handshake) besides one on ``ring_clk`` (the ERROR bit). Release 1.4 used both of the strip's ``clk`` registers and one on ``ring_clk`` for STALLED, so the strip now holds enough for two more event bits, and a third takes its ``clk`` registers from channel M or the output strip. About 1% to 2% of the logic cells is usual for a block of this kind, and the population is 304 spare cells, 1.6% of the 19,133 logic cells of the synthesized netlist, and 38 spare registers, 1.2% of 3,067. The regions follow the data flow, so that a fix finds its spares within a short wire of the logic it joins. A lane's spares stand in the channel in front of its weight macro, the writer's and reader's in channel M between the snapshot rows, the output stage's in the strip east of the snapshot rows beside the beam pins, and the ring node's in the pocket west of row 1 below the ring pins. Within a region the clusters are spread evenly along its long side, on its centre line. The table below counts the spares that are free in release 2.0, which is all of them. Every tie cell is counted, since a tie cell stays in place when its loads are taken.

.. list-table:: Spare cells by region
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Region
     - Registers served
     - Clusters
     - Spare registers on ``clk``
     - Spare registers on ``ring_clk``
     - Combinational spares
     - Tie cells
     - Spare cells
   * - lane0
     - 257
     - 3
     - 3
     - 0
     - 21
     - 6
     - 24
   * - lane1
     - 257
     - 3
     - 3
     - 0
     - 21
     - 6
     - 24
   * - lane2
     - 257
     - 3
     - 3
     - 0
     - 21
     - 6
     - 24
   * - lane3
     - 260
     - 3
     - 3
     - 0
     - 21
     - 6
     - 24
   * - lane4
     - 260
     - 3
     - 3
     - 0
     - 21
     - 6
     - 24
   * - lane5
     - 260
     - 3
     - 3
     - 0
     - 21
     - 6
     - 24
   * - memory
     - 405
     - 5
     - 5
     - 0
     - 35
     - 10
     - 40
   * - output
     - 680
     - 7
     - 7
     - 0
     - 49
     - 14
     - 56
   * - ring_node
     - 111 on ``clk``, 305 on ``ring_clk``
     - 8
     - 4
     - 4
     - 56
     - 16
     - 64
   * - total
     - 3,052
     - 38
     - 34
     - 4
     - 266
     - 76
     - 304

Spare cells count the free registers and combinational spares, not the tie cells. A region's free combinational spares are seven for each cluster less those in use.

In release 2.0 STALLED is synthesized logic, and no spare is in use. Release 1.4 built it from 18 spares of the release 1.3 layout with metal only, and its specification lists them.

.. list-table:: Spare cells in use
   :header-rows: 1
   :widths: 30 12 10 10 38

   * - Instance
     - Region
     - Cluster
     - Release
     - Function
   * - none
     -
     -
     -
     -

The project's spare check reads both tables and lists the spares of the final layout pin by pin. A free spare must have every input on its tie cell and its output open. A spare in use must be in the table above, with at least one input off its tie (the data input, for a register), every input driven and its output loaded. A spare that has left its ties but is not in the table fails the check. Every spare register, free or in use, must be clocked by ``clk`` or ``ring_clk`` on the rising edge, take ``scan_en`` and stand inside a chain of its own clock. The check counts the free spares of each region against the table by region.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers. Inputs are driven by ``sg13g2_buf_4`` and outputs drive 20 fF. Minimum delays are zero. The internal figure is what remains at the slow corner and the 140 MHz grade for the wire and buffers between the port and its register, after 0.26 ns of uncertainty, 0.37 ns of setup and 0.44 ns of clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 42 30 28

   * - Path
     - Budget
     - Left inside the block
   * - snapshot inputs and ``beam_ready`` to their registers
     - 3.5 ns external
     - 3.01 ns
   * - ``snap_ready`` and beam outputs from their registers
     - 4.0 ns external
     - 2.44 ns
   * - ring inputs to their registers
     - 16 ns external
     - 23.4 ns
   * - ring outputs from their registers
     - 16 ns external
     - 23.3 ns
   * - all ports in ``shift``
     - 20 ns each way at 50 ns
     - more than 29 ns
   * - crossings between ``clk`` and ``ring_clk``, reset ports
     - 7.0 ns maximum delay
     -
   * - macro read data to its register
     - one cycle and the lead of the macro clock
     - 0.54 ns short with the clocks together, at least 0.64 ns of timed lead
   * - register to macro input
     - one cycle less 0.70 ns of early clock
     - 5.4 ns
   * - accumulator loop, 26-bit add and clear select
     - one cycle
     - 6.1 ns, about 3 ns expected (estimate)
   * - broadcast register in channel M to the farthest lane input register, about 1.6 mm
     - one cycle
     - 6.1 ns
   * - result chain, from each lane result register to the next and from lane 0 or 3 to the merge register
     - one cycle
     - 6.1 ns

Long paths are fixed in the RTL while the placed design is still within 5% of the period (a worst slack of -0.36 ns).
