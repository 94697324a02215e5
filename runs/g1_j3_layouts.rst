Runs G1 to G4 and J1 to J3: layouts of release 1.6
==================================================

Release 1.6 rebuilds both levels from the RTL with the reset fixes (Winnipeg-WSC plan, section Reset fixes). Runs G1 to G4 are the four-lane level and J1 to J3 the two-lane level, each the whole flow at 8 threads in the working checkout. The first run of each level had the RTL of reviews V7 and V1, the later ones that of rows W1, W2 and W10, which changed the front end's reset into a synchronous restart and the shadow-incomplete flag's clear. Sign-off ran on G1, G3, G4 and J3 (``signoff run``, working checkout, its own output folder).

The commits that this record names (6f4ab78, 834a91e, 44ddfb2 and fbdd503) belong to a history that the repository did not keep. Their changes are in its commits 59e9216 (the frozen start, as in 6f4ab78), b565243 (the ECO's fourth round of 44ddfb2) and 1904a39 (the hold repairs of fbdd503 and the four-lane hold settings), on the RTL of e9c1e33 and 549e0bf; 834a91e's margin was taken out again and is in no commit of the history. The flow and RTL of G4 and J3 are those of commit 792e7de, whose release run rebuilt both layouts from a clean checkout (run record "Run S13: release 1.6").

Causes and fixes
----------------

- G1: sign-off failed ``electrical`` on one pin, ``max_cap22313/X`` at 336.1 fF at the slow corner and 300.4 fF at the typical one, against 300 fF. The ECO's first round had split a long lane address net into a chain of ``sg13g2_buf_1``, and the last buffer, legalized among locked neighbours, drove 0.301 pF once routed. Everything else passed, timing included.
- G2 kept 30% of each capacitance limit in the ECO's design repair (commit 834a91e). The flow still ended with ``max_cap22314/X`` at 0.296 pF (0.33 pF corner-scaled), so the margin was not the cause, and it was taken out again. The ECO gained a fourth round instead (commit 44ddfb2): each driver within 5% of its capacitance limit on the corner-scaled extraction after the hold rounds gets the next drive strength of its kind, and its nets are routed again.
- G3 (RTL of W1, W2 and W10, the fourth ECO round) passed every sign-off check but the record, which the new RTL's endpoints move (194 excepted endpoints against 188). It had 928 hold buffers and 29 of the 33 notch outputs driven by one. Its global route's shift round had found one end under the hold margin and still inserted 120 hold buffers, the notch outputs' among them (their instance numbers are the round's last 120), because the router's hold repair pads ends that meet the margin. Every hold repair of the flow now mends only the ends under its margin (commit fbdd503), as the two-lane ECO already did.
- G4 and J3 are the flow of fbdd503. Their routed DEFs are those of release 1.6 (72aed043... and b98fa672...), and sign-off runs on them with ``--record`` wrote the level's rows of ``runs/signoff.csv``. At J3 the bench, coverage, mutants and netlist runs failed on the two-lane ``core_reset`` case of release 1.5, which expects the SWAP after a cut pass to be accepted; the case was regenerated afterwards (bench change record of release 1.6). Every layout check of J3 passed.

.. list-table:: Flow's final timing table and sign-off
   :header-rows: 1

   * - run
     - commit
     - flow setup WNS (ns)
     - flow hold, fast (ns)
     - hold buffers
     - notch outputs behind a hold buffer (driver, chain)
     - sign-off
   * - G1
     - 6f4ab78
     - +0.051
     - +0.081
     - 274
     - 0, 0
     - electrical failed (336.1 fF); slack passed
   * - G2
     - 834a91e
     - +0.074
     - +0.081
     - 274
     - not counted
     - not run (the flow's electrical table showed 0.33 pF)
   * - G3
     - 44ddfb2
     - +0.060
     - +0.082
     - 928
     - 29, 33
     - all passed but record; setup +0.115, hold +0.068 ns, 36.32 mW
   * - G4
     - fbdd503
     - +0.063
     - +0.082
     - 612
     - 5, 11
     - SIGNOFF PASS (30 passed, ``--record``); setup +0.089, hold +0.056 ns, 36.29 mW, 44,867 cells
   * - J1
     - 6f4ab78 (its ECO read 834a91e's settings)
     - +0.245
     - +0.099
     - not counted
     - not counted
     - not run
   * - J2
     - 44ddfb2
     - +0.365
     - +0.081
     - 173
     - 0, 0
     - not run
   * - J3
     - fbdd503
     - +0.278
     - +0.080
     - 159
     - 0, 0
     - layout checks passed (``--record``); bench checks failed on the old two-lane ``core_reset``; setup +0.374, hold +0.065 ns, 24.69 mW, 31,721 cells

Release 1.5 had 1,458 hold buffers at four lanes (27 and 33 notch outputs) and 354 at two lanes (0 and 0 by ``make port_hold_count`` on its rebuilt netlist, where run D8's record gave 2; the earlier count is not reproduced by either reading). In G4 the 11 notch-output buffers came from the ECO's shift round, which found those outputs under its 0.05 ns margin at both corners (``wpg_entry[21]`` at 0.018 ns slow and 0.029 ns fast).

Not run: sign-off on G2, J1 and J2; the hold-buffer share of the project's hold check on G1 to G3 (the release run gives it for the released layouts).
