Decap cells and the Metal1 rule M1.b
====================================

The flow fills the rows with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, and the comment at the fill step of the routing stage says that the kit's decap cells break the Metal1 spacing rule M1.b. No run record showed those markers, so we placed the decap cells on the routed layout of release run S7 (commit 7aacbf2) and ran the sign-off DRC on it. The flow itself was not changed for the probe, which we call run M1.

Probe
-----

``scripts/decap_probe.tcl`` reads S7's ``final.odb``, removes its fill, fills the rows again with ``sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1`` (``remove_fillers``, ``filler_placement``, ``global_connect``, ``check_placement``) and writes ``build/decap_probe/final.def``. The router is not run again, so every decap cell stands beside wires that were routed without it, which is the worst case for spacing. The GDS is made from that DEF with ``flow/gds.py`` and the same arguments as the flow's ``final.gds`` rule. ``signoff/wsc_top_decap_probe.toml`` holds S7's limits and macro with the probe's DEF and GDS and ``extra_rules = false``.

The probe runs from the repository's root with the flow's place-and-route command (``PNR_RUN`` of ``tools/pnr.mk``, at 4 threads), then sign-off runs the DRC and the routing check on 4 jobs:

::

    BUILD_DIR=build/decap_probe ROUTED_DB=<S7 build folder>/final.odb $(PNR_RUN) scripts/decap_probe.tcl
    signoff run signoff/wsc_top_decap_probe.toml --only drc -j 4 --out build/signoff/wsc_top-decap_probe
    signoff run signoff/wsc_top_decap_probe.toml --only routing -j 4 --out build/signoff/wsc_top-decap_probe-routing

.. list-table::
   :header-rows: 1

   * - layout
     - sg13g2_decap_8
     - sg13g2_decap_4
     - sg13g2_fill_2
     - sg13g2_fill_1
     - DRC markers (main rules)
     - routing check
   * - S7 as released
     - 0
     - 0
     - 170,916
     - 15,447
     - 0
     - pass
   * - S7 with decap fill
     - 39,009
     - 11,014
     - 13,092
     - 13,976
     - 0
     - pass, 0 violations

The decap cells take 89% of the width that the fill held before. At the typical corner they add 1.58 nF between VDD and VSS (``flow/decap_capacitance.txt``, ``scripts/decap_report.py``).

Result
------

M1.b did not fire. All 590 rule categories of the main rules ran (front end, back end and wells) and every marker database came back empty, M1.b included (``5.16. M1.b: Min. Metal1 space or notch: 0.18μm.``). The exported GDS held all 50,023 decap cells, and sign-off found no cell that differs between the GDS and the database.

::

    PASS  drc          3 of 3 items passed, 993 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  routing      6 of 6 items passed, 1205 s

The lines are in ``decap_probe_signoff.txt``. The first DRC run ended after 483 s, when a ``pkill klayout`` meant for another job on the machine stopped its three KLayout jobs. The same command run again finished as above.

Cause
-----

With no marker, there was no marker box to trace. Instead we measured how close the decap cells' Metal1 comes to any other Metal1 on the probe's GDS, outside the rail bands where every cell joins the same rails (``scripts/decap_metal1_gaps.py``). Each of the suspected causes was tested as follows.

.. list-table::
   :header-rows: 1

   * - suspected cause
     - what we looked at
     - closest gap
     - verdict
   * - a routed Metal1 wire that the router placed without knowing the decap
     - The routed nets hold no Metal1 wire (the routing check reports 0 um on Metal1). Routing starts on Metal2, and its only Metal1 shapes are the Via1 landing pads on the cell pins (80,465 ``Via1_XY`` and 123,058 ``Via1_YY``).
     - 0.26 um, 133 places, such as the pad of net ``_039643_`` on ``_081086_`` (``sg13g2_xor2_1``) beside ``FILLER_148_4269`` (``sg13g2_decap_4``) at x = 2059.07 to 2059.33 um, y = 569.7 um
     - not the cause
   * - a neighbour cell's Metal1 at the abutment
     - The decap cells keep their Metal1 at least 0.13 um (``sg13g2_decap_4``) and 0.155 um (``sg13g2_decap_8``) inside their edges. No cell of the library comes nearer its edge than 0.105 um (``sg13g2_and2_1`` and ``sg13g2_and2_2``, left edge).
     - 0.235 um, 77 places, all ``sg13g2_decap_4`` left of ``sg13g2_and2_1`` (71) or ``sg13g2_and2_2`` (6), such as ``FILLER_6_4681`` beside ``_050980_`` at x = 2258.75 to 2258.985 um, y = 30.5 to 31.2 um
     - not the cause
   * - orientation
     - The 77 closest places lie in N rows (42) and FS rows (35) alike. Flipping a row about x leaves the gaps across the abutment as they are, and ``sg13g2_decap_4`` has the same margin on both sides.
     - as above
     - not the cause
   * - fill order
     - With the decap cells first, fill cells remain only in gaps of fewer than four sites. Fill cells carry nothing on Metal1 but the rails.
     - no new gap
     - not the cause

The closest gap is 0.055 um wider than M1.b, and 0.015 um wider than the 0.22 um that M1.e asks beside wide Metal1. Two decap cells side by side stand at least 0.26 um apart by the same margins, and the DRC found no marker there either. The comment's claim therefore does not hold for the kit's decap cells on this layout, even with the decap cells placed after detailed routing. We did not find the run that the comment came from.

.. figure:: decap_m1b_cell_gap.png
   :width: 60%

   The closest Metal1 gap between a decap cell and a neighbour cell, 0.235 um (red box), on the probe layout (S7 with decap fill). Metal1 is hatched blue, Via1 and Metal2 are grey, and the cell outlines are dashed.

.. figure:: decap_m1b_via_gap.png
   :width: 60%

   The closest gap between a decap cell and a routed Via1 pad, 0.26 um (red box), on the same layout. The pad sits on the pin of the ``sg13g2_xor2_1`` to the left.

Decap in the flow
-----------------

With no marker to remove, the fill of release 1.1 takes the decap cells first and goes in before detailed routing, at the global-route stage and again in the ECO stage, so that the router sees their Metal1. Sign-off also warns that decap added after routing can break spacing to wires, though run M1 found no such case. On run D1's layout, built that way with the spare cells, the main DRC rules, LVS and the routing check passed with 48,200 decap cells (1,516 pF at the typical corner). Sign-off's LVS takes the decap cells from the layout and the netlist view keeps them, while the simulation netlist leaves them out with the fill. Leakage rose by 0.034 mW with the decap cells and spares together (run record "Spare cells and decap against release 1.0").

Not checked
-----------

- The kit's extra rules and the density rules on the probe layout, and the inside of the SRAM macros.
- IR drop and leakage on the probe layout. Run D1 has both for the flow's own decap fill.
- Any layout but S7's with the decap placed after routing. The gaps depend on which cells a decap cell lands beside, and another placement may bring other cells next to it, though none in the library comes nearer its edge than 0.105 um.
