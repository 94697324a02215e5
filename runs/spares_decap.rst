Spare cells and decap against release 1.0
=========================================

Release 1.1 adds 90 groups of spare cells and fills the free row space with decap cells. Neither may cost the closure of release 1.0, so we compare the layout with run S7 figure by figure. The RTL, the outline, the pins and the limits are those of release 1.0.

Run D1 built the layout from the working tree that became the release commit and ran the whole sign-off on it (``signoff run signoff/wsc_top.toml``) and the project's checks. Every sign-off check passed but ``record``, which holds the figures to run S4's within 2%:

::

    FAIL  record       16 of 17 items passed, 0 s
            fail cell_area_um2: 9.7418e+05, recorded as 9.5456e+05 (within 1.91e+04)

The spares add 18,942 um2 of cells by design, so run D2 recorded the layout's figures (``signoff run --record``) into ``runs/signoff.csv``.

What changed in the flow
------------------------

- A stage after the power grid (``flow/spares.tcl``, ``2_4_spares``) places the spare groups ``LOCKED`` and dont-touch before any logic. The placer, repair and fill work around them, and the scan stitch leaves the spare flops off the chains (Winnipeg-WSC floorplan and placement, section Spare cells).
- Fill now starts with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` and ends with ``sg13g2_fill_2`` and ``sg13g2_fill_1``. It goes in ahead of detailed routing at the global-route stage, and the ECO stage now puts it back before its detailed route instead of after it, so that the router sees the decap cells' Metal1. The old claim that decap cells break the rule M1.b did not hold even with the decap placed after routing (run record "Decap cells and the Metal1 rule M1.b").
- The netlist view keeps the decap cells, so that LVS of the chip finds their devices. The simulation netlist ``final.v`` leaves all fill and decap out as before.

Figures
-------

Sign-off figures are from ``report.json`` of each run (report lines of run D1 in ``d1_signoff.txt``), the others from the project's checks. Release run S8 later built the same routed DEF byte for byte from a clean checkout, so the D1 column gives release 1.1's figures (run record "Run S8: release 1.1").

.. list-table::
   :header-rows: 1

   * - figure
     - S7 (release 1.0)
     - D1
   * - setup WNS, func, slow (ns)
     - +0.467 (lane 2 hi read)
     - +0.355 (table 0 read)
   * - setup WNS, shift, slow (ns)
     - +10.670
     - +11.109
   * - hold WNS, fast, func and shift (ns)
     - +0.063
     - +0.069
   * - hold buffers
     - 309, 0.35%
     - 366, 0.38%
   * - largest scheduled offset error (ns)
     - 0.083
     - 0.060
   * - core_clk mean arrival, slow (ns)
     - 2.049
     - 2.542
   * - rd_clk, wr_clk mean arrival, slow (ns)
     - 1.163, 1.141
     - 1.037, 1.282
   * - register skew core_clk, rd_clk, wr_clk, slow (ns)
     - 0.244, 0.042, 0.011
     - 0.175, 0.039, 0.019
   * - scan_clk skew in shift (ns)
     - 0.407
     - 0.347
   * - standard-cell area (um2)
     - 951,315
     - 974,184 (18,942 of spares)
   * - placed cells
     - 58,537
     - 60,609 (1,620 spares)
   * - placed utilization of the L (limit 68%)
     - 64.9%
     - 65.7%
   * - decap cells, capacitance at the typical corner
     - none
     - 48,200, 1,516 pF
   * - signal wire length (m), vias
     - 3.501, 437,927
     - 3.571, 447,607
   * - power at the typical corner (mW)
     - 74.88 (clock 15.79, leakage 0.013)
     - 75.54 (clock 16.37, leakage 0.047)
   * - static IR drop
     - 0.165% (VSS)
     - 0.191% (VDD)
   * - DRC, LVS, routing, antennas
     - clean
     - clean

What moved and why
------------------

- The worst setup path is now the read of table 0 into ``u_update.table_data[21]``, at +0.355 ns against +0.486 ns on the same path group in run S7. Its macro clock landed 0.053 ns late against 0.019 ns before (``reports/skew_schedule_routed.txt``), and by the routed skew report the data path lost 0.05 ns without the offset (-0.079 ns against -0.030 ns). The update unit's placement changed with the spare groups in the east band. We did not trace which cells moved.
- The core_clk tree came out 0.35 ns later at the tree stage (2.23 to 2.32 ns against 1.88 to 1.99 ns), with 1,203 buffers against 1,159 and more ``buf_8`` and ``buf_16``. The placement under it changed with the spare groups. We did not trace the builder's choices further. The mean arrival of 2.54 ns stays under the 3.0 ns target, and the skew schedule follows the mean, so the offsets still landed within 0.060 ns.
- The largest IR drop moved to VDD at the east end of a front-end row beside the lane 2 bank (349, 692 um). A ``buf_16`` leaf buffer of a clock tree now sits there, where the cut row's rail ends about 60 um from the nearest VDD strap. The drop there was 0.8 mV in run S7 and is 2.3 mV (0.191%) now.
- Leakage rose by 0.034 mW with the decap cells and spares. The decap cells add no other power.
- The area outside the spares grew by 3,927 um2. Of that, 375 um2 are 57 more hold buffers, and the rest is more and larger clock and repair buffers (6,569 buffers in the flow's routed report against 6,314).

Checks
------

The project's checks passed on the layout of run D1::

    PASS clock_check: slow corner: core_clk insertion 2.468 skew 0.175, rd_clk insertion 1.017 skew 0.039, wr_clk insertion 1.251 skew 0.019; largest offset error 0.060 ns over 20 pins; build/wsc_top/final.def
    PASS hold_check: 366 hold buffers, 3723.1 um2, 0.38% of 974184.0 um2 of standard cells (limit 2.0%); largest share needed in one mode and corner 0.01% (shift slow); placed utilization of the L 65.7% (limit 68.0%); build/wsc_top/final.def
    PASS check_spares: 90 groups (spare_groups 90), 1620 spares; largest reach 144.4 um (sdfrbpq, limit 150.0); 2790 of 2790 spare inputs held low by 360 tie nets; 1620 of 1620 outputs open or tying; share 1.94% (1.0 to 2.0); placement FIXED 1620; build/wsc_top/final.def

Sign-off needed no ``[[allow]]`` or ``[[inserted]]`` entry for the spares. Its structure check passed with the constant spare outputs, and its constraint check with the spare flops' clock pins held low. The kit's extra DRC rules and the density rules were not run on run D1's layout.
