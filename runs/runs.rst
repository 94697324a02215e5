Runs
====

One row per run that decided something. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty; before the clock tree the clocks are ideal and the planned macro offsets are modelled as clock latency. Areas are standard cells without fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - router DRC
     - cell area (um2)
     - record
   * - P1
     - ac3c943
     - detailed placement, global route estimate
     - +0.746 (+0.586 after global route)
     - 0
     - not run
     - 0 (165 gcell edges over the adjusted capacity, all with free tracks)
     - not routed
     - 919,284
     - "Run P1: first placement of the full design"
   * - S1
     - 66e7281 with the layout flow of a62d7e6, run before that commit
     - detailed route, GDS, views; sign-off stopped after six minutes
     - slack passed at sign-off; offset of lane 3 lo 0.179 ns off its target
     - 0
     - slack passed at sign-off
     - 0
     - 44 notch-pin markers of the router; sign-off's checker not reached
     - 956,833
     - "Run S2: first full pass to GDS and sign-off"
   * - S2
     - a62d7e6 (the run's work tree, committed after it)
     - sign-off of the routed GDS (fail: crossings, drc, record)
     - +0.311 at sign-off (+0.172 against the loop budgets, +0.009 at global route)
     - 0
     - +0.058 (fast corner, both modes)
     - 0 (246 gcell edges over the adjusted capacity, all with free tracks)
     - 0 at sign-off (44 notch-pin markers of the router); 40 DRC markers
     - 956,846
     - "Run S2: first full pass to GDS and sign-off"
   * - S3
     - 3646bfe
     - sign-off of the routed GDS (fail: electrical, two nets at 313.6 and 309.7 fF against 300)
     - +0.402 at sign-off
     - 0
     - +0.063 (fast corner, both modes)
     - 0
     - 0 at sign-off (44 notch-pin markers of the router); 0 DRC markers
     - 954,532
     - "Run S3: bank gap, crossing entries and buffer-only trees"
   * - S4
     - d16824c
     - sign-off of the routed GDS after the ECO stage: SIGNOFF PASS
     - +0.402 at sign-off
     - 0
     - +0.076 (fast corner, both modes)
     - 0
     - 0 at sign-off (44 notch-pin markers of the router); 0 DRC markers
     - 954,563
     - "Run S4: ECO on the routed database, first SIGNOFF PASS"
   * - S5
     - 0e72d39
     - confirmation run of make signoff without recording: SIGNOFF PASS, record compared
     - +0.402 at sign-off
     - 0
     - +0.076 (fast corner, both modes)
     - 0
     - 0 at sign-off (44 notch-pin markers of the router); 0 DRC markers
     - 954,563
     - "Run S4: ECO on the routed database, first SIGNOFF PASS", section Confirmation
   * - S6
     - 6063667
     - make signoff from a clean checkout with the limits at RTL freeze (ceiling 100,000 cells, outline goal 3,479,131 um2): SIGNOFF PASS, record compared
     - +0.402 at sign-off
     - 0
     - +0.076 (fast corner, both modes)
     - 0
     - 0 at sign-off (44 notch-pin markers of the router); 0 DRC markers
     - 954,563
     - report excerpt in s6_signoff.txt
   * - T1
     - 968cf32 with the skew stage of 7aacbf2, from S5's clock tree database
     - skew schedule to the final database; no sign-off run
     - +0.339 (flow, core_clk; +0.384 func mode report)
     - 0
     - +0.053 (flow's func report, fast corner)
     - 0
     - 44 notch-pin markers of the router
     - not recorded
     - "Skew tap landing after routing"
   * - S7
     - 7aacbf2 (release 1.0)
     - make signoff from a clean checkout: SIGNOFF PASS, record compared; --release on the same layout: SIGNOFF PASS; hand-off folder; full DRC on the same layout
     - +0.467 at sign-off
     - 0
     - +0.063 (fast corner, both modes)
     - 0
     - 0 at sign-off (44 notch-pin markers of the router); 0 DRC markers (main rules)
     - 951,315
     - "Run S7: release 1.0"
   * - M1
     - 7aacbf2's routed layout (run S7) with decap fill placed after routing by ``scripts/decap_probe.tcl``
     - DRC (main rules) and routing check only, own configuration: both passed, M1.b did not fire
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0 DRC markers (main rules), 0 routing violations
     - 951,315 and 50,023 decap cells
     - "Decap cells and the Metal1 rule M1.b"
   * - D1
     - working tree of 3617466 (spare cells and decap fill)
     - layout and whole sign-off: every check passed but record (cell area 974,184 against 954,563); project checks passed
     - +0.355 at sign-off
     - 0
     - +0.069 (fast corner, both modes)
     - 0
     - 0 at sign-off (44 notch-pin markers of the router); 0 DRC markers (main rules)
     - 974,184
     - "Spare cells and decap against release 1.0"
   * - D2
     - working tree of 3617466, run D1's layout
     - whole sign-off with --record: SIGNOFF PASS, figures written to runs/signoff.csv
     - +0.355 at sign-off
     - 0
     - +0.069 (fast corner, both modes)
     - 0
     - 0 at sign-off (44 notch-pin markers of the router); 0 DRC markers (main rules)
     - 974,184
     - "Spare cells and decap against release 1.0"
   * - S8
     - 664c979 (release 1.1)
     - make signoff in a clean checkout made by scripts/release_build.sh: SIGNOFF PASS, record compared; hand-off folder; --record and full DRC on the same layout
     - +0.355 at sign-off
     - 0
     - +0.069 (fast corner, both modes)
     - 0
     - 0 at sign-off (44 notch-pin markers of the router); 0 DRC markers (main rules; 862 main and extra rules in the full DRC)
     - 974,184
     - "Run S8: release 1.1"
   * - S9
     - f2e1034 (release 1.2)
     - make signoff in a clean checkout made by scripts/release_build.sh: SIGNOFF PASS, frozen judged, record compared with release 1.1; hand-off folder; --record and full DRC on the same layout
     - +0.355 at sign-off; new paths at least +1.144 (flow's extraction)
     - 0
     - +0.069 (fast corner, both modes); new paths at least +0.177
     - 0
     - 0 at sign-off (44 notch-pin markers of the router); 0 DRC markers (main rules; 862 main and extra rules in the full DRC)
     - 974,184
     - "Run S9: release 1.2"
   * - G1
     - 3e22c22
     - make layout (release 1.2's routed DEF again, SHA-256 1da46619...) and make synth, then signoff run --only gatesim: the bench with the paired POLL of power_limit on the synthesized and routed netlists, PASS 22 of 22
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 974,184
     - "Run S9: release 1.2", section What was not checked
   * - P0
     - a9210d6 (release 1.2's layout, rebuilt)
     - sign-off's power check alone, on the workload run and on the idle run: 75.55 and 70.68 mW, broken down by group, SRAM port and unit
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 974,184
     - "Run P0: power at the workload and at idle"
   * - C1
     - 146a64c (releases 1.0 and 1.1 rebuilt)
     - trace of the core_clk tree of release 1.1 against release 1.0, builder trials on 1.1's placed database, and a trial with the spares placed while the trees are built (cts to final, not signed off)
     - +0.206 in the trial (flow's extraction)
     - 0
     - +0.015 in the trial (flow's extraction)
     - 0
     - not run
     - 979,475 in the trial
     - "Run C1: the later core_clk tree of release 1.1"
   * - L1
     - 8b85b93
     - the whole flow from the power RTL (64 new clock gates, bank accesses skipped); sign-off's timing and power checks alone: 31.84 mW at the workload, 17.03 at idle
     - +0.208 at sign-off (bank read paths, a buf_1 behind the macro output)
     - 0
     - +0.014 (fast corner, table 0's data input)
     - 0
     - 44 notch-pin markers of the router
     - about 956,000
     - "Run S10: release 1.3", section Timing
   * - L2
     - 0ed1f5d, layout of 11b159f
     - the flow with the ECO stage's setup and hold repair; the whole sign-off: SIGNOFF FAIL on the record alone (power_mw and synth_cells moved), project checks passed
     - +0.303 at sign-off
     - 0
     - +0.015 (fast corner)
     - 0
     - 0 at sign-off (44 notch-pin markers of the router); 0 DRC markers (main rules)
     - 956,515
     - "Run S10: release 1.3"
   * - L3
     - 0ed1f5d, layout of L2
     - signoff run --record on L2's layout: SIGNOFF PASS with the record written (runs/signoff.csv, committed as f0b4488)
     - +0.303 at sign-off
     - 0
     - +0.015 (fast corner)
     - 0
     - 0 at sign-off; 0 DRC markers (main rules)
     - 956,515
     - "Run S10: release 1.3", section Result
   * - N1
     - 9998969 (release 1.2's GDS)
     - the kit's density rules once, from signoff/wsc_top_density.toml with --only drc: SIGNOFF FAIL on the density rules alone (no fill), the main rules clean
     - not timed
     - not timed
     - not timed
     - 0
     - 0 markers of the main rules; 93 density markers
     - 974,184
     - "Run S10: release 1.3", section Full DRC and density
   * - S10
     - 6f6949b (release 1.3)
     - make signoff in a clean checkout made by scripts/release_build.sh: SIGNOFF PASS, frozen judged against release 1.2, power goal met (31.85 mW), record compared with L3's; idle power, hand-off folder, full DRC and density rules on the same layout; make sim2
     - +0.303 at sign-off
     - 0
     - +0.015 (fast corner, both modes)
     - 0
     - 0 at sign-off (44 notch-pin markers of the router); 0 DRC markers (main rules; 862 main and extra rules in the full DRC); density rules fail without fill
     - 956,515
     - "Run S10: release 1.3"
   * - F0
     - 6f6949b at 5.882 ns, built by make speed_probe of 5b3ff4c
     - make speed_probe: release 1.3's commit with core_clk at 5.882 ns through placement and the clock trees; no failing path
     - +0.086 after the trees (statistics read)
     - 0
     - +0.100 (fast corner, repair margin)
     - not routed
     - not routed
     - 956,009
     - "Run F0: release 1.3 at a core clock of 5.882 ns"
   * - F1
     - working tree after 14136db
     - whole flow of the grade with the new skew schedule; sign-off's slack, clocks and power checks only
     - +0.262 at sign-off
     - 0
     - +0.032 (fast corner, table 1's data input)
     - 0
     - 44 notch-pin markers of the router
     - 967,937
     - "Runs F1 to F4: the grade's first whole flows, and hold in the flow against sign-off"
   * - F2
     - working tree before 9860055
     - F1 with the flow timed as sign-off times and the ECO stage's hold on the new routes; slack, clocks, power and electrical: SIGNOFF FAIL on the electrical check (wr_rst_n without a port buffer)
     - +0.088 at sign-off
     - 0
     - +0.040 (fast corner, shift, scan_in[2])
     - 0
     - 44 notch-pin markers of the router
     - 969,360
     - "Runs F1 to F4", section Runs
   * - F4
     - a2e02d6
     - F2 with the shift round of the ECO stage, the period priced higher against area, port buffers kept and spares restored with their orientation; slack, clocks, power and electrical passed
     - +0.184 at sign-off
     - 0
     - +0.098 (fast corner, both modes, table 0's read address)
     - 0
     - 44 notch-pin markers of the router
     - 967,084
     - "Runs F1 to F4", section Runs
   * - L4
     - a2e02d6, layout of F4
     - the whole sign-off with --record on F4's layout in the working checkout: SIGNOFF PASS (30 passed), runs/signoff.csv written; project checks passed once the clock check held the grade's schedule
     - +0.184 at sign-off
     - 0
     - +0.098 (fast corner, both modes)
     - 0
     - 0 at sign-off (44 notch-pin markers of the router); 0 DRC markers (main rules)
     - 967,084
     - "Runs F1 to F4", section Runs
   * - M1
     - 2207e23 (design files), layout of F4
     - bench, gatesim, coverage and mutants with core_reset_run among the bench runs: all passed, mutants 29 of 30 (the survivor that never defers a bank write killed)
     - not timed
     - not timed
     - not timed
     - not routed here
     - not run
     - 967,084
     - the bench notes, section Runs
   * - S11
     - 365dc9a (release 1.4)
     - make signoff in a clean checkout made by scripts/release_build.sh: SIGNOFF PASS (31 passed), frozen judged against release 1.3 rebuilt byte for byte, goals met (5.882 ns, 36.63 mW), record compared with L4's, project checks passed; hand-off folder and density rules in the same checkout; full DRC, idle and measuring power and make sim2 on the same layout in the working checkout
     - +0.184 at sign-off
     - 0
     - +0.098 (fast corner, both modes)
     - 0
     - 0 at sign-off (44 notch-pin markers of the router); 0 DRC markers (main and extra rules); density rules fail without fill
     - 967,084
     - "Run S11: release 1.4"
   * - D2
     - 0841ec5 (two-lane level)
     - whole flow of wsc_top_l2, tables back to back with the lower one facing the south edge
     - -0.447 (table 1's read into the update unit)
     - not recorded
     - +0.114 (flow)
     - not recorded
     - 44 notch-pin markers
     - 715,160
     - "Runs D1 to D8, O1, H1 and H2: the two-lane level's first layouts"
   * - D4
     - 6639e0f (two-lane level)
     - whole flow, the lower table on the south edge facing up with rows in the gap; sign-off slack and electrical checks (run H1): passed
     - +0.470 in the flow, +0.564 at sign-off
     - 0
     - +0.103 at sign-off (fast)
     - 19 gcells in the placement's estimate along the east edge; 0 after routing
     - 44 notch-pin markers
     - 717,214
     - as D2
   * - D7
     - e1ae66c (two-lane level)
     - whole flow with the skew schedule derived at 6.45 ns; sign-off runs T1 and T2: SIGNOFF PASS after --record (T2)
     - +0.345 at sign-off
     - 0
     - +0.092 at sign-off (fast)
     - 0
     - 44 notch-pin markers
     - 719,945
     - as D2, and "Runs T1 to T5: sign-off of the two-lane level"
   * - D8
     - 94c3b93 (two-lane level)
     - whole flow with the ECO's hold repair limited to the ends under its margin; sign-off runs T3 to T5: SIGNOFF PASS (30 passed, record compared); project checks K3 passed; hand-off of 15 files
     - +0.345 at sign-off
     - 0
     - +0.065 at sign-off (fast, shift)
     - 0
     - 44 notch-pin markers
     - 719,288
     - as D7
   * - MS1
     - 5907684
     - make signoff for both levels in a clean clone (scripts/release_build.sh): SIGNOFF PASS wsc_top (30 passed) and wsc_top_l2 (29 passed; the lock check not applicable outside the project's folder), project checks passed at both; both routed DEFs byte for byte those of S11 and D8
     - +0.184 (wsc_top), +0.345 (wsc_top_l2) at sign-off
     - 0
     - +0.098 and +0.065 (fast)
     - 0
     - 44 notch-pin markers at each level
     - 967,084 and 719,288
     - "Runs T1 to T5: sign-off of the two-lane level"
   * - S12
     - 4cdb51e (release 1.5)
     - make signoff for both levels in a clean checkout made by scripts/release_build.sh: SIGNOFF PASS wsc_top (31 passed) and wsc_top_l2 (30 passed), lock passed at both, record compared at both, project checks passed at both; both routed DEFs byte for byte release 1.4's and D8's; hand-off of both levels in the same checkout; the two-lane full DRC and density rules on its GDS
     - +0.184 (wsc_top), +0.345 (wsc_top_l2) at sign-off
     - 0
     - +0.098 and +0.065 (fast)
     - 0
     - 44 notch-pin markers at each level; 0 DRC markers at two lanes (main and extra rules); density rules fail without fill
     - 967,084 and 719,288
     - "Run S12: release 1.5"
   * - V7B
     - a1a29b2 (release 1.6 RTL) and 5e27e65, of a history not kept (changes in e9c1e33, 549e0bf, 6aa50f9, cde1518, d9f9ee9)
     - bench only, both levels: make sim and sim-extra with the reset checker, the four-state and clock gate runs, make reset_checks on the synthesized and layout netlists, the reset line mutants; release 1.5's RTL and a scratch FIFO fail the new checker and cases
     - not timed
     - not timed
     - not timed
     - not routed here
     - not run
     - not built here
     - "Run V7B: bench of the read-channel reset fix"
   * - G1
     - 6f4ab78 (release 1.6 RTL of V7 and V1), of a history not kept
     - whole flow, four lanes, with the two-lane hold handling; sign-off failed electrical on one ECO buffer (336.1 fF against 300 fF)
     - +0.051 (flow)
     - 0
     - +0.081 (flow, fast)
     - 0
     - 44 notch-pin markers
     - not counted
     - "Runs G1 to G4 and J1 to J3: layouts of release 1.6"
   * - G2
     - 834a91e, of a history not kept (its margin taken out again)
     - as G1 with a 30% capacitance margin in the ECO's design repair; the flow still ended with a buffer at 0.296 pF
     - +0.074 (flow)
     - 0
     - +0.081 (flow, fast)
     - 0
     - 44 notch-pin markers
     - not counted
     - as G1
   * - G3
     - 44ddfb2 (RTL of W1, W2, W10), of a history not kept (changes in b565243)
     - whole flow with the ECO's fourth round; sign-off passed all but the record; 928 hold buffers, 29 notch outputs padded
     - +0.115 at sign-off
     - 0
     - +0.068 at sign-off
     - 0
     - 44 notch-pin markers
     - not counted
     - as G1
   * - G4
     - fbdd503, of a history not kept (flow and RTL of 792e7de)
     - whole flow with every hold repair held to its margin; sign-off with --record: SIGNOFF PASS (30 passed); 612 hold buffers
     - +0.089 at sign-off
     - 0
     - +0.056 at sign-off
     - 0
     - 44 notch-pin markers
     - 961,924
     - as G1
   * - J1 to J3
     - 6f4ab78, 44ddfb2, fbdd503 (two lanes), of a history not kept
     - the same three flows at two lanes; J3 with --record: every layout check passed, the bench checks failed on release 1.5's two-lane core_reset case
     - +0.374 at sign-off (J3)
     - 0
     - +0.065 at sign-off (J3)
     - 0
     - 44 notch-pin markers
     - 711,065 (J3)
     - as G1
   * - MS2
     - e3cca15, of a history not kept
     - make signoff rehearsal in a clean checkout (scripts/release_build.sh): SIGNOFF PASS wsc_top (31 passed), project checks passed, DEF 72aed043...; stopped in the two-lane layout to start S13
     - +0.089 at sign-off
     - 0
     - +0.056 at sign-off
     - 0
     - 44 notch-pin markers
     - 961,924
     - "Run S13: release 1.6"
   * - S13
     - 792e7de (release 1.6)
     - make signoff for both levels in a clean checkout made by scripts/release_build.sh: SIGNOFF PASS wsc_top and wsc_top_l2 (31 passed each), lock, frozen against release 1.5, goals and record passed, project checks passed at both; DEFs those of G4 and J3; hand-off of both levels; full DRC and density of both GDS; idle and measuring-window power
     - +0.089 (wsc_top), +0.374 (wsc_top_l2) at sign-off
     - 0
     - +0.056 and +0.065 (fast, shift)
     - 0
     - 44 notch-pin markers at each level; 0 DRC markers at both levels (main and extra rules); density rules fail without fill
     - 961,924 and 711,065
     - "Run S13: release 1.6"
   * - R0
     - 792e7de (release 1.6), rebuilt at both levels in a checkout of its own
     - the whole flow, DEFs byte for byte those of release 1.6; probes of the clock roots, the worst path, the slow stages and the IR peaks on its stage databases
     - +0.062 in the flow (+0.089 at sign-off, run S13)
     - 0
     - +0.054 (fast, shift)
     - 0
     - 44 notch-pin markers
     - 961,924
     - "Release 1.7: causes"
   * - A4
     - flow of 3054511 to e182a6a before commit (clock roots, ECO sizing at 0.6 ns), RTL of 792e7de
     - detailed route and ECO, whole sign-off
     - +0.272 at sign-off
     - 0
     - +0.053 (fast)
     - 0
     - 44 notch-pin markers
     - 964,920
     - "Runs A1 to A8 and B1 to B5: layouts of release 1.7"
   * - A6
     - as A4, with the clock gates at their registers' centroid and the late ECO round in func
     - detailed route and ECO, whole sign-off (antenna failed on one net)
     - +0.300 at sign-off
     - 0
     - +0.058 (fast)
     - 0
     - 44 notch-pin markers
     - 957,810
     - "Runs A1 to A8 and B1 to B5: layouts of release 1.7"
   * - A8
     - flow of db165f6 (release 1.7), four lanes
     - detailed route and ECO, SIGNOFF PASS with --record
     - +0.292 at sign-off
     - 0
     - +0.048 (fast)
     - 0
     - 44 notch-pin markers
     - 962,579
     - "Runs A1 to A8 and B1 to B5: layouts of release 1.7"
   * - B5
     - flow of db165f6 (release 1.7), two lanes
     - detailed route and ECO, SIGNOFF PASS with --record
     - +0.486 at sign-off
     - 0
     - +0.086 (fast)
     - 0
     - 44 notch-pin markers
     - 719,021
     - "Runs A1 to A8 and B1 to B5: layouts of release 1.7"
   * - S14
     - c9f3804 (release 1.7)
     - make signoff for both levels in a clean checkout made by scripts/release_build.sh: SIGNOFF PASS wsc_top and wsc_top_l2 (31 passed each), lock, frozen against release 1.6, goals and record passed, project checks passed at both; DEFs those of A8 and B5; hand-off of both levels; full DRC of both GDS and density of the four-lane GDS; idle and measuring-window power
     - +0.292 (wsc_top), +0.486 (wsc_top_l2) at sign-off
     - 0
     - +0.048 and +0.086 (fast)
     - 0
     - 44 notch-pin markers at each level; 0 DRC markers at both levels (main and extra rules); density rules fail without fill
     - 962,579 and 719,021
     - "Run S14: release 1.7"
   * - S15
     - c9f3804 (release 1.7)
     - run S14 repeated on a new build machine: SIGNOFF PASS wsc_top and wsc_top_l2 (31 passed each), the project's checks passed, the same check lines and figures as S14
     - +0.292 (wsc_top), +0.486 (wsc_top_l2) at sign-off
     - 0
     - +0.048 and +0.086 (fast)
     - 0
     - 44 notch-pin markers at each level
     - 962,579 and 719,021
     - "Run S15: release run S14 repeated"
   * - R1
     - flow of this commit on run S15's builds of c9f3804 and 792e7de
     - tree stage databases of both releases at two lanes read for their hold buffers
     - not timed
     - not timed
     - fast corner before the tree stage's hold repair: 54 of 56 padded register inputs under 0.1 ns in release 1.7, none in release 1.6
     - not routed
     - not routed
     - not changed
     - "Run R1: the two-lane hold buffers of release 1.7"
   * - R2
     - cec6449 with the clock gates' move to their centroid skipped (scratch checkout), two lanes
     - detailed route and ECO, flow's timing only
     - +0.339 (flow's timing; release 1.7 +0.370)
     - 0
     - +0.094 (fast, flow's timing)
     - 0
     - 44 notch-pin markers
     - 716,497
     - "Run R1: the two-lane hold buffers of release 1.7", section Run R2
   * - E1
     - 67e29fd with the flow of d7a6be0, four lanes
     - detailed route and ECO, flow's timing only
     - -0.327 against the loop budget, -0.003 in function mode (release 1.7 +0.133 and +0.294)
     - -6.141 (flow's table)
     - +0.058 (fast)
     - 0
     - 44 notch-pin markers
     - 997,027 (flow's count)
     - "Runs E1 to E5: layouts of the swap fix"
   * - E2
     - flow of c25541d (ECO setup repair sizes only), four lanes
     - detailed route and ECO, SIGNOFF PASS with --record
     - +0.252 at sign-off
     - 0
     - +0.056 (fast)
     - 0
     - 44 notch-pin markers
     - 973,202
     - "Runs E1 to E5: layouts of the swap fix"
   * - E4
     - flow of c25541d, two lanes
     - detailed route and ECO, sign-off with --record failed the power goal (24.817 mW, at most 24.69)
     - +0.460 at sign-off
     - 0
     - +0.054 (fast)
     - 0
     - 44 notch-pin markers
     - 715,940
     - "Runs E1 to E5: layouts of the swap fix"
   * - E5
     - flow of edca439 (two-lane gates left in place), two lanes
     - detailed route and ECO, SIGNOFF PASS with --record, 24.528 mW
     - +0.431 at sign-off
     - 0
     - +0.079 (fast)
     - 0
     - 44 notch-pin markers
     - 717,893
     - "Runs E1 to E5: layouts of the swap fix"
   * - S16
     - 0454b20 (release 1.8)
     - make signoff for both levels in a clean checkout made by scripts/release_build.sh: SIGNOFF PASS wsc_top and wsc_top_l2 (31 passed each), lock, frozen against release 1.7, goals and record passed, project checks passed at both; DEFs those of E2 and E5
     - +0.252 (wsc_top), +0.431 (wsc_top_l2) at sign-off
     - 0
     - +0.056 and +0.079 (fast)
     - 0
     - 44 notch-pin markers at each level
     - 973,202 and 717,893
     - "Runs S16 and S17: release 1.8"
   * - S17
     - 0454b20 (release 1.8)
     - S16 repeated on a replaced build machine: the same verdicts, figures and DEFs; hand-off of both levels; full DRC of both GDS; idle and measuring-window power; layout pictures
     - +0.252 (wsc_top), +0.431 (wsc_top_l2) at sign-off
     - 0
     - +0.056 and +0.079 (fast)
     - 0
     - 44 notch-pin markers at each level; 0 DRC markers at both levels (main and extra rules); density not run
     - 973,202 and 717,893
     - "Runs S16 and S17: release 1.8"
