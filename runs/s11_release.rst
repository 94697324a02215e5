Run S11: release 1.4
====================

Commit 365dc9a, run as ``scripts/release_build.sh 365dc9a FOLDER BUILD signoff``: a clean clone of the commit in a folder of its own, an empty build folder, ``make signoff`` on 8 threads and ``-j 8``. The commit carries the 170 MHz grade (core_clk at 5.882 ns), release 1.3's RTL unchanged, the grade's skew schedule, the flow that times routed layouts as sign-off does with the ECO stage in three rounds, the ``[frozen]`` table against release 1.3 with the goals ``period_core_clk_ns`` at most 5.882 and ``power_mw`` at most 38.0, ``core_reset_run`` among the bench runs, and the record that run L4 renewed from the same layout. ``make signoff`` synthesized the RTL, ran the whole flow, wrote the GDS and views, proved the routed netlist equal to the RTL, rebuilt release 1.3 from commit 6f6949b as the frozen start, and ran sign-off and the project's checks. The run took 28 minutes (19:39 to 20:08). The routed DEF has the SHA-256 647d3c95..., the same as runs F4 and L4 built from the same inputs in the working checkout, and release 1.3's rebuilt DEF is e84fde28..., byte for byte release run S10's.

Result
------

``SIGNOFF PASS wsc_top: 31 passed; not applicable: rebuilt, levels, faults``, and the project's checks passed (``runs/s11_signoff.txt``):

::

    PASS  frozen       4 of 4 items passed, 279 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=36.63 period_ns=5.882 setup_slack_ns=0.18376 hold_slack_ns=0.097811 ...
    PASS clock_check: slow corner: core_clk insertion 2.429 skew 0.284, rd_clk insertion 1.305 skew 0.026, wr_clk insertion 1.275 skew 0.016; largest offset error 0.066 ns over 20 pins
    PASS hold_check: 1458 hold buffers, 15293.6 um2, 1.58% of 967084.3 um2 of standard cells (limit 2.0%); largest share needed in one mode and corner 0.01% (shift slow)
    PASS check_spares: 90 groups (spare_groups 90), 1620 spares; largest reach 144.9 um (sdfrbpq, limit 150.0, groups as built)

The goals held: ``period_core_clk_ns`` 5.882 (at most 5.882), ``power_mw`` 36.63 (at most 38.0), the locked throughput of at least 528 edges/us (528.41) with no edge skipped, and the die area at the frozen 3,479,131 um2. The bench runs, and so power and throughput, ran at 5.882 ns, which sign-off takes from the first clock of ``design.json`` and adds as ``+period_ns`` to each run. The mutant check drew 30 mutants over all modules and 20 in control logic and caught 29 and 18. The survivor of run S10 that never defers a bank write is killed by ``core_reset_run``, now one of the twelve bench runs. The three survivors are a lane's configuration gate held open (power only), and release 1.2's two. The ``rtl`` check rests 635 of its 25,698 compare points on 20,000 random cycles; the project's equivalence proof of the routed netlist is a full proof.

Timing
------

.. list-table::
   :header-rows: 1

   * - sign-off
     - slow
     - typical
     - fast
   * - setup, func
     - +0.184
     - +0.982
     - +1.388
   * - hold, func
     - +0.286
     - +0.179
     - +0.098
   * - setup, shift
     - +11.132
     - +12.504
     - +13.266
   * - hold, shift
     - +0.287
     - +0.179
     - +0.098

The worst setup path is a lane's configuration into ``tap_energy`` (``c2[0]`` to ``tap_energy[17]``), then the statistics read of lane 3 lo (+0.204 ns), whose macro landed latest. The worst hold at the fast corner is table 0's read address from the table port (``B_ADDR[7]``) in both modes. The flow's own reading after the ECO stage was +0.105 ns of setup and +0.102 ns of hold at the fast corner in both modes, within 0.004 ns of sign-off's hold (run record "Runs F1 to F4").

Power
-----

At the typical corner, on the locked workload run at 5.882 ns: 36.63 mW (release 1.3: 31.85 mW at 6.45 ns). ``make power_measure`` and ``make power_idle`` ran on the same layout in the working checkout (same DEF): 86.42 mW while the 16x stream is measured (2,038 to 12,227 ns of the workload run), with 0.494% of static drop on VDD, and 19.29 mW at idle. Release 1.3's measuring window, run from its own checkout with ``signoff/wsc_top_measure_1.3.toml`` (2,212 to 12,401 ns at 6.45 ns), gave 77.84 mW and 0.433%. The groups are in the README and the integration notes. Sign-off's workload figure prices the bank macros' port B reads as if their two enables were independent pins, which leaves it about 1.0 mW low; ``make power_breakdown`` gives 37.65 mW with the reads counted (run record "Statistics SRAM accesses in the workload").

Clock tree and skew schedule
----------------------------

Mean register arrival at the slow corner, sign-off: core_clk 2.314 ns, rd_clk 1.312 ns, wr_clk 1.279 ns, against targets of 3.0, 2.7 and 2.7 ns. Every scheduled pin landed within 0.066 ns of its target after routing, on the flow's extraction (``runs/s11_skew_schedule.txt``): the statistics macros at -0.85 ns, the table macros' core_clk port at -0.65 ns and their wr_clk port at -0.50 ns. The project's clock check found the same landing on the hand-off SPEF.

The boundary
------------

The ``frozen`` check found release 1.3's pins, pin order, ports and outline unchanged. ``make handoff`` in the same checkout collected 16 files with a manifest naming commit 365dc9a and a clean work tree. Against release 1.3's views the abstract differs only in the antenna figures of 194 pins, and the compare script found the size, pins and obstructions kept. The Liberty views differ in 11,309 (slow), 11,166 (typical) and 11,183 (fast) table values.

Full DRC and density
--------------------

The kit's main and extra rules (``make signoff_full_drc``, ``signoff/wsc_top_full_drc.toml``) ran all 862 rules on the same layout in the working checkout in 30 minutes (19:44 to 20:14), beside the release run, and found no marker (``runs/s11_full_drc.txt``). The density rules from ``signoff/wsc_top_density.toml`` ran once on release 1.4's GDS in the release checkout after the run (20:10 to 20:29) and fail, as on release 1.3's, on Activ and on every metal layer, since the block has no fill; the kit's main rules in the same pass found no marker:

::

    FAIL  drc          3 of 17 items passed, 1127 s
    SIGNOFF FAIL wsc_top-density (not signed off): 0 passed; failed: drc; ...

The failing rules and their window counts are release 1.3's, and the per-layer figures move by at most 0.13 points globally and 0.25 points in the lowest window (Winnipeg-WSC integration notes, section Metal density). The density rules are not part of the main sign-off configuration, and the fill is the chip's.

What was not checked
--------------------

- The full DRC ran on the working checkout's GDS of the same layout, whose bytes differ from the release checkout's only in the time stamps of the GDS records (996 bytes in date fields, the same size and DEF).
- ``make sim2`` ran on the working checkout with the release commit's design files: ``lanes2_8x`` 264.36 edges/us at 5.882 ns with no edge skipped, ``lanes2_16x`` 340.02 edges/us measured with 842 skipped and counted.
- Glitch power, the SRAM's insides (black boxes in LVS and DRC) and the chip's bumps (the IR figures rest on ideal supplies at every TopMetal1 strap) are left out, as in earlier releases.
