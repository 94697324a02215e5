Runs A1 to A8 and B1 to B5: layouts of release 1.7
====================================================

Release 1.7 rebuilds both levels' layouts from the RTL of release 1.6 with the fixes of the plan's section Clock roots and closure, on the causes that run R0 read (run record "Release 1.7: causes"). Runs A1 to A8 are the four-lane level and B1 to B5 the two-lane level, each the whole flow at 8 threads in the working checkout, judged first on the flow's own reports and then by sign-off (``signoff run``, its own output folder). B1 to B5 ran the flows of A4 to A8.

Causes and fixes
----------------

- A1 stopped at the clock trees. The floorplan placed each clock mux beside its pin with a port buffer (``sg13g2_buf_4``) ahead of it and, at core_clk, an ``sg13g2_buf_16`` root buffer behind it, all fixed and kept. The placement's repair took the root buffer's output for a data net and buffered it for the fanout limit, so the trees' root nets are now kept while the placement's repairs run. The tree builder then gave core_clk 1.99 to 2.11 ns of latency (2.35 to 2.44 ns in release 1.6). The port buffers added 0.14 ns to every clock and isolate nothing, since a mux's input loads the pin as little as a buffer's, so they were taken out.
- A2 was the first whole flow, with the ECO's weak-driver sizing at 0.6 ns on the nominal extraction and the clock-gating step in its first round only. Its setup failed by 0.043 ns at the enable of lane 2's configuration gate, whose path went through an ``sg13g2_a22oi_1`` on 0.093 pF and an ``sg13g2_inv_2`` on 0.129 pF after the ECO's reroute. The ECO's repairs now time the corner-scaled extraction, drivers without a stronger master are buffered under the same limit, and the gating checks are judged once more after the hold round.
- A3 and A4 (the same layout) met setup by +0.257 ns in the flow and +0.272 ns at sign-off, with every check but the record passing. They had 946 hold buffers (612 in release 1.6). 670 of them came from the global route's func hold round, which read up to 0.46 ns of hold miss between neighbouring lanes: each lane's pipeline gate stood 0.6 to 1.0 mm from the centroid of its 383 registers, and the long trunk below it was priced apart by the global route. The late gating round of A3 and A4 timed the shift constraints by mistake, since the mode that ``read_sdc -mode`` makes does not become the mode of later commands. At two lanes (B1) the rd_clk tree's latest register came 0.06 ns later than in release 1.6.
- A5 moved every clock gate to the centroid of the registers and gates that it clocks before the trees, took the smaller of the two corners' output hold credits, and left the hold buffers out of the weak-driver sizing. The global route's func round then needed 121 hold buffers, and the level 356. Setup fell to +0.051 ns on the enable of lane 2's configuration gate, through an ``sg13g2_buf_2`` of the ECO's first round that drove 0.30 pF once routed, which the mis-moded late round did not see.
- A6 moved the late round before the shift round, in func, and sized the weak drivers once more on the new routes. Setup came to +0.300 ns at sign-off, but sign-off's antenna check failed on one address net of a statistics macro, routed again in the late round (ratio 217.85 on Metal3 against 200), which the router's own check had passed. The ECO's rounds now repair antennas on their new global routes.
- A7 passed sign-off's antenna check at both levels (the repair inserted no diode). Among the 20 slowest stages still stood an ``sg13g2_buf_2`` on 0.21 pF and ``sg13g2_buf_4`` and ``sg13g2_inv_4`` cells on 0.30 to 0.36 pF, which a stronger master would speed up, so the weak-driver limit went from 0.6 to 0.45 ns.
- A8 and B5 are the flow of the release. Sign-off passed every check at both levels and wrote the record with ``--record``.

.. list-table:: Flow's timing of the routed layout (slow corner setup, fast corner hold) and sign-off
   :header-rows: 1

   * - run
     - flow setup (ns)
     - flow hold, fast (ns)
     - hold buffers
     - core_clk latest register, from the pin (ns)
     - sign-off
   * - R0 (release 1.6)
     - +0.062
     - +0.054
     - 612
     - 2.903
     - setup +0.089, hold +0.056, 36.29 mW (run S13)
   * - A2
     - -0.043
     - +0.062
     - 946
     - 2.318
     - not run
   * - A4
     - +0.257
     - +0.054
     - 946
     - 2.307
     - setup +0.272, hold +0.053, 35.82 mW; record failed on the new setup slack
   * - A5
     - +0.051
     - +0.059
     - 356
     - 2.387
     - not run
   * - A6
     - +0.302
     - +0.059
     - 356
     - 2.389
     - setup +0.300, hold +0.058, 35.91 mW; antenna failed on one net
   * - A7
     - +0.302
     - +0.060
     - 356
     - 2.387
     - antenna check alone, passed
   * - A8
     - +0.294
     - +0.054
     - 357
     - 2.388
     - SIGNOFF PASS with ``--record``: setup +0.292, hold +0.048, 35.94 mW
   * - R0, two lanes (release 1.6)
     - +0.265
     - +0.065
     - 159
     - 1.938
     - setup +0.374, hold +0.065, 24.69 mW (run S13)
   * - B1
     - +0.363
     - +0.083
     - 158
     - 1.893
     - not run
   * - B5
     - +0.409
     - +0.081
     - 165
     - 1.745
     - see below

Clock roots
-----------

The floorplan's record of the root cells is checked on every routed layout (``make check_clock_roots`` in ``make ci``, ``clock_root_check`` among the checks of ``make signoff``). The check failed on release 1.6's routed layout, as a bad input, with nine differences::

      clock_core_root_buffer is missing
      u_core_clock_mux.u_cell is sg13g2_mux2_1, designed sg13g2_mux2_2
      u_core_clock_mux.u_cell stands PLACED at (1293600 427140) MX, designed FIXED at (2256480 7560) R0
      u_rd_clock_mux.u_cell stands PLACED at (136800 979020) MX, designed FIXED at (10080 593460) MX
      u_wr_clock_mux.u_cell is sg13g2_mux2_1, designed sg13g2_mux2_2
      ...
    FAIL check_clock_roots: 9 differences from the floorplan's clock roots

and on a copy of A6's detailed route with the core_clk mux's master edited to ``sg13g2_mux2_1`` (one difference). It passed on every layout from A2 on.

.. list-table:: Latest register of each clock at the slow corner (ns): from the pin in the flow's views, and in sign-off's timing with the constraints' driving cell
   :header-rows: 1

   * - clock
     - release 1.6, views
     - release 1.6, sign-off
     - A8, views
     - A8, sign-off
   * - core_clk
     - 2.903
     - 3.017
     - 2.388
     - 2.409
   * - rd_clk
     - 1.226
     - 1.268
     - 1.229
     - 1.252
   * - wr_clk
     - 1.229
     - 1.305
     - 1.204
     - 1.214

In A8 the mux and the root buffer take 0.36 ns at the pin (late arrival), and the core_clk skew at sign-off is 0.239 ns (0.396 ns in release 1.6). The rd_clk figure from the pin is 0.003 ns later than release 1.6's, where the tree builder had put the mux next to the front end's registers. In sign-off's timing it is 0.016 ns earlier.

Weak drivers and clock-gating checks
------------------------------------

The ECO's first round of A8 sized 1,326 drivers at four lanes and 730 at two, and its late round 57 and 17 more. One gating check was under the 0.35 ns margin after the first rounds at four lanes, and the late round's sizing brought it over, so the gating step resized nothing. The 20 slowest single stages of A8 are, at both levels, hold delay cells (``sg13g2_dlygate4sd3_1``, 0.73 to 0.84 ns, whose delay is their purpose) but one ``sg13g2_or4_2``, the strongest of its kind, at 0.75 ns with 3.4 ns of slack (``runs/a8_slow_stages.txt``). In release 1.6 they were small repair cells on long wires at 1.10 to 1.53 ns.

Static IR drop
--------------

At sign-off A8 reads 0.101% on VDD, at an input buffer on the west edge, and 0.090% on VSS, at the skew schedule's tap buffers under lane 1's statistics macro (1113.6, 431.2 um), against 0.136% and 0.188% in release 1.6. The VSS peak still follows the clock cells that crowd a few rows between the bank macros, now the taps without the root buffer, and the grid is unchanged.

What was not run
----------------

Sign-off ran on A4, A6 (whole) and A7 (antenna only) before A8. The power runs outside sign-off, the full DRC and the density rules ran on the release run's layouts only. A first try to lower the global route's shift hold margin was stopped before its ECO, since the hold buffers it aimed at came from the func round.
