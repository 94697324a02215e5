Run F0: release 1.3 at a core clock of 5.882 ns
===============================================

Run F0 asks where release 1.3 stands in the 170 MHz grade before anything is changed. ``make speed_probe`` clones release 1.3 (commit 6f6949b) into a folder of its own, writes a copy of its ``constraints/func.sdc`` with the core period at 5.882 ns (both the clock and the reset bound, the locked setup uncertainty of 0.194 ns kept), and runs release 1.3's own synthesis and flow on that copy as far as the clock trees and their repair, on 8 threads. It then files every endpoint under 0.1 ns, at placement and after the trees, into path classes with ``flow/path_classes.tcl``. The skew schedule is release 1.3's (statistics macros 0.7 ns ahead of the core_clk registers' mean, table macros 0.5 ns). Wires are the placement estimate, so these figures are not routed ones.

Synthesis, timed against 5.882 ns, gave 44,972 cells (release 1.3: 44,942) and reported the clock missed by 0.03 ns by its own estimate of the layout, on the bank's forwarding loop (``update_hit_previous`` to ``previous_lo``). Placement and the trees then met it.

Failing paths
-------------

No endpoint fails at either stage, in setup at the slow corner or in hold at either corner. The classes that come under 0.1 ns, and the worst slack of every class that matters to the grade, after the trees (``4_4_cts_repair``):

.. list-table::
   :header-rows: 1

   * - class
     - failing
     - under 0.1 ns
     - worst setup slack (ns)
     - worst path
   * - statistics macro read
     - 0
     - 3
     - +0.086
     - lane 0 hi ``B_DOUT[8]`` to ``stored_hi[8]``
   * - table macro read (core_clk port)
     - 0
     - 0
     - +0.127
     - table 1 ``A_DOUT[31]`` to ``u_update.table_data[63]``
   * - lane stages
     - 0
     - 0
     - +0.181
     - lane 3 ``late_center_product`` to ``half_metric``
   * - packet input ports
     - 0
     - 0
     - +0.193
     - ``pkt_out_ready`` to ``u_packet.words_left[10]``
   * - bank forwarding (read-modify-write loop)
     - 0
     - 0
     - +0.336
     - lane 2 ``stored_lo[25]`` to ``previous_hi[17]``
   * - divider
     - 0
     - 0
     - +0.344
     - ``divisor_q[11]`` to ``rem_sum[0]``
   * - power accumulator
     - 0
     - 0
     - +0.390
     - ``power_step_q[0]`` to ``power_level[14]``
   * - update unit, other
     - 0
     - 0
     - +0.501
     - ``u_divider.quotient[0]`` to ``mean[23]``
   * - statistics macro address and enables
     - 0
     - 0
     - +0.536
     - lane 0 ``out_addr[2]`` to lo ``B_MEN``
   * - write data into the statistics macros, table writes, classifier state across words, power outputs
     - 0
     - 0
     - above +0.6
     -

Hold after the trees is +0.224 ns at the slow corner and +0.100 ns at the fast one (the repair margin), with 421 hold buffers (0.42% of cell area). At placement the worst hold was +0.035 ns at the slow corner into table 1's ``A_DIN[9]``, which the tree's repair then took up. The flow's stage report gives core_clk setup +0.086 ns, cell area 956,009 um2 (release 1.3 after its trees: 951,157) and 6,180 buffers.

The stage reports per mode (``4_4_cts_repair_func_timing.txt``) of this run read release 1.3's own ``constraints/func.sdc`` by name, at 6.45 ns, so they are not figures of the grade. The classes and the stage report above use the 5.882 ns copy.

The statistics read, worked through
-----------------------------------

The derivation that came with the grade took run S10's +0.303 ns at 6.45 ns with the 0.7 ns offset to mean that the read needs about 6.85 ns from the macro's clock to the capture, and so an offset of about 0.95 ns at 5.882 ns. F0 corrects that. Its worst statistics read, at the slow corner:

.. list-table::
   :header-rows: 1

   * - step
     - ns
   * - macro ``B_CLK``, late arrival with the 5% derate (the schedule's midway figure: 0.714 ns ahead of the 2.207 ns mean)
     - 1.580
   * - ``B_CLK`` to ``B_DOUT[8]`` (32 fF, input slew 0.083 ns)
     - 5.630
   * - two inverters and wire to ``stored_hi[8]/D``
     - 0.199
   * - capture register's clock one period later, early arrival
     - 7.911 (2.029 + 5.882)
   * - uncertainty, reconvergence credit, library setup
     - -0.194, +0.100, -0.322
   * - slack
     - +0.086

The read needs 5.630 + 0.199 + 0.322 + 0.194 - 0.100 = 6.245 ns from the macro's clock edge to the capture edge, so at 5.882 ns the macro must be clocked 0.363 ns ahead of its read-data register at zero slack, and 0.463 ns ahead for the aim of +0.1 ns. F0 had 0.449 ns between them. The schedule counts offsets from the mean arrival of the core_clk registers, midway between early and late, and of the scheduled 0.714 ns about 0.18 ns went to the derates on the two clock paths and about 0.07 ns to the read-data register, which stands that much ahead of the mean. The offset that the read needs is therefore about 0.63 ns at zero slack and 0.73 ns for the aim. At 175 MHz (5.714 ns) it would be about 0.90 ns, still within the 1.2 ns cap, so the statistics read does not set the limit at 170 MHz. S10's +0.303 ns at 6.45 ns was not the least that the path could have, because with slack in hand the repair had left the read-data path unsized. The lane stages and the packet input ports, at +0.18 and +0.19 ns after the trees and with no offset to give, stand next.

What follows
------------

- No RTL path fails in F0, so no path calls for a new stage or a restructured cone. The RTL of release 1.3 goes into the grade unchanged, unless the routed run shows a failing path.
- The statistics macros move to 0.85 ns ahead of the mean, which covers the read with about +0.2 ns before routing and leaves their address, enable and write-data paths (+0.54 ns and more) room for the extra 0.15 ns. The table macros' core_clk port moves from 0.5 to 0.65 ns ahead, for the table read (+0.127 ns) and for hold into that port. The wr_clk port of the tables keeps 0.5 ns.
- Routed figures, power and hold buffers come from the first whole-flow run of the grade.

Not run in F0: global and detailed routing, the extraction, the ECO stage, the shift mode at 5.882 ns (which does not change, since scan_clk keeps 20 ns), power, and sign-off.
