Runs T1 to T5: sign-off of the two-lane level
=============================================

Each run is ``signoff run signoff/wsc_top_l2.toml`` in the working checkout on 8 threads (6 in T1), on the two-lane level's layout as ``make LEVEL=wsc_top_l2`` built it. They took 9.5 to 10 minutes each.

.. list-table::
   :header-rows: 1

   * - run
     - layout (DEF SHA-256)
     - options
     - verdict
   * - T1
     - D7 (9a459d29...)
     - ``--out build/signoff/l2_full1``
     - FAIL on ``record`` alone (29 passed): ``runs/signoff.csv`` had no row for ``wsc_top_l2``
   * - T2
     - D7
     - ``--record``
     - PASS (29 passed, record not compared); wrote the level's 15 rows
   * - T3
     - D8 (9ce1adeb...)
     -
     - PASS, 30 passed, record compared with T2's rows (hold slack 0.065 against 0.092 ns, inside its 0.129 ns)
   * - T4
     - D8
     - ``--record``
     - PASS (29 passed); renewed the rows from D8 (commit ce0bf38)
   * - T5
     - D8
     -
     - PASS, 30 passed, record compared with T4's rows

Run D8 differs from D7 only in the ECO's hold repair (run record "Runs D1 to D8, O1, H1 and H2"). The bench cases changed between the runs: T1 and T2 had those of commit 5c8a1a8 or older, T3 and T4 ran while the cases were being changed, and T5 had those of commit 5212b3a, in which ``core_reset``, ``write_reset``, ``read_reset`` and ``stream_16x`` gained the parts that answer review findings V1, V5, V7 and V8 (the testbench notes, run B2). ``workload`` did not change, so the throughput and power figures are the same in all five.

Result
------

Run T5 ended ``SIGNOFF PASS wsc_top_l2: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (``runs/l2_t5_signoff.txt``), and the project's checks passed on the same layout (run K3):

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_measured_edges_per_us=264.2 bench_skipped_edges=0 synth_cells=31807 die_area_um2=2.3219e+06 ... power_mw=24.567 period_ns=6.45 setup_slack_ns=0.34523 hold_slack_ns=0.064934 ...
    SIGNOFF PASS wsc_top_l2: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals held: 264.2 edges/us (at least 264) and no edge skipped, from the bench run ``workload``, and the die area at the fixed 2,321,924 um2.

.. list-table:: Timing, T5 (ns)
   :header-rows: 1

   * - check
     - slow
     - typical
     - fast
   * - setup, func
     - +0.345
     - +1.358
     - +1.851
   * - hold, func
     - +0.271
     - +0.170
     - +0.079
   * - setup, shift
     - +12.491
     - +13.250
     - +13.661
   * - hold, shift
     - +0.250
     - +0.149
     - +0.065

The worst setup path is a lane stage in lane 1 (``window_bits[5]`` to ``late_outer[11]``), launched 0.23 ns after its capture register's clock. The worst hold at the fast corner is ``scan_in[14]`` into ``u_fifo.input_word[69]`` in shift (+0.065 ns), and in func table 1's ``A_DIN[28]`` behind the early table clock (+0.079 ns). The largest slew against its limit is at table 0's ``A_DIN[29]``, 0.557 of 0.595 ns at the slow corner. Coverage reached 99.747% of lines and 99.307% of branches, and the mutants 29 of 30 and 20 of 20, with survivor 11 (``state == POWER_SUM`` stuck at 1), which changes no output.

Not run or open
---------------

- The kit's extra DRC rules run apart, from ``signoff/wsc_top_l2_full_drc.toml``: on D8's GDS the 862 main and extra rules found no marker (45 minutes on 2 jobs beside other runs, ``runs/l2_d8_full_drc.txt``). The density rules ran once, from ``signoff/wsc_top_l2_density.toml``: they fail on the eight minimum global densities (Activ and Metal1 to Metal5 at 35%, TopMetal1 and TopMetal2 at 25%), as on the four-lane block's GDS, since the block is handed over without metal fill, which the chip adds (``runs/l2_d8_density.txt``).
- Run MS1 is ``make signoff`` for both levels in a clean clone of commit 5907684 with an empty build folder (``scripts/release_build.sh 5907684 FOLDER BUILD signoff``, 33.8 minutes, ``runs/ms1_signoff.txt``). It rebuilt both layouts byte for byte (routed DEFs 647d3c95... and 9ce1adeb...) and ended ``SIGNOFF PASS wsc_top: 30 passed`` and ``SIGNOFF PASS wsc_top_l2: 29 passed``, with the project's checks passing at both levels. The clone stood outside the project's folder, where sign-off finds no lock, so its lock check was not applicable there; T5, in the working checkout, passed it. The excerpt leaves out the check's two ``N/A   lock`` lines, one a level, since they quote the folder in which sign-off looked for the lock, which lies outside the repository; the verdict lines still list ``lock`` as not applicable. MS1 is not the level's release run, which follows once its outline is in the locked limits.
