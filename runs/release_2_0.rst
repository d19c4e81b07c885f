Release 2.0: the outline at 52% starting utilization
====================================================

Release 2.0 is a new layout of the release 1.4 function on an outline that the 52% starting utilization of the statement of work gives for the release 1.4 netlist. Releases 1.2 to 1.4 kept the outline of release 1.1 (50.9%), because the chip had placed that block. The next tape-out makes every layer new, so the floorplan script takes the die from its utilization rule again, and the keep-out, pin places, macro rows, channels, reserved tracks, grid and clock trunks follow from that die as they did for release 1.1. The RTL is that of release 1.4, with the patches of ``eco/`` applied to ``rtl/``, ``tb/``, ``model/`` and ``tests/``, and the locked testbench and vectors are those of release 1.4. The sign-off configuration freezes only the ports and the pin order, against the pin frame of release 1.1.

Floorplan
---------

The 1.4 netlist synthesizes to 355,421 um2 of cells with scan flops and 24,030 um2 of padding, and with the macros the floorplan script gives a die of 2,053.295 x 1,466.64 um (3,011,445 um2, against the locked goal of 3,035,000 um2) and a starting utilization of 52.2%. The floorplan check passes on it, so the pending row for starting utilization was removed. The macro rows, the central gap and the pocket of the ring node keep their places, since they are set from the west core edge, and the channels and the strip east of the snapshot rows lose what the smaller die takes (the specification's Floorplan section gives the table).

Run P4 judged the floorplan at placement and global route before anything was routed. It ran the flow of commit 6705e9a to the global route in a work tree, and runs L29 and L30 rebuilt its placement bit for bit (the databases after detailed placement have the same checksum). The keep-out fix below changed the rows above the keep-out, so run L31, the release candidate, placed anew, and its placement and global route were reported from its own databases (``make channel-areas`` and ``make grt`` in its checkout after the run).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.4 (run L25's placement)
     - Run P4
     - Run L31
   * - Placed setup slack, slow corner, ideal clocks, before repair
     - -0.595 ns (TNS -2.81 ns)
     - -0.467 ns (TNS -0.47 ns)
     - -0.284 ns (TNS -0.28 ns)
   * - Setup and hold after the tree on the global route, slow / fast
     -
     - +1.184 / +3.416 ns; hold +0.248 / +0.066 ns
     - +1.084 / +3.723 ns; hold +0.196 / +0.052 ns
   * - Global route over the adjusted capacity
     - 1 gcell edge by 1 track
     - 1 gcell edge by 1 track, at the top of the central gap (1,058, 1,246 um)
     - 1 gcell edge by 1 track, in channel N (1,080, 1,274 um)
   * - Cells placed in the output strip, channel S, channel N (share of the free area)
     - 31.6%, 32.0%, 30.1%
     - 34.9%, 33.0%, 31.5%
     - 34.9%, 33.0%, 31.8%

The worst placed path in both runs of release 2.0 is the input path from ``snap_valid`` to the writer's ``snap_ready`` register, which repair mends as in release 1.4, and after the tree the lanes' sum stage leads the setup list as in release 1.4. Placed timing was taken with the scan flops swapped in and the 43 clock gates in place, as every run of the flow has them.

The project's channel area report and a demand map of the global route guides (``scripts/congestion_map.py``, peak and mean of the guides' track usage by area) show where the smaller die is felt. The output strip east of the snapshot rows loses 9.2% of its area and its cells rise from 31.6% to 34.9% of it, and channel S, beside the keep-out, from 32.0% to 33.0%. No area's peak demand passes 0.88 of its tracks on any layer in either run.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Area
     - Metal2, 1.4 / P4 / L31
     - Metal3, 1.4 / P4 / L31
     - Metal4, 1.4 / P4 / L31
     - Metal5, 1.4 / P4 / L31
   * - channel N
     - 0.67 / 0.80 / 0.80
     - 0.82 / 0.88 / 0.82
     - 0.80 / 0.67 / 0.73
     - 0.53 / 0.53 / 0.58
   * - channel M
     - 0.67 / 0.73 / 0.67
     - 0.76 / 0.76 / 0.76
     - 0.67 / 0.73 / 0.60
     - 0.47 / 0.47 / 0.41
   * - output strip
     - 0.53 / 0.53 / 0.60
     - 0.82 / 0.70 / 0.70
     - 0.87 / 0.80 / 0.87
     - 0.41 / 0.35 / 0.41
   * - channel S
     - 0.53 / 0.73 / 0.73
     - 0.76 / 0.82 / 0.82
     - 0.73 / 0.73 / 0.67
     - 0.53 / 0.53 / 0.47
   * - central gap, north half
     - 0.40 / 0.47 / 0.53
     - 0.58 / 0.58 / 0.64
     - 0.53 / 0.60 / 0.60
     - 0.29 / 0.47 / 0.35
   * - central gap, south half
     - 0.33 / 0.47 / 0.53
     - 0.58 / 0.58 / 0.53
     - 0.53 / 0.60 / 0.73
     - 0.35 / 0.29 / 0.29
   * - slot under row 3
     - 0.33 / 0.33 / 0.27
     - 0.47 / 0.41 / 0.47
     - 0.47 / 0.53 / 0.53
     - 0.29 / 0.35 / 0.23

The figures are peak demands. The means of the central gap rise by about a quarter on Metal2 and Metal4 against release 1.4 (north half 0.21 and 0.26 in release 1.4, 0.26 and 0.33 in L31), and that is where the routed layout needed the closing step below. Elsewhere the means move by 0.04 or less. The release 1.4 figures are from the guides of run L27, whose placement and global route are release 1.3's. The areas are the channels of each floorplan between the halos.

Spare cells
-----------

The spare script places the full population on the new floorplan, all free, and the ring node strip takes two more clusters on ``clk`` than the rule of one cluster for each 100 registers gives (38 clusters and 304 spare cells against 36 and 288). Release 1.4 took both of that strip's spare registers on ``clk`` and one on ``ring_clk`` for STALLED, which is what an event bit needs there: the pending and the held flag of the event handshake on ``clk`` and the ERROR bit on ``ring_clk``. With four registers on each clock the strip serves two more such bits from its own spares. The other choice, taking the registers of a later bit from channel M, would put two long wires to the ring node on its setup paths, as the 970 um stall wire of release 1.4 showed.

Clock trunk in the central gap
------------------------------

The first whole run of the candidate (L29, commit 2f724db) failed one of the three manufacturability rules: after the routed-stage ECO one clock trunk net, ``clknet_1_0_0_clk``, which runs from channel N through the central gap to channel M, lay on Metal2 and Metal3 for about 620 um. The global route had given it Metal4 through the gap. The router's own antenna cure at the end of detailed routing found its long Metal4 wire into the input of ``clock_feed6243``, an ``sg13g2_buf_4`` beside the trunk's driver, at 343 times the gate area against the kit's 200, and routed the net again on other layers (``ANT-9404``). The ECO stage then routed the trunk on Metal4 again, and the same cure took it down again, three rounds running::

    [INFO GRT-0012] Found 1 antenna violations.
    [INFO ANT-9404] 1 nets are routed again on other layers.
    [WARNING DRT-9860] 1 net(s) miss the layers or lengths of set_net_routing (first: clknet_1_0_0_clk)
    eco after: ... antenna nets 0, clock trunk nets off Metal4-Metal5 beyond pin access 1

Trials E1 to E9 ran the ECO stage alone on a copy of the L29 database (about 20 s each). Setting the router's per-net layers again in the ECO session (E1) and rerouting every net within 10 um of the strays (E2) left the trunk on Metal2, and cutting the Metal4 capacity of the gap for the global route (E3, global route only) left 178 gcell edges over capacity, because a region setting cannot give back the Metal2 that the layer setting keeps for pin access. Asking the stage's antenna repair for diodes on trunks (E4) changed nothing either, since the router's own cure had already run. With that cure turned off the trunk stayed on Metal4 and the antenna violation stayed: diodes (E5) and bridges (E6) did not clear it. The ECO now routes with the router's cure off, and a trunk buffer whose input breaks the rule takes the next size of ``CLOCK_TRUNK_ANTENNA_BUFFERS`` (``sg13g2_buf_8`` has 2.3 times the gate area of ``sg13g2_buf_4``), while other nets go to the antenna repair as before (E7). That left one stray, a 1.5 um Metal3 jog from the output of ``clkbuf_6_2_0_clk``, whose own input trunk and a neighbouring trunk held the Metal4 tracks over the pin with their non-default rule, and rerouting the nets within 5 and 10 um did not move it (E8). In the last round the trunks beside a stray now give up their rule too (E9), and the stage ended with no stray, no antenna violation and no router marker::

    eco: clknet_1_0_0_clk breaks an antenna rule at clock_feed6243/A; sg13g2_buf_4 sized up to sg13g2_buf_8
    eco round 3: clknet_5_1_0_clk, beside a stray, routed without its rule CTS_NDR_0
    eco changes: 0 cells added, 1 resized, 0 removed, 0 moved, 20 nets rerouted, 5 clock trunks without their non-default rule
    eco after: ... antenna nets 0, clock trunk nets off Metal4-Metal5 beyond pin access 0
    eco after: router markers 0

Keep-out rails
--------------

Run L30 (commit b684c4e) passed every check of ``make signoff``, and the design review then found in a hand-off of the L29 layout that the GDS check failed::

    check_gds: FAIL: 1 block shapes on Metal1 lie where the abstract leaves it open: (1642.640 366.440 2042.400 366.660)

On the new die the keep-out's top edge (1,466.64 / 4 = 366.66 um) falls exactly on a row boundary, where on the outline of release 1.1 it lay inside a row. ``flow/keepout.tcl`` shortened the rows that overlap the keep-out, and row 94, which starts on its edge, ran on to the core edge, so the Metal1 rails of its cells and of the grid reached 0.22 um into the keep-out. Rows whose rails reach the keep-out are now shortened too (95 rows in all), and the floorplan check fails a row whose rails reach it (it fails on the layout of L30 and passes on that of L27). The floorplan check had passed because it looks at cell boxes and blockages only. The change moves the placement, so run L31 placed, routed and signed off the candidate anew.

Hand-off timing models
----------------------

Run H1 found the cause of the hand-off model miss of release 1.4 on a copy of the L28 build. The router's timer, which writes the models, leaves the timing arc from an input held by a tie cell or by case analysis out of the early slew at the gate's output, and sign-off's timer keeps it. In release 1.4 the spare ``spare_memory_0_a21oi`` joined the path from ``snap_valid`` to ``events_pending[4]`` with its B1 input on a tie cell, and the buffer of the 970 um stall wire behind it turned the two slews (0.0266 and 0.0769 ns) into 26.5 ps of hold at the slow corner. The tools notes give the path excerpts and a case of five cells that shows the same. The hand-off now measures those slews in sign-off's timer and assigns them before the model is written. On the L28 copy only the hold tables of ``snap_valid`` moved (+26.1 ps slow, +8.8 ps fast) and every port then matched within the check's 5 ps, which stays.

Sign-off of the candidate
-------------------------

Run L31 (``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 1662de2) gave SIGNOFF PASS with 30 checks, the frozen check (ports and pin order against the pin frame of release 1.1) and the goals among them, and every own check passed. Its ECO stage found three trunks off their layers after routing and left none::

    eco changes: 0 cells added, 0 resized, 0 removed, 0 moved, 11 nets rerouted, 1 clock trunks without their non-default rule
    eco after: ... antenna nets 0, clock trunk nets off Metal4-Metal5 beyond pin access 0
    eco after: router markers 0

From its report and the own checks::

    SIGNOFF PASS berea_bf: 30 passed; not applicable: rebuilt, levels, faults, record
    pass  starting utilization 0.522: cells 355352 + padding 24030 + macros 1078729 um2 over 2793069 um2 (wanted 0.52 within 0.005); ...
    pass  no row reaches the keep-out with its rails (0.22 um beyond its edges): 0 rows []
    clock trunk layers   0
    cell padding         0
    reserved tracks      0
    spare check: PASS, 304 free spare cells, 0 in use and 76 tie cells in 38 clusters
    equivalence of the final netlist with the RTL (make equiv-final): equivalent, with scan_en and test_mode held at 0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (L27)
     - Release 2.0 (L31)
   * - Power (clock tree)
     - 19.278 mW (3.739)
     - 20.120 mW (4.489)
   * - Setup, func, slow / typical / fast
     - +1.275 / +3.186 / +3.846 ns
     - +1.326 / +3.292 / +3.828 ns
   * - Setup, shift, slow / typical / fast
     - +4.100 / +5.645 / +6.496 ns
     - +4.538 / +5.937 / +6.720 ns
   * - Hold, func, slow / typical / fast
     - +0.248 / +0.151 / +0.079 ns
     - +0.268 / +0.157 / +0.078 ns
   * - Hold, shift, slow / typical / fast
     - +0.305 / +0.180 / +0.079 ns
     - +0.243 / +0.140 / +0.059 ns
   * - Skew of ``clk``, slow / fast (clock report)
     - 0.229 / 0.136 ns
     - 0.418 / 0.233 ns
   * - Signal wire length
     - 1,674,190 um
     - 1,684,624 um
   * - Static drop, worst rail
     - 1.40 mV
     - 1.12 mV

The skew is the one figure that moved far. Run L30, whose flow differed from L31's only in the rows above the keep-out, had 0.210 ns, so the tree built on this floorplan varies with small changes of the placement. In L31 the ungated registers of the output stage in the strip east of the snapshot rows arrive latest (to 2.213 ns) and lanes 4 and 5 earliest (from 1.795 ns), while the tree step had put the gated branches within -0.054 to +0.046 ns of the mean on a global route. Snapshot macro 1 leads its drivers by 0.427 ns at the slow corner, below the accepted range of 0.60 to 0.80 ns of the specification, because the macro tap step found no better tap on a global route (0.490 ns, hung again to 0.476 ns). Hold repair covers its inputs, which keep more hold slack than those of snapshot macros 0 and 2. Trial E10 ran the tree step again on the placement of L31 with ``CLOCK_BALANCE_CANDIDATES=16`` on the make command line (8 in the settings) and gave the same taps and leads. Neither was worked on further, and both are open.

The kit's extra DRC rules found no marker on the L31 layout (run X31, ``signoff run signoff/berea_bf_extra_rules.toml --only drc``, 1,988 s). Run H2 built the hand-off views of the L31 layout in a copy of its build, with its sign-off parasitics, and read each back: the GDS agrees with the abstract (the keep-out open on Metal1 to Metal5 holds no block shape), and the timing models match the routed design within 2.4 ps (slow) and 0.7 ps (fast) at every port.

Release
-------

The release commit ccca15b holds the record of L31 in ``runs/signoff.csv`` and the documents of the release. The release run L32 (``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` on a clean checkout of that commit) rebuilt the DEF of L31 (md5 adf86006) and gave::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS berea_bf: 31 passed; not applicable: rebuilt, levels, faults
    constraints func slow_1p08V_125C: 253 port slacks compared (11 under a path delay bound), largest difference 0.1 ps (tolerance 2.0 ps), ...
    timing model slow_1p08V_125C: 253 port slacks compared (11 under a path delay bound), largest difference 2.4 ps (tolerance 5.0 ps), ...
    timing model fast_1p32V_m40C: 253 port slacks compared (11 under a path delay bound), largest difference 0.7 ps (tolerance 5.0 ps), ...
    == every check passed

Every own check of ``make signoff`` passed as well. Run B16 (``make release-rebuild RELEASE=2.0`` with the commit and checksum on the command line, before they joined ``scripts/release.mk``) rebuilt the same DEF from the release commit in a clean clone::

    release 2.0: DEF md5 adf8600697adaa702e83014c3aef1a6d equals the release run's

The extra DRC rules ran once, on the layout of L31 (X31), which is the release layout. CI (``.ci/run`` with an empty home folder) passed on the release commit in about 18 minutes.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 60 32

   * - Run
     - What it was
     - Result
   * - P4
     - flow to the global route on the working tree of commit 6705e9a (die from 52%)
     - placement and global route judged (above); placement equal to L29's and L30's
   * - L29
     - whole sign-off run with ``--record`` on a clean checkout of commit 2f724db
     - the rule report counted one clock trunk off Metal4 and Metal5, so not a candidate; see the table below for its sign-off
   * - E1 to E9
     - the ECO stage alone on a copy of the L29 database
     - E9 is the stage of commit b684c4e
   * - H1
     - hand-off model step and check on a copy of the L28 build, with path reports in both timers
     - cause found; models within 2.9 ps with sign-off's early slews assigned
   * - L30
     - whole sign-off run with ``--record`` on a clean checkout of commit b684c4e
     - SIGNOFF PASS and every own check; the design review's hand-off of the trial layout then found the keep-out rails, so not a candidate
   * - L31
     - whole sign-off run with ``--record`` on a clean checkout of commit 1662de2
     - SIGNOFF PASS with 30 checks and every own check; the recorded run of release 2.0
   * - E10
     - the tree step alone on a copy of the L31 placement, CLOCK_BALANCE_CANDIDATES=16
     - same taps and leads as L31
   * - X31
     - the kit's extra DRC rules on the L31 layout
     - no marker
   * - H2
     - ``make handoff`` on a copy of the L31 build
     - every view built and read back
   * - L32
     - release run on a clean checkout of commit ccca15b, then ``make handoff``
     - same DEF as L31, SIGNOFF PASS with 31 checks, every own check, every hand-off view read back
   * - B16
     - ``make release-rebuild RELEASE=2.0`` from commit ccca15b in a clean clone
     - same DEF as L31 and L32
