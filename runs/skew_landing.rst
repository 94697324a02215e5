Skew tap landing after routing
==============================

The SRAM clock pins of wsc_top hang on taps of the clock trees, each a short chain of buffers from an earlier tree net to the macro, so that the statistics macros are clocked 0.7 ns and the table macros 0.5 ns ahead of the registers of their clock. Each target is set at the slow corner and must land within 0.15 ns of it after routing. In run S5 the lo macro of lane 1 (``g_lane[1].u_bank.u_lo.u_macro``, A_CLK and B_CLK) landed at -0.565 ns against -0.700, an error of 0.135 ns, while the other nineteen pins landed within 0.077 ns. This note gives the cause, the change to the skew stage and the figures of a run with it.

The run repeated stages 4_2 (skew schedule) to final from run S5's clock tree database (``4_1_cts.odb``), with the flow of commit 968cf32 and the skew stage of this change, on 6 threads, in a build folder of its own. The stage reports, the function and shift mode reports of 5_3_eco and the project's clock and hold checks were made from it. The run table lists it as run T1, and "this run" below means T1.

Cause
-----

The tree stage tapped lane 1 lo on ``clknet_0__000662_``, the first net of the core_clk tree below its mux, driven by a ``sg13g2_buf_16`` at (1374, 431) um. The chain was a ``sg13g2_buf_2`` at that driver and a ``sg13g2_buf_4`` beyond the pin-side keep-out at (734, 427) um, so the ``buf_2`` drove 655 um of routed wire, 635 um of it horizontal on Metal5. The stage had tried the chains on that net in rising order of delay: ``buf_8 buf_4`` came out 0.149 ns early and ``buf_4 buf_4`` 0.051 ns early, just outside the 0.05 ns that the stage aims for, so it took ``buf_2 buf_4`` at +0.029 ns. The weakest buffer of the list thus drove the longest single-direction tap wire.

The placement estimate prices horizontal clock wire at about 0.099 fF/um and vertical at about 0.150 fF/um, while extraction gives about 0.125 fF/um in both directions on the tap wires of run S5. The wire of lane 1 lo was estimated at 0.0635 pF (0.0651 pF on the global routes) and extracted at 0.0817 pF, 29% more. Behind a ``buf_2`` this made the first stage 0.304 ns instead of 0.263 ns and the slew at the far end 0.279 ns instead of 0.225 ns, and the tap from its net to the pins took 0.573 ns instead of 0.531 ns. The registers below the same net went the other way, from 1.206 to 1.138 ns, since much of their tree runs vertically, where the estimate prices the wire high. The two moves add up to the 0.110 ns by which the pin moved from -0.675 ns at the tree stage to -0.565 ns after routing. On the global routes it stood at -0.721 ns, within the tolerance, so the retuning there did not touch it.

The taps that landed well drive their long wire with a strong buffer, or have no long wire. Lane 0 hi (``buf_8`` on 371 um) took 0.323 ns from its net at the tree stage and 0.308 ns after routing, and landed at +0.036 ns. Lane 0 lo (``buf_4`` on 904 um, 0.174 ns slew at the tree stage) landed at +0.064 ns, the second largest error of S5. Lane 3 lo (``buf_4`` on 1270 um) landed at +0.019 ns only because its wire runs half vertically, so the two pricing errors cancelled. What is common to the pins is smaller: the register trees route faster than estimated, and the core_clk pins land up to 0.06 ns later than the tree stage measured them.

Fix
---

A tap to a net more than 200 um away now starts with a wire driver at the net's driver. It is the smallest of ``sg13g2_buf_1`` to ``sg13g2_buf_16`` whose slew at the far end of the wire stays within 0.12 ns at the slow corner on the placement estimate, or ``buf_16`` where none does. The chains of the list follow it at the macro, where each buffer drives 10 to 20 um and the last one the two clock pins, so that the buffers that set the delay never drive a wire that the estimate can misprice. For a wire mispriced by 30%, 0.12 ns of slew leaves about 0.02 ns of landing error. Lane 1 lo in S5 gives the scale: 0.225 ns of slew and 29% more capacitance moved its tap by 0.042 ns.

The retuning on the global routes may now size any stage of a chain, and passes over a size that takes a stage's slew past the limit or past what it had before. Before, it sized the first buffer, which on a far tap is the wire driver, and so could put a weak buffer on the long wire again. No target, tolerance or limit changed, and the rule names no instance.

The stage also records its decisions in ``skew_taps.txt`` beside the database and in ``reports/skew_schedule.txt``: for each tap the net and chain taken, the wire driver and its slew for each far net tried, the nets tried and not taken with their nearest result, how many candidates were not tried, how many tree nets were passed over, the root delay buffers of a clock and any tap placed again after later taps moved it. ``flow/final.tcl`` copies this record into ``reports/skew_schedule_routed.txt``. It also adds the margin of each pin to the 0.15 ns, the tap chains as routed with the length of each stage's wire, the macro clock pins left unscheduled (none), and for each pin the worst setup and hold paths in func and shift mode with their slack with and without the offset.

Result
------

Lane 1 lo now takes ``clknet_0__000662_`` through ``sg13g2_buf_8`` (641 um, 0.081 ns slew at the far end) and two ``sg13g2_buf_4``. Its wire was estimated at 0.0602 pF and extracted at 0.0736 pF, but the ``buf_8`` stage went only from 0.162 to 0.170 ns, and the tap from its net to the pins from 0.483 to 0.476 ns. The pin was 0.032 ns early at the tree stage, 0.074 ns early on the global routes and lands 0.022 ns late after routing. The largest error is now 0.083 ns, at ``g_table[1].u_table.u_macro/A_CLK``, whose chain (``buf_4`` on 407 um and ``buf_4``) did not change and landed at +0.077 ns in S5.

Offsets after routing, extracted, in ns. The error is the slow-corner offset less the target.

.. list-table::
   :header-rows: 1

   * - pin
     - target
     - S5 slow
     - S5 fast
     - S5 error
     - slow
     - fast
     - error
   * - ``g_lane[0].u_bank.u_hi.u_macro/A_CLK``
     - -0.700
     - -0.664
     - -0.300
     - +0.036
     - -0.655
     - -0.297
     - +0.045
   * - ``g_lane[0].u_bank.u_hi.u_macro/B_CLK``
     - -0.700
     - -0.664
     - -0.300
     - +0.036
     - -0.655
     - -0.297
     - +0.045
   * - ``g_lane[0].u_bank.u_lo.u_macro/A_CLK``
     - -0.700
     - -0.636
     - -0.284
     - +0.064
     - -0.686
     - -0.296
     - +0.014
   * - ``g_lane[0].u_bank.u_lo.u_macro/B_CLK``
     - -0.700
     - -0.636
     - -0.284
     - +0.064
     - -0.686
     - -0.296
     - +0.014
   * - ``g_lane[1].u_bank.u_hi.u_macro/A_CLK``
     - -0.700
     - -0.671
     - -0.300
     - +0.029
     - -0.663
     - -0.298
     - +0.037
   * - ``g_lane[1].u_bank.u_hi.u_macro/B_CLK``
     - -0.700
     - -0.671
     - -0.300
     - +0.029
     - -0.663
     - -0.298
     - +0.037
   * - ``g_lane[1].u_bank.u_lo.u_macro/A_CLK``
     - -0.700
     - -0.565
     - -0.262
     - +0.135
     - -0.678
     - -0.304
     - +0.022
   * - ``g_lane[1].u_bank.u_lo.u_macro/B_CLK``
     - -0.700
     - -0.565
     - -0.262
     - +0.135
     - -0.678
     - -0.304
     - +0.022
   * - ``g_lane[2].u_bank.u_hi.u_macro/A_CLK``
     - -0.700
     - -0.677
     - -0.291
     - +0.023
     - -0.686
     - -0.296
     - +0.014
   * - ``g_lane[2].u_bank.u_hi.u_macro/B_CLK``
     - -0.700
     - -0.676
     - -0.290
     - +0.024
     - -0.686
     - -0.296
     - +0.014
   * - ``g_lane[2].u_bank.u_lo.u_macro/A_CLK``
     - -0.700
     - -0.665
     - -0.290
     - +0.035
     - -0.680
     - -0.290
     - +0.020
   * - ``g_lane[2].u_bank.u_lo.u_macro/B_CLK``
     - -0.700
     - -0.665
     - -0.290
     - +0.035
     - -0.679
     - -0.290
     - +0.021
   * - ``g_lane[3].u_bank.u_hi.u_macro/A_CLK``
     - -0.700
     - -0.701
     - -0.292
     - -0.001
     - -0.756
     - -0.305
     - -0.056
   * - ``g_lane[3].u_bank.u_hi.u_macro/B_CLK``
     - -0.700
     - -0.701
     - -0.292
     - -0.001
     - -0.756
     - -0.305
     - -0.056
   * - ``g_lane[3].u_bank.u_lo.u_macro/A_CLK``
     - -0.700
     - -0.681
     - -0.293
     - +0.019
     - -0.724
     - -0.299
     - -0.024
   * - ``g_lane[3].u_bank.u_lo.u_macro/B_CLK``
     - -0.700
     - -0.681
     - -0.293
     - +0.019
     - -0.724
     - -0.299
     - -0.024
   * - ``g_table[0].u_table.u_macro/A_CLK``
     - -0.500
     - -0.448
     - -0.196
     - +0.052
     - -0.481
     - -0.202
     - +0.019
   * - ``g_table[1].u_table.u_macro/A_CLK``
     - -0.500
     - -0.423
     - -0.192
     - +0.077
     - -0.417
     - -0.187
     - +0.083
   * - ``g_table[0].u_table.u_macro/B_CLK``
     - -0.500
     - -0.544
     - -0.231
     - -0.044
     - -0.546
     - -0.231
     - -0.046
   * - ``g_table[1].u_table.u_macro/B_CLK``
     - -0.500
     - -0.547
     - -0.217
     - -0.047
     - -0.486
     - -0.186
     - +0.014

Timing of the routed stage 5_3_eco, S5 against this run:

.. list-table::
   :header-rows: 1

   * - figure
     - S5
     - this run
   * - setup WNS, func, slow
     - +0.387
     - +0.384
   * - hold WNS, func, slow and fast
     - +0.171, +0.070
     - +0.118, +0.053
   * - setup WNS, shift, slow
     - over +0.5
     - over +0.5
   * - hold WNS, shift, slow and fast
     - +0.094, +0.016
     - +0.114, +0.027
   * - core_clk WNS, flow constraints
     - +0.248
     - +0.339
   * - hold buffers
     - 428, 0.46% of cell area
     - 309, 0.35% of cell area
   * - skew within core_clk, rd_clk, wr_clk (slow)
     - 0.218, 0.044, 0.010
     - 0.244, 0.042, 0.011
   * - core_clk insertion, mean and latest (slow)
     - 1.838, 1.934
     - 1.939, 2.052
   * - wr_clk root delay buffers, mean insertion (slow)
     - 4, 1.197
     - 3, 1.112
   * - largest offset error
     - 0.135 (lane 1 lo)
     - 0.083 (table 1, A_CLK)
   * - router DRC markers, antenna violations
     - 44 notch-pin touches, 0
     - 44 notch-pin touches, 0
   * - standard cell area (um2)
     - 954,563
     - 951,315

Setup and hold stay met in both modes and corners. The worst func hold path in both runs ends at a table macro's write data (``A_DIN``), which hold repair aims at 0.1 ns on the estimates. The ``buf_16`` wire drivers load the first core_clk net, and the core_clk registers are clocked about 0.1 ns later than in S5, well inside the 3.0 ns that the plan allows. The skew stage takes about 2 minutes on 6 threads instead of 1.

The lines from this run's reports:

.. code-block:: text

   skew_schedule_routed.txt (S5)
   g_lane[1].u_bank.u_lo.u_macro/A_CLK        core_clk     -0.700    -0.565    -0.262 +0.135  statistics
   largest error at the slow corner 0.135 ns

   skew_schedule_routed.txt (this run)
   g_lane[1].u_bank.u_lo.u_macro/A_CLK        core_clk     -0.700    -0.678    -0.304 +0.022    0.128  statistics
   g_lane[1].u_bank.u_lo.u_macro/B_CLK        core_clk     -0.700    -0.678    -0.304 +0.022    0.128  statistics
   g_table[1].u_table.u_macro/A_CLK           core_clk     -0.500    -0.417    -0.187 +0.083    0.067  table_write
   largest error at the slow corner 0.083 ns, against 0.15 ns allowed

   g_lane[1].u_bank.u_lo.u_macro/B_CLK (core_clk, target -0.700, statistics)
   func  setup slow   launch    +0.485   -0.194  g_lane[1].u_bank.u_lo.u_macro/B_DOUT[14] -> g_lane[1].u_bank.stored_lo[14]$_DFF_PP0_/D
   func  hold  fast   capture   +0.472   +0.168  g_lane[1].u_lane.out_addr[5]$_DFF_PP0_/Q -> g_lane[1].u_bank.u_lo.u_macro/B_ADDR[5]

   g_lane[1].u_bank.u_lo.u_macro  core_clk clknet_0__000662_ > sg13g2_buf_8 (642 um) > sg13g2_buf_4 (19 um) > sg13g2_buf_4 (78 um)

   make clock_check hold_check
   PASS clock_check: slow corner: core_clk insertion 2.052 skew 0.244, rd_clk insertion 1.137 skew 0.042, wr_clk insertion 1.118 skew 0.011; largest offset error 0.083 ns over 20 pins
   PASS hold_check: 309 hold buffers, 3347.6 um2, 0.35% of 951315.3 um2 of standard cells (limit 2.0%); largest share needed in one mode and corner 0.02% (shift slow); placed utilization of the L 64.9% (limit 68.0%)

The slack without the offset moves the pin's clock arrival to the mean register arrival of its clock's tree in the same mode and corner, as the report states. It shows what the offsets carry. Without them the read paths of the statistics macros would fail setup by 0.17 to 0.23 ns, the hold into three of the four table clock pins' inputs by 0.11 to 0.15 ns, and the hold into several statistics macros by up to 0.14 ns.

What was not checked
--------------------

* No sign-off run was made on this layout, so sign-off's slack, electrical, routing, DRC, LVS and antenna checks and the run record were not compared. The project's clock and hold checks passed on its DEF and SPEF.
* The routed netlist was not checked for equivalence with the RTL, and the GDS and the Liberty and SDC views were not made again.
* Stages up to 4_1 were not run again, and the run did not come from a clean build through make.
* One routed run was made, so the spread of the landing over other placements is not known. The common lateness of up to 0.06 ns from the register tree's estimate remains, and the largest error (0.083 ns, table 1 A_CLK) comes from it.
* The shift-mode setup figures in the routed report are against the 20 ns shift period, and the slack without an offset is a shift of the clock arrival, not a new timing run.
