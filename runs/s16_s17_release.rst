Runs S16 and S17: release 1.8
=============================

Release 1.8 lays both levels out anew from the RTL of commit 67e29fd, in which the table handshake's register pairs load only on registers that a reset of one side alone does not clear (Winnipeg-WSC plan, section Swap and table handshake). The release commit is 0454b20. It carries the flow of runs E2 and E5, release 1.7 as the ``[frozen]`` start at both levels, release 1.7's goals, and the record that E2 and E5 wrote with ``--record`` (run record "Runs E1 to E5: layouts of the swap fix").

Run S16
-------

Run S16 was ``scripts/release_build.sh 0454b20 FOLDER BUILD signoff``: a clean clone of the commit in a folder of its own, placed where sign-off's lock check finds the project's lock, with an empty build folder, ``make signoff`` on 8 threads and ``-j 8``. For each level in turn it rebuilt release 1.7 from commit c9f3804 as the frozen start, synthesized the RTL, ran the whole flow, wrote the GDS and views, proved the routed netlist equal to the RTL, and ran sign-off and the project's checks. It took 52.7 minutes (10:31 to 11:24) while CI ran on the same commit beside it.

Both levels ended ``SIGNOFF PASS`` with ``lock``, ``frozen``, the goals and the record passed, and the project's checks passed at both (``runs/s16_signoff.txt``)::

    PASS  frozen       4 of 4 items passed, 177 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS wsc_top: 31 passed; not applicable: rebuilt, levels, faults
    PASS checks: scan_sim xprop_sim reset_checks clock_check clock_root_check hold_check spare_check decap_report

    PASS  frozen       4 of 4 items passed, 102 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS wsc_top_l2: 31 passed; not applicable: rebuilt, levels, faults
    PASS checks: scan_sim xprop_sim reset_checks clock_check clock_root_check hold_check spare_check decap_report

The routed DEFs are byte for byte those of runs E2 (62afeac1...) and E5 (67046631...), on which the record was written.

Run S17
-------

The build machine of S16 was replaced while the checks that follow a release run were under way, and S16's build folder and those checks' results went with it. Run S17 repeated S16 on the new machine with the same command, commit and thread count, from 12:10 to 13:55 (105.8 minutes; the four-lane full DRC and power runs ran beside its two-lane half). Every check, figure and verdict line of its log is S16's, the checks' order and seconds aside (``runs/s17_signoff.txt``), and its routed DEFs are S16's byte for byte. Release 1.7's DEFs, rebuilt from c9f3804 as the frozen start, came out as release 1.7's, b10d739d... and a89aa30e...

After S17, in its checkout:

- ``make signoff_full_drc`` at both levels, the kit's 862 main and extra rules, found no marker on either GDS (``runs/s17_full_drc.txt``, ``runs/s17_l2_full_drc.txt``). The four-lane run took 3,316 s beside the release run's two-lane half and the two-lane one 2,615 s beside CI, against 1,005 s at four lanes for release 1.7 (run S14).
- ``make power_idle``, ``make power_measure`` and ``make power_breakdown`` at both levels (``runs/s17_power.txt``, ``runs/s17_power_breakdown.txt``).
- ``make handoff`` at both levels collected 16 files each, with manifests naming 0454b20 and a clean work tree, and the views compared with release 1.7's; the abstract keeps release 1.7's size, pins and obstructions at both (``runs/s17_handoff_manifests.txt``).
- ``make port_hold_count``: none of the 33 notch outputs is driven by a hold buffer or has one on its chain, at either level.
- ``make final_image`` at both levels gave ``runs/wsc_top_layout.png`` and ``runs/wsc_top_l2_layout.png``.

Figures
-------

Timing is sign-off's at the slow corner for setup and recovery and at the fast corner for hold, power sign-off's at the typical corner. Release 1.7's figures (run S14) are in parentheses.

.. list-table::
   :header-rows: 1

   * - figure
     - wsc_top
     - wsc_top_l2
   * - setup, func
     - +0.252 ns (+0.292)
     - +0.431 ns (+0.486)
   * - hold, func and shift
     - +0.057 and +0.056 ns (+0.048 and +0.048)
     - +0.087 and +0.079 ns (+0.091 and +0.086)
   * - recovery, func
     - +0.256 ns
     - +0.867 ns
   * - power at the workload, idle and in the measuring window (mW)
     - 36.87, 19.54, 86.83 (35.94, 18.84, 84.86)
     - 24.53, 10.74, 48.32 (24.65, 10.77, 48.72)
   * - workload with the bank macros' port B reads counted (mW)
     - 37.89 (36.96)
     - 25.26 (25.38)
   * - static IR drop on VDD and VSS, whole workload run
     - 0.120% and 0.100% (0.101% and 0.090%)
     - 0.081% and 0.068% (0.096% and 0.059%)
   * - static IR drop on VDD and VSS, measuring window
     - 0.388% and 0.128% (0.187% and 0.120%)
     - 0.133% and 0.118% (0.144% and 0.160%)
   * - hold buffers, project check
     - 384, 0.40% (357, 0.43%)
     - 273, 0.46% (165, 0.27%)
   * - core_clk latest register, clock check and sign-off's timing (ns)
     - 2.439 and 2.548 (2.331 and 2.409)
     - 1.892 and 1.961 (1.719 and 1.767)
   * - core_clk skew, clock check (ns)
     - 0.399 (0.215)
     - 0.198 (0.146)
   * - scheduled offsets, largest landing error
     - 0.076 ns over 20 pins (0.065)
     - 0.048 ns over 12 pins (0.065)
   * - sign-off mutants, all and control
     - 28 of 30, 17 of 20 (28 of 30, 18 of 20)
     - 28 of 30, 19 of 20 (28 of 30, 20 of 20)
   * - rtl check, compare points on random cycles
     - 648 of 25,737 (645 of 25,731)
     - 324 of 20,128 (318 of 20,122)

The control mutant that survives at both levels for the first time, ``u_table_port.quiet_count[0]`` stuck at 1, is in the gap counter that release 1.8's RTL reads one edge ahead. It takes a pending swap after three low samples, and none of sign-off's twelve bench runs holds a swap pending through gaps of one to three samples. ``short_gaps`` in ``make sim-swap-reset`` does, and fails on the mutant at both levels.

At four lanes the measuring window's VDD drop is twice release 1.7's, at the same spot among the dispatch's lane sample registers with the same grid, and the flight of ``core_rst_n`` to the front end's rd_clk synchronizer keeps +1.851 ns of its one-period bound against +3.693 ns, through 21 buffers. Both are well inside their limits, and neither was traced.

CI (``.ci/run`` from a clean clone with an empty ``HOME``) passed on the release commit in 38.9 minutes (2,331 s) beside run S16.

What was not run
----------------

The density rules were not run on release 1.8; they fail without fill on every release (last run in S14 on release 1.7). The strict antenna deck and LVS beyond sign-off's own were not run. The rtl check is not a full proof. S16's own after-run checks were lost with its machine, so the hand-off, power and full DRC results are S17's, on the same DEFs.
