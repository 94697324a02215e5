Run S10: release 1.3
====================

Commit 6f6949b, run as ``scripts/release_build.sh 6f6949b FOLDER BUILD signoff``: a clean clone of the commit in a folder of its own, an empty build folder, ``make signoff`` on 8 threads and ``-j 8``. The commit carries the power changes of the RTL, the clock tree built with the spare groups placed, the ECO stage's setup and hold repair, the `[frozen]` table against release 1.2 with the goal ``power_mw`` at most 68.0, and the record that run L3 renewed from the same layout. ``make signoff`` synthesized the RTL, ran the whole flow, wrote the GDS and views, proved the routed netlist equal to the RTL, rebuilt release 1.2 from commit f2e1034 (with release 1.1 inside it) as the frozen start, and ran sign-off and the project's checks. The routed DEF has the SHA-256 e84fde28..., the same as runs L2 and L3 built from the same inputs. The run took 35 minutes (15:50 to 16:25): synthesis, the flow, GDS, views and the two equivalence proofs 6 minutes (to 15:56), release 1.2's rebuild with release 1.1 inside it to 16:02, sign-off 21 minutes (16:02 to 16:23) and the project's checks the last 2. CI (``.ci/run`` in a clean clone with an empty ``HOME``) ran on a later commit with the same design files (the README, section Building and testing).

Result
------

``SIGNOFF PASS wsc_top: 31 passed; not applicable: rebuilt, levels, faults``, and the project's checks passed (``runs/s10_signoff.txt``):

::

    PASS  frozen       4 of 4 items passed, 326 s
    PASS  power        5 of 5 items passed, 434 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=31.848 period_ns=6.45 setup_slack_ns=0.30331 hold_slack_ns=0.015011 ...
    PASS clock_check: slow corner: core_clk insertion 2.030 skew 0.204, rd_clk insertion 1.339 skew 0.048, wr_clk insertion 1.236 skew 0.005; largest offset error 0.063 ns over 20 pins
    PASS hold_check: 907 hold buffers, 7890.8 um2, 0.82% of 956515.4 um2 of standard cells (limit 2.0%)
    PASS check_spares: 90 groups (spare_groups 90), 1620 spares; largest reach 143.8 um (xnor2, limit 150.0, groups as built)

The mutant check drew 30 mutants over all modules and 20 in control logic and caught 28 and 18 (bars 26 and 14). Two of the four survivors are new and change power only: ``fetch_valid`` stuck at 0 in the bank's ``write_deferred`` (no write is skipped) and ``copies_differ`` stuck at 1 in lane 2's configuration gate (the gate stays open). The others are release 1.2's (the bench notes, section Known weaknesses).

The ``record`` check compared the figures with ``runs/signoff.csv`` as run L3 wrote it from this layout. Against release 1.2's record (run S9) these moved:

.. list-table::
   :header-rows: 1

   * - figure
     - S9 (release 1.2)
     - S10 (release 1.3)
   * - ``power_mw``
     - 75.551
     - 31.848
   * - ``synth_cells``
     - 48,747
     - 44,932
   * - ``cell_area_um2``
     - 974,184
     - 956,515
   * - ``setup_slack_ns``
     - 0.355
     - 0.303
   * - ``hold_slack_ns``
     - 0.069
     - 0.015
   * - ``timed_endpoints``
     - 37,153
     - 37,201
   * - ``wire_length_um``
     - 3,571,710
     - 3,563,340

The bench figures (528.42 edges/us, none skipped), the outline, the core area, the period and the exceptions did not move.

Power
-----

Sign-off's power check at the typical corner on the locked ``workload`` run, and ``make power_idle`` on the run ``idle`` in the same checkout. ``runs/s10_power.txt`` has the full breakdown (``make power_breakdown``).

.. list-table::
   :header-rows: 1

   * - group
     - P0 workload (mW)
     - S10 workload (mW)
     - P0 idle (mW)
     - S10 idle (mW)
   * - register cells
     - 43.78
     - 17.14
     - 49.43
     - 9.78
   * - clock network
     - 16.38
     - 8.66
     - 20.58
     - 6.59
   * - SRAM macros
     - 11.64
     - 3.26
     - 0.63
     - 0.63
   * - other logic, spares, decap
     - 3.75
     - 2.80
     - 0.05
     - 0.04
   * - total
     - 75.55
     - 31.85
     - 70.68
     - 17.03

The goal ``power_mw`` at most 68.0 passed with 36.15 mW to spare. Each bank macro now takes 499 writes and 257 reads in the workload (0.36 and 0.18 per edge), against 1,650 and 2,418, and its power fell from 1.45 to 0.41 mW. The largest register words are now the delay line's ring (1,024 bits, 0.63 mW against 7.21), the dispatcher's lane samples (0.47 mW) and the FIFO's input word on rd_clk (0.44 mW, not gated because its only enable is the ``rc_valid`` pin). By unit the four statistics banks lead, at 3.8 mW each at the workload and 3.0 mW at idle: their read-data and forwarding registers stay on the free-running clock, so that nothing but a flop sits behind the macro output, and they are now the largest contributor left.

Correction, from the record "Statistics SRAM accesses in the workload": the counts of 499 writes and 257 reads a bank macro are right, but 256 of each are CLEAR's writes and the readout's reads, so the edges alone take 0.174 writes and 0.0007 reads per edge. The macro power above is sign-off's, which prices port B's reads as if ``B_MEN`` and ``B_REN`` were independent although they are one net; with the reads counted, a bank macro draws about 0.53 mW instead of 0.41 mW, and the block about 0.95 mW more than 31.85 mW.

Against the plan's expected savings (Winnipeg-WSC plan, section Power) the changes saved 43.7 mW in all, against about 31 mW expected. The registers and clock cells behind the new gates stopped more than estimated, because most of the workload is the readout, in which the front end, the lanes and the update unit are idle.

Clock tree
----------

The clock trees are built with the spare groups placed, not locked (run record "Run C1: the later core_clk tree of release 1.1").

.. list-table::
   :header-rows: 1

   * - core_clk, slow corner
     - S9 (release 1.2)
     - S10 (release 1.3)
   * - mean arrival at the registers, sign-off (ns)
     - 2.544
     - 2.035
   * - insertion delay and skew, project clock check (ns)
     - 2.470, 0.175
     - 2.030, 0.204
   * - clock network cells (all clocks)
     - 1,245
     - 1,500, 68 of them clock gates
   * - clock network power at the workload (mW)
     - 16.38
     - 8.66

The tree has 255 more cells, since each new gate has a tree of its own below it, and draws half the power, since the gates stop most of those trees. The skew schedule landed within 0.063 ns of target (``runs/s10_skew_schedule.txt``).

Timing
------

The margin spent on power: setup at the slow corner in func is +0.303 ns against +0.355 ns in S9, and hold at the fast corner +0.015 ns against +0.069 ns. The first routed layout of the power RTL (run L1) read +0.208 ns at sign-off, on the bank read paths, where a ``buf_1`` from placement repair drove 94 fF behind the macro output. The ECO stage's setup repair with a margin of 0.35 ns took them to +0.303 ns. The hold path is table 0's data input at the fast corner, whose clock the skew schedule sets 0.5 ns early, behind the update unit's new gate. The ECO stage's hold repair with a margin of 0.06 ns reported no violation on it and left it at +0.015 ns.

The boundary
------------

The ``frozen`` check found release 1.2's pins, pin order, ports and outline unchanged. ``views_against_release_1.2.txt`` in the hand-off compares every view with release 1.2's: the abstract keeps its size, every pin's shape, direction and use and its obstructions, and differs in the antenna figures of 219 pins, each listed; the Liberty, netlist, SPEF and SDC views are renewed.

Full DRC and density
--------------------

After the run, in the same checkout and on the same layout, side by side: ``make signoff_full_drc`` (the kit's main and extra rules, ``signoff/wsc_top_full_drc.toml``) ran all 862 rules in 36 minutes (16:32 to 17:08) and found no marker (``runs/s10_full_drc.txt``), and the density rules from ``signoff/wsc_top_density.toml`` (16:32 to 16:52), which fail on every metal layer and on Activ, since the block carries no fill:

::

    FAIL  drc          3 of 17 items passed, 1230 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1415.04, 614.67) in wsc_top
            fail rule/M2Fil.h: 21 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' ...

The per-layer figures are in the integration notes (Winnipeg-WSC integration notes, section Metal density). The same configuration on release 1.2's GDS (run N1, 14:05 to 14:26) gave the same failures within 0.2 points on every layer. The density rules are not part of the main sign-off configuration, and the fill is the chip's.

``make power_idle`` gave 17.032 mW, ``make handoff`` collected 16 files with a manifest naming commit 6f6949b and a clean work tree, and ``make sim2`` passed both two-lane runs (``lanes2_8x`` 264.3 edges/us with none skipped, ``lanes2_16x`` 310.1 with 976 skipped and counted).

What was not checked
--------------------

- The power figures count no glitches, and idle power was taken at the typical corner only.
- Hold at the fast corner is +0.015 ns on table 0's data input, with no margin beyond sign-off's 50 ps of uncertainty.
- No bench run resets the core with a run of edges on one entry in flight, the one case in which release 1.3 keeps less than release 1.2 (Winnipeg-WSC interface, section Resets).
- The rtl check is not a full proof: 643 of 25,698 compare points rest on 20,000 random cycles.
- The frozen start is release 1.2's DEF, not its database, as in run S9.
- After the run, three make targets started side by side in the release checkout raced on the content stamps of their inputs, and one of them started synthesis again. They were stopped, ``make layout`` rebuilt the layout in one make, and its DEF came out byte for byte as the release run's (e84fde28...) before the idle run, the hand-off, the pictures and the DRC runs went on from it, one make at a time. The stamp rule now writes a temporary file of each make's own, so that makes side by side no longer take each other's for a change.
