Run S9: release 1.2
===================

Commit f2e1034, run as ``scripts/release_build.sh f2e1034 FOLDER BUILD signoff``: a clean clone of the commit in a folder of its own, an empty build folder, ``make signoff`` on 8 threads and ``-j 8``. The commit carries STATUS bit 7 in the specification, the model, the bench and the RTL, and the change as scripts in ``eco/`` on release 1.1's layout. ``make signoff`` synthesized the changed RTL, rebuilt release 1.1 from commit 664c979 in ``build/release-1.1`` of the checkout, applied the change, wrote the GDS and views, and ran sign-off and the project's checks. The run took 33 minutes (10:52 to 11:25): release 1.1's rebuild from its own commit 3 of them, the change, GDS, views and equivalence 5 more, sign-off 20 (11:00 to 11:20) and the project's checks the rest. ``make handoff final_image change_image`` followed in the same checkout, then ``signoff run signoff/wsc_top.toml --record`` and ``make signoff_full_drc`` on the same layout, side by side. CI (``.ci/run`` in a clean clone of the same commit, with an empty ``HOME``) ran beside the release run and passed in 1,191 s.

The change
----------

Release 1.1 was rebuilt byte for byte: its routed DEF has the SHA-256 59bc76bc... of run S8. ``eco/derive_nets.py`` simulated the register cones of its routed netlist with 4,096 random vectors and found one net for each function that the change needs:

::

    step_not_above: !(error_shifted > power_high)                 matches: _012440_
    step_below_part: x with power_error[30] & x == (error_shifted < -power_high)   matches: _012470_
    apply: state == POWER_APPLY, the edge that takes pwr_step     matches: _011627_ net15897 net18784 net7438
    status_select: register_index == STATUS                      matches: _007990_
    read_bit7: bit 7 of the register read value                  matches: _008297_

For ``apply`` the unbuffered ``_011627_`` was taken (the net with the fewest loads). ``eco/power_limited.tcl`` took two NAND2, the mux and the scan flop of group 9 (77 um from the comparison logic) and the AOI21 and an inverter of group 10 (41 um from the read path), as the integration notes of release 1.2 list them (Winnipeg-WSC integration notes at commit f2e1034, section Release 1.2: STATUS bit 7 in metal). It cut their ties, clocked the flop from ``clknet_leaf_612__000662_``, reset it from ``net16221``, stitched it into chain 11 between ``u_packet.payload[7]`` and ``u_packet.payload[2]``, and routed the 21 touched nets incrementally with fill and decap in place. The router's detailed pass ended with the 44 notch-pin markers that ``signoff/pending`` lists and nothing else, and its antenna check with none.

The routed DEF has the SHA-256 1da46619..., and the GDS against release 1.1's is as the ``layer_diff`` line below gives it.

Result
------

``SIGNOFF PASS wsc_top: 31 passed; not applicable: rebuilt, levels, faults``. The ``frozen`` check judged the layout against release 1.1's routed DEF:

::

    PASS  frozen       7 of 7 items passed
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass ports: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: clock_tree: frozen.except allows 1 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=21

``equiv`` proved the routed netlist equal to the resynthesized RTL (79 outputs, 7,529 registers and their clocks and resets, 3,080 macro inputs), and ``rtl`` passed against the changed RTL. The ``record`` check compared 17 figures with release 1.1's ``runs/signoff.csv`` and passed. The goals of the change (no cell added, removed, resized or moved) passed. The project's checks passed:

::

    PASS check_abstract build/wsc_top/views/wsc_top.lef: 2 rectangles in the L, 1 in the notch, 2 OVERLAP
         shapes, 434 obstructions on 10 layers (0 in the notch), 239 pins (44 shapes on notch edges)
    PASS scan_sim: 16 chains, 7529 flops, 1114 shift cycles, 8553 bits compared, margin 64, netlist
         build/checks/scan_sim/final.v, every bit at its chain's length
    PASS xprop_sim (synthesis): bench case workload passed, unknown/sampled edges after reset: pkt_in_ready
         0/8374, pkt_out_valid 0/8374, pkt_out_last 0/8374, pwr_step_valid 0/8374, wpg_entry_valid 0/7134;
         netlist build/wsc_top/synth/wsc_top.v
    PASS xprop_sim (final): bench case workload passed, unknown/sampled edges after reset: pkt_in_ready
         0/8374, pkt_out_valid 0/8374, pkt_out_last 0/8374, pwr_step_valid 0/8374, wpg_entry_valid 0/7134;
         netlist build/checks/xprop_sim/final.v
    PASS clock_check: slow corner: core_clk insertion 2.470 skew 0.175, rd_clk insertion 1.017 skew 0.039,
         wr_clk insertion 1.251 skew 0.019; largest offset error 0.060 ns over 20 pins;
         build/wsc_top/final.def
    PASS hold_check: 366 hold buffers, 3723.1 um2, 0.38% of 974184.0 um2 of standard cells (limit 2.0%);
         largest share needed in one mode and corner 0.01% (shift slow); placed utilization of the L 65.7%
         (limit 68.0%); build/wsc_top/final.def
    PASS check_spares: 90 groups (spare_groups 90), 1620 spares; largest reach 144.4 um (sdfrbpq, limit
         150.0, groups as built); largest reach of the unused spares 192.7 um (a21oi); 2774 of 2774 unused
         spare inputs held low by 360 tie nets; 1614 of 1614 outputs open or tying; share 1.94% (1.0 to
         2.0); placement FIXED 1620; 6 used (build/wsc_top/eco/spares_used.txt); build/wsc_top/final.def
    PASS gds_layer_diff: base layers equal; routing layers changed: Metal2 10/0 (61.9622 um2, 82 polygons),
         Via1 19/0 (0.6327 um2, 19 polygons), Via2 29/0 (3.3402 um2, 94 polygons), Metal3 30/0 (170.3129
         um2, 58 polygons), Via3 49/0 (1.1191 um2, 31 polygons), Metal4 50/0 (102.4026 um2, 25 polygons),
         Via4 66/0 (0.8664 um2, 24 polygons), Metal5 67/0 (121.6810 um2, 10 polygons)
    PASS checks: scan_sim xprop_sim clock_check hold_check spare_check decap_report layer_diff

The report's lines are in ``s9_signoff.txt``.

Against release 1.1
-------------------

Sign-off's figures, S8 on release 1.1's layout and S9 on release 1.2's:

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless noted)
     - S8 (release 1.1)
     - S9 (release 1.2)
   * - setup slack, func, slow / typ / fast (ns)
     - +0.355 / +1.436 / +1.887
     - +0.355 / +1.436 / +1.887
   * - hold slack, func, slow / typ / fast (ns)
     - +0.197 / +0.140 / +0.069
     - +0.197 / +0.140 / +0.069
   * - setup slack, shift, slow / typ / fast (ns)
     - +11.109 / +12.484 / +13.250
     - +11.109 / +12.484 / +13.251
   * - hold slack, shift, slow / typ / fast (ns)
     - +0.197 / +0.140 / +0.069
     - +0.198 / +0.140 / +0.069
   * - core_clk, rd_clk, wr_clk mean arrival, slow (ns)
     - 2.542, 1.037, 1.282
     - 2.544, 1.037, 1.282
   * - scan_clk skew over all registers in shift (ns)
     - 0.347
     - 0.347
   * - port skew, worst (ns)
     - 0.192
     - 0.192
   * - largest clock slew, typical (ps)
     - 61.2
     - 63.1
   * - static IR drop, worst rail
     - 0.191% (2.30 mV, VDD)
     - 0.191% (2.30 mV, VDD)
   * - power at the workload, typical (mW)
     - 75.54 (clock 16.37)
     - 75.55 (clock 16.38)
   * - wire length (um)
     - 3,570,665
     - 3,571,710
   * - vias
     - 447,607
     - 447,655
   * - wire capacitance, slow (pF)
     - 578.9
     - 579.1
   * - cell area (um2)
     - 974,184
     - 974,184
   * - registers / timed endpoints
     - 7,528 / 37,148
     - 7,529 / 37,153
   * - synthesized cells (sign-off's reference netlist)
     - 48,994
     - 48,747
   * - lines / branches covered (%)
     - 99.19 / 98.69
     - 99.37 / 98.95
   * - mutants / control mutants caught (%)
     - 100.00 / 95.00
     - 96.67 / 95.00
   * - hold buffers (project check)
     - 366, 0.38%
     - 366, 0.38%
   * - largest offset error after routing (ns)
     - 0.060 (lane 3 lo)
     - 0.060 (lane 3 lo)
   * - cells added, removed, resized, moved; nets routed again
     - -
     - 0, 0, 0, 0; 21

Everything that moved, moved with the 21 rerouted nets and the one flop added to core_clk. The new flop's clock wire runs 106 um from its leaf buffer, which gives it the block's largest clock slew and moves the mean core_clk arrival by 2 ps. The 1,044 um of new wire (Metal3 the most) add 0.2 pF and 0.01 mW at the workload. The worst setup, hold and IR figures are on paths and nodes that the change does not touch, and the skew schedule landed as in S8. The synthesized cell count is that of the resynthesized RTL, which sign-off's ``equiv`` uses as the reference. The layout keeps release 1.1's cells.

The paths of the change, from ``reports/6_1_eco_change_func_new_paths.txt`` and ``..._shift_new_paths.txt`` (the flow's extraction, each mode's own constraints):

::

    Paths through the nets of the change, mode func at 6_1_eco_change, extracted wires (ns)
    eco_step_not_below         slow   setup   +1.431  u_packet.power_cfg[2]$_DFFE_PP1P_/Q -> spare_g009_sdfrbpq_0/D
    eco_step_not_below         fast   hold    +0.330  u_update.power_error[30]$_DFFE_PP0P_/Q -> spare_g009_sdfrbpq_0/D
    eco_step_cut               slow   setup   +1.431  u_packet.power_cfg[2]$_DFFE_PP1P_/Q -> spare_g009_sdfrbpq_0/D
    eco_step_cut               fast   hold    +0.330  u_update.power_error[30]$_DFFE_PP0P_/Q -> spare_g009_sdfrbpq_0/D
    eco_power_limited_next     slow   setup   +1.431  u_packet.power_cfg[2]$_DFFE_PP1P_/Q -> spare_g009_sdfrbpq_0/D
    eco_power_limited_next     fast   hold    +0.330  u_update.power_error[30]$_DFFE_PP0P_/Q -> spare_g009_sdfrbpq_0/D
    u_update.power_limited     slow   setup   +4.519  spare_g009_sdfrbpq_0/Q -> u_packet.buffer[7]$_DFFE_PP0P_/D
    u_update.power_limited     fast   hold    +0.239  spare_g009_sdfrbpq_0/Q -> u_packet.payload[2]$_DFFE_PP0P_/SCD
    eco_status_bit7_n          slow   setup   +1.144  u_packet.argument[6]$_DFFE_PP0P_/Q -> u_packet.buffer[7]$_DFFE_PP0P_/D
    eco_status_bit7_n          fast   hold    +0.418  spare_g009_sdfrbpq_0/Q -> u_packet.buffer[7]$_DFFE_PP0P_/D
    eco_status_bit7            slow   setup   +1.144  u_packet.argument[6]$_DFFE_PP0P_/Q -> u_packet.buffer[7]$_DFFE_PP0P_/D
    eco_status_bit7            fast   hold    +0.418  spare_g009_sdfrbpq_0/Q -> u_packet.buffer[7]$_DFFE_PP0P_/D
    spare_g009_sdfrbpq_0/SCD   slow   setup   +5.428  u_packet.payload[7]$_DFFE_PP0P_/Q -> spare_g009_sdfrbpq_0/SCD
    spare_g009_sdfrbpq_0/SCD   fast   hold    +0.177  u_packet.payload[7]$_DFFE_PP0P_/Q -> spare_g009_sdfrbpq_0/SCD

    Paths through the nets of the change, mode shift at 6_1_eco_change, extracted wires (ns)
    eco_step_not_below         slow   setup  +14.575  u_packet.power_cfg[2]$_DFFE_PP1P_/Q -> spare_g009_sdfrbpq_0/D
    eco_step_not_below         fast   hold    +0.330  u_update.power_error[30]$_DFFE_PP0P_/Q -> spare_g009_sdfrbpq_0/D
    eco_step_cut               slow   setup  +14.575  u_packet.power_cfg[2]$_DFFE_PP1P_/Q -> spare_g009_sdfrbpq_0/D
    eco_step_cut               fast   hold    +0.330  u_update.power_error[30]$_DFFE_PP0P_/Q -> spare_g009_sdfrbpq_0/D
    eco_power_limited_next     slow   setup  +14.575  u_packet.power_cfg[2]$_DFFE_PP1P_/Q -> spare_g009_sdfrbpq_0/D
    eco_power_limited_next     fast   hold    +0.330  u_update.power_error[30]$_DFFE_PP0P_/Q -> spare_g009_sdfrbpq_0/D
    u_update.power_limited     slow   setup  +17.663  spare_g009_sdfrbpq_0/Q -> u_packet.buffer[7]$_DFFE_PP0P_/D
    u_update.power_limited     fast   hold    +0.239  spare_g009_sdfrbpq_0/Q -> u_packet.payload[2]$_DFFE_PP0P_/SCD
    eco_status_bit7_n          slow   setup  +14.288  u_packet.argument[6]$_DFFE_PP0P_/Q -> u_packet.buffer[7]$_DFFE_PP0P_/D
    eco_status_bit7_n          fast   hold    +0.418  spare_g009_sdfrbpq_0/Q -> u_packet.buffer[7]$_DFFE_PP0P_/D
    eco_status_bit7            slow   setup  +14.288  u_packet.argument[6]$_DFFE_PP0P_/Q -> u_packet.buffer[7]$_DFFE_PP0P_/D
    eco_status_bit7            fast   hold    +0.418  spare_g009_sdfrbpq_0/Q -> u_packet.buffer[7]$_DFFE_PP0P_/D
    spare_g009_sdfrbpq_0/SCD   slow   setup  +18.572  u_packet.payload[7]$_DFFE_PP0P_/Q -> spare_g009_sdfrbpq_0/SCD
    spare_g009_sdfrbpq_0/SCD   fast   hold    +0.177  u_packet.payload[7]$_DFFE_PP0P_/Q -> spare_g009_sdfrbpq_0/SCD

Hand-off
--------

``make handoff`` in the same checkout collected 16 files and the manifest, which names commit f2e1034 and a clean work tree (``final.def`` SHA-256 1da46619..., ``wsc_top.lef`` b2f7ffa8...). The hand-off now carries the comparison of its views with release 1.1's:

::

    wsc_top.lef              equal (the abstract must not change)
    wsc_top_slow.lib         changed: 2143 of 11585 table values, largest move 0.00465 (3.66329 to 3.66794)
    wsc_top_fast.lib         changed: 2123 of 11187 table values, largest move 0.00181 (1.27552 to 1.27733)
    wsc_top_typ.lib          changed: 11425 table values, now 11424
    wsc_top_func.sdc         changed: 213759 bytes, 208679 in the base
    wsc_top_shift.sdc        changed: 82558 bytes, 86626 in the base
    PASS compare_views: the abstract is the base release's

The Liberty views move by at most 4.7 ps. The SDC views changed because each port budget names a reference register near the mean clock arrival, and with one more register on core_clk another register is nearest. The views' clock latency at the slow corner is 2.246 ns for core_clk (2.244 in S8), with rd_clk and wr_clk unchanged.

Record
------

``signoff run signoff/wsc_top.toml --record -j 8 --out build/signoff/wsc_top-record`` on the same layout (11:25 to 11:47, beside the full DRC) ended ``SIGNOFF PASS wsc_top: 30 passed; not applicable: rebuilt, levels, faults, record`` and wrote 15 figures to ``runs/signoff.csv``. Against release 1.1's file five lines changed: power 75.5405 to 75.5507 mW, setup slack 0.35476 to 0.355104 ns, synthesized cells 48,994 to 48,747, timed endpoints 37,148 to 37,153 and wire length 3.57067e6 to 3.57171e6 um (lines in ``s9_record.txt``). The next job's ``record`` check compares with release 1.2's figures.

Full DRC
--------

``make signoff_full_drc`` ran the kit's main and extra rules, 862 in all, on this layout in 33 minutes (11:25 to 11:59, beside the ``--record`` run) and found no marker (``PASS drc 3 of 3 items passed``, lines in ``s9_full_drc.txt``). The density rules were not run.

What was not checked
--------------------

The inside of the SRAM macros (black boxes in DRC and LVS), the kit's density rules, chip-level routing into the notch, and IR drop from real bump positions. Activity for power comes from a run without cell delays. Sign-off's mutant draw had none on the new RTL lines. At the release commit the bench read bit 7 after each pass, not on the strobe's edge; the paired ``POLL`` of the run ``power_limit`` and ``make line_mutants``, which kill ten mutants of those lines including the bit loaded one edge early or late, came in a later commit on the same RTL (the bench notes, section Known weaknesses). Sign-off's gate-level run of the bench, ``gatesim``, ran in S9 with the bench as it was at the release commit; run G1 then ran it at commit 3e22c22 on the same routed DEF (SHA-256 1da46619...), and the paired ``POLL`` passed on the synthesized and the routed netlists (``PASS gatesim 22 of 22 items passed``).
