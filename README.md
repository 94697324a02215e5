# Winnipeg-WSC

Winnipeg-WSC is the adaptive write-strategy calibration engine of a recordable Blu-ray drive controller. It takes the equalized samples and bit decisions of the read channel, finds and classifies every edge, and measures each edge against the PR(1,2,2,2,1) target in parallel edge lanes. It keeps statistics per edge class and trial setting in SRAM, and steps the write strategy table and the laser power from the means. The write pulse generator reads the table on its own clock.

The block is built in IHP SG13G2 as two flat levels from the same RTL, both closed with scheduled clock skew on the SRAMs. `wsc_top` has four edge lanes and ten 256x32 two-port SRAM macros, runs its core clock at 170 MHz (155 MHz up to release 1.3) and measures every edge of a 16x stream. `wsc_top_l2` has two edge lanes and six macros for 8x drives, runs its core clock at 155 MHz, and above 8x skips edges and counts them. At both levels the read and write clocks run at up to 132 MHz, asynchronous to the core clock and to each other, and scan_clk runs at 50 MHz in scan shift. Both levels are signed off at release 1.8 (commit 0454b20, release run S16), which takes the table swap whole when a reset of one side alone meets it (Winnipeg-WSC plan, section Swap and table handshake) and lays both levels out anew; the 170 MHz grade closes with +0.25 ns of setup.

![Routed layout of wsc_top, release 1.8 (run S17, make final_image)](runs/wsc_top_layout.png)

![Routed layout of wsc_top_l2, release 1.8 (run S17, make LEVEL=wsc_top_l2 final_image)](runs/wsc_top_l2_layout.png)

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), with extracted parasitics and 5% OCV. Power is at the typical corner (1.20 V, 25 C). The bench runs, and so the power and throughput figures, run at each level's core period.

| target | limit | wsc_top | wsc_top_l2 | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 31 passed | S16 at 0454b20 |
| core clock | 170 MHz at four lanes (goal `period_core_clk_ns` at most 5.882), 155 MHz at two | 5.882 ns (170 MHz) | 6.45 ns (155 MHz) | S16 at 0454b20 |
| setup, func, slow corner | met with the specification's uncertainty; goals at least +0.10 ns at four lanes and +0.374 ns (release 1.6) at two | +0.252 ns (1.7: +0.292) | +0.431 ns (1.7: +0.486) | S16 at 0454b20 |
| hold, fast corner | met in both modes | +0.057 ns (func), +0.056 ns (shift); 1.7: +0.048 in both | +0.087 ns (func), +0.079 ns (shift, output hold of `wpg_entry[17]`); 1.7: +0.091 and +0.086 | S16 at 0454b20 |
| recovery at the registers that the reset synchronizers release, slow corner | met | +0.256 ns | +0.867 ns | S16 at 0454b20 |
| hold buffers | under 2% of cell area | 384, 0.40% (1.7: 357) | 273, 0.46% (1.7: 165; 1.6: 159, see Open items) | S16 at 0454b20, project check |
| notch outputs behind a hold buffer, driven by one / with one on the chain | only where sign-off needs one | 0 / 0 of 33 | 0 / 0 of 33 | S17 at 0454b20 |
| throughput at the workload | at least 528 edges/us at four lanes and 264 at two, none skipped | 528.4 edges/us, none skipped | 264.2 edges/us, none skipped | S16 at 0454b20 |
| power at the workload | at most 38.0 mW at four lanes, at most release 1.6's 24.69 mW at two | 36.87 mW (1.7: 35.94) | 24.53 mW (1.7: 24.65) | S16 at 0454b20 |
| power at idle and in the measuring window | recorded | 19.54 mW and 86.83 mW (1.7: 18.84 and 84.86) | 10.74 mW and 48.32 mW (1.7: 10.77 and 48.72) | S17 at 0454b20, outside sign-off |
| static IR drop | 3% per rail | 0.120% on VDD and 0.100% on VSS over the workload run (1.7: 0.101% and 0.090%), 0.388% on VDD and 0.128% on VSS in the measuring window | 0.081% on VDD and 0.068% on VSS, 0.133% on VDD and 0.118% on VSS in the measuring window | S16 at 0454b20; window S17 |
| core_clk latest register, slow corner | 2.7 ns from release 1.7 (specification 3.0 ns), from the pin and in sign-off's timing with the driving cell | 2.439 ns by the clock check, 2.548 ns at sign-off (1.7: 2.331 and 2.409) | 1.892 ns and 1.961 ns (1.7: 1.719 and 1.767) | S16 at 0454b20, project check; sign-off's timing S17 |
| rd_clk and wr_clk latest register | 2.7 ns | 1.226 and 1.200 ns (1.7: 1.237 and 1.206) | 1.094 and 1.205 ns (1.7: 1.028 and 1.263) | S16 at 0454b20, project check |
| skew within a domain | 0.6 ns | core_clk 0.399, rd_clk 0.031, wr_clk 0.004 ns (1.7: 0.215, 0.029, 0.020) | 0.198, 0.054 and 0.016 ns (1.7: 0.146, 0.058, 0.017) | S16 at 0454b20, project check |
| scheduled offsets | at most 1.2 ns, within 0.15 ns of target after routing | largest error 0.076 ns over 20 pins | largest error 0.048 ns over 12 pins | S16 at 0454b20, project check |
| clock-root cells | masters and places of the floorplan | 4 cells, 4 nets as placed | 4 cells, 4 nets as placed | S16 at 0454b20, project check |
| outline | fixed at freeze (goal `die_area_um2` at most 3,479,131 um2 at four lanes and 2,321,924 um2 at two) | release 1.7's outline, pins, pin order and ports | release 1.7's outline, pins, pin order and ports | S16 at 0454b20, sign-off `frozen` |
| synthesized cells | ceiling 100,000 at four lanes, at most 64,000 at two | 45,035 | 31,715 | S16 at 0454b20 |
| DRC | no marker | none with the kit's 862 main and extra rules; density not run on release 1.8 (fails without fill on every release) | none with the kit's 862 main and extra rules; density not run on release 1.8 | S17 at 0454b20, `make signoff_full_drc` |
| sign-off mutants, all and control | the specification's bars | 28 of 30, 17 of 20 (1.7: 18 of 20) | 28 of 30, 19 of 20 (1.7: 20 of 20) | S16 at 0454b20 |

The plan's estimate of about 105,000 cells was not reached with every function of the plan built. The design was neither padded nor cut, and the ceiling at freeze is twice the built figure of release 1.0 (Winnipeg-WSC plan, section Size). The integration notes (Winnipeg-WSC integration notes, and Winnipeg-WSC two-lane integration notes) give the pins by edge, the grid and its share of the IR-drop limit, the clocks and the skew schedule with the path behind each offset, and the power by group and unit.

Run S17 repeated release run S16 on a replaced build machine at the same commit and thread count, with the same sign-off verdicts and the same routed DEFs byte for byte, and ran the checks that follow a release run in its checkout: full DRC, power at idle and in the measuring window, the hand-off and the layout pictures (run record "Runs S16 and S17: release 1.8"). The machine of S16 was replaced before they had ended.

## Open items

Both levels:

- `signoff/pending` holds one row of the project's own, `flow_router_markers`. The router's own checker reports 44 markers where the notch-edge pins touch the L's edge, because it models the area outside the die polygon as an obstruction. Sign-off's routing check and DRC find none there, and the pins stay on the edge (run record "Notch pins and the router's markers"). The row names each marker's kind, layer and place, and CI's flow check fails on any marker that does not match it.
- Sign-off's power figure under-prices the bank macros' port B reads, by about 1.0 mW at the workload at four lanes and about 0.7 mW at two, because it takes the wrapper's `B_MEN` and `B_REN`, which are one net, as independent pins. `scripts/power_breakdown.py` gives the figure with the reads counted beside sign-off's. The four-lane goal `power_mw` is met by either (36.87 and about 37.89 mW against 38.0, run S17's breakdown of the same layout); the two-lane goal of at most 24.69 mW, release 1.6's figure by sign-off's pricing, is met by sign-off's figure (24.53 mW), and with the reads counted the level draws about 25.26 mW. The power check itself passes, so no row of `signoff/pending` can stand for it.
- Sign-off's mutants at release 1.8 are 28 of 30 and 17 of 20 at four lanes, and 28 of 30 and 19 of 20 at two (run S16). The control survivor new in release 1.8 at both levels, `quiet_count[0]` stuck at 1 in the table port's gap counter, takes a pending swap after three low samples in the middle of a write. None of sign-off's twelve bench runs presents gaps of one to three samples while a swap is pending; `short_gaps` in `make sim-swap-reset` does, and fails on the mutant at both levels.
- The survivor from release 1.6 at both levels, `u_front_rd_core_reset_sync.stage2` never reset, differs at the ports only for a core reset while `rd_clk` is stopped, which sign-off's bench runs never do. `core_reset_rd_stopped` in `make sim-extra` kills it as a line mutant at both levels.
- The older survivors, from releases 1.4 and 1.5 (29 of 30 and 18 of 20), are these. A lane's configuration gate held open (`copies_differ` stuck at 1) changes only power, since every register behind it keeps its own load condition. Two are release 1.2's: the saturation of a 32-bit event counter, which no honest bench run can reach, and the power error written on every cycle (`state == POWER_SUM` stuck at 1), which changes no output (Winnipeg-WSC testbench, section Known weaknesses). The survivor that never defers a bank write is killed by `core_reset_run`.
- The bench's power checker holds bits 3 and 7 of every STATUS read to the `pwr_step_valid` port, but only as closely as the read's sampling cycle is known. Both bits moved together by one edge, or late by two, still pass.
- The flow's timer counts shift-mode port budgets from a reference register that it picks with both corners loaded, and reads the ports' hold at the fast corner more pessimistically than sign-off does (run record "Runs F1 to F4: the grade's first whole flows, and hold in the flow against sign-off").
- The flow's output-hold credit is one value for both corners. From release 1.7 it is read at both and the smaller taken, so the router never reads an output above sign-off, reads it exactly at the fast corner, where outputs bind, and low at the slow one. A repair session for each corner, which would read both exactly, is not built (design review X9).
- The clock gates' enables are no ends of the router's setup repair before the ECO, whose round of its own mends them on the routed layout (design review X4). An ECO that must move or resize a clock-root cell would need its own record of the root cells for the clock-root check (X11).
- The density rules fail on the GDS of both levels, as on every release, because the blocks are handed over without metal fill, which the chip adds (Winnipeg-WSC integration notes, section Metal density).
- The `[frozen]` start is release 1.7's routed DEF at each level, rebuilt from commit c9f3804 and written from its `final.odb` in the same step, because sign-off does not read the router's database and takes a DEF.
- The IR figure is fed from every TopMetal1 strap, since no chip bump or pad positions exist yet. The four-lane IR drop over the whole workload run fell from 0.287% in release 1.3 to 0.134% in release 1.4, which was not traced.
- The kit's SRAM has fast Liberty at -55 C only, which stands in for the -40 C corner.
- The power figures come from the workload's activity without cell delays, so glitch power is left out.
- Each level is flat, so there is no hierarchy to time flat.
- Reviews V7 and V1 (the read-channel reset into core_clk logic, and a SWAP after a cut update pass) are fixed in release 1.6. The bench cannot show all of the fixes:
  - the zero-delay simulation places no reset inside a setup or hold window and shows no metastability or Gray jump, which static timing and the plan's arithmetic cover
  - a core reset inside a TABLE_WRITE is placed only right after its last word
  - the UPDATE cut of `cut_commands` and the resets of `pass_end_reset` rest on windows of one or two cycles of the RTL's pass and command timing
  - `read_reset_phase` meets every eighth of the cycle only at its level's period
  - the reset checker is not among sign-off's own bench runs, which may not reach inside the block, so it runs in every make bench build and on the netlists through `make reset_checks` (Winnipeg-WSC testbench)
- The table swap (release 1.8) is taken whole when a reset of one side alone meets it, because in each domain one register (`gap_ready` on wr_clk, the packet unit's swap strobe on core_clk) samples the logic that the reset clears and both registers of the kept pair load on it. That rests on the register settling within a cycle when the reset falls in its setup window, which the zero-delay simulation cannot show. The swap checker, which fails a run when either pair's load enable changes between its clock's edges, is bound on the RTL only, not on the netlists.

Four lanes:

- `core_reset_run` places its reset by the lane's and the bank's latencies, which no port fixes, so it fails if either moves by more than about three cycles.
- The workload draws 0.93 mW more than in release 1.7 (36.87 against 35.94 mW, goal at most 38.0), 0.83 mW of it in the clock network, whose core_clk tree has 1,519 buffers against 1,496, and the latest core_clk register is clocked 0.108 ns later by the clock check (2.439 against 2.331 ns) with 0.399 ns of skew against 0.215 (within 2.7 and 0.6 ns). Setup is +0.252 ns against +0.292 (goal at least +0.10). Where the tree's extra buffers stand was not traced (run record "Runs E1 to E5: layouts of the swap fix"). In sign-off's timing, with the driving cell at the port, the latest core_clk register is at 2.548 ns, 0.15 ns inside 2.7 ns (2.409 ns in release 1.7).
- Two figures moved more than the layout change explains, both within their limits and not traced (run S17): the measuring window's VDD drop is 4.66 mV (0.388%) against 2.24 mV (0.187%) in release 1.7, at the same spot among the dispatch's lane sample registers and with the same grid, and the reset flight from `core_rst_n` to the front end's rd_clk synchronizer keeps +1.851 ns of its one-period bound against +3.693 ns, through 21 buffers (Winnipeg-WSC integration notes, sections Static IR drop and Resets and the order of release).
- The rtl check is not a full proof, since 648 of 25,737 compare points rest on 20,000 random cycles at four lanes and 324 of 20,128 at two (run S16).

Two lanes:

- The level has 273 hold buffers (0.46% of cell area, 2% allowed), against 165 in release 1.7 and 159 in release 1.6. Moving the clock gates to their registers' centroid, as release 1.7 did at both levels, gave 117 (run E4), but the workload then drew 24.817 mW against the level's goal of at most 24.69 mW. Release 1.8 leaves the two-lane gates where the placer puts them (run E5): the clock network draws 0.31 mW less, and the global route's hold repair puts in 150 hold buffers at the long trunks below the gates, against 7 in E4. The level's power sits within the tree builder's variation from one placement to the next of its goal (24.53 against 24.69 mW), so a later layout cannot count on the margin (run record "Runs E1 to E5: layouts of the swap fix").
- The per-lane values of the 16x stream and of the no-gap streams of `read_reset` and `core_reset` are checked only as sums over the lanes, since the lane of each edge there follows the FIFO's crossing timing, which the ports do not fix.
- The two-lane `core_reset_run` places its reset on core_clk edge 18 after the restart, at the early end of the window of edges 17 to 26 on which the RTL passes. A lane or bank pipeline two edges longer fails it, and a queue that drains earlier would leave nothing queued at the reset without failing it (Two-lane testbench cases, section Core reset inside runs).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It first checks that the two-lane level's generated top, bench and constraints match their four-lane sources (`make level_copies`). Then it runs these for the four-lane level and then for the two-lane level (`make LEVEL=... ci_level`):

- the sign-off command's function checks (lock, design, bench, coverage, mutants)
- the bench on the mutants of chosen RTL lines (`make line_mutants`, at each level on its own cases), namely those of STATUS bit 7, those of release 1.3's power changes with the edge queue's gate, and from release 1.6 those of the shadow-incomplete flag and of the read-channel reset, where a mutant whose lines the level does not build is reported so
- the cases outside sign-off's bench runs, with the reset checker bound (`make sim-extra`, which runs `config_change` and the reset cases of release 1.6 at four lanes, and these with `idle`, `core_reset_run` and the two `lanes2` cases at two lanes)
- the table swap under a reset of one side (`make sim-swap-reset`), a testbench of its own that places a write-clock or core reset 1 ns before or after the edges that cross and take a swap, with the swap checker bound
- the whole flow from the RTL at full size, through detailed routing, with synthesis and equivalence of the RTL, the floorplan and clock-root checks, the flow check (setup in every path group and hold at both corners, in function and shift mode, and every router marker, each against `signoff/pending`), the early constraint check on the placed design and the equivalence of the routed netlist with the RTL (`make ci_layout`)

`.ci/run` from a clean clone with an empty `HOME` passed on release 1.8's commit 0454b20 in 38.9 minutes (2,331 s), sharing the machine with release run S16, and on 9d1f39f, with the same RTL, bench and flow check, in 46.1 minutes (2,764 s) beside another layout run. On the replaced build machine it passed on 72d5fa1, which adds records and documents only, in 81.7 minutes (4,899 s), beside run S17's two-lane full DRC and power runs; that machine also took twice S16's time for the release run itself (run S17), and where CI's time went was not traced. CI stays over its aim of 30 minutes: the whole flow through detailed routing at full size takes most of it. The routed netlist's proof search time is not repeatable. On release 1.2's layout it once took 25 minutes on the same inputs (Tools, section Equivalence of the routed netlist), and its budget of one hour bounds CI at about 80 minutes.

`make` builds every result from committed files, through the hand-off views, by the whole flow from the RTL. Stages redo when their inputs' content changes, not their dates. `make LEVEL=wsc_top_l2` builds the two-lane level, and `make LEVEL=wsc_top_l2 TARGET` runs any of the targets below at that level. `make signoff` and `make ci` run both levels.

| target | what it does |
|---|---|
| `make handoff` | collects the routed database and the views into `build/wsc_top/handoff`, with a manifest of sizes, checksums and the commit, and with the views compared with the frozen release's (release 1.7 from release 1.8) |
| `make signoff` | rebuilds from a clean build folder, rebuilds the frozen release (release 1.7 from release 1.8) as the frozen start (`make frozen_base`), and runs the whole sign-off and the project's own checks |
| `make def_check` | compares the routed DEF's SHA-256 with release 1.8's (62afeac1... at four lanes, 67046631... at two), which the main branch rebuilds byte for byte at both levels |
| `make signoff_full_drc`, `make signoff_density` | the kit's main and extra DRC rules, and the density rules, on the same layout |
| `make power_idle`, `make power_measure`, `make power_breakdown` | idle power, the power while a 16x stream is measured, and the power by group, SRAM port and unit |
| `make speed_probe` | builds release 1.3 at the grade's period through the clock trees and files its paths by class (run F0) |
| `make sim`, `make sim2`, `make sim-clock-gates`, `make sim-swap-reset` | the bench, the two-lane level's runs (`make LEVEL=wsc_top_l2 sim sim-extra`), the clock gate checker, and the swap reset test |
| `make reset_checks`, `make decap_report` | the reset checker on the synthesized and layout netlists, and the decap report |
| `make final_image` | the layout picture from the routed DEF |

The project's own checks (scan shift through all sixteen chains, four-state runs of both netlists, clock figures, the clock-root cells against the floorplan's record, hold-buffer share, the abstract of the L, the spare cells and the decap report) are described in Project checks, under `scripts/`.

`make signoff` needs `HOME` set. The sign-off command's LVS extractor crashes without it (exit -11, twenty minutes into the run), so the target stops at once with that message when `HOME` is unset or empty.

A release is rebuilt from its own commit, in a checkout and a build folder of its own, so that its routed database can stand beside the working tree's for comparison:

    scripts/release_build.sh COMMIT FOLDER [BUILD] [TARGET ...]

This clones the repository at `COMMIT` into `FOLDER`, points `FOLDER/build` at `BUILD` when it is given, and runs `make layout` there (or the targets named), which ends with `build/wsc_top/final.odb`, `final.def`, the GDS and the views. A folder that already holds another commit, or local changes, is refused. `scripts/release_build.sh COMMIT FOLDER BUILD signoff` is the release run itself. The release notes give each release's command. Release 1.8 is a new layout at both levels from the RTL; no ECO or metal change was made on an earlier release's layout for it, so the tree holds no such script.

Tools needed: the installed sign-off command `signoff` (the project's sign-off, in which only SIGNOFF PASS counts as signed off), the synthesis, place-and-route, simulation and equivalence tools, OpenROAD and KLayout for pictures and the GDS, Verilator, Python 3.11, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT` with the OpenROAD flow's platform files in `$FLOW_HOME`. `make` stops at once when either is unset or does not hold them.

## Tools and release history

Everything that names the synthesis tool, the router, the simulator or the equivalence checker, or holds their commands and options, stands in `tools/`. Its notes (Tools) give each tool's version and the step that it runs. The history of releases 1.0 to 1.8, with each release's commit, release run, figures, open points and rebuild command, is in [doc/release_notes.rst](doc/release_notes.rst) (Winnipeg-WSC release notes).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the technology cells behind the `wsc_*` wrappers |
| `model/` | Python reference model and the generator of the bench cases |
| `tb/`, `tests/cases/` | self-checking testbench, its checkers and its generated case scripts |
| `constraints/` | one SDC per mode (func, shift) |
| `flow/` | one script per stage, from floorplan to hand-off |
| `scripts/` | the project's own checks, power breakdown, decap report, hand-off manifest and view comparison, release builds, the tables of the integration notes and the layout picture |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | plan, interface, floorplan, layout, integration notes, design review and release notes |
| `runs/` | run table, run records and sign-off excerpts |
| `tools/` | the tools' scripts and make includes |
