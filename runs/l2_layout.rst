Runs D1 to D8, O1, H1 and H2: the two-lane level's first layouts
=================================================================

These runs took the two-lane level ``wsc_top_l2`` from its first synthesis to a layout that sign-off could judge, in the working checkout on 8 threads, with ``make LEVEL=wsc_top_l2`` and the flow at its commit of the time. A whole flow from the netlist to the GDS took 1 to 2 minutes. Runs H1 and H2 compared the flow's timer with sign-off's on one layout each, and run O1 placed the level without macro offsets.

Synthesis and outline (D1)
--------------------------

``make LEVEL=wsc_top_l2 synth`` at 87094a7 gave 31,813 cells (30,561 logic cells, 6,054 registers, 542,011 um2) and six macros. The floorplan stage counted 630,059 um2 of cells with scan flops and 577,600 um2 of macros. A trial outline of 3321.12 x 695.52 um came to 62.3% of its L, and 3338.40 x 695.52 um to 62.0%, which we kept (Winnipeg-WSC floorplan, section Two-lane outline).

The first spare sites left a sample 469.6 um from any group: two rows under the lower table, cut off by its pin-side halo. A strip too thin for a group beyond a pin-side halo is now blocked to the core edge (``pin_side_strip_min``), and 62 groups reach every row within 134.9 um of a group centre.

Two placements moved the south pins. Centred on the east band, the ``pkt_*`` and ``pwr_*`` pins lay under the tables, and the placement's global route overflowed in 43 cells of the grid along the strip under the lower table. Between the bars' end and the tables at the four-lane pitch of 6.72 um, some lay under the end of bank 0. At 4.80 um between the bars' end and the tables three cells overflowed, by one track each, beside the upper table on the east edge, and detailed routing cleared them.

The lower table (D2 to D4)
--------------------------

.. list-table:: Table read at each stage (core_clk, slow corner, flow's constraints, ns)
   :header-rows: 1

   * - run
     - lower table
     - tree
     - routed
     - after the ECO
   * - D2
     - back to back with the upper one, facing the south edge (48 um to spare)
     - +0.087
     - -0.862
     - -0.447
   * - D3
     - on the south edge, facing up into a 48 um gap, 40 um pin-side halo
     - +0.151
     - -1.159
     - -1.064
   * - D4
     - as D3 with a 15 um halo, which leaves rows in the gap
     - +0.888
     - +0.966
     - +0.965

Every failing path started at table 1. In D2 its worst was ``A_DOUT[17]`` into ``u_update.table_data[49]``: 6.005 ns of access into 0.219 pF and four buf_8 stages. In D3 ``u_update.table_data[54]`` sat at (3148.8, 370.4) um, in the strip above the upper table beside the multiplexer that selects the table, and ``A_DOUT[22]`` reached it through 13 repeaters round the upper table's end. The estimates of the tree stage did not see that detour. With rows in the gap, D4 placed the registers at their table's pins. D2 also failed on ``wr_clk`` (-0.447 ns, ``B_DOUT[16]`` into ``u_table_port.wpg_entry[16]``), for the same reason.

D4 at the ECO's output: setup +0.470 ns in the flow, +0.479 ns by the func mode report, hold +0.296 / +0.107 ns at the slow / fast corner, 346 hold buffers (0.45% of cell area), of which the mode reports count 0.01 and 0.02% as needed. The ECO's shift round started at +0.031 ns on ``wpg_entry[16]`` at the fast corner and changed 219 cells.

Port hold in the flow and in sign-off (H1, D5, H2)
--------------------------------------------------

Run H1 timed D4's layout with sign-off's ``slack`` and ``electrical`` checks (``--only``, own ``--out``; setup +0.564 ns, hold +0.103 ns) and with the flow's timer in a session of one corner on the same SDC, port by port. The flow read outputs low and inputs alike:

.. list-table:: Sign-off's slack less the flow's, outputs (ns)
   :header-rows: 1

   * - mode, corner
     - ``pkt_*`` hold
     - ``pwr_*`` hold
     - ``wpg_*`` hold
     - ``pkt_*`` setup
     - ``rc_*`` inputs, hold
   * - func, fast
     - +0.049 to +0.056
     - +0.049 to +0.054
     - -0.009 to +0.013
     - +0.003 to +0.062
     - -0.004 to +0.002
   * - func, slow
     - +0.108 to +0.129
     - +0.108 to +0.123
     - -0.012 to +0.043
     - +0.012 to +0.151
     - -0.015 to +0.008
   * - shift, fast
     - +0.050 to +0.057
     - +0.050 to +0.055
     - +0.006 to +0.110
     - +0.003 to +0.060
     - +0.004 to +0.011

On ``scan_out[13]`` in shift at the fast corner both read the same launch (1.49 ns at the port). The flow put the reference register's arrival at 1.28 ns, its late arrival, and sign-off at 1.17 ns, its early one, which the flow's timer gives as 1.16 ns: 0.16 against 0.27 ns of slack. The two picked different reference registers, with the same arrival within 0.01 ns, so the choice of register did not matter. ``flow/port_hold.tcl`` raises each output's minimum delay by the difference between the flow's required time and the reference's early arrival plus the uncertainty. On D4's layout it credited 79 outputs in func, by up to 0.055 ns at the fast corner, and 95 in shift, by up to 0.122 ns.

Run D5 is the flow with that credit, after every change of parasitics or mode: 234 hold buffers (0.33%); the shift round started at +0.063 ns and changed 83 cells. Run H2 compared D5's layout endpoint by endpoint with sign-off (setup +0.564 ns, hold +0.102 ns):

.. list-table:: Sign-off's hold slack less the routed flow's, D5 (ns)
   :header-rows: 1

   * - mode, corner
     - registers (0.1st percentile, least)
     - macro pins (least)
     - outputs (least to most)
   * - func, slow
     - -0.021, -0.026
     - -0.032
     - -0.016 to +0.063
   * - func, fast
     - -0.014, -0.015
     - -0.016
     - -0.011 to -0.001
   * - shift, slow
     - -0.022, -0.042
     - -0.032
     - +0.048 to +0.175
   * - shift, fast
     - -0.013, -0.018
     - -0.016
     - -0.015 to +0.008

So the routed flow reads hold at most 0.042 ns better than sign-off, and the ECO's hold margin became 0.05 ns. From the tree stage (``4_4_cts_repair``, placement estimates) to the routed layout (``5_2_detail_route``), endpoints under 0.3 ns at the tree lost hold at the fast corner by 0.005 ns at the median, 0.053 ns at the 99th percentile and 0.121 to 0.143 ns at most (8,474 endpoints in func and 8,526 in shift); at the slow corner they gained at least 0.018 ns. No endpoint fell under 0.06 ns. The tree margin stays at 0.1 ns. The dumps are ``reports/STAGE_MODE_hold_endpoints.txt`` from ``flow/hold_endpoints.tcl``.

Run D6 is the flow with the ECO margin of 0.05 ns: 194 hold buffers (0.29%), the shift round changed 53 cells, hold at the fast corner +0.096 ns in the flow. Its routed skew report gave the fast corner 0.30 to 0.32 ns for the slow corner's 0.70 ns offset, and 0.17 to 0.22 ns for 0.50 ns.

Skew schedule (O1, D7)
----------------------

Run O1 is ``make LEVEL=wsc_top_l2 offset_probe`` on D6's inputs: the placement with no offsets at the macro clock pins, and its paths by class (aim 1.5 ns). No setup path failed or came within 0.1 ns. The macro paths, slow corner unless marked:

.. list-table:: Macro paths without offsets, O1 (ns)
   :header-rows: 1

   * - macros
     - read
     - input setup
     - input hold, slow
     - input hold, fast
   * - statistics, port A
     - +0.354 (port B's read)
     - +1.149
     - -0.095
     - -0.052
   * - statistics, port B
     -
     - +1.591
     - +0.051
     - +0.005
   * - tables, port A
     - +0.372
     - +4.141
     - -0.541
     - -0.216
   * - tables, port B
     - +0.885
     - +5.040
     - -0.338
     - -0.157

The least offsets that clear the input hold by 0.1 ns at both corners, with the fast corner's offset at 0.45 of the slow one's, are 0.34 ns for the statistics macros, 0.70 ns for the tables' port A and 0.57 ns for port B. The schedule is -0.35, -0.70 and -0.60 ns (Winnipeg-WSC plan, section Two-lane derivative).

Run D7 is the flow with that schedule. After the ECO the flow reads setup +0.242 ns (func, slow; a lane path, ``window_bits[5]`` to ``late_outer[11]`` in lane 1, launched 0.23 ns later than its capture), hold +0.315 / +0.093 ns, 441 hold buffers (0.66%), 0.00% needed in each mode and corner by the mode reports. The largest landing error of the twelve scheduled pins is 0.081 ns (table 0 ``A_CLK``, -0.781 against -0.70). Setup fell from D6's +0.479 ns on a lane path that the new placement gave more skew, and the smaller statistics offset added hold buffers at the statistics inputs. Runs D2 to D6 had the trial schedule of release 1.3's offsets at the same period (-0.70, -0.65 for the tables' port A from D2 on, and -0.50 ns); D7 has the derived one.

The ECO's hold repair (D8)
--------------------------

D7's ECO stage still put hold buffers on 27 of the 33 notch outputs (``wpg_entry`` and ``wpg_entry_valid``), as release 1.4's did. Its shift round started with the worst shift hold at +0.207 ns at the slow corner (``wpg_entry[4]``) and +0.064 ns at the fast corner, both above its 0.05 ns margin, and still changed 79 cells: the router's hold repair also pads ends that meet the margin, to keep slack in hand. Run D8 is D7 with the ECO's hold rounds limited to the ends under the margin (the router hook ``repair_hold_to_margin``). Rounds 2 and 3 changed no cell. Built in a folder of its own and again in ``build/wsc_top_l2``, it gave the same routed DEF, SHA-256 9ce1adeb... both times.

.. list-table:: D7 and D8 after the ECO, flow's mode reports
   :header-rows: 1

   * - figure
     - D7
     - D8
   * - setup, func, slow (ns)
     - +0.243
     - +0.243
   * - hold, func, slow / fast (ns)
     - +0.315 / +0.093
     - +0.285 / +0.086
   * - hold, shift, slow / fast (ns)
     - +0.315 / +0.093
     - +0.207 / +0.064
   * - hold buffers
     - 441, 0.66%
     - 354, 0.57%
   * - hold buffers needed in one mode and corner
     - 0.00%
     - 0.01% (shift, fast)
   * - notch outputs behind a hold buffer
     - 27 of 33
     - 2 of 33

Not done
--------

- The flow's hold reading of outputs is credited at the fast corner only, so the slow corner still reads outputs up to 0.175 ns low. Setup at outputs is left as the flow reads it, 0.06 to 0.15 ns low.
- The four-lane level keeps the router's own reading of ports and its ECO's hold repair, since a change would move release 1.4's layout. Both are listed for a later four-lane release.
