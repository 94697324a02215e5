Runs E1 to E5: layouts of the swap fix
======================================

Release 1.8 rebuilds both levels from the RTL of commit 67e29fd, in which the table handshake's register
pairs load only on registers that a reset of one side does not clear (Winnipeg-WSC plan, section Swap and
table handshake). The change adds two flops to the table port and moves the swap strobe's reset, so the
netlists differ from release 1.7's by a few cells, and every stage from the global placement on lays the
design out anew. Each run is the whole flow at 8 threads in the working checkout. We judged them on the
flow's own reports, then on sign-off's slack and electrical checks alone (``signoff run --only
slack,electrical``, an output folder of its own).

For comparison, release 1.7 was rebuilt from c9f3804 as the new ``[frozen]`` start (``make frozen_base``).
Its four-lane routed DEF came out as release 1.7's, b10d739d..., byte for byte, so its reports below are
those of release 1.7's run A8.

Four lanes
----------

E1 met the flow's own targets through detailed routing, close to release 1.7, and lost them in the ECO:

.. list-table::
   :header-rows: 1

   * - stage, flow's table (loop budgets, slow corner)
     - release 1.7 (A8)
     - E1
     - E2
   * - global route, setup
     - +0.179
     - +0.253
     - +0.253
   * - detailed route, setup
     - +0.088
     - +0.074
     - +0.074
   * - ECO, setup
     - +0.133
     - -0.327 (31 ends)
     - +0.198
   * - ECO, function mode against the period
     - +0.294
     - -0.003 (1 end)
     - +0.196
   * - ECO, hold at the fast corner
     - +0.054
     - +0.058
     - +0.060

Every failing path of E1 started at ``g_lane[2].u_bank.stored_lo[22]``, which the core_clk tree clocks at
2.58 ns against about 2.05 ns at the ``previous_*`` registers that it feeds, as it did before the ECO (2.56
ns). Before the ECO the worst of these paths had +0.203 ns against the loop budget. The ECO's setup repair
went on from sizing to buffering. After 84 sized cells it stood at 170 ends under its 0.35 ns margin, and
its buffering step added 2,803 buffers for an estimated 56. The incremental route of the 10,955 nets that
the round had touched left an overflow of 1,688 before its reroute passes.

The repair prices its buffers on estimated wires. Their routes went round the wires in place, and the path
came out 0.5 ns later than the repair had estimated. Release 1.7's ECO had ended at its sizing steps with
one buffer. E2 gives the routed layout's setup repair ``-skip_buffering`` (commit c25541d): it sizes 84
cells, takes the buffering step back, and the flow's table reads +0.198 ns. E2's whole sign-off
(``--record``, working checkout) passed, 30 checks, with setup +0.252 ns, hold +0.056 ns and 36.87 mW at
the workload (goal at most 38.0 mW; 35.94 mW in release 1.7, of which 0.83 mW is again the clock network,
with 23 more tree buffers). E2 has 384 hold buffers (0.40% of the cell
area), against 357 in release 1.7.

Two lanes
---------

E3 ran the flow of E1 and E4 that of E2. The two-lane ECO ends its setup repair at sizing (16 cells) either
way, so both read +0.383 ns of setup in the flow's table and in function mode, and +0.093 ns of hold at the
fast corner. E4 has 117 hold buffers (0.23%), against 165 in release 1.7 and 159 in release 1.6. Its whole
sign-off (``--record``, working checkout) passed every check but the goals: the workload took 24.817 mW
against the level's goal of at most 24.69 mW, with setup +0.460 ns and hold +0.054 ns.

By cell group the extra power is in the clock network, 6.493 mW against 6.321 mW in release 1.7, with
registers and logic within 0.04 mW. The core_clk tree came out with 1,059 buffers in 10 to 11 levels,
against 952 in 8 to 10 levels for release 1.7's placement of nearly the same netlist, and most of the
difference is buffer internal power (3.453 against 3.303 mW).

E5 is E4's flow with the clock gates left where the placer puts them at two lanes (``cts_gates_at_centroid
0``, commit after E4). Release 1.7 had moved them at both levels for the four-lane hold padding, and run R2
had already shown the move to be no gain for hold at two lanes. Without it the tree has 1,142 buffers and
the figures are these:

.. list-table::
   :header-rows: 1

   * - two lanes, sign-off
     - release 1.7 (S14)
     - E4
     - E5
   * - power at the workload (goal at most 24.69 mW)
     - 24.650
     - 24.817
     - 24.528
   * - clock network power (mW)
     - 6.321
     - 6.493
     - 6.188
   * - setup, func, slow corner (ns)
     - +0.486
     - +0.460
     - +0.431
   * - hold, fast corner (ns)
     - +0.086
     - +0.054
     - +0.079
   * - hold buffers (flow's count)
     - 165
     - 117
     - 273
   * - core_clk latest register and skew in the views (ns)
     - 1.745, 0.157
     - 1.913, 0.172
     - 1.938, 0.218

E5's whole sign-off passed with ``--record`` (SIGNOFF PASS, 30 passed). The cost is in hold: the global
route's hold repair put in 150 hold buffers at the long trunks below the gates, as the four-lane runs A3
and A4 of release 1.7 had shown, against 7 in E4. 273 hold buffers are 0.46% of the cell area, within the
2% allowed but above release 1.6's 159. We take E5, since the power goal is one of sign-off's and the hold
buffers are well inside their limit. E4's figure shows how near the two-lane power sits to its goal: the
difference between E4 and E5 is the tree builder's outcome on two placements, not a gain that a later
layout can count on.

The four-lane level keeps the move. With the new level setting its flow runs every stage anew and gave
E2's routed DEF byte for byte.

E2 and E5 are the layouts of release 1.8: their routed DEFs are 62afeac1... and 67046631..., which
``make def_check`` holds. Both pass the CI flow check, with its 44 listed notch markers and no other.

Not checked here: power outside sign-off, full DRC, density and the hand-off, which release run S16 runs
on the rebuilt layouts. E3's DEF digest was not kept.
