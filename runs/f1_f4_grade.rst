Runs F1 to F4: the grade's first whole flows, and hold in the flow against sign-off
===================================================================================

Runs F1 to F4 are whole flows of the 170 MHz grade in the working checkout, release 1.3's RTL with core_clk at 5.882 ns and the skew schedule of the plan (section Speed grade), each followed by sign-off's ``slack``, ``clocks`` and ``power`` checks (``electrical`` too from F2 on) with ``--only`` and an ``--out`` of its own. Each flow took 2.5 to 4 minutes on 8 threads. They were run to close the grade and to find why run S10's ECO stage, with a hold margin of 0.06 ns, left +0.015 ns in sign-off at table 0's ``A_DIN[24]``.

Why the flow and sign-off disagreed on hold
-------------------------------------------

We timed S10's layouts in four set-ups with probes of our own: as the ECO stage does, with the fast corner alone, with sign-off's SPEF read into the flow's timer, and with sign-off's set-up rebuilt (one corner, its SPEF, its Liberty, 5% OCV), which matched sign-off on all 1,380 fast-corner hold endpoints under 0.15 ns.

The ECO stage timed hold on wires that it then threw away. ``repair_design`` found ``net7409`` on that path at 0.2555 of its 0.3 pF limit and sized its driver ``rebuffer7409`` from ``inv_1`` to ``inv_2``. Setup and hold repair followed in the same session, and only then did the stage reroute every net of a changed cell. The old route was a detour of 1.82 mm, the new one 0.82 mm, and the load fell from 0.247 to 0.122 pF. The hold repair saw +0.157 ns and added nothing there, the new route took 0.14 ns off the path, and nothing timed the layout afterwards:

.. list-table:: Table 0 ``A_DIN[24]``, hold at the fast corner, S10 (ns)
   :header-rows: 1

   * - item
     - ECO at its hold repair
     - ECO output, flow's timer
     - sign-off
   * - launch clock at ``table_wdata[24]``
     - 0.775
     - 0.775
     - 0.812
   * - ``rebuffer7409`` and its wire
     - 0.237
     - 0.122
     - 0.086 (wire in the cell)
   * - data arrival at ``A_DIN[24]``
     - 1.181
     - 1.056
     - 1.094
   * - capture clock at ``A_CLK``, less reconvergence
     - 0.620
     - 0.620
     - 0.657
   * - macro hold time (falls as the data slew rises)
     - 0.354
     - 0.372
     - 0.372
   * - slack
     - +0.157
     - +0.014
     - +0.015

Corner mixing, the SDC, the uncertainty, the derates, CRPR and the SRAM's Liberty were ruled out: the fast corner alone read the same as all corners loaded. Three model differences remained between the flow's timer and sign-off on the same wires, which nearly cancelled at this pin but not elsewhere (flow minus sign-off over the 1,380 endpoints at the fast corner):

.. list-table::
   :header-rows: 1

   * - set-up
     - table 0 ``A_DIN[24]``
     - spread over the endpoints
   * - flow as in S10
     - +0.014
     - -0.029 to +0.033
   * - cut layers at the technology LEF's 20 ohm, not the platform RC script's 2 ohm
     - +0.010
     - -0.033 to +0.018
   * - and the extraction scaled as sign-off scales it (1.12 slow, 0.88 fast)
     - -0.001
     - -0.028 to -0.003
   * - and the platform's cell Liberty, which sign-off reads, in place of the kit's later revision
     - +0.014
     - -0.003 to +0.005
   * - sign-off
     - +0.015
     -

Fix
---

- ``flow/rc.tcl`` sets the cut resistances from the technology LEF after the platform's RC script, and reads each routed layout's extraction into each corner scaled as sign-off scales it. Every stage, report and view uses it.
- ``flow/settings.tcl`` times the cells with the platform's Liberty, as sign-off does; the SRAM keeps the kit's.
- ``flow/eco.tcl`` runs three rounds, each legalized and routed again: limits and setup; hold on the routes that the first round left; and hold in shift mode, whose constraints replace the functional ones. The shift round came from run F2, where sign-off's worst hold was +0.040 ns in shift at a scan input (``scan_in[2]`` into ``window_samples[41]``), which func mode with scan_en free never times. The stage's report gives the worst hold per mode and corner before and after each round.

Runs
----

F2 also showed two faults of their own. The tree stage stopped (``DPL-0033``) because the tree builder had flipped a spare cell that it moved, and the spares were put back in place but not in orientation; ``flow/cts.tcl`` now restores both. Sign-off's port check failed on ``wr_rst_n``, whose buffer the repair had taken out, since its only loads are reset pins; the flow now keeps port buffers through repair (a hook of the tool layer). F2's ECO setup repair stopped with a routed path into a statistics macro at +0.010 ns (``stored_lo[25]`` to lane 0 lo ``A_DIN[8]``, a ``nor2b_1`` and an ``inv_1`` driving 81 and 98 fF), because it judged the larger sizes not worth their area, so from F3 on the ECO stage prices the period higher against area. F3 differed from F4 in one point: a loop after ``buffer_ports`` inserted missing port buffers by hand, which buffered scan_clk, scan_en and test_mode but not ``wr_rst_n``, whose buffer the repair took out later. The setting of the tool layer replaced that loop in F4. F3's flow read +0.207 ns of setup and +0.107 ns of hold, and sign-off was not run on it.

.. list-table::
   :header-rows: 1

   * - figure
     - S10 (1.3, 6.45 ns)
     - F1
     - F2
     - F4
   * - flow: setup, func, slow (ns)
     - +0.329
     - +0.249
     - +0.010
     - +0.105
   * - flow: hold, func / shift, fast (ns)
     - +0.014 / +0.014
     - +0.042 / -0.008
     - +0.103 / +0.043
     - +0.102 / +0.102
   * - sign-off: setup, func, slow (ns)
     - +0.303
     - +0.262
     - +0.088
     - +0.184
   * - sign-off: hold, func / shift, fast (ns)
     - +0.015 / +0.015
     - +0.032 / +0.032
     - +0.099 / +0.040
     - +0.098 / +0.098
   * - sign-off's worst hold endpoint
     - table 0 ``A_DIN[24]``
     - table 1 ``A_DIN[21]``
     - ``scan_in[2]``, shift
     - table 0 ``B_ADDR[7]``
   * - hold buffers, share of cell area
     - 907, 0.82%
     - 1,014, 0.92%
     - 1,161, 1.39%
     - 1,458, 1.58%
   * - power at the workload (sign-off, mW)
     - 31.85
     - 35.94
     - 36.17
     - 36.63
   * - sign-off's electrical check
     - pass
     - not run
     - fail (``wr_rst_n``)
     - pass

F1's flow read -0.008 ns in shift at the fast corner at ``wpg_entry[24]``, where sign-off read no miss. The flow counts shift-mode port budgets from a reference register that it picks with both corners loaded, and sign-off, one corner at a time, picks another at the fast corner (1.330 against 1.269 ns of arrival), so the flow's reading of the ports at the fast corner is the more pessimistic there. That difference is left as it is.

In F4 the flow's hold readings and sign-off's agree within 0.004 ns at the worst endpoint of each mode, and sign-off keeps the flow's margin of 0.06 ns. The hold buffers grew from 907 to 1,458 (1.58% of cell area, under the 2% bound). Almost none of them is needed at sign-off: by the flow's mode reports, those whose removal would make a path fail come to 0.01% of cell area in each mode at each corner; the rest are the margins of 0.1 ns at the tree stage and 0.06 ns at the ECO, kept on the platform Liberty's faster hold paths.

Not run on F1 to F4: the whole sign-off (bench, equivalence, DRC, LVS and the rest), which run L4 then did on F4's layout.
