Winnipeg-WSC integration notes
==============================

``wsc_top`` is handed over as one flat hard block. These notes say what the chip needs to place it, feed it, time it and test it. Port functions and timing rules are in the interface note (Winnipeg-WSC interface).

The figures below come from release run S10 of release 1.3 (commit 6f6949b) unless the text names another run. S10 ran ``make signoff`` in a clean checkout of the commit made by ``scripts/release_build.sh``, ended ``SIGNOFF PASS wsc_top: 31 passed; not applicable: rebuilt, levels, faults`` and passed the project's own checks (run record "Run S10: release 1.3"). Release 1.3 starts from release 1.2 (commit f2e1034, run S9), which is frozen for it: the outline, the pins, the pin order and the ports are release 1.2's, and sign-off's ``frozen`` check compared them with release 1.2's routed layout, rebuilt from its own commit in the same run. The cells, the clock tree and the wiring are new. Release 1.3 synthesizes the RTL with the power changes (Winnipeg-WSC plan, section Power) and runs the whole flow from it, with the clock trees built while the spare groups are placed, not locked. Release 1.2 was release 1.1's layout with STATUS bit 7 added in metal and vias only, and release 1.1 was release 1.0 with spare cells and decap. The routed design is in ``build/wsc_top`` of the release checkout and the sign-off results are in ``build/signoff/wsc_top``.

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

Since commit 9888d63 the LEF abstract has the bounding box as its SIZE, and an OVERLAP layer gives the L. Its obstructions cover only the L on the layers up to TopMetal1, each pin cut out by its layer's spacing, so nothing of the block is in the notch on any layer and TopMetal2 is free for the chip. ``scripts/check_abstract.py`` holds the built LEF to this (the flow removes a LEF that fails). Run S10 built the abstract from its routed layout, and the check passed with 434 obstructions on 10 layers, none in the notch, and the 44 notch pins on its edge, the same counts as release 1.2's in run S9. Sign-off's ``frozen`` check found the pins, pin order, ports and outline unchanged. ``make handoff`` in run S10's checkout compared every view with release 1.2's (``views_against_release_1.2.txt`` in the hand-off): the abstract keeps its size, every pin's shape, direction and use, and its obstructions, and differs in the antenna figures of 219 pins, each listed there; the Liberty, netlist, SPEF and SDC views are renewed.

``make handoff`` collects the hand-off afresh into ``build/wsc_top/handoff``: the routed database (``final.odb``, ``final.def``), every view above, the clock latency at the registers for each corner (``views_latency_slow.txt``, ``views_latency_typ.txt``, ``views_latency_fast.txt``) and the routed skew schedule (``skew_schedule_routed.txt``). Its ``manifest.txt`` lists every file with its size in bytes and its SHA-256, and names the commit that the folder was collected from, with any uncommitted changes of the working tree. From release 1.3 it also holds ``views_against_release_1.2.txt``. In run S10 it held 16 files and named commit 6f6949b with a clean working tree.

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

Generated by scripts/integration_tables.py from run S10.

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

Generated by scripts/integration_tables.py from run S10.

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

Generated by scripts/integration_tables.py from run S10.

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

Generated by scripts/integration_tables.py from run S10.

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

Generated by scripts/integration_tables.py from run S10.

.. end generated: supply

The straps run from about y = 7 um to about y = 1221 um, inside the core margins. The twelve straps of each net east of x = 1886.88 um stop at y = 735.88 um, under the notch.

The Metal1 rails of the rows connect straight to the TopMetal1 straps through via stacks. Each SRAM macro has its own horizontal Metal5 straps across its width, 3.0 um wide, five on VDD and six on VSS, each net at a 24 um pitch and the two nets 12 um apart (50 VDD and 60 VSS straps over the ten macros). They join the macro's Metal4 supply stripes (``VDD!``, ``VDDARRAY!``, ``VSS!``) to TopMetal1. There are no other Metal5 straps.

TopMetal2 belongs to the chip, and the block draws nothing on it. The chip's grid joins the block by vias from its TopMetal2 straps down to the TopMetal1 pins, and its straps should cross every TopMetal1 strap of both nets.

Decap
~~~~~

Every free row site holds a decap or fill cell. The fill takes ``sg13g2_decap_8`` first, then ``sg13g2_decap_4``, and only the gaps narrower than that get ``sg13g2_fill_2`` and ``sg13g2_fill_1``. It goes in before detailed routing. In run S10 the block holds 39,253 ``sg13g2_decap_8`` and 10,331 ``sg13g2_decap_4``, 1,577 pF between VDD and VSS at the typical corner by the small-signal capacitance of each cell (35.47 and 17.92 fF, from the kit's cell netlists, ``flow/decap_capacitance.txt``). Of the 1,500 cells that drive clock nets (tree buffers, the three clock muxes and the 68 clock gates), all but 16 have decap within 10 um of their edges, with a median of 569 fF each. The rows within 20 um of a macro edge, only 15,494 um2 because of the 10 um row cut and the 40 um pin-side blockages, carry 1.028 fF per um2 of row area against 0.942 elsewhere (``make decap_report``). The decap cells are in the netlist view, without signal pins, so that LVS of the chip finds their devices.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% static drop per rail, and in a hierarchy the drops of the levels add. The block's share, from the IR analysis of sign-off run S10 (``build/signoff/wsc_top/ir``) at the typical corner (1.2 V) with the workload's 31.85 mW:

.. list-table::
   :header-rows: 1

   * - rail
     - block drop
     - share of 1.2 V
     - left to the chip of the 36 mV limit
   * - VDD
     - 3.44 mV
     - 0.287%
     - 32.6 mV (2.713%)
   * - VSS
     - 1.42 mV
     - 0.118%
     - 34.6 mV (2.882%)

The largest drop is on VDD at the east end of a front-end row beside the lane 1 bank (x = 349 um, y = 578 um), among the dispatcher's lane-sample registers and a ``sg13g2_buf_16`` buffer of the core_clk tree. The row is cut short by the macro, and the nearest VDD strap with vias down to its rail is about 60 to 70 um to the west. On VSS it is at the first buffer of the core_clk tree and the skew taps beside it (x = 1578 um, y = 431 um). The VDD drop is 1.14 mV more than release 1.2's 2.30 mV (run S9), although the block draws less than half the power. The drop is local to that row end, which the new placement filled differently, and we have not traced it further. The block figure rests on one assumption about the source: every TopMetal1 pin shape of each net (37 per net) is taken as an ideal supply over its whole length. The chip's analysis must therefore reach down to these straps, including the drop along each strap between the chip's vias, and keep its own drop within the 2.71% that remains. The chip's bump positions were not available, so no analysis from the bumps through both levels has been made.

Power
-----

Sign-off's power check gives the block's power at the typical corner (1.20 V, 25 C) with extracted parasitics, from the activity of the locked ``workload`` run of the testbench on the routed netlist: a sustained 16x 2T tone of 1,400 words at four edges a word, with the configuration before it and the readout of every counter and all statistics after it (54.0 us). Idle is the run ``idle`` on the same layout (``make power_idle``): the block configured as for the workload and measuring, every clock running, no stream, from 5 to 25 us of the run. Both leave glitches out. ``make power_breakdown`` groups the power check's instance table by cell group, SRAM port and unit (run record "Run S10: release 1.3", section Power).

.. list-table::
   :header-rows: 1

   * - group
     - workload (mW)
     - idle (mW)
   * - register cells (7,513)
     - 17.14
     - 9.78
   * - clock network (1,500 cells: tree buffers, skew taps, clock muxes, 68 clock gates)
     - 8.66
     - 6.59
   * - SRAM macros (ten)
     - 3.26
     - 0.63
   * - other logic, spares and decap
     - 2.80
     - 0.04
   * - total
     - 31.85
     - 17.03

Release 1.2 drew 75.55 mW at the workload and 70.68 mW at idle (run record "Run P0: power at the workload and at idle"). Release 1.3 puts 64 clock gates on registers that load rarely or one word at a time, beside the lanes' four pipeline gates, and its banks skip the SRAM accesses whose result is replaced (Winnipeg-WSC plan, section Power). Each bank macro now takes 0.36 writes and 0.18 reads per edge of the workload, against 1.18 and 1.73. By unit, the four statistics banks draw about 3.8 mW each at the workload and 3.0 mW at idle, most of it in their read-data and forwarding registers, which stay on the free-running clock so that nothing but a flop sits behind the macro output. Leakage is 0.049 mW in all.

The supply current at the workload is therefore about 26.5 mA at 1.20 V, and 14.2 mA at idle. The static IR drop at the workload is given in Static IR drop above.

Clock network
~~~~~~~~~~~~~

The clock trees of release 1.3 are built while the spare groups are placed, not locked, and the spares are put back and locked before legalization. With the spares locked, as in releases 1.1 and 1.2, the tree builder took them as obstructions and built a weaker root chain further from the ``core_clk`` pin, which made the core_clk registers about 0.49 ns later than in release 1.0 (run record "Run C1: the later core_clk tree of release 1.1"). In run S10 the test clock mux at the core_clk root is a ``sg13g2_mux2_2`` again, as in release 1.0, where releases 1.1 and 1.2 had a ``sg13g2_mux2_1``. Each new clock gate has a tree of its own below it.

.. list-table::
   :header-rows: 1

   * - core_clk, slow corner
     - S9 (release 1.2)
     - S10 (release 1.3)
   * - mean arrival at the registers, sign-off (ns)
     - 2.544
     - 2.035
   * - insertion delay and skew, project clock check (ns)
     - 2.470, 0.175
     - 2.030, 0.204
   * - clock network cells, all clocks
     - 1,245
     - 1,500, 68 of them clock gates
   * - clock network power at the workload (mW)
     - 16.38
     - 8.66

The clock network has 255 more cells than release 1.2's and draws about half its power, since the gates stop most of the trees below them for most of the workload.

Clocks
------

Each functional clock enters through a clock mux that selects ``scan_clk`` when ``test_mode`` is 1. ``core_clk`` (6.45 ns) and ``scan_clk`` (20.0 ns, shift only) enter on the south edge, ``rd_clk`` (7.57 ns) on the west edge and ``wr_clk`` (7.57 ns) on the notch. Port budgets count from the mean clock arrival at the registers of the port's clock. Insertion delay below is that mean arrival, and skew is the spread of the register arrivals within the domain, both from sign-off's timing of the run (``build/signoff/wsc_top/timing``):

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
     - 6,791
     - 2.035
     - 2.138
     - 0.878
     - 0.206 and 0.107
   * - rd_clk
     - func
     - 667
     - 1.365
     - 1.380
     - 0.582
     - 0.043 and 0.022
   * - wr_clk
     - func
     - 55
     - 1.255
     - 1.260
     - 0.516
     - 0.007 and 0.003
   * - scan_clk
     - shift
     - 7,513
     - 3.076
     - 3.188
     - 1.279
     - 0.283 and 0.127

Generated by scripts/integration_tables.py from run S10.

.. end generated: clocks

The three functional clocks stay inside the specification's insertion delay targets (3.0 ns for core_clk, 2.7 ns for rd_clk and wr_clk). Even the latest register at the slow corner is clocked at 2.138, 1.380 and 1.260 ns. The specification allows 0.6 ns of skew within a domain, apart from the scheduled offsets, and the largest spread in run S10 is 0.283 ns, that of scan_clk at the slow corner. The scan_clk figures cover all 7,513 registers in shift, which hang on the three functional trees behind their clock muxes. The skew schedule below is measured on the flow's own extraction of run S10, which gives 1.918, 1.325 and 1.231 ns of mean register arrival at the slow corner for the three functional clocks.

Against release 1.2 (run S9) the core_clk registers arrive 0.51 ns earlier (2.035 against 2.544 ns), because the trees are now built with the spare groups placed (Power, section Clock network). The rd_clk registers arrive 0.33 ns later (1.365 against 1.037 ns): most of them are the input FIFO's words, which now sit behind their clock gates, a level deeper in the tree. wr_clk moved by 0.03 ns. The chip's clock balancing takes the new figures from the views below.

The Liberty views include the insertion delay, so the chip must not add it again. The chip balances its clocks against the views, and the step that writes them also reports the latency that they contain (``views_latency_slow.txt``, ``views_latency_typ.txt`` and ``views_latency_fast.txt`` in the hand-off). For run S10 these give the mean register latency below, with the earliest and latest register in parentheses:

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - core_clk
     - 1.850 (1.757 to 1.962)
     - 1.196 (1.135 to 1.259)
     - 0.814 (0.771 to 0.855)
   * - rd_clk
     - 1.272 (1.238 to 1.286)
     - 0.812 (0.790 to 0.820)
     - 0.552 (0.541 to 0.557)
   * - wr_clk
     - 1.117 (1.115 to 1.121)
     - 0.705 (0.702 to 0.706)
     - 0.474 (0.473 to 0.476)

The views' latency is lower than sign-off's mean arrival because the views are timed with the clock ports undriven and on the flow's extraction, while sign-off drives every input port with the constraints' driving cell (``sg13g2_buf_2``) and extracts its own parasitics for each corner. In ``wsc_top_slow.lib`` of run S10 the arc from ``wr_clk`` to ``wpg_entry[9]`` is 2.13 ns at the smallest slew and load, about 1.12 ns of which is the tree, and the setup arcs of ``wpg_addr_valid`` are negative for the same reason.

Skew schedule
-------------

The SRAM clock pins sit on their own taps of the trees, ahead of the registers of their clock. An offset is the pin's latency less the mean register latency of its clock, both midway between early and late arrival. The specification allows offsets of at most 1.2 ns, each landing within 0.15 ns of its target at the slow corner after routing. The offsets are internal and need nothing from the chip.

The table holds the figures of run S10 from its routed skew report (``reports/skew_schedule_routed.txt``, extracted routed wires, flow extraction). The project's clock check of run S10 found the same offsets on the routed layout, and sign-off timed that layout, offsets included, and passed setup and hold in both modes.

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
     - -0.700
     - hold, func and shift, fast: ``older_hi[31]`` to ``A_DIN[31]``
     - +0.311
     - -0.019
     - -0.701
     - -0.330
     - -0.001
   * - ``g_lane[0].u_bank.u_hi.u_macro/B_CLK``
     - core_clk
     - -0.700
     - setup, func, slow: ``B_DOUT[6]`` to ``stored_hi[6]``
     - +0.413
     - -0.287
     - -0.701
     - -0.330
     - -0.001
   * - ``g_lane[0].u_bank.u_lo.u_macro/A_CLK``
     - core_clk
     - -0.700
     - hold, func and shift, fast: ``update_x[0]`` to ``A_DIN[0]``
     - +0.435
     - +0.117
     - -0.725
     - -0.319
     - -0.025
   * - ``g_lane[0].u_bank.u_lo.u_macro/B_CLK``
     - core_clk
     - -0.700
     - setup, func, slow: ``B_DOUT[27]`` to ``stored_lo[27]``
     - +0.354
     - -0.370
     - -0.724
     - -0.319
     - -0.024
   * - ``g_lane[1].u_bank.u_hi.u_macro/A_CLK``
     - core_clk
     - -0.700
     - hold, func and shift, fast: ``older_hi[31]`` to ``A_DIN[31]``
     - +0.251
     - -0.029
     - -0.662
     - -0.280
     - +0.038
   * - ``g_lane[1].u_bank.u_hi.u_macro/B_CLK``
     - core_clk
     - -0.700
     - setup, func, slow: ``B_DOUT[5]`` to ``stored_hi[5]``
     - +0.330
     - -0.332
     - -0.662
     - -0.280
     - +0.038
   * - ``g_lane[1].u_bank.u_lo.u_macro/A_CLK``
     - core_clk
     - -0.700
     - hold, func and shift, fast: ``update_x[0]`` to ``A_DIN[0]``
     - +0.431
     - +0.124
     - -0.696
     - -0.307
     - +0.004
   * - ``g_lane[1].u_bank.u_lo.u_macro/B_CLK``
     - core_clk
     - -0.700
     - setup, func, slow: ``B_DOUT[21]`` to ``stored_lo[21]``
     - +0.341
     - -0.356
     - -0.696
     - -0.307
     - +0.004
   * - ``g_lane[2].u_bank.u_hi.u_macro/A_CLK``
     - core_clk
     - -0.700
     - hold, func and shift, fast: ``update_addr[4]`` to ``A_ADDR[4]``
     - +0.143
     - -0.148
     - -0.670
     - -0.291
     - +0.030
   * - ``g_lane[2].u_bank.u_hi.u_macro/B_CLK``
     - core_clk
     - -0.700
     - setup, func, slow: ``B_DOUT[19]`` to ``stored_hi[19]``
     - +0.368
     - -0.302
     - -0.670
     - -0.291
     - +0.030
   * - ``g_lane[2].u_bank.u_lo.u_macro/A_CLK``
     - core_clk
     - -0.700
     - hold, func and shift, fast: ``update_addr[1]`` to ``A_ADDR[1]``
     - +0.356
     - +0.079
     - -0.685
     - -0.276
     - +0.015
   * - ``g_lane[2].u_bank.u_lo.u_macro/B_CLK``
     - core_clk
     - -0.700
     - setup, func, slow: ``B_DOUT[10]`` to ``stored_lo[10]``
     - +0.362
     - -0.323
     - -0.685
     - -0.276
     - +0.015
   * - ``g_lane[3].u_bank.u_hi.u_macro/A_CLK``
     - core_clk
     - -0.700
     - hold, func and shift, fast: ``update_addr[4]`` to ``A_ADDR[4]``
     - +0.146
     - -0.132
     - -0.644
     - -0.278
     - +0.056
   * - ``g_lane[3].u_bank.u_hi.u_macro/B_CLK``
     - core_clk
     - -0.700
     - setup, func, slow: ``B_DOUT[2]`` to ``stored_hi[2]``
     - +0.418
     - -0.226
     - -0.644
     - -0.278
     - +0.056
   * - ``g_lane[3].u_bank.u_lo.u_macro/A_CLK``
     - core_clk
     - -0.700
     - hold, func and shift, fast: ``update_addr[1]`` to ``A_ADDR[1]``
     - +0.331
     - +0.021
     - -0.763
     - -0.311
     - -0.063
   * - ``g_lane[3].u_bank.u_lo.u_macro/B_CLK``
     - core_clk
     - -0.700
     - setup, func, slow: ``B_DOUT[9]`` to ``stored_lo[9]``
     - +0.363
     - -0.399
     - -0.763
     - -0.310
     - -0.063
   * - ``g_table[0].u_table.u_macro/A_CLK``
     - core_clk
     - -0.500
     - hold, func and shift, fast: ``u_update.table_wdata[24]`` to ``A_DIN[24]``
     - +0.014
     - -0.182
     - -0.491
     - -0.195
     - +0.009
   * - ``g_table[1].u_table.u_macro/A_CLK``
     - core_clk
     - -0.500
     - hold, func and shift, fast: ``u_update.table_wdata[24]`` to ``A_DIN[24]``
     - +0.101
     - -0.090
     - -0.462
     - -0.191
     - +0.038
   * - ``g_table[0].u_table.u_macro/B_CLK``
     - wr_clk
     - -0.500
     - hold, func and shift, fast: ``u_table_port.addr[4]`` to ``B_ADDR[4]``
     - +0.109
     - -0.101
     - -0.494
     - -0.210
     - +0.006
   * - ``g_table[1].u_table.u_macro/B_CLK``
     - wr_clk
     - -0.500
     - hold, func and shift, fast: ``u_table_port.table_select`` to ``B_REN``
     - +0.398
     - +0.192
     - -0.552
     - -0.206
     - -0.052

Generated by scripts/integration_tables.py from run S10.

.. end generated: skew-schedule

.. generated: skew-unscheduled

Every macro clock pin is scheduled, so the schedule decided against no offset.

Generated by scripts/integration_tables.py from run S10.

.. end generated: skew-unscheduled

In run S10 the largest landing error is 0.063 ns, at both clock pins of ``g_lane[3].u_bank.u_lo.u_macro``, which leaves 0.087 ns of the 0.15 ns allowed. Without their offsets the read paths of the statistics macros would fail setup by 0.23 to 0.40 ns, the hold into three of the four table clock pins' inputs by 0.09 to 0.18 ns, and the hold into the four hi macros of the banks by 0.02 to 0.15 ns. The least hold slack of the block, +0.015 ns at the fast corner in sign-off, is on one of these table paths, ``u_update.table_wdata[24]`` into ``A_DIN[24]`` of table 0, whose register now sits behind the update unit's clock gate. Where even the least slack without the offset stays positive (``A_CLK`` of the four lo macros and ``B_CLK`` of table 1), the pin needs no offset of its own. The two clock pins of a statistics macro hang on one tap, so ``A_CLK`` takes the offset that the read path of ``B_CLK`` needs, and the two table read pins share the target of their group.

The offsets shrink with the tree at the fast corner. The targets and their reasons by group are in the layout note (Winnipeg-WSC clock trees, routing and hand-off, section Clock trees): the read access of the statistics macros and their input hold, and input hold at both ports of the table macros.

The specification allows hold buffers up to 2% of the cell area, and they must also absorb the hold paths that the early macro clocks create. The project's hold check counts 907 hold buffers in run S10, 7,890.8 um2 or 0.82% of the standard-cell area, against 366 (0.38%) in release 1.2. By the stage databases of the run, 307 went in with the clock-tree repair, 436 more by detailed routing and 164 in the ECO stage's repair on the extracted layout.

Resets and the order of release
-------------------------------

Each domain has its own active-low reset, on the edge of its interface: ``rd_rst_n`` on the west edge, ``wr_rst_n`` on the notch and ``core_rst_n`` on the south edge. A reset is asserted asynchronously and released after two edges of its own clock, so the clock must run for the release to take effect. ``test_mode`` holds every reset inactive. No port accepts a transfer while the logic behind it is in reset. The interface note states what each reset does (Winnipeg-WSC interface, section Resets):

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rd_rst_n`` alone
     - Empties the input FIFO from both sides, restarts the delay line fill and clears the classifier's history. Measurement state, statistics and counters are kept. The first word taken after the release is the one on the third ``rd_clk`` edge.
   * - ``core_rst_n`` alone
     - Stops measurement, clears counters, registers and pending commands, empties the input FIFO and restarts the delay line fill. ``pkt_in_ready`` is low during the reset and for two ``core_clk`` edges after it. Statistics, table contents, the active table and a pending swap are kept.
   * - ``wr_rst_n`` alone
     - ``wpg_entry_valid`` goes low, and addresses sampled during the reset and on the two ``wr_clk`` edges after the release get no answer. The active table and a pending swap are kept.
   * - ``core_rst_n`` and ``wr_rst_n`` together
     - Also returns the table handshake to its start (table 0 active, no swap pending). ``wpg_entry_valid`` stays low until firmware has loaded a table and swapped.

After a reset of ``wr_clk`` the first address that can be answered is the one sampled on the third ``wr_clk`` edge after the release, so ``wpg_entry_valid`` rises on the fifth edge at the earliest. The write pulse generator must also hold ``wpg_addr_valid`` low for four ``wr_clk`` cycles before the first address of a write (Winnipeg-WSC interface, section Table port).

The interface note puts no condition on the order in which the resets are released, and the chip may release them in any order. In the RTL the table handshake is held in reset while ``core_rst_n`` and ``wr_rst_n`` are both low, and is released as soon as either rises. At power-on the chip must assert all three at once, since only ``core_rst_n`` and ``wr_rst_n`` together set the table handshake to its start. Sign-off bounds each reset's flight to its synchronizers to one core period (6.45 ns) and checks no hold at the reset ports, so the chip drives them as asynchronous inputs.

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
     - +3.747
     - +4.317
     - +2.949
     - +2.759
   * - address and table-select registers to the table macros' read port
     - +4.747
     - +6.340
     - +0.322
     - +0.110
   * - table read and read-valid register to the entry registers
     - +0.948
     - +4.944
     - +0.661
     - +0.231
   * - entry registers to the output ports
     - +3.239
     - +4.117
     - +0.799
     - +0.288

Generated by scripts/integration_tables.py from run S10.

.. end generated: table-entry

The tightest stage is the SRAM read at the slow corner (``g_table[1]`` ``B_DOUT[28]`` to ``wpg_entry[28]``). The constraints give the inputs one delay of 2.7 ns for both minimum and maximum, so the input hold slack assumes that the generator's outputs do not change before 2.7 ns after the clock. With a minimum input delay of 0 the fast-corner hold slack would be +0.059 ns. The output hold is checked against a minimum output delay of 0.

Test
----

Every flop is a mux-D scan flop on one of sixteen chains from ``scan_in[i]`` to ``scan_out[i]``. A chain stays within one clock tree, so it needs no lockup latch. The chains, from ``build/wsc_top/scan_chains.txt`` of run S10:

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
     - 522
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - core_clk
     - 522
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - core_clk
     - 523
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - core_clk
     - 522
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - core_clk
     - 522
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - core_clk
     - 523
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - core_clk
     - 522
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - core_clk
     - 523
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - core_clk
     - 522
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - core_clk
     - 522
   * - 10
     - ``scan_in[10]``, ``scan_out[10]``
     - core_clk
     - 523
   * - 11
     - ``scan_in[11]``, ``scan_out[11]``
     - core_clk
     - 522
   * - 12
     - ``scan_in[12]``, ``scan_out[12]``
     - core_clk
     - 523
   * - 13
     - ``scan_in[13]``, ``scan_out[13]``
     - rd_clk
     - 333
   * - 14
     - ``scan_in[14]``, ``scan_out[14]``
     - rd_clk
     - 334
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - wr_clk
     - 55

Generated by scripts/integration_tables.py from run S10.

.. end generated: scan-chains

In shift every chain runs on ``scan_clk`` at up to 50 MHz through the three clock muxes, so the longest chains, 2, 5, 7, 10 and 12, load in 523 cycles (10.5 us). The scan pins are on the south edge under the front end (Outline and pins). ``test_mode`` is static. At 1 it selects ``scan_clk`` at every clock root, holds every reset inactive and lets ``scan_out`` follow the chains. While it is 0, ``scan_out`` is held low. ``scan_en`` at 1 makes every flop take its scan input. The shift mode budgets ``scan_in`` and ``scan_out`` at 5.0 ns on ``scan_clk``, and the functional ports keep their budgets counted from ``scan_clk``. In run S10 shift met setup with +11.635 ns at the slow corner and hold with +0.015 ns at the fast corner, and the project's scan shift simulation passed through all sixteen chains (7,513 flops). The 90 spare flops are on no chain (Spare cells).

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

The make-up and the choice of sites are derived in the floorplan note (Winnipeg-WSC floorplan and placement, section Spare cells). The groups cover the L's standard-cell area, the channels between the macro bars and the east band included, and ``build/wsc_top/reports/spare_groups.txt`` gives each group's lower-left corner. Release 1.3 places the 90 groups anew with the rest of its layout. Every design cell has a spare of each function within 150 um Manhattan: in run S10 the largest distance is 143.8 um (XNOR2) and the 99th percentile 120 um, and the spares take 1.98% of the standard-cell area (``make spare_check``).

Every spare input is held low by a tie-low cell of its own group, and every output is open. The flop's clock, data, scan and reset inputs are all low, so it sits in reset with its output at 0, on no clock tree and on no scan chain. Sign-off judges the spares with the rest of the netlist, and none of its checks needed an entry for them.

A fix takes a spare up in metal as follows:

- Choose the nearest group with an unused cell of the function. A spare is unused while its output has no load.
- Take the dont-touch mark off the cell and the tie nets that the fix changes, since the flow set it so that repair leaves the spares alone.
- Move each input that the fix needs from its tie net to the functional net, leave the other inputs tied, and connect the output to its loads.
- For the flop, connect the clock pin to a leaf net of its domain's tree near the group, the reset pin to the domain's synchronized reset, and the data input. It stays off the scan chains unless the fix also cuts a link of a chain of the same domain and adds the flop there, with ``SCE`` on the ``scan_en`` tree.
- Reroute only the touched nets and time both modes at both corners again. A new path into the flop may need a spare buffer for hold.

The base layers stay as they are, and only wiring and vias change.

Every spare is unused in release 1.3. Release 1.2 made STATUS bit 7 in metal from six spares on release 1.1's layout (run record "Run S9: release 1.2"). From release 1.3 the bit is ordinary logic of the update and packet units, synthesized and placed with the rest, and the spare check finds all 1,620 spares with their inputs tied and their outputs open.

Metal density
-------------

The block is handed over without metal fill, and the chip adds it. The kit's density rules ran once on release 1.3's GDS, in the release checkout of run S10 (``make signoff_density``, from ``signoff/wsc_top_density.toml``: the kit's main and density rules), and the block alone fails them as the table gives. The deck measures each layer against the bounding box, 3,479,131 um2, of which the empty notch is 13%, and in windows of 800 x 800 um at a 400 um step, 21 windows over the block. A window fails below 25% on Activ and on Metal1 to Metal5 (AFil.g2 and the MnFil.h rules).

.. list-table::
   :header-rows: 1

   * - layer
     - global density
     - global limit
     - windows failing, of 21
     - lowest window
   * - Activ
     - 30.59%
     - 35 to 55%
     - 6
     - 13.19%
   * - GatPoly
     - 16.61%
     - at least 15%
     - passes; no window rule
     -
   * - Metal1
     - 30.65%
     - 35 to 60%
     - 6
     - 12.89%
   * - Metal2
     - 15.91%
     - 35 to 60%
     - 21
     - 10.72%
   * - Metal3
     - 18.86%
     - 35 to 60%
     - 15
     - 12.02%
   * - Metal4
     - 16.95%
     - 35 to 60%
     - 16
     - 11.96%
   * - Metal5
     - 12.60%
     - 35 to 60%
     - 21
     - 6.75%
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

Run S10, density rules on release 1.3's GDS, 16:32 to 16:52 (the density deck on one core, 20 minutes).

The failing rules are AFil.g, AFil.g2, M1.j, M1Fil.h, M2.j to M5.j, M2Fil.h to M5Fil.h, TM1.c and TM2.c. No maximum rule and no slit rule fails. Over the L alone, without the notch, the global figures would be 1.15 times as high, which brings Activ and Metal1 to about 35.2%, just over their limit, and leaves the other layers well under theirs. Release 1.2's GDS gave the same failures, within 0.2 points on every layer. The kit's main rules, which ran in the same pass, found no marker.

The kit's filler script draws fill only inside a seal ring (its fill region is the inside of the ``EdgeSeal`` layer), and the block has none, so the fill is left to the chip's assembly, inside the chip's seal ring.

Open items
----------

``signoff/pending`` lists what the last sign-off run did not pass, and the README says whether the block is signed off. Known open points:

- The router's own checker reports 44 markers in run S10, as in runs S8 and S9, one where each notch pin meets the L's edge on Metal2, because it treats the area outside the die as an obstruction. Sign-off's routing check and DRC find none. We keep the pins on the edge so that the chip can join them there, and ``signoff/pending`` lists the markers for the flow check in CI (run record Notch pins and the router's markers).
- Sign-off run S10 ran the kit's main DRC rules only (590 rules, no marker). The main and extra rules ran on the same layout apart from it (``make signoff_full_drc``): all 862 rules, no marker (run record "Run S10: release 1.3", section Full DRC and density). DRC and LVS do not look inside the SRAM macros, which are the kit's black boxes, and sign-off's crossing check does not see the crossing of the table contents inside the table macros.
- The block fails the kit's density rules, since it has no fill (Metal density).
- The kit has no SRAM Liberty at -40 C. The fast corner (1.32 V, -40 C) reads the SRAM's 1.32 V, -55 C model, in the flow, in sign-off and in ``wsc_top_fast.lib``.
- The IR drop figures of run S10 rest on ideal supplies at every TopMetal1 pin shape, with no chip bump positions (Static IR drop). The VDD drop rose from 2.30 to 3.44 mV against run S9 at less than half the power, and the cause at that row end was not traced.
- The power figure of run S10 (31.85 mW at the typical corner) comes from the workload's activity without cell delays, so glitch power is left out. The idle figure (17.03 mW) is from the idle run on the same layout, at the typical corner only.
- Four of sign-off's mutants survive in run S10, within the bars: 28 of 30 caught, and 18 of 20 control mutants. The control mutant that inverts ``carry[3]`` in the overflow logic of lane 2's edge counter survives because the testbench does not reach the saturation of the 32-bit counters, and the one that writes the power error on every cycle changes no output. The other two are on release 1.3's power lines and only undo a saving: lane 2's bank never defers a write (``fetch_valid`` stuck at 0), and lane 2's configuration gate stays open (``copies_differ`` stuck at 1). The bench's mutants of those lines list both as equivalent (Winnipeg-WSC testbench, section Power changes of release 1.3). The bench also bounds the 32-cycle drain after STOP only to 27 to 36 cycles (Winnipeg-WSC testbench, section Known weaknesses).
- Sign-off's ``rtl`` check rests 643 of its 25,698 compare points on 20,000 random cycles in run S10, as in every release. The project's equivalence job in the same run proved the routed netlist equal to the RTL.
