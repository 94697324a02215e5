# Winnipeg-WSC

Winnipeg-WSC is the adaptive write-strategy calibration engine of a recordable Blu-ray drive controller. It takes the equalized samples and bit decisions of the read channel, finds and classifies every edge, measures each edge against the PR(1,2,2,2,1) target in four edge lanes, keeps statistics per edge class and trial setting in SRAM, and steps the write strategy table and the laser power from the means. The write pulse generator reads the table on its own clock. The block is one flat level, `wsc_top`, in IHP SG13G2 at a 155 MHz core clock, with ten 256x32 two-port SRAM macros, closed with scheduled clock skew on the SRAMs.

![Routed layout of wsc_top, release run S8](runs/wsc_top_layout.png)

## Release 1.1

Release 1.1 is commit 664c979. Sign-off run S8, `make signoff` from a clean checkout of that commit made by `scripts/release_build.sh`, ended `SIGNOFF PASS wsc_top: 30 passed; not applicable: frozen, rebuilt, levels, faults`, against the limits fixed at RTL freeze, and the project's own checks passed, the spare-cell check included. The same layout was then run with `signoff run signoff/wsc_top.toml --record`, so that `runs/signoff.csv` holds release 1.1's figures, and `make signoff_full_drc` ran the kit's 862 main and extra DRC rules on it without a marker. `make handoff` in the same checkout collected the routed database and every view with a manifest that names the commit and a clean work tree. The design is **signed off** at release 1.1, and release 1.1 is the baseline for later metal-only changes.

Release 1.0 was commit 7aacbf2, signed off in run S7. Release 1.1 adds to it, with the RTL frozen at 983c06f and the outline, pins and limits unchanged:

- 90 groups of spare cells for metal-only fixes, placed with the floorplan and held by a check of their own (Winnipeg-WSC floorplan and placement, section Spare cells; Winnipeg-WSC integration notes, section Spare cells);
- decap cells in all free row space, 48,200 cells and 1.52 nF at the typical corner, placed before detailed routing (run record "Decap cells and the Metal1 rule M1.b");
- the sign-off record renewed from release 1.1's layout, `make signoff` refusing to start without `HOME`, and `scripts/release_build.sh` to rebuild any release in a folder of its own.

The spares and the decap cost 0.11 ns of the setup margin, which is now +0.355 ns on the read of table 0. Hold, the skew schedule, the hold-buffer share, the utilization of the L and IR drop stay within their limits (run record "Spare cells and decap against release 1.0" has every figure beside run S7's).

What stays open is listed under Open items below.

## Targets and results

Figures are from run S8 (release 1.1) unless the last column says otherwise. Timing is at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), with extracted parasitics and 5% OCV.

| target | specification | result | from |
|---|---|---|---|
| core clock 155 MHz, read and write clocks 132 MHz | setup met in both modes | +0.355 ns worst (+0.467 in S7) | S8 |
| hold, both modes, both corners | met | +0.069 ns (fast, func and shift) | S8 |
| hold buffers | under 2% of cell area | 366 buffers, 0.38% | S8, project check |
| insertion delay | core_clk 3.0 ns, rd_clk and wr_clk 2.7 ns | 2.54, 1.04 and 1.28 ns mean arrival, latest register 2.69, 1.06 and 1.30 ns | S8 |
| skew within a domain | 0.6 ns | 0.175 ns (core_clk), 0.039 (rd_clk), 0.019 (wr_clk); 0.347 ns for scan_clk over all registers in shift | S8, project check and sign-off |
| scheduled offsets | at most 1.2 ns, within 0.15 ns of target | statistics -0.7 ns and tables -0.5 ns, largest error 0.060 ns | S8, `runs/s8_skew_schedule.txt` |
| static IR drop | 3% per rail | 0.191% (VDD), 0.163% (VSS) | S8 |
| electrical limits | slew, capacitance, fanout | met | S8 |
| DRC, LVS, routing, antennas | clean | clean, main and extra rules (862, no marker) | S8 |
| throughput at 16x | at least 528 edges/us, 0 skipped | 528.4 edges/us, 0 skipped | S8, bench run `workload` |
| two-lane build at 8x | every edge measured | 264.3 edges/us, 0 skipped | `make sim2` on commit 264af9f, bench run `lanes2_8x` |
| outline | L-shaped, under 7 mm2, 62% utilization; fixed at freeze | 2830.08 x 1229.34 um (3,479,131 um2, at the frozen goal), 62.2% synthesized, 65.7% placed with spares (limit 68%) | S8 |
| cells | ceiling 100,000 at four lanes | 48,994 (47,155 logic cells) | S8 |
| spare cells | groups within about 150 um of every cell, 1 to 2% of cell area | 90 groups of 18 cells, largest reach 144.4 um, 1.94% | S8, project check |
| decap | free row space | 48,200 cells, 1,516 pF at the typical corner | S8, `make decap_report` |

The plan's estimate of about 105,000 cells was not reached with every function of the plan built. The design was neither padded nor cut, and the ceiling at freeze is twice the built figure (Winnipeg-WSC plan, section Size). The integration notes (Winnipeg-WSC integration notes) give the pins by edge, the grid and its share of the IR-drop limit, the clocks and the skew schedule with the path behind each offset.

## Open items

- `signoff/pending` holds one row of the project's own, `flow_router_markers`. The router's own checker reports 44 markers where the notch-edge pins touch the L's edge, because it models the area outside the die polygon as an obstruction. Sign-off's routing check and DRC find none there, and the pins stay on the edge (run record "Notch pins and the router's markers").
- One sign-off mutant survives, in the saturation of a 32-bit event counter, which no honest bench run can reach (the bench notes, section Known weaknesses). The mutant bars are met.
- The block's IR figure is fed from every TopMetal1 strap, since no chip bump or pad positions exist yet.
- The kit's SRAM has fast Liberty at -55 C only, which stands in for the -40 C corner.
- The design is flat, so there is no hierarchy to time flat.
- The core_clk tree came out about 0.5 ns later than in release 1.0 (2.54 against 2.05 ns mean arrival, target 3.0 ns) once the spare groups changed the placement under it. We did not trace the tree builder's choices (run record "Spare cells and decap against release 1.0").
- The flow's old note that the kit's decap cells break the Metal1 rule M1.b did not hold. Placed after routing on release 1.0's layout they gave no DRC marker (run M1), and the flow places them before routing. The density rules were not run on any layout.

The project's own checks (scan shift through all sixteen chains, four-state runs of both netlists, clock figures, hold-buffer share, the abstract of the L, the spare cells and the decap report) are described in `scripts/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the technology cells sit behind the `wsc_*` wrappers |
| `model/` | Python reference model and the generator of the bench cases |
| `tb/`, `tests/cases/` | self-checking testbench and its generated case scripts |
| `constraints/` | one SDC per mode (func, shift) |
| `flow/` | floorplan, scan, power grid, spare cells, placement, clock trees, skew schedule, routing, ECO, GDS, views and hand-off, one script per stage |
| `scripts/` | the project's own checks, the decap report, the hand-off manifest, release builds, the tables of the integration notes and the layout picture |
| `signoff/` | sign-off configurations (the whole block, and the kit's full DRC), locked limits, open items |
| `doc/` | plan, interface, floorplan, layout, integration notes, design review |
| `runs/` | run table, run records and sign-off excerpts |
| `tools/` | the synthesis, place-and-route, simulation and equivalence tools' scripts and make includes; see `tools/README.rst` |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), synthesis and equivalence, the flow at full size through detailed routing with the floorplan and flow checks, equivalence of the routed netlist with the RTL, and the early constraint check on the placed design.

`make` builds every result from committed files, through the hand-off views. Stages redo when their inputs' content changes, not their dates. `make handoff` collects the routed database and the views into `build/wsc_top/handoff` with a manifest of sizes, checksums and the commit. `make signoff` rebuilds from a clean build folder and runs the whole sign-off and the project's own checks, and `make signoff_full_drc` runs the kit's main and extra DRC rules on the same layout. `make sim` runs the bench, `make sim2` the two-lane build.

`make signoff` needs `HOME` set. The sign-off command's LVS extractor crashes without it (exit -11, twenty minutes into the run), so the target stops at once with that message when `HOME` is unset or empty.

A release is rebuilt from its own commit, in a checkout and a build folder of its own, so that its routed database can stand beside the working tree's for comparison:

    scripts/release_build.sh COMMIT FOLDER [BUILD] [TARGET ...]

This clones the repository at `COMMIT` into `FOLDER`, points `FOLDER/build` at `BUILD` when it is given, and runs `make layout` there (or the targets named), which ends with `build/wsc_top/final.odb`, `final.def`, the GDS and the views. A folder that already holds another commit, or local changes, is refused. `scripts/release_build.sh COMMIT FOLDER BUILD signoff` is the release run itself, as run S8 was for release 1.1.

Tools needed: the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for pictures and the GDS, Verilator, Python 3.11, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT` with the OpenROAD flow's platform files in `$FLOW_HOME`.
