Power of release 1.1
====================

This record splits the power of release 1.1, as measured by its sign-off run L13, by unit, class, clock gate and clock tree level. It was taken before any change for power and is the reason for the RTL changes of release 1.2. L13 reports 26.63 mW at the typical corner (1.20 V, 25 C) with extracted parasitics, over the workload window of the locked testbench (``+test=workload``, 496,448 ns to 1,729,843 ns). That window holds 141,851 cycles of ``clk`` with four frames sent back to back and two at the nominal spacing, so the lanes work 69.3% of it (98,304 cycles). Its parts are 19.33 mW internal, 7.29 mW switching and 0.01 mW leakage.

``make power-record`` reruns everything below. It reads the sign-off folder (``power/instances.tsv``, ``activity/activity.tcl``, ``report.json``), the final netlist and the typical Liberty views, writes the tables to ``build/power/record``, and fails when an input is missing or unreadable or when a total differs from the sign-off figure by more than 0.005 mW. Since release 1.3 the sign-off folder has no default and is named with ``POWER_SIGNOFF``, and the netlist defaults to that run's own ``layout/final.v``. Up to release 1.2 the defaults were ``build/signoff/berea_bf`` and ``build/flow/final/berea_bf.v``. The figures here came from L13 with these overrides, where ``build/power/l13_root/build`` is a link to the L13 build folder, because the L13 bench reads its vectors below ``build/eco/src``::

    make power-record POWER_SIGNOFF=<L13 build>/signoff/berea_bf_eco \
        POWER_NETLIST=<L13 build>/flow/final/berea_bf.v \
        POWER_BENCH=<L13 build>/eco/src/tb/berea_bf_tb.sv \
        POWER_BENCH_ROOT=$PWD/build/power/l13_root POWER_OUT=build/power/l13

The target took 3 min 42 s. Given a sign-off folder of release 1.0 and the new netlist, it stopped at once with ``4654 netlist instances have no power``.

Units and classes
-----------------

The classes are those of the timer's power report. A cell belongs to the clock class when every output drives a net of the clock network, which is traced from ``clk`` and ``ring_clk`` through buffers and clock gates to the register and macro clock pins. Registers keep their unit in their names. The 16,678 combinational cells with bare names (4.71 mW) are assigned by their fan-out cone. Each goes to the unit that owns the most register, clock gate and macro input pins in the cone, with ties to the first unit name. A weight macro counts to its lane and a snapshot macro to the macros. A cell whose cone reaches no register would fall back to its fan-in cone, but none needed it, and no power was left unassigned. The cells that reach only snapshot macro pins (0.015 mW) are counted with the macros. Buffers that the router added under names of its own (``rebuffer``, ``load_slew``, ``fanout``, ``hold``, port buffers and so on) make up one row, and the physical cells (fill, decap, taps, antenna diodes) another.

All power figures are in mW.

==============  ======  ======  =====  =====  =====  ========  =========  =======  ======
Unit            Cells   Seq.    Comb.  Clock  Macro  Internal  Switching  Leakage  Total
==============  ======  ======  =====  =====  =====  ========  =========  =======  ======
u_writer        269     0.555   0.001                0.550     0.006      0.000    0.556
u_reader        529     1.000   0.074                0.933     0.141      0.000    1.074
u_lane[0]       2490    1.631   0.753                1.788     0.596      0.001    2.384
u_lane[1]       2479    1.632   0.750                1.788     0.593      0.001    2.382
u_lane[2]       2423    1.607   0.752                1.783     0.576      0.001    2.359
u_lane[3]       2478    1.639   0.755                1.800     0.594      0.001    2.394
u_lane[4]       2477    1.630   0.751                1.800     0.581      0.001    2.381
u_lane[5]       2420    1.626   0.767                1.803     0.589      0.001    2.392
u_output        3258    1.019   0.092                1.027     0.084      0.001    1.111
u_ring_node     1814    0.881   0.003                0.879     0.005      0.000    0.885
top level       46      0.069                        0.069     0.000      0.000    0.069
repair buffers  3113            1.070                0.144     0.926      0.000    1.070
clock tree      651                    4.974         2.424     2.550      0.000    4.974
macros          1661            0.015         2.585  2.544     0.053      0.003    2.600
physical cells  334933                               0.000     0.000      0.000    0.000
total           361041  13.290  5.783  4.974  2.585  19.332    7.291      0.008    26.632
==============  ======  ======  =====  =====  =====  ========  =========  =======  ======

Every sum above agrees with the sign-off figure to within 0.0001 mW (total, internal, switching, leakage and the four classes). The top level holds the core enable, shift copy, busy and settle registers and both reset synchronizers. The clock tree row includes the eight clock gates.

Busy and idle parts of a frame
------------------------------

The final netlist was simulated at gate level with the kit's cell models, in four states and without delays, under the locked testbench, which a small top-level module instantiates unchanged (``scripts/power/window_bench.sv``). The run passes the bench. Two windows of 2,048 cycles of the first nominal frame (the bench's frame 4) were traced. The busy window starts 4,096 cycles after the frame's last beat, when every lane is computing, and the idle window 2,048 cycles after its last beam, when only the writer takes beats of the next frame. OpenROAD read each trace with ``read_vcd`` on the sign-off database and parasitics and computed the power with ``report_power``, with 92,308 of 92,313 pins annotated. The frame average weights the busy window by 16,384 cycles and the idle window by 13,056.

======================  ======  =====  =============  ========
Unit or class           Busy    Idle   Frame average  Workload
======================  ======  =====  =============  ========
u_writer                0.558   0.553  0.556          0.556
u_reader                1.449   0.000  0.807          1.074
u_lane[0] to u_lane[5]  20.514  0.006  11.419         14.292
u_output                1.321   0.834  1.105          1.111
u_ring_node             0.888   0.887  0.888          0.885
top level               0.070   0.067  0.069          0.069
repair buffers          1.589   0.024  0.895          1.070
clock tree              6.567   1.685  4.402          4.974
macros (timer)          8.412   0.074  4.714          2.600
total (timer)           41.367  4.128  24.852         26.632
macros (by count)       16.705  0.319  9.438          11.754
total (by count)        49.684  4.375  29.590         35.801
======================  ======  =====  =============  ========

The windows are consistent with the workload. Without the macros, the busy and idle windows weighted by the workload's busy share of 69.3% give 24.10 mW, against 24.05 mW in the sign-off run. In the idle part 4.4 mW remain, almost all of it the clock of registers outside every gate and of the tree that feeds them (writer, output stage, ring node and 1.69 mW of tree). The rows "by count" replace the timer's macro power with the access energy from counted accesses (see Macros).

Clock gates and registers outside them
--------------------------------------

The kit's latch gate sits in front of each lane, the reader and the output stage's FIFO. A gate is open for the share of ``clk`` cycles given by its ``GCLK`` rate over the ``clk`` rate, which equals the duty of its ``GATE`` pin in every case. The tree share counts the gate and every clock cell below it, against the whole tree of 4.974 mW.

================  =====  =========  ==========  ======  ==========  ==========  ==========
Gate in front of  Open   Registers  Reg. power  Macros  Tree cells  Tree power  Tree share
================  =====  =========  ==========  ======  ==========  ==========  ==========
u_lane[0]         0.693  339        1.631       1       60          0.442       9.0%
u_lane[1]         0.693  339        1.632       1       60          0.447       9.1%
u_lane[2]         0.693  339        1.607       1       60          0.440       9.0%
u_lane[3]         0.693  342        1.639       1       55          0.497       10.1%
u_lane[4]         0.693  342        1.630       1       60          0.441       9.0%
u_lane[5]         0.693  342        1.626       1       60          0.436       8.9%
u_reader          0.693  266        1.000       0       55          0.424       8.6%
u_output (FIFO)   0.130  512        0.278       0       80          0.158       3.2%
================  =====  =========  ==========  ======  ==========  ==========  ==========

The lane gates are open exactly as long as the lanes work (98,304 of 141,851 cycles). The 731 registers and 4 snapshot macros outside every gate are clocked in every cycle of their clock.

===========  ========  =========  ==========
Unit         Clock     Registers  Power
===========  ========  =========  ==========
u_writer     clk       135        0.555
u_output     clk       168        0.742
u_ring_node  clk       111        0.550
u_ring_node  ring_clk  302        0.331
top level    clk       13         0.067
top level    ring_clk  2          0.002
macros       clk       4          0.421
total                  735        2.669
===========  ========  =========  ==========

Clock tree
----------

Level 1 is a cell driven by the clock port. Leaf buffers are found at levels 7 to 12 of ``clk``, because the tree builder balanced the branches with buffers of different depths.

========  =====  =====  ===================  =====  =====  ============
Clock     Level  Cells  Kinds                Power  Share  Sinks driven
========  =====  =====  ===================  =====  =====  ============
clk       1      3      3 buffer             0.097  2.0%   0
clk       2      4      4 buffer             0.061  1.2%   0
clk       3      4      2 buffer, 2 gate     0.030  0.6%   0
clk       4      9      8 buffer, 1 gate     0.118  2.4%   2
clk       5      10     10 buffer            0.101  2.0%   3
clk       6      7      4 buffer, 3 gate     0.081  1.6%   0
clk       7      13     11 buffer, 2 leaf    0.170  3.4%   5
clk       8      21     19 buffer, 2 gate    0.292  5.9%   0
clk       9      105    14 buffer, 91 leaf   0.884  17.8%  684
clk       10     73     25 buffer, 48 leaf   0.713  14.3%  342
clk       11     149    33 buffer, 116 leaf  1.209  24.3%  693
clk       12     208    208 leaf             1.048  21.1%  1529
ring_clk  1      1      1 buffer             0.009  0.2%   0
ring_clk  2      6      6 buffer             0.039  0.8%   0
ring_clk  3      38     38 leaf              0.122  2.4%   304
total            651                         4.974  100%   3562
========  =====  =====  ===================  =====  =====  ============

The gates and the tree below them take 3.328 mW (66.9%). The other 1.646 mW feed the 735 sinks outside the gates and the trunk above the gates. The leaf buffers take 3.09 mW, 0.88 uW for each sink that they drive.

Macros
------

Accesses were counted at every rising edge of each macro's ``A_CLK`` in the same gate-level run, by a counter bound to both SRAM views (``scripts/power/access_counter.sv``). Their power is the count times the Liberty typical energy of the access state (``A_CLK`` rise power with ``A_MEN`` high and ``A_WEN`` or ``A_REN`` high, 36.01 pJ per weight read, 68.90 pJ per snapshot read and 80.02 pJ per snapshot write), over the window.

===================  ==========  ===========  ========  ========  ============  ========
Macros               Reads each  Writes each  MEN duty  Sign-off  Duty product  By count
===================  ==========  ===========  ========  ========  ============  ========
6 weight memories    49,152      0            0.3465    2.164     2.104         8.610
4 snapshot memories  12,288      1,536        0.0975    0.421     0.320         3.144
total                                                   2.585     2.423         11.754
===================  ==========  ===========  ========  ========  ============  ========

Counting gives 11.75 mW, 4.5 times the sign-off figure. The timer weighs each state's energy on the clock pin by the product of the static probabilities of ``A_MEN``, ``A_WEN`` and ``A_REN``, which it takes as independent and as averages over all time, and multiplies by the rate of ``A_CLK`` rises. In a weight macro ``A_MEN`` and ``A_REN`` rise and fall together and are high 34.65% of the time, so the read state gets 0.3465 x 0.3465 = 0.120 per rise. In fact half of the rises carry a read, because the lane clock runs only while the lane works and a read comes every second cycle. The duty product above repeats that weighting and lands within 0.16 mW of the sign-off figure, the rest being the energy of the address and data pins. In the busy window the count gives 16.705 mW, which is the estimate of 16.7 mW in the specification (Power grid) for one snapshot read and six weight reads every second cycle. That estimate therefore holds for a busy frame. The block takes about 35.8 mW over the workload window, 49.7 mW while busy and 29.6 mW averaged over a nominal frame, 9.2 mW more than the sign-off run reports for the workload.

Where power can be recovered
----------------------------

The candidates below keep the function, the ports and the interface. The power today is measured. The saving is an estimate, min(P, n x 5.01 uW x c) x (1 - e/c) + n x 0.88 uW x (c - e), for n registers of power P whose clock runs in a share c of the ``clk`` cycles and which would be clocked only in a share e. 5.01 uW is the measured median power of a register that is clocked in every cycle and never changes, and 0.88 uW the leaf buffer power per sink. The load share e comes from the RTL and the counted accesses. The cost of a new gate (about 5.5 uW each) is left out.

==  ===============================================================  =====  =====  =====  =======
#   Registers (bits), and when they need to load                     Today  c      e      Saving
==  ===============================================================  =====  =====  =====  =======
1   lanes ``result`` (312), on a group's finish or a chain shift     0.952  0.693  0.13   0.9-1.1
2   lanes ``memory_write_data`` (192), on a weight write only        0.678  0.693  0      0.78
3   reader ``read_word`` (192), each word after its macro's read     0.622  0.693  0.087  0.65
4   ring node ``write_entry``, ``second_entry`` (88), on a handover  0.438  1      0      0.52
5   output ``merge_*``, ``rounded_*`` (104), with a valid result     0.461  1      0.130  0.48
6   writer ``beat_data``, ``memory_write_data`` (96), with a beat    0.387  1      0.043  0.45
7   lanes ``weight`` (192), in the cycle after a weight read         0.826  0.693  0.347  0.39
8   output FIFO (512), only the entry written                        0.278  0.130  0.008  0.32
9   ring node ``staged`` (176), when a word is staged                0.191  0.217  0      0.22
10  output ``beam_data`` (32), with a transfer                       0.138  1      0.130  0.14
11  lanes ``product_*`` (480), a stage that timing may not need      2.772  0.693  none   2.8-3.2
==  ===============================================================  =====  =====  =====  =======

Items 1 to 10 come to about 4.9 mW of the 26.6 mW (estimate). Items 4, 5, 6, 9 and 10 also apply in the idle part of a frame, which would fall from 4.4 mW to about 2.5 mW (estimate). The lane pipelines (``input``, ``product``, ``sum`` and ``accumulator``, 6.7 mW) load in every cycle that their gate is open, and their gate opens only while the lane works, so no enable can save more there. One of their stages can go, though. The product registers (item 11) sit between the 12 x 8 multipliers and the 21-bit sum or difference, and L13's worst setup path, with 1.736 ns to spare, is not in the lanes. With the products and their sum in one stage the 480 registers, 2.77 mW, and their share of the leaf buffers (60 sinks a lane, 0.88 uW each while the lane works) go, and results leave one cycle earlier, within the latency bound of the interface. Reading each bin's 16 snapshot words once instead of once per group would remove 7 of 8 snapshot reads, about 2.4 mW in the workload (estimate), at the cost of 768 registers. The weight reads (8.6 mW) could only be reduced by holding the weights in registers or by a schedule that changes the order of the beams at the output. The repair buffers (1.07 mW) and the tree above the gates (1.65 mW) belong to the layout.

What went unchecked
-------------------

Every figure is without glitches, because both the sign-off activity and the traced windows come from simulations without delays, and the lanes' multipliers are where glitches would matter most. The busy and idle windows are 2,048 cycles each rather than whole parts of a frame, and the agreement with the workload (24.10 against 24.05 mW) is the only check of that choice. The count figure for the macros leaves out the energy of their address and data pins (about 0.16 mW in the workload). The savings were not tried in RTL, so they are estimates, and item 1 rests on a load share that was not counted. The cone rule splits shared logic by majority, so a cell that serves two units is counted whole with one of them.
