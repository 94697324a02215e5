Winnipeg-WSC clock trees, routing and hand-off
==============================================

The placed block gets three clock trees, the scheduled macro offsets of the clock plan, hold repair in both modes, routing on Metal1 to Metal5, and from the routed database its GDS and hand-off views. Each stage is a script in ``flow/`` that reads the database of the stage before and writes its own. Settings are in ``flow/settings.tcl`` under the stage's heading, and each level's own (outline, banks, skew schedule, margins) in ``flow/levels/LEVEL.tcl``, read after it. The four-lane level ``wsc_top`` is the default; ``make LEVEL=wsc_top_l2`` runs the same stages for the two-lane level.

Stages
------

.. list-table::
   :header-rows: 1

   * - target
     - script
     - writes (``build/wsc_top/``)
     - time
   * - ``cts``
     - cts.tcl, skew_schedule.tcl, scan_clock.tcl, cts_repair.tcl
     - 4_1_cts, 4_2_skew, 4_3_scan_clock, 4_4_cts_repair
     - 68 s
   * - ``route``
     - global_route.tcl, detail_route.tcl
     - 5_1_global_route, 5_2_detail_route
     - 39 s
   * - ``eco``
     - eco.tcl
     - 5_3_eco
     - 13 s
   * - ``final``
     - final.tcl
     - final.odb, final.def, final.v, reports/skew_schedule_routed.txt
     - 15 s
   * - ``gds``
     - gds.py (KLayout)
     - final.gds
     - 11 s
   * - ``views``
     - views.tcl
     - views/
     - 30 s
   * - ``cts_report``, ``route_report``
     - report.tcl, mode_report.tcl
     - reports/4_4_*, reports/5_2_*, reports/5_3_*
     - 40 s
   * - ``equiv_final``
     - the equivalence job in ``tools/``
     - equiv_final/
     - 5 min
   * - ``signoff``
     - all of the above from a clean build, then the sign-off command
     - build/signoff/wsc_top
     - 37 min

Times are wall clock at 8 threads in run S7, taken from the times of each stage's outputs. ``make`` with no target builds everything up to the views and the equivalence proof. ``make signoff`` removes ``build/wsc_top`` first, and runs the project's own sign-off checks after the command; they are the make targets named in ``SIGNOFF_PROJECT_CHECKS``.

Loop budgets
------------

Clock offsets cannot move the slack of a register that feeds itself, so the one-cycle loops must meet the loop budget of 4.5 ns at the slow corner with the clocks they have. ``flow/loop_budgets.sdc`` holds them as ``set_max_delay 4.5`` between the loop's registers. Synthesis and every layout stage read it beside the function constraints. Sign-off does not, because these are design budgets and not timing exceptions. The stage reports time each loop by name:

.. list-table::
   :header-rows: 1

   * - report group
     - registers
     - slack after routing, run S8 (ns)
   * - ``bank_forwarding``
     - read data, update stage, forwarding registers of each bank into ``previous_*`` and ``update_hit_*``
     - +0.351
   * - ``classifier_state``
     - word history and ``edge_seen`` of the classifier
     - +1.428
   * - ``power_accumulator``
     - carry-save error sum and ``power_level`` of the update unit
     - +0.631
   * - ``divider_loop``
     - remainder, quotient digits, step count and state of the divider
     - +0.492

Clock trees
-----------

The macro clock pins are taken off their nets before the trees are built, so that the tree builder balances registers only. The three trees start at the test clock muxes (``u_core_clock_mux.u_cell``, ``u_rd_clock_mux.u_cell``, ``u_wr_clock_mux.u_cell``), and from release 1.7 core_clk's at the root buffer behind its mux (section Clock roots and gates from release 1.7). The clock gates are sinks of their clock's tree, and their branches are balanced with the rest of it: from release 1.3 there are 68, 59 on core_clk, 8 on rd_clk (the FIFO words) and 1 on wr_clk (the table port's entry), each with a tree of its own below it. The spare groups stay locked from their placement on, but are set to placed while the trees are built, because the tree builder treats locked cells as obstructions: with them locked it moved the core_clk port buffer off the pin and sized the root chain down, and core_clk arrived 0.31 ns later (run record "Run C1: the later core_clk tree of release 1.1"). They are put back where they stood and locked again before the tree cells are legalized. Leaf clusters hold 8 sinks at most, the library's fanout limit, and gate copies are barred so that each clock keeps its mux as its only root.

The skew schedule then hangs each macro on its own tree. Each macro gets a short chain of buffers whose input goes to an earlier net of the tree. The last buffer stands beyond the keep-out on the macro's pin side and drives both clock pins. Where the tapped net is more than 200 um away, a wire driver stands at that net's driver, so that the tree sees one more input, and the chain that sets the delay follows it at the macro. The wire driver is the smallest buffer whose slew at the far end of the wire stays within 0.12 ns at the slow corner, because the estimate can misprice a long clock wire by 30% and a weak buffer turns that into delay. The script tries the nearest and latest candidate nets and chains of rising delay on the timer, keeps the one that lands nearest the target, and measures every macro again once all are placed. Where even the root net is too late, the whole register tree of that clock is delayed by buffers at its root. wr_clk needed four in run S5, three in run S7 and two in run S8, with the wire drivers: its 55 registers sit close to the mux, and without them no net of its tree is early enough for the table read ports to be clocked 0.5 ns before the registers.

.. list-table::
   :header-rows: 1

   * - sinks
     - clock
     - target (slow)
     - reason
   * - statistics macros, A_CLK and B_CLK
     - core_clk
     - -0.85 ns (-0.7 ns up to release 1.3)
     - the read access of 5.63 ns and the read-data register's setup need about 6.25 ns from the macro's clock to the capture edge, against the period of 5.882 ns; the early clock covers the macro's input hold of up to 1.03 ns
   * - table macros, A_CLK
     - core_clk
     - -0.65 ns (-0.5 ns up to release 1.3)
     - the table read on the core_clk port into the update unit, and input hold at that port
   * - table macros, B_CLK
     - wr_clk
     - -0.5 ns
     - input hold at the wr_clk read port

The tree stage prices wires by placement, and it took a long tap wire to be slower than it routes. In run S1 the lo macro of lane 3, tapped 1 mm away from the core tree's first net, landed at -0.879 ns after routing against -0.7 ns. The global route stage therefore measures every tap again on the global routes, and a tap more than 0.05 ns off its target gets the stage sizes that bring it nearest. In run S2 that tap went from -0.221 ns off its target to -0.052 ns with a ``sg13g2_buf_2``, and after routing every offset was within 0.061 ns. In run S5 the tree stage had put a ``sg13g2_buf_2`` on the 655 um wire of lane 1 lo, which landed 0.135 ns off its target. Far taps have since started with a wire driver, and a resized stage may no longer take its slew past the 0.12 ns limit or past what it had (run record "Skew tap landing after routing"). A tap that no size within those limits brings nearer is left as it is. In run S7 that was lane 3 hi, 0.092 ns early on the global routes and 0.056 ns early after routing, and every offset landed within 0.083 ns of its target. In run S8 every offset was within 0.062 ns of its target on the global routes and landed within 0.060 ns after routing.

An offset is the pin's latency less the mean latency of its clock's registers, both taken midway between early and late arrival, as sign-off counts port budgets. ``reports/skew_schedule.txt`` has every pin at the tree stage, ``reports/skew_schedule_global_route.txt`` at global route and ``reports/skew_schedule_routed.txt`` after routing, at both corners.

Scan clock
----------

In shift every register runs on scan_clk through the same three muxes. The functional crossings between the trees then become paths of one clock, and the trees' shift latencies must agree, or those paths need hold buffers. scan_clk enters under the front end and the muxes lie up to 2.9 mm away, so each mux input gets its own branch of repeaters every 500 um. The earlier branches are then delayed until the three shift latencies agree within 0.1 ns (2.84 to 2.91 ns at the slow corner in run S8).

Hold repair
-----------

From the tree on, the flow reads the function SDC with ``scan_en`` and ``test_mode`` set free, so that setup and hold repair also time the scan shift paths on the functional clocks. Hold is repaired at both corners at once with a margin of 0.1 ns, which the SRAM inputs need. Sign-off times the slow corner with 1.12 times the extracted capacitance, so every ``repair_design`` from the tree on keeps 15% of each slew and capacitance limit in hand. Without that margin run S1 left one table macro input at 0.657 ns of slew (limit 0.595 ns) and four nets at up to 311 fF (limit 300 fF). Then the shift SDC replaces the flow's constraints in the same session, and a second hold repair covers the crossings that only shift times. The same two passes run again at global route.

Each mode's own report reads only that mode's sign-off SDC. A hold buffer counts for a mode and corner where the hold slack through it there is less than its own delay, so that the path would fail without it. Buffers in series are judged one at a time, so these counts are estimates. The total stands for every mode and corner.

Routing
-------

Signals route on Metal2 to Metal5, with Metal1 used only for pin access. The global router's capacity is cut by 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, which keeps Metal2 free for pin access. Antennas are repaired with ``sg13g2_antennanp`` diodes after global route, at a margin of 30%. Setup and hold are repaired on the global routes, the touched nets are routed again, and the free row space is filled before detailed routing, first with the decap cells ``sg13g2_decap_8`` and ``sg13g2_decap_4`` and then with ``sg13g2_fill_2`` and ``sg13g2_fill_1``. The decap cells are in place before the router runs, so that it sees their Metal1. Run M1 placed them after routing on release 1.0's layout and still found no M1.b marker, against an older comment of the flow (run record "Decap cells and the Metal1 rule M1.b").

The router leaves 44 markers, one at each pin on the notch's edge, where the pin's shape touches the notch, which the router takes as an obstruction. Sign-off's own routing check passes them.

ECO on the routed database
--------------------------

Detailed routing can lengthen a net beyond what the repairs on the global routes allowed for. ``flow/eco.tcl`` therefore extracts the routed database, finds every net within 15% of its slew or capacitance limit by the timer's limit tables (the margin that covers sign-off's 1.12 capacitance factor at the slow corner), and repairs them with the other cells locked in place. The fill and decap go back before only the touched nets are routed again, and the stage writes ``5_3_eco``, from which ``final.tcl`` writes the final database. In run S3 two write-data nets of the table macros reached 313.6 and 309.7 fF at sign-off against a limit of 300 fF. In run S4 the ECO put a buffer on each of three such nets and resized two drivers. In run S8 it found five nets within the margin, at 257 to 286 fF by the flow's extraction, and added, resized or moved six cells (``reports/5_3_eco_nets.txt``). No net is within the margin afterwards. From release 1.3 the stage also repairs setup with a margin of 0.35 ns and hold with a margin of 0.06 ns on the extracted layout. On release 1.3's first routed layout (run L1) the bank read paths from the macro outputs had come out at +0.208 ns at sign-off, with a ``buf_1`` from placement repair driving 94 fF behind a macro output; the repair resized 25 cells and added 164 hold buffers, 385 nets were routed again, and sign-off read +0.303 ns (run record "Run S10: release 1.3", section Timing). From release 1.4 the stage runs three rounds, each legalized and routed again: limits and setup, with the period priced higher against cell area so that weak drivers of long routed wires are sized up; hold on the routes that the first round left, on the extraction scaled by corner as sign-off scales it; and hold in shift mode, whose constraints replace the functional ones. Its report gives the worst hold per mode and corner before and after each round. In release run S11 the flow's worst hold and sign-off's agree within 0.004 ns in each mode (run record "Runs F1 to F4").

Hold from release 1.6
~~~~~~~~~~~~~~~~~~~~~

The two-lane level changed three things in hold repair (Winnipeg-WSC plan, section Two-lane derivative), and from release 1.6, whose four-lane base layers are rebuilt anyway, the four-lane level takes them too. Behind the tree, every session that times hold raises each output's minimum delay by the difference between the router's reading of the port's reference register (late, less its reconvergence credit) and sign-off's (early), taken from the output's worst path at the fast corner (``flow/port_hold.tcl``, after each parasitics update and mode change). The ECO's hold margin is 0.05 ns, from the flow's largest lead over sign-off on the two-lane routed layout (0.042 ns). Every hold repair, at the tree, at global route and in the ECO, mends only the ends under its margin (the router hook ``repair_hold_to_margin``). Up to release 1.5 only the two-lane ECO did, and in run G3 the global route's shift round, with one end under the margin, still put in 120 hold buffers, on 29 of the 33 notch outputs among others.

In run G4, the first four-lane run with every repair held to the margin, the block had 612 hold buffers against 1,458 in release 1.5. The ECO's shift round found notch outputs under its margin at both corners (``wpg_entry[21]`` at 0.018 ns slow and 0.029 ns fast) and put hold buffers on 11 of them, 5 of which drive the port directly, against 27 outputs driven by one (33 with one on their chain) in release 1.5. The credit is one value per output for both corners, taken at the fast corner, so the slow corner still reads outputs lower than sign-off does, by the growth of the reference register's clock spread, and an output that reads under the margin only there is padded although sign-off's slow corner has room. A credit per corner needs constraints per corner, which the flow's timer does not take in one mode.

The ECO's fourth round (from release 1.6) sizes up each driver that is within 5% of its capacitance limit on the corner-scaled extraction once the hold rounds are done, and routes its nets again. A buffer that the first round adds goes where its locked neighbours leave room, which can be far from where the repair placed it: in runs G1 and G2 one such ``sg13g2_buf_1`` drove 0.30 pF once routed, and sign-off read 336 fF at the slow corner against 300 fF.

Clock roots and gates from release 1.7
--------------------------------------

Up to release 1.6 the tree builder treated each clock mux as a cell of its tree. It moved the core_clk mux up to 1.3 mm from its pin, sized it down to ``sg13g2_mux2_1`` and drove the pin's wire with buffers of its own choice (run record "Release 1.7: causes"). From release 1.7 the floorplan places each mux in the row beside its pin, with core_clk's ``sg13g2_buf_16`` root buffer beside it, fixed and kept (dont_touch) with the nets between them. The floorplan writes ``clock_roots.txt``, and ``scripts/check_clock_roots.py`` compares every routed layout with it. The placement's repairs would buffer the root buffer's output for the fanout limit, so the nets that drive the trees are kept while they run and freed for the tree builder. The skew schedule's root delay buffers take the root net's loads, and the scan clock's repeaters are joined to a kept mux's scan input with the mux freed for that step alone.

Before the trees are built at four lanes, every clock gate is moved to the centroid of the registers and gates that it clocks. The placer had left each lane's pipeline gate 0.6 to 1.0 mm from its 383 registers, near the dispatch that drives its enable, and the global route's hold repair then padded the skew that the long trunk below the gate showed on the global routes (run record "Runs A1 to A8 and B1 to B5: layouts of release 1.7"). At two lanes the gates stay where the placer puts them from release 1.8. With the move, the two-lane core_clk tree of the swap fix came out with 1,059 buffers (952 in release 1.7) and missed the level's power goal by 0.13 mW, and without it the level meets the goal with more hold buffers, 273 against 117 (run record "Runs E1 to E5: layouts of the swap fix").

The ECO's first round sizes every data driver whose output edge is slower than 0.45 ns at the slow corner to the smallest stronger master of its kind that brings it under, and the repair of limits buffers the rest under a transition limit of that value, which only the flow sets. After the func hold round, a round of its own sizes the weak drivers once more on the new routes and strengthens the drivers on the worst path of every clock gate whose enable is under the 0.35 ns setup margin, since the router's setup repair does not take those checks as ends. Each round repairs antennas on its new global routes. The ECO's net report lists the sized drivers and the gating checks, and ``reports/5_3_eco_slow_stages.txt`` the 20 slowest single stages of the result.

Metal-only change on a released layout
---------------------------------------

Release 1.2 was release 1.1's layout with a change in metal and vias only, made by the scripts in ``eco/`` of commit f2e1034 on release 1.1's rebuilt ``final.odb``: the nets were found by their logic function, six spares taken up, and 21 nets routed again incrementally with the fill and decap in place (run record "Run S9: release 1.2"). From release 1.3 ``make`` runs the whole flow from the RTL again, and release 1.2 is built from its own commit with ``scripts/release_build.sh f2e1034``. From release 1.4 ``make frozen_base`` builds release 1.3 from commit 6f6949b in ``build/release-1.3`` for sign-off's frozen table and the view comparison.

GDS and views
-------------

``flow/gds.py`` reads the final DEF in KLayout with the platform's layer map, gives the LEF files by their full paths (the technology file counts them from the DEF's folder), clears the cells' LEF drawings and reads the standard cells' and the SRAM's GDS over them. Cells stay instances. It fails on any cell without a layout, except those that the kit's SRAM GDS leaves empty. Before those were allowed, it stopped with ``gds.py: 4 cells have no layout, such as RM_IHPSG13_2P_BITKIT_16x2_CORNER, ...``. KLayout ends a script that calls ``sys.exit`` with status 0, so the script raises an error instead.

.. list-table::
   :header-rows: 1

   * - view (``build/wsc_top/views/``)
     - contents
   * - ``wsc_top.gds``
     - final GDS
   * - ``wsc_top.lef``
     - abstract, each used layer blocked over the die
   * - ``wsc_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the function mode, one session a corner, from the function SDC without its ``set_driving_cell`` lines
   * - ``wsc_top.v``
     - routed netlist with the spare and decap cells, without plain fill cells
   * - ``wsc_top.spef``
     - parasitics extracted with the platform's IHP rules
   * - ``wsc_top_func.sdc``, ``wsc_top_shift.sdc``
     - each mode's constraints as read on the routed design, with the reference pins of the port budgets

Results
-------

Figures of run S8 (release 1.1). Setup is at the slow corner (1.08 V, 125 C), hold at both corners, with 5% derates. The tree column is the tree stage after its repair (``4_4_cts_repair``), the global route column the end of ``5_1_global_route``, and the routed column ``5_3_eco``, from which the final database is written. The first two use estimated wires and the routed one extracted wires. Setup is timed with the flow's constraints (the loop budgets included) and hold with each mode's constraints. The sign-off column is sign-off's own timing of the final layout.

.. list-table::
   :header-rows: 1

   * - figure
     - tree
     - global route
     - routed
     - sign-off
   * - setup WNS (ns)
     - +0.367
     - +0.269
     - +0.285
     - +0.355
   * - hold WNS func, slow / fast (ns)
     - +0.149 / +0.100
     - +0.157 / +0.100
     - +0.106 / +0.066
     - +0.197 / +0.069
   * - hold WNS shift, slow / fast (ns)
     - +0.106 / +0.094
     - +0.151 / +0.100
     - +0.106 / +0.066
     - +0.197 / +0.069
   * - hold buffers, area (share of cells)
     - 296, 3,188 um2 (0.33%)
     -
     - 366, 3,723 um2 (0.38%)
     -
   * - core_clk insertion delay, skew (ns)
     - 2.482, 0.107
     - 2.481, 0.153
     - 2.467, 0.174
     -
   * - rd_clk insertion delay, skew (ns)
     - 1.098, 0.035
     - 1.066, 0.037
     - 1.017, 0.039
     -
   * - wr_clk insertion delay, skew (ns)
     - 1.238, 0.011
     - 1.292, 0.019
     - 1.251, 0.019
     -
   * - largest offset error at the slow corner (ns)
     - 0.082
     - 0.062
     - 0.060
     -
   * - cell area (um2)
     - 971,187
     -
     - 974,184
     - 974,184

TNS is 0 at every stage. The global route ends with no edge over its full capacity (159 gcell edges over the cut capacity by 192 tracks, all with free tracks). Insertion delay is the latest register latency from the clock port, and skew the spread of the register latencies, both at the slow corner as the skew schedule reports give them. The setup WNS of the routed design is that of the lane stages (core_clk group). Sign-off does not read the budgets and extracts the layout itself. Its worst setup path is the read of table 0 into the update unit. The cell area includes the 18,942 um2 of spare cells, and neither column counts decap or fill. Run S7 (release 1.0), without spares or decap, had +0.467 ns at sign-off and 309 hold buffers (run record "Spare cells and decap against release 1.0").

Hold buffers that each mode and corner needs, by the estimate above, after routing in run S8:

.. list-table::
   :header-rows: 1

   * - mode
     - slow (um2, share of cells)
     - fast (um2, share of cells)
   * - func
     - 90.7 (0.01%)
     - 76.2 (0.01%)
   * - shift
     - 90.7 (0.01%)
     - 123.4 (0.01%)

The scheduled offsets after routing, slow and fast, with the targets and reasons, are in ``reports/skew_schedule_routed.txt``. In run S8 the statistics macros land at -0.649 to -0.760 ns (-0.280 to -0.330 ns fast), the table macros at -0.447 to -0.534 ns (-0.206 to -0.233 ns fast).

Open items
----------

- The router leaves the 44 notch-pin markers described above. Sign-off's routing check passes them.

Two items of run S2 were closed in run S3. The bank macros now stand 4.32 um apart, which cleared its 40 well-rule markers (NBL.c, NBL.d and NW.b1), and the sign-off configuration lists the design's 606 crossings under four entries.
