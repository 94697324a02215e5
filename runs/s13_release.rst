Run S13: release 1.6
====================

Release 1.6 fixes two reset cases that releases 1.4 and 1.5 left to the firmware, at both levels, and rebuilds both blocks from the RTL on new base layers (Winnipeg-WSC plan, section Reset fixes). The release commit is 792e7de. It carries the RTL of reviews V7, V1, W1, W2 and W10, the flow changes of runs G1 to G4 and J1 to J3 (the four-lane level with the two-lane hold handling, every hold repair held to its margin, the ECO's fourth round), the frozen table against release 1.5 at both levels, the record that runs G4 and J3 wrote with ``--record``, and the bench of release 1.6 with its new checker, cases and bench operations.

The run was ``scripts/release_build.sh 792e7de FOLDER BUILD signoff``: a clean clone of the commit in a folder of its own, placed where sign-off's lock check finds the project's lock, with an empty build folder, ``make signoff`` on 8 threads and ``-j 8``. For each level in turn it rebuilt release 1.5 from commit 4cdb51e as the ``[frozen]`` start, synthesized the RTL, ran the whole flow, wrote the GDS and views, proved the routed netlist equal to the RTL, and ran sign-off and the project's checks. It took 30 minutes (13:22 to 13:52); the four-lane sign-off ended at 13:38 and the two-lane one at 13:51.

Result
------

Both levels ended ``SIGNOFF PASS`` with ``lock``, ``frozen``, the goals and the record passed, and the project's checks passed at both (``runs/s13_signoff.txt``):

::

    PASS  frozen       4 of 4 items passed, 187 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS wsc_top: 31 passed; not applicable: rebuilt, levels, faults
    PASS checks: scan_sim xprop_sim reset_checks clock_check hold_check spare_check decap_report

    PASS  frozen       4 of 4 items passed, 120 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS wsc_top_l2: 31 passed; not applicable: rebuilt, levels, faults
    PASS checks: scan_sim xprop_sim reset_checks clock_check hold_check spare_check decap_report

The routed DEFs are byte for byte those of runs G4 (72aed043...) and J3 (b98fa672...), on which the record was written, so ``record`` compared the same layouts. ``frozen`` compared pins, pin order, ports and outline with release 1.5's routed DEFs, rebuilt in the same run from commit 4cdb51e (byte for byte 647d3c95... and 9ce1adeb..., as released). The crossing check took ``rd_rst_n`` into ``u_front_core_reset_sync.stage1`` under its synchronizer entry. The project's checks now include ``reset_checks``, the reset checker bound into the synthesized and layout netlists.

.. list-table:: Worst slack at sign-off (ns)
   :header-rows: 1

   * - level, check
     - slow
     - typical
     - fast
   * - wsc_top, setup, func
     - +0.089
     - +1.061
     - +1.471
   * - wsc_top, hold, func
     - +0.222
     - +0.177
     - +0.081
   * - wsc_top, setup, shift
     - +10.998
     - +12.377
     - +13.137
   * - wsc_top, hold, shift
     - +0.222
     - +0.134
     - +0.056
   * - wsc_top_l2, setup, func
     - +0.374
     - +1.428
     - +1.913
   * - wsc_top_l2, hold, func
     - +0.232
     - +0.180
     - +0.076
   * - wsc_top_l2, setup, shift
     - +11.325
     - +12.607
     - +13.313
   * - wsc_top_l2, hold, shift
     - +0.232
     - +0.147
     - +0.065

.. list-table:: The two levels in release 1.6 against release 1.5 (run S12)
   :header-rows: 1

   * - figure
     - wsc_top, 1.6
     - wsc_top, 1.5
     - wsc_top_l2, 1.6
     - wsc_top_l2, 1.5
   * - worst setup, func, slow
     - +0.089
     - +0.184
     - +0.374
     - +0.345
   * - worst hold, fast
     - +0.056 (shift), +0.081 (func)
     - +0.098
     - +0.065 (shift), +0.076 (func)
     - +0.065, +0.079
   * - hold buffers (project check)
     - 612, 0.72%
     - 1,458, 1.58%
     - 159, 0.24%
     - 354, 0.57%
   * - notch outputs behind a hold buffer (driver, chain)
     - 5, 11 of 33
     - 27, 33 of 33
     - 0, 0 of 33
     - 0, 0 of 33
   * - power at the workload, typical
     - 36.29 mW
     - 36.63 mW
     - 24.69 mW
     - 24.57 mW
   * - throughput at the workload
     - 528.4 edges/us, 0 skipped
     - 528.4, 0
     - 264.2 edges/us, 0 skipped
     - 264.2, 0
   * - synthesized cells (logic, registers)
     - 44,867 (43,814, 7,524)
     - 44,962 (44,049, 7,513)
     - 31,721 (30,456, 6,065)
     - 31,807 (30,561, 6,054)
   * - static IR drop, workload run, VDD (VSS)
     - 0.136% (0.188%)
     - 0.134% on VDD
     - 0.119% (0.072%)
     - 0.137% on VDD
   * - largest offset error, insertion (core_clk, slow)
     - 0.075 ns over 20 pins, 2.902 ns
     - 0.066 ns, 2.314 ns mean
     - 0.086 ns over 12 pins, 1.962 ns
     - 0.081 ns, 2.31 ns mean
   * - spare cells
     - 90 groups, reach 144.7 um, 1.97%
     - 90 groups, 144.9 um, 1.96%
     - 62 groups, 148.1 um, 1.84%
     - 62 groups, 148.1 um, 1.81%
   * - coverage, lines and branches
     - 99.26%, 98.39%
     - not in the release 1.5 records
     - 99.76%, 99.33%
     - 99.75%, 99.31%
   * - sign-off mutants, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20

The insertion figures of the clock check are the latest register's arrival at the slow corner in release 1.6 and the mean arrival in the release 1.5 column, as the two records gave them. The hold buffers at four lanes came 142 with the tree's repair, 459 by detailed routing and 11 in the ECO's shift round, which found notch outputs under its 0.05 ns margin at both corners (Runs G1 to G4 and J1 to J3).

Sign-off's mutants have one new survivor at both levels: ``u_front_rd_core_reset_sync.stage2 is never reset``, the stage of the rd_clk synchronizer of the core reset alone. With it the FIFO's write pointer still resets one rd_clk edge later whenever rd_clk runs during a core reset, which every bench run has it do; only a core reset while rd_clk is stopped would leave the pointer where it was. Sign-off's twelve bench runs never stop rd_clk. The bench operation ``CLOCK rd`` and the case ``core_reset_rd_stopped`` (``make sim-extra`` at both levels) do; the case fails on a scratch RTL with that stage never reset and kills the same fault as a line mutant at both levels; sign-off's own mutant stays a survivor, since the case runs outside sign-off's twelve runs (testbench notes). The other survivors are release 1.5's.

Layout checks apart from sign-off
---------------------------------

The kit's 862 main and extra DRC rules found no marker on either GDS (``make signoff_full_drc`` and ``make LEVEL=wsc_top_l2 signoff_full_drc`` in the release checkout, 13 and 12 minutes side by side at 7 jobs each; ``runs/s13_full_drc.txt``, ``runs/s13_l2_full_drc.txt``). The density rules fail on both without metal fill, as on every release (``runs/s13_density.txt``): at four lanes the eight minimum global densities and the 800 um window coverage rules of Activ and Metal1 to Metal5, as in release 1.4's run S11; at two lanes the eight minimum global densities, as in run S12.

The power runs outside sign-off ran on the same layouts (``runs/s13_power.txt``): at four lanes 19.06 mW idle (19.29 in release 1.4) and 85.74 mW in the measuring window with 0.408% of IR drop (86.42 mW, 0.494%); at two lanes 10.83 mW idle (10.67 in run P3) and 48.52 mW while the 8x stream is measured, with 0.144% (48.46 mW, 0.167% in run P4).

``make power_breakdown`` at each level grouped the three runs' power tables by cell group (``runs/s13_power_breakdown.txt``). At four lanes the workload's 36.29 mW are 18.88 mW in the 7,524 registers, 9.95 mW in the clock network (1,461 cells), 4.36 mW in the macros and 3.10 mW in the rest, against 18.82, 10.24, 4.36 and 3.20 mW in release 1.4 (run S11): the clock network draws 0.29 mW less with 158 fewer cells. At two lanes the 24.69 mW are 13.38, 6.37, 2.39 and 2.53 mW. The port B reads that sign-off under-prices are 0.133 mW a bank macro at four lanes, about 1.06 mW in all, so the workload draws about 37.35 mW with them counted, under the 38.0 mW goal.

Hand-off
--------

``make handoff`` and ``make LEVEL=wsc_top_l2 handoff`` in the release checkout collected 16 files at each level, with manifests naming commit 792e7de and a clean work tree (``runs/s13_handoff_manifests.txt``). Both hold the views compared with release 1.5's (``views_against_release_1.5.txt``): every view changed with the new layout, and the abstract keeps release 1.5's size, pins and obstructions at both levels, with antenna figures changed in 211 sections at four lanes and 174 at two.

Earlier runs of the same files
------------------------------

Before this run, ``scripts/release_build.sh`` ran the same ``make signoff`` on commits e3cca15 (run MS2, stopped in the two-lane layout after ``SIGNOFF PASS wsc_top: 31 passed`` on DEF 72aed043...) and 2f885d4 of a history that the repository did not keep. The run on 2f885d4, whose design, flow and sign-off files are those of 792e7de (792e7de adds only the bench operation ``CLOCK rd``, the case ``core_reset_rd_stopped`` and a change of the line-mutant script, all outside sign-off's runs), ended with the same verdicts, routed DEFs, figures and hand-off digests as this run, the GDS files' time stamps apart. The figures of this record are this run's.

Not run
-------

CI (``.ci/run`` from a clean clone with an empty ``HOME``) passed on the release commit in 1,363 s (22.7 minutes, 13:24 to 13:47), while the release run shared the machine with it, so the figure is not one of an idle machine. 
