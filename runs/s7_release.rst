Run S7: release 1.0
===================

Commit 7aacbf2, ``make signoff`` from a clean checkout in a folder of its own, with an empty build folder, on 8 threads and ``-j 8``. The commit carries the limits at RTL freeze (a ceiling of 100,000 cells and the frozen outline as a goal), the skew stage with wire drivers on far taps (run record "Skew tap landing after routing"), the LEF of the L and the hand-off target. The build and sign-off took 37 minutes (22:22 to 22:59). ``make handoff final_image`` followed in the same checkout, then ``make signoff_full_drc`` and a sign-off with ``--release`` on the same layout.

Result
------

``SIGNOFF PASS wsc_top: 30 passed; not applicable: frozen, rebuilt, levels, faults``. The ``record`` check compared 17 figures with ``runs/signoff.csv`` (run S4) and passed, so the file was not recorded again. The project's checks passed:

::

    PASS clock_check: slow corner: core_clk insertion 2.052 skew 0.244, rd_clk insertion 1.137 skew 0.042,
         wr_clk insertion 1.118 skew 0.011; largest offset error 0.083 ns over 20 pins
    PASS hold_check: 309 hold buffers, 3347.6 um2, 0.35% of 951315.3 um2 of standard cells (limit 2.0%)
    PASS scan_sim: 16 chains, 7528 flops, 1112 shift cycles, 8552 bits compared, margin 64
    PASS check_abstract build/wsc_top/views/wsc_top.lef: 2 rectangles in the L, 1 in the notch,
         2 OVERLAP shapes, 434 obstructions on 10 layers (0 in the notch), 239 pins (44 shapes on notch edges)

The same layout was then judged with ``signoff run signoff/wsc_top.toml --release``, which holds the release bars (nothing may be open) and leaves out the extra bench and, at this size, the kit's extra DRC rules. It ended ``SIGNOFF PASS wsc_top: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with ``release`` true in its report (lines in ``s7_release_signoff.txt``). Its ``rtl`` check, as in every run, notes that it is not a full proof: 769 of 25,743 compare points rest on 20,000 random cycles.

The report's lines are in ``s7_signoff.txt`` and the routed skew schedule, with the path behind each offset, in ``s7_skew_schedule.txt``. The hand-off folder holds 14 files and its manifest, which names commit 7aacbf2 and a clean work tree.

The layout after routing is the one of run T1: the stages before the skew schedule are unchanged, and the flow repeats exactly at a fixed thread count, so every offset landed as in T1.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless noted)
     - S6 (layout of S5)
     - S7
   * - setup slack, slow (ns)
     - +0.402
     - +0.467
   * - hold slack, fast, func and shift (ns)
     - +0.076
     - +0.063
   * - hold buffers (project check)
     - 428, 0.46%
     - 309, 0.35%
   * - largest offset error after routing (ns)
     - 0.135 (lane 1 lo)
     - 0.083 (table 1, A_CLK)
   * - core_clk, rd_clk, wr_clk mean arrival, slow (ns)
     - 1.943, 1.170, 1.224
     - 2.049, 1.163, 1.141
   * - scan_clk skew over all registers in shift (ns)
     - 0.244
     - 0.407
   * - static IR drop, worst rail
     - 0.124%
     - 0.165%
   * - cell area (um2)
     - 954,563
     - 951,315
   * - power at the workload, typical (mW)
     - 74.78
     - 74.88

The wire drivers load the first net of the core_clk tree, so the core_clk registers are clocked about 0.1 ns later than in S6 while rd_clk and wr_clk stay. In shift all registers hang on scan_clk through the three clock muxes, so that difference shows in the shift skew, which is still within the 0.6 ns allowed, and shift hold stays met (+0.063 ns). The largest static drop sits on VSS at the first buffer of the core_clk tree (``clkbuf_0__000662_``) in both runs. That buffer now also drives the wire drivers, so the drop there rose from 1.48 to 1.97 mV.

Full DRC
--------

``make signoff_full_drc`` ran the kit's main and extra rules, 862 in all, on this layout in 118 minutes and found no marker (``PASS drc 3 of 3 items passed``, lines in ``s7_full_drc.txt``). The same run on run S5's layout is in the run record "Full DRC with the kit's extra rules".

What was not checked
--------------------

The inside of the SRAM macros (black boxes in DRC and LVS), the kit's density rules, chip-level routing into the notch, and IR drop from real bump positions. Activity for power comes from a run without cell delays, so glitch power is left out.
