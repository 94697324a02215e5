Winnipeg-WSC integration notes
==============================

``wsc_top`` is handed over as one flat hard block. These notes say what the chip needs to place it, feed it, time it and test it. Port functions and timing rules are in the interface note (Winnipeg-WSC interface).

The figures below come from release run S11 of release 1.4 (commit 365dc9a) unless the text names another run. S11 ran ``make signoff`` in a clean checkout of the commit made by ``scripts/release_build.sh``, ended ``SIGNOFF PASS wsc_top: 31 passed; not applicable: rebuilt, levels, faults`` and passed the project's own checks (run record "Run S11: release 1.4"). Release 1.4 is the 170 MHz grade: core_clk runs at 5.882 ns, where release 1.3 ran it at 6.45 ns, and rd_clk and wr_clk stay at 7.57 ns and scan_clk at 20 ns (Winnipeg-WSC plan, section Speed grade). It starts from release 1.3 (commit 6f6949b, run S10), which is frozen for it: the outline, the pins, the pin order and the ports are release 1.3's, and sign-off's ``frozen`` check compared them with release 1.3's routed layout, rebuilt from its own commit in the same run. The RTL is release 1.3's. The cells, the clock tree and the wiring are new, built by the whole flow with the grade's skew schedule. Release 1.3 had synthesized the RTL with the power changes (Winnipeg-WSC plan, section Power) and run the whole flow from it. Release 1.2 was release 1.1's layout with STATUS bit 7 added in metal and vias only, and release 1.1 was release 1.0 with spare cells and decap. The routed design is in ``build/wsc_top`` of the release checkout and the sign-off results are in ``build/signoff/wsc_top``.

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

Since commit 9888d63 the LEF abstract has the bounding box as its SIZE, and an OVERLAP layer gives the L. Its obstructions cover only the L on the layers up to TopMetal1, each pin cut out by its layer's spacing, so nothing of the block is in the notch on any layer and TopMetal2 is free for the chip. ``scripts/check_abstract.py`` holds the built LEF to this (the flow removes a LEF that fails). Run S11 built the abstract from its routed layout, and the check passed with 434 obstructions on 10 layers, none in the notch, and the 44 notch pins on its edge, the same counts as release 1.3's in run S10. Sign-off's ``frozen`` check found the pins, pin order, ports and outline of release 1.3 unchanged. ``make handoff`` in run S11's checkout compared every view with release 1.3's (``views_against_release_1.3.txt`` in the hand-off). The abstract keeps its size, every pin's shape, direction and use, and its obstructions, and differs only in the antenna figures of 194 pins, each listed there. The GDS, Liberty, netlist, SPEF and SDC views are renewed. The Liberty views differ from release 1.3's in 11,309 table values at the slow corner, 11,166 at the typical and 11,183 at the fast.

``make handoff`` collects the hand-off afresh into ``build/wsc_top/handoff``: the routed database (``final.odb``, ``final.def``), every view above, the clock latency at the registers for each corner (``views_latency_slow.txt``, ``views_latency_typ.txt``, ``views_latency_fast.txt``) and the routed skew schedule (``skew_schedule_routed.txt``). Its ``manifest.txt`` lists every file with its size in bytes and its SHA-256, and names the commit that the folder was collected from, with any uncommitted changes of the working tree. It also holds the comparison with the previous release's views, in release 1.4 ``views_against_release_1.3.txt``. In run S11 it held 16 files and named commit 365dc9a with a clean working tree. In release run S12 (release 1.5, commit 4cdb51e, which releases this block unchanged beside the two-lane block) it held the same 16 files with a clean working tree, each with release 1.4's digest except the GDS, whose records differ from release 1.4's only in their time stamps (``scripts/gds_compare.py``).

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

Generated by scripts/integration_tables.py from run S11.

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

Generated by scripts/integration_tables.py from run S11.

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

Generated by scripts/integration_tables.py from run S11.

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

Generated by scripts/integration_tables.py from run S11.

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

Generated by scripts/integration_tables.py from run S11.

.. end generated: supply

The straps run from about y = 7 um to about y = 1221 um, inside the core margins. The twelve straps of each net east of x = 1886.88 um stop at y = 735.88 um, under the notch.

The Metal1 rails of the rows connect straight to the TopMetal1 straps through via stacks. Each SRAM macro has its own horizontal Metal5 straps across its width, 3.0 um wide, five on VDD and six on VSS, each net at a 24 um pitch and the two nets 12 um apart (50 VDD and 60 VSS straps over the ten macros). They join the macro's Metal4 supply stripes (``VDD!``, ``VDDARRAY!``, ``VSS!``) to TopMetal1. There are no other Metal5 straps.

TopMetal2 belongs to the chip, and the block draws nothing on it. The chip's grid joins the block by vias from its TopMetal2 straps down to the TopMetal1 pins, and its straps should cross every TopMetal1 strap of both nets.

Decap
~~~~~

Every free row site holds a decap or fill cell. The fill takes ``sg13g2_decap_8`` first, then ``sg13g2_decap_4``, and only the gaps narrower than that get ``sg13g2_fill_2`` and ``sg13g2_fill_1``. It goes in before detailed routing. In run S11 the block holds 38,564 ``sg13g2_decap_8`` and 10,265 ``sg13g2_decap_4``, 1,552 pF between VDD and VSS at the typical corner by the small-signal capacitance of each cell (35.47 and 17.92 fF, from the kit's cell netlists, ``flow/decap_capacitance.txt``). Of the 1,619 cells that drive clock nets (tree buffers, the three clock muxes and the 68 clock gates), all but 10 have decap within 10 um of their edges, with a median of 568 fF each. The rows within 20 um of a macro edge, only 15,494 um2 because of the 10 um row cut and the 40 um pin-side blockages, carry 1.162 fF per um2 of row area against 0.925 elsewhere (``make decap_report``). Release 1.3 held 1,577 pF (run S10). The decap cells are in the netlist view, without signal pins, so that LVS of the chip finds their devices.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% static drop per rail, and in a hierarchy the drops of the levels add. The block's share, from the IR analysis of sign-off at the typical corner (1.2 V), over the whole workload run (36.63 mW, release run S11, ``build/signoff/wsc_top/ir``) and over its measuring window, while the 16x stream is measured (86.42 mW, ``make power_measure`` on the same layout, ``build/signoff/wsc_top-measure/ir``). The chip's budget should take the measuring window's figure:

.. list-table::
   :header-rows: 1

   * - rail
     - whole run
     - measuring window
     - left to the chip of the 36 mV limit, from the window's figure
   * - VDD
     - 1.61 mV (0.134%)
     - 5.93 mV (0.494%)
     - 30.1 mV (2.506%)
   * - VSS
     - 1.19 mV (0.099%)
     - 1.48 mV (0.123%)
     - 34.5 mV (2.877%)

Over the whole run the largest drop on VDD is at a core_clk leaf buffer at the west edge (x = 18 um, y = 148 um). In the measuring window it is among the front end's cells beside the lane 1 bank (x = 360 um, y = 691 um), where a row is cut short by the macro and the nearest VDD strap with vias down to its rail is some 60 um away. Release 1.3 read 3.44 mV (0.287%) on VDD over its whole run and 5.20 mV (0.433%) in its window (run S10 and the window's run in release 1.3's checkout). The fall of the whole-run figure from release 1.3 was not traced. The block figure rests on one assumption about the source: every TopMetal1 pin shape of each net (37 per net) is taken as an ideal supply over its whole length. The chip's analysis must therefore reach down to these straps, including the drop along each strap between the chip's vias, and keep its own drop within what remains. The chip's bump positions were not available, so no analysis from the bumps through both levels has been made.

Power
-----

Sign-off's power check gives the block's power at the typical corner (1.20 V, 25 C) with extracted parasitics, from the activity of the locked ``workload`` run of the testbench on the routed netlist at the core period of 5.882 ns: a sustained 16x 2T tone of 1,400 words at four edges a word, with the configuration before it and the readout of every counter and all statistics after it (50.2 us). The readout takes most of the run, so the chip's budget should take the measuring window: the same run counted from 2,038 to 12,227 ns, 200 ns inside the stream's first and last word (``make power_measure``, ``signoff/wsc_top_measure.toml``). Idle is the run ``idle`` on the same layout (``make power_idle``): the block configured as for the workload and measuring, every clock running, no stream, from 5 to 25 us of the run. All three leave glitches out. ``make power_breakdown`` groups the power check's instance table by cell group, SRAM port and unit. Figures are of release run S11's layout:

.. list-table::
   :header-rows: 1

   * - group
     - workload (mW)
     - measuring (mW)
     - idle (mW)
   * - register cells (7,513)
     - 18.82
     - 44.27
     - 10.67
   * - clock network (1,619 cells: tree buffers, skew taps, clock muxes, 68 clock gates)
     - 10.24
     - 17.00
     - 7.90
   * - SRAM macros (ten)
     - 4.36
     - 11.47
     - 0.69
   * - other logic, spares and decap
     - 3.20
     - 13.69
     - 0.04
   * - total
     - 36.63
     - 86.42
     - 19.29

Release 1.3 drew 31.85 mW at the workload, 77.84 mW while measuring and 17.03 mW at idle, at 6.45 ns (run S10, and the window's run in release 1.3's checkout). Release 1.4 has release 1.3's RTL, so the rise is the faster core clock, the bank's extra writes at it and the sizes that the grade needed (Winnipeg-WSC plan, section Speed grade). Sign-off prices each bank macro's port B reads as if ``B_MEN`` and ``B_REN`` were independent, although they are one net: at the workload the reads are priced at 0.03 mW where they draw about 1.07 mW, so the workload figure is about 1.0 mW low, and the measuring window, which has no read, is not affected (run record "Statistics SRAM accesses in the workload"). In the workload each bank macro takes 657 writes and 257 reads, 256 of each for CLEAR and the readout. Leakage is 0.048 mW in all.

The supply current is therefore about 31 mA at the workload with the reads counted, 72 mA while measuring and 16.1 mA at idle, at 1.20 V. The static IR drop is given in Static IR drop above.

Clock network
~~~~~~~~~~~~~

The clock trees are built while the spare groups are placed, not locked, and the spares are put back, in their own orientation, and locked before legalization (run record "Run C1: the later core_clk tree of release 1.1"). Each clock gate has a tree of its own below it. Release 1.4 keeps release 1.3's structure; its trees are longer and draw more:

.. list-table::
   :header-rows: 1

   * - core_clk, slow corner
     - S10 (release 1.3)
     - S11 (release 1.4)
   * - mean arrival at the registers, sign-off (ns)
     - 2.035
     - 2.314
   * - insertion delay and skew, project clock check (ns)
     - 2.030, 0.204
     - 2.429, 0.284
   * - clock network cells, all clocks
     - 1,500, 68 of them clock gates
     - 1,619, 68 of them clock gates
   * - clock network power at the workload (mW)
     - 8.66
     - 10.24

The later arrival and the 119 more cells were not traced further. The core_clk registers stay 0.57 ns inside the 3.0 ns target at the latest register.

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
     - 6,791
     - 2.314
     - 2.532
     - 1.001
     - 0.315 and 0.196
   * - rd_clk
     - func
     - 667
     - 1.312
     - 1.322
     - 0.545
     - 0.026 and 0.019
   * - wr_clk
     - func
     - 55
     - 1.279
     - 1.286
     - 0.526
     - 0.015 and 0.007
   * - scan_clk
     - shift
     - 7,513
     - 3.122
     - 3.344
     - 1.295
     - 0.400 and 0.216

Generated by scripts/integration_tables.py from run S11.

.. end generated: clocks

The three functional clocks stay inside the specification's insertion delay targets (3.0 ns for core_clk, 2.7 ns for rd_clk and wr_clk). Even the latest register at the slow corner is clocked at 2.532, 1.322 and 1.286 ns. The specification allows 0.6 ns of skew within a domain, apart from the scheduled offsets, and the largest spread in run S11 is 0.400 ns, that of scan_clk at the slow corner. The largest functional spread is core_clk's 0.315 ns. The scan_clk figures cover all 7,513 registers in shift, which hang on the three functional trees behind their clock muxes. The skew schedule below is measured on the flow's own extraction of run S11, which gives 2.247, 1.295 and 1.267 ns of mean register arrival at the slow corner for the three functional clocks.

Against release 1.3 (run S10) the core_clk registers arrive 0.28 ns later at the slow corner (2.314 against 2.035 ns) and 0.12 ns later at the fast corner (1.001 against 0.878 ns). The tree keeps release 1.3's structure with 119 more cells, and the cause of the later arrival was not traced (Power, section Clock network). The rd_clk registers arrive 0.05 ns earlier (1.312 against 1.365 ns) and the wr_clk registers 0.02 ns later (1.279 against 1.255 ns). The chip's clock balancing takes the new figures from the views below.

The Liberty views include the insertion delay, so the chip must not add it again. The chip balances its clocks against the views, and the step that writes them also reports the latency that they contain (``views_latency_slow.txt``, ``views_latency_typ.txt`` and ``views_latency_fast.txt`` in the hand-off). For run S11 these give the mean register latency below, with the earliest and latest register in parentheses:

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - core_clk
     - 2.234 (2.134 to 2.448)
     - 1.432 (1.361 to 1.610)
     - 0.972 (0.921 to 1.116)
   * - rd_clk
     - 1.287 (1.270 to 1.296)
     - 0.808 (0.798 to 0.817)
     - 0.536 (0.527 to 0.545)
   * - wr_clk
     - 1.193 (1.183 to 1.202)
     - 0.752 (0.747 to 0.755)
     - 0.500 (0.497 to 0.503)

The views' latency is lower than sign-off's mean arrival because the views are timed with the clock ports undriven and on the flow's extraction, while sign-off drives every input port with the constraints' driving cell (``sg13g2_buf_2``) and extracts its own parasitics for each corner. In ``wsc_top_slow.lib`` of run S11 the arc from ``wr_clk`` to ``wpg_entry[9]`` is 2.49 ns (rising output, 2.52 ns falling) at the smallest slew and load, about 1.19 ns of which is the tree, and the setup arcs of ``wpg_addr_valid`` are negative for the same reason (-0.63 ns at the smallest slews). Release 1.3's arc was 2.13 ns (run S10). Its tree is 0.08 ns later in release 1.4, and the rest is the path to the pin. In run S11 that path runs through three hold buffers and the output buffer, which is now a ``sg13g2_dlygate4sd3_1``, and 27 of the 33 entry outputs (``wpg_entry`` and ``wpg_entry_valid``) are driven by a hold buffer at the pin, where release 1.3 drove all 33 from their output buffers. Sign-off's output hold slack of these pins is +0.424 ns or more at the fast corner in both modes, and why the hold repair padded them was not traced. The entry still leaves the block with +2.827 ns of setup at the slow corner (Table-entry timing at the notch).

Skew schedule
-------------

The SRAM clock pins sit on their own taps of the trees, ahead of the registers of their clock. An offset is the pin's latency less the mean register latency of its clock, both midway between early and late arrival. The specification allows offsets of at most 1.2 ns, each landing within 0.15 ns of its target at the slow corner after routing. The offsets are internal and need nothing from the chip.

The table holds the figures of run S11 from its routed skew report (``reports/skew_schedule_routed.txt``, extracted routed wires, flow extraction). The project's clock check of run S11 found the same offsets, within 0.001 ns, on the routed layout with the hand-off SPEF, and sign-off timed that layout, offsets included, and passed setup and hold in both modes.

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
     - hold, shift, fast: ``update_x2[20]`` to ``A_DIN[20]``
     - +0.339
     - -0.059
     - -0.878
     - -0.399
     - -0.028
   * - ``g_lane[0].u_bank.u_hi.u_macro/B_CLK``
     - core_clk
     - -0.850
     - setup, func, slow: ``B_DOUT[11]`` to ``stored_hi[11]``
     - +0.316
     - -0.562
     - -0.878
     - -0.399
     - -0.028
   * - ``g_lane[0].u_bank.u_lo.u_macro/A_CLK``
     - core_clk
     - -0.850
     - hold, func and shift, fast: ``update_x[0]`` to ``A_DIN[0]``
     - +0.435
     - +0.132
     - -0.784
     - -0.303
     - +0.066
   * - ``g_lane[0].u_bank.u_lo.u_macro/B_CLK``
     - core_clk
     - -0.850
     - setup, func, slow: ``B_DOUT[15]`` to ``stored_lo[15]``
     - +0.288
     - -0.496
     - -0.784
     - -0.303
     - +0.066
   * - ``g_lane[1].u_bank.u_hi.u_macro/A_CLK``
     - core_clk
     - -0.850
     - hold, func, fast: ``update_addr[3]`` to ``A_ADDR[3]``
     - +0.304
     - -0.119
     - -0.911
     - -0.423
     - -0.061
   * - ``g_lane[1].u_bank.u_hi.u_macro/B_CLK``
     - core_clk
     - -0.850
     - setup, func, slow: ``B_DOUT[22]`` to ``stored_hi[22]``
     - +0.405
     - -0.505
     - -0.911
     - -0.422
     - -0.061
   * - ``g_lane[1].u_bank.u_lo.u_macro/A_CLK``
     - core_clk
     - -0.850
     - hold, func, fast: ``update_addr[3]`` to ``A_ADDR[3]``
     - +0.433
     - +0.082
     - -0.810
     - -0.351
     - +0.040
   * - ``g_lane[1].u_bank.u_lo.u_macro/B_CLK``
     - core_clk
     - -0.850
     - setup, func, slow: ``B_DOUT[30]`` to ``stored_lo[30]``
     - +0.242
     - -0.568
     - -0.810
     - -0.350
     - +0.040
   * - ``g_lane[2].u_bank.u_hi.u_macro/A_CLK``
     - core_clk
     - -0.850
     - hold, func and shift, fast: ``update_addr[1]`` to ``A_ADDR[1]``
     - +0.361
     - -0.039
     - -0.845
     - -0.400
     - +0.005
   * - ``g_lane[2].u_bank.u_hi.u_macro/B_CLK``
     - core_clk
     - -0.850
     - setup, func, slow: ``B_DOUT[31]`` to ``stored_hi[31]``
     - +0.258
     - -0.587
     - -0.845
     - -0.400
     - +0.005
   * - ``g_lane[2].u_bank.u_lo.u_macro/A_CLK``
     - core_clk
     - -0.850
     - hold, func and shift, fast: ``update_addr[7]`` to ``A_ADDR[7]``
     - +0.551
     - +0.143
     - -0.831
     - -0.408
     - +0.019
   * - ``g_lane[2].u_bank.u_lo.u_macro/B_CLK``
     - core_clk
     - -0.850
     - setup, func, slow: ``B_DOUT[31]`` to ``stored_lo[31]``
     - +0.332
     - -0.499
     - -0.831
     - -0.408
     - +0.019
   * - ``g_lane[3].u_bank.u_hi.u_macro/A_CLK``
     - core_clk
     - -0.850
     - hold, func and shift, fast: ``update_addr[3]`` to ``A_ADDR[3]``
     - +0.364
     - -0.033
     - -0.841
     - -0.397
     - +0.009
   * - ``g_lane[3].u_bank.u_hi.u_macro/B_CLK``
     - core_clk
     - -0.850
     - setup, func, slow: ``B_DOUT[16]`` to ``stored_hi[16]``
     - +0.522
     - -0.319
     - -0.841
     - -0.397
     - +0.009
   * - ``g_lane[3].u_bank.u_lo.u_macro/A_CLK``
     - core_clk
     - -0.850
     - hold, func and shift, fast: ``update_x[11]`` to ``A_DIN[21]``
     - +0.479
     - +0.068
     - -0.848
     - -0.412
     - +0.002
   * - ``g_lane[3].u_bank.u_lo.u_macro/B_CLK``
     - core_clk
     - -0.850
     - setup, func, slow: ``B_DOUT[24]`` to ``stored_lo[24]``
     - +0.218
     - -0.629
     - -0.848
     - -0.411
     - +0.002
   * - ``g_table[0].u_table.u_macro/A_CLK``
     - core_clk
     - -0.650
     - setup, func, slow: ``A_DOUT[2]`` to ``u_update.table_data[2]``
     - +0.410
     - -0.294
     - -0.704
     - -0.304
     - -0.054
   * - ``g_table[1].u_table.u_macro/A_CLK``
     - core_clk
     - -0.650
     - setup, func, slow: ``A_DOUT[15]`` to ``u_update.table_data[47]``
     - +0.349
     - -0.336
     - -0.685
     - -0.319
     - -0.035
   * - ``g_table[0].u_table.u_macro/B_CLK``
     - wr_clk
     - -0.500
     - hold, func and shift, fast: ``u_table_port.addr[7]`` to ``B_ADDR[7]``
     - +0.110
     - -0.105
     - -0.501
     - -0.215
     - -0.001
   * - ``g_table[1].u_table.u_macro/B_CLK``
     - wr_clk
     - -0.500
     - hold, func and shift, fast: ``u_table_port.addr[4]`` to ``B_ADDR[4]``
     - +0.225
     - +0.019
     - -0.560
     - -0.206
     - -0.060

Generated by scripts/integration_tables.py from run S11.

.. end generated: skew-schedule

.. generated: skew-unscheduled

Every macro clock pin is scheduled, so the schedule decided against no offset.

Generated by scripts/integration_tables.py from run S11.

.. end generated: skew-unscheduled

In run S11 the largest landing error is 0.066 ns, at both clock pins of ``g_lane[0].u_bank.u_lo.u_macro``, which leaves 0.084 ns of the 0.15 ns allowed. That macro landed latest, and its read keeps +0.288 ns of setup. The least read slack of the statistics macros is +0.218 ns, at lane 3's lo macro, on the flow's extraction. Without their offsets the read paths of the statistics macros would fail setup by 0.32 to 0.63 ns, the table reads on the core_clk port into the update unit by 0.29 and 0.34 ns, the hold into three of the four table clock pins' inputs by 0.11 to 0.19 ns, and the hold into the four hi macros of the banks by 0.03 to 0.12 ns. The least hold slack of the block, +0.098 ns at the fast corner in sign-off in both modes, is on one of these table paths, ``u_table_port.addr[7]`` into ``B_ADDR[7]`` of table 0. Where even the least slack without the offset stays positive (``A_CLK`` of the four lo macros and ``B_CLK`` of table 1), the pin needs no offset of its own. The two clock pins of a statistics macro hang on one tap, so ``A_CLK`` takes the offset that the read path of ``B_CLK`` needs, and the two table read pins share the target of their group.

The offsets shrink with the tree at the fast corner. The targets and their reasons by group are in the layout note (Winnipeg-WSC clock trees, routing and hand-off, section Clock trees): the read access of the statistics macros and their input hold, the table read on the core_clk port into the update unit and input hold at that port, and input hold at the wr_clk read port of the table macros.

The specification allows hold buffers up to 2% of the cell area, and they must also absorb the hold paths that the early macro clocks create. The project's hold check counts 1,458 hold buffers in run S11, 15,293.6 um2 or 1.58% of the standard-cell area, against 907 (0.82%) in release 1.3 (run S10). By the stage databases of the run, 242 went in with the clock-tree repair, 1,088 more by detailed routing and 128 in the ECO stage's three rounds on the extracted layout.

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

The interface note puts no condition on the order in which the resets are released, and the chip may release them in any order. In the RTL the table handshake is held in reset while ``core_rst_n`` and ``wr_rst_n`` are both low, and is released as soon as either rises. At power-on the chip must assert all three at once, since only ``core_rst_n`` and ``wr_rst_n`` together set the table handshake to its start. Sign-off bounds each reset's flight to its synchronizers to one core period, 5.882 ns from release 1.4 (6.45 ns up to release 1.3), and checks no hold at the reset ports, so the chip drives them as asynchronous inputs. In run S11 the tightest of these paths, ``core_rst_n`` into the front end's synchronizers, has +3.078 ns of slack at the slow corner. The other figures of this section are counted in edges of each domain's own clock and do not depend on the core period.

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
     - +3.903
     - +4.360
     - +2.915
     - +2.754
   * - address and table-select registers to the table macros' read port
     - +3.124
     - +5.888
     - +0.313
     - +0.098
   * - table read and read-valid register to the entry registers
     - +1.239
     - +5.054
     - +0.591
     - +0.210
   * - entry registers to the output ports
     - +2.827
     - +3.890
     - +1.224
     - +0.485

Generated by scripts/integration_tables.py from run S11.

.. end generated: table-entry

Every stage is launched and captured on ``wr_clk``, so these figures hold at its period of 7.57 ns and do not depend on the core period. The tightest stage is the SRAM read at the slow corner (``g_table[1]`` ``B_DOUT[22]`` to the register of ``wpg_entry[22]``). The constraints give the inputs one delay of 2.7 ns for both minimum and maximum, so the input hold slack assumes that the generator's outputs do not change before 2.7 ns after the clock. With a minimum input delay of 0 the fast-corner hold slack would be +0.054 ns. The output hold is checked against a minimum output delay of 0.

Test
----

Every flop is a mux-D scan flop on one of sixteen chains from ``scan_in[i]`` to ``scan_out[i]``. A chain stays within one clock tree, so it needs no lockup latch. The chains, from ``build/wsc_top/scan_chains.txt`` of run S11:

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

Generated by scripts/integration_tables.py from run S11.

.. end generated: scan-chains

In shift every chain runs on ``scan_clk`` at up to 50 MHz through the three clock muxes, so the longest chains, 2, 5, 7, 10 and 12, load in 523 cycles (10.5 us). The scan pins are on the south edge under the front end (Outline and pins). ``test_mode`` is static. At 1 it selects ``scan_clk`` at every clock root, holds every reset inactive and lets ``scan_out`` follow the chains. While it is 0, ``scan_out`` is held low. ``scan_en`` at 1 makes every flop take its scan input. The shift mode budgets ``scan_in`` and ``scan_out`` at 5.0 ns on ``scan_clk``, and the functional ports keep their budgets counted from ``scan_clk``. In run S11 shift met setup with +11.132 ns at the slow corner and hold with +0.098 ns at the fast corner, and the project's scan shift simulation on the routed netlist passed through all sixteen chains (7,513 flops, every bit at its chain's length). The 90 spare flops are on no chain (Spare cells).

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

The make-up and the choice of sites are derived in the floorplan note (Winnipeg-WSC floorplan and placement, section Spare cells). The groups cover the L's standard-cell area, the channels between the macro bars and the east band included, and ``build/wsc_top/reports/spare_groups.txt`` gives each group's lower-left corner. From release 1.3 each release places the 90 groups anew with the rest of its layout. Every design cell has a spare of each function within 150 um Manhattan: in run S11 the largest distance is 144.9 um (the scan flop) and the 99th percentile at most 120 um, and the spares take 1.96% of the standard-cell area (``make spare_check``).

Every spare input is held low by a tie-low cell of its own group, and every output is open. The flop's clock, data, scan and reset inputs are all low, so it sits in reset with its output at 0, on no clock tree and on no scan chain. Sign-off judges the spares with the rest of the netlist, and none of its checks needed an entry for them.

A fix takes a spare up in metal as follows:

- Choose the nearest group with an unused cell of the function. A spare is unused while its output has no load.
- Take the dont-touch mark off the cell and the tie nets that the fix changes, since the flow set it so that repair leaves the spares alone.
- Move each input that the fix needs from its tie net to the functional net, leave the other inputs tied, and connect the output to its loads.
- For the flop, connect the clock pin to a leaf net of its domain's tree near the group, the reset pin to the domain's synchronized reset, and the data input. It stays off the scan chains unless the fix also cuts a link of a chain of the same domain and adds the flop there, with ``SCE`` on the ``scan_en`` tree.
- Reroute only the touched nets and time both modes at both corners again. A new path into the flop may need a spare buffer for hold.

The base layers stay as they are, and only wiring and vias change.

Every spare is unused in release 1.4, as in release 1.3. Release 1.2 made STATUS bit 7 in metal from six spares on release 1.1's layout (run record "Run S9: release 1.2"). From release 1.3 the bit is ordinary logic of the update and packet units, synthesized and placed with the rest. In run S11 the spare check finds all 1,620 spares with their inputs tied and their outputs open.

Metal density
-------------

The block is handed over without metal fill, and the chip adds it. The kit's density rules ran on release 1.4's GDS in the release checkout of run S11, after the run (``make signoff_density``, from ``signoff/wsc_top_density.toml``: the kit's main and density rules), and the block alone fails them as the table gives. The deck measures each layer against the bounding box, 3,479,131 um2, of which the empty notch is 13%, and in windows of 800 x 800 um at a 400 um step, 21 windows over the block. A window fails below 25% on Activ and on Metal1 to Metal5 (AFil.g2 and the MnFil.h rules).

.. list-table::
   :header-rows: 1

   * - layer
     - global density
     - global limit
     - windows failing, of 21
     - lowest window
   * - Activ
     - 30.61%
     - 35 to 55%
     - 6
     - 13.20%
   * - GatPoly
     - 16.56%
     - at least 15%
     - passes; no window rule
     -
   * - Metal1
     - 30.65%
     - 35 to 60%
     - 6
     - 12.89%
   * - Metal2
     - 16.00%
     - 35 to 60%
     - 21
     - 10.79%
   * - Metal3
     - 18.88%
     - 35 to 60%
     - 15
     - 11.84%
   * - Metal4
     - 16.83%
     - 35 to 60%
     - 16
     - 11.71%
   * - Metal5
     - 12.73%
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

Run S11, density rules on release 1.4's GDS, 20:10 to 20:29 (the density deck on one core, 16 minutes).

The failing rules are AFil.g, AFil.g2, M1.j, M1Fil.h, M2.j to M5.j, M2Fil.h to M5Fil.h, TM1.c and TM2.c. No maximum rule and no slit rule fails. Over the L alone, without the notch, the global figures would be 1.15 times as high, which brings Activ and Metal1 to about 35.2%, just over their limit, and leaves the other layers well under theirs. Release 1.3's GDS gave the same failures with the same window counts (run S10), within 0.13 points of every global figure and 0.25 points of every lowest window. The kit's main rules, which ran in the same pass, found no marker.

The kit's filler script draws fill only inside a seal ring (its fill region is the inside of the ``EdgeSeal`` layer), and the block has none, so the fill is left to the chip's assembly, inside the chip's seal ring.

Open items
----------

``signoff/pending`` lists what the last sign-off run did not pass, and the README says whether the block is signed off. Known open points:

- The router's own checker reports 44 markers in run S11, as in runs S8 to S10, one where each notch pin meets the L's edge on Metal2, because it treats the area outside the die as an obstruction. Sign-off's routing check and DRC find none. We keep the pins on the edge so that the chip can join them there, and ``signoff/pending`` lists the markers for the flow check in CI (run record Notch pins and the router's markers).
- Sign-off run S11 ran the kit's main DRC rules only (590 rules, no marker). The main and extra rules ran apart from it on the same layout, built in the working checkout with the same DEF (``make signoff_full_drc``): all 862 rules, no marker, in 30 minutes (run record "Run S11: release 1.4", section Full DRC and density). DRC and LVS do not look inside the SRAM macros, which are the kit's black boxes, and sign-off's crossing check does not see the crossing of the table contents inside the table macros.
- The block fails the kit's density rules, since it has no fill (Metal density).
- The kit has no SRAM Liberty at -40 C. The fast corner (1.32 V, -40 C) reads the SRAM's 1.32 V, -55 C model, in the flow, in sign-off and in ``wsc_top_fast.lib``.
- The IR drop figures of run S11 rest on ideal supplies at every TopMetal1 pin shape, with no chip bump positions (Static IR drop). The whole-run VDD drop fell from 3.44 mV in run S10 to 1.61 mV at more power, and the cause was not traced. The measuring window's 5.93 mV comes from a run on the same layout in the working checkout, not from the release run.
- The power figure of run S11 (36.63 mW at the typical corner, core_clk at 5.882 ns) comes from the workload's activity without cell delays, so glitch power is left out. Sign-off prices each bank macro's port B reads as if ``B_MEN`` and ``B_REN`` were independent, although they are one net, so the workload figure is about 1.0 mW low (Power). The measuring window (86.42 mW) and idle (19.29 mW) figures are from runs on the same layout in the working checkout, at the typical corner only.
- Three of sign-off's mutants survive in run S11, within the bars: 29 of 30 caught, and 18 of 20 control mutants. Survivor 101, a control mutant that inverts ``carry[3]`` in the overflow logic of lane 2's edge counter, survives because the testbench does not reach the saturation of the 32-bit counters. Survivor 10 (``state == POWER_SUM`` stuck at 1 in the logic of ``u_update.power_error``), which writes the power error on every cycle, changes no output. Survivor 105 is on release 1.3's power lines and only undoes a saving: lane 2's configuration gate stays open (``copies_differ`` stuck at 1), which the bench's mutants of those lines list as equivalent (Winnipeg-WSC testbench, section Power changes of release 1.3). Run S10's fourth survivor, lane 2's bank that never defers a write (``fetch_valid`` stuck at 0), is caught in run S11 by the bench run ``core_reset_run``, which resets the core with edges in flight. The bench also bounds the 32-cycle drain after STOP only to 27 to 36 cycles (Winnipeg-WSC testbench, section Known weaknesses).
- Sign-off's ``rtl`` check rests 635 of its 25,698 compare points on 20,000 random cycles in run S11 (643 in run S10), as in every release. The project's equivalence job in the same run proved the routed netlist equal to the RTL, with ``scan_en`` held at 0.
