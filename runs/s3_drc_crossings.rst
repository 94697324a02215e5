Run S3: bank gap, crossing entries and buffer-only trees
========================================================

Commit 3646bfe, ``make signoff`` with ``--record`` from a clean build. It followed run S2, whose sign-off failed ``crossings``, ``drc`` and ``record`` (record in first_full_pass.rst).

Causes and fixes
----------------

- DRC. All 40 markers of S2 (NBL.c, NBL.d, NW.b1) stood at x = 1077.65 um, in the 0.85 um gap between the lo and hi macro of each bank, where the rules want 3.2 um of p-well between the macros' n-buried layers. The floorplan now sets the two macros 4.32 um apart. DRC passes with no marker.
- Crossings. The configuration listed no crossing, so all 606 of S2 were unlisted. Four entries now name the Gray pointers and the swap handshake (synchronizer), the FIFO words (qualified) and the three resets (reset, in func). Every crossing is found with its scheme's structure.
- The first attempt at this run stopped in the scan clock stage with a division by zero: with the bank macros moved, the tree builder put an inverter pair at the root of the rd_clk tree, and the scan clock balance walks buffers only. The trees are now built without inverters, which also keeps every tap candidate of the skew schedule in phase.
- The project's clock check stopped on reading the flow settings, which now need the router hooks' path; fixed in the check's make rule after the run.

Result
------

``SIGNOFF FAIL wsc_top (not signed off): 28 passed; failed: electrical``. The report's lines are in ``s3_signoff.txt``.

.. code-block:: text

    FAIL  electrical   17 of 19 items passed, 193 s
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_update.table_data[24]$_DFF_PP0_/Q 313.6 fF (at most 300), u_update.table_data[22]$_DFF_PP0_/Q 309.7 fF (at most 300)

The two nets carry write data from the update unit to both table macros. They grew in detailed routing beyond the 15% that the flow's repairs keep in hand against sign-off's 1.12 capacitance factor. The next fix is an ECO stage on the routed database that repairs every net over its limit with that factor, by query.

.. list-table::
   :header-rows: 1

   * - figure
     - S2
     - S3
   * - setup slack, slow (ns)
     - +0.311
     - +0.402
   * - hold slack, fast (ns)
     - +0.058
     - +0.063
   * - DRC markers
     - 40
     - 0
   * - unlisted crossings
     - 606
     - 0
   * - core_clk insertion, slow (ns)
     - 2.277
     - 1.944 (sign-off's mean arrival)
   * - hold buffers
     - 498, 0.55%
     - 428, 0.46%
   * - IR drop
     - 0.085%
     - 0.124%
   * - power
     - 75.2 mW
     - 74.8 mW

The project's checks after the run: scan shift through all sixteen chains, the four-state runs of both netlists and the hold-buffer share passed; the clock check could not read the flow settings (fixed since).
