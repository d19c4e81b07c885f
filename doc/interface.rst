Berea-BF interface
==================

Berea-BF is one flat block, ``berea_bf``, with two clock domains. The core domain on ``clk`` holds the datapath. The product clocks it at 115 MHz, and the block is timed as a 140 MHz grade. The ring domain on ``ring_clk`` (25 MHz, asynchronous to ``clk``) holds the register-ring node. This document gives everything that can be seen at the ports and in the registers, with the outcome of every case where requests meet on one address or resource. Sizes are for ``LANES`` = 6, the built configuration.

Ports
-----

Every output is driven by a register. Every data and marker input is taken into a register before it is used. The exceptions are the clocks, the resets, ``test_mode`` and ``scan_en``, and ``snap_valid`` and ``beam_ready``, which feed the handshake logic directly.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     -
     - core clock, any period from 7.143 ns (140 MHz, the timed grade) to 8.695 ns (115 MHz, the product)
   * - ``rst_n``
     - in
     - async
     - core domain reset, active low
   * - ``ring_clk``
     - in
     -
     - ring clock, 40 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring domain reset, active low
   * - ``snap_valid``
     - in
     - ``clk``
     - a snapshot beat is presented
   * - ``snap_ready``
     - out
     - ``clk``
     - the block takes the beat at this edge
   * - ``snap_data[47:0]``
     - in
     - ``clk``
     - two complex samples, see `Snapshot input`_
   * - ``snap_frame``
     - in
     - ``clk``
     - high on the first beat of a frame
   * - ``snap_bin[5:0]``
     - in
     - ``clk``
     - bin of the beat
   * - ``beam_valid``
     - out
     - ``clk``
     - a beam result is presented
   * - ``beam_ready``
     - in
     - ``clk``
     - the receiver takes the result at this edge
   * - ``beam_data[31:0]``
     - out
     - ``clk``
     - ``{Q[15:0], I[15:0]}``, two's complement
   * - ``beam_index[5:0]``
     - out
     - ``clk``
     - beam number, 0 to 47
   * - ``beam_bin[5:0]``
     - out
     - ``clk``
     - bin number, 0 to 63
   * - ``ring_in_valid``
     - in
     - ``ring_clk``
     - a ring byte is presented
   * - ``ring_in_data[7:0]``
     - in
     - ``ring_clk``
     - ring byte
   * - ``ring_out_valid``
     - out
     - ``ring_clk``
     - a ring byte is forwarded
   * - ``ring_out_data[7:0]``
     - out
     - ``ring_clk``
     - forwarded ring byte
   * - ``test_mode``
     - in
     - static
     - 0 in functional operation; 1 bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - static
     - 0 in functional operation; 1 shifts the scan chains
   * - ``scan_in[8:0]``
     - in
     - shift
     - chain inputs; chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
   * - ``scan_out[8:0]``
     - out
     - shift
     - chain outputs; driven low in the RTL, connected when the chains are stitched

A transfer on a valid/ready port happens at a rising edge of ``clk`` at which both ``valid`` and ``ready`` are high. Until a beat is taken the source may lower ``snap_valid`` or change ``snap_data``, ``snap_frame`` and ``snap_bin``, and the block uses what the port carries at the transfer edge. ``snap_ready`` and ``beam_valid`` never depend combinationally on any input. ``beam_data``, ``beam_index`` and ``beam_bin`` are defined only while ``beam_valid`` is high. A ring byte is taken at a rising edge of ``ring_clk`` at which ``ring_in_valid`` is high. The ring has no flow control.

Parameters are ``LANES`` (6, or 4 for the trial count) and ``RING_ADDRESS`` (8'h2A). The top-level testbench uses the defaults.

Snapshot input
--------------

A frame is 1,024 beats. Beat n of a frame carries element pair p = n / 64 (integer division) of bin b = n mod 64, so the order is pair-major: every bin of pair 0, then every bin of pair 1, and so on to pair 15.

.. list-table::
   :header-rows: 1

   * - Bits of ``snap_data``
     - Content
   * - 11:0
     - I of element 2p
   * - 23:12
     - Q of element 2p
   * - 35:24
     - I of element 2p+1
   * - 47:36
     - Q of element 2p+1

On beat n, ``snap_frame`` must be 1 exactly when n = 0, and ``snap_bin`` must equal n mod 64. The source delivers whole frames. A frame that it leaves unfinished keeps the writer inside it, BUSY high and SHIFT and WEIGHT_DATA refused, until a frame start, a marker error or a core reset ends it.

Writer states
~~~~~~~~~~~~~

The corner-turn writer is either waiting for a frame start or inside a frame at beat n (1 to 1,023 beats written). It is waiting after a core reset, after a frame is complete and after any marker error. A beat that the writer takes is handled as below. "Drop" means that the beats of the partial frame are thrown away and the half that was being written is written again from its start.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - State
     - Beat
     - Outcome
   * - waiting
     - ``snap_frame`` = 1, ``snap_bin`` = 0
     - stored as beat 0; inside a frame
   * - waiting
     - ``snap_frame`` = 1, ``snap_bin`` /= 0
     - discarded; one bin error; still waiting, with discards silent
   * - waiting
     - ``snap_frame`` = 0
     - discarded; one frame error for the first such beat since the writer began waiting, unless discards are silent
   * - inside, beat n
     - ``snap_frame`` = 0, ``snap_bin`` = n mod 64
     - stored; after beat 1,023 the frame is complete, the half is handed to the reader and the writer is waiting, with discards not silent
   * - inside, beat n
     - ``snap_frame`` = 0, ``snap_bin`` /= n mod 64
     - discarded and the partial frame dropped; one bin error; waiting, with discards silent
   * - inside, beat n
     - ``snap_frame`` = 1
     - partial frame dropped; one frame error; the beat is then handled as in the waiting state (a bin error too if ``snap_bin`` /= 0)

So a short frame (a new ``snap_frame`` before beat 1,023) gives one frame error and the new frame is kept. A long frame (beats after beat 1,023 without ``snap_frame``) gives one frame error and its extra beats are discarded. Beats that arrive without any frame start, for example the rest of a frame that was interrupted by a core reset, are discarded with one frame error. Discarding goes on until a beat has ``snap_frame`` = 1 and ``snap_bin`` = 0.

``snap_ready`` is low while the core domain is in reset and for the settle window after it (see `Resets`_). Inside a frame it is high. While waiting it is high only when the engine is enabled in the core (see `Enable and shift`_) and the half that the writer will fill next is free, one edge late in the cases below. The writer fills halves 0, 1, 0, 1 and so on. A half is free once the reader has read it completely. A frame that is dropped is written again into the same half.

``snap_ready`` for the next edge is set before the markers of the beat taken at this edge are checked, and it assumes that this beat continues the frame. Three cases follow.

- After a marker error on beats 1 to 1,022 the writer waits. With the core enable low, ``snap_ready`` then falls one edge late, so one more beat can be taken. That beat is handled as in the waiting state with discards silent, except that a frame start is never stored while the core enable is low: it is discarded with one frame error, and the writer keeps waiting, with discards silent.
- A beat taken when beat 1,023 is due is assumed to complete the frame, so ``snap_ready`` at the next edge already follows the waiting rule for the other half. A marker error on that beat therefore lets no extra beat in. The frame is dropped as usual, and ``snap_ready`` can be low for one cycle before it follows the waiting rule for the same half.
- When the core clears its enable while the writer waits, ``snap_ready`` falls one edge late, so one more beat can be taken. A beat taken at the edge at which the enable falls, or at the edge after it, is handled as in the waiting state with the enable low, so a frame start taken at either edge is discarded with one frame error.

Beam output
-----------

Each bin gives 48 results, beams 0 to 47 in order, and bins leave in order 0 to 63. Frames leave in the order in which they completed. A result stays on the port with ``beam_valid`` high until it is taken. The merge FIFO holds 16 results. When ``beam_ready`` is low the engine finishes the group that it has started and stops at a group boundary; nothing is lost. With ``beam_ready`` high the schedule never stalls.

For beam m of bin b, with sub-band s = b / 16 (integer division):

   y = sum over e = 0 to 31 of x[b][e] * w[s][m][e]

as a full complex product without conjugation (I = xI wI - xQ wQ, Q = xI wQ + xQ wI), exact in 26 bits. The output stage then applies the shift amount k (0 to 10) to I and to Q separately:

   r = floor((y + 2^(k-1)) / 2^k) for k > 0, and r = y for k = 0,

and saturates r to the range -32,768 to 32,767. A result whose I or Q value r lies outside that range sets SATURATED in the ERROR register (see Register ring). A value r of exactly -32,768 or 32,767 passes unchanged and sets nothing.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

A frame takes 16,384 cycles: 64 bins of eight groups, each group 32 cycles. Frames that are both buffered are processed with no gap, so with the input saturated and ``beam_ready`` high the last beams of consecutive frames leave exactly 16,384 cycles apart. When the engine is idle at a frame's last input beat and ``beam_ready`` stays high, the last beam of that frame is taken at most 16,416 cycles after the edge at which the last beat is taken. The block takes it 16,402 cycles after that edge: the last group of the frame starts 16,354 cycles after it, and the pipeline delivers that group's last beam 48 cycles later, one cycle more than in release 2.0. The specification itemizes the cycles.

Weights
-------

Beam m is formed by lane l = m mod 6 in group k = m / 6. Weight word address a = {s[1:0], k[2:0], p[3:0]} of lane l holds the weights of elements 2p and 2p+1 of beam m in sub-band s:

.. list-table::
   :header-rows: 1

   * - Bits of a weight word
     - Content
   * - 7:0
     - I of the weight of element 2p
   * - 15:8
     - Q of the weight of element 2p
   * - 23:16
     - I of the weight of element 2p+1
   * - 31:24
     - Q of the weight of element 2p+1

Weights are two's complement. The weight memories are not initialised. Only words that were written are defined; software loads every weight after power-up and after a ring reset.

Register ring
-------------

Packet format
~~~~~~~~~~~~~

Every packet is 3 + 4N bytes. Bytes are counted only when ``ring_in_valid`` is high, so a packet may have gaps, and packets may follow each other with no gap.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - destination node address
   * - 1
     - bit 7: 1 write, 0 read; bit 6: served; bits 5:0 register address
   * - 2
     - N, the number of data words, 0 to 255
   * - 3 + 4i to 6 + 4i
     - data word i, least significant byte first

Every byte is forwarded. A byte taken at rising edge t of ``ring_clk`` is presented on ``ring_out_valid`` and ``ring_out_data`` from edge t + 2 until edge t + 3, so a byte with a gap after it is presented for one cycle. A packet for another node is forwarded unchanged. A packet whose byte 0 equals ``RING_ADDRESS`` is served: byte 1 is forwarded with bit 6 set, and

- a write writes each of its N words in turn to the addressed register. A written word takes effect at the rising edge of ``ring_clk`` after the edge that takes its last byte;
- a read forwards each data byte replaced by the corresponding byte of the addressed register. The register is read as it stands after the edge that takes the word's first byte, and that value is used for all four bytes.

A write to a read-only or unused address changes nothing. A read of an unused or write-only address returns zero. The node expects byte 0 at the first byte that it takes after its reset.

Registers
~~~~~~~~~

All registers are 32 bits and reset by the ring domain reset only. Bits that the table does not list read 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 64

   * - Addr
     - Name
     - Access
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4246_0106 (bits 7:0 hold ``LANES``)
   * - 0x01
     - CONTROL
     - RW
     - bit 0 ENABLE, reset 0
   * - 0x02
     - SHIFT
     - RW
     - bits 3:0 shift amount k, reset 0; conditional, see below
   * - 0x03
     - STATUS
     - RO
     - bit 0 BUSY, bit 1 CORE_RESET, bit 2 WEIGHT_PENDING
   * - 0x04
     - ERROR
     - RW1C
     - bit 0 WRITE_REJECTED, bit 1 FRAME_ERROR, bit 2 BIN_ERROR, bit 3 SATURATED, bit 4 STALLED; sticky, a 1 written clears the bit
   * - 0x05
     - FRAME_COUNT
     - RO
     - bits 15:0 count of completed frames, wrapping
   * - 0x06
     - WEIGHT_ADDRESS
     - RW
     - bits 8:0 word address, bits 11:9 lane
   * - 0x07
     - WEIGHT_DATA
     - WO
     - a weight word for the lane and address in WEIGHT_ADDRESS

BUSY is the core's busy state, synchronized: high while the core has the engine enabled, while the writer is inside a frame, while either half holds a frame, and while the reader, a lane, the merge or the output holds work. CORE_RESET is high while the core domain is in reset or in its settle window, synchronized. WEIGHT_PENDING is high while weight words are staged in the ring node or being handed to the core. An ERROR bit set in the same cycle as a write of 1 to it stays set.

FRAME_ERROR and BIN_ERROR follow the writer's errors above. FRAME_COUNT counts frames whose last beam (beam 47 of bin 63) has been taken at the beam output. These events follow the 16-cycle rule of SATURATED below, counted from the edge that takes the beat that raised the error, or from the transfer of the frame's last beam. An event raised in the 31-cycle wait after a core reset (see `Resets`_) counts from the end of that wait.

SATURATED reports that the output stage clipped a result, so that software can see when its SHIFT setting is too small for the signal. The event is raised when the output stage stores a result with I or Q saturated in its FIFO, which is before the result is presented at the beam port and at most 16 results ahead of it. It travels to the ring node with the frame events, through the same handshake. When a saturated result is taken at the beam port, neither reset is asserted in the next 16 ``ring_clk`` cycles and SATURATED is not cleared after the result was stored, SATURATED is 1 from the 16th rising edge of ``ring_clk`` after that transfer, and a read of ERROR whose command byte is taken at or after that edge returns it. While no result with I or Q outside the range is stored, SATURATED stays 0. Clearing SATURATED does not affect the beam output. A saturated result stored after the clear takes effect sets it again. One that was already stored then, which can be any of the first 17 results taken after the clear, may not, because its event may have been counted before the clear.

STALLED reports that the block held off a beat that the source offered while the engine was running. The source upstream delivers each frame at a fixed rate and holds only a few beats, so a beat that is held off is close to being lost, and this bit lets software see it. A beat is held off at a rising edge of ``clk`` at which ``snap_valid`` is 1 and ``snap_ready`` is 0. It counts when the core's enable (see `Enable and shift`_) was set through both ``clk`` cycles before that edge, and each such edge is one stall event. The rule does not depend on the writer's state, and whether discards are silent makes no difference. With the enable set, ``snap_ready`` is low in three cases: while the writer waits for the next half to be read, after a complete frame or after a marker error; at the edge after the beat that completes a frame, where ``snap_ready`` already follows the waiting rule for the other half and is low if that half is full; and for the one cycle after a marker error on the beat due as beat 1,023 (see `Writer states`_). Inside a frame ``snap_ready`` is high. A beat offered at an edge is not counted if the core's enable was clear in either of the two cycles before it. The enable is clear while the core sees ENABLE at 0 (a weight load between pings, or after a ring reset has cleared ENABLE), while WEIGHT_PENDING holds it back, and from the fall of ``rst_n`` through the core reset and its settle window until the core sets it again. The core sets its enable only when it is idle, and ``snap_ready`` can first rise at the edge after that, so a beat held off before ``snap_ready`` first rises after an enable is never counted, and a source that keeps offering beats while software reconfigures the block leaves STALLED at 0. A held-off beat changes nothing else: the beat is not taken, and the source offers it again.

A stall event travels to the ring node with the frame events, through the same handshake, and follows the rules of SATURATED. When a beat is held off at an edge that counts, neither reset is asserted in the next 16 ``ring_clk`` cycles and STALLED is not cleared after that edge, STALLED is 1 from the 16th rising edge of ``ring_clk`` after that edge, and a read of ERROR whose command byte is taken at or after that edge returns it. While no beat is held off at an edge that counts, STALLED stays 0. A held-off beat after the clear takes effect sets it again. One held off shortly before the clear, within the round trip of the handshake, may not, because its event may have been counted before the clear.

Conditional writes
~~~~~~~~~~~~~~~~~~

A word written to SHIFT or WEIGHT_DATA is accepted only while the ring node sees ENABLE = 0, BUSY = 0 and CORE_RESET = 0. A SHIFT word is also refused if its whole 32-bit value is above 10. A WEIGHT_DATA word is also refused when the lane in WEIGHT_ADDRESS is 6 or 7, or when all four staging buffers are full. A refused word changes nothing and sets WRITE_REJECTED. Each accepted WEIGHT_DATA word then steps WEIGHT_ADDRESS by one, from word 511 of lane l to word 0 of lane l + 1, and from lane 5 to lane 0. A refused word does not step it.

Accepted weight words are staged in four buffers and handed to the core in order, one or two at a time. They are written into the weight memories within 24 ring cycles of the byte that completed them, at the full ring rate of back-to-back packets. WEIGHT_PENDING falls when the node sees the acknowledge of the last word's handover fall, within 24 ring cycles of the byte that completed that word unless a core reset intervenes.

Four lanes
~~~~~~~~~~

With ``LANES`` = 4, ID reads 0x4246_0104 and a frame takes 24,576 cycles (twelve groups per bin). Under the conditions of `Throughput and latency`_, the last beam of a frame is taken 24,592 cycles after the edge that takes the frame's last beat. Beam m is formed by lane m mod 4 in group m / 4, and word address a = {s[1:0], k[3:0], p[3:0]} holds the weights of elements 2p and 2p+1 as above. WEIGHT_ADDRESS holds the word address in bits 9:0 and the lane in bits 12:10. Words for lanes 4 to 7 are refused, and the address steps from word 1,023 of lane l to word 0 of lane l + 1, and from lane 3 to lane 0.

Enable and shift
~~~~~~~~~~~~~~~~

The core keeps its own enable and its own copy of the shift amount. The ENABLE bit reaches the core through a synchronizer, and is held back from the core while WEIGHT_PENDING is high.

- When the core sees the ENABLE bit low it clears its enable at once. The writer then finishes the frame that it is inside and takes no new frame start, and the reader completes every frame already buffered, with the core's shift copy unchanged. A beat with ``snap_frame`` = 1 taken while the core enable is low counts as a frame start whatever its ``snap_bin``: it is discarded with one frame error, and with a bin error too if ``snap_bin`` /= 0, and the writer keeps waiting, with discards silent.
- When the core sees the ENABLE bit high while its own enable is low, it waits until it is idle (nothing inside the writer, nothing buffered, nothing in the pipeline or FIFO), then copies SHIFT and sets its enable.

So a shift amount applies to whole frames only, and after a core reset with ENABLE still high the core takes the SHIFT value again before ``snap_ready`` can rise.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain. The domain's internal reset ends at the second rising edge of its clock after its reset port rises. ``rst_n`` must stay low across at least two rising edges of ``clk``. Any low pulse on ``ring_rst_n`` of 1 ns or more resets the whole ring domain, with or without a ``ring_clk`` edge inside it. The kit's flip-flops need 0.17 ns on their reset input with a sharp edge and 0.85 ns at an input slew of 0.52 ns (slow corner). A shorter pulse, one that falls and rises between two rising edges of ``clk``, reaches only the asynchronous branch of the core reset. ``snap_ready`` and ``beam_valid`` are then low at the next three rising edges of ``clk`` and CORE_RESET can read 1 for a short time, but the synchronized reset need not assert, and the core goes on as if the ports had not fallen. At those edges the block can take a beat that the source still holds, and drop a result that the receiver never took. A settle window of three more cycles of the domain's own clock follows, in which the domain ignores what it receives from the other domain. With ``test_mode`` = 1 the synchronizers are bypassed.

At the ports this gives two windows. ``snap_ready`` is low at the first five rising edges of ``clk`` after ``rst_n`` rises, so no beat is taken at them. In the RTL it can rise at the seventh edge at the earliest, one edge after the core sets its enable. Ring bytes presented at the first two rising edges of ``ring_clk`` after ``ring_rst_n`` rises are not taken and not forwarded, and the node takes bytes from the third edge on.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Outcome
   * - ``rst_n`` alone
     - ``snap_ready`` and ``beam_valid`` fall at once. The writer, both halves, the reader, the lanes, the FIFO and the output are cleared, and every result not yet taken is lost. The core's enable and shift copy are cleared. The ring registers keep their values. CORE_RESET reads 1, and SHIFT and WEIGHT_DATA words are refused with WRITE_REJECTED. After the settle window the writer is waiting, and if ENABLE is 1 the core copies SHIFT and enables (see above). Weight memory contents are kept. Events (errors, frame completions, saturated results, held-off beats) raised before ``rst_n`` falls and not yet handed to the ring node, and a beat held off at the first rising edge of ``clk`` after the fall, may or may not be counted. Events raised later are lost, and a beat held off at any later edge is never counted. A saturated result that was stored in the FIFO before the reset and then discarded may or may not have set SATURATED. The ERROR bits keep their values, and a read of ERROR in the first ring cycle after the reset returns them. A core reset that falls within a weight handover can lose the one or two words of that handover without an error, so software that resets the core during a weight load reloads the weights.
   * - ``ring_rst_n`` alone
     - ``ring_out_valid`` falls at once and bytes are not taken. Every register returns to its reset value, so ENABLE is 0 and the core completes the frames it holds with its current shift copy, and stops. A core that sets its enable as the reset arrives copies the SHIFT value from before the reset. Staged weight words are lost, and a weight word being handed over may or may not be written. After the reset the node expects byte 0 of a packet, and a read of ERROR as its first packet returns 0 in every bit, SATURATED and STALLED included, unless an event is counted before the read is taken. Events that were pending in the core when the reset arrived, or that the core raised during the reset or the settle window, may or may not be counted. This holds for saturated results and held-off beats as for the frame events. Later events are counted. If the core raised no other event from 16 ``ring_clk`` cycles before ``ring_rst_n`` fell, a frame or bin error raised by a beat that the core takes before the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises is not counted, and one raised by a beat taken after the fourth rising edge is counted. Software reloads the weights after a ring reset.
   * - both
     - each domain as above

The asynchronous branch of the core reset clears only the settle window and the ``snap_ready`` and ``beam_valid`` registers, and none of them feeds the logic behind the ports. The registers that drive the SRAM inputs and the logic that feeds them are reset synchronously, so no SRAM input, clock gate enable or handshake request changes between clock edges when ``rst_n`` falls.

Handshakes between the domains are four-phase. A receiver that finds a request high when its settle window ends acknowledges it, and the ring node discards the events of such a request. After a core reset the core side of the ring node takes no weight request and starts no event handshake for 31 ``clk`` cycles after its internal reset ends. This is longer than a handshake's round trip. An acknowledge cut short by the reset can still reach the ring node and release its buffers, and without the wait the core could take the request that it still sees high for words that have already left, and write a stale buffer entry over newer weights. In the same way the node can still acknowledge an event request that the reset cut short, and without the wait the core could take that acknowledge for a new request, whose events would then never be counted. Events raised during the wait are handed over when it ends. A weight request still high after the wait is acknowledged and its words are written, which repeats a write at worst. Neither reset can leave a handshake waiting.

Test modes
----------

``scan_en`` and ``test_mode`` are held at 0 in functional operation. With ``scan_en`` at 1 every clock gate is open, the macro enables are held off, and the scan chains shift on both clocks. ``test_mode`` at 1 bypasses the reset synchronizers, so that the tester drives the resets directly. Either pin may change inside a high or a low phase of either clock without a short clock pulse at any register, because each clock gate takes its enable and its test enable only while its clock is low. Neither pin is timed, since both are constant in every constraint mode, so a change near a rising clock edge, inside the setup and hold window of the gate latches, is not covered. The chip's test sequence therefore changes ``scan_en`` and ``test_mode`` at least 3 ns away from a rising edge of either clock at the block pins, which covers the difference between the clock insertion delay at the gates (0.7 to 1.6 ns at the slow corner) and the delay of the ``scan_en`` buffer tree.

A scan operation does not keep the functional state. A shift leaves arbitrary values in every register, those that drive the macro address, write data and enables among them. When ``scan_en`` falls, the macros are written at the next ``clk`` edge with those values, before any reset can act, because the registers that drive the SRAM inputs reset synchronously. No weight or snapshot content survives a scan operation. After one, the chip's test sequence returns ``test_mode`` to 0, asserts both resets, and software loads every setting and weight again over the ring. A shift also leaves arbitrary values in the event flags, STALLED's among them: the core reset clears the events waiting in the core and the ring reset clears every ERROR bit, so after both resets ERROR reads 0 in every bit until an event is counted. Beats offered while ``scan_en`` is 1 are not defined to count or not.
