Run S2: first full pass to GDS and sign-off
===========================================

Work tree on commit dc6c306 with the layout flow of the layout note (Winnipeg-WSC clock trees, routing and hand-off), LANES = 4. ``make signoff`` removed ``build/wsc_top``, built synthesis, the equivalence proof, the layout through GDS and views, and the proof of the routed netlist, then ran ``signoff run signoff/wsc_top.toml -j 8``. The whole target took 33 minutes: 10 for the build and 23 for sign-off. No project check was hooked into ``SIGNOFF_PROJECT_CHECKS`` yet.

The verdict was ``SIGNOFF FAIL wsc_top (not signed off): 27 passed; failed: crossings, drc, record``. Setup slack is +0.311 ns at the slow corner, hold slack +0.058 ns at the fast corner in both modes, and the workload measured 528.4 edges/us with no edge skipped. The report's lines are in ``s2_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - specification
   * - setup slack, func, slow (ns)
     - +0.311
     - >= 0
   * - hold slack, func and shift, fast (ns)
     - +0.058
     - >= 0
   * - core_clk mean latency, slow (ns)
     - 2.301
     - insertion delay 3.0
   * - rd_clk, wr_clk mean latency, slow (ns)
     - 1.005, 1.213
     - insertion delay 2.7
   * - largest offset error after routing, slow (ns)
     - 0.061 (flow's report)
     - 0.15
   * - hold buffers (share of cell area)
     - 0.55%
     - under 2%
   * - static IR drop
     - 0.085%
     - 3%
   * - power (mW)
     - 75.2
     -
   * - router markers (sign-off's checker)
     - 0
     - 0
   * - DRC markers
     - 40
     - 0

Misses
------

DRC::

    FAIL  drc          3 of 6 items passed, 1189 s
            fail rule/NBL.c: 16 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um' at (1077.65, 1122.14) in wsc_top, ...
            fail rule/NBL.d: 16 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um' at (1077.65, 118.92) in wsc_top, ...
            fail rule/NW.b1: 8 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1077.65, 1176.26) in wsc_top, ...

Every marker lies at x = 1077.65 um, in the middle of the 0.85 um gap between the lo macro (ending at 1077.23 um) and the hi macro (starting at 1078.08 um) of a bank. The floorplan sets this gap to 0.48 um before snapping. The macro is a black box to the deck, but its wells reach its side edges, and two macros that almost abut leave too little p-well between them. The table macros and the back-to-back bank rows are 2.89 um apart in y and give no marker. The next fix is a bank gap of about 4 um in the floorplan settings, which widens each bar by 3.5 um out of the 96 um gutter.

Crossings::

    FAIL  crossings    1 of 2 items passed, 128 s
            fail unlisted/func: 606 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_both_wr_reset_sync.stage2 (wr_clk), ...

The configuration lists no crossing yet. Sign-off's drafts name the four Gray and handshake synchronizers, the three resets and the FIFO words (qualified by the synchronized write pointer). They go into ``signoff/wsc_top.toml`` with their reasons from the plan.

Record::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for wsc_top: run once with --record, and commit it

The figures are recorded once the design passes drc and crossings, so that the record holds a signed-off layout.

Stopped run before it (S1)
--------------------------

On commit 66e7281, the same flow had first run to sign-off with the tap buffers of the skew schedule and their nets under one name (``skew_tap_0_0``). The netlist that sign-off writes then declared a wire and a cell of the same name, and rtl, structure, crossings, equiv, power and ir stopped with ``Cannot add cell `\skew_tap_0_0' because a signal with the same name was already created``. parasitics failed on the 17 tap nets. Two electrical items failed as well: ``g_table[0].u_table.u_macro/A_DIN[30]`` had 0.657 ns of slew (limit 0.595 ns) and four nets up to 311 fF (limit 300 fF) at the slow corner, where sign-off takes 1.12 times the extracted capacitance. The run was stopped after six minutes, and three fixes followed:

- tap nets are named ``skew_tap_net_*``, and the inserted clock buffers' nets end in ``_net``;
- every ``repair_design`` from the tree on keeps 15% of the slew and capacitance limits in hand;
- a tap that drifts on the global routes is sized again there. In S1 the lo macro of lane 3, tapped 1 mm from the core tree's first net, routed to -0.879 ns against -0.7 ns, 0.03 ns past the specification.

.. list-table::
   :header-rows: 1

   * - item
     - S1
     - S2
   * - names of the final netlist
     - 6 checks stopped
     - all read
   * - electrical
     - 4 items failed (slew 0.657 ns, load 311 fF)
     - 19 of 19 passed
   * - largest offset error after routing (ns)
     - 0.179 (lane 3 lo)
     - 0.061
   * - slack, both modes, all corners
     - 36 of 36 items passed
     - 36 of 36 items passed (setup +0.311 ns, hold +0.058 ns)

Before S1, sign-off's layout and timing checks alone had found ``scan_in[7]`` driving a flop directly: placement repair had removed its port buffer, since the function mode holds the scan inputs constant. The scan port cells are now kept from repair.

Not checked
-----------

- The kit's extra DRC rules and the density rules were not run (``extra_rules = false``, as at a release of this size).
- Inside the SRAM macros neither DRC nor LVS looks; they are the kit's black boxes.
- The project's own sign-off checks (scan shift, four-state run, clock figures, hold-buffer share) were not part of this run; ``make signoff`` runs them once their targets are named in ``SIGNOFF_PROJECT_CHECKS``.
- IR drop was taken with ideal supplies on all 37 TopMetal1 pin shapes of each net.
