Runs P1 and P2: power of the two-lane level at 155 MHz
======================================================

The two-lane level ``wsc_top_l2`` is the block's RTL with ``LANES = 2`` and six macros, with core_clk at 6.45 ns. Its routed layout ``build/wsc_top_l2/final.def`` has the SHA-256 9a459d29482e5cb753afb9d5925183e667ab9f649097f1480a977530fdd0bc66. Three runs give its power on that layout, all from sign-off's power check at the typical corner (1.20 V, 25 C) with extracted parasitics, on bench runs of the routed netlist without cell delays:

- T1, workload: the whole sign-off of the layout (``build/signoff/l2_full1``). The level's configuration has no ``[power]`` table, so the check took the design file's run ``+cases=tests/cases_l2 +test=workload``, the sustained 8x stream, over the whole run of 34,331 ns.
- P1, idle: ``make LEVEL=wsc_top_l2 SIGNOFF_JOBS=4 power_idle``, which runs ``signoff run signoff/wsc_top_l2_idle.toml --only power -j 4 --out build/signoff/wsc_top_l2-idle``. The run is ``+cases=tests/cases_l2 +test=idle``, counted from 5 to 25 us.
- P2, measuring window: ``make LEVEL=wsc_top_l2 SIGNOFF_JOBS=4 power_measure``, which checks the window on the RTL and then runs ``signoff run signoff/wsc_top_l2_measure.toml --only power,ir -j 4 --out build/signoff/wsc_top_l2-measure``. It is the workload run counted from 2,212 to 12,393 ns.

P1 and P2 were started with make's ``-o build/wsc_top_l2/final.def -o build/wsc_top_l2/final.gds``, so that make took the layout as it stood. The DEF and GDS had the same digests after both runs, and each report lists the DEF's digest among its inputs. P1's power check took 74 s, and P2's power and IR checks 69 s and 186 s.

::

    PASS  power        5 of 5 items passed, 74 s
            note: activity is counted from 5000 to 25000 ns of the run's 28990.4
    figures: power_mw=10.668
    PASS  power        5 of 5 items passed, 69 s
    PASS  ir           2 of 2 items passed, 186 s
    figures: power_mw=48.464

``make LEVEL=wsc_top_l2 power_breakdown POWER_WORKLOAD_RUN=build/signoff/l2_full1 POWER_WORKLOAD_NAME=T1 POWER_IDLE_NAME="P1, idle" POWER_MEASURE_NAME="P2, measuring window" POWER_REPORTS=build/power_l2`` grouped the three instance tables by cell kind, SRAM port and unit. An excerpt of its output is in ``runs/l2_power.txt``.

Windows
-------

``scripts/measure_window.py`` found the measuring window on an RTL run of the workload at 6.45 ns. Measuring is high from 1,983.8 to 13,032.6 ns. The stream has 700 words, one every two rd_clk cycles, from 2,011.135 to 12,593.995 ns, and the first of its 2,776 edges enters a bank at 2,203.1 ns. The window lies 200 ns inside the first and last word, from 2,212 to 12,393 ns (10,181 ns). Release 1.3's 16x window at the same period is 2,212 to 12,401 ns, since both streams last about 10.6 us: the 16x stream sends 1,400 words on every rd_clk cycle and the 8x stream 700 on every other one.

The script needed three changes for this level. Its monitor is now bound into the design file's top with that top's ``LANES``. A stream now ends only after more than four rd_clk cycles without a word, and its words must be evenly spaced, so that the paced 8x stream counts as one stream. The bench runs with the plusargs of the configuration's workload (``+cases=tests/cases_l2``). At the four-lane level and 5.882 ns it still gives 2,038 to 12,227 ns, the window of ``signoff/wsc_top_measure.toml``.

The idle window was checked on an RTL run of the idle case at 6.45 ns by hand. Measuring is high there from 1,983.8 to 27,816.0 ns, so the four-lane block's window of 5 to 25 us lies inside it and was kept.

Against the four-lane block
---------------------------

Release 1.3 (run S10) is the four-lane block at the same core clock of 6.45 ns. Its workload and idle groups come from the run record "Run S10: release 1.3", and its measuring window's groups from the README (section Release 1.4), from the window's run in release 1.3's checkout. All figures are in mW.

.. list-table::
   :header-rows: 1

   * - group
     - S10 workload
     - T1 workload
     - S10 measuring
     - P2 measuring
     - S10 idle
     - P1 idle
   * - register cells (7,513 and 6,054)
     - 17.14
     - 13.32
     - 42.21
     - 27.37
     - 9.78
     - 5.96
   * - clock network (1,500 and 1,174 cells)
     - 8.66
     - 6.26
     - 15.46
     - 9.49
     - 6.59
     - 4.36
   * - SRAM macros (10 and 6)
     - 3.26
     - 2.39
     - 7.40
     - 3.70
     - 0.63
     - 0.31
   * - other logic, spares and decap
     - 2.80
     - 2.59
     - 12.77
     - 7.91
     - 0.04
     - 0.03
   * - total
     - 31.85
     - 24.57
     - 77.84
     - 48.46
     - 17.03
     - 10.67

By unit, with the clock network shared among the units of the registers and macros below each clock cell, and the lanes and banks added up:

.. list-table::
   :header-rows: 1

   * - unit
     - S10 workload
     - T1 workload
     - S10 idle
     - P1 idle
     - P2 measuring
   * - input FIFO
     - 2.17
     - 2.11
     - 1.33
     - 1.18
     - 4.23
   * - delay line
     - 1.65
     - 1.37
     - 0.44
     - 0.44
     - 3.42
   * - classifier
     - 1.72
     - 1.60
     - 0.39
     - 0.37
     - 4.28
   * - dispatch
     - 0.86
     - 2.40
     - 0.16
     - 0.12
     - 7.27
   * - lanes (four and two)
     - 6.11
     - 4.64
     - 0.23
     - 0.11
     - 14.15
   * - statistics banks (four and two)
     - 15.37
     - 8.46
     - 12.06
     - 5.97
     - 11.09
   * - update, table port and edge timing tables
     - 0.82
     - 0.92
     - 0.81
     - 0.91
     - 0.91
   * - packet
     - 3.04
     - 2.97
     - 1.49
     - 1.49
     - 3.02
   * - other cells, decap and fill
     - 0.13
     - 0.09
     - 0.12
     - 0.09
     - 0.09
   * - total
     - 31.85
     - 24.57
     - 17.03
     - 10.67
     - 48.46

The large differences and their causes:

- Two statistics banks instead of four. Each bank's read-data and forwarding registers stay on the free-running core clock, so a bank draws about 3.0 mW even at idle (3.02 and 2.95 mW in P1, against 2.99 to 3.06 mW in S10). The banks draw 6.09 mW less at idle, of 6.36 mW in all, and 6.91 mW less at the workload, of 7.28 mW. Their clock share is the same in every run, 1.86 mW for two banks against 3.85 mW for four.
- Two lanes instead of four: 1.47 mW less at the workload. At idle the lanes draw almost nothing at either level.
- The dispatcher's queue. At four lanes the dispatcher only registers each lane's edge on that lane's gated clock (379 cells). At two lanes it holds eight 66-bit entries behind one clock gate that stays open while the queue holds an edge (3,549 cells in the unit). This adds 1.55 mW at the workload, where the 528 entry registers draw 1.48 mW, and in P2 the dispatcher draws 7.27 mW, 4.52 mW of it in the entry registers.
- SRAM macros in the window: 3.70 against 7.40 mW, exactly half. At 16x each of the four lanes takes edges at the same rate as each of the two lanes at 8x (132 million a second), so every bank macro is written at the same rate at both levels. In P2 each bank macro takes 234 writes in the window and draws 0.92 to 0.93 mW, and the tables draw nothing. S10's 7.40 mW is 0.925 mW for each of its eight bank macros if its tables drew nothing there too.
- The clock network has 1,174 cells against 1,500, with 55 clock gates in the layout against release 1.3's 68 (counted in both DEFs).

The workload figures are averages over runs of different length. T1 lasts 34.3 us and S10 54.0 us at 6.45 ns, with a stream of about 10.6 us in each, because the readout of two banks is shorter. The stream is therefore 31% of T1 and 20% of S10, which is why a lane and a bank draw more on average in T1 (2.32 and 4.23 mW) than in S10 (1.53 and 3.84 mW). The measuring window is the fairer comparison. In it the two-lane block draws 48.46 mW for 264 million edges a second, 184 pJ an edge, against 147 pJ an edge for release 1.3 at 528 million, because its idle power is a larger share.

In the window the registers draw 14.84 mW less, the clock network 5.97 mW less and the other logic 4.86 mW less. Release 1.3's window was not broken down by unit, so these three differences cannot be split between the lanes and banks, the front end (which takes half the words a second at 8x) and the dispatcher here.

SRAM port B reads
-----------------

Sign-off prices each bank macro's port B reads as if ``B_MEN`` and ``B_REN`` were independent pins, although the bank wrapper drives them from one net, as at the four-lane level (Winnipeg-WSC integration notes, section Power). The note applies to this level. In T1 each bank macro takes 498 writes and 257 reads, 0.36 and 0.19 for each of a lane's 1,388 edges. Sign-off prices the four bank macros' port B reads at 0.038 mW, where they draw 0.779 mW with the two pins taken as one net. Over all clock states of the bank ports, taking them together adds 0.732 mW, so T1's workload figure is about 0.7 mW low (about 25.30 mW with the reads counted). P1 and P2 have no read in their windows and are not affected. The causes of the accesses were not counted at this level, since ``scripts/sram_access_count.py`` was not run on it.

Static IR drop
--------------

The IR check of P2 takes the same window as its power check. T1's covers the whole workload run. Release 1.3's figures are from the Winnipeg-WSC integration notes, section Static IR drop.

.. list-table::
   :header-rows: 1

   * - rail
     - T1 whole run
     - P2 window
     - S10 whole run
     - S10 window
   * - VDD
     - 1.65 mV (0.137%)
     - 2.01 mV (0.167%)
     - 3.44 mV (0.287%)
     - 5.20 mV (0.433%)
   * - VSS
     - 0.886 mV (0.074%)
     - 1.44 mV (0.120%)
     - not given
     - not given

::

    PASS  drop/VDD  0.16733 % (at most 3), 2.01 mV at input10846 (11.01, 396.732)
    PASS  drop/VSS  0.12025 % (at most 3), 1.44 mV at u_dispatch.g_queue.entry[98]$_DFFE_PP0P_ (690.663, 642.902)
    note: static, with ideal supplies: VDD over its 44 pin shapes on TopMetal1; VSS over its 44 pin shapes on TopMetal1

In the window the largest VDD drop is at the input buffer of ``rc_sample[36]`` on the west edge, and over the whole run at a clock tree buffer beside it (x = 19 um, y = 396 um). The largest VSS drop in the window is at one of the dispatcher queue's entry registers. The drop is well below release 1.3's, with 48.46 against 77.84 mW and 44 pin shapes a net against 37. The cause was not traced further. As at the four-lane level, the figures rest on ideal supplies at every TopMetal1 pin shape.

Which run gives the sign-off figures
------------------------------------

We read ``build/signoff/l2_full1/report.json`` and the bench and activity logs beside it. The figures come from the workload run, the sustained 8x stream:

.. list-table::
   :header-rows: 1

   * - figure
     - value in T1
     - printed by
   * - ``bench_measured_edges_per_us``
     - 264.204
     - bench run ``cases=cases_l2,test=workload`` (``FIGURE measured_edges_per_us 264.204``)
   * - ``bench_skipped_edges``
     - 0
     - the same run (``FIGURE skipped_edges 0``)
   * - ``power_mw``
     - 24.568
     - power check "on the run cases=cases_l2,test=workload", with its activity from the routed netlist run with ``+cases=tests/cases_l2 +test=workload +period_ns=6.45``, whose log prints the same two figures and ``BENCH PASS``

The only other run that prints these figures is ``cases=cases_l2,test=stream_16x`` (310.078 edges/us, 976 skipped), which the report gives as ``bench_max_measured_edges_per_us`` and ``bench_max_skipped_edges``. The goals ``bench_measured_edges_per_us`` at least 264 and ``bench_skipped_edges`` at most 0 passed on the workload's figures. T1's bench, power and IR checks passed. Its verdict is FAIL only because of the ``record`` check, since ``runs/signoff.csv`` had no row for ``wsc_top_l2`` yet.

Checks seen to fail
-------------------

Each changed script was given a bad input once:

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - result
   * - measure_window
     - the 8x workload with ``--stream-gap 0``
     - ``FAIL measure_window (workload): 700 streams while measuring (1983.775 to 13032.625 ns), not one``, exit 1
   * - measure_window
     - the four-lane window, 2,038 to 12,227 ns, against the two-lane run
     - ``at 6.45 ns the configured window 2038 to 12227 ns is not inside the measured stream, from the first edge into a bank at 2203.075 ns ...``, exit 1
   * - measure_window
     - ``signoff/wsc_top_measure.toml`` with the two-lane design file (no ``+cases``)
     - ``bench case workload did not pass at 6.45 ns``, exit 1
   * - measure_window
     - the idle configuration of this level
     - ``FAIL measure_window (idle): no rc_valid word in the run``, exit 1
   * - measure_window
     - the workload log with its stream line edited to steps of 7.570 to 15.140 ns, given to the window function alone
     - ``700 words from 2011.135 to 12593.995 ns are not evenly paced in rd_clk cycles (steps of 7.570 to 15.140 ns)``
   * - power_breakdown
     - T1 with the four-lane workload case
     - ``tests/cases/workload.case: lane 2 has no bank in the layout, but its counter reads 1394``, exit 1
   * - make power_breakdown
     - a design file without a workload run (``DESIGN_JSON=/dev/null``)
     - ``power_breakdown: /dev/null has no bench run +test=workload``, make stops

On run D8's layout
------------------

Run D8 changed only the ECO's hold repair, and its layout (``final.def`` SHA-256 9ce1adeb...) has 87 hold buffers fewer than D7's. The same commands on it gave 10.668 mW at idle (run P3, ``make LEVEL=wsc_top_l2 power_idle``) and 48.461 mW in the measuring window (run P4, ``make LEVEL=wsc_top_l2 power_measure``), with the same IR drop in the window (2.01 mV, 0.167% on VDD; 1.44 mV, 0.120% on VSS). Sign-off runs T3 to T5 gave 24.567 mW at the workload and 0.137% IR drop on VDD over it. Every figure is within 0.003 mW of D7's, so the tables above stand for D8's layout too.

What was not checked
--------------------

- The power figures count no glitches and are at the typical corner only.
- Release 1.3's measuring window has no breakdown by unit on record, so the window's differences in registers, clock network and other logic are not split by unit.
- The four-lane ``make power_idle`` and ``make power_measure`` were not run again after these changes. The window script gives the four-lane window as before, and ``scripts/power_breakdown.py`` gives the same tables, byte for byte, on release run S11's folders.
- The idle window at 6.45 ns was checked by hand on one RTL run, not by a script.
