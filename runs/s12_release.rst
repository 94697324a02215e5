Run S12: release 1.5
====================

Release 1.5 holds two blocks: ``wsc_top`` as released in 1.4, and the two-lane block ``wsc_top_l2``, released for the first time. The release commit is 4cdb51e. It carries release 1.4's RTL, flow and four-lane configuration unchanged, the two-lane level as sign-off run T5 passed it, the locked two-lane limits with the outline goal ``die_area_um2`` at most 2,321,924 um2, the two-lane ``core_reset_run`` in ``make LEVEL=wsc_top_l2 sim-extra``, and the line mutants at both levels.

The run was ``scripts/release_build.sh 4cdb51e FOLDER BUILD signoff``: a clean clone of the commit in a folder of its own, placed where sign-off's lock check finds the project's lock, as for runs S10 and S11, with an empty build folder, ``make signoff`` on 8 threads and ``-j 8``. For each level in turn it synthesized the RTL, ran the whole flow, wrote the GDS and views, proved the routed netlist equal to the RTL, and ran sign-off and the project's checks; for the four-lane level it also rebuilt release 1.3 from commit 6f6949b as the ``[frozen]`` start. It took 30.5 minutes (01:31 to 02:02); the two-lane level's sign-off ran the last ten (01:52 to 02:01).

Result
------

Both levels ended ``SIGNOFF PASS`` with ``lock`` passed, and the project's checks passed at both (``runs/s12_signoff.txt``):

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_measured_edges_per_us=528.41 bench_skipped_edges=0 synth_cells=44962 die_area_um2=3.4791e+06 ... power_mw=36.63 period_ns=5.882 setup_slack_ns=0.18376 hold_slack_ns=0.097811 ...
    SIGNOFF PASS wsc_top: 31 passed; not applicable: rebuilt, levels, faults
    PASS checks: scan_sim xprop_sim clock_check hold_check spare_check decap_report

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_measured_edges_per_us=264.2 bench_skipped_edges=0 synth_cells=31807 die_area_um2=2.3219e+06 ... power_mw=24.567 period_ns=6.45 setup_slack_ns=0.34523 hold_slack_ns=0.064934 ...
    SIGNOFF PASS wsc_top_l2: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS checks: scan_sim xprop_sim clock_check hold_check spare_check decap_report

The routed DEFs are byte for byte release 1.4's (647d3c95...) and run D8's (9ce1adeb...), so every figure repeats run S11 at four lanes and run T5 at two lanes. At two lanes the goals are the locked throughput of at least 264 edges/us with no edge skipped (264.2, none skipped) and the outline from the locked limits (2,321,924 um2, at the goal). The ``record`` check compared each level's figures with its rows of ``runs/signoff.csv``, which runs L4 and T4 wrote from the same layouts.

.. list-table:: Worst slack at sign-off, setup and output setup, hold and output hold (ns)
   :header-rows: 1

   * - level, check
     - slow
     - typical
     - fast
   * - wsc_top, setup, func
     - +0.184
     - +0.982
     - +1.388
   * - wsc_top, hold, func
     - +0.286
     - +0.179
     - +0.098
   * - wsc_top, setup, shift
     - +11.132
     - +12.504
     - +13.266
   * - wsc_top, hold, shift
     - +0.287
     - +0.179
     - +0.098
   * - wsc_top_l2, setup, func
     - +0.345
     - +1.358
     - +1.851
   * - wsc_top_l2, hold, func
     - +0.271
     - +0.170
     - +0.079
   * - wsc_top_l2, setup, shift
     - +11.809
     - +12.874
     - +13.474
   * - wsc_top_l2, hold, shift
     - +0.250
     - +0.149
     - +0.065

.. list-table:: The two levels in release 1.5
   :header-rows: 1

   * - figure
     - wsc_top
     - wsc_top_l2
   * - core clock
     - 5.882 ns (170 MHz)
     - 6.45 ns (155 MHz)
   * - synthesized cells
     - 44,962
     - 31,807
   * - die area
     - 3,479,131 um2
     - 2,321,924 um2
   * - throughput, workload
     - 528.41 edges/us, none skipped
     - 264.2 edges/us, none skipped
   * - power, workload (typical)
     - 36.63 mW
     - 24.57 mW
   * - static IR drop, VDD
     - 0.134%
     - 0.137%
   * - clocks at the slow corner (insertion / skew)
     - core_clk 2.429 / 0.284, rd_clk 1.305 / 0.026, wr_clk 1.275 / 0.016 ns
     - core_clk 2.313 / 0.158, rd_clk 1.131 / 0.048, wr_clk 1.336 / 0.005 ns
   * - largest offset error
     - 0.066 ns over 20 pins
     - 0.081 ns over 12 pins
   * - hold buffers
     - 1,458, 1.58%
     - 354, 0.57%
   * - spare groups, reach
     - 90, 144.9 um
     - 62, 148.1 um
   * - mutants (sign-off's draw)
     - 29 of 30, 18 of 20 control
     - 29 of 30, 20 of 20 control

The ``rtl`` check rests 635 of 25,698 compare points on 20,000 random cycles at four lanes and 321 of 20,089 at two; the project's proof of each routed netlist is a full proof.

The hand-off
------------

``make handoff`` and ``make LEVEL=wsc_top_l2 handoff`` ran in the release checkout after the run. Both manifests name commit 4cdb51e and a clean work tree (``runs/s12_handoff_manifests.txt``).

- ``wsc_top``: 16 files. Fifteen have the digests of release 1.4's hand-off manifest (run S11): the routed database and DEF, the LEF, the netlist, the SPEF, the three Liberty views, both SDCs, the latency and skew reports and the comparison with release 1.3's views. The GDS has release 1.4's size and differs from it only in the time stamps of 249 of its 7,405,391 records (``scripts/gds_compare.py``).
- ``wsc_top_l2``: 15 files. Fourteen have the digests of the hand-off collected from run D8's layout at commit b591443. The GDS differs from that one only in the time stamps of 247 of 5,148,059 records. The level has no earlier release, so its views are compared with none.

Full DRC and density at two lanes
---------------------------------

The kit's main and extra rules (``make LEVEL=wsc_top_l2 signoff_full_drc``'s command, ``signoff/wsc_top_l2_full_drc.toml``) ran all 862 rules on the release checkout's two-lane GDS in 18 minutes (01:52 to 02:10, on 6 threads beside the level's sign-off) and found no marker, with no shape of the database missing from the GDS (``runs/s12_l2_full_drc.txt``). That GDS also differs from the one on which the rules ran for run D8 only in the time stamps of 247 of its 5,148,059 records (``scripts/gds_compare.py``).

The density rules from ``signoff/wsc_top_l2_density.toml`` ran once on the same GDS (02:07 to 02:13) and fail on the eight minimum global densities, as on run D8's GDS, since the block has no fill; the kit's main rules in the same pass found no marker (``runs/s12_l2_density.txt``):

::

    FAIL  drc          3 of 11 items passed, 360 s
    SIGNOFF FAIL wsc_top_l2-density (not signed off): 0 passed; failed: drc; ...

The failing rules are AFil.g and M1.j to M5.j at 35%, and TM1.c and TM2.c at 25%. The density rules are not part of the main sign-off configuration, and the fill is the chip's.

Before the release commit
-------------------------

The same ``make signoff`` ran once at commit 0a64ff0 in a clean clone placed in the same way (00:56 to 01:28), before the two-lane ``core_reset_run`` and the line mutants at two lanes were committed. Both levels passed with ``lock`` passed (31 and 30 passed), with the same DEFs. ``make handoff`` there gave the same digests as above.

What was not run
----------------

- The four-lane full DRC and density rules were not repeated: the four-lane DEF is release 1.4's and its GDS differs from release 1.4's only in time stamps, and run S11 ran both on that layout.
- The power runs outside sign-off (``power_idle``, ``power_measure``, ``power_breakdown``) were not repeated at either level. Both layouts are those on which they ran (S11 at four lanes, P3 and P4 at two), and the bench cases of the workload and idle runs did not change.
- ``make line_mutants`` and ``make sim-extra`` are not part of ``make signoff``. They ran in CI (``.ci/run`` in a clean clone of the release commit with an empty ``HOME``), which passed in 1,491 s (02:28 to 02:53): at four lanes the twelve mutants of STATUS bit 7 killed and the 44 power mutants 27 killed, 14 equivalent and 3 not built; at two lanes 12 killed, and 28 killed, 14 equivalent and 2 not built; ``sim-extra`` passed at both levels, ``core_reset_run`` of the two-lane level among its five runs. A first CI run on the same commit (02:06 to 02:22) stopped with no space left on the machine's disk in the two-lane power list, which kept every mutant's build; the line mutant script now removes each build once it is judged (commit 99051b8).
- The SRAM's insides (black boxes in DRC and LVS), glitch power and the chip's bumps are left out, as in earlier releases.
