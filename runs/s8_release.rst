Run S8: release 1.1
===================

Commit 664c979, run as ``scripts/release_build.sh 664c979 FOLDER BUILD signoff``: a clean clone of the commit in a folder of its own, an empty build folder, ``make signoff`` on 8 threads and ``-j 8``. The commit carries the spare-cell groups, the decap fill ahead of detailed routing, the spare check and the decap report, and ``runs/signoff.csv`` as run D2 recorded it from run D1's layout. The build and sign-off took 36 minutes (03:44 to 04:20). ``make handoff final_image`` followed in the same checkout, then ``signoff run signoff/wsc_top.toml --record`` and ``make signoff_full_drc`` on the same layout, side by side.

Result
------

``SIGNOFF PASS wsc_top: 30 passed; not applicable: frozen, rebuilt, levels, faults``. The ``record`` check compared 17 figures with ``runs/signoff.csv`` and passed. The project's checks passed:

::

    PASS clock_check: slow corner: core_clk insertion 2.468 skew 0.175, rd_clk insertion 1.017 skew 0.039,
         wr_clk insertion 1.251 skew 0.019; largest offset error 0.060 ns over 20 pins
    PASS hold_check: 366 hold buffers, 3723.1 um2, 0.38% of 974184.0 um2 of standard cells (limit 2.0%);
         placed utilization of the L 65.7% (limit 68.0%)
    PASS check_spares: 90 groups (spare_groups 90), 1620 spares; largest reach 144.4 um (sdfrbpq, limit 150.0);
         2790 of 2790 spare inputs held low by 360 tie nets; 1620 of 1620 outputs open or tying; share 1.94%
    PASS scan_sim: 16 chains, 7528 flops, 1112 shift cycles, 8552 bits compared, margin 64
    PASS check_abstract build/wsc_top/views/wsc_top.lef: 2 rectangles in the L, 1 in the notch,
         2 OVERLAP shapes, 434 obstructions on 10 layers (0 in the notch), 239 pins (44 shapes on notch edges)

The decap report counts 37,174 ``sg13g2_decap_8`` and 11,026 ``sg13g2_decap_4``, 1,516 pF at the typical corner, with decap within 10 um of all but 14 of the 1,245 clock-tree buffers. Its ``rtl`` check notes, as in every run, that it is not a full proof: 650 of 25,743 compare points rest on 20,000 random cycles. The routed netlist with the spares was proved equal to the RTL by the project's equivalence job.

The routed DEF is byte for byte the one of run D1 (SHA-256 59bc76bc...), so every figure of the run record "Spare cells and decap against release 1.0" holds for this run. The report's lines are in ``s8_signoff.txt`` and the routed skew schedule, with the path behind each offset, in ``s8_skew_schedule.txt``. The hand-off folder holds 15 files and its manifest, which names commit 664c979 and a clean work tree.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless noted)
     - S7 (release 1.0)
     - S8 (release 1.1)
   * - setup slack, slow (ns)
     - +0.467
     - +0.355
   * - hold slack, fast, func and shift (ns)
     - +0.063
     - +0.069
   * - hold buffers (project check)
     - 309, 0.35%
     - 366, 0.38%
   * - largest offset error after routing (ns)
     - 0.083 (table 1, A_CLK)
     - 0.060 (lane 3 lo)
   * - core_clk, rd_clk, wr_clk mean arrival, slow (ns)
     - 2.049, 1.163, 1.141
     - 2.542, 1.037, 1.282
   * - scan_clk skew over all registers in shift (ns)
     - 0.407
     - 0.347
   * - static IR drop, worst rail
     - 0.165% (VSS)
     - 0.191% (VDD)
   * - cell area (um2)
     - 951,315
     - 974,184
   * - power at the workload, typical (mW)
     - 74.88
     - 75.54

Record
------

``signoff run signoff/wsc_top.toml --record`` on the same layout (04:20 to 04:53, beside the full DRC) ended ``SIGNOFF PASS wsc_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` and wrote 15 figures to ``runs/signoff.csv``. The checkout's work tree stayed clean, so the file came out exactly as commit 664c979 holds it from run D2. Run D2 had recorded the same layout, since the routed DEF of run D1 is the one of this run. ``runs/signoff.csv`` therefore holds release 1.1's figures as recorded on the release layout (lines in ``s8_record.txt``), and the next job's ``record`` check compares with them.

Full DRC
--------

``make signoff_full_drc`` ran the kit's main and extra rules, 862 in all, on this layout in 57 minutes (04:20 to 05:17, beside the ``--record`` run) and found no marker (``PASS drc 3 of 3 items passed``, lines in ``s8_full_drc.txt``). The decap cells and spares are part of that layout.

What was not checked
--------------------

The inside of the SRAM macros (black boxes in DRC and LVS), the kit's density rules, chip-level routing into the notch, and IR drop from real bump positions. Activity for power comes from a run without cell delays, so glitch power is left out. The spare cells were not exercised by any fix yet. The next job's metal-only change is the first to take one up.
