Run V7B: bench of the read-channel reset fix
============================================

Release 1.6 takes ``rd_rst_n`` into the front end's core side as data on ``core_clk`` and keeps the FIFO's
write pointer through the read-channel reset (design review V7, Winnipeg-WSC plan, section Reset fixes).
Up to release 1.5 the reset cleared the classifier's outputs and the delay line's strobes asynchronously,
while the dispatch, the edge queue and the counters, on ``core_rst_n`` alone, went on sampling them. The
bench's side of the fix was written from the interface note (section Resets) without changing the RTL:

- a reset checker bound into every bench build of make at both levels, and into the netlists by ``make
  reset_checks`` (Winnipeg-WSC testbench, section Reset check);
- two cases at each level, ``read_reset_phase`` and ``read_reset_fifo``, written by the model's generator
  (Testbench cases, sections Runs and Placing the falls across the cycle);
- twelve line mutants of the new logic in ``tb/reset_mutants.json``.

The results below are those of the RTL at 5e27e65, which holds the fix of dab1f89, its restart form of
review W1 and the shadow-incomplete flag, run with three threads. The same runs on the RTL of a1a29b2,
before W1, gave the same verdicts except where the table says. Release 1.5's RTL is commit 4cdb51e, built
in a scratch folder.

The commits that this record names other than 4cdb51e (5e27e65, dab1f89, a1a29b2, 9fadbad, f11ede6 and
391ee43) belong to a history that the repository did not keep. Their changes are in its commits e9c1e33
(RTL of reviews V7 and W1, which holds dab1f89's fix), 549e0bf (the flag of reviews V1, W2 and W10),
6aa50f9 (the bench, the checker and the extra runs, as at f11ede6 and after 391ee43), cde1518 (the cases)
and d9f9ee9 (the mutant lists). The intermediate states a1a29b2 (the fix before W1) and 5e27e65 are not in
the history, so their runs cannot be repeated from a commit of it; release 1.5's RTL can.

Release 1.5's bench
-------------------

No line of release 1.5's bench or cases changed. The generator rewrote every case of both levels from the
changed model into a scratch folder, and all 30 case and word files of ``tests/cases`` and all 28 of
``tests/cases_l2`` came out byte for byte as committed. The new rule moves none of their outcomes: every
read-channel reset in them lasts 4 rd_clk cycles with core_clk running, which the core side sees on its
second core_clk edge, and the two-lane ``read_reset`` places its reset by the stricter reading of a front
end that enters the reset at the fall.

Three files changed where the rule moved the model's outcome or the build, not a case:

.. list-table::
   :header-rows: 1

   * - file
     - line or rule
     - old
     - new
     - reason
   * - ``model/test_model.py``
     - ``test_read_reset_empties_the_fifo``, now ``test_read_reset_with_core_stopped_keeps_the_fifo``
     - WORDS 0 after 5 words kept, a read-channel reset and a restart of core_clk
     - WORDS 8: the 5 kept and 3 written after the reset, joined
     - the interface from release 1.6: the core side enters the reset only while core_clk runs
   * - ``tb/bench.mk``
     - the Verilator build, the elaborated design, the clock gate runs' file list
     - design files and bench files
     - also ``tb/wsc_reset_checks.sv``, ``tb/wsc_reset_checks_rtl.sv`` and ``-DWSC_TOP``
     - the reset checker in every bench build
   * - ``tb/bench.mk``
     - extra runs; ``LINE_MUTANTS``
     - ``config_change`` (four lanes); two lists
     - also ``read_reset_fifo`` and ``read_reset_phase +fall_phases=8`` at both levels; three lists
     - the design files already hold sign-off's twelve runs
   * - ``tools/sim.mk``
     - the four-state file list
     - design files and bench files
     - also the checker, its bind and ``-DWSC_TOP``
     - the reset checker in the four-state runs

The model's other change, a read-channel reset with core_clk stopped that leaves the core side out of
reset, reaches no release 1.5 case, since none resets the read channel with core_clk stopped.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - release 1.5's RTL
     - current RTL
   * - ``make sim``, four lanes (13 runs)
     - ``read_reset`` fails on the checker
     - 13 of 13 pass
   * - ``make sim-extra``, four lanes
     - both new cases fail on the checker, and without it on their values
     - 4 of 4 pass (0.37 s)
   * - ``make LEVEL=wsc_top_l2 sim`` (13 runs)
     - ``read_reset`` fails on the checker
     - 13 of 13 pass
   * - ``make LEVEL=wsc_top_l2 sim-extra``
     - both new cases fail on the checker, and without it on their values
     - 8 of 8 pass (0.51 s)
   * - ``make sim-four-state`` and the two new cases
     - not run
     - 13 of 13 and 2 of 2 at each level
   * - ``make sim-clock-gates``
     - not run
     - 13 of 13 and 4 of 4 at each level
   * - ``make reset_checks``, synthesized netlist
     - four lanes: ``read_reset`` and both new cases fail on the checker, 12 pass
     - 17 of 17 at four lanes, 21 of 21 at two
   * - ``make reset_checks``, layout netlist
     - not run
     - 17 of 17 at four lanes, 21 of 21 at two; both netlists of ``wsc_top`` in 20.5 s
   * - ``tb/reset_mutants.json``
     - not run
     - 12 of 12 killed at each level (169 s and 167 s)
   * - ``tb/reset_mutants.json`` without the checker, four lanes
     - not run
     - 10 killed; ``sync_one_stage`` and ``sync_asserts_at_once`` survive (11 killed before W1, where only
       ``sync_one_stage`` survived)

Release 1.5's RTL fails at the first read-channel reset of each case. At four lanes::

    ERROR reset check: the front end's core side entered the read-channel reset 0 core_clk edges after rd_rst_n fell at 4409.459 ns
    BENCH FAIL: reset check

Built without the checker, it passes ``read_reset`` at four lanes and fails the new cases on their values::

    ERROR line 230 of read_reset_phase.case: response word 1: expected 0000029c, got 00000297 (at 28319.789 ns)
    ERROR line 32 of read_reset_fifo.case: response word 1: expected 00000002, got 00000004 (at 2933.077 ns)

At two lanes the phase case fails on QUEUE_SKIPS (``expected 0000005d, got 0000004f``). A scratch copy of
the current RTL whose write pointer and write-side copy of the read pointer follow the read-channel reset
fails ``read_reset_fifo`` at both levels (``expected 0000001d, got 0000001a`` at line 30) and passes
``read_reset_phase`` and ``read_reset``.

The falls of ``read_reset_phase`` came 0.317 to 5.823 ns after a core_clk edge at 5.882 ns, and 0.275 to
6.205 ns at 6.45 ns, 24 at each level, in all eight eighths of the cycle::

    RESET CHECK rd_rst_n fell at 26918.535 ns, 5.044 ns after a core_clk edge, parts of the cycle seen 11111111

Of the mutants, ``sync_one_stage`` and ``sync_asserts_at_once`` are killed by the checker's rule on the
entry edge alone. Both move the core side's entry by one edge, which no case's outcome rests on.

What failed or went unchecked
-----------------------------

- Before the merge of main at 5e27e65 the two-lane ``core_reset`` failed on the current RTL at its STATUS
  read after a core reset that cut an update pass short (``expected 00000060, got 00000160``), on bit 8,
  the shadow-incomplete flag of review V1. The case of that merge expects the bit, and it passes.
- ``tb/line_mutants.json`` could not judge three of its mutants on the current RTL (``status_zero``,
  ``status_one``, ``late_by_three``), whose old text in ``rtl/wsc_packet.sv`` changed with STATUS bit 8.
  This run does not change that list. ``tb/power_mutants.json`` ran at both levels with the checker bound
  and passed as in release 1.5: 27 killed, 14 equivalent and 3 not built at four lanes (602 s), 28, 14 and
  2 at two lanes (614 s). ``tb/shadow_mutants.json`` was not run here.
- From 5e27e65 until ``shadow_incomplete`` moved to the extra runs (9fadbad) the design files listed 13
  bench runs, one more than sign-off takes, and the table's ``make sim`` rows count 13. At f11ede6 they
  list twelve again, and ``make sim`` and ``make sim-extra`` passed 12 and 5 runs at four lanes, 12 and 9
  at two. This run adds no run to the design files.
- The reset checker cannot run in sign-off's bench, which may not reach inside ``dut``, so sign-off's
  bench and its netlist runs go without it. ``make reset_checks`` stands in for the netlist runs.
- The layout netlists were those that the flow wrote for the current RTL at each level, given to ``make
  reset_checks`` on the command line, since this run built no layout. The target's own path, which writes
  the netlist from the layout database, was seen only to fail without one.
- ``signoff run`` was not run. The mutant lists ran through ``tb/line_mutants.py`` one mutant at a time
  with three build jobs, not through ``make line_mutants``, which takes two at a time.
- Commit 391ee43 says that a read side that goes on reading in the reset passed ``read_reset_fifo`` before
  that commit. A later check found that the earlier case already failed it, on LANE_EDGES[0] (``0xfa`` for
  ``0xf9``), so that change was not needed for the mutant.
