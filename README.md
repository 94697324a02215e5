# Winnipeg-WSC

Winnipeg-WSC is the adaptive write-strategy calibration engine of a recordable Blu-ray drive controller. It takes the equalized samples and bit decisions of the read channel, finds and classifies every edge, measures each edge against the PR(1,2,2,2,1) target in four edge lanes, keeps statistics per edge class and trial setting in SRAM, and steps the write strategy table and the laser power from the means. The write pulse generator reads the table on its own clock. The block is one flat level, `wsc_top`, in IHP SG13G2 at a 155 MHz core clock, with ten 256x32 two-port SRAM macros, closed with scheduled clock skew on the SRAMs.

![Routed layout of wsc_top, release run S9](runs/wsc_top_layout.png)

## Release 1.2

Release 1.2 is commit f2e1034. It is release 1.1's layout with one functional change made in metal and vias only: STATUS bit 7, power limited, which tells the firmware whether the last power step was cut to the POWER_CFG limit (Winnipeg-WSC interface, section Registers). Every cell, the fill and the decap stay where release 1.1 placed them. Sign-off run S9, `make signoff` from a clean checkout of that commit made by `scripts/release_build.sh`, rebuilt release 1.1 from its own commit, applied the change and ended `SIGNOFF PASS wsc_top: 31 passed; not applicable: rebuilt, levels, faults`. Its `frozen` check compared the layout with release 1.1's and found no change of the base layers, pins, pin order, ports, outline or clock tree (the spare flop aside), with no cell added, removed, resized or moved and 21 nets routed again. Its `record` check compared the figures with release 1.1's `runs/signoff.csv`, and the project's checks passed, the layer-by-layer comparison with release 1.1's GDS among them. The same layout was then run with `signoff run signoff/wsc_top.toml --record`, so that `runs/signoff.csv` now holds release 1.2's figures, and the kit's 862 main and extra DRC rules found no marker on it (`make signoff_full_drc`). `make handoff` in the same checkout collected the routed database and every view with a manifest that names the commit and a clean work tree, and with the comparison that shows the abstract byte for byte equal to release 1.1's. The design is **signed off** at release 1.2 (run record "Run S9: release 1.2").

The RTL frozen at 983c06f was opened for this change alone (commit 6d6ae45), because the firmware reads the block over the packet interface only and cannot tell from POWER_LEVEL whether the power loop ran into its limit. The whole RTL change, kept as `eco/power_limited.patch` against release 1.1:

```diff
--- a/rtl/wsc_update.sv
+++ b/rtl/wsc_update.sv
     output logic [15:0]            power_level,
+    output logic                   power_limited,
     output logic                   running,
     logic signed [ERROR_WIDTH-1:0] power_high;
+    logic                          step_cut;
+    assign step_cut = (error_shifted > power_high) || (error_shifted < -power_high);
             pwr_step_valid <= 1'b0;
+            power_limited  <= 1'b0;
                 pwr_step_valid <= 1'b1;
+                power_limited  <= step_cut;
--- a/rtl/wsc_packet.sv
+++ b/rtl/wsc_packet.sv
+    input  logic                   power_limited,
-    assign status_word = {25'b0, table_loaded, active_table, swap_pending, update_running, clearing, draining, measuring};
+    assign status_word = {24'b0, power_limited, table_loaded, active_table, swap_pending, update_running, clearing, draining, measuring};
--- a/rtl/wsc_top.sv
+++ b/rtl/wsc_top.sv
+    logic        power_limited;
+        .power_limited    (power_limited),
+        .power_limited     (power_limited),
```

What changed from release 1.1:

- the specification, the reference model and the bench: STATUS bit 7, a new bench run `power_limit` (steps cut upward and downward, at the limit and under it, after a core reset, and with POWER_CFG written during a pass), and a bench operation that checks `pwr_step` on the port;
- the change as scripts in `eco/`: release 1.1's nets found by their logic function, six spares of groups 9 and 10 taken into use (two NAND2, a mux, the scan flop, an AOI21 and an inverter), the flop clocked from the nearest core_clk leaf, reset from the core reset tree and stitched into scan chain 11 in metal, and 21 nets routed again (Winnipeg-WSC integration notes, section Release 1.2: STATUS bit 7 in metal);
- a `[frozen]` table and the change's goals (no cell added, removed, resized or moved) in `signoff/wsc_top.toml`, the limits unchanged;
- the project's checks: a layer-by-layer XOR of the GDS against release 1.1's (`make layer_diff`), the spare check reading the list of spares used, and the scan shift through the chains as they now are;
- the hand-off views renewed, with the abstract shown byte for byte equal to release 1.1's.

After the release commit, on the same RTL and layout: the bench checks the edge on which bit 7 changes against bit 3 of the same STATUS word, and `make line_mutants` kills ten mutants of the bit's RTL lines (commit 3e22c22; sign-off's gate-level bench passed with it on release 1.2's routed netlist in run G1).

Apart from the clock slew at the new flop (63.1 ps against 61.2), every figure of the table below is within 0.003 ns or 0.1% of release 1.1's (the run record has them side by side). The new paths have at least +1.144 ns of setup at the slow corner and +0.177 ns of hold at the fast corner.

### Earlier releases

Release 1.1 is commit 664c979, signed off in run S8: release 1.0 with 90 groups of spare cells, decap in all free row space and the record renewed (run records "Run S8: release 1.1" and "Spare cells and decap against release 1.0"). It is the base of release 1.2. Release 1.0 was commit 7aacbf2, signed off in run S7.

Each release rebuilds from its own commit in a checkout and build folder of its own:

| release | command | what it builds |
|---|---|---|
| 1.2 | `scripts/release_build.sh f2e1034 FOLDER BUILD` | release 1.1 in `build/release-1.1` of that checkout, then the metal-only change, `final.odb`, GDS and views |
| 1.1 | `scripts/release_build.sh 664c979 FOLDER BUILD` | the whole flow from the RTL, with spares and decap |
| 1.0 | `scripts/release_build.sh 7aacbf2 FOLDER BUILD` | the whole flow from the RTL |

Adding `signoff` after `BUILD` runs the release's own `make signoff` instead, as runs S7, S8 and S9 did.

What stays open is listed under Open items below.

## Targets and results

Figures are from run S9 (release 1.2) unless the last column says otherwise. Timing is at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), with extracted parasitics and 5% OCV.

| target | specification | result | from |
|---|---|---|---|
| core clock 155 MHz, read and write clocks 132 MHz | setup met in both modes | +0.355 ns worst (+0.355 in S8, +0.467 in S7); the change's own paths at least +1.144 ns | S9 |
| hold, both modes, both corners | met | +0.069 ns (fast, func and shift); the change's own paths at least +0.177 ns | S9 |
| hold buffers | under 2% of cell area | 366 buffers, 0.38% | S9, project check |
| insertion delay | core_clk 3.0 ns, rd_clk and wr_clk 2.7 ns | 2.54, 1.04 and 1.28 ns mean arrival, latest register 2.69, 1.06 and 1.30 ns | S9 |
| skew within a domain | 0.6 ns | 0.175 ns (core_clk), 0.039 (rd_clk), 0.019 (wr_clk); 0.347 ns for scan_clk over all registers in shift | S9, project check and sign-off |
| scheduled offsets | at most 1.2 ns, within 0.15 ns of target | statistics -0.7 ns and tables -0.5 ns, largest error 0.060 ns | S9, `runs/s9_skew_schedule.txt` |
| static IR drop | 3% per rail | 0.191% (VDD), 0.163% (VSS) | S9 |
| electrical limits | slew, capacitance, fanout | met; largest clock slew 63.1 ps (limit 150), at the new flop | S9 |
| DRC, LVS, routing, antennas | clean | clean, main and extra rules (862, no marker) | S9 |
| throughput at 16x | at least 528 edges/us, 0 skipped | 528.4 edges/us, 0 skipped | S9, bench run `workload` |
| two-lane build at 8x | every edge measured | 264.3 edges/us, 0 skipped | `make sim2` on commit 264af9f, bench run `lanes2_8x` |
| outline | L-shaped, under 7 mm2, 62% utilization; fixed at freeze | 2830.08 x 1229.34 um (3,479,131 um2, at the frozen goal), 62.2% synthesized, 65.7% placed with spares (limit 68%) | S8, unchanged in S9 |
| cells | ceiling 100,000 at four lanes | 48,994 in the layout (47,155 logic cells), as release 1.1 synthesized them; release 1.2's RTL synthesizes to 48,747 (47,006), the reference of the equivalence checks | S8, S9 |
| spare cells | groups within about 150 um of every cell, 1 to 2% of cell area | 90 groups of 18 cells, largest reach 144.4 um as built, 1.94%; 6 used by release 1.2, the unused ones within 192.7 um | S9, project check |
| decap | free row space | 48,200 cells, 1,516 pF at the typical corner | S9, `make decap_report` |
| metal-only change | no cell added, removed, resized or moved; base layers unchanged | 0 of each, 21 nets routed again; every layer below Metal1 and Metal1 itself equal to release 1.1's GDS | S9, sign-off `frozen` and project check |

The plan's estimate of about 105,000 cells was not reached with every function of the plan built. The design was neither padded nor cut, and the ceiling at freeze is twice the built figure (Winnipeg-WSC plan, section Size). The integration notes (Winnipeg-WSC integration notes) give the pins by edge, the grid and its share of the IR-drop limit, the clocks and the skew schedule with the path behind each offset.

## Open items

- `signoff/pending` holds one row of the project's own, `flow_router_markers`. The router's own checker reports 44 markers where the notch-edge pins touch the L's edge, because it models the area outside the die polygon as an obstruction. Sign-off's routing check and DRC find none there, and the pins stay on the edge (run record "Notch pins and the router's markers").
- Two sign-off mutants survive (the bench notes, section Known weaknesses). One is in the saturation of a 32-bit event counter, which no honest bench run can reach. The other writes the power error on every cycle (`state == POWER_SUM` stuck at 1) and changes no output, since the error is read only after POWER_SUM in the same pass; sign-off proved it equivalent on release 1.1's RTL and lists it as a survivor since the new bit reads the error too. The mutant bars are met.
- Sign-off's draw of mutants put none on the new lines of release 1.2. `make line_mutants` builds the bench on twelve mutants of those lines (`tb/line_mutants.json`), and the run `power_limit` fails on each, the bit loaded one edge before or after `pwr_step` included (the bench notes, section Known weaknesses). The bench's power check holds bits 3 and 7 of every STATUS read to the `pwr_step_valid` port, but only as closely as the read's sampling cycle is known, so both bits moved together by one edge, or late by two, still pass. The paired check and the line mutants were added after the release commit and ran on the same RTL; the release run S9 used the bench as it was then.
- Release 1.2 used the only mux, scan flop and AOI21 of groups 9 and 10 and both NAND2 of group 9. For some cells in the east band the nearest unused spare of those functions is now up to 192.7 um away, beyond the floorplan's 150 um (Winnipeg-WSC integration notes, section Spares left). The spare check judges the 150 um on the groups as built and reports the reach left.
- The `[frozen]` start is release 1.1's routed DEF, written from its `final.odb` in the same step, because sign-off's reader refuses the router's database (`incompatible database schema revision 0.139 > 0.129`). A copy of the configuration with the `.odb` as start, run with `--only frozen` on release run S9's checkout after the release, stopped with the same message under sign-off 1.6d.
- The block's IR figure is fed from every TopMetal1 strap, since no chip bump or pad positions exist yet.
- The kit's SRAM has fast Liberty at -55 C only, which stands in for the -40 C corner.
- The design is flat, so there is no hierarchy to time flat.
- The core_clk tree came out about 0.5 ns later than in release 1.0 (2.54 against 2.05 ns mean arrival, target 3.0 ns) once the spare groups changed the placement under it. We did not trace the tree builder's choices (run record "Spare cells and decap against release 1.0").
- The flow's old note that the kit's decap cells break the Metal1 rule M1.b did not hold. Placed after routing on release 1.0's layout they gave no DRC marker (run M1), and the flow places them before routing. The density rules were not run on any layout.

The project's own checks (scan shift through all sixteen chains, four-state runs of both netlists, clock figures, hold-buffer share, the abstract of the L, the spare cells, the decap report and the base layers against release 1.1) are described in `scripts/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the technology cells sit behind the `wsc_*` wrappers |
| `model/` | Python reference model and the generator of the bench cases |
| `tb/`, `tests/cases/` | self-checking testbench and its generated case scripts |
| `constraints/` | one SDC per mode (func, shift) |
| `flow/` | floorplan, scan, power grid, spare cells, placement, clock trees, skew schedule, routing, ECO, GDS, views and hand-off, one script per stage |
| `eco/` | release 1.2's change in metal on release 1.1's layout: the RTL patch, the search for its nets, the change script and its path report |
| `scripts/` | the project's own checks, the decap report, the hand-off manifest, release builds, the tables of the integration notes and the layout picture |
| `signoff/` | sign-off configurations (the whole block, and the kit's full DRC), locked limits, open items |
| `doc/` | plan, interface, floorplan, layout, integration notes, design review |
| `runs/` | run table, run records and sign-off excerpts |
| `tools/` | the synthesis, place-and-route, simulation and equivalence tools' scripts and make includes; see `tools/README.rst` |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs, in this order:

- the sign-off command's function checks (lock, design, bench, coverage, mutants);
- the bench on the mutants of chosen RTL lines, those of STATUS bit 7 and those of release 1.3's power changes (`make line_mutants`, about 13 minutes);
- release 1.2's layout as `make` builds it: release 1.1 rebuilt from its commit and the metal-only change on it, then synthesis and equivalence of the RTL, the flow check of the change's routing, equivalence of the routed netlist with the RTL, the layer-by-layer comparison with release 1.1's GDS, the spare check, the scan shift, and sign-off's `frozen` and `equiv` checks (`make ci_eco`, with its own `--out`);
- the whole flow from the RTL at full size in `build/wsc_top_full`, through detailed routing, with the floorplan and flow checks and the early constraint check on its placed design (`make ci_full`), as the build of a later base-layer release would run.

Both layouts fit in CI's time: `.ci/run` from a clean clone with an empty `HOME` passed on the release commit f2e1034 in 20 minutes, beside release run S9, on commit defcbfc, with the line mutants, in 19 minutes, and on commit d9348ef in 40 minutes. The difference is the equivalence check of the routed netlist, whose search took 4.5 minutes in one run and 25 in another on the same inputs (`tools/README.rst`, section Equivalence of the routed netlist); its budget of one hour bounds CI at about 80 minutes.

`make` builds every result from committed files, through the hand-off views. From release 1.2 its layout is release 1.1's with the metal-only change (`LAYOUT_FROM=eco`, the default). `make layout_full` runs the whole flow from the RTL to its views in `build/wsc_top_full` instead. Stages redo when their inputs' content changes, not their dates. `make handoff` collects the routed database and the views into `build/wsc_top/handoff` with a manifest of sizes, checksums and the commit. `make signoff` rebuilds from a clean build folder and runs the whole sign-off and the project's own checks, and `make signoff_full_drc` runs the kit's main and extra DRC rules on the same layout. `make sim` runs the bench, `make sim2` the two-lane build.

`make signoff` needs `HOME` set. The sign-off command's LVS extractor crashes without it (exit -11, twenty minutes into the run), so the target stops at once with that message when `HOME` is unset or empty.

A release is rebuilt from its own commit, in a checkout and a build folder of its own, so that its routed database can stand beside the working tree's for comparison:

    scripts/release_build.sh COMMIT FOLDER [BUILD] [TARGET ...]

This clones the repository at `COMMIT` into `FOLDER`, points `FOLDER/build` at `BUILD` when it is given, and runs `make layout` there (or the targets named), which ends with `build/wsc_top/final.odb`, `final.def`, the GDS and the views. A folder that already holds another commit, or local changes, is refused. `scripts/release_build.sh COMMIT FOLDER BUILD signoff` is the release run itself, as run S9 was for release 1.2.

Tools needed: the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for pictures and the GDS, Verilator, Python 3.11, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT` with the OpenROAD flow's platform files in `$FLOW_HOME`.
