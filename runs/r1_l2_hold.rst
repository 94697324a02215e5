Run R1: the two-lane hold buffers of release 1.7
================================================

Release 1.7 aimed at fewer hold buffers than release 1.6 at both levels. At four lanes it has 357 against 612. At two lanes it has 165 against 159 (run S14), and this run traces where the six more came from; run R2, below, separates the two changes of the clock tree. It read the stage databases of two builds made in run S15: release 1.7 (commit c9f3804) and release 1.6, rebuilt from 792e7de in the same run as the ``[frozen]`` start, whose routed DEF is release 1.6's byte for byte. The probes are ``make LEVEL=wsc_top_l2 hold_trace`` and ``hold_trace_given`` (``flow/hold_trace_ends.tcl``, ``flow/hold_trace_clocks.tcl``), run from the flow of this commit with ``FLOW_BUILD`` at each build; their output is ``runs/r1_hold_trace.txt``.

Hold buffers by round
---------------------

From each build's stage logs:

.. list-table::
   :header-rows: 1

   * - round
     - release 1.6
     - release 1.7
   * - after the trees, function
     - 30
     - 65
   * - after the trees, shift
     - 81
     - 80
   * - global route, function
     - 41
     - 11
   * - global route, shift
     - 7
     - 9
   * - ECO
     - 0
     - 0
   * - in all
     - 159
     - 165

Both builds' tree stages hold exactly these buffers (111 and 145, ``hold_trace_ends.txt``). The difference lies in the function round after the trees: 35 more there, 30 fewer at global routing.

The function round after the trees
----------------------------------

The trace follows each buffer of the round to the pin that its chain pads, and times the worst hold path to that pin at the fast corner on the database before the repair (``4_3_scan_clock.odb``), with the clock latency of the launching and the capturing register.

- Release 1.7: of the 65 buffers, 56 pad register inputs (45 in the lanes' banks: ``fetch_x``, ``fetch_x2``, ``older_lo``, ``update_x`` and their kind; 7 in the lanes; 4 in the classifier) and 9 pad macro pins (6 of the tables, 3 of lane 0's hi bank macro). Before the repair 54 of the 56 register inputs stood under the round's 0.1 ns margin, with a median slack of +0.083 ns. Their launching registers are clocked 0.044 to 0.073 ns (median 0.063 ns) before the capturing registers; 36 of the launching registers sit behind a lane's clock gate, and the rest are bank registers on other leaves of the core_clk tree.
- Release 1.6's database, the same 65 pins: none of the 56 register inputs stood under the margin (median slack +0.178 ns). The same pairs of registers were clocked between 0.021 ns before and 0.025 ns after each other (median 0.009 ns the other way).
- Release 1.6's own round: 25 of its 30 buffers pad macro pins (16 of the tables) and the inputs of repair buffers, and 5 pad register inputs.

So release 1.7's core_clk tree clocks the bank registers 0.04 to 0.07 ns later, at the fast corner, than the registers that feed them, and the round pads those short paths to its margin. At global routing release 1.6's function round then put in 41 buffers and release 1.7's 11; the ends of those rounds were not traced.

Run R2: the gates left in place
-------------------------------

To separate the two changes, run R2 built the two-lane level with release 1.7's flow from a scratch checkout of cec6449 whose ``flow/cts.tcl`` skipped the move of the clock gates to their registers' centroid, the clock roots staying at the pins, through the ECO on 4 threads. Its tree, routing and hold were read as above (``runs/r2_hold_trace.txt``) and from its stage reports.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7 (gates moved, run S15's build)
     - run R2 (gates in place)
   * - hold buffers after the trees, function and shift
     - 65 and 80
     - 40 and 110
   * - hold buffers at global routing and in the ECO
     - 20 and 0
     - 8 and 0
   * - hold buffers in all
     - 165
     - 158
   * - the 56 register inputs of release 1.7's round: capture less launch latency, fast corner
     - 0.044 to 0.073 ns, 54 under the margin
     - -0.010 to +0.035 ns, none under the margin
   * - core_clk at global routing, slow corner: mean, latest, skew (ns)
     - 1.691, 1.799, 0.193
     - 1.760, 1.824, 0.127
   * - core_clk skew at global routing, fast corner (ns)
     - 0.146
     - 0.074
   * - worst setup after the ECO, core_clk, flow's timing (ns)
     - +0.370
     - +0.339
   * - worst hold after the ECO, fast corner, flow's timing (ns)
     - +0.091
     - +0.094

So at two lanes the move of the gates is what clocks the lanes' gated registers earlier than the bank registers that they feed, and with the gates in place the level has one hold buffer fewer than release 1.6, with less skew, for 0.031 ns of setup in the flow's timing and a latest core_clk register 0.025 ns later. At four lanes the same move took the global route's function round from 670 hold buffers to 121 (run A5), which is why release 1.7 makes it at both levels. Run R2 was not routed to sign-off, and its setup and hold in sign-off's timing were not read.

What was not done
-----------------

The skew at the fast corner between the lane registers and the bank registers was not read after routing. The count stays open against the aim (fewer than 159); the block's hold buffers are 0.27% of the standard-cell area against the 2% allowed.
