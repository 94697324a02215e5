Release 1.7: causes
===================

Run R0 is release 1.6 rebuilt from its commit 792e7de at both levels (``scripts/release_build.sh`` at 8 threads, in a checkout of its own). Both routed DEFs came out byte for byte those of the release (72aed043... and b98fa672...). Its stage databases were read with the flow's timer at the slow corner, with the constraints of the flow and the extraction that sign-off uses on the routed stages, and its static IR tables were taken from sign-off's power and IR checks alone (``signoff run --only power,ir`` on the four-lane layout). The probes are ``flow/slow_stages.tcl`` and ``scripts/ir_hotspots.py``, and short scripts outside the repository that printed each clock root's master and place at each stage and the clock path of each clock's latest register. Release 1.5 (commit 4cdb51e) was rebuilt the same way for comparison.

The core_clk mux and the port buffers
--------------------------------------

The RTL instantiates ``sg13g2_mux2_2`` at each clock root. The placement kept it and put it at its pin. The tree builder then treated the mux as a cell of the tree. It moved the mux to the middle of the lanes, sized it down, and drove the pin's wire with two cells of its own, sized for the wire it had made. No setting kept the mux, since the flow marked none of these cells.

.. list-table:: core_clk mux of wsc_top by stage (um)
   :header-rows: 1

   * - stage
     - release 1.5
     - release 1.6
   * - placement
     - mux2_2 at (2271.8, 7.6), beside the pin
     - mux2_2 at (2261.3, 7.6), beside the pin
   * - clock trees and later
     - mux2_2 at (1341.6, 797.6), with buf_16 at (2241.6, 7.6) and buf_16 at (1833.6, 389.3) on the pin's wire
     - mux2_1 at (1293.6, 427.1), with buf_8 at (2369.8, 41.6) and buf_4 at (1771.2, 196.6) on the pin's wire

The same happened to the other roots. In release 1.6 the wr_clk mux became ``sg13g2_mux2_1`` at four lanes, and in release 1.5 both rd_clk's and wr_clk's did. At two lanes the core_clk mux moved from (2337.1, 7.6) to (1492.8, 298.6).

On release 1.6's routed layout the latest core_clk register (``g_lane[0].u_lane.c1[4]``) is clocked at 3.169 ns (late arrival, slow corner). Of that, 1.046 ns are spent before the mux's output: 0.250 ns to the first buffer, 0.304 ns in the ``sg13g2_buf_4`` that drives 0.095 pF of wire to the mux, and 0.492 ns in the ``sg13g2_mux2_1`` with its 0.36 ns input edge. In release 1.5 the same point was reached at 0.669 ns. Below the mux the tree has 11 to 13 levels, as in 1.5, and the builder's own report gives 2.35 to 2.44 ns of latency (2.20 to 2.30 ns in 1.5).

Lane 3's configuration clock gate
----------------------------------

The worst setup path of release 1.6 ends at the enable of ``g_lane[3].u_lane.u_config_clock_gate``, launched by ``u_packet.taps[11]`` (flow +0.063 ns, sign-off +0.089 ns). The gate's clock arrives at 2.151 ns (8.033 ns less the period) and the launching register's at 3.016 ns. The tree builder balances a gated branch against the free registers, so a gate is clocked ahead of its registers by its own delay and its subtree's. The builder's log says as much for the whole tree (CTS-0927, core_clk reaches a clock gate 993.7 ps before its last register). The launching register is itself behind the packet unit's configuration gate and three levels, at the late end of the tree. The gate stands among its registers at (1212.5, 362.9) for lane 0, and lane 3's is placed likewise, so the 0.87 ns lead is the balance of the tree, not a gate placed far from its registers.

The enable lost the cycle on its way across the die from the packet unit:

.. list-table:: Stages of the worst path in release 1.6 (slow corner)
   :header-rows: 1

   * - cell
     - master
     - load (pF)
     - output edge (ns)
     - delay (ns)
   * - ``_43116_``
     - sg13g2_inv_2
     - 0.156
     - 0.400
     - 0.354
   * - ``rebuffer6378``
     - sg13g2_inv_2
     - 0.441
     - 1.385
     - 1.201
   * - ``rebuffer12655``
     - sg13g2_inv_1
     - 0.111
     - 0.854
     - 1.451

Both repair inverters were put in by the placement's setup repair, at (1172.6, 344.0) and (1080.0, 842.9), and kept their masters to the end. The path's slack was +0.689 ns at placement, +0.469 ns after the trees and +0.458 ns on the global routes, and +0.053 ns once routed: the global route's estimate priced these nets far under their routed load, so no repair before routing saw the path near its margin.

The ECO's setup repair on the routed layout started from 187 ends under its 0.35 ns margin, the worst at +0.092 ns on a register (``g_lane[3].u_lane.late_inner_product[19]``), while the gate's enable stood at +0.053 ns on the same extraction. The repair's list of ends therefore does not hold the clock-gating check, and its 272 resized cells left the path as it was. The repair also stopped where it judged further sizes not worth their area (RSZ-9933).

Slow stages
-----------

On the routed layout of release 1.6 the 20 slowest single stages (cell and the wire that it drives, on the worst setup path of each end) take 1.10 to 1.53 ns each at the slow corner (``runs/r0_slow_stages.txt``). All 20 are small cells on long wires, driving 0.07 to 0.47 pF: 13 repair inverters and buffers of drive 1 or 2 (``rebuffer*``), four cells of the repair's logic rebuilding (``remap*``, three ``sg13g2_nand2_1`` and a ``sg13g2_nand3_1``), two synthesized inverters and a synthesized ``sg13g2_o21ai_1``. Twelve lie in the band between the lanes at x = 1050 to 1180 um, where the packet unit's configuration reaches the four lanes. Over the whole layout 1,056 data drivers had an output edge slower than 0.6 ns.

Output hold
-----------

The flow credits each output's hold with the spread of its reference register's clock path, read at the fast corner and applied at both. In release 1.6's ECO the shift round read ``wpg_entry[21]`` at +0.018 ns at the slow corner and +0.029 ns at the fast one, both under the ECO's 0.05 ns margin, and padded 11 notch output chains. The slow reading was low by the difference of the two corners' credits, so part of that padding answered the slow corner, which sign-off reads with its own larger credit.

Static IR drop
--------------

Sign-off's IR check on release 1.6 read 0.136% on VDD and 0.188% on VSS over the workload run. Both peaks lie at the same spot, (1300 to 1332, 427 to 431) um, where the tree builder had put the core_clk root: the ``sg13g2_buf_16`` root buffer ``clkbuf_0__00662_`` with 0.43 pF of load, the first leaf buffer, seven of the skew schedule's tap buffers and a bank's tie cells, in the rows under lane 1's statistics macro. The next worst area, 250 um square, reads 0.131%, and the rest of the die 0.08% or less. The grid, its vias at the macros and rows, and the decap were unchanged from release 1.4, so the rise from 0.099% follows the root's spot.

What was not probed
-------------------

The core_clk tree of release 1.6 below the mux was not compared level by level with release 1.5's. The VSS drop of release 1.4 was not run again on this machine, so its hot spot is taken as not known. The two-lane level was read for its clock roots and slow stages only.
