The kit's extra DRC rules on the release layout
===============================================

The whole sign-off run leaves the kit's extra DRC rules out, as the sign-off command does at a release of a block of over 10,000 cells. They were run once on the layout of run L11, whose DEF and GDS geometry equal those of the release run, with ``signoff run signoff/berea_bf_extra_rules.toml --only drc -j 4``. That configuration shares every design setting with the whole run, turns the extra rules on and sets ``patience = 4``, four times the usual time limits. The run started at 22:27 on 4 cores, beside the release run. The sign-off command splits the extra rules into six decks, each run by KLayout on one core, next to the main rules, which it runs again.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Deck
     - Rules
     - Time
     - Markers
   * - extra0
     - front-end rules (NW, PWB, NBL, Act, TGO, Gat, pSD, nSDB, EXTB, Sal, Cnt, CntB, npnG2 and more)
     - 105 min (6,309 s)
     - 0
   * - extra1
     - LU.a
     - 15 min (886 s)
     - 0
   * - extra2
     - LU.d
     - 9 min (554 s)
     - 0
   * - extra3
     - LU.d1
     - 10 min (597 s)
     - 0
   * - extra4
     - LU.c, LU.c1
     - 173 min (10,360 s)
     - 0
   * - extra5
     - metal and via rules (M1.c to M5.d, the fill rules, V1.b1 to V4.c1, the slot rules)
     - 5 min (296 s)
     - 0

Markers were counted as the items of each deck's report database (``drc/extraN.lyrdb`` in the run's folder). The main rules, run again in the same run, gave no marker, as in the whole run.

Every deck finished, none with a marker, and the sign-off command's DRC check passed with the extra rules in 3 hours (the whole run took 179 minutes)::

    PASS  drc          3 of 3 items passed, 10762 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL berea_bf_extra_rules (not signed off): 1 passed; not run: lock, design, bench, ...

The latch-up deck for LU.c and LU.c1 set the time. It enlarges each abutted well tie's contact region by 6 um in 0.21 um steps over the flat layout, and an earlier attempt on an earlier layout, at the usual time limits, was stopped by its time limit before this deck ended. The times are KLayout's own, from each deck's log, with up to six decks running side by side beside other work. The verdict is PARTIAL because only the DRC check ran, and the density rules stay with the chip (Berea-BF specification, Reserved Metal5 tracks).

Release 1.1
-----------

The extra rules ran again on the release 1.1 layout, built from a clean checkout of commit 46eae98, whose final DEF equals that of runs L13 and L14 (md5 41694e02), with the same command and configuration, now pointed at the 1.1 layout. The run took 142 minutes beside other work, and every deck finished with no marker:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Deck
     - Time
     - Markers
   * - extra0
     - 86 min (5,133 s)
     - 0
   * - extra1
     - 12 min (730 s)
     - 0
   * - extra2
     - 8 min (462 s)
     - 0
   * - extra3
     - 8 min (507 s)
     - 0
   * - extra4
     - 137 min (8,227 s)
     - 0
   * - extra5
     - 4 min (260 s)
     - 0

The main rules, run again in the same run, gave no marker either::

    PASS  drc          3 of 3 items passed, 8524 s


Release 1.2
-----------

Run X20 is the same command on the layout of run L20 (commit e57a954), in that run's checkout: ``signoff run signoff/berea_bf_extra_rules.toml --only drc -j 6``. It ran 862 rules, the main rules and the six extra decks, and no deck reported a marker::

    PASS  drc          3 of 3 items passed, 1615 s
    figures: drc_violations=0

With six jobs the six extra decks ran side by side and the run took 27 minutes, the longest deck (extra0) 20 minutes. The layout of release 1.2 adds about 95,000 decap cells in the fill, which the front-end rules now see as well, and they found nothing.


Release 1.3
-----------

Run X25 is the same command on the layout of run L25 (commit 6d34d9b), in that run's checkout: ``signoff run signoff/berea_bf_extra_rules.toml --only drc -j 6``. L25's build folder had been lost with a restart of the machine, so the layout was built again in the same checkout with ``make final``; its DEF md5 5350a35b equals that of L25. The six extra decks and the main rules ran side by side, beside a CI run, and no deck reported a marker::

    PASS  drc          3 of 3 items passed, 3005 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The longest deck, extra0, took 37 minutes, the others 10 to 18. The 288 spare cells and 72 tie cells of release 1.3 are in the checked layout.


Release 1.4
-----------

Run X27 is the same command on the layout of run L27 (commit 91eff0f, DEF md5 3f81a70c), in that run's checkout, with four jobs: ``signoff run signoff/berea_bf_extra_rules.toml --only drc -j 4``. It ran 862 rules, the main rules and the six extra decks, and found no marker in the layout of the metal-only change::

    PASS  drc          3 of 3 items passed, 2549 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The run took 42 minutes beside the release run L28 and CI.
