# Winnipeg-WSC

Winnipeg-WSC is the adaptive write-strategy calibration engine of a recordable Blu-ray drive controller. It takes the equalized samples and bit decisions of the read channel, finds and classifies every edge, measures each edge against the PR(1,2,2,2,1) target in four edge lanes, keeps statistics per edge class and trial setting in SRAM, and steps the write strategy table and the laser power from the means. The write pulse generator reads the table on its own clock. The block is one flat level, `wsc_top`, in IHP SG13G2 at a 155 MHz core clock, with ten 256x32 two-port SRAM macros, closed with scheduled clock skew on the SRAMs.

![Routed layout of wsc_top, run S4](runs/wsc_top_layout.png)

The design is **signed off**: sign-off run S4 (commit d16824c, `make signoff` from a clean build) ended `SIGNOFF PASS wsc_top: 29 passed` and recorded `runs/signoff.csv`, and the confirmation run S5 (commit 0e72d39, plain `make signoff`) ended `SIGNOFF PASS wsc_top: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with the record compared. The project's own checks passed in both. The RTL is frozen at commit 983c06f. The kit's extra and density DRC rules were not run (`[decks] extra_rules = false`).

## Targets and results

Figures are from sign-off run S4 unless the last column says otherwise. Timing is at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), with extracted parasitics and 5% OCV.

| target | specification | result | from |
|---|---|---|---|
| core clock 155 MHz, read and write clocks 132 MHz | setup met in both modes | +0.402 ns worst | S4 |
| hold, both modes, both corners | met | +0.076 ns (fast, func and shift) | S4 |
| hold buffers | under 2% of cell area | 428 buffers, 0.46% | S4, project check |
| insertion delay | core_clk 3.0 ns, rd_clk and wr_clk 2.7 ns | 1.94, 1.17 and 1.22 ns (mean arrival) | S4 |
| skew within a domain | 0.6 ns | 0.244 ns | S4 |
| scheduled offsets | at most 1.2 ns, within 0.15 ns of target | statistics -0.7 ns and tables -0.5 ns, largest error 0.135 ns | S4, `runs/s4_skew_schedule.txt` |
| static IR drop | 3% per rail | 0.12% | S4 |
| electrical limits | slew, capacitance, fanout | met | S4 |
| DRC, LVS, routing, antennas | clean | clean (main rules) | S4 |
| throughput at 16x | at least 528 edges/us, 0 skipped | 528.4 edges/us, 0 skipped | S4, bench run `workload` |
| two-lane build at 8x | every edge measured | 264.3 edges/us, 0 skipped | bench run `lanes2_8x` |
| outline | L-shaped, under 7 mm2, 62% utilization | 2830 x 1229 um (3.48 mm2), 62.2% | S4 |
| cells | about 105,000 at four lanes | 48,994 (47,155 logic cells) | S4 |

The cell count is under half of the plan's estimate with every function of the plan built; the design was neither padded nor cut (doc/plan.rst, section Size). The largest offset error leaves 0.015 ns of the 0.15 ns allowed.

`signoff/pending` holds one row of the project's own: the router's checker reports 44 zero-area touches where the notch-edge pins meet the L's edge, which sign-off's routing check does not find. The project's own checks (scan shift through all sixteen chains, four-state runs of both netlists, clock figures, hold-buffer share) are described in `scripts/README.rst`. The design is flat, so there is no hierarchy to time flat.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the technology cells sit behind the `wsc_*` wrappers |
| `model/` | Python reference model and the generator of the bench cases |
| `tb/`, `tests/cases/` | self-checking testbench and its generated case scripts |
| `constraints/` | one SDC per mode (func, shift) |
| `flow/` | floorplan, scan, power grid, placement, clock trees, skew schedule, routing, GDS and views, one script per stage |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | plan, interface, floorplan, layout, integration notes, design review |
| `runs/` | run table, run records and sign-off excerpts |
| `tools/` | the synthesis, place-and-route, simulation and equivalence tools' scripts and make includes; see `tools/README.rst` |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), synthesis and equivalence, the flow at full size through detailed routing with the floorplan and flow checks, equivalence of the routed netlist with the RTL, and the early constraint check on the placed design.

`make` builds every result from committed files, through the hand-off views. `make signoff` rebuilds from a clean build folder and runs the whole sign-off and the project's own checks. `make sim` runs the bench, `make sim2` the two-lane build. Stages redo when their inputs' content changes, not their dates.

Tools needed: the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for pictures and the GDS, Verilator, Python 3.11, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT` with the OpenROAD flow's platform files in `$FLOW_HOME`.
