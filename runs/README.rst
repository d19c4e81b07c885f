Runs
====

Each row is one run of the flow on the full design, at 115 MHz up to release 2.0 and at 140 MHz (7.143 ns) from run R31 on, with the slow corner (1.08 V, 125 C, 5% derates, 0.26 ns setup uncertainty) for setup and both corners for hold. Figures come from the flow's own reports at the stage reached, except where the sign-off command is named. The records below the table give the cause and the fix of each run that decided something.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 10 14 10 8 14 8

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - SY1
     - synthesis, 6 and 4 lanes
     - +0.008 (estimate)
     -
     -
     -
     -
     - 329,010
     - `synthesis`_
   * - P1
     - placement
     - -0.10
     - -0.18
     - -0.57 / -0.24 (ideal clocks)
     - 5
     -
     -
     - `placement`_
   * - P1F
     - placement with fences by name
     - -7.4
     -
     -
     - 4,374
     -
     -
     - `placement`_
   * - P2
     - placement
     - -0.28
     - -1.22
     - -0.56 / -0.24 (ideal clocks)
     - 0
     -
     - 420,228
     - `placement`_
   * - L0
     - routed
     -
     -
     -
     - 0
     - 152,864
     -
     - `routing`_
   * - L1
     - routed, extracted
     - +1.61
     - 0
     - +0.175 / +0.088
     - 0
     - 0
     - 433,224
     - `routing`_

   * - L2
     - routed, extracted
     - +1.52
     - 0
     - +0.204 / +0.088
     - 1 edge over the reduced capacity
     - 0
     - 440,571
     - `closing`_

   * - L3
     - routed, whole sign-off run
     - +1.81
     - 0
     - -0.001 (shift removal, fast)
     - 1 edge over the reduced capacity
     - 0
     - 435,710
     - `rebuild`_
   * - L5
     - routed, whole sign-off run
     - +1.78
     - 0
     - +0.243 / +0.085
     - 1 edge over the reduced capacity
     - 0
     - 437,301
     - `rebuild`_

   * - L6
     - global route (52% floorplan, 50 um gap)
     - +1.78 (after the tree)
     - 0
     - +0.229 / +0.090 (after the tree)
     - 2 edges over the reduced capacity
     -
     - 436,167
     - `floorplan`_
   * - L7
     - routed (60 um gap)
     - +1.25 (after the tree)
     - 0
     - +0.179 / +0.096 (after the tree)
     - 0
     - not measured
     - 440,041
     - `floorplan`_
   * - L8
     - routed (no rows in the gap)
     - +1.72
     - 0
     - +0.165 / +0.095
     - 1 edge over the reduced capacity
     - 0
     - 436,136
     - `floorplan`_
   * - L9
     - routed (output stage region)
     - +1.75
     - 0
     - +0.201 / +0.090
     - 0
     - 0
     - 436,741
     - `floorplan`_

   * - L10
     - routed, ECO stage on L9
     - +1.75
     - 0
     - +0.201 / +0.090
     - 0
     - 0
     - 436,741
     - `release`_
   * - L11
     - routed, whole sign-off run (commit 133fa09)
     - +1.74
     - 0
     - +0.249 / +0.082
     - 0
     - 0
     - 436,741
     - `release`_

   * - L12
     - routed, release run (commit b6cb919) and hand-off views
     - +1.74
     - 0
     - +0.249 / +0.082
     - 0
     - 0
     - 436,741
     - `release`_

   * - D1
     - routed, release 1.0 layout filled with decap cells, DRC alone (commit f6892d0)
     - +1.75
     - 0
     - +0.206 / +0.090
     - 0
     - 0
     - 436,741
     - `decap`_

   * - L13
     - release 1.1: functional ECO on the release 1.0 layout, whole sign-off run (commit 47841d3)
     - +1.74
     - 0
     - +0.249 / +0.087
     - 0
     - 0
     - 437,111
     - `release 1.1`_

   * - L14
     - release 1.1, release run (commit 05af506) and hand-off views
     - +1.74
     - 0
     - +0.249 / +0.087
     - 0
     - 0
     - 437,111
     - `release 1.1`_

   * - L15
     - release 1.0 layout rebuilt from the release 1.1 tree, whole sign-off run of release 1.0 (commit 0a201a0)
     - +1.74
     - 0
     - +0.249 / +0.082
     - 0
     - 0
     - 436,741
     - `release 1.1`_

   * - L16
     - release 1.2, first layout: the new RTL on the release 1.1 outline, with decap (power, slack and electrical checks only)
     - +1.08
     - 0
     - +0.200 / +0.089
     - 0
     -
     -
     - `release 1.2`_

   * - C1 to C3
     - release 1.2, clock-tree database of L16: power-aware sizing, a tree of small buffers, level balancing (power estimates)
     - +0.50 (C1)
     - 0
     -
     -
     -
     -
     - `release 1.2`_

   * - L17
     - release 1.2, whole sign-off run (commit 301291a): SIGNOFF PASS, rule report failed on decap in 3,818 padding sites
     - +1.08
     - 0
     - +0.200 / +0.089
     - 0
     - 0
     - 401,336
     - `release 1.2`_

   * - L18
     - release 1.2, whole sign-off run (commit a4c8a83): SIGNOFF PASS and own checks, weight macro clock lead 0.33 to 0.67 ns
     - +1.08
     - 0
     - +0.200 / +0.089
     - 0
     - 0
     - 401,336
     - `release 1.2`_

   * - L20
     - release 1.2, whole sign-off run (commit e57a954): SIGNOFF PASS and every own check, 18.83 mW
     - +1.11
     - 0
     - +0.247 / +0.030
     - 0
     - 0
     - 399,355
     - `release 1.2`_

   * - B11
     - release 1.1 rebuilt from commit 05af506 in a clean clone, its own whole sign-off run
     - +1.74
     - 0
     - +0.249 / +0.087
     - 0
     - 0
     - 437,111
     - `release 1.2`_

   * - L21
     - release 1.2, release run (commit b9b4201): SIGNOFF PASS with 31 checks, hand-off model read-back failed on rst_n (16.3 ps)
     - +1.11
     - 0
     - +0.247 / +0.030
     - 0
     - 0
     - 399,355
     - `release 1.2`_

   * - L22
     - release 1.2, release run (commit 59d9f6d) and hand-off views: SIGNOFF PASS with 31 checks, every view read back
     - +1.11
     - 0
     - +0.247 / +0.030
     - 0
     - 0
     - 399,355
     - `release 1.2`_

   * - B10
     - release 1.0 rebuilt from commit b6cb919 in a clean clone, to the final DEF (equal to the release run's)
     -
     -
     -
     -
     -
     - 436,741
     - `release 1.2`_

   * - X20
     - the kit's extra DRC rules on the layout of L20, DRC alone
     -
     -
     -
     -
     - 0
     - 399,355
     - `extra rules`_

   * - B13
     - release 1.2 rebuilt from commit 59d9f6d in a clean clone, DEF equal to L20's, its own whole sign-off run: SIGNOFF PASS with 30 checks and every own check
     - +1.11
     - 0
     - +0.247 / +0.030
     - 0
     - 0
     - 399,355
     - `release 1.3`_

   * - P3
     - release 1.3, placement with spare cells (commit a038cfa)
     -
     -
     -
     -
     -
     -
     - `release 1.3`_

   * - T0 to T11
     - release 1.3, clock tree candidates on the P3 placement: screened on a global route, T2, T8, T10 and T11 routed and judged with extracted parasitics
     - +1.21 to +1.34 (routed)
     - 0
     - +0.061 to +0.089 (routed, fast)
     - 0
     -
     - 403,604 to 404,326
     - `release 1.3`_

   * - L23
     - release 1.3, whole sign-off run of commit 417e392, stopped in the clock tree step (its spare check would have failed)
     -
     -
     -
     -
     -
     -
     - `release 1.3`_

   * - L24
     - release 1.3, whole sign-off run of commit 903f56e (tree T8): SIGNOFF PASS and every own check, snapshot macro leads 0.81 ns
     - +1.22
     - 0
     - +0.247 / +0.061
     - 0
     - 0
     - 403,604
     - `release 1.3`_

   * - L25
     - release 1.3, whole sign-off run of commit 6d34d9b (tree T10): SIGNOFF PASS with 30 checks and every own check, 19.28 mW
     - +1.28
     - 0
     - +0.248 / +0.079
     - 0
     - 0
     - 404,326
     - `release 1.3`_

   * - X25
     - the kit's extra DRC rules on the layout of L25 (rebuilt in L25's checkout, DEF md5 equal), DRC alone: no marker
     -
     -
     -
     -
     - 0
     - 404,326
     - `extra rules`_

   * - L26
     - release 1.3, release run (commit 0721713) and hand-off views: DEF equal to L25's, SIGNOFF PASS with 31 checks, every own check, every view read back
     - +1.28
     - 0
     - +0.248 / +0.079
     - 0
     - 0
     - 404,326
     - `release 1.3`_

   * - B14
     - release 1.3 rebuilt from commit 0721713 in a clean clone (``make release-rebuild RELEASE=1.3``): DEF equal to L25's and L26's
     -
     -
     -
     -
     -
     - 404,326
     - `release 1.3`_

   * - K1 to K6
     - release 1.4, trials of the metal-only ECO stage on the rebuilt 1.3 database (K6 is the release layout, DEF md5 3f81a70c): no cell added, removed, resized or moved in any; 41 nets rewired by the edits and one neighbour moved
     - +1.33 (stage)
     - 0
     - +0.191 / +0.094 (stage)
     -
     - 0
     - 404,326
     - `release 1.4`_

   * - S1
     - release 1.4, sign-off groups logic, layout and timing on the K2 layout: all pass but crossings (entry for the held bit added)
     - +1.28
     - 0
     - +0.258 / +0.079
     -
     - 0
     - 404,326
     - `release 1.4`_

   * - L27
     - release 1.4, whole sign-off run of commit 91eff0f: SIGNOFF PASS with 30 checks and every own check, 19.28 mW, 42 nets rerouted, 8 masks changed
     - +1.28
     - 0
     - +0.248 / +0.079
     - 0
     - 0
     - 404,326
     - `release 1.4`_

   * - X27
     - the kit's extra DRC rules on the layout of L27, DRC alone: no marker
     -
     -
     -
     -
     - 0
     - 404,326
     - `extra rules`_

   * - L28
     - release 1.4, release run (commit ad4be28) and hand-off views: DEF equal to L27's, SIGNOFF PASS with 31 checks, every own check, every view read back; timing models 26.5 ps optimistic on snap_valid hold (tolerance 5 ps)
     - +1.28
     - 0
     - +0.248 / +0.079
     - 0
     - 0
     - 404,326
     - `release 1.4`_

   * - B15
     - release 1.4 rebuilt from commit ad4be28 in a clean clone (``make release-rebuild RELEASE=1.4``): DEF equal to L27's and L28's
     -
     -
     -
     -
     -
     - 404,326
     - `release 1.4`_

   * - P4
     - release 2.0, global route on the die from 52% (commit 6705e9a): placement and global route judged
     - +1.18 (after the tree)
     - 0
     - +0.248 / +0.066 (after the tree)
     - 1 edge over the reduced capacity
     -
     - 406,270
     - `release 2.0`_

   * - L29
     - release 2.0, whole sign-off run of commit 2f724db: SIGNOFF PASS, the rule report counted a clock trunk on Metal2 through the central gap
     - +1.43
     - 0
     - +0.263 / +0.098 (stage)
     - 0
     - 0
     -
     - `release 2.0`_

   * - E1 to E10
     - release 2.0, the ECO stage (E1 to E9) and the tree step (E10) alone on copies of the L29 and L31 databases
     -
     -
     -
     -
     -
     -
     - `release 2.0`_

   * - H1
     - release 1.4, hand-off model step and check on a copy of the L28 build: cause of the snap_valid hold miss found
     -
     -
     -
     -
     -
     -
     - `release 2.0`_

   * - L30
     - release 2.0, whole sign-off run of commit b684c4e: SIGNOFF PASS and every own check; a row's Metal1 rail reached the keep-out
     - +1.43
     - 0
     - +0.258 / +0.098 (stage)
     - 0
     - 0
     -
     - `release 2.0`_

   * - L31
     - release 2.0, whole sign-off run of commit 1662de2: SIGNOFF PASS with 30 checks and every own check, 52.2%, 20.12 mW
     - +1.33
     - 0
     - +0.268 / +0.078 (func); +0.059 (shift, fast)
     - 0
     - 0
     - 408,712
     - `release 2.0`_

   * - X31
     - the kit's extra DRC rules on the layout of L31, DRC alone: no marker
     -
     -
     -
     -
     - 0
     - 408,712
     - `release 2.0`_

   * - H2
     - release 2.0, hand-off views of the L31 layout in a copy of its build: every view read back
     -
     -
     -
     -
     -
     - 408,712
     - `release 2.0`_

   * - L32
     - release 2.0, release run (commit ccca15b) and hand-off views: DEF equal to L31's, SIGNOFF PASS with 31 checks, every own check, every view read back, timing models within 2.4 ps
     - +1.33
     - 0
     - +0.268 / +0.078 (func); +0.059 (shift, fast)
     - 0
     - 0
     - 408,712
     - `release 2.0`_

   * - B16
     - release 2.0 rebuilt from commit ccca15b in a clean clone (``make release-rebuild RELEASE=2.0``): DEF equal to L31's and L32's
     -
     -
     -
     -
     -
     - 408,712
     - `release 2.0`_

   * - R31
     - release 2.1 plan, the layout of L31 timed at 7.143 ns (sign-off timing alone, constraints and limits of release 2.1): 49 endpoints fail
     - -0.226
     -
     - +0.059
     -
     -
     - 408,712
     - `release 2.1`_

   * - L33
     - release 2.1, the RTL of release 2.0 synthesized and laid out at 7.143 ns (commit 1ffd5ba), sign-off timing alone
     - +0.088
     - 0
     - +0.057
     - 4 edges over the reduced capacity
     - 0
     - 412,181
     - `release 2.1`_

   * - L34
     - release 2.1 RTL (commit f4584da), sign-off timing alone: die from 52% of the larger netlist, not the frozen outline; snapshot macro 2 leads its word registers by 0.576 ns
     - +0.207
     - 0
     - +0.023
     - 5 edges over the reduced capacity
     - 0
     - 414,935
     - `release 2.1`_

   * - L35
     - release 2.1, capture lead step: stopped in the clock tree stage (RSZ-3017, a second delay buffer in front of a held first one)
     -
     -
     -
     -
     -
     -
     - `release 2.1`_

   * - L36
     - release 2.1 on the frozen outline with the capture lead step, sign-off timing alone: every lead 0.80 ns or more, skew 0.632 ns (four delay buffers behind snapshot macro 0)
     - +0.284
     - 0
     - +0.074
     - 2 edges over the reduced capacity
     - 0
     - 415,443
     - `release 2.1`_

   * - L37
     - release 2.1, macros hung again for their capture lead before any delay (commit 521a036), sign-off timing and power alone: skew 0.460 ns, 25.32 mW
     - +0.313
     - 0
     - +0.077
     - 5 edges over the reduced capacity
     - 0
     - 416,370
     - `release 2.1`_

   * - L38
     - release 2.1 trial, leaf buffers of the ungated tree balanced as well: skew 0.626 ns, not taken
     - +0.199
     - 0
     - +0.085
     - 6 edges over the reduced capacity
     - 0
     - 415,929
     - `release 2.1`_

   * - L39
     - release 2.1, whole sign-off run of commit a661056: DEF equal to L37's, SIGNOFF PASS with 30 checks and every own check, 52.3%, 25.32 mW, skew 0.460 ns
     - +0.313
     - 0
     - +0.243 / +0.077 (func); +0.077 (shift, fast)
     - 0
     - 0
     - 416,370
     - `release 2.1`_

   * - X37
     - the kit's extra DRC rules on the layout of L37 (DEF equal to L39's and L40's), DRC alone: no marker, 5,039 s
     -
     -
     -
     -
     - 0
     - 416,370
     - `release 2.1`_

   * - L40
     - release 2.1, release run (commit 8bc88e4) and hand-off views: DEF equal to L39's, SIGNOFF PASS with 31 checks, every own check, every view read back, timing models within 2.3 ps
     - +0.313
     - 0
     - +0.243 / +0.077 (func); +0.077 (shift, fast)
     - 0
     - 0
     - 416,370
     - `release 2.1`_

   * - B17
     - release 2.1 rebuilt from commit 8bc88e4 in a clean clone (``make release-rebuild RELEASE=2.1``): DEF equal to L39's and L40's
     -
     -
     -
     -
     -
     - 416,370
     - `release 2.1`_

   * - B18
     - release 2.0 rebuilt from commit ccca15b in a clean clone after the limits of release 2.1 (``make release-rebuild RELEASE=2.0``): DEF equal to L31's
     -
     -
     -
     -
     -
     - 408,712
     - `release 2.0`_

   * - B19
     - release 2.1 rebuilt from commit 8bc88e4 in a clean clone (``make release-rebuild RELEASE=2.1``) at the start of release 2.2: DEF equal to L39's
     -
     -
     -
     -
     -
     - 416,370
     - `release 2.2`_

   * - T12
     - release 2.2 candidate: the designed distribution with latency intents, trimmed by feed sizes on a global route (GR): 0.289 ns of skew before, worse after each round
     -
     -
     -
     -
     -
     -
     - `release 2.2`_

   * - T13
     - trim by single steps on the earliest and latest registers' clock paths: skew 0.174 ns GR, 0.195 ns extracted by the flow; setup at sign-off (``--only slack,electrical``) from ``weight[9]`` into ``sum_i[20]``
     - +0.109
     - 0
     - +0.085 (fast)
     -
     - 0
     -
     - `release 2.2`_

   * - T13b
     - repairs on paths below +0.4 ns: skew 0.231 ns GR, leads outside the trim's window
     - +0.256 (flow)
     - 0
     - +0.093 (fast, flow)
     -
     - 0
     -
     - `release 2.2`_

   * - T14
     - trim steps on macro clock paths too: skew 0.211 ns GR, 0.239 ns sign-off; leads 0.749 to 0.796 ns
     - +0.291
     - 0
     - +0.084 (fast)
     -
     - 0
     - 412,504
     - `release 2.2`_

   * - T15
     - floors on the reads and on the timed capture lead in the trim's cost: skew 0.304 and 0.264 ns GR; not routed
     -
     -
     -
     -
     -
     -
     - `release 2.2`_

   * - T16
     - band cost and three leaves at each end: the same steps as T14, 0.239 ns sign-off
     - +0.291
     - 0
     - +0.084 (fast)
     -
     - 0
     -
     - `release 2.2`_

   * - T17
     - capture lead floor 0.80 ns in the trim: skew 0.252 ns sign-off
     - +0.309
     - 0
     - +0.080 (fast)
     -
     - 0
     -
     - `release 2.2`_

   * - T18
     - the ECO's setup repair on ends below +0.35 ns: one cell resized
     - +0.287 (flow)
     - 0
     - +0.071 (fast, flow)
     -
     - 0
     -
     - `release 2.2`_

   * - T19
     - clock trim in the ECO on the extracted parasitics, skew alone: 0.161 ns sign-off
     - +0.267
     - 0
     - +0.061 (fast)
     -
     - 0
     -
     - `release 2.2`_

   * - T20
     - ECO trim with the worst setup paths, skew aim 0.20 ns: 0.210 ns sign-off
     - +0.291
     - 0
     - +0.083 (fast)
     -
     - 0
     -
     - `release 2.2`_

   * - T21
     - skew aim 0.21 ns, five paths at each end: 0.222 ns sign-off
     - +0.3127
     - 0
     - +0.084 (fast)
     -
     - 0
     -
     - `release 2.2`_

   * - T22
     - eight paths at each end, least step 0.001: 0.227 ns sign-off; committed as 14b6467
     - +0.3138
     - 0
     - +0.084 (fast)
     -
     - 0
     -
     - `release 2.2`_

   * - L41
     - release 2.2 candidate, whole sign-off with ``--record`` (commit bb9c15d, the tree of T14): SIGNOFF PASS with 30 checks; every own check but the clock report (skew 0.239 ns)
     - +0.291
     - 0
     - +0.250 / +0.084 (func); +0.084 (shift, fast)
     - 0
     - 0
     - 412,504
     - `release 2.2`_

   * - X38
     - the kit's extra DRC rules on the layout of L41 (``signoff run signoff/berea_bf_extra_rules.toml --only drc``, four jobs, 17 minutes)
     -
     -
     -
     -
     - 0
     -
     - `release 2.2`_

   * - L42
     - release 2.2, whole sign-off with ``--record`` (commit 14b6467, the flow of T22): SIGNOFF PASS with 30 checks, every own check; skew 0.227 ns, clock power 4.574 mW; DEF equal to T22's
     - +0.314
     - 0
     - +0.250 / +0.084 (func); +0.084 (shift, fast)
     - 0
     - 0
     - 412,531
     - `release 2.2`_

   * - X39
     - the kit's extra DRC rules on the layout of L42 (862 rules, four jobs, 1,170 s)
     -
     -
     -
     -
     - 0
     -
     - `release 2.2`_

   * - L43
     - release 2.2, release run (commit df86d66) and hand-off views: DEF equal to L42's, SIGNOFF PASS with 31 checks, every own check, every view read back, timing models within 1.6 ps
     - +0.314
     - 0
     - +0.250 / +0.084 (func); +0.084 (shift, fast)
     - 0
     - 0
     - 412,531
     - `release 2.2`_

   * - B20
     - release 2.2 rebuilt from commit df86d66 in a clean clone (``make release-rebuild RELEASE=2.2``): DEF equal to L42's and L43's
     -
     -
     -
     -
     -
     - 412,531
     - `release 2.2`_

   * - T23
     - release 2.3 RTL (commit 4bb65c2) on the flow of release 2.2; sign-off slack, electrical and power: clock power 5.273 mW over the goal of 4.7 mW, skew 0.226 ns, lane 0's macro lead 0.802 ns
     - +0.264
     - 0
     - +0.051 (shift, fast)
     -
     - 0
     -
     - `release 2.3`_

   * - T24
     - slew aim of 0.10 ns at the registers for the tree builder: 290 ``sg13g2_buf_8`` in the tree; stopped after the tree
     -
     -
     -
     -
     -
     -
     - `release 2.3`_

   * - T25
     - builder skew bound 0.15 ns in place of 0.08 ns: the tree of T23; stopped after the tree
     -
     -
     -
     -
     -
     -
     - `release 2.3`_

   * - T26
     - leaf clusters on ``sg13g2_buf_4`` or ``sg13g2_inv_4``: 625 leaves, 5.10 mW estimated; stopped after the tree
     -
     -
     -
     -
     -
     -
     - `release 2.3`_

   * - T27
     - both builder settings (4.72 mW estimated), and the ECO's placement of unchanged cells mended; sign-off slack, electrical and power: clock power 4.611 mW, skew 0.188 ns, macro leads 0.762 to 0.794 ns
     - +0.219
     - 0
     - +0.076 (func, fast)
     -
     - 0
     -
     - `release 2.3`_

   * - L44
     - release 2.3, whole sign-off with ``--record`` (commit 32c147f, the flow of T27): SIGNOFF PASS with 30 checks; every own check but the stall paths by name (fixed in 2d67e6d, then passed on this layout); skew 0.188 ns, clock power 4.611 mW; DEF equal to T27's
     - +0.219
     - 0
     - +0.263 / +0.076 (func); +0.076 (shift, fast)
     - 0
     - 0
     - 412,872
     - `release 2.3`_

   * - X40
     - the kit's extra DRC rules on the layout of L44 (862 rules, four jobs, 1,096 s)
     -
     -
     -
     -
     - 0
     -
     - `release 2.3`_

   * - L45
     - release 2.3, release run (commit cb32bc0) and hand-off views: DEF equal to L44's, SIGNOFF PASS with 31 checks, every own check, every view read back, timing models within 2.0 ps
     - +0.219
     - 0
     - +0.263 / +0.076 (func); +0.076 (shift, fast)
     - 0
     - 0
     - 412,872
     - `release 2.3`_

   * - B21
     - release 2.3 rebuilt from commit cb32bc0 in a clean clone (``make release-rebuild RELEASE=2.3``): DEF equal to L44's and L45's
     -
     -
     -
     -
     -
     - 412,872
     - `release 2.3`_


.. _synthesis: synthesis.rst
.. _placement: placement.rst
.. _routing: routing.rst
.. _closing: closing.rst
.. _rebuild: rebuild.rst
.. _floorplan: floorplan.rst
.. _release: release.rst
.. _decap: decap.rst
.. _release 1.1: release_1_1.rst
.. _release 1.2: release_1_2.rst
.. _extra rules: extra_rules.rst
.. _release 1.3: release_1_3.rst
.. _release 1.4: release_1_4.rst
.. _release 2.0: release_2_0.rst
.. _release 2.1: release_2_1.rst
.. _release 2.2: release_2_2.rst
.. _release 2.3: release_2_3.rst

The mutation check of the testbench is recorded apart, in `mutants`_, the power of release 1.1 by unit, class, clock gate and tree level, from run L13, in `power 1.1`_, and the glitch power of both releases, from timed simulations, in `glitch 1.2`_.

.. _mutants: mutants.rst
.. _power 1.1: power_1_1.rst
.. _glitch 1.2: glitch_1_2.rst
