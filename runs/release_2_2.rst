Release 2.2: a designed clock distribution
==========================================

Release 2.2 replaces the clock tree of ``clk`` of release 2.1 with a distribution designed from the floorplan, as a power and margin recovery. The RTL, function, ports, registers, modes, pin shapes and outline are those of release 2.1, and every limit stays as locked. Release 2.1's tree had 0.460 ns of skew at the slow corner (release 1.3: 0.229 ns), 5.32 mW of clock power at 140 MHz and macro leads of 0.527 to 0.966 ns over their drivers (run L39).

Targets and configuration
-------------------------

The targets of release 2.2 are SIGNOFF PASS at 7.143 ns with every own check, setup at the slow corner not below release 2.1's +0.313 ns, skew at the registers of ``clk`` at most 0.229 ns at the slow corner by the project's clock report on the sign-off run's parasitics, each macro's lead over its drivers within 0.60 to 0.80 ns with its clock slew at most 0.15 ns and its timed lead over its capturing registers at least 0.64 ns, clock power at most 4.7 mW at 140 MHz and total power at most 25.9 mW. The sign-off configuration takes the clock power goal with its reason (design review X5), and the clock report fails above 0.229 ns at the slow corner; it was seen to fail on the layout of run T14 (0.239 ns).

The distribution
----------------

The specification's Clock tree section describes the structure: a trunk of three ``sg13g2_buf_8`` stages from the pin down the gap to hub M at the centre of channel M, two stages each to hubs N and S, arms to seven taps each five stages below hub M, early points for the lane gates (from hubs N and S) and the snapshot macros (from hub M), and latency intents of -0.72 ns on the macro clocks and +0.08 ns on the 384 registers that capture the macros' read data, which the tree builder builds as skew. A trim after the tree balances the groups behind the clock gates on a global route, and a trim in the routed-stage ECO sizes clock cells on the extracted parasitics.

An earlier attempt at the same structure in a session before this one (C2) reached the ECO stage with +0.283 ns of setup, 0.254 ns of extracted skew and macro leads up to 0.871 ns; its scripts were not committed and were lost with that session's work, so it cannot be rebuilt, and the scripts of this release were written again.

Runs that decided something
---------------------------

All runs start from the same synthesis (20,575 cells) and, apart from T13b on, the same placement. Skew is at the registers of ``clk`` at the slow corner without the derates; "GR" is the trim's own measure on a global route with estimates from the extraction rules, "sign-off" the project's clock report on the parasitics of ``signoff run --only slack,electrical`` on the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 8 42 14 14 22

   * - Run
     - Change
     - Skew
     - Setup, slow
     - Verdict
   * - T12
     - distribution, builder with intents; trim by sizing the feed of each region from its mean offset
     - 0.289 ns before, 0.314 to 0.343 ns GR after each round
     -
     - the rounds made it worse (the strip's 702 registers moved the mean); replaced, not routed
   * - T13
     - trim by single steps on the clock paths of the earliest and latest registers, tried and taken back
     - 0.289 to 0.174 ns GR in six steps; 0.195 ns extracted by the flow
     - +0.109 ns sign-off (lane 4, ``weight[9]`` to ``sum_i[20]``)
     - setup far short: the capture offset and the builder's overshoot delay the weight registers that launch the multiply paths
   * - T13b
     - repairs at the floorplan, after the tree and after the global route on paths below +0.4 ns
     - 0.261 ns before (the floorplan repair changed the netlist, leads out of the window), 0.231 ns GR after
     - +0.256 ns (flow)
     - setup better, leads out of the trim's window
   * - T14
     - the trim also steps on the clock paths of macros whose leads leave the window
     - 0.261 to 0.211 ns GR; 0.239 ns sign-off
     - +0.291 ns sign-off (lane 4 weight read)
     - the layout of L41; skew 0.010 ns over the limit
   * - T15
     - a floor on each macro's read slack in the trim's cost, then a floor of 0.76 ns on the timed capture lead instead
     - 0.304 ns and 0.264 ns GR
     -
     - the reads before repair lie far under any floor, and the timed floor left no step that helped; not routed
   * - T16
     - the trim's cost counts the registers beyond a band round the middle; steps from three leaves at each end
     - 0.211 ns GR, 0.239 ns sign-off
     - +0.291 ns sign-off
     - the same steps as T14
   * - T17
     - capture lead floor of 0.80 ns (untimed) in the trim
     - 0.230 ns GR, 0.252 ns sign-off
     - +0.309 ns sign-off
     - setup near, skew further off
   * - T18
     - the ECO's setup repair on ends below +0.35 ns
     - as T16
     - +0.287 ns (flow)
     - one cell resized; kept, as it costs nothing
   * - T19
     - a clock trim in the ECO on the extracted parasitics, on the skew alone (sizes only)
     - 0.225 to 0.135 ns (flow), 0.161 ns sign-off
     - +0.267 ns sign-off (lane 4 multiply path)
     - skew met with room, setup lost: the trim moved the weight and sum groups of lane 4 apart
   * - T20
     - the ECO trim also steps on the worst setup paths' clocks; skew aim 0.20 ns, setup aim +0.35 ns
     - 0.199 ns (flow), 0.210 ns sign-off
     - +0.291 ns sign-off (lane 4 multiply path); reads +0.312 ns
     - the skew aim held the trim back
   * - T21
     - skew aim 0.21 ns, steps from five paths at each end
     - 0.195 ns (flow), 0.222 ns sign-off
     - +0.3127 ns sign-off
     - 0.3 ps under release 2.1's +0.3130 ns
   * - T22
     - steps from eight paths at each end, the least step 0.001
     - 0.197 ns (flow), 0.227 ns sign-off
     - +0.3138 ns sign-off
     - both targets met, with 0.002 ns of skew and 0.001 ns of setup to spare; committed (14b6467)

The trim after the tree stops in a local minimum at 0.211 ns on the global route: single steps move one group at a time, and several groups lie at each end. Sign-off's extraction then adds about 0.03 ns of skew, mostly at the strip and the far arms, and the routed trim takes that back on the extracted parasitics. The capture offset sets the conflict between skew and setup: the weight registers are the latest group of the tree (+0.09 to +0.12 ns from the mean in L41), their reads want them later, and their multiply paths want them earlier.

Sign-off runs
-------------

L41 is the whole sign-off run with ``--record`` on a clean checkout of commit bb9c15d (the tree of T14): SIGNOFF PASS with 30 checks, the clock power goal among them (4.563 mW), and every own check passed except the clock report, which failed at 0.239 ns. It took 34 minutes from the clean checkout. The kit's extra DRC rules (X38, ``signoff run signoff/berea_bf_extra_rules.toml --only drc``) found no marker on its layout in 17 minutes on four jobs.

L42 is the whole sign-off run with ``--record`` on a clean checkout of commit 14b6467, whose flow is that of T22: SIGNOFF PASS with 30 checks, the goals among them (clock power 4.574 mW against 4.7 mW, power 24.389 mW against 25.9 mW), and every own check passed, the clock report with 0.227 ns of skew among them. It took 33 minutes from the clean checkout, and its DEF equals T22's (md5 86806487). The kit's extra DRC rules (X39) found no marker on its layout: 862 rules, 1,170 s on four jobs.

The tree of L42 at each stage, from the stage reports of T22 (``make cts``, ``make grt``, ``make route`` on the same flow; the global route estimates from the kit's extraction rules, the routed stage from the flow's extraction before the ECO):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Skew, slow
     - Setup, slow
     - Hold, fast
     - Macro leads over drivers
   * - clock tree (placement estimates)
     - 0.210 ns
     - +0.016 ns
     - +0.072 ns
     -
   * - global route
     - 0.211 ns
     - +0.246 ns
     - +0.075 ns
     - 0.723 to 0.752 ns
   * - routed, before the ECO
     - 0.225 ns
     - +0.286 ns
     - +0.071 ns
     - 0.731 to 0.778 ns
   * - sign-off (L42)
     - 0.227 ns
     - +0.314 ns
     - +0.084 ns
     - 0.749 to 0.796 ns

On the global route the timed leads over the capturing registers were 0.725 to 0.781 ns, the ``A_CLK`` slews 0.032 to 0.103 ns, and the clock power estimate (``make power-estimate POWER_STAGE=5_1_grt``, typical corner, with the activity of L42) 4.72 mW of 22.1 mW; sign-off gives 4.574 mW. One gcell edge was over the adjusted capacity after the global route. At sign-off the timed leads over the capturing registers are 0.746 to 0.814 ns (endpoint classes) and the read data hold at the fast corner +1.819 ns or more.

Arrivals by region, on the global route of T22 (mean of clk 1.911 ns; from, to and mean of each region's registers less that mean, in ns)::

    region          registers     from       to     mean
    arm_E                 702   -0.098   -0.023   -0.043
    arm_ME                 99   -0.008   +0.061   +0.052
    arm_MW                314   -0.058   +0.060   -0.009
    arm_NE                 10   -0.035   -0.019   -0.026
    arm_NW                121   -0.097   -0.041   -0.061
    arm_SE                  7   -0.038   -0.021   -0.028
    arm_SW                  6   +0.027   +0.033   +0.029
    lane_0                257   -0.020   +0.100   +0.010
    lane_1                257   -0.030   +0.113   +0.009
    lane_2                257   -0.055   +0.089   +0.004
    lane_3                260   -0.025   +0.111   +0.033
    lane_4                260   +0.046   +0.110   +0.070
    lane_5                260   -0.019   +0.103   +0.011

The regions are the distribution's taps and the lanes' early points; release 2.1 had no such regions.

Release run and rebuilds
------------------------

L43 is the release run on a clean checkout of the release commit df86d66: ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff``. It built the DEF of L42 (md5 86806487), gave SIGNOFF PASS with 31 checks at the release bars, the record check among them (21 figures within 2% of L42's), and passed every own check, the clock report at 0.227 ns among them. ``make handoff`` built every view and read each back::

    constraints func slow_1p08V_125C: 253 port slacks compared (11 under a path delay bound), largest difference 0.1 ps (tolerance 2.0 ps)
    timing model slow_1p08V_125C: 253 port slacks compared (11 under a path delay bound), largest difference 1.6 ps (tolerance 5.0 ps)
    timing model fast_1p32V_m40C: 253 port slacks compared (11 under a path delay bound), largest difference 1.0 ps (tolerance 5.0 ps)
    == every check passed

The sign-off run took 34 minutes and the hand-off 4.5 minutes. B20 rebuilt release 2.2 from commit df86d66 in a clean clone (``make release-rebuild RELEASE=2.2``, 19 minutes) with the release run's DEF, and B19 rebuilt release 2.1 from commit 8bc88e4 with its own (md5 230a47a8). The tag v2.2 is on commit df86d66. CI (``.ci/run`` with an empty home folder) passed on commit df86d66 in 23 minutes, its final DEF equal to L42's.

Arrivals by gate before and after
---------------------------------

The clock branch report (``make clock-report``) on each release's sign-off parasitics, slow corner, without the derates: mean arrival of each gate's registers less the mean of ``clk``, in ns, and the levels of tree cells between the port and the registers. Release 2.1 is the layout of L39 rebuilt from its commit (DEF md5 230a47a8, the same as L39's) with parasitics from ``signoff run --only slack``.

Release 2.1, the layout of L39 rebuilt as B19::

    clock clk: 2810 registers in 43 branches, arrivals 1.848 to 2.308 (mean 1.986), skew 0.460
    branch                                                    regs    gate     min    mean     max   mean- levels
    u_output.u_merge_clock_gate.u_cell                          67   1.408   1.856   1.863   1.871  -0.123   4-4
    u_lane\[5\].u_mac_lane.u_clock_gate.u_cell                 135   0.830   1.863   1.872   1.881  -0.114   7-7
    u_lane\[5\].u_mac_lane.u_result_clock_gate.u_cell           52   1.430   1.870   1.874   1.878  -0.112   4-4
    u_lane\[5\].u_mac_lane.u_address_clock_gate.u_cell           9   1.574   1.896   1.897   1.898  -0.089   2-2
    u_lane\[4\].u_mac_lane.u_clock_gate.u_cell                 135   0.746   1.859   1.906   1.926  -0.080   7-7
    u_lane\[4\].u_mac_lane.u_result_clock_gate.u_cell           52   1.450   1.913   1.917   1.920  -0.069   4-4
    u_lane\[4\].u_mac_lane.u_address_clock_gate.u_cell           9   1.602   1.914   1.920   1.925  -0.066   2-2
    u_output.u_clock_gate.u_cell                               512   1.241   1.907   1.922   1.934  -0.064   5-5
    u_lane\[2\].u_mac_lane.u_result_clock_gate.u_cell           52   1.477   1.926   1.931   1.937  -0.055   4-4
    u_lane\[2\].u_mac_lane.u_clock_gate.u_cell                 132   0.865   1.913   1.938   1.948  -0.048   7-7
    u_lane\[2\].u_mac_lane.u_address_clock_gate.u_cell           9   1.624   1.945   1.946   1.948  -0.040   2-2
    u_lane\[5\].u_mac_lane.u_write_data_clock_gate.u_cell       32   1.486   1.948   1.949   1.950  -0.037   2-2
    u_output.u_output_clock_gate.u_cell                         32   1.485   1.942   1.959   1.971  -0.027   4-4
    u_writer.u_beat_clock_gate.u_cell                           48   1.513   1.958   1.963   1.975  -0.023   4-4
    u_output.u_rounded_clock_gate.u_cell                        52   1.482   1.956   1.966   1.974  -0.020   4-4
    u_lane\[2\].u_mac_lane.u_write_data_clock_gate.u_cell       32   1.491   1.963   1.969   1.977  -0.016   2-2
    u_lane\[4\].u_mac_lane.u_write_data_clock_gate.u_cell       32   1.452   1.970   1.973   1.976  -0.012   2-2
    u_lane\[3\].u_mac_lane.u_clock_gate.u_cell                 135   0.839   1.944   1.974   2.007  -0.012   7-7
    u_lane\[3\].u_mac_lane.u_result_clock_gate.u_cell           52   1.532   1.973   1.976   1.983  -0.010   4-4
    u_lane\[3\].u_mac_lane.u_address_clock_gate.u_cell           9   1.680   1.992   1.994   1.996  +0.009   2-2
    u_writer.u_store_clock_gate.u_cell                          57   1.480   1.989   1.996   2.006  +0.010   4-4
    u_lane\[1\].u_mac_lane.u_result_clock_gate.u_cell           52   1.560   1.991   2.001   2.008  +0.015   4-4
    u_reader.u_clock_gate.u_cell                                77   1.473   1.998   2.003   2.008  +0.018   4-4
    u_lane\[0\].u_mac_lane.u_clock_gate.u_cell                 132   0.848   2.007   2.016   2.022  +0.030   8-8
    u_lane\[0\].u_mac_lane.u_result_clock_gate.u_cell           52   1.549   2.010   2.017   2.024  +0.031   4-4
    u_lane\[0\].u_mac_lane.u_write_data_clock_gate.u_cell       32   1.581   2.018   2.019   2.021  +0.034   2-2
    u_lane\[3\].u_mac_lane.u_write_data_clock_gate.u_cell       32   1.528   2.021   2.023   2.027  +0.037   2-2
    u_reader.g_word\[2\].u_clock_gate.u_cell                    48   1.593   2.041   2.044   2.046  +0.058   2-2
    u_lane\[1\].u_mac_lane.u_clock_gate.u_cell                 132   0.881   2.036   2.044   2.052  +0.058   7-7
    u_lane\[1\].u_mac_lane.u_write_data_clock_gate.u_cell       32   1.592   2.042   2.049   2.054  +0.063   2-2
    u_ring_node.u_entry_clock_gate.u_cell                       88   1.541   2.041   2.051   2.066  +0.065   4-4
    u_lane\[0\].u_mac_lane.u_address_clock_gate.u_cell           9   1.705   2.046   2.051   2.056  +0.065   2-2
    u_lane\[1\].u_mac_lane.u_address_clock_gate.u_cell           9   1.740   2.052   2.060   2.065  +0.074   2-2
    port clk                                                   134       -   1.848   2.065   2.278  +0.079  13-14
    u_lane\[4\].u_mac_lane.u_weight_clock_gate.u_cell           32   1.452   2.077   2.082   2.085  +0.096   4-4
    u_lane\[5\].u_mac_lane.u_weight_clock_gate.u_cell           32   1.487   2.077   2.082   2.085  +0.096   4-4
    u_lane\[0\].u_mac_lane.u_weight_clock_gate.u_cell           32   1.581   2.079   2.086   2.089  +0.100   3-3
    u_lane\[2\].u_mac_lane.u_weight_clock_gate.u_cell           32   1.490   2.102   2.105   2.108  +0.119   4-4
    u_reader.g_word\[1\].u_clock_gate.u_cell                    48   1.666   2.104   2.106   2.107  +0.120   2-2
    u_reader.g_word\[3\].u_clock_gate.u_cell                    48   1.696   2.143   2.145   2.148  +0.159   2-2
    u_lane\[3\].u_mac_lane.u_weight_clock_gate.u_cell           32   1.529   2.146   2.149   2.152  +0.164   4-4
    u_lane\[1\].u_mac_lane.u_weight_clock_gate.u_cell           32   1.592   2.191   2.198   2.202  +0.212   4-4
    u_reader.g_word\[0\].u_clock_gate.u_cell                    48   1.591   2.303   2.306   2.308  +0.320   5-5

Release 2.2, L42::

    clock clk: 2810 registers in 43 branches, arrivals 1.903 to 2.131 (mean 1.995), skew 0.227
    branch                                                    regs    gate     min    mean     max   mean- levels
    u_writer.u_beat_clock_gate.u_cell                           48   1.405   1.903   1.915   1.922  -0.080   4-4
    u_output.u_merge_clock_gate.u_cell                          67   1.464   1.930   1.935   1.939  -0.060   4-4
    port clk                                                   134       -   1.910   1.939   2.041  -0.056  12-15
    u_output.u_rounded_clock_gate.u_cell                        52   1.464   1.936   1.940   1.944  -0.055   4-4
    u_output.u_output_clock_gate.u_cell                         32   1.462   1.941   1.948   1.960  -0.047   4-4
    u_writer.u_store_clock_gate.u_cell                          57   1.403   1.940   1.950   1.978  -0.045   4-4
    u_reader.u_clock_gate.u_cell                                77   1.402   1.949   1.953   1.956  -0.042   4-4
    u_lane\[3\].u_mac_lane.u_result_clock_gate.u_cell           52   1.428   1.941   1.954   1.974  -0.041   4-4
    u_lane\[5\].u_mac_lane.u_result_clock_gate.u_cell           52   1.522   1.954   1.959   1.962  -0.035   4-4
    u_lane\[5\].u_mac_lane.u_clock_gate.u_cell                 135   0.958   1.944   1.959   1.971  -0.035   7-7
    u_lane\[2\].u_mac_lane.u_clock_gate.u_cell                 132   0.957   1.946   1.971   1.984  -0.024   6-6
    u_ring_node.u_entry_clock_gate.u_cell                       88   1.433   1.961   1.971   1.980  -0.023   4-4
    u_lane\[1\].u_mac_lane.u_result_clock_gate.u_cell           52   1.535   1.969   1.973   1.979  -0.022   4-4
    u_output.u_clock_gate.u_cell                               512   1.296   1.978   1.991   1.999  -0.004   5-5
    u_lane\[5\].u_mac_lane.u_address_clock_gate.u_cell           9   1.677   1.993   1.994   1.995  -0.001   2-2
    u_lane\[2\].u_mac_lane.u_address_clock_gate.u_cell           9   1.666   1.987   1.994   2.002  -0.001   2-2
    u_lane\[3\].u_mac_lane.u_clock_gate.u_cell                 135   0.959   1.967   1.995   2.016  +0.001   7-7
    u_lane\[0\].u_mac_lane.u_result_clock_gate.u_cell           52   1.552   1.990   1.996   2.001  +0.001   4-4
    u_lane\[5\].u_mac_lane.u_write_data_clock_gate.u_cell       32   1.556   1.991   1.996   2.003  +0.002   2-2
    u_lane\[1\].u_mac_lane.u_clock_gate.u_cell                 132   0.976   1.976   2.000   2.040  +0.005   7-7
    u_lane\[0\].u_mac_lane.u_clock_gate.u_cell                 132   0.990   1.984   2.001   2.014  +0.006   7-7
    u_lane\[2\].u_mac_lane.u_result_clock_gate.u_cell           52   1.526   1.999   2.006   2.012  +0.011   4-4
    u_lane\[4\].u_mac_lane.u_write_data_clock_gate.u_cell       32   1.564   2.003   2.006   2.009  +0.012   2-2
    u_lane\[0\].u_mac_lane.u_address_clock_gate.u_cell           9   1.698   2.014   2.015   2.016  +0.020   2-2
    u_lane\[1\].u_mac_lane.u_address_clock_gate.u_cell           9   1.691   2.009   2.016   2.023  +0.022   2-2
    u_lane\[3\].u_mac_lane.u_address_clock_gate.u_cell           9   1.720   2.013   2.017   2.019  +0.022   2-2
    u_reader.g_word\[2\].u_clock_gate.u_cell                    48   1.561   2.015   2.019   2.022  +0.024   2-2
    u_lane\[3\].u_mac_lane.u_write_data_clock_gate.u_cell       32   1.581   2.016   2.020   2.022  +0.025   2-2
    u_lane\[4\].u_mac_lane.u_result_clock_gate.u_cell           52   1.557   2.014   2.021   2.025  +0.026   4-4
    u_reader.g_word\[0\].u_clock_gate.u_cell                    48   1.560   2.023   2.027   2.032  +0.033   2-2
    u_lane\[0\].u_mac_lane.u_write_data_clock_gate.u_cell       32   1.574   2.021   2.030   2.037  +0.035   2-2
    u_lane\[4\].u_mac_lane.u_clock_gate.u_cell                 135   0.942   2.024   2.036   2.064  +0.042   6-6
    u_lane\[2\].u_mac_lane.u_write_data_clock_gate.u_cell       32   1.519   2.045   2.049   2.055  +0.054   2-2
    u_lane\[1\].u_mac_lane.u_write_data_clock_gate.u_cell       32   1.564   2.048   2.051   2.056  +0.057   2-2
    u_reader.g_word\[3\].u_clock_gate.u_cell                    48   1.616   2.050   2.053   2.056  +0.058   2-2
    u_reader.g_word\[1\].u_clock_gate.u_cell                    48   1.616   2.056   2.059   2.062  +0.064   2-2
    u_lane\[4\].u_mac_lane.u_address_clock_gate.u_cell           9   1.750   2.061   2.066   2.070  +0.071   2-2
    u_lane\[5\].u_mac_lane.u_weight_clock_gate.u_cell           32   1.670   2.066   2.069   2.071  +0.074   2-2
    u_lane\[3\].u_mac_lane.u_weight_clock_gate.u_cell           32   1.682   2.071   2.073   2.075  +0.078   2-2
    u_lane\[4\].u_mac_lane.u_weight_clock_gate.u_cell           32   1.564   2.058   2.074   2.082  +0.079   2-2
    u_lane\[2\].u_mac_lane.u_weight_clock_gate.u_cell           32   1.668   2.074   2.076   2.080  +0.081   2-2
    u_lane\[0\].u_mac_lane.u_weight_clock_gate.u_cell           32   1.697   2.105   2.108   2.113  +0.113   2-2
    u_lane\[1\].u_mac_lane.u_weight_clock_gate.u_cell           32   1.675   2.122   2.127   2.131  +0.132   2-2

In release 2.1 the gates' means spread from -0.123 ns (the output stage's merge gate) to +0.320 ns (snapshot macro 0's word registers behind three delay buffers), and the 134 ungated registers alone from 1.848 to 2.278 ns. In release 2.2 the means spread from -0.080 ns (the writer's beat gate) to +0.132 ns (lane 1's weight registers, which carry the capture offset), and the ungated registers lie from 1.910 to 2.041 ns.
