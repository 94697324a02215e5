Winnipeg-WSC release notes
==========================

Winnipeg-WSC is released as the four-lane block ``wsc_top`` and, from release 1.5, the two-lane block ``wsc_top_l2``, both built from the same RTL in IHP SG13G2. Each release is one commit, signed off by a release run, which is ``make signoff`` from a clean checkout of that commit in a folder of its own, followed by the hand-off in the same checkout. Each release stays buildable from its own commit, in a checkout and a build folder of its own, with the command given under the release. Adding ``signoff`` after ``BUILD`` runs the release's own ``make signoff`` instead, as runs S7 to S13 did, and from release 1.5 on it signs off both levels.

Release 1.8
-----------

Release 1.8 is commit 0454b20. It mends the table handshake, so that a reset of one side alone can no longer split the swap that it meets, and lays both levels out anew from the changed RTL (Winnipeg-WSC plan, section Swap and table handshake). The outline, the pins, the pin order and the ports are release 1.7's, and so is every function at the ports outside a reset.

- RTL (commit 67e29fd). The table select and the record of a taken swap on wr_clk, and the swap request and the table-loaded flag on core_clk, are kept through a reset of their own side alone. They now load on registers that this reset does not clear: on wr_clk on ``gap_ready`` and ``last_valid``, which together equal the old gap on every edge outside the cycle in which ``wr_rst_n`` falls, and on core_clk on the packet unit's swap strobe, which only the joint reset now clears. Before, a reset falling in the setup window of the edge that took a swap could leave table 0 answering as if in service, or the swap never taken again. The twelve bench runs pass unchanged at both levels.
- Bench. The swap checker (``tb/wsc_swap_checks.sv``), bound in every bench build, fails a run when either pair's load enable changes between its clock's edges. ``make sim-swap-reset`` places a write-clock or core reset 1 ns before or after the edges that cross and take a swap, with the checker bound; on release 1.7's RTL four of its six directed runs fail on the checker at both levels, and on release 1.8's all seven pass. Its run ``short_gaps`` holds the port to four low samples, and kills at both levels the gap-count mutant that sign-off's bench leaves alive (Open at release 1.8).
- CI's flow check holds the router's markers to the kind, layer and place that ``signoff/pending`` lists for each, takes setup from every path group, the asynchronous group's recovery checks included, and judges the shift mode's report as well as the function mode's (``scripts/check_flow.py``).
- Flow. The ECO's setup repair on the routed layout sizes cells and inserts no buffers, since the buffers that it priced on estimated wires came out 0.5 ns later once routed (run record "Runs E1 to E5: layouts of the swap fix"). The clock gates move to their registers' centroid at four lanes only; at two lanes they stay where the placer put them, which keeps the level within its power goal (``cts_gates_at_centroid`` in the level settings).
- Interface (Winnipeg-WSC interface, section Resets and section Busy rules) and integration notes: ``pkt_in_ready`` after a core reset, the cycle in which a command meets the busy rules, an overlong TABLE_WRITE that is busy, a SWAP or UPDATE that a core reset meets before its answer, and the first read-channel word after a core reset alone.

The release is a new layout at both levels; no ECO or metal change was made on release 1.7's layouts for the fix, so no such script stands in the tree. The frozen start of both levels is release 1.7, rebuilt from its commit c9f3804.

Release run S16
~~~~~~~~~~~~~~~

Release run S16 was ``scripts/release_build.sh 0454b20 FOLDER BUILD signoff``, ``make signoff`` for both levels from a clean checkout of the release commit on 8 threads and ``-j 8``, 52.7 minutes while CI ran on the same commit beside it. It ended ``SIGNOFF PASS wsc_top: 31 passed`` and ``SIGNOFF PASS wsc_top_l2: 31 passed``. At both levels ``lock``, ``frozen`` (against release 1.7, rebuilt from c9f3804), the goals and the record passed, and so did the project's checks (``runs/s16_signoff.txt``). The routed DEFs are byte for byte those of runs E2 (62afeac1...) and E5 (67046631...), on which the record was written. Both blocks are signed off at release 1.8.

The build machine was replaced before the checks that follow a release run. Run S17 repeated S16 on the new machine, with the same script, commit and thread count, and the same verdicts and routed DEFs (run record "Runs S16 and S17: release 1.8"). In S17's checkout the kit's 862 main and extra DRC rules found no marker on either GDS, ``make handoff`` at both levels collected 16 files each, with manifests naming the commit and a clean work tree and with the views compared with release 1.7's, and the power runs outside sign-off gave the idle and measuring-window figures below. The density rules were not run on release 1.8.

.. list-table:: Release 1.8, runs S16 and S17 (release 1.7, run S14, in parentheses)
   :header-rows: 1

   * - figure
     - wsc_top
     - wsc_top_l2
   * - worst setup, func, slow corner
     - +0.252 ns (+0.292)
     - +0.431 ns (+0.486)
   * - worst hold, fast corner
     - +0.057 ns (func), +0.056 ns (shift); +0.048 in both
     - +0.087 ns (func), +0.079 ns (shift); +0.091 and +0.086
   * - hold buffers
     - 384, 0.40% (357, 0.43%)
     - 273, 0.46% (165, 0.27%)
   * - notch outputs behind a hold buffer, driven by one / with one on the chain
     - 0 / 0 of 33 (0 / 0)
     - 0 / 0 of 33 (0 / 0)
   * - core_clk latest register, clock check and sign-off's timing
     - 2.439 and 2.548 ns (2.331 and 2.409)
     - 1.892 and 1.961 ns (1.719 and 1.767)
   * - core_clk skew, clock check
     - 0.399 ns (0.215)
     - 0.198 ns (0.146)
   * - rd_clk and wr_clk latest register, clock check
     - 1.226 and 1.200 ns (1.237 and 1.206)
     - 1.094 and 1.205 ns (1.028 and 1.263)
   * - throughput at the workload
     - 528.4 edges/us, none skipped
     - 264.2 edges/us, none skipped
   * - power at the workload, typical corner
     - 36.87 mW (35.94; goal at most 38.0)
     - 24.53 mW (24.65; goal at most 24.69)
   * - power at idle, outside sign-off (run S17)
     - 19.54 mW (18.84)
     - 10.74 mW (10.77)
   * - power in the measuring window, outside sign-off (run S17)
     - 86.83 mW, IR 0.388% on VDD and 0.128% on VSS (84.86 mW, 0.187% and 0.120%)
     - 48.32 mW, IR 0.133% on VDD and 0.118% on VSS (48.72 mW, 0.144% and 0.160%)
   * - static IR drop on VDD (VSS), workload run
     - 0.120% (0.100%), against 0.101% (0.090%)
     - 0.081% (0.068%), against 0.096% (0.059%)
   * - scheduled offsets, largest landing error
     - 0.076 ns over 20 pins (0.065)
     - 0.048 ns over 12 pins (0.065)
   * - synthesized cells
     - 45,035 (44,867)
     - 31,715 (31,721)
   * - sign-off mutants, all and control
     - 28 of 30, 17 of 20 (28 of 30, 18 of 20)
     - 28 of 30, 19 of 20 (28 of 30, 20 of 20)

CI (``.ci/run`` from a clean clone with an empty ``HOME``) passed on the release commit in 38.9 minutes (2,331 s), beside release run S16. On the replaced build machine it passed on 72d5fa1, which adds records and documents only, in 81.7 minutes (4,899 s), beside run S17's two-lane full DRC and power runs.

Open at release 1.8
~~~~~~~~~~~~~~~~~~~

- At two lanes the level has 273 hold buffers against release 1.6's 159 and release 1.7's 165 (0.46% of the cell area, 2% allowed). With the clock gates moved to their registers, as in release 1.7, run E4 had 117, but its workload drew 24.817 mW against the level's goal of at most 24.69 mW; with the gates where the placer put them (E5, released) the global route's hold repair put in 150 buffers at the long trunks below the gates. The power goal is sign-off's, and the two-lane figure of 24.53 mW sits within the tree builder's variation from one placement to the next.
- At four lanes the workload draws 0.93 mW more than release 1.7 (36.87 against 35.94 mW, within the goal of 38.0 mW), 0.83 mW of it in the clock network, and the core_clk tree is later and wider (latest register 2.439 ns and skew 0.399 ns, within 2.7 and 0.6 ns).
- Sign-off's mutant check lists a new control survivor at both levels, ``quiet_count[0]`` stuck at 1 in the table port's gap counter, with which a pending swap is taken after three low samples in the middle of a write. None of sign-off's twelve bench runs presents gaps of one to three samples while a swap is pending; ``short_gaps`` in ``make sim-swap-reset`` kills it at both levels.
- In each domain one register (``gap_ready``, the swap strobe) samples logic that a reset of that side clears at once, and the shadow-incomplete flag has set and clear conditions that a core reset clears at once; each rests on metastability settling within a cycle. The zero-delay simulation cannot show this, and the swap checker runs on the RTL only, not on the netlists.
- The output hold credit is one value for both corners (design review X9), the clock gates' enables are no repair ends before the ECO (X4), and an ECO that must move a clock-root cell has no record of its own (X11).
- Neither GDS carries metal fill, so both fail the kit's minimum global density rules. The chip's fill must cover the blocks.

Rebuilding release 1.8
~~~~~~~~~~~~~~~~~~~~~~

::

    scripts/release_build.sh 0454b20 FOLDER BUILD
    scripts/release_build.sh 0454b20 FOLDER BUILD LEVEL=wsc_top_l2 layout

The first command runs the whole flow at four lanes and the second at two. With ``signoff`` or ``frozen_base`` the checkout also builds release 1.7 in ``build/release-1.7`` for the frozen start and the view comparison. ``make def_check`` compares each level's routed DEF with release 1.8's SHA-256 (62afeac1... at four lanes, 67046631... at two).

Release 1.7
-----------

Release 1.7 is commit c9f3804. It rebuilds the layouts of both levels from release 1.6's RTL, with fixes at the causes of release 1.6's four-lane regressions (Winnipeg-WSC plan, section Clock roots and closure). The RTL, the bench, the outline, the pins and the pin order are release 1.6's, and no port or bench run can see a difference.

- The three clock muxes stand beside their pins, and core_clk's mux drives an ``sg13g2_buf_16`` root buffer, placed by the floorplan and kept by every later stage. In release 1.6 the tree builder had moved the core_clk mux 1.3 mm into the lanes, sized it down and driven the pin's wire with cells of its own (run record "Release 1.7: causes"). ``make check_clock_roots`` and the sign-off check ``clock_root_check`` compare each routed layout with the floorplan's record.
- Every clock gate is moved to the centroid of its registers before the trees are built. The placer had left each lane's pipeline gate up to 1.0 mm away, and the hold repair on the global routes padded the skew that this showed.
- The ECO sizes every data driver whose output edge is slower than 0.45 ns at the slow corner, buffers those that have no stronger master, and gives the clock-gating checks, which the router's setup repair does not take as ends, a round of its own. Its rounds repair antennas on their new routes.
- Each output's hold credit is read at both corners and the smaller one taken.

The seventh review round (X1 to X13, Winnipeg-WSC design review) worked these rules through concrete cases. The layouts' runs are in the run record "Runs A1 to A8 and B1 to B5: layouts of release 1.7".

Release run S14
~~~~~~~~~~~~~~~

Release run S14 was ``scripts/release_build.sh c9f3804 FOLDER BUILD signoff``, that is, ``make signoff`` for both levels from a clean checkout of the release commit, placed where sign-off's lock check finds the lock. It ended ``SIGNOFF PASS wsc_top: 31 passed`` and ``SIGNOFF PASS wsc_top_l2: 31 passed``. At both levels ``lock``, ``frozen`` (against release 1.6, rebuilt from 792e7de), the goals and the record passed, and so did the project's checks, now with ``clock_root_check``. The routed DEFs are byte for byte those of runs A8 and B5 (b10d739d... and a89aa30e...), on which the record was written (run record "Run S14: release 1.7"). Both blocks are signed off at release 1.7.

The kit's 862 main and extra DRC rules found no marker on either GDS, and the density rules fail on the four-lane GDS without fill, as on every release (the two-lane density was not run again). ``make handoff`` at both levels in the release checkout collected 16 files each, with manifests naming the commit and a clean work tree, and with the views compared with release 1.6's.

.. list-table:: Release 1.7, run S14
   :header-rows: 1

   * - figure
     - wsc_top
     - wsc_top_l2
   * - worst setup, func, slow corner
     - +0.292 ns (+0.089 in 1.6)
     - +0.486 ns (+0.374)
   * - worst hold, fast corner
     - +0.048 ns (func and shift)
     - +0.086 ns (shift), +0.091 ns (func)
   * - hold buffers
     - 357, 0.43% (612, 0.72% in 1.6)
     - 165, 0.27% (159, 0.24%)
   * - notch outputs behind a hold buffer, driven by one / with one on the chain
     - 0 / 0 of 33 (5 / 11 in 1.6)
     - 0 / 0 of 33 (0 / 0)
   * - core_clk latest register, clock check and sign-off's timing
     - 2.331 and 2.409 ns (2.902 and 3.017)
     - 1.719 and 1.767 ns (1.962 and 2.011)
   * - rd_clk and wr_clk latest register, clock check
     - 1.237 and 1.206 ns (1.251 and 1.290)
     - 1.028 and 1.263 ns (1.093 and 1.347)
   * - core_clk skew, clock check
     - 0.215 ns (0.375)
     - 0.146 ns (0.152)
   * - throughput at the workload
     - 528.4 edges/us, none skipped
     - 264.2 edges/us, none skipped
   * - power at the workload, typical corner
     - 35.94 mW (36.29; goal at most 38.0)
     - 24.65 mW (24.69; goal at most 24.69)
   * - power at idle, outside sign-off
     - 18.84 mW (19.06)
     - 10.77 mW (10.83)
   * - power in the measuring window, outside sign-off
     - 84.86 mW (IR 0.187% on VDD, 0.120% on VSS)
     - 48.72 mW (IR 0.144% on VDD, 0.160% on VSS)
   * - static IR drop on VDD (VSS), workload run
     - 0.101% (0.090%), against 0.136% (0.188%)
     - 0.096% (0.059%), against 0.119% (0.072%)
   * - scheduled offsets, largest landing error
     - 0.065 ns over 20 pins
     - 0.065 ns over 12 pins
   * - sign-off mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 20 of 20

CI (``.ci/run`` from a clean clone with an empty ``HOME``) passed on the release commit in 33.5 minutes (2,009 s), sharing the machine with the release run.

Open at release 1.7
~~~~~~~~~~~~~~~~~~~

- At two lanes the level has 165 hold buffers against release 1.6's 159, so the aim of fewer is missed there. Run R1 traced it to the tree stage's function round (65 buffers against 30): release 1.7's core_clk tree clocks the bank registers 0.044 to 0.073 ns after the registers that feed them at the fast corner, where release 1.6's clocked the same pairs within 0.025 ns of each other; run R2 (the gates left in place, not taken to sign-off) showed the gates' move to their registers' centroid as the cause, with 158 hold buffers without it.
- The rd_clk tree's latest register is 0.003 ns later than in release 1.6 in the four-lane views (clock ports undriven), and earlier by the clock check and in sign-off's timing.
- The output hold credit is one value for both corners (design review X9), the clock gates' enables are no repair ends before the ECO (X4), and an ECO that must move a clock-root cell has no record of its own (X11).
- Neither GDS carries metal fill, so both fail the kit's minimum global density rules. The chip's fill must cover the blocks.

Rebuilding release 1.7
~~~~~~~~~~~~~~~~~~~~~~

::

    scripts/release_build.sh c9f3804 FOLDER BUILD
    scripts/release_build.sh c9f3804 FOLDER BUILD LEVEL=wsc_top_l2 layout

The first command runs the whole flow at four lanes and the second at two. With ``signoff`` or ``frozen_base`` the checkout also builds release 1.6 in ``build/release-1.6`` for the frozen start and the view comparison. ``make def_check`` compares each level's routed DEF with release 1.7's SHA-256 (b10d739d... at four lanes, a89aa30e... at two).

Release 1.6
-----------

Release 1.6 is commit 792e7de. It fixes two reset cases that releases 1.4 and 1.5 left to the firmware, in the RTL of both levels, and rebuilds both blocks from the RTL on new base layers. The ports, pin order and outline are release 1.5's (Winnipeg-WSC plan, section Reset fixes).

- A read-channel reset alone (review V7) now reaches the core side of the front end through a synchronizer on ``core_clk`` that takes ``rd_rst_n`` as data, and the core side applies it as a synchronous restart. Wherever ``rd_rst_n`` falls in the ``core_clk`` cycle, every word is measured whole or not at all, and WORDS, DISCARDED_WORDS and SHORT_RUN_EDGES agree with the words and edges taken. The input FIFO keeps its write pointer through the read-channel reset, and its read side takes the synchronized pointer as its own, so no stale word reaches the delay line. ``rd_rst_n`` must stay low for at least six ``core_clk`` cycles while ``core_clk`` runs. Firmware no longer needs to stop measurement first.
- Up to release 1.5, a core reset that cut an update pass short left no trace, and a later SWAP put the partly written shadow into service (review V1). From release 1.6 this also covers a TABLE_WRITE cut short (rows W2 and W10). STATUS bit 8 (shadow incomplete) reads 1, and SWAP is refused with the new status 5 (INCOMPLETE), until a complete pass or a TABLE_WRITE of 256 entries has rewritten the shadow. A joint core and write-clock reset clears the flag. As after power-up, the first SWAP after it must follow a complete pass or a full TABLE_WRITE. Both resets must be low together for at least 10 ns.

The interface (Winnipeg-WSC interface, section Resets) and the integration notes say what firmware must now handle. The sixth review round (W1 to W11, Winnipeg-WSC design review) worked the fixes through concrete cases before the release. Finding W1 turned the first form of the fix, which still cleared the front end asynchronously, into the synchronous restart. Each RTL commit names the finding that calls for it.

The four-lane level takes the two-lane level's hold handling, since its base layers are rebuilt anyway, and every hold repair of the flow now mends only the ends under its margin (Winnipeg-WSC clock trees, routing and hand-off, section Hold from release 1.6). The ECO gained a fourth round that sizes up drivers near their capacitance limit after its reroutes (run record "Runs G1 to G4 and J1 to J3: layouts of release 1.6").

The bench of release 1.5 changed only where the new rules move an outcome or need a new operation. Each change is listed with its old and new value and its reason in the run records "Bench changes of release 1.6 for the shadow-incomplete flag (review V1)" and "Run V7B: bench of the read-channel reset fix". These are the changes:

- the two-lane ``core_reset`` case, whose SWAP after a cut pass is now refused (six lines, and one TABLE line dropped)
- the three STATUS line mutants that edit the status word
- two additive bench operations, in which a core reset may follow an open command and close it, and ``CLOCK rd`` stops and restarts rd_clk

New checks are new files. The reset checker (``tb/wsc_reset_checks.sv``) is in every make bench build and in ``make reset_checks`` on the netlists. The cases ``read_reset_phase``, ``read_reset_fifo``, ``shadow_incomplete``, ``pass_end_reset``, ``joint_reset_pass``, ``cut_commands`` and ``core_reset_rd_stopped`` run at both levels in ``make sim-extra``, since sign-off's bench holds its twelve runs. Each failed on release 1.5's RTL or on a scratch copy of the RTL with the fault it targets (Winnipeg-WSC testbench).

Release run S13
~~~~~~~~~~~~~~~

Release run S13 was ``make signoff`` for both levels from a clean checkout of the release commit made by ``scripts/release_build.sh``, placed where sign-off's lock check finds the lock. It ended ``SIGNOFF PASS wsc_top: 31 passed`` and ``SIGNOFF PASS wsc_top_l2: 31 passed``. At both levels ``lock``, ``frozen`` (against release 1.5, rebuilt from 4cdb51e), the goals and the record passed. The record had been renewed beforehand with ``--record`` on the same layouts. The project's checks passed at both levels: scan shift through every chain, the four-state runs, the reset checker on both netlists, clock figures and skew schedule, hold buffers, spares and floorplan (run record "Run S13: release 1.6"). Both blocks are signed off at release 1.6.

The kit's 862 main and extra DRC rules found no marker on either GDS. The density rules fail on both without fill, as on every release. ``make handoff`` at both levels in the release checkout collected 16 files each, with manifests naming the commit and a clean work tree, and with the views compared with release 1.5's.

.. list-table:: Release 1.6, run S13
   :header-rows: 1

   * - figure
     - wsc_top
     - wsc_top_l2
   * - core clock
     - 5.882 ns (170 MHz)
     - 6.45 ns (155 MHz)
   * - worst setup, func, slow corner
     - +0.089 ns (+0.184 in 1.5)
     - +0.374 ns (+0.345)
   * - worst hold, fast corner
     - +0.056 ns (shift), +0.081 ns (func)
     - +0.065 ns (shift), +0.076 ns (func)
   * - hold buffers
     - 612, 0.72% (1,458, 1.58% in 1.5)
     - 159, 0.24% (354, 0.57%)
   * - notch outputs behind a hold buffer, driven by one / with one on the chain
     - 5 / 11 of 33 (27 / 33 in 1.5)
     - 0 / 0 of 33 (0 / 0)
   * - throughput at the workload
     - 528.4 edges/us, none skipped
     - 264.2 edges/us, none skipped
   * - power at the workload, typical corner
     - 36.29 mW (goal at most 38.0)
     - 24.69 mW (24.57 in 1.5)
   * - power at idle, outside sign-off
     - 19.06 mW
     - 10.83 mW
   * - power in the measuring window, outside sign-off
     - 85.74 mW (IR 0.408%)
     - 48.52 mW (IR 0.144%)
   * - static IR drop on VDD (VSS), workload run
     - 0.136% (0.188%)
     - 0.119% (0.072%)
   * - scheduled offsets, largest landing error
     - 0.075 ns over 20 pins
     - 0.086 ns over 12 pins
   * - synthesized cells
     - 44,867
     - 31,721
   * - sign-off mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 20 of 20

CI (``.ci/run`` from a clean clone with an empty ``HOME``) passed on the release commit in 22.7 minutes (1,363 s), sharing the machine with the release run. It passed again on commit 2b9bd95, which adds only the release's records and documents, in 27.4 minutes (1,644 s) with nothing else running.

Open at release 1.6
~~~~~~~~~~~~~~~~~~~

- Sign-off's mutants have one new survivor at both levels, ``u_front_rd_core_reset_sync.stage2`` never reset. It differs at the ports only for a core reset while ``rd_clk`` is stopped, and sign-off's bench runs never stop ``rd_clk``. The case ``core_reset_rd_stopped`` (``make sim-extra``) does, and kills the same fault as a line mutant at both levels, while sign-off's own mutant stays a survivor.
- The flow's output-hold credit is one value for both corners, taken at the fast corner, so the slow corner still reads outputs lower than sign-off does. At four lanes the ECO's shift round found notch outputs under its margin at both corners and put hold buffers on 11 of them, 5 of which drive the port directly.
- The four-lane core_clk tree arrives about 0.45 ns later than in release 1.5 at the slow corner. With the clock ports undriven, its latest register is clocked 2.903 ns after the block's pin (2.448 ns in release 1.5), 0.1 ns inside the 3.0 ns insertion target, and at 3.017 ns in sign-off's timing, which adds the constraints' driving cell at the port. The tree builder sized the clock mux down to ``sg13g2_mux2_1`` and the two port buffers to ``sg13g2_buf_8`` and ``sg13g2_buf_4``, where release 1.5 has ``sg13g2_mux2_2`` and two ``sg13g2_buf_16``. Why was not traced (Winnipeg-WSC integration notes, section Clocks).
- The four-lane setup slack, +0.089 ns, is 0.011 ns under the +0.1 ns aimed at for the 170 MHz grade, although every goal and check passes. The worst path runs from the tap configuration bit ``u_packet.taps[11]``, behind the packet unit's clock gate, to the enable of lane 3's configuration clock gate, whose clock arrives 1.0 ns earlier. Two repair inverters on it drive 443 and 110 fF (1.20 and 1.46 ns). The ECO's setup repair, with its 0.35 ns margin, ended at +0.295 ns on the ends that it repairs and left this clock-gating check untouched, which the flow's own timing read at +0.062 ns. The router's repair does not appear to take clock-gating checks as its ends. The fix is an ECO step of its own that sizes up the path's drivers on the routed database, and since it changes the layout it waits for a later release.
- Over the whole workload run the four-lane IR figure is 0.136% on VDD and 0.188% on VSS, against 0.134% and 0.099% in release 1.4. The rise on VSS was not traced.
- Neither GDS carries metal fill, so both fail the kit's minimum global density rules. The chip's fill must cover the blocks.

Rebuilding release 1.6
~~~~~~~~~~~~~~~~~~~~~~

::

    scripts/release_build.sh 792e7de FOLDER BUILD
    scripts/release_build.sh 792e7de FOLDER BUILD LEVEL=wsc_top_l2 layout

The first command runs the whole flow from the RTL with the reset fixes at four lanes. With ``signoff`` or ``frozen_base`` it also builds release 1.5 in ``build/release-1.5`` of that checkout, for the frozen start and the view comparison. The second builds the same at two lanes, and ``LEVEL=wsc_top_l2 frozen_base`` builds release 1.5's two-lane layout. ``make def_check`` compares each level's routed DEF with release 1.6's SHA-256 (72aed043... at four lanes, b98fa672... at two).

Release 1.5
-----------

Release 1.5 is commit 4cdb51e. It holds two blocks: ``wsc_top``, the four-lane block as released in 1.4, and ``wsc_top_l2``, the two-lane block for 8x drives, released here for the first time (Two-lane level at release 1.5, below). No RTL line and no flow setting that moves either routed DEF changed. The four-lane routed DEF is byte for byte release 1.4's (647d3c95...), and the two-lane one is run D8's (9ce1adeb...). The two-lane limits now hold the outline goal ``die_area_um2`` at most 2,321,924 um2, so the level's sign-off configuration no longer states it. The two-lane level also gained its own ``core_reset_run``, a core reset inside runs on one entry with edges in the edge queue, in ``make LEVEL=wsc_top_l2 sim-extra``. ``make line_mutants`` runs at both levels, with three mutants of the edge queue's gate (Winnipeg-WSC testbench).

Release run S12
~~~~~~~~~~~~~~~

Release run S12 was ``make signoff`` for both levels from a clean checkout of the release commit made by ``scripts/release_build.sh``, placed where sign-off's lock check finds the lock. It ended ``SIGNOFF PASS wsc_top: 31 passed`` and ``SIGNOFF PASS wsc_top_l2: 30 passed``, with ``lock`` passed at both levels, the record compared with ``runs/signoff.csv`` at both, and the project's checks passed at both (run record "Run S12: release 1.5"). ``make handoff`` and ``make LEVEL=wsc_top_l2 handoff`` in the release checkout collected 16 and 15 files, with manifests naming the commit and a clean work tree. Every four-lane file has the digest of release 1.4's hand-off except the GDS, which differs only in its records' time stamps. The kit's 862 main and extra DRC rules found no marker on the release run's two-lane GDS, and the density rules fail there without fill, as before. Both blocks were signed off at release 1.5.

.. list-table:: Release 1.5, run S12
   :header-rows: 1

   * - figure
     - wsc_top
     - wsc_top_l2
   * - core clock
     - 5.882 ns (170 MHz)
     - 6.45 ns (155 MHz)
   * - worst setup, func, slow corner
     - +0.184 ns
     - +0.345 ns
   * - worst hold, fast corner
     - +0.098 ns (func and shift)
     - +0.065 ns (shift), +0.079 ns (func)
   * - throughput at the workload
     - 528.4 edges/us, none skipped
     - 264.2 edges/us, none skipped
   * - power at the workload, typical corner
     - 36.63 mW
     - 24.57 mW
   * - static IR drop on VDD
     - 0.134%
     - 0.137%
   * - die area
     - 3,479,131 um2
     - 2,321,924 um2
   * - synthesized cells
     - 44,962
     - 31,807
   * - sign-off mutants
     - 29 of 30, 18 of 20 control
     - 29 of 30, 20 of 20 control
   * - DRC
     - no marker, 862 main and extra rules (S11's layout)
     - no marker, 862 main and extra rules (S12)

CI passed on the release commit 4cdb51e in 24.9 minutes (1,491 s), with the line mutants at both levels. The two lists took 109 s and 321 s at four lanes and 91 s and 319 s at two lanes, and ``sim-extra`` at two lanes with ``core_reset_run`` took under a second. A first run on the same commit stopped after 934 s with no space left on the machine's disk, in the two-lane power list, whose mutant builds were then kept (about 17 GB for both levels). The line mutant script now removes each build once it is judged, and CI passed with it on commit af97782 in 23.3 minutes (1,395 s), the bench folders of both levels, mutants included, taking 0.3 GB. Before the release, CI passed on commit 5892bfd, with both levels but the line mutants at four lanes only, in 17.4 minutes. A first run on 6c4ea31 had stopped at the two-lane level's floorplan check, on a rounding error of the check's own (Winnipeg-WSC floorplan and placement, section Floorplan check).

Two-lane level at release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``wsc_top_l2`` is the same RTL with two edge lanes (``LANES`` = 2), as a level of its own with its own top name, at the specification's 155 MHz core clock, with six 256x32 two-port macros and an L outline of its own (Winnipeg-WSC plan, section Two-lane derivative). It keeps the four-lane block's ports, budgets and pin order, and measures every edge of an 8x stream, 264 million edges/s at worst in 310 million lane slots. Above 8x it skips edges and counts them (Winnipeg-WSC interface, section Two-lane level).

Before the release, run MS1 ran ``make signoff`` for both levels in a clean clone of commit 5907684. It rebuilt both layouts byte for byte and ended ``SIGNOFF PASS wsc_top_l2: 29 passed``, but the clone stood outside the project's folder, so its lock check was not applicable there. MS1 was not the level's release run, which waited until its outline was in the locked limits (run record "Runs T1 to T5: sign-off of the two-lane level").

Release run S12 ended ``SIGNOFF PASS wsc_top_l2: 30 passed; not applicable: frozen, rebuilt, levels, faults`` with ``lock`` passed. The routed DEF was byte for byte that of run D8 (9ce1adeb...), on which sign-off runs T4 (``--record``) and T5 had run in the working checkout (run records "Run S12: release 1.5" and "Runs T1 to T5: sign-off of the two-lane level"). The record was compared with the level's rows of ``runs/signoff.csv``, which T4 wrote, and the project's checks passed. The hand-off (``make LEVEL=wsc_top_l2 handoff``, 15 files) was collected in the release checkout, and the level's integration notes (Winnipeg-WSC two-lane integration notes) name the release commit.

.. list-table:: Two-lane targets at release 1.5
   :header-rows: 1

   * - target
     - specification
     - result
     - from
   * - core clock 155 MHz in func, read and write clocks 132 MHz
     - setup met with the specification's uncertainty, aim +0.1 ns
     - +0.345 ns worst setup (a lane path)
     - S12
   * - hold, both modes, both corners
     - met
     - +0.065 ns (fast, shift, ``scan_in[14]``), +0.079 ns (fast, func), +0.271 ns (slow)
     - S12
   * - hold buffers
     - under 2% of cell area in both modes at both corners
     - 354 buffers, 0.57%, at most 0.01% needed in one mode and corner
     - S12, project check
   * - throughput at 8x
     - at least 264 edges/us, none skipped (goals)
     - 264.2 edges/us, 0 skipped, from the run ``workload`` (the sustained 8x stream)
     - S12
   * - 16x
     - skips counted
     - 310.1 edges/us measured, 976 skipped and counted, checked against the model (``stream_16x``)
     - run B1
   * - cells
     - at most 64,000
     - 31,807 synthesized (30,561 logic cells, 6,054 registers)
     - S12
   * - outline
     - L with the notch a third of the width and 40% of the height, 62% utilization, goal ``die_area_um2``
     - 3338.40 x 695.52 um (2,321,924 um2, at the goal), 62.0% synthesized, 66.6% placed
     - S12, D1, project check
   * - scheduled offsets
     - at most 1.2 ns, within 0.15 ns of target after routing
     - statistics -0.35 ns, table core_clk port -0.70 ns, table wr_clk port -0.60 ns, largest error 0.081 ns
     - S12, project check
   * - insertion delay, skew
     - 3.0 / 2.7 / 2.7 ns, 0.6 ns
     - 2.31, 1.13 and 1.34 ns mean, skew 0.158, 0.048 and 0.005 ns
     - S12, project check
   * - static IR drop
     - 3% per rail
     - 0.137% over the workload run, 0.167% while the 8x stream is measured
     - S12, P4
   * - power
     - recorded
     - 24.57 mW at the workload, 48.46 mW while measuring, 10.67 mW at idle (four-lane block at 155 MHz: 31.85, 77.84 and 17.03 mW, run S10)
     - S12, P4, P3
   * - DRC, LVS, routing, antennas, equivalence
     - clean
     - clean, and the kit's 862 main and extra rules found no marker
     - S12, and the command of ``make LEVEL=wsc_top_l2 signoff_full_drc`` on S12's GDS
   * - spare cells, decap
     - groups within about 150 um, 1 to 2% of cell area, and free row space
     - 62 groups, largest reach 148.1 um, 1.81%, and 34,559 decap cells, 1,093.5 pF
     - S12, project check
   * - coverage, mutants
     - the specification's bars
     - lines 99.75%, branches 99.31%, mutants 29 of 30 and 20 of 20
     - S12

The level took the following work (run records "Runs D1 to D8, O1, H1 and H2: the two-lane level's first layouts" and "Runs P1 and P2: power of the two-lane level at 155 MHz"):

- the level's top, bench and functional constraints generated from the four-lane files by ``scripts/level_copy.py`` (``make level_copies`` checks them), its design file ``designs/wsc_top_l2.json`` with twelve bench runs on the model's two-lane cases in ``tests/cases_l2``, and ``signoff/wsc_top_l2.toml`` on the locked limits
- a flow that takes the level as a parameter (``flow/levels/LEVEL.tcl`` and ``.mk``), with the outline, two bank rows facing one channel, the tables on the east edge both facing up with rows in the gap for the lower table's readers, and the packet pins west of the tables
- the skew schedule derived at 6.45 ns from a placement without offsets (``make offset_probe``)
- output hold read as sign-off reads it (``flow/port_hold.tcl``), hold margins from the flow's measured difference to sign-off, and an ECO that repairs only the hold ends under its margin, so that the notch outputs are no longer padded (2 of 33 behind a hold buffer, against 27 in release 1.4)
- the fifth review round (V1 to V9, Winnipeg-WSC design review)

Open at release 1.5
~~~~~~~~~~~~~~~~~~~

- Review V7. A read-channel reset alone asserts the core side of the front end asynchronously into logic that the dispatcher and the packet counters, on the core reset, go on sampling. The cure is an RTL change, which this release does not make, and the interface tells the firmware to stop measurement before such a reset. Release 1.6 fixes it.
- The four-lane level keeps release 1.4's hold padding, with 27 of its 33 notch outputs behind hold buffers, from an ECO hold repair that also pads ends that meet its margin. The two-lane level's ECO repairs only the ends under its margin (2 of 33). Changing the four-lane flow would move its DEF, which this release keeps.
- Neither GDS carries metal fill, so both fail the kit's minimum global density rules (at two lanes the eight minimum global densities). The chip's fill must cover the blocks.
- At the two-lane level, the per-lane values of the 16x stream and of the no-gap streams of ``read_reset`` and ``core_reset`` are checked only as sums over the lanes, since the lane of each edge there follows the FIFO's crossing timing, which the ports do not fix.
- At the two-lane level, the output hold credit is taken at the fast corner only, so the flow still reads outputs low at the slow corner.
- The two-lane ``core_reset_run`` places its reset on core_clk edge 18 after the restart, at the early end of the window of edges 17 to 26 on which the RTL passes. A lane or bank pipeline two edges longer fails it, and a queue that drains earlier would leave nothing queued at the reset without failing it (Two-lane testbench cases, section Core reset inside runs).
- As at four lanes, sign-off's power under-prices the SRAM port B reads at two lanes (about 0.7 mW at the workload), glitch power is left out, and the IR figure is fed from every TopMetal1 strap.

The four-lane full DRC and density rules were not repeated in run S12, since the four-lane DEF is release 1.4's and run S11 ran both on that layout. The power runs outside sign-off were not repeated at either level, because both layouts are those on which they ran (S11 at four lanes, P3 and P4 at two).

Rebuilding release 1.5
~~~~~~~~~~~~~~~~~~~~~~

::

    scripts/release_build.sh 4cdb51e FOLDER BUILD
    scripts/release_build.sh 4cdb51e FOLDER BUILD LEVEL=wsc_top_l2 layout

The first command builds release 1.4's layout by the whole flow from the RTL. With ``signoff`` or ``frozen_base`` it also builds release 1.3 in ``build/release-1.3`` of that checkout, for the frozen start and the view comparison. The second builds the two-lane level by the whole flow from the RTL.

Release 1.4
-----------

Release 1.4 is commit 365dc9a, the 170 MHz grade of the block. core_clk runs at 5.882 ns in func, against 6.45 ns up to release 1.3, and every other figure of the specification is kept. The read and write clocks stay at 7.57 ns, scan_clk at 20 ns, the port budgets at their values in ns and the core clock's setup uncertainty at the specification's 0.194 ns. The RTL is release 1.3's, unchanged, since no path called for a new stage (run record "Run F0: release 1.3 at a core clock of 5.882 ns"), and so is every cycle count at the ports. The locked bench passes unchanged on the RTL and on both netlists.

Release run S11
~~~~~~~~~~~~~~~

Sign-off run S11, ``make signoff`` from a clean checkout of the release commit made by ``scripts/release_build.sh``, ended ``SIGNOFF PASS``, and the project's checks passed. Its ``frozen`` check compared the layout with release 1.3's, rebuilt from commit 6f6949b in the same checkout, and found the pins, the pin order, the ports and the outline unchanged. Release 1.3's rebuilt DEF was byte for byte release run S10's. Its ``record`` check compared the figures with ``runs/signoff.csv``, which run L4 had renewed from release 1.4's layout (run record "Run S11: release 1.4"). The kit's 862 main and extra DRC rules found no marker on the layout (``make signoff_full_drc``), and the density rules were run once. ``make handoff`` in the release checkout collected the routed database and every view, with a manifest that names the commit and a clean work tree, and with the comparison of every view against release 1.3's. The abstract differs only in the antenna figures of 194 pins. The design was signed off at release 1.4.

Sign-off adds ``+period_ns`` of the first clock in ``design.json`` to every bench run, and the bench takes the core period from it, so that file carries 5.882 ns. The workload's power and throughput, the idle power and the measuring window's power of release 1.4 are all taken at 5.882 ns, and release 1.3's at 6.45 ns.

The figures below are from release run S11 unless the last column says otherwise. Release run S12 (release 1.5) rebuilt the same layout byte for byte and repeated every sign-off figure. Timing is at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), with extracted parasitics and 5% OCV. Power is at the typical corner (1.20 V, 25 C).

.. list-table:: Targets at release 1.4
   :header-rows: 1

   * - target
     - specification
     - result
     - from
   * - core clock 170 MHz in func, read and write clocks 132 MHz
     - ``period_core_clk_ns`` at most 5.882, setup met in func with the specification's uncertainty, aim +0.1 ns
     - 5.882 ns, +0.184 ns worst setup (+0.303 at 6.45 ns in S10)
     - S11, sign-off goal ``period_core_clk_ns``
   * - setup in shift
     - met
     - +11.132 ns
     - S11
   * - hold, both modes, both corners
     - met
     - +0.098 ns (fast, func and shift), +0.286 ns (slow)
     - S11
   * - hold buffers
     - under 2% of cell area in both modes at both corners
     - 1,458 buffers, 1.58%, at most 0.01% needed in one mode and corner
     - S11, project check
   * - power at the workload
     - at most 38.0 mW at 170 MHz
     - 36.63 mW (31.85 at 155 MHz in S10), about 37.65 mW with the bank reads counted
     - S11, sign-off goal ``power_mw``
   * - power while a 16x stream is measured
     - recorded
     - 86.42 mW (77.84 for release 1.3)
     - ``make power_measure`` on S11's layout, release 1.3 from its own checkout
   * - power at idle
     - recorded
     - 19.29 mW (17.03 in S10)
     - ``make power_idle`` on S11's layout
   * - insertion delay
     - core_clk 3.0 ns, rd_clk and wr_clk 2.7 ns
     - 2.31, 1.31 and 1.28 ns mean arrival
     - S11
   * - skew within a domain
     - 0.6 ns
     - 0.284 ns (core_clk), 0.026 (rd_clk), 0.016 (wr_clk)
     - S11, project check
   * - scheduled offsets
     - at most 1.2 ns, within 0.15 ns of target after routing
     - statistics -0.85 ns, table core_clk port -0.65 ns, table wr_clk port -0.50 ns, largest error 0.066 ns
     - S11, routed skew schedule
   * - static IR drop
     - 3% per rail
     - 0.134% over the workload run, 0.494% while measuring
     - S11, ``make power_measure``
   * - electrical limits
     - slew, capacitance, fanout
     - met, largest clock slew 56.3 ps (limit 150)
     - S11
   * - DRC, LVS, routing, antennas
     - clean
     - clean, main and extra rules
     - S11, ``make signoff_full_drc`` on the same layout
   * - throughput at 16x
     - at least 528 edges/us, 0 skipped
     - 528.4 edges/us, 0 skipped, at 5.882 ns
     - S11, bench run ``workload``
   * - two-lane build at 8x
     - every edge measured
     - 264.4 edges/us, 0 skipped at 5.882 ns (``lanes2_16x``: 340.0 edges/us measured, 842 skipped and counted)
     - ``make sim2`` on the release commit's design files
   * - outline, pins
     - L-shaped, under 7 mm2, fixed at freeze, release 1.3's pins and ports
     - 2830.08 x 1229.34 um (3,479,131 um2, at the frozen goal), pins, pin order, ports and outline equal to release 1.3's, 65.5% placed with spares (limit 68%)
     - S11, sign-off ``frozen`` and project check
   * - cells
     - ceiling 100,000 at four lanes
     - 44,962 synthesized (44,049 logic cells, 7,513 registers)
     - S11
   * - spare cells
     - groups within about 150 um of every cell, 1 to 2% of cell area
     - 90 groups of 18 cells placed anew, largest reach 144.9 um, 1.96%
     - S11, project check
   * - decap
     - free row space
     - 48,829 cells, 1,552 pF at the typical corner
     - S11, ``make decap_report``
   * - mutants
     - the specification's bars
     - 29 of 30, 18 of 20 in control logic
     - S11

Power at the typical corner comes from sign-off's power check on the locked ``workload`` run (the whole run), on its measuring window (while the 16x stream is measured, ``make power_measure``) and on the run ``idle`` (``make power_idle``).

.. list-table:: Power by group, releases 1.3 and 1.4
   :header-rows: 1

   * - group
     - 1.3, workload
     - 1.4, workload
     - 1.3, measuring
     - 1.4, measuring
     - 1.3, idle
     - 1.4, idle
   * - register cells
     - 17.14 mW
     - 18.82 mW
     - 42.21 mW
     - 44.27 mW
     - 9.78 mW
     - 10.67 mW
   * - clock network
     - 8.66 mW
     - 10.24 mW
     - 15.46 mW
     - 17.00 mW
     - 6.59 mW
     - 7.90 mW
   * - SRAM macros
     - 3.26 mW
     - 4.36 mW
     - 7.40 mW
     - 11.47 mW
     - 0.63 mW
     - 0.69 mW
   * - other logic, spares, decap
     - 2.80 mW
     - 3.20 mW
     - 12.77 mW
     - 13.69 mW
     - 0.04 mW
     - 0.04 mW
   * - total
     - 31.85 mW
     - 36.63 mW
     - 77.84 mW
     - 86.42 mW
     - 17.03 mW
     - 19.29 mW

The workload run averages 50.2 us (54.0 us at 6.45 ns), in which measurement runs for about 11 us and the readout for most of the rest. The measuring window is 2,038 to 12,227 ns at 5.882 ns and 2,212 to 12,401 ns at 6.45 ns, 200 ns inside the stream's first and last word, found by ``scripts/measure_window.py`` from an RTL run at each period. The static IR check takes the same window. It gives 0.494% on VDD for release 1.4 and 0.433% for release 1.3, against 0.134% and 0.287% over the whole run. Sign-off prices each bank macro's port B reads as if ``B_MEN`` and ``B_REN`` were independent, although they are one net. With the reads counted, the workload figure is about 1.0 mW higher (37.65 mW for 1.4, 32.80 mW for 1.3), and the measuring window has no read (run record "Statistics SRAM accesses in the workload").

These changed from release 1.3 (Winnipeg-WSC plan, section Speed grade, and run records "Run F0: release 1.3 at a core clock of 5.882 ns", "Runs F1 to F4: the grade's first whole flows, and hold in the flow against sign-off" and "Statistics SRAM accesses in the workload"):

- ``constraints/func.sdc`` at 5.882 ns with the locked uncertainty, and ``design.json``'s core clock with it
- the skew schedule, with the statistics macros 0.85 ns ahead of the core_clk registers' mean (0.70 in 1.3) and the tables' core_clk port 0.65 ns (0.50), for the statistics read and the table read, while the tables' wr_clk port keeps 0.50 ns
- the flow, which times routed layouts as sign-off does (the platform's cell Liberty, the technology LEF's cut resistance, the extraction scaled by corner), and whose ECO stage repairs hold after its reroute, in func and then in shift, so that its hold margin holds in sign-off, with port buffers kept through repair
- ``signoff/wsc_top.toml``, with a ``[frozen]`` table against release 1.3 and the goals ``period_core_clk_ns`` at most 5.882 and ``power_mw`` at most 38.0
- the case ``core_reset_run`` (a core reset inside runs of consecutive edges on one entry) among sign-off's bench runs, ``make sim-extra`` for ``config_change``, the measuring-window power run, the SRAM access count by cause, and the path classes of a stage (``make speed_probe`` for run F0)
- the design review's fourth round (U1 to U9)

No RTL line changed, so ``make line_mutants`` holds the same 53 mutants: release 1.3's 41 of the power changes (27 killed and 14 equivalent) and the 12 of STATUS bit 7 (all killed). ``bank_write_never_skip``, equivalent in release 1.3, is now killed by ``core_reset_run``.

Before the two-lane level was added, CI passed on commit feb22b6, which has release 1.4's design files and flow, in 15.6 minutes. The function checks took about 3 minutes (the twelve bench runs among them), the line mutants 9 (2.1 for the twelve of STATUS bit 7, about 7 for the 41 of the power changes), ``config_change`` under a minute, and the synthesis, both equivalence proofs and the layout through detailed routing the rest.

Open at release 1.4
~~~~~~~~~~~~~~~~~~~

- Two reset cases were left to the firmware, the read-channel reset alone (review V7) and a SWAP after a core reset that cut an update pass short (review V1). Release 1.6 fixes both.
- The ECO stage's shift round padded 27 of the 33 notch outputs with hold buffers, and the block had 1,458 hold buffers (1.58%).
- Sign-off's mutants caught 29 of 30 and 18 of 20 in control logic. One survivor changes only power: a lane's configuration gate held open (``copies_differ`` stuck at 1), since every register behind it keeps its own load condition. Two are release 1.2's: the saturation of a 32-bit event counter, which no honest bench run can reach, and the power error written on every cycle (``state == POWER_SUM`` stuck at 1), which changes no output (Winnipeg-WSC testbench, section Known weaknesses).
- Sign-off's power figure under-prices the bank macros' port B reads by about 1.0 mW at the workload. The goal ``power_mw`` is met either way (36.63 and about 37.65 mW against 38.0).
- The density rules fail on Activ and on every metal layer, since the block has no fill, which the chip adds.
- The full DRC ran on the working checkout's GDS of the same layout, whose bytes differ from the release checkout's only in the time stamps of the GDS records.
- Glitch power, the SRAM's insides (black boxes in LVS and DRC) and the chip's bumps are left out, as in earlier releases. The IR figures rest on ideal supplies at every TopMetal1 strap.

Rebuilding release 1.4
~~~~~~~~~~~~~~~~~~~~~~

::

    scripts/release_build.sh 365dc9a FOLDER BUILD

This runs the whole flow from the RTL. With ``signoff`` or ``frozen_base`` it also builds release 1.3 in ``build/release-1.3`` of that checkout, for the frozen start and the view comparison.

Release 1.3
-----------

Release 1.3 is commit 6f6949b. It rebuilds the base layers from the RTL for power. At the workload the block draws 31.85 mW at the typical corner, against 75.55 mW in release 1.2 (58% less, the target being at most 68.0 mW), and 17.03 mW at idle, against 70.68 mW. The core clock is 155 MHz (6.45 ns).

Release run S10
~~~~~~~~~~~~~~~

Sign-off run S10, ``make signoff`` from a clean checkout of the release commit made by ``scripts/release_build.sh``, ended ``SIGNOFF PASS wsc_top: 31 passed; not applicable: rebuilt, levels, faults``, and the project's checks passed. Its ``frozen`` check compared the layout with release 1.2's, rebuilt from commit f2e1034 in the same checkout, and found the pins, the pin order, the ports and the outline unchanged. Its ``record`` check compared the figures with ``runs/signoff.csv``, which run L3 had renewed from release 1.3's layout (run record "Run S10: release 1.3"). The kit's 862 main and extra DRC rules found no marker on the layout (``make signoff_full_drc``), and the density rules were run once. ``make handoff`` in the same checkout collected the routed database and every view, with a manifest that names the commit and a clean work tree, and with the comparison of every view against release 1.2's. Release 1.3 was signed off.

Power at the typical corner comes from sign-off's power check on the locked ``workload`` run and, for idle, on the run ``idle`` (configured and measuring, every clock running, no stream, ``make power_idle``).

.. list-table:: Power by group, releases 1.2 and 1.3
   :header-rows: 1

   * - group
     - release 1.2 (P0), workload
     - release 1.3 (S10), workload
     - release 1.2, idle
     - release 1.3, idle
   * - register cells
     - 43.78 mW
     - 17.14 mW
     - 49.43 mW
     - 9.78 mW
   * - clock network
     - 16.38 mW
     - 8.66 mW
     - 20.58 mW
     - 6.59 mW
   * - SRAM macros
     - 11.64 mW
     - 3.26 mW
     - 0.63 mW
     - 0.63 mW
   * - other logic, spares, decap
     - 3.75 mW
     - 2.80 mW
     - 0.05 mW
     - 0.04 mW
   * - total
     - 75.55 mW
     - 31.85 mW
     - 70.68 mW
     - 17.03 mW

These changed from release 1.2 (Winnipeg-WSC plan, section Power, and run records "Run P0: power at the workload and at idle", "Run C1: the later core_clk tree of release 1.1" and "Run S10: release 1.3"):

- The RTL was opened for power changes only, each commit naming the line of run P0 that calls for it. It gained 64 new clock gates behind ``wsc_clock_gate``, each opened only when its registers load. The delay line's history became a ring of 16 words with a gate per word, and the FIFO has a word gate per word on rd_clk. The lane's gate opens only while an edge is in the lane. The bank's port B read is skipped where the forwarding mux replaces its data, its port A write is skipped where the next cycle's edge writes the same entry, and STATS_READ reads only the named lane's bank. Function at the ports is unchanged. The locked bench passes on the RTL and on both netlists, with one case more in what a core reset alone loses (Winnipeg-WSC interface, section Resets).
- The clock trees are built with the spare groups placed instead of locked, which had made the tree builder weaken and move the core_clk root in release 1.1. core_clk now arrives at 2.04 ns mean at the slow corner, against 2.54 ns in release 1.2.
- An ECO stage repairs setup and hold once more on the extracted layout.
- New checks: the bench's power checker holds STATUS bits 7 and 3 to the ``pwr_step_valid`` port, a clock gate checker runs on the RTL (``make sim-clock-gates``), and ``make line_mutants`` runs mutants of the new lines (Winnipeg-WSC testbench).
- The design review's third round (T1 to T10), the plan's section Power, and the run records P0, C1 and S10 were added.
- ``signoff/wsc_top.toml`` has a ``[frozen]`` table against release 1.2 that keeps the pins, pin order, ports and outline, and the goal ``power_mw`` at most 68.0.
- The whole flow runs from the RTL again, with the 90 spare groups placed anew and decap as in release 1.1.

The margin spent on power shows at both corners. Setup at the slow corner is +0.303 ns against +0.355 ns in release 1.2, and hold at the fast corner +0.015 ns against +0.069 ns (run record "Run S10: release 1.3", section Timing).

Open at release 1.3
~~~~~~~~~~~~~~~~~~~

These come from the run record "Run S10: release 1.3":

- Sign-off's mutants caught 28 of 30 and 18 of 20. Two of the four survivors were new and change power only: ``fetch_valid`` stuck at 0 in the bank's ``write_deferred`` (no write is skipped) and ``copies_differ`` stuck at 1 in lane 2's configuration gate (the gate stays open). The others were release 1.2's.
- Hold at the fast corner was +0.015 ns on table 0's data input, with no margin beyond sign-off's 50 ps of uncertainty.
- No bench run reset the core with a run of edges on one entry in flight, the one case in which release 1.3 keeps less than release 1.2. Release 1.4 added ``core_reset_run`` for it.
- The ``rtl`` check is not a full proof, since 643 of 25,698 compare points rest on 20,000 random cycles.
- The frozen start is release 1.2's DEF, not its database.
- The density rules fail on every metal layer and on Activ, since the block carries no fill, which is the chip's.
- The power figures count no glitches, and idle power was taken at the typical corner only.

Rebuilding release 1.3
~~~~~~~~~~~~~~~~~~~~~~

::

    scripts/release_build.sh 6f6949b FOLDER BUILD

This runs the whole flow from the RTL. With ``signoff`` or ``frozen_base`` it also builds release 1.2 in ``build/release-1.2`` of that checkout, for the frozen start and the view comparison.

Release 1.2
-----------

Release 1.2 is commit f2e1034. It is release 1.1's layout with one functional change made in metal and vias only: STATUS bit 7, power limited, which tells the firmware whether the last power step was cut to the POWER_CFG limit (Winnipeg-WSC interface, section Registers). Every cell, the fill and the decap stay where release 1.1 placed them.

The RTL frozen at 983c06f was opened for this change (commit 6d6ae45), because the firmware reads the block over the packet interface only and cannot tell from POWER_LEVEL whether the power loop ran into its limit. The whole RTL change is kept in that commit as ``eco/power_limited.patch`` against release 1.1:

::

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

Release run S9
~~~~~~~~~~~~~~

Sign-off run S9, ``make signoff`` from a clean checkout of the release commit made by ``scripts/release_build.sh``, rebuilt release 1.1 from its own commit, applied the change and ended ``SIGNOFF PASS wsc_top: 31 passed; not applicable: rebuilt, levels, faults``. Its ``frozen`` check compared the layout with release 1.1's and found no change of the base layers, pins, pin order, ports, outline or clock tree (the spare flop aside). No cell was added, removed, resized or moved, and 21 nets were routed again. Its ``record`` check compared the figures with release 1.1's ``runs/signoff.csv``, and the project's checks passed, the layer-by-layer comparison with release 1.1's GDS among them. The same layout was then run with ``signoff run signoff/wsc_top.toml --record``, so that ``runs/signoff.csv`` holds release 1.2's figures, and the kit's 862 main and extra DRC rules found no marker on it (``make signoff_full_drc``). ``make handoff`` in the same checkout collected the routed database and every view, with a manifest that names the commit and a clean work tree, and with the comparison that shows the abstract byte for byte equal to release 1.1's. Release 1.2 was signed off (run record "Run S9: release 1.2"). CI ran beside the release run on the same commit and passed in 1,191 s.

Apart from the clock slew at the new flop (63.1 ps against 61.2), every figure of release run S9 was within 0.003 ns or 0.1% of release 1.1's (the run record has them side by side). The new paths have at least +1.144 ns of setup at the slow corner and +0.177 ns of hold at the fast corner.

These changed from release 1.1:

- the specification, the reference model and the bench, with STATUS bit 7, a new bench run ``power_limit`` (steps cut upward and downward, at the limit and under it, after a core reset, and with POWER_CFG written during a pass), and a bench operation that checks ``pwr_step`` on the port
- the change as scripts in ``eco/`` of that commit, in which release 1.1's nets are found by their logic function and six spares of groups 9 and 10 are taken into use (two NAND2, a mux, the scan flop, an AOI21 and an inverter). The flop is clocked from the nearest core_clk leaf, reset from the core reset tree and stitched into scan chain 11 in metal, and 21 nets are routed again (run record "Run S9: release 1.2").
- a ``[frozen]`` table and the change's goals (no cell added, removed, resized or moved) in ``signoff/wsc_top.toml``, with the limits unchanged
- the project's checks, with a layer-by-layer XOR of the GDS against release 1.1's (``make layer_diff``), the spare check reading the list of spares used, and the scan shift through the chains as they now are
- the hand-off views, renewed, with the abstract shown byte for byte equal to release 1.1's

After the release commit, on the same RTL and layout, the bench checks the edge on which bit 7 changes against bit 3 of the same STATUS word, and ``make line_mutants`` kills ten mutants of the bit's RTL lines (commit 3e22c22). Sign-off's gate-level bench passed with it on release 1.2's routed netlist in run G1.

Open at release 1.2
~~~~~~~~~~~~~~~~~~~

These come from the run record "Run S9: release 1.2":

- The density rules were not run.
- Sign-off's mutant draw had none on the new RTL lines. At the release commit the bench read bit 7 after each pass, not on the strobe's edge. The check on the edge and the line mutants came in commit 3e22c22 on the same RTL.
- The inside of the SRAM macros (black boxes in DRC and LVS), chip-level routing into the notch and IR drop from real bump positions were not checked, and glitch power is left out.

Rebuilding release 1.2
~~~~~~~~~~~~~~~~~~~~~~

::

    scripts/release_build.sh f2e1034 FOLDER BUILD

This builds release 1.1 in ``build/release-1.1`` of that checkout, then the metal-only change, ``final.odb``, GDS and views. Release 1.2's metal-only change is no longer in the tree or in CI, and stays buildable from its own commit only.

Release 1.1 and 1.0
-------------------

Release 1.0 was commit 7aacbf2, the first release of the four-lane block, at a 155 MHz core clock. The commit carries the limits at RTL freeze (a ceiling of 100,000 cells and the frozen outline as a goal), the skew stage with wire drivers on far taps (run record "Skew tap landing after routing"), the LEF of the L and the hand-off target. Release run S7, ``make signoff`` from a clean checkout in a folder of its own, ended ``SIGNOFF PASS wsc_top: 30 passed; not applicable: frozen, rebuilt, levels, faults``, and the project's checks passed. The same layout then passed sign-off with ``--release``, which holds the release bars (nothing may be open). The kit's 862 main and extra DRC rules found no marker (run record "Run S7: release 1.0").

Release 1.1 is commit 664c979, signed off in run S8. It is release 1.0 with 90 groups of spare cells, decap in all free row space and the record renewed (run records "Run S8: release 1.1" and "Spare cells and decap against release 1.0"). It is the base of release 1.2. Release run S8, ``scripts/release_build.sh 664c979 FOLDER BUILD signoff``, ended ``SIGNOFF PASS wsc_top: 30 passed; not applicable: frozen, rebuilt, levels, faults``, and the project's checks passed. The kit's 862 main and extra DRC rules found no marker on its layout, spares and decap included.

.. list-table:: Releases 1.0 and 1.1, runs S7 and S8 (sign-off unless noted)
   :header-rows: 1

   * - figure
     - S7 (release 1.0)
     - S8 (release 1.1)
   * - setup slack, slow (ns)
     - +0.467
     - +0.355
   * - hold slack, fast, func and shift (ns)
     - +0.063
     - +0.069
   * - hold buffers (project check)
     - 309, 0.35%
     - 366, 0.38%
   * - largest offset error after routing (ns)
     - 0.083 (table 1, A_CLK)
     - 0.060 (lane 3 lo)
   * - core_clk, rd_clk, wr_clk mean arrival, slow (ns)
     - 2.049, 1.163, 1.141
     - 2.542, 1.037, 1.282
   * - scan_clk skew over all registers in shift (ns)
     - 0.407
     - 0.347
   * - static IR drop, worst rail
     - 0.165% (VSS)
     - 0.191% (VDD)
   * - cell area (um2)
     - 951,315
     - 974,184
   * - power at the workload, typical (mW)
     - 74.88
     - 75.54

Open at releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These come from the run records "Run S7: release 1.0" and "Run S8: release 1.1":

- The inside of the SRAM macros (black boxes in DRC and LVS), the kit's density rules, chip-level routing into the notch and IR drop from real bump positions were not checked.
- Activity for power comes from a run without cell delays, so glitch power is left out.
- The ``rtl`` check is not a full proof, since 769 of 25,743 compare points (S7) and 650 of 25,743 (S8) rest on 20,000 random cycles.
- At release 1.1 the spare cells had not yet been exercised by any fix. Release 1.2's metal-only change was the first to take one up.

Rebuilding releases 1.1 and 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    scripts/release_build.sh 664c979 FOLDER BUILD
    scripts/release_build.sh 7aacbf2 FOLDER BUILD

The first runs the whole flow from the RTL for release 1.1, with spares and decap. The second runs the whole flow from the RTL for release 1.0.
