Run S14: release 1.7
====================

Release 1.7 rebuilds the layouts of both levels from release 1.6's RTL with the clock roots at the pins, the clock gates at their registers, the ECO's weak-driver and clock-gating rounds and the output hold credit read at both corners (Winnipeg-WSC plan, section Clock roots and closure). The release commit is c9f3804. It carries the flow of runs A8 and B5, the frozen table against release 1.6 at both levels, the four-lane goal of +0.10 ns of setup, the two-lane goals of no worse setup and power than release 1.6, and the record that runs A8 and B5 wrote with ``--record``. The RTL and the bench are release 1.6's.

The run was ``scripts/release_build.sh c9f3804 FOLDER BUILD signoff``: a clean clone of the commit in a folder of its own, placed where sign-off's lock check finds the project's lock, with an empty build folder, ``make signoff`` on 8 threads and ``-j 8``. For each level in turn it rebuilt release 1.6 from commit 792e7de as the ``[frozen]`` start, synthesized the RTL, ran the whole flow, wrote the GDS and views, proved the routed netlist equal to the RTL, and ran sign-off and the project's checks. It took 46 minutes (17:57 to 18:43) while CI ran on the same commit beside it.

Result
------

Both levels ended ``SIGNOFF PASS`` with ``lock``, ``frozen``, the goals and the record passed, and the project's checks, now with ``clock_root_check``, passed at both (``runs/s14_signoff.txt``)::

    PASS  frozen       4 of 4 items passed, 173 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS wsc_top: 31 passed; not applicable: rebuilt, levels, faults
    PASS checks: scan_sim xprop_sim reset_checks clock_check clock_root_check hold_check spare_check decap_report

    SIGNOFF PASS wsc_top_l2: 31 passed; not applicable: rebuilt, levels, faults
    PASS checks: scan_sim xprop_sim reset_checks clock_check clock_root_check hold_check spare_check decap_report

The routed DEFs are byte for byte those of runs A8 (b10d739d...) and B5 (a89aa30e...), on which the record was written, and ``frozen`` compared pins, pin order, ports and outline with release 1.6's routed DEFs rebuilt in the same run.

.. list-table:: Worst slack at sign-off (ns)
   :header-rows: 1

   * - level, check
     - slow
     - typical
     - fast
   * - wsc_top, setup, func
     - +0.292
     - +1.041
     - +1.435
   * - wsc_top, hold, func
     - +0.114
     - +0.158
     - +0.048
   * - wsc_top, hold, shift
     - +0.114
     - +0.149
     - +0.048
   * - wsc_top_l2, setup, func
     - +0.486
     - +1.347
     - +1.837
   * - wsc_top_l2, hold, func
     - +0.153
     - +0.178
     - +0.091
   * - wsc_top_l2, hold, shift
     - +0.153
     - +0.160
     - +0.086

.. list-table:: Release 1.7 against release 1.6 (runs S14 and S13)
   :header-rows: 1

   * - figure
     - wsc_top
     - wsc_top_l2
   * - power at the workload (mW)
     - 35.94 (36.29)
     - 24.65 (24.69)
   * - static IR drop on VDD and VSS, workload run
     - 0.101% and 0.090% (0.136% and 0.188%)
     - 0.096% and 0.059% (0.119% and 0.072%)
   * - hold buffers
     - 357, 0.43% (612, 0.72%)
     - 165, 0.27% (159, 0.24%)
   * - core_clk latest register, clock check (ns)
     - 2.331 (2.902)
     - 1.719 (1.962)
   * - rd_clk and wr_clk latest register, clock check (ns)
     - 1.237 and 1.206 (1.251 and 1.290)
     - 1.028 and 1.263 (1.093 and 1.347)
   * - largest landing error of the scheduled offsets (ns)
     - 0.065 over 20 pins (0.075)
     - 0.065 over 12 pins (0.086)
   * - sign-off mutants, all and control
     - 28 of 30, 18 of 20 (same)
     - 28 of 30, 20 of 20 (same)

After the run
-------------

In the release checkout, after the run:

- ``make signoff_full_drc`` at both levels, the kit's 862 main and extra rules, found no marker on either GDS (``runs/s14_full_drc.txt``, ``runs/s14_l2_full_drc.txt``).
- ``make signoff_density`` at four lanes fails the minimum density rules without fill, as on every release (``runs/s14_density.txt``). The two-lane density was not run again.
- ``make power_idle``, ``make power_measure`` and ``make power_breakdown`` at both levels (``runs/s14_power.txt``, ``runs/s14_power_breakdown.txt``): 18.84 and 10.77 mW idle, 84.86 and 48.72 mW in the measuring window, with 0.187% and 0.160% of IR drop on the worse rail. With the bank macros' port B reads counted the workload draws 36.96 and 25.38 mW.
- ``make handoff`` at both levels collected 16 files each, with manifests naming c9f3804 and a clean work tree, and the views compared with release 1.6's (``runs/s14_handoff_manifests.txt``).
- ``make final_image`` at both levels gave the layout pictures ``runs/wsc_top_layout.png`` and ``runs/wsc_top_l2_layout.png``.

CI (``.ci/run`` from a clean clone of c9f3804 with an empty ``HOME``) passed in 2,009 s beside the release run.

What was not run
----------------

The two-lane density rules, the strict antenna deck and LVS beyond sign-off's own were not run. The rtl check is not a full proof: 645 of 25,731 compare points at four lanes and 318 of 20,122 at two rest on 20,000 random cycles.
