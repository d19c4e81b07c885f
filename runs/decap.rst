Decap cells in the fill step (run D1)
=====================================

Berea-BF is filled with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only. ``flow/config.mk`` gives the reason that decap cells break Metal1 spacing, and the sign-off command's deck notes say the same for IHP (M1.b). No earlier run had recorded a marker, so this run fills the block with the kit platform's own list, decap cells included, and checks the result with the kit's DRC deck.

Run
---

Run D1 was made on a clean clone at commit f6892d0 (the release 1.0 flow and layout sources), with no local change::

    make final FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8" > build/final_decap.log 2>&1
    signoff run signoff/berea_bf.toml --only drc -j 4 --out build/signoff_decap

The flow ran with 4 threads from synthesis to GDS in 218 s, and the DRC run took 713 s. The value on the command line reaches the fill step, because make passes command-line variables down to the flow's own make, where they override the assignment in ``flow/config.mk``. The fill log (``logs/ihp-sg13g2/berea_bf/base/5_3_fillcell.log``) shows::

    filler_placement "sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8"
    [INFO DPL-0001] Placed 109779 filler instances.

The ECO stage found no cell repair, so it left the fillers in place. The final DEF contains 5,063 ``sg13g2_decap_4`` and 87,928 ``sg13g2_decap_8`` (92,991 decap cells, 1,153,501 um2), beside 9,972 ``sg13g2_fill_1`` and 6,816 ``sg13g2_fill_2``. The GDS that the deck read contains the same counts.

Apart from the fill, the layout is the usual one. The fill setting is read only by the fill step and by the ECO stage's refill, so everything up to the routed database is unchanged. The DEF holds 26,098 other components (26,088 cells and the ten SRAM macros) with 436,741 um2 of standard cells, as in L11. The ECO stage repeated L10's repair of ``clock_tap6679``, with the same setup slack::

    eco round 2: clock_tap6679 routed without its rule CTS_NDR_0
    eco after: slow setup wns   1.753 tns    0.000, hold wns   0.206 tns    0.000 ns
    eco after: fast setup wns   3.854 tns    0.000, hold wns   0.090 tns    0.000 ns
    eco after: router markers 0

The slow hold slack is 5 ps above the 0.201 ns recorded for L10. That difference was not traced.

Result
------

The kit's deck reports no marker of any rule. The three decks of the main rules (back end, front end, wells) ran 590 rules, M1.b among them (``5.16. M1.b: Min. Metal1 space or notch: 0.18μm.``), and all three ``.lyrdb`` files are empty::

    PASS  drc          3 of 3 items passed, 711 s
    ran 590 KLayout rules
    0 cells differ between the GDS and the database

The router's own reports are empty as well (``5_route_drc.rpt`` and ``eco/6_eco_route_drc.rpt``, 0 bytes). These reports cannot show a fill problem, though. Detailed routing runs before the fill step, and the ECO stage rerouted only three nets on the filled database.

The closest spaces were measured directly on the checked GDS. A Euclidean space check of all drawn Metal1, in a KLayout script written for this run and not kept in the repository, found no space or notch below 0.18 um in the whole block. Spaces below 0.30 um were then kept where one edge belongs to a decap and the other edge to a neighbouring cell, and edges on the rails were left out:

.. list-table::
   :header-rows: 1

   * - Decap
     - Neighbour
     - Closest space (um)
     - Pairs below 0.30 um
   * - ``sg13g2_decap_4``
     - ``sg13g2_and2_1``
     - 0.235
     - 80
   * - ``sg13g2_decap_4``
     - ``sg13g2_xor2_1``, ``sg13g2_o21ai_1``
     - 0.260
     - 92, 220
   * - ``sg13g2_decap_4``
     - ``sg13g2_tiehi``
     - 0.265
     - 396
   * - ``sg13g2_decap_8``
     - ``sg13g2_and2_1``
     - 0.270
     - 76
   * - ``sg13g2_decap_4``
     - ``sg13g2_decap_8``
     - 0.285
     - 6,312

At (1717.31, 1461.90) to (1717.545, 1462.455) the decap ``FILLER_383_3553`` (``sg13g2_decap_4``, FS at 1715.52, 1459.08) abuts ``_21588_`` (``sg13g2_and2_1``, FS at 1717.44, 1459.08). The decap's Metal1 leg to the ground rail stops 0.13 um from its edge, and the AND gate's input shape starts 0.105 um from its own, which leaves 0.235 um against the 0.18 um of M1.b. At (1687.07, 1399.07) the decap ``FILLER_367_3494`` (``sg13g2_decap_4``) abuts ``_21356_`` (``sg13g2_xor2_1``), and the space is 0.260 um.

So no decap cell breaks Metal1 spacing in this block. In the kit's cell library, drawn Metal1 between the rails keeps at least 0.13 um from the side edges of ``sg13g2_decap_4`` and 0.155 um from those of ``sg13g2_decap_8``. No library cell comes closer to its side edges than 0.105 um (``sg13g2_and2_1`` and ``sg13g2_and2_2``). Any side-by-side abutment with a decap therefore leaves at least 0.235 um, and this run measured exactly that. The reason that the flow settings gave was not supported by this run, and it was withdrawn. The fill stays without decap cells in release 1.1 for another reason: decap cells would replace the fill across the whole block, which changes its base layers everywhere, and the release 1.1 ECO keeps the base layers of release 1.0 apart from its own cells. The static drop does not depend on decap. It is 0.11% in the whole sign-off run of release 1.1, and the dynamic drop, which decap would lower, is not analysed. Decap is open for the next full layout.

Not checked
-----------

- The kit's extra rules (``extra_rules = false``), the density rules and Magic's rules were not run.
- LVS, timing sign-off, IR drop and the project's own checks were not run on this layout.
- The SRAM macros are black boxes to the deck, and their inside was not checked.
- Other kit or deck versions were not tried, nor cells outside the library in ``platforms/ihp-sg13g2``.
- The clearance of the library cells was measured on the bounding box of their Metal1 between the rails, which is a lower bound on the real space and not a full check of every shape.
