Run R1: the two-lane hold buffers of release 1.7
================================================

Release 1.7 aimed at fewer hold buffers than release 1.6 at both levels. At four lanes it has 357 against 612. At two lanes it has 165 against 159 (run S14), and this run traces where the six more came from. It read the stage databases of two builds made in run S15: release 1.7 (commit c9f3804) and release 1.6, rebuilt from 792e7de in the same run as the ``[frozen]`` start, whose routed DEF is release 1.6's byte for byte. The probes are ``make LEVEL=wsc_top_l2 hold_trace`` and ``hold_trace_given`` (``flow/hold_trace_ends.tcl``, ``flow/hold_trace_clocks.tcl``), run from the flow of this commit with ``FLOW_BUILD`` at each build; their output is ``runs/r1_hold_trace.txt``.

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

What was not done
-----------------

Which of release 1.7's changes set the bank registers later (the clock gates moved to their registers' centroid, or the core_clk root at the pin with its kept root nets) was not separated: that needs a layout with one change alone. The skew at the fast corner between the lane registers and the bank registers was not read after routing. The count stays open against the aim (fewer than 159); the block's hold buffers are 0.27% of the standard-cell area against the 2% allowed.
