Full DRC with the kit's extra rules
===================================

The main sign-off configuration runs the kit's main DRC rules only (``[decks] extra_rules = false``), because the extra rules run on one core and take over an hour at this size. A second configuration, ``signoff/wsc_top_full_drc.toml``, holds the same limits, files and macro with ``extra_rules = true``, and ``make signoff_full_drc`` runs it with ``--only drc`` and an output folder of its own on the layout that the build folder holds.

Run S5's layout
---------------

The first run, the same command given by hand before the make target existed, took the routed GDS and DEF of run S5 (commit 0e72d39) on 4 jobs and 120 minutes of wall time, most of it in two of the six parts of the extra rules. It ran 862 KLayout rules, against 590 in the main sign-off, and found no marker in any of them:

::

    PASS  drc          3 of 3 items passed, 7193 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The lines are in ``s5_full_drc.txt``. Every rule deck (front end, back end, wells and the six parts of the extra rules) wrote an empty marker database, so there was nothing to fix.

Release run S7's layout
-----------------------

``make signoff_full_drc`` ran on the layout of release run S7 (commit 7aacbf2) in its own checkout, after ``make signoff`` and ``make handoff``, on 8 jobs and 118 minutes of wall time. Again all 862 rules ran and no marker was found, and every rule deck wrote an empty marker database:

::

    PASS  drc          3 of 3 items passed, 7058 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The lines are in ``s7_full_drc.txt``. The skew stage of S7 changed only clock buffers and their wires, so the same outcome as on S5's layout was expected, and it was confirmed rather than assumed.

Release run S8's layout
-----------------------

On the layout of release run S8 (commit 664c979), with 1,620 spare cells and 48,200 decap cells, ``make signoff_full_drc`` took 57 minutes on 8 jobs, beside a ``--record`` run on the same layout. All 862 rules ran and none found a marker (lines in ``s8_full_drc.txt``).

Not checked
-----------

The density rules (``[decks] density`` is not set, and the block has no fill of its own), and the inside of the SRAM macros, which DRC takes as black boxes.
