# Winnipeg-WSC

Winnipeg-WSC is the adaptive write-strategy calibration engine of a recordable Blu-ray drive controller. It takes the equalized samples and bit decisions of the read channel, finds and classifies every edge, measures each edge against the PR(1,2,2,2,1) target in four edge lanes, keeps statistics per edge class and trial setting in SRAM, and steps the write strategy table and the laser power from the means. The write pulse generator reads the table on its own clock. The block is one flat level, `wsc_top`, in IHP SG13G2 at a 155 MHz core clock, with ten 256x32 two-port SRAM macros, closed with scheduled clock skew on the SRAMs.

![Routed layout of wsc_top, release run S7](runs/wsc_top_layout.png)

## Release 1.0

Release 1.0 is commit 7aacbf2. Sign-off run S7, `make signoff` from a clean checkout of that commit, ended `SIGNOFF PASS wsc_top: 30 passed; not applicable: frozen, rebuilt, levels, faults`, against the limits fixed at RTL freeze, and the project's own checks passed. `make handoff` in the same checkout collected the routed database and every view with a manifest that names the commit and a clean work tree. The design is **signed off** at release 1.0.

The same layout was judged again with `signoff run --release`, which holds the release bars (nothing may be open), and that run also ended `SIGNOFF PASS wsc_top: 30 passed`. Both runs leave out the kit's extra DRC rules at this size. `make signoff_full_drc` runs them apart on the same layout: on the release layout all 862 rules ran without a marker, as on run S5's layout before (run record "Full DRC with the kit's extra rules"). The density rules were not run.

What stays open is listed under Open items below. The RTL is frozen at commit 983c06f.

## Targets and results

Figures are from run S7 unless the last column says otherwise. Timing is at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), with extracted parasitics and 5% OCV.

| target | specification | result | from |
|---|---|---|---|
| core clock 155 MHz, read and write clocks 132 MHz | setup met in both modes | +0.467 ns worst | S7 |
| hold, both modes, both corners | met | +0.063 ns (fast, func and shift) | S7 |
| hold buffers | under 2% of cell area | 309 buffers, 0.35% | S7, project check |
| insertion delay | core_clk 3.0 ns, rd_clk and wr_clk 2.7 ns | 2.05, 1.16 and 1.14 ns mean arrival, latest register 2.15, 1.18 and 1.15 ns | S7 |
| skew within a domain | 0.6 ns | 0.244 ns (core_clk), 0.042 (rd_clk), 0.011 (wr_clk); 0.407 ns for scan_clk over all registers in shift | S7, project check and sign-off |
| scheduled offsets | at most 1.2 ns, within 0.15 ns of target | statistics -0.7 ns and tables -0.5 ns, largest error 0.083 ns | S7, `runs/s7_skew_schedule.txt` |
| static IR drop | 3% per rail | 0.165% (VSS), 0.132% (VDD) | S7 |
| electrical limits | slew, capacitance, fanout | met | S7 |
| DRC, LVS, routing, antennas | clean | clean, main and extra rules (862, no marker) | S7 |
| throughput at 16x | at least 528 edges/us, 0 skipped | 528.4 edges/us, 0 skipped | S7, bench run `workload` |
| two-lane build at 8x | every edge measured | 264.3 edges/us, 0 skipped | `make sim2` on commit 264af9f, bench run `lanes2_8x` |
| outline | L-shaped, under 7 mm2, 62% utilization; fixed at freeze | 2830.08 x 1229.34 um (3,479,131 um2, at the frozen goal), 62.2% | S7 |
| cells | ceiling 100,000 at four lanes | 48,994 (47,155 logic cells) | S7 |

The plan's estimate of about 105,000 cells was not reached with every function of the plan built. The design was neither padded nor cut, and the ceiling at freeze is twice the built figure (Winnipeg-WSC plan, section Size). The integration notes (Winnipeg-WSC integration notes) give the pins by edge, the grid and its share of the IR-drop limit, the clocks and the skew schedule with the path behind each offset.

## Open items

- `signoff/pending` holds one row of the project's own, `flow_router_markers`. The router's own checker reports 44 markers where the notch-edge pins touch the L's edge, because it models the area outside the die polygon as an obstruction. Sign-off's routing check and DRC find none there, and the pins stay on the edge (run record "Notch pins and the router's markers").
- One sign-off mutant survives, in the saturation of a 32-bit event counter, which no honest bench run can reach (the bench notes, section Known weaknesses). The mutant bars are met.
- The block's IR figure is fed from every TopMetal1 strap, since no chip bump or pad positions exist yet.
- The kit's SRAM has fast Liberty at -55 C only, which stands in for the -40 C corner.
- The design is flat, so there is no hierarchy to time flat.

The project's own checks (scan shift through all sixteen chains, four-state runs of both netlists, clock figures, hold-buffer share, the abstract of the L) are described in `scripts/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the technology cells sit behind the `wsc_*` wrappers |
| `model/` | Python reference model and the generator of the bench cases |
| `tb/`, `tests/cases/` | self-checking testbench and its generated case scripts |
| `constraints/` | one SDC per mode (func, shift) |
| `flow/` | floorplan, scan, power grid, placement, clock trees, skew schedule, routing, ECO, GDS, views and hand-off, one script per stage |
| `scripts/` | the project's own checks, the hand-off manifest, the tables of the integration notes and the layout picture |
| `signoff/` | sign-off configurations (the whole block, and the kit's full DRC), locked limits, open items |
| `doc/` | plan, interface, floorplan, layout, integration notes, design review |
| `runs/` | run table, run records and sign-off excerpts |
| `tools/` | the synthesis, place-and-route, simulation and equivalence tools' scripts and make includes; see `tools/README.rst` |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), synthesis and equivalence, the flow at full size through detailed routing with the floorplan and flow checks, equivalence of the routed netlist with the RTL, and the early constraint check on the placed design.

`make` builds every result from committed files, through the hand-off views. `make signoff` needs `HOME` set: the sign-off command's LVS extractor crashes without it (exit -11, twenty minutes into the run), so the target stops at once with that message when `HOME` is unset or empty. `make handoff` collects the routed database and the views into `build/wsc_top/handoff` with a manifest of sizes, checksums and the commit. `make signoff` rebuilds from a clean build folder and runs the whole sign-off and the project's own checks, and `make signoff_full_drc` runs the kit's main and extra DRC rules on the same layout. `make sim` runs the bench, `make sim2` the two-lane build.

A release is rebuilt from its own commit, in a checkout and a build folder of its own, so that its routed database can stand beside the working tree's for comparison:

    scripts/release_build.sh COMMIT FOLDER [BUILD] [TARGET ...]

This clones the repository at `COMMIT` into `FOLDER`, points `FOLDER/build` at `BUILD` when it is given, and runs `make layout` there (or the targets named), which ends with `build/wsc_top/final.odb`, `final.def`, the GDS and the views. A folder that already holds another commit, or local changes, is refused. `scripts/release_build.sh COMMIT FOLDER BUILD signoff` is the release run itself. Stages redo when their inputs' content changes, not their dates.

Tools needed: the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for pictures and the GDS, Verilator, Python 3.11, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT` with the OpenROAD flow's platform files in `$FLOW_HOME`.
