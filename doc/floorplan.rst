Winnipeg-WSC floorplan and placement
====================================

The block is an L: a rectangle with the northeast notch cut out for the write pulse generator, a third of the width and 40% of the height. The ten SRAM macros lie in horizontal bars. The four statistics banks are stacked in one column, two banks facing each shared lane channel, with the front end along the west edge and a gutter at the east end of the bars. The two table macros sit at the east edge just below the notch, and the update unit and packet interface fill the band east of the bars.

Flow
----

Each stage is a script in ``flow/`` that reads the database of the stage before and writes its own, with a DEF where a picture or the early sign-off run needs one. Settings are in ``flow/settings.tcl``, by stage. The targets run from the synthesized netlist:

.. list-table::
   :header-rows: 1

   * - target
     - script
     - writes (``build/wsc_top/``)
     - time
   * - ``floorplan``
     - floorplan.tcl, scan_replace.tcl, pdn.tcl, spares.tcl
     - 2_1_floorplan, 2_2_scan, 2_3_pdn, 2_4_spares
     - 5 s, and 7 s for the spares in run S8
   * - ``place``
     - global_place.tcl, scan_stitch.tcl, place.tcl
     - 3_1_global_place, 3_2_scan_stitch, 3_3_place, scan_chains.txt
     - 32 s
   * - ``place_report``
     - report.tcl
     - reports/3_3_place_*
     - 5 s
   * - ``place_route_estimate``
     - report.tcl after a global route
     - reports/3_3_place_routed_*
     - 15 s
   * - ``place_image``
     - scripts/layout_image.tcl
     - reports/placed.png
     - 5 s
   * - ``check_floorplan``
     - scripts/check_floorplan.py
     - (verdict only)
     - 5 s

Times are wall clock at 8 threads. Those of ``floorplan`` and ``place`` are from run S7, taken from the times of the stages' outputs. The other targets were not part of that run, and their times are from run P1.

Outline
-------

The outline is sized for 62% utilization of the L, counting the synthesized cells with every flop as its scan version and the macros. The figures below come from the synthesis of the complete RTL in run P1 (48,331 cells, 7,528 flops). The scan flop is 3.84 um wider than its plain flop, 14.5 um2 for each flop.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - synthesized cells
     - 755,754
   * - scan growth, 7,528 flops
     - 109,270
   * - cells with scan
     - 865,024
   * - ten macros, 702.83 x 136.97 um
     - 962,666
   * - total
     - 1,827,690
   * - L at 62%
     - 2,947,887
   * - L of the chosen outline (core)
     - 2,947,976 (62.0%)

The bars set the width and the macro stack sets the height:

- The part of the L beside the notch holds the front end column (354 um), a bar of two macros (1406.1 um) and the gutter (96 um), with 10 um margins and halo. That is 1887 um, two thirds of a width of 2830 um, and the notch is then 943 um wide.
- Four bank rows (4 x 137.0 um), a 40 um pin-side halo on each side of both channels and two channels of about 250 um make the height. Each channel holds two lanes (210,000 um2 together) at 60% over the 1406 um bar. With 7.56 um margins the height that brings the L to 62% is 1229 um.

.. list-table::
   :header-rows: 1

   * - dimension
     - value (um)
   * - bounding box
     - 2830.08 x 1229.34 (3.48 mm2)
   * - notch
     - 943.20 x 491.82
   * - core margins, x and y
     - 10.08, 7.56

The bounding box stays well under the 7 mm2 of the specification. Values are on the 0.48 um site and 0.42 um track grids. The outline follows the RTL until it is frozen. The floorplan stage reports its utilization, and a change of more than 2 points means the outline has to be derived again. In run S7 the synthesized cells with their scan flops take 870,956 um2, and with the macros 62.2% of the L (``reports/floorplan.txt``).

Regions
-------

Synthesis names only registers and macros, so the floorplan stage gives every other cell to the register or macro whose input cone holds it (breadth first from all of them). These figures agree with the per-unit areas of the synthesis report within 1.5%. Region sizes come from the actual netlist at each run. These are the figures of run S7 (``reports/floorplan.txt``):

.. list-table::
   :header-rows: 1

   * - region
     - cells (um2)
     - size
     - density
   * - front end column (FIFO, delay line, classifier, dispatcher)
     - 243,832
     - 350.4 um x full height
     - 57.3%
   * - lower channel, lanes 0 and 1
     - 212,711
     - 252.9 um x 1406 um
     - 59.6%
   * - upper channel, lanes 2 and 3
     - 213,145
     - 248.0 um x 1406 um
     - 61.0%
   * - east band (update, packet interface, table port)
     - 196,554
     - 1029 um x 722 um less the tables
     - about 37%

The channel heights split the space left by the macros in proportion to the lane areas. The stage stops when a region would exceed 66%, which leaves room for repair buffers and the clock tree. The east band is sparse because the tables need their full width there. The front end and the east units are held to their regions during the first global placement only. The placer closes a region to every other cell, repair buffers included, so the regions are removed before the incremental placement and repair.

Macros
------

.. list-table::
   :header-rows: 1

   * - instances
     - row
     - orientation
     - pins face
   * - bank of lane 0
     - south edge
     - MX
     - lower channel
   * - bank of lane 1
     - above the lower channel
     - R0
     - lower channel
   * - bank of lane 2
     - back to back with lane 1
     - MX
     - upper channel
   * - bank of lane 3
     - north edge
     - R0
     - upper channel
   * - table 0
     - east edge, below the table port strip under the notch
     - MX
     - table port and notch edge
   * - table 1
     - east edge, back to back with table 0
     - R0
     - update unit

Each bank is its lo and hi macro side by side. The macros block Metal1 to Metal4, so every bus leaves a channel at its west or east end. Both ports of a table have their pins on one edge. We first faced both tables up. The update unit then read table 1 through the gap between the tables and around their west end, and on the first complete netlist the table read path missed by 0.21 ns at placement. With the tables back to back, each port crosses round the west end once, and the path met timing (+0.04 ns on that netlist).

Rows are cut 10 um round every macro, and a 40 um placement blockage covers the pin side of each macro for the pin wiring.

Notch, gutter and pins
----------------------

The die and core are polygons, so there are no rows in the notch. A placement blockage and routing obstructions on Metal1 to TopMetal2 cover it as well. The obstructions stand 0.6 um back from the notch edges, the wide-metal spacing, so that the pins on those edges keep their clearance and no wire fits between. The power grid stops at the notch.

The gutter between the bar ends and the notch carries the lane 2 and 3 buses south past the inner corner. A partial blockage holds it, and the strip beside the upper bars, to 20% density.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer, pitch
   * - west, centred on the bank stack
     - ``rc_*``, ``rd_clk``, ``rd_rst_n``
     - Metal3, 5.04 um
   * - notch south edge, over table 0
     - ``wpg_*``, ``wr_clk``, ``wr_rst_n``
     - Metal2, 10.08 um
   * - south, east band
     - ``pkt_*``, ``pwr_*``, ``core_clk``, ``core_rst_n``
     - Metal2, 6.72 um
   * - south, front end column
     - ``scan_in``, ``scan_out`` (in pairs), ``scan_clk``, ``scan_en``, ``test_mode``
     - Metal2, 6.72 um

Power grid
----------

Metal1 rails follow the rows and connect straight to vertical TopMetal1 straps (2.2 um wide, 75.6 um pitch), which are the supply pins. Each macro has its own grid of horizontal Metal5 straps (3 um wide, 24 um pitch) across its Metal4 stripes, tied to TopMetal1. In either orientation two VDD straps cross the periphery stripes (VDD!, 47 um at the pin edge) and three cross the array stripes (VDDARRAY!). Nothing is drawn on TopMetal2. Core Metal5 straps were dropped: they run parallel to the rails, so they tie to nothing but TopMetal1, and the grid generator could not repair the channels they left between the macros.

Scan
----

Every flop is replaced by its mux-D scan version after the floorplan and before the grid. The scan flop has two more pins than the plain one, so each flop is made anew on the same nets and takes over its name and region. The chains are stitched after the first global placement:

- A flop belongs to the clock mux that its clock pin reaches through clock gates and buffers.
- Chains never leave their clock domain, so no lockup latch is needed. Each domain starts with one chain, and every further chain goes to the domain whose chains are longest.
- Within a domain, flops are ordered along a Hilbert curve over the die and cut into chains of equal length. A serpentine through horizontal strips, tried first, jumped across the bars and left 1.4 mm links.
- A chain never ends on a synchronizer's first stage. Such a flop is moved back in its chain.
- ``scan_in[i]`` and ``scan_out[i]`` each get a buffer at the pin. The tie-low drivers of ``scan_out`` in the RTL are removed.
- The end of each chain passes an AND gate with ``test_mode`` before its ``scan_out`` buffer, so ``scan_out`` stays low in the function mode, as in the RTL, and needs no output budget there.
- The scan port buffers and gates are marked dont-touch. The function mode holds these nets constant, and before they were marked, repair took the buffer of ``scan_in[7]`` out, so that sign-off found its pin driving logic directly.

.. list-table::
   :header-rows: 1

   * - domain
     - flops
     - chains
     - length
   * - core_clk
     - 6,806
     - 13
     - 523 to 524
   * - rd_clk
     - 667
     - 2
     - 333 to 334
   * - wr_clk
     - 55
     - 1
     - 55

The map of the chains, written by the stitch stage, is ``build/wsc_top/scan_chains.txt``. The function SDC holds ``scan_en`` at 0, and the repair leaves such a net unbuffered. The case analysis is therefore lifted around ``repair_design``, which builds the buffer tree of ``scan_en`` under the fanout limit of 8.

Placement
---------

The stages are timing-driven global placement, stitching, incremental timing-driven placement, port buffers, ``repair_design``, ``repair_timing`` and detailed placement. Legalizing moved cells on repaired paths: on the first complete netlist one run ended at -0.51 ns after it. A second repair on the legal placement followed by a second legalization took that run to +0.04 ns. The first stage's wirelength-driven improvement pass was dropped for the same reason.

The plan gives the statistics macros a clock 0.7 ns early and the table macros 0.5 ns early, built after the tree. With ideal clocks we set these as clock latencies on the macro clock pins (``flow/offsets.sdc``). Placement then repairs the macro paths as they will be timed behind the tree. The file is read only while ``clock_tree_built`` is unset.

Results of run P1 at the slow corner (1.08 V, 125 C), with ideal clocks, the scheduled offsets, 5% derates and the setup uncertainty of the specification. The second column uses wires from a global route of the placed design, which go round the macros:

.. list-table::
   :header-rows: 1

   * - path group
     - WNS placement (ns)
     - WNS global route (ns)
     - TNS (ns)
   * - core_clk, all
     - +0.746
     - +0.586
     - 0
   * - statistics macro read
     - +0.819
     - +0.812
     - 0
   * - bank read-modify-write loop
     - +0.819
     - +0.757
     - 0
   * - classifier (run state across words)
     - +1.581
     - +1.413
     - 0
   * - power accumulator
     - +1.398
     - +1.425
     - 0
   * - lane stages
     - +0.766
     - +0.586
     - 0
   * - table read (core_clk)
     - +0.834
     - +0.840
     - 0
   * - input ports
     - +0.746
     - +0.779
     - 0
   * - output ports
     - +1.743
     - +1.959
     - 0
   * - rd_clk
     - +2.819
     - +2.846
     - 0
   * - wr_clk
     - +1.215
     - +0.840
     - 0

The placed design of run P1 has 55,907 instances and 919,284 um2 of cells (63.8% of the L with the macros), of which 4,452 are buffers. No slew, capacitance or fanout limit is broken with either kind of wire. The global route (Metal2 to Metal5, capacity cut by 0.65, 0.5, 0.15 and 0.15) leaves 165 gcell edges over the cut capacity by 393 tracks, all with free tracks. They lie at the inner corner of the L and in the 10 um margin east of the tables, where wires go round the tables' east end. In run S7, which made no placement reports, the placement stage ended at a worst slack of +0.52 ns with 923,223 um2 of cells (``logs/3_3_place.log``).

Spare cells
-----------

Before the chip fixes its base layers, the block must allow a functional fix in metal only. The floorplan stage therefore places 90 groups of spare cells ahead of any logic (``flow/spares.tcl``, writing ``2_4_spares``). Each group holds the functions that the routed netlist of run S7 uses most, as cells of the smallest drive:

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - in the routed netlist of run S7
   * - ``sg13g2_inv_1``
     - 2
     - 7,035
   * - ``sg13g2_nand2_1``
     - 2
     - 3,821
   * - ``sg13g2_nor2_1``
     - 2
     - 3,056
   * - ``sg13g2_a22oi_1``
     - 1
     - 7,043
   * - ``sg13g2_a21oi_1``
     - 1
     - 2,940
   * - ``sg13g2_o21ai_1``
     - 1
     - 3,924
   * - ``sg13g2_xnor2_1``
     - 1
     - 2,789 (and 1,713 ``xor2_1``)
   * - ``sg13g2_mux2_1``
     - 1
     - 7
   * - ``sg13g2_buf_2``
     - 1
     - 4,141 ``buf_1``, 677 ``buf_2``
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 7,211
   * - ``sg13g2_tiehi``
     - 1
     - 1,093
   * - ``sg13g2_tielo``
     - 4
     - 2,203

The inverters, NANDs and NORs come twice because a fix usually needs a few simple gates together. An XOR is the XNOR and an inverter of the same group. The mux is rare in the design but a fix often needs a select. The buffer is ``buf_2`` so that it can drive a patched net across the group's reach. The flop is the design's own register, the scan flop with an active-low reset. The tie-low cells hold all 31 spare inputs of the group, at most 8 each (the library's fanout limit), and the tie-high cell is a spare constant one with its output open. A group is 18 cells and 210.5 um2, dealt into three stacked rows of at most 18.72 um, so a group is 18.72 x 11.34 um.

The spare flop has its clock, data, scan and reset inputs all held low. It is held in reset with its output at 0 and is on no clock tree, so it draws no clock power and adds nothing to the trees' balance. The scan stitch leaves it off the chains. A fix that takes one up connects its clock pin to a leaf net of the right tree and its reset to that domain's synchronized reset (Winnipeg-WSC integration notes, section Spare cells).

The sites cover the rows. Every row point clear of the placement blockages is sampled every 10 um. From a farthest-point start, each of the 90 centres moves 60 times to the middle of the Manhattan extent of the samples nearest to it, and then takes the nearest place where three stacked rows hold the group clear of every blockage. The lane channels set the count. A channel between the bars is about 250 um high, so a group in its middle reaches only about 25 um along it within 150 um, and each channel needs two lines of groups. On run S7's rows, 80 groups left row points up to 150.5 um from a group centre, which leaves nothing for the spread of a group's cells. With 90 the largest distance is 139.9 um, which the stage writes into ``build/wsc_top/spare_sites.txt``.

.. figure:: ../runs/wsc_top_spares.png
   :width: 100%

   The 90 spare groups (red) over the L and the macro bars (blue) in release run S11, from ``make spare_image``.

The spares are placed ``LOCKED`` (``FIXED`` in the DEF) and marked dont-touch with their tie nets, so placement, repair, resizing, buffering and fill leave them alone. Their names all start with ``spare_`` (``spare_g<NNN>_<function>_<k>``, tie nets ``spare_g<NNN>_tie_<k>``). The spare check (``make spare_check``, ``scripts/check_spares.py``) holds the routed layout to this. In run S8 it found the 90 groups complete, every spare input on a tie net and every output open, and a largest reach from a design cell to a spare of each function of 144.4 um (the flop, beside the lane 3 hi macro), with a 99th percentile of 120 um. The spares take 18,942 um2, 1.94% of the standard-cell area.

Floorplan check
---------------

``scripts/check_floorplan.py`` (``make check_floorplan``) holds the placed DEF, the floorplan record and the chain map to the settings in ``flow/settings.tcl`` and the level's ``flow/levels/LEVEL.tcl``:

- the die is the L of the settings, the notch a third of the width and 40% of the height, the bounding box under 7 mm2;
- the synthesized utilization of the L is within 62 +- 2%, and the placed one at most 68%;
- no cell, pin or grid shape lies in the notch;
- every signal port is on its edge and layer, and the supply pins are on TopMetal1;
- no signal wire is above Metal5, and the grid uses Metal1 to TopMetal1;
- the level's macros (ten, or six at two lanes) are all there, each R0 or MX;
- there are 16 chains, every scan flop but the spares is in exactly one, each runs from ``scan_in[i]`` through buffers or inverter pairs to ``scan_out[i]`` (at the end also through the AND gate whose other input carries ``test_mode``), stays in one clock domain and does not end on a synchronizer's first stage;
- ``scan_en`` reaches every SCE pin through a tree within the fanout limit.

The tolerance of 2 points is about 59,000 um2 of cells. The regions take that at their 60% density without reaching the 66% limit of the floorplan stage. A larger change needs a new outline. The placed limit of 68% leaves room for the clock tree and hold buffers.

The check exits with 1 on a failed item and with 2 on an input that it cannot read. On a copy of the placed DEF with one bank macro turned to E, it failed with ``FAIL macros unrotated (R0) or mirrored (MX) only (g_lane[0].u_bank.u_lo.u_macro E)``. On a copy with one cell moved to (2500, 1000) um, it failed with ``FAIL no cell in the notch (_041452_)``. A missing DEF gave ``ERROR no DEF at ...`` and exit 2. On a copy with the second input of ``scan_out_gate_0`` moved from ``test_mode`` to the chain's own net, it failed with ``FAIL each chain runs from scan_in through its flops to scan_out (u_classifier.edge_samples[29]$_DFF_PP0_ to scan_out[0])``. At the two-lane level the notch's edge lies at 417.48 um, which the subtraction of the settings gave as 417.47999999999996, and the first CI run there took the 44 notch pins, whose edge lies on the notch's, as inside it. The check now rounds the notch to the DEF's grid of 1 nm. On a copy of the two-lane placed DEF with ``wpg_addr[0]`` raised by 1 nm it failed with ``FAIL no pin in the notch (wpg_addr[0])``, and the unchanged DEFs of both levels passed.

Two-lane outline
----------------

The two-lane level ``wsc_top_l2`` is sized the same way as the four-lane outline above: 62% utilization of the L by the synthesized cells with every flop as its scan version, plus the six macros. The figures are from the level's first synthesis and floorplan (run D1), as the floorplan stage counts them.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - synthesized cells with scan flops, 6,054 flops
     - 630,059
   * - six macros, 702.83 x 136.97 um
     - 577,600
   * - total
     - 1,207,659
   * - L at 62%
     - 1,947,837
   * - L of the chosen outline (core)
     - 1,948,372 (62.0%)

The bank bars set the width, as at four lanes, and the 62% sets the height:

- Beside the notch, the L holds the front end column, a bar of two macros (1406.1 um) and the gutter (96 um), with 10 um margins and halo. With the core L fixed at 1.948 mm2, a taller outline narrows the front end column and a flatter one widens it. At 695.52 um the column is 689 um wide and the front end fills 53.2% of it.
- Two bank rows (2 x 137.0 um), a 40 um pin-side halo on each side of the channel and the channel itself make the height. The channel is 324 um high, and both lanes fill 46.7% of it over the bar.
- Below the notch, 402 um of core height holds the table port strip (80 um) and the two tables. The lower table stands on the south edge and faces up into the 48 um gap below the upper one, with a 15 um pin-side halo that leaves rows in the gap for its readers (Winnipeg-WSC plan, section Two-lane derivative, for the three arrangements tried).
- The update unit and the packet interface (167,500 um2 with the table port) do not fit the band between the bars and the tables, so their region reaches 300 um into the channel's east end, where the lanes leave room. Their 91 pins sit on the south edge west of the tables at 4.80 um, since the lower table leaves no way past it.

.. list-table::
   :header-rows: 1

   * - dimension
     - value (um)
   * - bounding box
     - 3338.40 x 695.52 (2.322 mm2)
   * - notch
     - 1112.64 x 278.04
   * - core margins, x and y
     - 10.08, 7.56

The notch is 0.3333 of the width and 0.3998 of the height, on the 0.48 um and 0.42 um grids. The bounding box is the level's goal ``die_area_um2`` of at most 2,321,924 um2, which its locked limits hold. The spare groups (62, from the four-lane block's 90 by the area of the L) reach every cell within 147.7 um (run K1). Pins keep the four-lane order along each edge: ``rc_*`` on the west edge, ``wpg_*`` on the notch's south edge over the upper table, ``pkt_*`` and ``pwr_*`` on the south edge, and the scan pins under the front end.

Open items
----------

- Hold repair, the clock trees and routing follow in the layout note (Winnipeg-WSC clock trees, routing and hand-off).
- The routes round the tables' ends and the inner corner are the hot spots to watch.
