Winnipeg-WSC integration notes
==============================

``wsc_top`` is handed over as one flat hard block. These notes say what the chip needs to place it, feed it, time it and test it. Port functions and timing rules are in the interface note (Winnipeg-WSC interface).

Release 1.8 (commit 0454b20) lays the block out anew from the RTL of commit 67e29fd, which changes the table handshake (Winnipeg-WSC plan, section Swap and table handshake), and keeps release 1.7's outline, pins, pin order and ports, which sign-off's ``frozen`` check compared with release 1.7 rebuilt from its own commit, c9f3804. The clock gates stand at the centroid of their registers, as in release 1.7, and the ECO's setup repair on the routed layout sizes cells and inserts no buffers (run record "Runs E1 to E5: layouts of the swap fix"). Its release run S16, ``make signoff`` for both levels in a clean checkout made by ``scripts/release_build.sh``, ended ``SIGNOFF PASS wsc_top: 31 passed`` with the bench locked, the goals and the record passed, and the project's checks passed. S16's build folder was lost with its build machine, so run S17 repeated S16 on the new machine with the same command, commit and thread count: its verdicts are S16's and its routed DEF is S16's byte for byte, 62afeac1... (run record "Runs S16 and S17: release 1.8"). The generated tables below and every figure that names run S17 were read from S17's files, and figures that name S16 are those that S16's sign-off already gave and S17 repeated. The other figures name the earlier run that they come from.

Release 1.7 (commit c9f3804, runs S14 and S15) had rebuilt the layout with the clock roots at the pins and the clock gates at their registers (Winnipeg-WSC plan, section Clock roots and closure), and release 1.6 (run S13) had rebuilt it from the RTL with the reset fixes (Winnipeg-WSC plan, section Reset fixes). Release 1.4 (commit 365dc9a, run S11) is the 170 MHz grade: core_clk runs at 5.882 ns, where release 1.3 ran it at 6.45 ns, and rd_clk and wr_clk stay at 7.57 ns and scan_clk at 20 ns (Winnipeg-WSC plan, section Speed grade). Release 1.3 (commit 6f6949b, run S10) synthesized the RTL with the power changes (Winnipeg-WSC plan, section Power), release 1.2 added STATUS bit 7 to release 1.1 in metal and vias only, and release 1.1 added spare cells and decap to release 1.0. Every release since 1.3 keeps release 1.3's outline, pins, pin order and ports, each checked by ``frozen`` against the release before it. The routed design is in ``build/wsc_top`` of the release checkout and the sign-off results are in ``build/signoff/wsc_top``.

The tables of the outline, the pins, the supply pins, the clocks, the skew schedule, the table-entry stages and the scan chains are generated from the run's files by ``scripts/integration_tables.py``, and the run is named under each of them. Each sits between the comment lines ``.. generated: NAME`` and ``.. end generated: NAME``, which the script's ``--splice`` option fills in place, so a later run's figures are taken by running it again.

Views
-----

``make views`` builds every view from the routed database into ``build/wsc_top/views/``. Nothing built is committed, so the views are made from a checkout.

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - ``wsc_top.gds``
     - layout, cells as instances, SRAMs from the kit
   * - ``wsc_top.lef``
     - abstract for the chip's placement and routing
   * - ``wsc_top_slow.lib``, ``wsc_top_typ.lib``, ``wsc_top_fast.lib``
     - timing model of the function mode at each corner
   * - ``wsc_top.v``
     - routed netlist with the spare and decap cells, plain fill cells left out
   * - ``wsc_top.spef``
     - extracted parasitics
   * - ``wsc_top_func.sdc``, ``wsc_top_shift.sdc``
     - the constraints of each mode as read on the routed design

Since commit 9888d63 the LEF abstract has the bounding box as its SIZE, and an OVERLAP layer gives the L. Its obstructions cover only the L on the layers up to TopMetal1, each pin cut out by its layer's spacing, so nothing of the block is in the notch on any layer and TopMetal2 is free for the chip. ``scripts/check_abstract.py`` holds the built LEF to this (the flow removes a LEF that fails). In run S17 the check of the abstract passed with 434 obstructions on 10 layers, none in the notch, and the 44 notch pins on its edge, the counts of every release since 1.3. Sign-off's ``frozen`` check found the pins, pin order, ports and outline of release 1.7 unchanged. ``make handoff`` compared every view with release 1.7's (``views_against_release_1.7.txt`` in the hand-off, run S17). The abstract keeps its size, every pin's shape, direction and use, and its obstructions, and differs only in the antenna figures of 182 sections, each listed there (189 in release 1.7's comparison with release 1.6). The GDS, Liberty, netlist, SPEF and SDC views are renewed. The Liberty views keep release 1.7's pins and 411 timing arcs at each corner, with new values on new table indices, so the comparison gives their sizes only.

``make handoff`` collects the hand-off afresh into ``build/wsc_top/handoff``: the routed database (``final.odb``, ``final.def``), every view above, the clock latency at the registers for each corner (``views_latency_slow.txt``, ``views_latency_typ.txt``, ``views_latency_fast.txt``) and the routed skew schedule (``skew_schedule_routed.txt``). Its ``manifest.txt`` lists every file with its size in bytes and its SHA-256, and names the commit that the folder was collected from, with any uncommitted changes of the working tree. It also holds the comparison with the frozen release's views, in release 1.8 ``views_against_release_1.7.txt``. In run S17 it held 16 files, named commit 0454b20 with a clean working tree, and its routed DEF is 62afeac1..., S16's. S16's build folder was lost, so only the routed DEF's digest ties S17's hand-off to S16. In release runs S11, S13 and S14 it held 16 files and named the release commit with a clean working tree (routed DEF 72aed043... in S13 and b10d739d... in S14). In release run S12 (release 1.5, which releases this block unchanged beside the two-lane block) it held release 1.4's files, except a GDS whose records differ from release 1.4's only in their time stamps (``scripts/gds_compare.py``).

Outline and pins
----------------

The block is an L. Its bounding box is 2830.08 x 1229.34 um (3.479 mm2), and the northeast notch of 943.20 x 491.82 um is cut out for the write pulse generator, which leaves 3.015 mm2 inside the L. The origin is the southwest corner. The vertices, in the order of the DEF's outline, and the edge that leaves each of them:

.. generated: outline

.. list-table::
   :header-rows: 1

   * - vertex (um)
     - edge to the next vertex
     - length (um)
     - signal pins
   * - (0.00, 0.00)
     - west
     - 1229.34
     - 75
   * - (0.00, 1229.34)
     - north
     - 1886.88
     - none
   * - (1886.88, 1229.34)
     - notch, west side
     - 491.82
     - none
   * - (1886.88, 737.52)
     - notch, south side
     - 943.20
     - 44
   * - (2830.08, 737.52)
     - east
     - 737.52
     - none
   * - (2830.08, 0.00)
     - south
     - 2830.08
     - 118

Generated by scripts/integration_tables.py from run S17.

.. end generated: outline

The layout draws no cell, wire or grid shape in the notch. The block's own DEF covers the notch with routing blockages on Metal1 to TopMetal2 that stand 0.6 um back from its edges, so that the notch pins keep their clearance.

Every signal pin is a rectangle of 1.0 um by 0.2 um whose outer side lies on the edge of the L, including the pins of the notch. Pins on the west edge are on Metal3 and the others on Metal2. The tables give the pin centres, read from the routed DEF. Where a bus is split, each part has its own row, and neighbouring single pins at the same step share a row in the order of their positions.

West edge, to the read channel (x = 0, pins 1.0 um along x):

.. generated: pins-west

.. list-table::
   :header-rows: 1

   * - pins
     - layer
     - first centre (um)
     - last centre (um)
     - pitch (um)
   * - ``rc_sample[31:0]``
     - Metal3
     - (0.50, 429.66)
     - (0.50, 585.90)
     - 5.04
   * - ``rc_valid``, ``rd_clk``, ``rd_rst_n``
     - Metal3
     - (0.50, 590.94)
     - (0.50, 601.02)
     - 5.04
   * - ``rc_bit[7:0]``
     - Metal3
     - (0.50, 606.06)
     - (0.50, 641.34)
     - 5.04
   * - ``rc_sample[63:32]``
     - Metal3
     - (0.50, 646.38)
     - (0.50, 802.62)
     - 5.04

Generated by scripts/integration_tables.py from run S17.

.. end generated: pins-west

Notch, south side, to the write pulse generator (y = 737.52 um, pins from y = 736.52 to 737.52 um). The 44 pins touch the notch edge with their north side. The notch's west side has no pins.

.. generated: pins-notch-south

.. list-table::
   :header-rows: 1

   * - pins
     - layer
     - first centre (um)
     - last centre (um)
     - pitch (um)
   * - ``wpg_addr_valid``
     - Metal2
     - (2251.20, 737.02)
     - (2251.20, 737.02)
     -
   * - ``wpg_addr[7:0]``
     - Metal2
     - (2261.28, 737.02)
     - (2331.84, 737.02)
     - 10.08
   * - ``wr_clk``, ``wr_rst_n``, ``wpg_entry_valid``
     - Metal2
     - (2341.92, 737.02)
     - (2362.08, 737.02)
     - 10.08
   * - ``wpg_entry[31:0]``
     - Metal2
     - (2372.16, 737.02)
     - (2684.64, 737.02)
     - 10.08

Generated by scripts/integration_tables.py from run S17.

.. end generated: pins-notch-south

South edge, to the drive fabric and the tester (y = 0, pins 1.0 um along y). ``scan_in[i]`` and ``scan_out[i]`` alternate in pairs at 6.72 um steps.

.. generated: pins-south

.. list-table::
   :header-rows: 1

   * - pins
     - layer
     - first centre (um)
     - last centre (um)
     - pitch (um)
   * - ``scan_in[15:0]``
     - Metal2
     - (71.04, 0.50)
     - (272.64, 0.50)
     - 13.44
   * - ``scan_out[15:0]``
     - Metal2
     - (77.76, 0.50)
     - (279.36, 0.50)
     - 13.44
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - Metal2
     - (286.08, 0.50)
     - (299.52, 0.50)
     - 6.72
   * - ``pkt_in_valid``, ``pkt_in_ready``, ``pkt_in_last``
     - Metal2
     - (2029.92, 0.50)
     - (2043.36, 0.50)
     - 6.72
   * - ``pkt_in_data[31:0]``
     - Metal2
     - (2050.08, 0.50)
     - (2258.40, 0.50)
     - 6.72
   * - ``core_clk``, ``core_rst_n``, ``pkt_out_valid``, ``pkt_out_ready``, ``pkt_out_last``
     - Metal2
     - (2265.12, 0.50)
     - (2292.00, 0.50)
     - 6.72
   * - ``pkt_out_data[31:0]``
     - Metal2
     - (2298.72, 0.50)
     - (2507.04, 0.50)
     - 6.72
   * - ``pwr_step_valid``
     - Metal2
     - (2513.76, 0.50)
     - (2513.76, 0.50)
     -
   * - ``pwr_step[9:0]``
     - Metal2
     - (2520.48, 0.50)
     - (2580.96, 0.50)
     - 6.72

Generated by scripts/integration_tables.py from run S17.

.. end generated: pins-south

Supplies and the grid
---------------------

The supply pins are the block's vertical TopMetal1 straps. VDD and VSS alternate 37.8 um apart:

.. generated: supply

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - shapes
     - width (um)
     - pitch (um)
     - first and last centre, x (um)
   * - ``VDD``
     - TopMetal1
     - 37
     - 2.20
     - 75.60
     - 61.48 and 2783.08
   * - ``VSS``
     - TopMetal1
     - 37
     - 2.20
     - 75.60
     - 23.68 and 2745.28

Generated by scripts/integration_tables.py from run S17.

.. end generated: supply

The straps run from about y = 7 um to about y = 1221 um, inside the core margins. The twelve straps of each net east of x = 1886.88 um stop at y = 735.88 um, under the notch.

The Metal1 rails of the rows connect straight to the TopMetal1 straps through via stacks. Each SRAM macro has its own horizontal Metal5 straps across its width, 3.0 um wide, five on VDD and six on VSS, each net at a 24 um pitch and the two nets 12 um apart (50 VDD and 60 VSS straps over the ten macros). They join the macro's Metal4 supply stripes (``VDD!``, ``VDDARRAY!``, ``VSS!``) to TopMetal1. There are no other Metal5 straps.

TopMetal2 belongs to the chip, and the block draws nothing on it. The chip's grid joins the block by vias from its TopMetal2 straps down to the TopMetal1 pins, and its straps should cross every TopMetal1 strap of both nets.

Decap
~~~~~

Every free row site holds a decap or fill cell. The fill takes ``sg13g2_decap_8`` first, then ``sg13g2_decap_4``, and only the gaps narrower than that get ``sg13g2_fill_2`` and ``sg13g2_fill_1``. It goes in before detailed routing. Release 1.8's layout holds 37,848 ``sg13g2_decap_8`` and 10,403 ``sg13g2_decap_4``, 1,529 pF between VDD and VSS at the typical corner by the small-signal capacitance of each cell (35.47 and 17.92 fF, from the kit's cell netlists, ``flow/decap_capacitance.txt``; ``make decap_report`` in run S17). Of the 1,628 cells that drive clock nets (tree buffers, skew taps and root delay buffers, the three clock muxes and the 68 clock gates), all but 7 have decap within 10 um of their edges, with a median of 568 fF each. The rows within 20 um of a macro edge, only 15,494 um2 because of the 10 um row cut and the 40 um pin-side blockages, carry 1.060 fF per um2 of row area against 0.912 elsewhere. Release 1.7 held 1,562 pF (run S15), as did release 1.6 (run S13), release 1.4 1,552 pF (run S11) and release 1.3 1,577 pF (run S10). The decap cells are in the netlist view, without signal pins, so that LVS of the chip finds their devices.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% static drop per rail, and in a hierarchy the drops of the levels add. The block's share, from the IR analysis of sign-off at the typical corner (1.2 V), over the whole workload run (36.87 mW, run S17, ``build/signoff/wsc_top/ir``) and over its measuring window, while the 16x stream is measured (86.83 mW, ``make power_measure`` on the same layout in run S17's checkout, ``build/signoff/wsc_top-measure/ir``). The chip's budget should take the measuring window's figure:

.. list-table::
   :header-rows: 1

   * - rail
     - whole run
     - measuring window
     - left to the chip of the 36 mV limit, from the window's figure
   * - VDD
     - 1.44 mV (0.120%)
     - 4.66 mV (0.388%)
     - 31.3 mV (2.612%)
   * - VSS
     - 1.20 mV (0.100%)
     - 1.54 mV (0.128%)
     - 34.5 mV (2.872%)

Over the whole run the largest drop on VDD is at the first buffer of table 0's core_clk skew tap, beside a branch buffer of the core_clk tree east of lane 2's hi bank macro (``skew_tap_8_0`` at x = 1886 um, y = 654 um), and on VSS at the skew schedule's taps of lane 0's and lane 1's statistics macros, under lane 1's hi bank macro, beside another branch buffer of the core_clk tree (``skew_tap_1_0`` at x = 1330 um, y = 431 um; ``scripts/ir_hotspots.py`` on run S17's voltage tables). In the measuring window the largest drop on VDD is among the dispatch's lane sample registers, at the first tree buffer below the dispatch's clock gate of lane 1 (x = 354 um, y = 525 um), where release 1.7's window peak stood as well, and on VSS at the first tree buffer below the classifier's slot clock gate (x = 354 um, y = 628 um). Release 1.7 read 1.22 mV (0.101%) on VDD and 1.08 mV (0.090%) on VSS over its whole run, and 2.24 mV (0.187%) and 1.44 mV (0.120%) in its window (run S14). Release 1.8 keeps release 1.7's grid, and why its window's VDD drop at the same spot is twice release 1.7's was not traced. Release 1.6 read 1.63 mV (0.136%) on VDD and 2.25 mV (0.188%) on VSS over its whole run, and 4.90 mV (0.408%) and 2.29 mV (0.191%) in its window (run S13). Both of its whole-run peaks lay at the spot where the tree builder had put the core_clk root buffer, an ``sg13g2_buf_16`` with 0.43 pF of load, and with that buffer at the pin release 1.7's VSS drop fell back to 1.08 mV (run record "Release 1.7: causes"): the peaks follow where the clock cells that switch most current stand, not a grid or via defect. Release 1.4 read 1.61 mV (0.134%) on VDD and 1.19 mV (0.099%) on VSS over its whole run, and 5.93 mV (0.494%) and 1.48 mV (0.123%) in its window (run S11). Release 1.3 read 3.44 mV (0.287%) on VDD over its whole run and 5.20 mV (0.433%) in its window (run S10 and the window's run in release 1.3's checkout). The fall of the whole-run VDD figure from release 1.3 to 1.4 was not traced. The block figure rests on one assumption about the source: every TopMetal1 pin shape of each net (37 per net) is taken as an ideal supply over its whole length. The chip's analysis must therefore reach down to these straps, including the drop along each strap between the chip's vias, and keep its own drop within what remains. The chip's bump positions were not available, so no analysis from the bumps through both levels has been made.

Power
-----

Sign-off's power check gives the block's power at the typical corner (1.20 V, 25 C) with extracted parasitics, from the activity of the locked ``workload`` run of the testbench on the routed netlist at the core period of 5.882 ns: a sustained 16x 2T tone of 1,400 words at four edges a word, with the configuration before it and the readout of every counter and all statistics after it (50.2 us). The readout takes most of the run, so the chip's budget should take the measuring window: the same run counted from 2,038 to 12,227 ns, 200 ns inside the stream's first and last word (``make power_measure``, ``signoff/wsc_top_measure.toml``). Idle is the run ``idle`` on the same layout (``make power_idle``): the block configured as for the workload and measuring, every clock running, no stream, from 5 to 25 us of the run. All three leave glitches out. ``make power_breakdown`` groups the power check's instance table by cell group, SRAM port and unit. Figures are of run S17's layout (release 1.8, ``power_workload.txt``, ``power_measure.txt`` and ``power_idle.txt`` in ``build/wsc_top/reports``):

.. list-table::
   :header-rows: 1

   * - group
     - workload (mW)
     - measuring (mW)
     - idle (mW)
   * - register cells (7,526)
     - 18.88
     - 44.15
     - 10.76
   * - clock network (1,628 cells: tree buffers, skew taps, root delay buffers, clock muxes, clock gates)
     - 10.45
     - 17.65
     - 8.05
   * - SRAM macros (ten)
     - 4.36
     - 11.47
     - 0.69
   * - other logic, spares and decap
     - 3.19
     - 13.57
     - 0.04
   * - total
     - 36.87
     - 86.83
     - 19.54

Release 1.7 drew 35.94 mW at the workload, 84.86 mW while measuring and 18.84 mW at idle (run S14). Release 1.8 draws 0.93, 1.97 and 0.70 mW more, most of it in the clock network (0.83, 1.64 and 0.66 mW more, with 20 more cells), and the workload is within sign-off's goal of at most 38.0 mW. Release 1.6 drew 36.29 mW at the workload, 85.74 mW while measuring and 19.06 mW at idle (run S13). Release 1.4 drew 36.63 mW at the workload, 86.42 mW while measuring and 19.29 mW at idle (run S11). Release 1.3 drew 31.85 mW at the workload, 77.84 mW while measuring and 17.03 mW at idle, at 6.45 ns (run S10, and the window's run in release 1.3's checkout). Release 1.4 has release 1.3's RTL, so the rise is the faster core clock, the bank's extra writes at it and the sizes that the grade needed (Winnipeg-WSC plan, section Speed grade). Sign-off prices each bank macro's port B reads as if ``B_MEN`` and ``B_REN`` were independent, although they are one net: with the reads counted the workload draws 37.89 mW (run S17), so the workload figure is about 1.0 mW low, and the measuring window, which has no read, is not affected (run record "Statistics SRAM accesses in the workload"). In the workload each bank macro takes 657 writes and 257 reads, 256 of each for CLEAR and the readout. Leakage is 0.048 mW in all.

The supply current is therefore about 31.6 mA at the workload with the reads counted, 72.4 mA while measuring and 16.3 mA at idle, at 1.20 V. The static IR drop is given in Static IR drop above.

Clock network
~~~~~~~~~~~~~

The clock trees are built while the spare groups are placed, not locked, and the spares are put back, in their own orientation, and locked before legalization (run record "Run C1: the later core_clk tree of release 1.1"). Each clock gate has a tree of its own below it. The core_clk tree of the last four releases:

.. list-table::
   :header-rows: 1

   * - core_clk, slow corner
     - S11 (release 1.4)
     - S13 (release 1.6)
     - S14 (release 1.7)
     - S17 (release 1.8)
   * - mean arrival at the registers, sign-off (ns)
     - 2.314
     - 2.791
     - 2.297
     - 2.192
   * - insertion delay and skew, project clock check (ns)
     - 2.429, 0.284
     - 2.902, 0.375
     - 2.331, 0.215
     - 2.439, 0.399
   * - clock network cells, all clocks
     - 1,619, 68 of them clock gates
     - 1,461, 68 of them clock gates
     - 1,608, 68 of them clock gates
     - 1,628, 68 of them clock gates
   * - clock network power at the workload (mW)
     - 10.24
     - 9.95
     - 9.62
     - 10.45

Release 1.6's later arrival came with a clock mux and port buffers that the tree builder had moved and sized down (Clocks). From release 1.7 the clock roots stay as designed and each clock gate moves to the centroid of its registers before the trees are built (Winnipeg-WSC clock trees, routing and hand-off, section Clock roots and gates from release 1.7). Release 1.8's core_clk tree arrives earlier on average than release 1.7's but spreads wider, and its latest register is 0.26 ns inside the 2.7 ns target by the clock check (0.37 ns in release 1.7). Its clock network has 20 more cells than release 1.7's and draws 0.83 mW more at the workload. Why the tree came out wider was not traced.

Clocks
------

Each functional clock enters through a clock mux that selects ``scan_clk`` when ``test_mode`` is 1. ``core_clk`` (5.882 ns from release 1.4, 6.45 ns before) and ``scan_clk`` (20.0 ns, shift only) enter on the south edge, ``rd_clk`` (7.57 ns) on the west edge and ``wr_clk`` (7.57 ns) on the notch. Port budgets count from the mean clock arrival at the registers of the port's clock. Insertion delay below is that mean arrival, and skew is the spread of the register arrivals within the domain, both from sign-off's timing of the run (``build/signoff/wsc_top/timing``):

.. generated: clocks

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - registers
     - mean arrival, slow (ns)
     - latest register, slow (ns)
     - mean arrival, fast (ns)
     - skew, slow and fast (ns)
   * - core_clk
     - func
     - 6,800
     - 2.192
     - 2.548
     - 0.943
     - 0.455 and 0.344
   * - rd_clk
     - func
     - 669
     - 1.224
     - 1.243
     - 0.518
     - 0.035 and 0.019
   * - wr_clk
     - func
     - 57
     - 1.203
     - 1.207
     - 0.501
     - 0.008 and 0.011
   * - scan_clk
     - shift
     - 7,526
     - 3.298
     - 3.650
     - 1.371
     - 0.531 and 0.386

Generated by scripts/integration_tables.py from run S17.

.. end generated: clocks

The specification sets insertion delay targets of 3.0 ns for core_clk and 2.7 ns for rd_clk and wr_clk, at the slow corner, and from release 1.7 core_clk is held to 2.7 ns as well (Winnipeg-WSC plan, section Clock roots and closure). With the clock ports undriven, as the views give them, the latest registers are clocked at 2.526, 1.224 and 1.197 ns (``views_latency_slow.txt`` of run S17), and the project's clock check of run S17 reads 2.439, 1.226 and 1.200 ns. Sign-off drives each clock port with the constraints' driving cell and times on its own extraction, and then clocks the latest core_clk register at 2.548 ns, as the table shows. The core_clk figure is therefore inside 2.7 ns by 0.15 ns with sign-off's port driver and by 0.17 to 0.26 ns from the block's pin, and inside the specification's 3.0 ns by 0.45 ns or more. The specification allows 0.6 ns of skew within a domain, apart from the scheduled offsets, and the largest spread in run S17 is 0.531 ns, that of scan_clk at the slow corner, with core_clk's at 0.455 ns (0.239 ns for both in release 1.7, run S14). The scan_clk figures cover all 7,526 registers in shift, which hang on the three functional trees behind their clock muxes. The skew schedule below is measured on the flow's own extraction of run S17, which gives 2.135, 1.211 and 1.199 ns of mean register arrival at the slow corner for the three functional clocks.

Against release 1.7 the core_clk registers arrive 0.10 ns earlier on average at the slow corner with undriven ports (2.173 against 2.277 ns mean), and the latest of them 0.14 ns later (2.526 against 2.388 ns). The rd_clk registers arrive 0.01 ns earlier (1.204 against 1.213 ns mean, latest 1.224 against 1.229 ns), and the wr_clk registers within 0.01 ns of release 1.7's (1.192 against 1.193 ns mean, latest 1.197 against 1.204 ns). The floorplan places each clock mux, the ``sg13g2_mux2_2`` that the RTL instantiates, beside its pin, and core_clk's ``sg13g2_buf_16`` root buffer beside its mux, fixed and kept with the nets between them through every later stage, since in release 1.6 the tree builder had moved the core_clk mux 1.3 mm into the lanes and sized it down (run record "Release 1.7: causes"). ``make check_clock_roots`` and the project's sign-off check ``clock_root_check`` compare the routed layout's root cells with the floorplan's record (run S17: 4 cells at their masters and places, 4 nets between them with no other cell). The chip's clock balancing takes the new figures from the views below.

The Liberty views include the insertion delay, so the chip must not add it again. The chip balances its clocks against the views, and the step that writes them, one corner a run, also reports the latency that they contain (``views_latency_slow.txt``, ``views_latency_typ.txt`` and ``views_latency_fast.txt`` in the hand-off). For release 1.8 (run S17's hand-off) these give the mean register latency below, with the earliest and latest register in parentheses:

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - core_clk
     - 2.173 (2.072 to 2.526)
     - 1.384 (1.317 to 1.711)
     - 0.936 (0.887 to 1.231)
   * - rd_clk
     - 1.204 (1.186 to 1.224)
     - 0.761 (0.751 to 0.771)
     - 0.511 (0.500 to 0.518)
   * - wr_clk
     - 1.192 (1.186 to 1.197)
     - 0.748 (0.746 to 0.751)
     - 0.496 (0.491 to 0.501)

The views' latency is lower than sign-off's mean arrival because the views are timed with the clock ports undriven and on the flow's extraction, while sign-off drives every input port with the constraints' driving cell (``sg13g2_buf_2``) and extracts its own parasitics for each corner. In ``wsc_top_slow.lib`` of release 1.8 the arc from ``wr_clk`` to ``wpg_entry[9]`` is 1.78 ns for a rising and 1.77 ns for a falling output at the smallest slew and load, about 1.19 ns of which is the tree, and the setup arcs of ``wpg_addr_valid`` are negative for the same reason (-0.58 ns at the smallest slews, run S17). Release 1.7's arc was 1.73 ns (run S15), release 1.6's 1.79 ns (run S13), release 1.4's 2.49 ns (run S11), with three hold buffers and a ``sg13g2_dlygate4sd3_1`` on the path and 27 of the 33 entry outputs (``wpg_entry`` and ``wpg_entry_valid``) driven by a hold buffer at the pin, and release 1.3's 2.13 ns (run S10). From release 1.7 each output's hold credit is read at the slow and the fast corner and the smaller one taken, so that a hold repair pads a notch output only where it is under its margin at the corner where sign-off reads it (Winnipeg-WSC plan, section Clock roots and closure): none of the 33 entry outputs is driven by a hold buffer or has one on its chain (``make port_hold_count`` in run S17), as in release 1.7, where release 1.6 had 5 and 11. Sign-off's output hold slack of the entry outputs is +0.158 ns in function and +0.079 ns in shift at the fast corner (run S17; +0.159 and +0.082 ns in release 1.7, run S14). The entry leaves the block with +3.920 ns of setup at the slow corner (Table-entry timing at the notch).

Skew schedule
-------------

The SRAM clock pins sit on their own taps of the trees, ahead of the registers of their clock. An offset is the pin's latency less the mean register latency of its clock, both midway between early and late arrival. The specification allows offsets of at most 1.2 ns, each landing within 0.15 ns of its target at the slow corner after routing. The offsets are internal and need nothing from the chip.

The table holds the figures of run S17 from its routed skew report (``reports/skew_schedule_routed.txt``, extracted routed wires, flow extraction). The project's clock check of run S17 found the same largest landing error, 0.076 ns over 20 pins, on the routed layout with the hand-off SPEF, and sign-off timed that layout, offsets included, and passed setup and hold in both modes.

For each pin the report gives the worst setup path at the slow corner, launched from the pin or captured at it, and the worst hold path into the macro inputs that the pin clocks at the fast corner, in both modes. The slack without the offset is that path's slack with the pin's clock arrival moved to the mean register arrival of its clock's tree in the same mode and corner, so a path launched from the pin loses the offset in setup, and a path captured at it gains the offset in setup and loses it in hold. It is a shift of one arrival, not a new timing run. The path that needs the offset most is the one whose slack without the offset is least. The table gives its check, mode and corner, and names its start and end below the hierarchy that they share with the macro.

.. generated: skew-schedule

.. list-table::
   :header-rows: 1

   * - pin
     - clock
     - target (ns)
     - path that needs the offset most
     - slack (ns)
     - slack without the offset (ns)
     - routed slow (ns)
     - routed fast (ns)
     - landing error (ns), 0.15 allowed
   * - ``g_lane[0].u_bank.u_hi.u_macro/A_CLK``
     - core_clk
     - -0.850
     - hold, func and shift, fast: ``older_hi[31]`` to ``A_DIN[31]``
     - +0.358
     - -0.062
     - -0.864
     - -0.420
     - -0.014
   * - ``g_lane[0].u_bank.u_hi.u_macro/B_CLK``
     - core_clk
     - -0.850
     - setup, func, slow: ``B_DOUT[20]`` to ``stored_hi[20]``
     - +0.281
     - -0.583
     - -0.864
     - -0.419
     - -0.014
   * - ``g_lane[0].u_bank.u_lo.u_macro/A_CLK``
     - core_clk
     - -0.850
     - hold, func and shift, fast: ``update_addr[3]`` to ``A_ADDR[3]``
     - +0.466
     - +0.051
     - -0.876
     - -0.416
     - -0.026
   * - ``g_lane[0].u_bank.u_lo.u_macro/B_CLK``
     - core_clk
     - -0.850
     - setup, func, slow: ``B_DOUT[23]`` to ``stored_lo[23]``
     - +0.311
     - -0.564
     - -0.876
     - -0.415
     - -0.026
   * - ``g_lane[1].u_bank.u_hi.u_macro/A_CLK``
     - core_clk
     - -0.850
     - hold, func and shift, fast: ``update_addr[1]`` to ``A_ADDR[1]``
     - +0.318
     - -0.059
     - -0.784
     - -0.377
     - +0.066
   * - ``g_lane[1].u_bank.u_hi.u_macro/B_CLK``
     - core_clk
     - -0.850
     - setup, func, slow: ``B_DOUT[5]`` to ``stored_hi[5]``
     - +0.239
     - -0.545
     - -0.784
     - -0.377
     - +0.066
   * - ``g_lane[1].u_bank.u_lo.u_macro/A_CLK``
     - core_clk
     - -0.850
     - hold, func and shift, fast: ``update_addr[7]`` to ``A_ADDR[7]``
     - +0.432
     - +0.034
     - -0.830
     - -0.398
     - +0.020
   * - ``g_lane[1].u_bank.u_lo.u_macro/B_CLK``
     - core_clk
     - -0.850
     - setup, func, slow: ``B_DOUT[2]`` to ``stored_lo[2]``
     - +0.301
     - -0.530
     - -0.830
     - -0.398
     - +0.020
   * - ``g_lane[2].u_bank.u_hi.u_macro/A_CLK``
     - core_clk
     - -0.850
     - hold, func and shift, fast: ``update_addr[3]`` to ``A_ADDR[3]``
     - +0.311
     - -0.114
     - -0.868
     - -0.425
     - -0.018
   * - ``g_lane[2].u_bank.u_hi.u_macro/B_CLK``
     - core_clk
     - -0.850
     - setup, func, slow: ``B_DOUT[31]`` to ``stored_hi[31]``
     - +0.303
     - -0.565
     - -0.868
     - -0.425
     - -0.018
   * - ``g_lane[2].u_bank.u_lo.u_macro/A_CLK``
     - core_clk
     - -0.850
     - hold, func and shift, fast: ``update_addr[2]`` to ``A_ADDR[2]``
     - +0.415
     - +0.018
     - -0.926
     - -0.397
     - -0.076
   * - ``g_lane[2].u_bank.u_lo.u_macro/B_CLK``
     - core_clk
     - -0.850
     - setup, func, slow: ``B_DOUT[31]`` to ``stored_lo[31]``
     - +0.268
     - -0.657
     - -0.925
     - -0.397
     - -0.075
   * - ``g_lane[3].u_bank.u_hi.u_macro/A_CLK``
     - core_clk
     - -0.850
     - hold, func and shift, fast: ``update_addr[3]`` to ``A_ADDR[3]``
     - +0.341
     - -0.090
     - -0.923
     - -0.432
     - -0.073
   * - ``g_lane[3].u_bank.u_hi.u_macro/B_CLK``
     - core_clk
     - -0.850
     - setup, func, slow: ``B_DOUT[14]`` to ``stored_hi[14]``
     - +0.374
     - -0.549
     - -0.923
     - -0.431
     - -0.073
   * - ``g_lane[3].u_bank.u_lo.u_macro/A_CLK``
     - core_clk
     - -0.850
     - hold, func and shift, fast: ``update_addr[2]`` to ``A_ADDR[2]``
     - +0.391
     - +0.009
     - -0.914
     - -0.383
     - -0.064
   * - ``g_lane[3].u_bank.u_lo.u_macro/B_CLK``
     - core_clk
     - -0.850
     - setup, func, slow: ``B_DOUT[29]`` to ``stored_lo[29]``
     - +0.344
     - -0.569
     - -0.913
     - -0.382
     - -0.063
   * - ``g_table[0].u_table.u_macro/A_CLK``
     - core_clk
     - -0.650
     - setup, func, slow: ``A_DOUT[31]`` to ``u_update.table_data[31]``
     - +0.370
     - -0.337
     - -0.707
     - -0.322
     - -0.057
   * - ``g_table[1].u_table.u_macro/A_CLK``
     - core_clk
     - -0.650
     - setup, func, slow: ``A_DOUT[16]`` to ``u_update.table_data[48]``
     - +0.366
     - -0.309
     - -0.675
     - -0.292
     - -0.025
   * - ``g_table[0].u_table.u_macro/B_CLK``
     - wr_clk
     - -0.500
     - hold, func and shift, fast: ``u_table_port.addr[6]`` to ``B_ADDR[6]``
     - +0.117
     - -0.106
     - -0.515
     - -0.224
     - -0.015
   * - ``g_table[1].u_table.u_macro/B_CLK``
     - wr_clk
     - -0.500
     - hold, func and shift, fast: ``u_table_port.addr[4]`` to ``B_ADDR[4]``
     - +0.223
     - +0.040
     - -0.501
     - -0.183
     - -0.001

Generated by scripts/integration_tables.py from run S17.

.. end generated: skew-schedule

.. generated: skew-unscheduled

Every macro clock pin is scheduled, so the schedule decided against no offset.

Generated by scripts/integration_tables.py from run S17.

.. end generated: skew-unscheduled

In run S17 the largest landing error is 0.076 ns, at the clock pins of lane 2's lo statistics macro, which land early (-0.926 and -0.925 against -0.850 ns) and leave 0.074 ns of the 0.15 ns allowed. That macro's read keeps +0.268 ns of setup. The least read slack of the statistics macros is +0.239 ns, at lane 1's hi macro, whose pins land 0.066 ns late, on the flow's extraction, and the same read is the block's worst setup path in sign-off, at +0.252 ns. Without their offsets the read paths of the statistics macros would fail setup by 0.53 to 0.66 ns, the table reads on the core_clk port into the update unit by 0.31 and 0.34 ns, the hold into the wr_clk pin of table 0 by 0.106 ns, and the hold into the four hi macros of the banks by 0.059 to 0.114 ns. The least hold slack of the block in sign-off is +0.056 ns at the fast corner in shift, from ``scan_in[14]`` into a scan input of the sample FIFO's storage, and +0.057 ns in both modes into ``A_DIN[23]`` of table 1 from the update unit's ``table_wdata[23]``, a hold path that table 1's early core_clk pin creates and one of the schedule's costs. The next least are +0.058 ns in both modes, into scan inputs in the lanes from lane 1's bank registers (run S17's sign-off timing). Release 1.7's figures (run S14) were a largest landing error of 0.065 ns, a least read slack of +0.289 ns and a least hold slack of +0.048 ns, release 1.6's (run S13) 0.075 ns and +0.295 ns, and release 1.4's (run S11) 0.066 ns and +0.218 ns. Where even the least slack without the offset stays positive (``A_CLK`` of the four lo macros and ``B_CLK`` of table 1), the pin needs no offset of its own. The two clock pins of a statistics macro hang on one tap, so ``A_CLK`` takes the offset that the read path of ``B_CLK`` needs, and the two table read pins share the target of their group.

The offsets shrink with the tree at the fast corner. The targets and their reasons by group are in the layout note (Winnipeg-WSC clock trees, routing and hand-off, section Clock trees): the read access of the statistics macros and their input hold, the table read on the core_clk port into the update unit and input hold at that port, and input hold at the wr_clk read port of the table macros.

The specification allows hold buffers up to 2% of the cell area, and they must also absorb the hold paths that the early macro clocks create. The project's hold check counts 384 hold buffers in run S17, as in S16, 3,928.2 um2 or 0.40% of the standard-cell area, against 357 (0.43%) in release 1.7 (run S14), 612 (0.72%) in release 1.6 (run S13), 1,458 (1.58%) in releases 1.4 and 1.5 (run S11) and 907 (0.82%) in release 1.3 (run S10). Every hold repair of the flow mends only the ends under its margin (Winnipeg-WSC clock trees, routing and hand-off, section Hold from release 1.6), and from release 1.7 the clock gates stand at the centroid of their registers, which took the global route's function round from 670 hold buffers to 121 (run record "Runs A1 to A8 and B1 to B5: layouts of release 1.7", run A5). By run S17's stage logs, 249 went in with the clock-tree repair (168 in function, 81 in shift), 128 at global routing (125 and 3) and 7 in the ECO (2 and 5). None of the 33 notch outputs is driven by a hold buffer or has one on its buffer chain (Clocks), as in release 1.7, against 5 and 11 in release 1.6 and 27 and 33 in release 1.5.

Resets and the order of release
-------------------------------

Each domain has its own active-low reset, on the edge of its interface: ``rd_rst_n`` on the west edge, ``wr_rst_n`` on the notch and ``core_rst_n`` on the south edge. A reset is asserted asynchronously and released after two edges of its own clock, so the clock must run for the release to take effect. From release 1.6 the core side of the front end takes ``rd_rst_n`` through a synchronizer on ``core_clk`` and enters and leaves the read-channel reset on ``core_clk`` edges, so ``core_clk`` must also run while ``rd_rst_n`` is low. ``test_mode`` holds every reset inactive. No port accepts a transfer while the logic behind it is in reset. The interface note states what each reset does (Winnipeg-WSC interface, section Resets):

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rd_rst_n`` alone
     - Empties the input FIFO, restarts the delay line fill and clears the classifier's history, on ``core_clk`` edges from the second or third after the fall. Every word is measured whole or not at all, wherever the fall lands in the ``core_clk`` cycle, and the counters agree with the words and edges taken. Measurement state, statistics and counters are kept. ``rd_rst_n`` must stay low for at least six ``core_clk`` cycles while ``core_clk`` runs. The first word taken after the release is the one on the third ``rd_clk`` edge (the fourth if the rise meets the first edge's recovery window).
   * - ``core_rst_n`` alone
     - Stops measurement, clears counters, registers and pending commands, empties the input FIFO and restarts the delay line fill. ``pkt_in_ready`` is low during the reset and on the first three ``core_clk`` edges after it, so a waiting command word is taken on the fourth. Statistics, table contents, the active table, a pending swap, the table-loaded state and the shadow-incomplete flag are kept. A SWAP or UPDATE taken in the last cycles before the reset may be lost or take effect, and STATUS shows which. The first read-channel word taken after the release is the one on the third ``rd_clk`` edge.
   * - ``wr_rst_n`` alone
     - ``wpg_entry_valid`` goes low, and addresses sampled during the reset and on the two ``wr_clk`` edges after the release get no answer. The active table, a pending swap, the record that a table was put into service and the shadow-incomplete flag are kept, and the active table and that record always change together. A swap that was due on the first ``wr_clk`` edge after the fall is still taken on it. Otherwise a pending swap waits for four low samples of ``wpg_addr_valid`` from the third ``wr_clk`` edge after the release, and is taken on the seventh edge at the earliest.
   * - ``core_rst_n`` and ``wr_rst_n`` together
     - Also returns the table handshake to its start (table 0 active, no swap pending, no table loaded, shadow-incomplete flag clear). Both tables keep their contents. ``wpg_entry_valid`` stays low until firmware has loaded a table and swapped. Both resets must be low together for at least 10 ns.

What firmware must handle changed in release 1.6 (Winnipeg-WSC interface, section Resets). Measurement no longer needs to be stopped before ``rd_rst_n`` for exact statistics. After a core reset that cut an update pass or a TABLE_WRITE short, SWAP is refused with status 5 (INCOMPLETE) and STATUS bit 8 reads 1 until a complete pass or a TABLE_WRITE of 256 entries has rewritten the shadow, so firmware no longer has to remember whether a core reset may have met a pass, but it must handle the new status and run UPDATE or the full TABLE_WRITE before SWAP. After a joint reset the flag is clear whatever the shadow holds, so the first SWAP after a joint reset, as after power-up, must follow a complete pass or a TABLE_WRITE of 256 entries.

After a reset of ``wr_clk`` the first address that can be answered is the one sampled on the third ``wr_clk`` edge after the release, so ``wpg_entry_valid`` rises on the fifth edge at the earliest. The write pulse generator must also hold ``wpg_addr_valid`` low for four ``wr_clk`` cycles before the first address of a write (Winnipeg-WSC interface, section Table port).

The interface note puts no condition on the order in which the resets are released, and the chip may release them in any order. In the RTL the table handshake is held in reset while ``core_rst_n`` and ``wr_rst_n`` are both low, and each domain releases it two edges of its own clock after either rises. The registers kept through a reset of one side load in pairs, the table select with the record of a taken swap on ``wr_clk`` and the swap request with the table-loaded flag on ``core_clk``. From release 1.8 each pair loads on registers that only the joint reset clears, ``gap_ready`` and ``last_valid`` on ``wr_clk`` and the packet unit's swap strobe on ``core_clk``, so a reset of one side alone cannot split a pair (Winnipeg-WSC plan, section Swap and table handshake). At power-on the chip must assert all three at once, since only ``core_rst_n`` and ``wr_rst_n`` together set the table handshake to its start. Sign-off bounds each reset's flight to its synchronizers to one core period, 5.882 ns from release 1.4 (6.45 ns up to release 1.3), and checks no hold at the reset ports, so the chip drives them as asynchronous inputs. In release 1.8 the tightest of these paths, ``core_rst_n`` into the front end's rd_clk synchronizer, has +1.851 ns of slack at the slow corner (run S17's sign-off timing), against +3.693 ns in release 1.7 (run S15), +2.916 ns in run S13 and +3.078 ns in run S11. The path from the south edge passes 21 buffers, and why it came out 1.84 ns later than release 1.7's was not traced. Behind the synchronizers the released core reset is timed as a core_clk path, and its least recovery slack is +0.256 ns at the slow corner, from ``u_core_reset_sync`` into lane 0's bank registers (run S17). From release 1.6 ``rd_rst_n`` also reaches the first stage of the core_clk synchronizer as data under the same bound. The other figures of this section are counted in edges of each domain's own clock and do not depend on the core period.

Table-entry timing at the notch
-------------------------------

The write pulse generator reads one table entry per address, and the entry must arrive within 4 ``wr_clk`` cycles of its address, because the mark cannot wait. Inside the block the address passes three clocked stages (address register, SRAM read, output register), which leaves no cycle to spare:

.. list-table::
   :header-rows: 1

   * - ``wr_clk`` edge
     - what happens
   * - k - 1
     - the generator launches ``wpg_addr_valid`` and ``wpg_addr``
   * - k
     - the block's address registers sample them
   * - k + 1
     - the table macro's read port, clocked 0.5 ns early, reads the entry
   * - k + 2
     - the entry registers take it, and ``wpg_entry_valid`` and ``wpg_entry`` change
   * - k + 3
     - the generator captures the entry

Both sides are budgeted at 2.7 ns on ``wr_clk``, counted from the mean clock arrival at the block's registers: input delay 2.7 ns for ``wpg_addr_valid`` and ``wpg_addr``, output delay 2.7 ns for ``wpg_entry_valid`` and ``wpg_entry``. The routed slack of each stage in the function mode, from sign-off's timing (``build/signoff/wsc_top/timing/func/CORNER/``):

.. generated: table-entry

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - setup, fast (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - input ports to the address registers
     - +3.898
     - +4.351
     - +2.929
     - +2.764
   * - address and table-select registers to the table macros' read port
     - +4.176
     - +6.164
     - +0.351
     - +0.103
   * - table read and read-valid register to the entry registers
     - +0.570
     - +4.832
     - +0.605
     - +0.217
   * - entry registers to the output ports
     - +3.920
     - +4.357
     - +0.462
     - +0.158

Generated by scripts/integration_tables.py from run S17.

.. end generated: table-entry

Every stage is launched and captured on ``wr_clk``, so these figures hold at its period of 7.57 ns and do not depend on the core period. The tightest stage is the SRAM read at the slow corner (``g_table[1]`` ``B_DOUT[24]`` to the register of ``wpg_entry[24]``, run S17). The constraints give the inputs one delay of 2.7 ns for both minimum and maximum, so the input hold slack assumes that the generator's outputs do not change before 2.7 ns after the clock. With a minimum input delay of 0 the fast-corner hold slack would be +0.064 ns (+0.032 ns in release 1.7, +0.054 ns in release 1.6). The output hold is checked against a minimum output delay of 0.

Test
----

Every flop is a mux-D scan flop on one of sixteen chains from ``scan_in[i]`` to ``scan_out[i]``. A chain stays within one clock tree, so it needs no lockup latch. The chains, from ``build/wsc_top/scan_chains.txt`` of run S17:

.. generated: scan-chains

.. list-table::
   :header-rows: 1

   * - chain
     - scan input and output
     - clock domain
     - flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - core_clk
     - 523
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - core_clk
     - 523
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - core_clk
     - 523
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - core_clk
     - 523
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - core_clk
     - 523
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - core_clk
     - 523
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - core_clk
     - 523
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - core_clk
     - 523
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - core_clk
     - 523
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - core_clk
     - 523
   * - 10
     - ``scan_in[10]``, ``scan_out[10]``
     - core_clk
     - 523
   * - 11
     - ``scan_in[11]``, ``scan_out[11]``
     - core_clk
     - 523
   * - 12
     - ``scan_in[12]``, ``scan_out[12]``
     - core_clk
     - 524
   * - 13
     - ``scan_in[13]``, ``scan_out[13]``
     - rd_clk
     - 334
   * - 14
     - ``scan_in[14]``, ``scan_out[14]``
     - rd_clk
     - 335
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - wr_clk
     - 57

Generated by scripts/integration_tables.py from run S17.

.. end generated: scan-chains

In shift every chain runs on ``scan_clk`` at up to 50 MHz through the three clock muxes, so the longest chain, 12, loads in 524 cycles (10.5 us, run S17). The scan pins are on the south edge under the front end (Outline and pins). ``test_mode`` is static. At 1 it selects ``scan_clk`` at every clock root, holds every reset inactive and lets ``scan_out`` follow the chains. While it is 0, ``scan_out`` is held low. ``scan_en`` at 1 makes every flop take its scan input. The shift mode budgets ``scan_in`` and ``scan_out`` at 5.0 ns on ``scan_clk``, and the functional ports keep their budgets counted from ``scan_clk``. In run S17 shift met setup with +12.020 ns at the slow corner and hold with +0.056 ns at the fast corner (+11.803 and +0.048 ns in release 1.7, run S14), and the project's scan shift simulation on the routed netlist passed through all sixteen chains (7,526 flops, every bit at its chain's length). The 90 spare flops are on no chain (Spare cells).

Sign-off times two modes, function and shift, as the specification names them. A capture mode was not timed. The SRAMs have no BIST connection, and their BIST inputs are tied off.

Spare cells
-----------

The block carries 90 groups of spare cells for a fix in metal only. Every spare's name starts with ``spare_``, in the form ``spare_g<NNN>_<function>_<k>`` (for example ``spare_g042_nand2_1``), and the nets that tie their inputs are ``spare_g<NNN>_tie_<k>``. The spares are in the routed database, the DEF and every netlist view, so LVS sees them. Each group holds the same 18 cells:

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - per group
   * - inverter
     - ``sg13g2_inv_1``
     - 2
   * - NAND2, NOR2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
   * - AOI22, AOI21, OAI21
     - ``sg13g2_a22oi_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
   * - XNOR2
     - ``sg13g2_xnor2_1``
     - 1
   * - 2:1 mux
     - ``sg13g2_mux2_1``
     - 1
   * - buffer
     - ``sg13g2_buf_2``
     - 1
   * - scan flop with active-low reset
     - ``sg13g2_sdfrbpq_1``
     - 1
   * - constant one (spare)
     - ``sg13g2_tiehi``
     - 1
   * - constant zero, holding the spare inputs
     - ``sg13g2_tielo``
     - 4

The make-up and the choice of sites are derived in the floorplan note (Winnipeg-WSC floorplan and placement, section Spare cells). The groups cover the L's standard-cell area, the channels between the macro bars and the east band included, and ``build/wsc_top/reports/spare_groups.txt`` gives each group's lower-left corner. From release 1.3 each release places the 90 groups anew with the rest of its layout. Every design cell has a spare of each function within 150 um Manhattan: in run S17 the largest distance is 144.9 um (the scan flop), the 99th percentile at most 120.2 um, and the spares take 1.95% of the standard-cell area (``make spare_check``). The largest distance was 144.2 um in release 1.7 (run S14), 144.7 um in release 1.6 (run S13) and 144.9 um in release 1.4 (run S11).

Every spare input is held low by a tie-low cell of its own group, and every output is open. The flop's clock, data, scan and reset inputs are all low, so it sits in reset with its output at 0, on no clock tree and on no scan chain. Sign-off judges the spares with the rest of the netlist, and none of its checks needed an entry for them.

A fix takes a spare up in metal as follows:

- Choose the nearest group with an unused cell of the function. A spare is unused while its output has no load.
- Take the dont-touch mark off the cell and the tie nets that the fix changes, since the flow set it so that repair leaves the spares alone.
- Move each input that the fix needs from its tie net to the functional net, leave the other inputs tied, and connect the output to its loads.
- For the flop, connect the clock pin to a leaf net of its domain's tree near the group, the reset pin to the domain's synchronized reset, and the data input. It stays off the scan chains unless the fix also cuts a link of a chain of the same domain and adds the flop there, with ``SCE`` on the ``scan_en`` tree.
- Reroute only the touched nets and time both modes at both corners again. A new path into the flop may need a spare buffer for hold.

The base layers stay as they are, and only wiring and vias change.

Every spare is unused in release 1.8, as in releases 1.3 to 1.7. Release 1.2 made STATUS bit 7 in metal from six spares on release 1.1's layout (run record "Run S9: release 1.2"). From release 1.3 the bit is ordinary logic of the update and packet units, synthesized and placed with the rest. In run S17 the spare check finds all 1,620 spares with their inputs tied and their outputs open.

Metal density
-------------

The block is handed over without metal fill, and the chip adds it. The kit's density rules were not run on release 1.8's GDS, which carries no fill either, so the figures below are release 1.7's and older and were not measured again on release 1.8. They ran on release 1.7's GDS in the release checkout of run S14, after the run (``make signoff_density``, from ``signoff/wsc_top_density.toml``: the kit's main and density rules), and release 1.7's block alone failed them as the table gives. The failing windows are run S14's, the same counts layer by layer as run S13's. The global figures and the lowest windows are run S13's, on release 1.6's GDS: run S14's record keeps the failing rules and their counts only. The deck measures each layer against the bounding box, 3,479,131 um2, of which the empty notch is 13%, and in windows of 800 x 800 um at a 400 um step, 21 windows over the block. A window fails below 25% on Activ and on Metal1 to Metal5 (AFil.g2 and the MnFil.h rules).

.. list-table::
   :header-rows: 1

   * - layer
     - global density
     - global limit
     - windows failing, of 21
     - lowest window
   * - Activ
     - 30.60%
     - 35 to 55%
     - 6
     - 13.20%
   * - GatPoly
     - 16.58%
     - at least 15%
     - passes; no window rule
     -
   * - Metal1
     - 30.65%
     - 35 to 60%
     - 6
     - 12.89%
   * - Metal2
     - 15.99%
     - 35 to 60%
     - 21
     - 10.79%
   * - Metal3
     - 18.88%
     - 35 to 60%
     - 15
     - 11.84%
   * - Metal4
     - 16.89%
     - 35 to 60%
     - 17
     - 11.71%
   * - Metal5
     - 12.63%
     - 35 to 60%
     - 21
     - 6.56%
   * - TopMetal1
     - 4.94%
     - 25 to 70%
     - no window rule
     -
   * - TopMetal2
     - 0 (none drawn; the chip's layer)
     - 25 to 70%
     - no window rule
     -

Run S14, density rules on release 1.7's GDS, 583 s: the failing rules and windows. Run S13, density rules on release 1.6's GDS, 14:07 to 14:16 (the density deck on one core, 7 minutes): the global figures and lowest windows. Run S11 on release 1.4's GDS gave the same failing rules, with 16 failing Metal4 windows.

The failing rules are AFil.g, AFil.g2, M1.j, M1Fil.h, M2.j to M5.j, M2Fil.h to M5Fil.h, TM1.c and TM2.c. No maximum rule and no slit rule fails. Over the L alone, without the notch, the global figures would be 1.15 times as high, which brings Activ and Metal1 to about 35.2%, just over their limit, and leaves the other layers well under theirs. Release 1.3's GDS gave the same failures with the same window counts (run S10), within 0.13 points of every global figure and 0.25 points of every lowest window. The kit's main rules, which ran in the same pass, found no marker.

The kit's filler script draws fill only inside a seal ring (its fill region is the inside of the ``EdgeSeal`` layer), and the block has none, so the fill is left to the chip's assembly, inside the chip's seal ring.

Open items
----------

``signoff/pending`` lists what the last sign-off run did not pass, and the README says whether the block is signed off. Known open points:

- The router's own checker reports 44 markers in release 1.8's layout (run S17's routing reports), as in every release since run S8, one where each notch pin meets the L's edge on Metal2, because it treats the area outside the die as an obstruction. Sign-off's routing check and DRC find none. The pins stay on the edge so that the chip can join them there, and ``signoff/pending`` lists the markers for the flow check in CI (run record Notch pins and the router's markers).
- Sign-off run S17 ran the kit's main DRC rules only (590 rules, no marker). The main and extra rules ran apart from it on the same layout in the release checkout (``make signoff_full_drc``): all 862 rules, no marker (run S17, as in release 1.7's run S14). DRC and LVS do not look inside the SRAM macros, which are the kit's black boxes, and sign-off's crossing check does not see the crossing of the table contents inside the table macros.
- Release 1.7's block failed the kit's density rules, since it has no fill, and release 1.8's GDS, also without fill, was not checked against them (Metal density).
- The kit has no SRAM Liberty at -40 C. The fast corner (1.32 V, -40 C) reads the SRAM's 1.32 V, -55 C model, in the flow, in sign-off and in ``wsc_top_fast.lib``.
- The IR drop figures of run S17 rest on ideal supplies at every TopMetal1 pin shape, with no chip bump positions (Static IR drop). Release 1.8's whole-run peaks stand beside core_clk branch buffers and skew taps, and its window's VDD drop is twice release 1.7's, which was not traced. The whole-run VDD drop fell from 3.44 mV in run S10 to 1.61 mV in run S11 at more power, which was not traced. The measuring window's figures come from ``make power_measure`` on the release run's layout, in the release checkout.
- The power figure of run S17 (36.87 mW at the typical corner, core_clk at 5.882 ns) comes from the workload's activity without cell delays, so glitch power is left out. Sign-off prices each bank macro's port B reads as if ``B_MEN`` and ``B_REN`` were independent, although they are one net, so the workload figure is about 1.0 mW low (Power). The measuring window (86.83 mW) and idle (19.54 mW) figures of run S17 are from runs on the same layout in the release checkout, at the typical corner only.
- Five of sign-off's mutants survive in run S17, within the bars: 28 of 30 caught, and 17 of 20 control mutants (18 of 20 in release 1.7, run S14). Survivor 4, ``u_front_rd_core_reset_sync.stage2`` never reset, differs at the ports only for a core reset while ``rd_clk`` is stopped, which sign-off's bench runs never do; the case ``core_reset_rd_stopped`` of ``make sim-extra`` kills the same fault as a line mutant. Survivor 101, a control mutant that inverts ``carry[3]`` in the overflow logic of lane 2's edge counter, survives because the testbench does not reach the saturation of the 32-bit counters. Survivor 10 (``state == POWER_SUM`` stuck at 1 in the logic of ``u_update.power_error``), which writes the power error on every cycle, changes no output. Survivor 105 is on release 1.3's power lines and only undoes a saving: lane 2's configuration gate stays open (``copies_differ`` stuck at 1), which the bench's mutants of those lines list as equivalent (Winnipeg-WSC testbench, section Power changes of release 1.3). Survivor 102, the one new in release 1.8, is a control mutant of the table port's gap counter (``u_table_port.quiet_count[0]`` stuck at 1), with which a pending swap is taken after three low samples of ``wpg_addr_valid`` instead of four. None of sign-off's twelve bench runs presents so short a gap while a swap is pending, and the run ``short_gaps`` of ``make sim-swap-reset`` kills it. The bench also bounds the 32-cycle drain after STOP only to 27 to 36 cycles (Winnipeg-WSC testbench, section Known weaknesses).
- Sign-off's ``rtl`` check rests 648 of its 25,737 compare points on 20,000 random cycles in run S17 (645 of 25,731 in run S14, 648 in run S13, 635 of 25,698 in run S11), as in every release. The project's equivalence job in the same run proved the routed netlist equal to the RTL, with ``scan_en`` held at 0.
- In each domain one register of the table swap samples logic that a reset of that side clears at once: ``gap_ready`` on ``wr_clk`` and the packet unit's swap strobe on ``core_clk`` (Winnipeg-WSC plan, section Swap and table handshake). Both registers of the pair behind it take the value that it settles to, so each rests on settling within a cycle when a reset falls just before its edge. A zero-delay simulation cannot show this, and the swap checker is bound on the RTL only, not on the netlists.
- Open from release 1.7 and still open in release 1.8 (Winnipeg-WSC design review, rows X4, X9 and X11): the enables of the clock gates are not ends of the placement's and the global route's setup repair, only of the ECO's clock-gating round on the routed layout; each output's hold credit is one value, the smaller of the two corners', where a timing run per corner would read each exactly; and no ECO step may move or resize a clock-root cell, so a root cell's fix needs a new layout.
