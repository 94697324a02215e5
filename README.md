# Winnipeg-WSC

Winnipeg-WSC is the adaptive write-strategy calibration engine of a recordable Blu-ray drive controller. It takes the equalized samples and bit decisions of the read channel, finds and classifies every edge, measures each edge against the PR(1,2,2,2,1) target in four edge lanes, keeps statistics per edge class and trial setting in SRAM, and steps the write strategy table and the laser power from the means. The write pulse generator reads the table on its own clock. The block is one flat level, `wsc_top`, in IHP SG13G2 at a 170 MHz core clock (155 MHz up to release 1.3), with ten 256x32 two-port SRAM macros, closed with scheduled clock skew on the SRAMs. A second level, `wsc_top_l2`, is the same RTL with two edge lanes for 8x drives, at 155 MHz with six macros (section Two-lane derivative wsc_top_l2).

![Routed layout of wsc_top, release 1.6 (release run S13, make final_image)](runs/wsc_top_layout.png)

## Release 1.6

Release 1.6 is commit 792e7de. It fixes two reset cases that releases 1.4 and 1.5 left to the firmware, in the RTL of both levels, and rebuilds both blocks from the RTL on new base layers, with release 1.5's ports, pin order and outline (Winnipeg-WSC plan, section Reset fixes):

- A read-channel reset alone (review V7) now reaches the core side of the front end through a synchronizer on `core_clk` that takes `rd_rst_n` as data, and the core side applies it as a synchronous restart. Wherever `rd_rst_n` falls in the `core_clk` cycle, every word is measured whole or not at all and WORDS, DISCARDED_WORDS and SHORT_RUN_EDGES agree with the words and edges taken. The input FIFO keeps its write pointer through the read-channel reset and its read side takes the synchronized pointer as its own, so no stale word reaches the delay line. `rd_rst_n` must stay low for at least six `core_clk` cycles while `core_clk` runs. Firmware no longer needs to stop measurement first.
- Up to release 1.5 a core reset that cut an update pass short left no trace, and a later SWAP put the partly written shadow into service (review V1). From release 1.6, also for a TABLE_WRITE cut short (rows W2 and W10), STATUS bit 8 (shadow incomplete) reads 1 and SWAP is refused with the new status 5 (INCOMPLETE) until a complete pass or a TABLE_WRITE of 256 entries has rewritten the shadow. A joint core and write-clock reset clears the flag; the first SWAP after it, as after power-up, must follow a complete pass or a full TABLE_WRITE. Both resets must be low together for at least 10 ns.

The interface (section Resets) and the integration notes say what firmware must now handle. The sixth review round (W1 to W11, Winnipeg-WSC design review) worked the fixes through concrete cases before the release; W1 turned the first form of the fix, which still cleared the front end asynchronously, into the synchronous restart. Each RTL commit names the finding that calls for it.

Release run S13, `make signoff` for both levels from a clean checkout of the release commit made by `scripts/release_build.sh`, placed where sign-off's lock check finds the lock, ended `SIGNOFF PASS wsc_top: 31 passed` and `SIGNOFF PASS wsc_top_l2: 31 passed`, with `lock`, `frozen` (against release 1.5 rebuilt from 4cdb51e), the goals and the record (renewed beforehand with `--record` on the same layouts) passed at both levels, and the project's checks (scan shift through every chain, the four-state runs, the reset checker on both netlists, clock figures and skew schedule, hold buffers, spares, floorplan) passed at both (run record "Run S13: release 1.6"). The kit's 862 main and extra DRC rules found no marker on either GDS, and the density rules fail on both without fill, as before. Outside sign-off, idle power is 19.06 mW at four lanes and 10.83 mW at two, and the measuring window 85.74 mW (IR 0.408%) and 48.52 mW (IR 0.144%). CI (`.ci/run`, clean clone, empty `HOME`) passed on the release commit in 22.7 minutes (1,363 s), sharing the machine with the release run. `make handoff` at both levels in the release checkout collected 16 files each, with manifests naming the commit and a clean work tree and the views compared with release 1.5's. Both blocks are **signed off** at release 1.6.

| figure, run S13 | wsc_top | wsc_top_l2 |
|---|---|---|
| core clock | 5.882 ns (170 MHz) | 6.45 ns (155 MHz) |
| worst setup, func, slow corner | +0.089 ns (+0.184 in 1.5) | +0.374 ns (+0.345) |
| worst hold, fast corner | +0.056 ns (shift), +0.081 ns (func) | +0.065 ns (shift), +0.076 ns (func) |
| hold buffers | 612, 0.72% (1,458, 1.58% in 1.5) | 159, 0.24% (354, 0.57%) |
| notch outputs behind a hold buffer, driven by one / with one on the chain | 5 / 11 of 33 (27 / 33 in 1.5) | 0 / 0 of 33 (0 / 0) |
| throughput at the workload | 528.4 edges/us, none skipped | 264.2 edges/us, none skipped |
| power at the workload, typical corner | 36.29 mW (goal at most 38.0) | 24.69 mW (24.57 in 1.5) |
| static IR drop on VDD (VSS), workload run | 0.136% (0.188%) | 0.119% (0.072%) |
| scheduled offsets, largest landing error | 0.075 ns over 20 pins | 0.086 ns over 12 pins |
| synthesized cells | 44,867 | 31,721 |
| sign-off mutants, all and control | 28 of 30, 18 of 20 | 28 of 30, 20 of 20 |

The four-lane level takes the two-lane level's hold handling, since its base layers are rebuilt anyway, and every hold repair of the flow now mends only the ends under its margin (Winnipeg-WSC clock trees, routing and hand-off, section Hold from release 1.6). The ECO gained a fourth round that sizes up drivers near their capacitance limit after its reroutes (run record "Runs G1 to G4 and J1 to J3: layouts of release 1.6").

The bench of release 1.5 changed only where the new rules move an outcome or need a new operation, each change listed with its old and new value and reason in the run records "Bench changes of release 1.6 for the shadow-incomplete flag (review V1)" and "Run V7B: bench of the read-channel reset fix": the two-lane `core_reset` case (its SWAP after a cut pass is now refused, six lines and one dropped TABLE line), the three STATUS line mutants that edit the status word, and two additive bench operations (a core reset may follow an open command and close it; `CLOCK rd` stops and restarts rd_clk). New checks are new files: the reset checker (`tb/wsc_reset_checks.sv`, in every make bench build and in `make reset_checks` on the netlists), and the cases `read_reset_phase`, `read_reset_fifo`, `shadow_incomplete`, `pass_end_reset`, `joint_reset_pass`, `cut_commands` and `core_reset_rd_stopped` at both levels in `make sim-extra`, since sign-off's bench holds its twelve runs. Each failed on release 1.5's RTL or on a scratch copy of the RTL with the fault it targets (the testbench notes).

What stays open at release 1.6 (the whole list is under Open items):

- Sign-off's mutants have one new survivor at both levels, `u_front_rd_core_reset_sync.stage2` never reset, which differs at the ports only for a core reset while `rd_clk` is stopped. Sign-off's bench runs never stop `rd_clk`; the case `core_reset_rd_stopped` (`make sim-extra`) does, and kills the same fault as a line mutant at both levels, while sign-off's own mutant stays a survivor.
- The flow's output-hold credit is one value for both corners, so the slow corner still reads outputs low; at four lanes 5 notch outputs are padded by the ECO's shift round, which found them under its margin at both corners.
- The four-lane core_clk tree arrives about 0.45 ns later than in release 1.5, its latest register 0.1 ns inside the 3.0 ns insertion target from the block's pin (Open items).
- The four-lane setup slack, +0.089 ns, is 0.011 ns under the +0.1 ns aimed at for the 170 MHz grade: a tap configuration bit into lane 3's configuration clock gate through two weak repair inverters (Open items).
- Neither GDS carries metal fill, so both fail the kit's minimum global density rules; the chip's fill must cover the blocks.

### Release 1.5

Release 1.5 is commit 4cdb51e. It holds two blocks: `wsc_top`, the four-lane block as released in 1.4, and `wsc_top_l2`, the two-lane block for 8x drives, released here for the first time (section Two-lane derivative wsc_top_l2). No RTL line and no flow setting that moves either routed DEF changed: the four-lane routed DEF is byte for byte release 1.4's (647d3c95...) and the two-lane one is run D8's (9ce1adeb...). The two-lane limits now hold the outline goal `die_area_um2` at most 2,321,924 um2, so the level's sign-off configuration no longer states it. The two-lane level also gained its own `core_reset_run` (a core reset inside runs on one entry with edges in the edge queue, in `make LEVEL=wsc_top_l2 sim-extra`), and `make line_mutants` runs at both levels, with three mutants of the edge queue's gate (the bench notes).

Release run S12, `make signoff` for both levels from a clean checkout of the release commit made by `scripts/release_build.sh`, placed where sign-off's lock check finds the lock, ended `SIGNOFF PASS wsc_top: 31 passed` and `SIGNOFF PASS wsc_top_l2: 30 passed`, with `lock` passed at both levels, the record compared with `runs/signoff.csv` at both, and the project's checks passed at both (run record "Run S12: release 1.5"). `make handoff` and `make LEVEL=wsc_top_l2 handoff` in the release checkout collected 16 and 15 files with manifests naming the commit and a clean work tree. Every four-lane file has the digest of release 1.4's hand-off but the GDS, which differs only in its records' time stamps. The kit's 862 main and extra DRC rules found no marker on the release run's two-lane GDS, and the density rules fail there without fill, as before. Both blocks are **signed off** at release 1.5.

| figure, run S12 | wsc_top | wsc_top_l2 |
|---|---|---|
| core clock | 5.882 ns (170 MHz) | 6.45 ns (155 MHz) |
| worst setup, func, slow corner | +0.184 ns | +0.345 ns |
| worst hold, fast corner | +0.098 ns (func and shift) | +0.065 ns (shift), +0.079 ns (func) |
| throughput at the workload | 528.4 edges/us, none skipped | 264.2 edges/us, none skipped |
| power at the workload, typical corner | 36.63 mW | 24.57 mW |
| static IR drop on VDD | 0.134% | 0.137% |
| die area | 3,479,131 um2 | 2,321,924 um2 |
| synthesized cells | 44,962 | 31,807 |
| sign-off mutants | 29 of 30, 18 of 20 control | 29 of 30, 20 of 20 control |
| DRC | no marker, 862 main and extra rules (S11's layout) | no marker, 862 main and extra rules (S12) |

What stays open at release 1.5 (the whole list is under Open items):

- Review V7: a read-channel reset alone asserts the core side of the front end asynchronously into logic that the dispatcher and the packet counters, on the core reset, go on sampling. The cure is an RTL change, which this release does not make; the interface tells the firmware to stop measurement before such a reset.
- The four-lane level keeps release 1.4's hold padding: 27 of its 33 notch outputs behind hold buffers, from an ECO hold repair that also pads ends that meet its margin. The two-lane level's ECO repairs only the ends under its margin (2 of 33). Changing the four-lane flow would move its DEF, which this release keeps.
- Neither GDS carries metal fill, so both fail the kit's minimum global density rules; the chip's fill must cover the blocks.

### Release 1.4

Release 1.4 is commit 365dc9a, the 170 MHz grade of the block: core_clk runs at 5.882 ns in func, against 6.45 ns up to release 1.3, with every other figure of the specification kept. The read and write clocks stay at 7.57 ns, scan_clk at 20 ns, the port budgets at their values in ns and the core clock's setup uncertainty at the specification's 0.194 ns. The RTL is release 1.3's, unchanged, since no path called for a new stage (run record "Run F0: release 1.3 at a core clock of 5.882 ns"), and so is every cycle count at the ports. The locked bench passes unchanged on the RTL and on both netlists. Sign-off run S11, `make signoff` from a clean checkout of the release commit made by `scripts/release_build.sh`, ended `SIGNOFF PASS`, and the project's checks passed. Its `frozen` check compared the layout with release 1.3's, rebuilt from commit 6f6949b in the same checkout, and found the pins, the pin order, the ports and the outline unchanged, and release 1.3's rebuilt DEF was byte for byte release run S10's. Its `record` check compared the figures with `runs/signoff.csv`, which run L4 had renewed from release 1.4's layout (run record "Run S11: release 1.4"). The kit's 862 main and extra DRC rules found no marker on the layout (`make signoff_full_drc`), and the density rules were run once (Open items). `make handoff` in the release checkout collected the routed database and every view with a manifest that names the commit and a clean work tree, and with the comparison of every view against release 1.3's: the abstract differs only in the antenna figures of 194 pins. The design is **signed off** at release 1.4.

Sign-off adds `+period_ns` of the first clock in `design.json` to every bench run, and the bench takes the core period from it, so that file carries 5.882 ns. The workload's power and throughput, the idle power and the measuring window's power of release 1.4 are all taken at 5.882 ns, and release 1.3's at 6.45 ns.

Power at the typical corner, from sign-off's power check on the locked `workload` run (the whole run), on its measuring window (while the 16x stream is measured, `make power_measure`) and on the run `idle` (`make power_idle`):

| group | 1.3, workload | 1.4, workload | 1.3, measuring | 1.4, measuring | 1.3, idle | 1.4, idle |
|---|---|---|---|---|---|---|
| register cells | 17.14 mW | 18.82 mW | 42.21 mW | 44.27 mW | 9.78 mW | 10.67 mW |
| clock network | 8.66 mW | 10.24 mW | 15.46 mW | 17.00 mW | 6.59 mW | 7.90 mW |
| SRAM macros | 3.26 mW | 4.36 mW | 7.40 mW | 11.47 mW | 0.63 mW | 0.69 mW |
| other logic, spares, decap | 2.80 mW | 3.20 mW | 12.77 mW | 13.69 mW | 0.04 mW | 0.04 mW |
| total | 31.85 mW | 36.63 mW | 77.84 mW | 86.42 mW | 17.03 mW | 19.29 mW |

The workload run averages 50.2 us (54.0 us at 6.45 ns), in which measurement runs for about 11 us and the readout for most of the rest. The measuring window is 2,038 to 12,227 ns at 5.882 ns and 2,212 to 12,401 ns at 6.45 ns, 200 ns inside the stream's first and last word, found by `scripts/measure_window.py` from an RTL run at each period. The static IR check takes the same window: 0.494% on VDD for release 1.4 and 0.433% for release 1.3, against 0.134% and 0.287% over the whole run. Sign-off prices each bank macro's port B reads as if `B_MEN` and `B_REN` were independent, although they are one net; with the reads counted the workload figure is about 1.0 mW higher (37.65 mW for 1.4, 32.80 mW for 1.3), and the measuring window has no read (run record "Statistics SRAM accesses in the workload").

What changed from release 1.3 (Winnipeg-WSC plan, section Speed grade; run records "Run F0", "Runs F1 to F4" and "Statistics SRAM accesses in the workload"):

- `constraints/func.sdc` at 5.882 ns with the locked uncertainty, and `design.json`'s core clock with it;
- the skew schedule: the statistics macros 0.85 ns ahead of the core_clk registers' mean (0.70 in 1.3) and the tables' core_clk port 0.65 ns (0.50), for the statistics read and the table read; the tables' wr_clk port keeps 0.50 ns;
- the flow times routed layouts as sign-off does (the platform's cell Liberty, the technology LEF's cut resistance, the extraction scaled by corner), and the ECO stage repairs hold after its reroute, in func and then in shift, so that its hold margin holds in sign-off; port buffers are kept through repair;
- `signoff/wsc_top.toml`: a `[frozen]` table against release 1.3 and the goals `period_core_clk_ns` at most 5.882 and `power_mw` at most 38.0;
- the case `core_reset_run` (a core reset inside runs of consecutive edges on one entry) among sign-off's bench runs, `make sim-extra` for `config_change`, the measuring-window power run, the SRAM access count by cause, and the path classes of a stage (`make speed_probe` for run F0);
- the design review's fourth round (U1 to U9).

No RTL line changed, so `make line_mutants` holds the same 53 mutants (release 1.3's 41 of the power changes, 27 killed and 14 equivalent, and the 12 of STATUS bit 7, all killed); `bank_write_never_skip`, equivalent in release 1.3, is now killed by `core_reset_run`.

### Release 1.3


Release 1.3 is commit 6f6949b. It rebuilds the base layers from the RTL for power: at the workload the block draws 31.85 mW at the typical corner, against 75.55 mW in release 1.2 (58% less, the target being at most 68.0 mW), and 17.03 mW at idle, against 70.68 mW. Sign-off run S10, `make signoff` from a clean checkout of that commit made by `scripts/release_build.sh`, ended `SIGNOFF PASS wsc_top: 31 passed; not applicable: rebuilt, levels, faults`, and the project's checks passed. Its `frozen` check compared the layout with release 1.2's, rebuilt from commit f2e1034 in the same checkout, and found the pins, the pin order, the ports and the outline unchanged. Its `record` check compared the figures with `runs/signoff.csv`, which run L3 had renewed from release 1.3's layout (run record "Run S10: release 1.3"). The kit's 862 main and extra DRC rules found no marker on the layout (`make signoff_full_drc`), and the density rules were run once (Open items). `make handoff` in the same checkout collected the routed database and every view with a manifest that names the commit and a clean work tree, and with the comparison of every view against release 1.2's. Release 1.3 was **signed off** (run record "Run S10: release 1.3").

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
| 1.6, `wsc_top` | `scripts/release_build.sh 792e7de FOLDER BUILD` | the whole flow from the RTL with the reset fixes, and release 1.5 in `build/release-1.5` of that checkout for the frozen start and the view comparison (only with `signoff` or `frozen_base`) |
| 1.6, `wsc_top_l2` | `scripts/release_build.sh 792e7de FOLDER BUILD LEVEL=wsc_top_l2 layout` | the same at two lanes; `LEVEL=wsc_top_l2 frozen_base` builds release 1.5's two-lane layout |
| 1.5, `wsc_top` | `scripts/release_build.sh 4cdb51e FOLDER BUILD` | release 1.4's layout by the whole flow from the RTL, and release 1.3 in `build/release-1.3` of that checkout for the frozen start and the view comparison (only with `signoff` or `frozen_base`) |
| 1.5, `wsc_top_l2` | `scripts/release_build.sh 4cdb51e FOLDER BUILD LEVEL=wsc_top_l2 layout` | the two-lane level by the whole flow from the RTL |
| 1.4 | `scripts/release_build.sh 365dc9a FOLDER BUILD` | the whole flow from the RTL, and release 1.3 in `build/release-1.3` of that checkout for the frozen start and the view comparison (only with `signoff` or `frozen_base`) |
| 1.3 | `scripts/release_build.sh 6f6949b FOLDER BUILD` | the whole flow from the RTL, and release 1.2 in `build/release-1.2` of that checkout for the frozen start and the view comparison (only with `signoff` or `frozen_base`) |
| 1.2 | `scripts/release_build.sh f2e1034 FOLDER BUILD` | release 1.1 in `build/release-1.1` of that checkout, then the metal-only change, `final.odb`, GDS and views |
| 1.1 | `scripts/release_build.sh 664c979 FOLDER BUILD` | the whole flow from the RTL, with spares and decap |
| 1.0 | `scripts/release_build.sh 7aacbf2 FOLDER BUILD` | the whole flow from the RTL |

Adding `signoff` after `BUILD` runs the release's own `make signoff` instead, as runs S7 to S13 did; from release 1.5 on it signs off both levels. Release 1.2's metal-only change is no longer in the tree or in CI; it stays buildable from its own commit with `scripts/release_build.sh f2e1034`, which also rebuilds release 1.1 inside that checkout.

What stays open is listed under Open items below.

## Two-lane derivative wsc_top_l2

`wsc_top_l2` is the block for 8x drives: the same RTL with two edge lanes (`LANES` = 2), as a level of its own with its own top name, at the specification's 155 MHz core clock, with six 256x32 two-port macros and an L outline of its own (Winnipeg-WSC plan, section Two-lane derivative). It keeps the four-lane block's ports, budgets and pin order, and measures every edge of an 8x stream, 264 million edges/s at worst in 310 million lane slots. Above 8x it skips edges and counts them (Winnipeg-WSC interface, section Two-lane level). `make LEVEL=wsc_top_l2` builds it, and `make` alone the four-lane level. Main rebuilds release 1.6's routed DEFs byte for byte at both levels, and `make def_check` compares their SHA-256 (72aed043... and b98fa672...).

Release run S12 (release 1.5), `make signoff` for both levels from a clean checkout of commit 4cdb51e, ended `SIGNOFF PASS wsc_top_l2: 30 passed; not applicable: frozen, rebuilt, levels, faults` with `lock` passed, on a routed DEF byte for byte that of run D8 (9ce1adeb...), on which sign-off runs T4 (`--record`) and T5 had run in the working checkout (run records "Run S12: release 1.5" and "Runs T1 to T5: sign-off of the two-lane level"). The record was compared with the level's rows of `runs/signoff.csv`, which T4 wrote, and the project's checks passed. The hand-off (`make LEVEL=wsc_top_l2 handoff`, 15 files) was collected in the release checkout, and the integration notes for the level (Winnipeg-WSC two-lane integration notes) name the release commit.

Release 1.6 rebuilt the level from the RTL with the reset fixes, and release run S13 signed it off (section Release 1.6, which gives its figures). The table below is release 1.5's, from run S12.

![Routed layout of wsc_top_l2, release 1.6 (release run S13, make LEVEL=wsc_top_l2 final_image)](runs/wsc_top_l2_layout.png)

| target | specification | result | from |
|---|---|---|---|
| core clock 155 MHz in func, read and write clocks 132 MHz | setup met with the specification's uncertainty; aim +0.1 ns | +0.345 ns worst setup (a lane path) | S12 |
| hold, both modes, both corners | met | +0.065 ns (fast, shift; `scan_in[14]`), +0.079 ns (fast, func), +0.271 ns (slow) | S12 |
| hold buffers | under 2% of cell area in both modes at both corners | 354 buffers, 0.57%; at most 0.01% needed in one mode and corner | S12, project check |
| throughput at 8x | at least 264 edges/us, none skipped (goals) | 264.2 edges/us, 0 skipped, from the run `workload` (the sustained 8x stream) | S12 |
| 16x | skips counted | 310.1 edges/us measured, 976 skipped and counted, checked against the model (`stream_16x`) | run B1 |
| cells | at most 64,000 | 31,807 synthesized (30,561 logic cells, 6,054 registers) | S12 |
| outline | L with the notch a third of the width and 40% of the height, 62% utilization, goal `die_area_um2` | 3338.40 x 695.52 um (2,321,924 um2, at the goal), 62.0% synthesized, 66.6% placed | S12, D1, project check |
| scheduled offsets | at most 1.2 ns, within 0.15 ns of target after routing | statistics -0.35 ns, table core_clk port -0.70 ns, table wr_clk port -0.60 ns; largest error 0.081 ns | S12, project check |
| insertion delay, skew | 3.0 / 2.7 / 2.7 ns, 0.6 ns | 2.31, 1.13 and 1.34 ns mean; skew 0.158, 0.048 and 0.005 ns | S12, project check |
| static IR drop | 3% per rail | 0.137% over the workload run, 0.167% while the 8x stream is measured | S12, P4 |
| power | recorded | 24.57 mW at the workload, 48.46 mW while measuring, 10.67 mW at idle (four-lane block at 155 MHz: 31.85, 77.84 and 17.03 mW, run S10) | S12, P4, P3 |
| DRC, LVS, routing, antennas, equivalence | clean | clean; the kit's 862 main and extra rules found no marker | S12; `make LEVEL=wsc_top_l2 signoff_full_drc`'s command on S12's GDS |
| spare cells, decap | groups within about 150 um, 1 to 2% of cell area; free row space | 62 groups, largest reach 148.1 um, 1.81%; 34,559 decap cells, 1,093.5 pF | S12, project check |
| coverage, mutants | the specification's bars | lines 99.75%, branches 99.31%; mutants 29 of 30 and 20 of 20 | S12 |

What it took (run records "Runs D1 to D8, O1, H1 and H2" and "Runs P1 and P2"):

- the level's top, bench and functional constraints generated from the four-lane files by `scripts/level_copy.py` (`make level_copies` checks them), its design file `designs/wsc_top_l2.json` with twelve bench runs on the model's two-lane cases in `tests/cases_l2`, and `signoff/wsc_top_l2.toml` on the locked limits;
- a flow that takes the level as a parameter (`flow/levels/LEVEL.tcl` and `.mk`), with the outline, two bank rows facing one channel, the tables on the east edge both facing up with rows in the gap for the lower table's readers, and the packet pins west of the tables;
- the skew schedule derived at 6.45 ns from a placement without offsets (`make offset_probe`);
- output hold read as sign-off reads it (`flow/port_hold.tcl`), hold margins from the flow's measured difference to sign-off, and an ECO that repairs only the hold ends under its margin, so that the notch outputs are no longer padded (2 of 33 behind a hold buffer, against 27 in release 1.4);
- the fifth review round (V1 to V9, Winnipeg-WSC design review).

Open at the two-lane level:

- The per-lane values of the 16x stream and of the no-gap streams of `read_reset` and `core_reset` are checked only as sums over the lanes, since the lane of each edge there follows the FIFO's crossing timing, which the ports do not fix.
- The output hold credit is taken at the fast corner only, so the flow still reads outputs low at the slow corner.
- The two-lane `core_reset_run` places its reset on core_clk edge 18 after the restart, at the early end of the window of edges 17 to 26 on which the RTL passes: a lane or bank pipeline two edges longer fails it, and a queue that drains earlier would leave nothing queued at the reset without failing it (Two-lane testbench cases, section Core reset inside runs).
- As at four lanes: the SRAM port B reads are under-priced by sign-off's power (about 0.7 mW at the workload), glitch power is left out, and the IR figure is fed from every TopMetal1 strap.
- As at four lanes, the GDS has no metal fill and fails the kit's eight minimum global density rules (run once on D8's GDS); the chip's fill must cover the block.

## Targets and results

The figures of release 1.6 (run S13) are in section Release 1.6 above; the table below is release 1.4's, which release 1.5 kept. Figures are from release run S11 (release 1.4) unless the last column says otherwise; release run S12 (release 1.5) rebuilt the same layout byte for byte and repeated every sign-off figure. Timing is at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), with extracted parasitics and 5% OCV. Power is at the typical corner (1.20 V, 25 C). The bench runs, and so the power and throughput figures, run at the core period of 5.882 ns.

| target | specification | result | from |
|---|---|---|---|
| core clock 170 MHz in func, read and write clocks 132 MHz | `period_core_clk_ns` at most 5.882, setup met in func with the specification's uncertainty; aim +0.1 ns | 5.882 ns, +0.184 ns worst setup (+0.303 at 6.45 ns in S10) | S11, sign-off goal `period_core_clk_ns` |
| setup in shift | met | +11.132 ns | S11 |
| hold, both modes, both corners | met | +0.098 ns (fast, func and shift), +0.286 ns (slow) | S11 |
| hold buffers | under 2% of cell area in both modes at both corners | 1,458 buffers, 1.58%; at most 0.01% needed in one mode and corner | S11, project check |
| power at the workload | at most 38.0 mW at 170 MHz | 36.63 mW (31.85 at 155 MHz in S10); about 37.65 mW with the bank reads counted | S11, sign-off goal `power_mw` |
| power while a 16x stream is measured | recorded | 86.42 mW (77.84 for release 1.3) | `make power_measure` on S11's layout; release 1.3 from its own checkout |
| power at idle | recorded | 19.29 mW (17.03 in S10) | `make power_idle` on S11's layout |
| insertion delay | core_clk 3.0 ns, rd_clk and wr_clk 2.7 ns | 2.31, 1.31 and 1.28 ns mean arrival | S11 |
| skew within a domain | 0.6 ns | 0.284 ns (core_clk), 0.026 (rd_clk), 0.016 (wr_clk) | S11, project check |
| scheduled offsets | at most 1.2 ns, within 0.15 ns of target after routing | statistics -0.85 ns, table core_clk port -0.65 ns, table wr_clk port -0.50 ns, largest error 0.066 ns | S11, `runs/s11_skew_schedule.txt` |
| static IR drop | 3% per rail | 0.134% over the workload run, 0.494% while measuring | S11; `make power_measure` |
| electrical limits | slew, capacitance, fanout | met; largest clock slew 56.3 ps (limit 150) | S11 |
| DRC, LVS, routing, antennas | clean | clean, main and extra rules | S11; `make signoff_full_drc` on the same layout |
| throughput at 16x | at least 528 edges/us, 0 skipped | 528.4 edges/us, 0 skipped, at 5.882 ns | S11, bench run `workload` |
| two-lane build at 8x | every edge measured | 264.4 edges/us, 0 skipped at 5.882 ns (`lanes2_16x`: 340.0 edges/us measured, 842 skipped and counted); the two-lane level `wsc_top_l2` is signed off on its own (section Two-lane derivative wsc_top_l2) | `make sim2` on the release commit's design files |
| outline, pins | L-shaped, under 7 mm2, fixed at freeze; release 1.3's pins and ports | 2830.08 x 1229.34 um (3,479,131 um2, at the frozen goal); pins, pin order, ports and outline equal to release 1.3's; 65.5% placed with spares (limit 68%) | S11, sign-off `frozen` and project check |
| cells | ceiling 100,000 at four lanes | 44,962 synthesized (44,049 logic cells, 7,513 registers) | S11 |
| spare cells | groups within about 150 um of every cell, 1 to 2% of cell area | 90 groups of 18 cells placed anew, largest reach 144.9 um, 1.96% | S11, project check |
| decap | free row space | 48,829 cells, 1,552 pF at the typical corner | S11, `make decap_report` |
| mutants | the specification's bars | 29 of 30, 18 of 20 in control logic | S11 |

The plan's estimate of about 105,000 cells was not reached with every function of the plan built. The design was neither padded nor cut, and the ceiling at freeze is twice the built figure of release 1.0 (Winnipeg-WSC plan, section Size). The integration notes (Winnipeg-WSC integration notes) give the pins by edge, the grid and its share of the IR-drop limit, the clocks and the skew schedule with the path behind each offset, and the power by group and unit.

## Open items

- `signoff/pending` holds one row of the project's own, `flow_router_markers`. The router's own checker reports 44 markers where the notch-edge pins touch the L's edge, because it models the area outside the die polygon as an obstruction. Sign-off's routing check and DRC find none there, and the pins stay on the edge (run record "Notch pins and the router's markers").
- Sign-off's power figure under-prices the bank macros' port B reads by about 1.0 mW at the workload, since it takes the wrapper's `B_MEN` and `B_REN`, which are one net, as independent pins. `scripts/power_breakdown.py` gives the figure with the reads counted beside sign-off's, and the goal `power_mw` is met by either (36.29 and about 37.35 mW against 38.0 in release 1.6, run S13; 36.63 and about 37.65 mW in release 1.4). The power check itself passes, so no row of `signoff/pending` can stand for it.
- Sign-off mutants of release 1.4 and 1.5: 29 of 30 and 18 of 20 in control logic (release 1.6 below). One survivor changes only power: a lane's configuration gate held open (`copies_differ` stuck at 1), since every register behind it keeps its own load condition. Two are release 1.2's: the saturation of a 32-bit event counter, which no honest bench run can reach, and the power error written on every cycle (`state == POWER_SUM` stuck at 1), which changes no output (the bench notes, section Known weaknesses). The survivor that never defers a bank write is now killed by `core_reset_run`.
- The bench's power checker holds bits 3 and 7 of every STATUS read to the `pwr_step_valid` port, but only as closely as the read's sampling cycle is known, so both bits moved together by one edge, or late by two, still pass.
- `core_reset_run` places its reset by the lane's and the bank's latencies, which no port fixes, so it fails if either moves by more than about three cycles.
- The flow's timer counts shift-mode port budgets from a reference register that it picks with both corners loaded, and reads the ports' hold at the fast corner more pessimistically than sign-off does (run record "Runs F1 to F4").
- Up to release 1.5 the ECO stage's shift round padded 27 of the 33 notch outputs with hold buffers, and the four-lane block had 1,458 hold buffers (1.58%). Release 1.6 holds every hold repair to its margin: 612 hold buffers (0.72%), 5 notch outputs driven by one (11 with one on their chain), and at most 0.02% of cell area needed in one mode and corner.
- The density rules fail on the GDS of both levels, as on every release: the blocks are handed over without metal fill, which the chip adds (Winnipeg-WSC integration notes, section Metal density).
- The `[frozen]` start is release 1.5's routed DEF at each level, written from its `final.odb` in the same step, because sign-off does not read the router's database (the machine's notes say to give it a DEF).
- The rtl check is not a full proof: 648 of 25,731 compare points rest on 20,000 random cycles (run S13; 635 of 25,698 in run L4).
- The block's IR figure is fed from every TopMetal1 strap, since no chip bump or pad positions exist yet. IR drop over the whole workload run fell from 0.287% in release 1.3 to 0.134%, which was not traced.
- The kit's SRAM has fast Liberty at -55 C only, which stands in for the -40 C corner.
- The power figures come from the workload's activity without cell delays, so glitch power is left out.
- The design is flat, so there is no hierarchy to time flat.
- Reviews V7 and V1 (the read-channel reset into core_clk logic, and a SWAP after a cut update pass) are fixed in release 1.6 (section Release 1.6). What the bench cannot show of them: the zero-delay simulation places no reset inside a setup or hold window and shows no metastability or Gray jump, which static timing and the plan's arithmetic cover; a core reset inside a TABLE_WRITE is placed only right after its last word; the UPDATE cut of `cut_commands` and the resets of `pass_end_reset` rest on windows of one or two cycles of the RTL's pass and command timing; `read_reset_phase` meets every eighth of the cycle only at its level's period; and the reset checker is not among sign-off's own bench runs, which may not reach inside the block, so it runs in every make bench build and on the netlists through `make reset_checks` (the testbench notes).
- Sign-off's mutants at release 1.6: 28 of 30 and 18 of 20 at four lanes, 28 of 30 and 20 of 20 at two. The new survivor at both levels, `u_front_rd_core_reset_sync.stage2` never reset, differs at the ports only for a core reset while `rd_clk` is stopped, which sign-off's bench runs never do; `core_reset_rd_stopped` in `make sim-extra` kills it as a line mutant at both levels.
- The flow's output-hold credit is one value for both corners, taken at the fast corner, so the slow corner still reads outputs lower than sign-off; at four lanes the ECO's shift round put hold buffers on 11 notch outputs, which it read under its margin at both corners.
- Release 1.6's four-lane setup slack is +0.089 ns, 0.011 ns under the +0.1 ns aimed at for the 170 MHz grade (release 1.4 and 1.5: +0.184 ns); every goal and check passes. The worst path (run S13) runs from the tap configuration bit `u_packet.taps[11]`, behind the packet unit's clock gate, to the enable of lane 3's configuration clock gate, whose clock arrives 1.0 ns earlier; two repair inverters on it drive 443 and 110 fF (1.20 and 1.46 ns). The ECO's setup repair, with its 0.35 ns margin, ended at +0.295 ns on the ends that it repairs and left this clock-gating check, which the flow's own timing read at +0.062 ns, untouched, so the router's repair does not appear to take clock-gating checks as its ends. Sizing up the path's drivers by an ECO step of its own on the routed database is the next step; it changes the layout, so it waits for a later release.
- The four-lane core_clk tree arrives about 0.45 ns later than release 1.5's at the slow corner: its latest register is clocked 2.903 ns after the block's pin (2.448 ns in release 1.5), 0.1 ns inside the 3.0 ns insertion target, and at 3.017 ns in sign-off's timing, which adds the constraints' driving cell at the port. The tree builder sized the clock mux down to `sg13g2_mux2_1` and the two port buffers to `sg13g2_buf_8` and `sg13g2_buf_4`, where release 1.5 has `sg13g2_mux2_2` and two `sg13g2_buf_16`; why was not traced (Winnipeg-WSC integration notes, section Clocks).
- Over the whole workload run the four-lane IR figure is 0.136% on VDD and 0.188% on VSS in release 1.6, against 0.134% and 0.099% in release 1.4; the rise on VSS was not traced.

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

It first checks that the two-lane level's generated top, bench and constraints match their four-lane sources (`make level_copies`). Then it runs, for the four-lane level and then for the two-lane level (`make LEVEL=... ci_level`):

- the sign-off command's function checks (lock, design, bench, coverage, mutants);
- the bench on the mutants of chosen RTL lines: those of STATUS bit 7, those of release 1.3's power changes with the edge queue's gate, and from release 1.6 those of the shadow-incomplete flag and of the read-channel reset (`make line_mutants`, at each level on its own cases; a mutant whose lines the level does not build is reported so);
- the cases outside sign-off's bench runs (`make sim-extra`: `config_change` and the reset cases of release 1.6 at four lanes; these and `idle`, `core_reset_run` and the two `lanes2` cases at two lanes), with the reset checker bound;
- the whole flow from the RTL at full size, through detailed routing, with synthesis and equivalence of the RTL, the floorplan and flow checks, the early constraint check on the placed design and the equivalence of the routed netlist with the RTL (`make ci_layout`).

`.ci/run` from a clean clone with an empty `HOME` passed on release 1.6's commit 792e7de in 22.7 minutes (1,363 s), sharing the machine with the release run, and again on commit 2b9bd95, which adds only the release's records and documents, in 27.4 minutes (1,644 s) with nothing else running. It passed on release 1.5's commit 4cdb51e in 24.9 minutes (1,491 s), with the line mutants at both levels: 109 s and 321 s for the two lists at four lanes, 91 s and 319 s at two lanes, and `sim-extra` at two lanes with `core_reset_run` under a second. A first run on the same commit stopped after 934 s with no space left on the machine's disk, in the two-lane power list, whose mutant builds were then kept (about 17 GB for both levels); the script now removes each build once it is judged, and CI passed on commit af97782 with it in 23.3 minutes (1,395 s), the bench folders of both levels, mutants included, taking 0.3 GB. Before that, it passed on commit 5892bfd, with both levels but the line mutants at four lanes only, in 17.4 minutes; a first run on 6c4ea31 had stopped at the two-lane level's floorplan check, on a rounding error of the check's own (Winnipeg-WSC floorplan, section Floorplan check). Before the two-lane level, it passed on commit feb22b6, which has release 1.4's design files and flow, in 15.6 minutes: the function checks about 3 (the twelve bench runs among them), the line mutants 9 (2.1 for the twelve of STATUS bit 7, about 7 for the 41 of the power changes), `config_change` under a minute, and the synthesis, both equivalence proofs and the layout through detailed routing the rest. The routed netlist's proof search time is not repeatable: on release 1.2's layout it once took 25 minutes on the same inputs (`tools/README.rst`, section Equivalence of the routed netlist), and its budget of one hour bounds CI at about 80 minutes.

`make` builds every result from committed files, through the hand-off views, by the whole flow from the RTL. Stages redo when their inputs' content changes, not their dates. `make handoff` collects the routed database and the views into `build/wsc_top/handoff` with a manifest of sizes, checksums and the commit, and with the views compared with the frozen release's (release 1.5 from release 1.6). `make signoff` rebuilds from a clean build folder, rebuilds the frozen release (release 1.5 from release 1.6) as the frozen start (`make frozen_base`), and runs the whole sign-off and the project's own checks. `make signoff_full_drc` runs the kit's main and extra DRC rules on the same layout, `make signoff_density` the density rules, and `make power_idle`, `make power_measure` and `make power_breakdown` give idle power, the power while a 16x stream is measured and the power by group, SRAM port and unit. `make speed_probe` builds release 1.3 at the grade's period through the clock trees and files its paths by class (run F0). `make sim` runs the bench, `make sim2` the two-lane level's runs (`make LEVEL=wsc_top_l2 sim sim-extra`), and `make sim-clock-gates` the clock gate checker. `make LEVEL=wsc_top_l2 TARGET` runs any of these targets at the two-lane level, and `make signoff` and `make ci` run both levels.

`make signoff` needs `HOME` set. The sign-off command's LVS extractor crashes without it (exit -11, twenty minutes into the run), so the target stops at once with that message when `HOME` is unset or empty.

A release is rebuilt from its own commit, in a checkout and a build folder of its own, so that its routed database can stand beside the working tree's for comparison:

    scripts/release_build.sh COMMIT FOLDER [BUILD] [TARGET ...]

This clones the repository at `COMMIT` into `FOLDER`, points `FOLDER/build` at `BUILD` when it is given, and runs `make layout` there (or the targets named), which ends with `build/wsc_top/final.odb`, `final.def`, the GDS and the views. A folder that already holds another commit, or local changes, is refused. `scripts/release_build.sh COMMIT FOLDER BUILD signoff` is the release run itself, as run S12 was for release 1.5 and run S11 for release 1.4. Each release stays buildable from its own commit, by the commands in the table under Release 1.1 and 1.0.

Tools needed: the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for pictures and the GDS, Verilator, Python 3.11, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT` with the OpenROAD flow's platform files in `$FLOW_HOME`.
