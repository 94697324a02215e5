# Winnipeg-WSC

Winnipeg-WSC is the adaptive write-strategy calibration engine of a recordable Blu-ray drive controller. It takes the equalized samples and bit decisions of the read channel, finds and classifies every edge, measures each edge against the PR(1,2,2,2,1) target in four edge lanes, keeps statistics per edge class and trial setting in SRAM, and steps the write strategy table and the laser power from the means. The write pulse generator reads the table on its own clock. The block is one flat level, `wsc_top`, in IHP SG13G2 at a 155 MHz core clock, with ten 256x32 two-port SRAM macros, closed with scheduled clock skew on the SRAMs.

![Routed layout of wsc_top, release run S10](runs/wsc_top_layout.png)

## Release 1.3

Release 1.3 is commit 6f6949b. It rebuilds the base layers from the RTL for power: at the workload the block draws 31.85 mW at the typical corner, against 75.55 mW in release 1.2 (58% less, the target being at most 68.0 mW), and 17.03 mW at idle, against 70.68 mW. Sign-off run S10, `make signoff` from a clean checkout of that commit made by `scripts/release_build.sh`, ended `SIGNOFF PASS wsc_top: 31 passed; not applicable: rebuilt, levels, faults`, and the project's checks passed. Its `frozen` check compared the layout with release 1.2's, rebuilt from commit f2e1034 in the same checkout, and found the pins, the pin order, the ports and the outline unchanged. Its `record` check compared the figures with `runs/signoff.csv`, which run L3 had renewed from release 1.3's layout (run record "Run S10: release 1.3"). The kit's 862 main and extra DRC rules found no marker on the layout (`make signoff_full_drc`), and the density rules were run once (Open items). `make handoff` in the same checkout collected the routed database and every view with a manifest that names the commit and a clean work tree, and with the comparison of every view against release 1.2's. The design is **signed off** at release 1.3.

Power at the typical corner, from sign-off's power check on the locked `workload` run and, for idle, on the run `idle` (configured and measuring, every clock running, no stream; `make power_idle`):

| group | release 1.2 (P0), workload | release 1.3 (S10), workload | release 1.2, idle | release 1.3, idle |
|---|---|---|---|---|
| register cells | 43.78 mW | 17.14 mW | 49.43 mW | 9.78 mW |
| clock network | 16.38 mW | 8.66 mW | 20.58 mW | 6.59 mW |
| SRAM macros | 11.64 mW | 3.26 mW | 0.63 mW | 0.63 mW |
| other logic, spares, decap | 3.75 mW | 2.80 mW | 0.05 mW | 0.04 mW |
| total | 75.55 mW | 31.85 mW | 70.68 mW | 17.03 mW |

What changed from release 1.2 (Winnipeg-WSC plan, section Power; run records "Run P0: power at the workload and at idle", "Run C1: the later core_clk tree of release 1.1" and "Run S10: release 1.3"):

- the RTL, opened for power changes only, each commit naming the line of run P0 that calls for it: 64 new clock gates behind `wsc_clock_gate`, each opened only when its registers load; the delay line's history as a ring of 16 words with a gate per word; a FIFO word gate per word on rd_clk; the lane's gate opened only while an edge is in the lane; the bank's port B read skipped where the forwarding mux replaces its data, its port A write skipped where the next cycle's edge writes the same entry, and STATS_READ reading only the named lane's bank. Function at the ports is unchanged: the locked bench passes on the RTL and on both netlists, with one case more in what a core reset alone loses (Winnipeg-WSC interface, section Resets);
- the clock trees built with the spare groups placed instead of locked, which had made the tree builder weaken and move the core_clk root in release 1.1: core_clk now arrives at 2.04 ns mean at the slow corner, against 2.54 ns in release 1.2;
- an ECO stage that repairs setup and hold once more on the extracted layout;
- new checks: the bench's power checker holds STATUS bits 7 and 3 to the `pwr_step_valid` port, a clock gate checker runs on the RTL (`make sim-clock-gates`), and `make line_mutants` runs mutants of the new lines (the bench notes);
- the design review's third round (T1 to T10), the plan's section Power, and the run records P0, C1 and S10;
- `signoff/wsc_top.toml`: a `[frozen]` table against release 1.2 that keeps the pins, pin order, ports and outline, and the goal `power_mw` at most 68.0;
- the whole flow from the RTL again, with the 90 spare groups placed anew and decap as in release 1.1.

The margin spent on power: setup at the slow corner is +0.303 ns against +0.355 ns in release 1.2, and hold at the fast corner +0.015 ns against +0.069 ns (run record "Run S10: release 1.3", section Timing).

### Release 1.2

Release 1.2 is commit f2e1034. It is release 1.1's layout with one functional change made in metal and vias only: STATUS bit 7, power limited, which tells the firmware whether the last power step was cut to the POWER_CFG limit (Winnipeg-WSC interface, section Registers). Every cell, the fill and the decap stay where release 1.1 placed them. Sign-off run S9, `make signoff` from a clean checkout of that commit made by `scripts/release_build.sh`, rebuilt release 1.1 from its own commit, applied the change and ended `SIGNOFF PASS wsc_top: 31 passed; not applicable: rebuilt, levels, faults`. Its `frozen` check compared the layout with release 1.1's and found no change of the base layers, pins, pin order, ports, outline or clock tree (the spare flop aside), with no cell added, removed, resized or moved and 21 nets routed again. Its `record` check compared the figures with release 1.1's `runs/signoff.csv`, and the project's checks passed, the layer-by-layer comparison with release 1.1's GDS among them. The same layout was then run with `signoff run signoff/wsc_top.toml --record`, so that `runs/signoff.csv` now holds release 1.2's figures, and the kit's 862 main and extra DRC rules found no marker on it (`make signoff_full_drc`). `make handoff` in the same checkout collected the routed database and every view with a manifest that names the commit and a clean work tree, and with the comparison that shows the abstract byte for byte equal to release 1.1's. Release 1.2 was **signed off** (run record "Run S9: release 1.2").

The RTL frozen at 983c06f was opened for this change (commit 6d6ae45), because the firmware reads the block over the packet interface only and cannot tell from POWER_LEVEL whether the power loop ran into its limit. The whole RTL change, kept in that commit as `eco/power_limited.patch` against release 1.1:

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
- the change as scripts in `eco/` of that commit: release 1.1's nets found by their logic function, six spares of groups 9 and 10 taken into use (two NAND2, a mux, the scan flop, an AOI21 and an inverter), the flop clocked from the nearest core_clk leaf, reset from the core reset tree and stitched into scan chain 11 in metal, and 21 nets routed again (run record "Run S9: release 1.2");
- a `[frozen]` table and the change's goals (no cell added, removed, resized or moved) in `signoff/wsc_top.toml`, the limits unchanged;
- the project's checks: a layer-by-layer XOR of the GDS against release 1.1's (`make layer_diff`), the spare check reading the list of spares used, and the scan shift through the chains as they now are;
- the hand-off views renewed, with the abstract shown byte for byte equal to release 1.1's.

After the release commit, on the same RTL and layout: the bench checks the edge on which bit 7 changes against bit 3 of the same STATUS word, and `make line_mutants` kills ten mutants of the bit's RTL lines (commit 3e22c22; sign-off's gate-level bench passed with it on release 1.2's routed netlist in run G1).

Apart from the clock slew at the new flop (63.1 ps against 61.2), every figure of release run S9 was within 0.003 ns or 0.1% of release 1.1's (the run record has them side by side). The new paths have at least +1.144 ns of setup at the slow corner and +0.177 ns of hold at the fast corner.

### Release 1.1 and 1.0

Release 1.1 is commit 664c979, signed off in run S8: release 1.0 with 90 groups of spare cells, decap in all free row space and the record renewed (run records "Run S8: release 1.1" and "Spare cells and decap against release 1.0"). It is the base of release 1.2. Release 1.0 was commit 7aacbf2, signed off in run S7.

Each release rebuilds from its own commit in a checkout and build folder of its own:

| release | command | what it builds |
|---|---|---|
| 1.3 | `scripts/release_build.sh 6f6949b FOLDER BUILD` | the whole flow from the RTL, and release 1.2 in `build/release-1.2` of that checkout for the frozen start and the view comparison (only with `signoff` or `frozen_base`) |
| 1.2 | `scripts/release_build.sh f2e1034 FOLDER BUILD` | release 1.1 in `build/release-1.1` of that checkout, then the metal-only change, `final.odb`, GDS and views |
| 1.1 | `scripts/release_build.sh 664c979 FOLDER BUILD` | the whole flow from the RTL, with spares and decap |
| 1.0 | `scripts/release_build.sh 7aacbf2 FOLDER BUILD` | the whole flow from the RTL |

Adding `signoff` after `BUILD` runs the release's own `make signoff` instead, as runs S7, S8, S9 and S10 did. Release 1.2's metal-only change is no longer in the tree or in CI; it stays buildable from its own commit with `scripts/release_build.sh f2e1034`, which also rebuilds release 1.1 inside that checkout.

What stays open is listed under Open items below.

## Targets and results

Figures are from run S10 (release 1.3) unless the last column says otherwise. Timing is at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), with extracted parasitics and 5% OCV. Power is at the typical corner (1.20 V, 25 C).

| target | specification | result | from |
|---|---|---|---|
| power at the workload | at most 68.0 mW, 10% under release 1.2 | 31.85 mW (75.55 in release 1.2) | S10, sign-off goal `power_mw` |
| power at idle | recorded | 17.03 mW (70.68 in release 1.2) | S10, `make power_idle` |
| core clock 155 MHz, read and write clocks 132 MHz | setup met in both modes, at least +0.2 ns in func | +0.303 ns worst (+0.355 in S9) | S10 |
| hold, both modes, both corners | met | +0.015 ns (fast, func and shift; +0.069 in S9) | S10 |
| hold buffers | under 2% of cell area | 907 buffers, 0.82%; at most 0.04% needed in one mode and corner | S10, project check |
| insertion delay | core_clk 3.0 ns, rd_clk and wr_clk 2.7 ns | 2.04, 1.36 and 1.26 ns mean arrival (core_clk 2.54 in S9) | S10 |
| skew within a domain | 0.6 ns | 0.204 ns (core_clk), 0.048 (rd_clk), 0.005 (wr_clk) | S10, project check |
| scheduled offsets | at most 1.2 ns, within 0.15 ns of target | statistics -0.7 ns and tables -0.5 ns, largest error 0.063 ns | S10, `runs/s10_skew_schedule.txt` |
| static IR drop | 3% per rail | 0.287% | S10 |
| electrical limits | slew, capacitance, fanout | met; largest clock slew 57.6 ps (limit 150) | S10 |
| DRC, LVS, routing, antennas | clean | clean, main and extra rules (862, no marker) | S10 |
| throughput at 16x | at least 528 edges/us, 0 skipped | 528.4 edges/us, 0 skipped | S10, bench run `workload` |
| two-lane build at 8x | every edge measured | 264.3 edges/us, 0 skipped (`lanes2_16x`: 310.1 edges/us measured, 976 skipped and counted) | `make sim2` on commit 6f6949b, bench run `lanes2_8x` |
| outline, pins | L-shaped, under 7 mm2, fixed at freeze; release 1.2's pins and ports | 2830.08 x 1229.34 um (3,479,131 um2, at the frozen goal); pins, pin order, ports and outline equal to release 1.2's; 65.1% placed with spares (limit 68%) | S10, sign-off `frozen` and project check |
| cells | ceiling 100,000 at four lanes | 44,932 synthesized (43,722 logic cells, 7,513 registers) | S10 |
| spare cells | groups within about 150 um of every cell, 1 to 2% of cell area | 90 groups of 18 cells placed anew, largest reach 143.8 um, 1.98% | S10, project check |
| decap | free row space | 49,584 cells, 1,577 pF at the typical corner | S10, `make decap_report` |

The plan's estimate of about 105,000 cells was not reached with every function of the plan built. The design was neither padded nor cut, and the ceiling at freeze is twice the built figure of release 1.0 (Winnipeg-WSC plan, section Size). The integration notes (Winnipeg-WSC integration notes) give the pins by edge, the grid and its share of the IR-drop limit, the clocks and the skew schedule with the path behind each offset, and the power by group and unit.

## Open items

- `signoff/pending` holds one row of the project's own, `flow_router_markers`. The router's own checker reports 44 markers where the notch-edge pins touch the L's edge, because it models the area outside the die polygon as an obstruction. Sign-off's routing check and DRC find none there, and the pins stay on the edge (run record "Notch pins and the router's markers").
- Four sign-off mutants survive in run S10, and the mutant bars are met (28 of 30, 18 of 20 in control logic). Two of them change only power: one stops the bank from skipping a write (`fetch_valid` stuck at 0 in `write_deferred`), the other keeps a lane's configuration gate open (`copies_differ` stuck at 1). No bench run can tell either from the design, since every register still takes the same values at the cycles in which it is read. The other two are release 1.2's: the saturation of a 32-bit event counter, which no honest bench run can reach, and the power error written on every cycle (`state == POWER_SUM` stuck at 1), which changes no output (the bench notes, section Known weaknesses).
- The bench's power checker holds bits 3 and 7 of every STATUS read to the `pwr_step_valid` port, but only as closely as the read's sampling cycle is known, so both bits moved together by one edge, or late by two, still pass.
- Sign-off draws its mutants at random and put none on most of release 1.3's new lines. `make line_mutants` builds the bench on 41 mutants of those lines (`tb/power_mutants.json`): 26 are killed, and 15 are marked equivalent, each with its reason, because they change power only (a gate held open in front of registers that keep their own load condition, a bank access that is no longer skipped). Three mutants of the lanes' configuration gate survived all eleven bench runs; the case `config_change`, which the line mutants run and sign-off does not, now kills them (the bench notes, section Mutants of chosen lines).
- A core reset alone that cuts short a run of consecutive edges on one entry now loses the whole run, since only the run's last edge writes the entry (Winnipeg-WSC interface, section Resets). No bench run reaches it: the model's core-reset cases keep every edge at least 20 words from the reset.
- Hold at the fast corner is +0.015 ns, at the data inputs of table 0, whose clock the skew schedule sets 0.5 ns early. It was +0.069 ns in release 1.2, and the ECO stage's hold repair did not take this path up.
- The density rules fail on release 1.3's GDS, as on release 1.2's: the block is handed over without metal fill, which the chip adds (Winnipeg-WSC integration notes, section Metal density).
- The `[frozen]` start is release 1.2's routed DEF, written from its `final.odb` in the same step, because sign-off refuses the router's database (`incompatible database schema revision 0.139 > 0.129`). A probe with the `.odb` as start on release run S9's checkout stopped with that message under sign-off 1.6d; it was not tried again on release 1.3.
- The rtl check is not a full proof: 643 of 25,698 compare points rest on 20,000 random cycles.
- The block's IR figure is fed from every TopMetal1 strap, since no chip bump or pad positions exist yet.
- The kit's SRAM has fast Liberty at -55 C only, which stands in for the -40 C corner.
- The power figures come from the workload's activity without cell delays, so glitch power is left out.
- The design is flat, so there is no hierarchy to time flat.

The project's own checks (scan shift through all sixteen chains, four-state runs of both netlists, clock figures, hold-buffer share, the abstract of the L, the spare cells and the decap report) are described in `scripts/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the technology cells sit behind the `wsc_*` wrappers |
| `model/` | Python reference model and the generator of the bench cases |
| `tb/`, `tests/cases/` | self-checking testbench, its checkers and its generated case scripts |
| `constraints/` | one SDC per mode (func, shift) |
| `flow/` | floorplan, scan, power grid, spare cells, placement, clock trees, skew schedule, routing, ECO, GDS, views and hand-off, one script per stage |
| `scripts/` | the project's own checks, the power breakdown, the decap report, the hand-off manifest and view comparison, release builds, the tables of the integration notes and the layout picture |
| `signoff/` | sign-off configurations (the whole block, idle power, the kit's full DRC, the density rules), locked limits, open items |
| `doc/` | plan, interface, floorplan, layout, integration notes, design review |
| `runs/` | run table, run records and sign-off excerpts |
| `tools/` | the synthesis, place-and-route, simulation and equivalence tools' scripts and make includes; see `tools/README.rst` |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs, in this order:

- the sign-off command's function checks (lock, design, bench, coverage, mutants);
- the bench on the mutants of chosen RTL lines, those of STATUS bit 7 and those of release 1.3's power changes (`make line_mutants`);
- the whole flow from the RTL at full size, through detailed routing, with synthesis and equivalence of the RTL, the floorplan and flow checks, the early constraint check on the placed design and the equivalence of the routed netlist with the RTL (`make ci_layout`).

`.ci/run` from a clean clone with an empty `HOME` passed on commit 6074875, which has release 1.3's design files and flow, in 17 minutes: the function checks about 3, the line mutants 10 (2.3 for the twelve of STATUS bit 7, 7.4 for the 41 of the power changes), and the synthesis, both equivalence proofs and the layout through detailed routing the rest, the routed netlist's proof in under a minute. That proof's search time is not repeatable: on release 1.2's layout it once took 25 minutes on the same inputs (`tools/README.rst`, section Equivalence of the routed netlist), and its budget of one hour bounds CI at about 80 minutes.

`make` builds every result from committed files, through the hand-off views, by the whole flow from the RTL. Stages redo when their inputs' content changes, not their dates. `make handoff` collects the routed database and the views into `build/wsc_top/handoff` with a manifest of sizes, checksums and the commit, and with the views compared with release 1.2's. `make signoff` rebuilds from a clean build folder, rebuilds release 1.2 as the frozen start (`make frozen_base`), and runs the whole sign-off and the project's own checks. `make signoff_full_drc` runs the kit's main and extra DRC rules on the same layout, `make signoff_density` the density rules, and `make power_idle` and `make power_breakdown` give idle power and the power by group, SRAM port and unit. `make sim` runs the bench, `make sim2` the two-lane build, and `make sim-clock-gates` the clock gate checker.

`make signoff` needs `HOME` set. The sign-off command's LVS extractor crashes without it (exit -11, twenty minutes into the run), so the target stops at once with that message when `HOME` is unset or empty.

A release is rebuilt from its own commit, in a checkout and a build folder of its own, so that its routed database can stand beside the working tree's for comparison:

    scripts/release_build.sh COMMIT FOLDER [BUILD] [TARGET ...]

This clones the repository at `COMMIT` into `FOLDER`, points `FOLDER/build` at `BUILD` when it is given, and runs `make layout` there (or the targets named), which ends with `build/wsc_top/final.odb`, `final.def`, the GDS and the views. A folder that already holds another commit, or local changes, is refused. `scripts/release_build.sh COMMIT FOLDER BUILD signoff` is the release run itself, as run S10 was for release 1.3.

Tools needed: the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for pictures and the GDS, Verilator, Python 3.11, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT` with the OpenROAD flow's platform files in `$FLOW_HOME`.
