# Winnipeg-WSC

Winnipeg-WSC is the adaptive write-strategy calibration engine of a recordable Blu-ray drive controller. It takes the equalized samples and bit decisions of the read channel, finds and classifies every edge, measures each edge against the PR(1,2,2,2,1) target in four edge lanes, keeps statistics per edge class and trial setting in SRAM, and steps the write strategy table and the laser power from the means. The write pulse generator reads the table on its own clock. The block is one flat level, `wsc_top`, in IHP SG13G2 at a 155 MHz core clock, with ten 256x32 two-port SRAM macros.

![Placed layout of wsc_top, run P1](runs/wsc_top_placed.png)

The design is **not signed off**. It is placed but not yet routed (run P1, commit ac3c943).

## Targets and results

| target | specification | result | from |
|---|---|---|---|
| core clock | 155 MHz (6.45 ns) | +0.746 ns WNS at placement, ideal clocks | run P1 |
| read and write clocks | 132 MHz (7.57 ns) | +2.819 ns and +1.215 ns at placement | run P1 |
| throughput at 16x | at least 528 edges/us, 0 skipped | 528.4 edges/us, 0 skipped | bench run `workload` |
| two-lane build at 8x | every edge measured | 264.3 edges/us, 0 skipped | bench run `lanes2_8x` |
| cells | about 105,000 at four lanes | 48,341 (46,418 logic cells) | synthesis at commit daf2197 |
| outline | L-shaped, under 7 mm2, 62% utilization | 2830 x 1229 um (3.48 mm2), 62.0% | run P1 |
| insertion delay, skew, offsets | 3.0 / 2.7 ns, 0.6 ns, schedule within 0.15 ns | not built yet | |
| hold buffers | under 2% of cell area | not built yet | |
| static IR drop | 3% per rail | not run yet | |
| DRC, LVS | clean | not run yet | |

The cell count is under half of the plan's estimate with every function of the plan built; the design was neither padded nor cut (Winnipeg-WSC plan, section Units).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the technology cells sit behind the `wsc_*` wrappers |
| `model/` | Python reference model and the generator of the bench cases |
| `tb/`, `tests/cases/` | self-checking testbench and its generated case scripts |
| `constraints/` | one SDC per mode (func, shift) |
| `flow/` | floorplan, scan, power grid, placement and later stages, one script per stage |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | plan, interface, floorplan, design review |
| `runs/` | run table and records |
| `tools/` | the synthesis, place-and-route, simulation and equivalence tools' scripts and make includes; see `tools/README.rst` |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), synthesis and equivalence, the flow at full size as far as it goes, the floorplan check, and the early constraint check on the placed design. `make` builds every result from committed files; `make sim` runs the bench, `make sim2` the two-lane build.

Tools needed: the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for pictures and the GDS, Verilator, Python 3.11, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT` with the OpenROAD flow's platform files in `$FLOW_HOME`.
