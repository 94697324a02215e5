Bench changes of release 1.6 for the shadow-incomplete flag (review V1)
=======================================================================

Release 1.6 adds the shadow-incomplete flag (Winnipeg-WSC interface, sections Registers and Resets). An update pass sets it when it starts, and only the write of entry 255 of a pass, a TABLE_WRITE of 256 entries answered OK or the reset of core_clk and wr_clk together clears it. While it is set STATUS bit 8 reads 1 outside a pass and SWAP is refused with status 5 INCOMPLETE. Release 1.5's bench checked one outcome that the rule moves: the two-lane ``core_reset`` cuts an update pass with a core reset and then sends SWAP, which release 1.5 accepted.

Cause and fix
-------------

The model (``model/wsc_model.py``) now keeps the flag, and ``model/gen_cases.py`` expects the SWAP after the second cut pass of the two-lane ``core_reset`` to be refused with INCOMPLETE. The lines that follow it are the same operations as before: a POLL for no pending swap, a STATUS read, a full write at the table port and a TABLE_READ of all entries. Only their expected values change. The case file was written again by ``python3 model/gen_cases.py --level wsc_top_l2``. The generator wrote every other case of both levels byte for byte as before, and no file of ``tb/`` changed.

No check was removed or widened. The refused SWAP leaves the retired table in service and the cut table in the shadow, so the two tables trade places between the table port and TABLE_READ: the write at the table port now reads the table that the first swap of this part put into service, and TABLE_READ reads the cut table, which the table port read before. Both are compared in all 256 entries, as before.

.. list-table:: Changed lines of ``tests/cases_l2/core_reset.case`` (line numbers old, new)
   :header-rows: 1

   * - line
     - operation
     - release 1.5
     - release 1.6
     - reason
   * - 271, 271
     - STATUS read after the first core reset in a pass
     - ``00000060``
     - ``00000160``
     - the pass set the flag, and the core reset keeps it
   * - 288, 288
     - ``SAY`` text
     - SWAP directly after a core reset during an update pass puts unwritten entries in service
     - SWAP directly after a core reset during an update pass is refused
     - the text named the old outcome
   * - 296, 296
     - STATUS read after the second core reset in a pass
     - ``00000040``
     - ``00000140``
     - as line 271
   * - 301, 301
     - response to SWAP
     - ``14710000`` (OK)
     - ``14715000`` (INCOMPLETE)
     - the shadow is incomplete
   * - 304, 304
     - STATUS read after the SWAP
     - ``00000060`` (table 1 active)
     - ``00000140`` (table 0 active, flag set)
     - no swap was taken
   * - 305, none
     - ``TABLE 1`` line, the expected table at the port
     - the cut table
     - removed; the ``WPG_BURST`` that follows is checked against ``TABLE 0`` of line 285
     - the table in service stays the one of line 285
   * - 308, 307
     - TABLE_READ of all 256 entries
     - the table that the swap retired
     - the cut table (111 of 256 entries differ)
     - the cut table stays in the shadow

Runs
----

Each run is the bench in Verilator at the level's core period (6.45 ns at two lanes, 5.882 ns at four). Release 1.5's RTL is commit 4cdb51e, built from its own design files in a scratch folder.

.. list-table::
   :header-rows: 1

   * - case
     - release 1.5 RTL
     - release 1.6 RTL
   * - two-lane ``core_reset``, release 1.5's file
     - passes
     - fails at line 271
   * - two-lane ``core_reset``, release 1.6's file
     - fails at line 271
     - passes
   * - ``shadow_incomplete``, four lanes
     - fails at line 59
     - passes (0.62 s)
   * - ``shadow_incomplete``, two lanes
     - fails at line 59
     - passes (0.27 s)

The failures are the STATUS reads after the first cut pass::

    ERROR line 271 of core_reset.case: response word 1: expected 00000060, got 00000160 (at 93387.225 ns)
    ERROR line 271 of core_reset.case: response word 1: expected 00000160, got 00000060 (at 93387.225 ns)
    ERROR line 59 of shadow_incomplete.case: response word 1: expected 00000160, got 00000060 (at 33125.383 ns)
    ERROR line 59 of shadow_incomplete.case: response word 1: expected 00000160, got 00000060 (at 38297.775 ns)

The first line is release 1.5's file on release 1.6's RTL, the second release 1.6's file on release 1.5's RTL, and the last two are the new case at four and at two lanes on release 1.5's RTL. With ``shadow_incomplete`` among the design files' runs, thirteen then, ``make sim`` passed at four lanes (3.65 s together) and ``make LEVEL=wsc_top_l2 sim`` at two (2.52 s), and ``make sim-extra`` passed at both levels; the case was later moved to ``make sim-extra``, since sign-off's bench takes twelve runs at most. ``shadow_incomplete``, ``pass_end_reset`` and the two-lane ``core_reset`` also passed in the four-state simulator.

New cases
---------

The new cases are new files at both levels, written by the generator, and are described in the case notes (Testbench cases, section Runs):

- ``shadow_incomplete`` runs with ``make sim-extra`` at both levels, because sign-off's bench takes twelve runs at most and the design files hold twelve. Its resets land in the middle of an entry's eight cycles and hold if the pass moves by a few cycles.
- ``pass_end_reset`` runs with ``make sim-extra`` at both levels. Its two resets must land between the write of entry 255 and the clear of the flag one edge later, and on the cycle after that clear, windows of one and two cycles on the RTL.

``tb/shadow_mutants.json`` holds 33 mutants of the new RTL lines and is run by ``make line_mutants``. At both levels 29 were killed, two are equivalent and two are listed survivors (Winnipeg-WSC testbench, section Mutants of chosen lines).

After review W2 and W10
-----------------------

Release 1.6's RTL then changed the flag again (review W2 and W10): it falls one edge after the write of entry 255, and a TABLE_WRITE sets it at its first entry and clears it after its last word when it began with the flag clear. The model and both new cases follow. ``pass_end_reset`` now resets once between the write of entry 255 and the clear (``IDLE core 2048``) and once on the first cycle after the clear (``IDLE core 2049``). ``shadow_incomplete`` adds a TABLE_WRITE of 16 entries that begins with the flag clear, and a SETTING write while its middle pass runs, which must not count as the end of that TABLE_WRITE. The two-lane ``core_reset`` did not change again.

.. list-table:: The cases on three RTLs, both levels alike
   :header-rows: 1

   * - case
     - release 1.5 (4cdb51e)
     - first flag (6402040)
     - with W2 and W10
   * - ``shadow_incomplete``
     - fails at line 59 (STATUS 0x60)
     - passes
     - passes
   * - ``pass_end_reset``
     - fails at line 27 (STATUS 0x60)
     - fails at line 27 (STATUS 0x60)
     - passes
   * - two-lane ``core_reset``
     - fails at line 271
     - passes
     - passes

On the first flag's RTL the flag falls on the edge of the write of entry 255, so the reset between the write and the next edge finds it clear::

    ERROR line 27 of pass_end_reset.case: response word 1: expected 00000160, got 00000060 (at 18949.763 ns)

Not run
-------

Sign-off was not run, so the new run has no figures of coverage, sign-off's mutants or the netlist runs yet. The four-state runs of the other cases were not repeated, since their files did not change. The time that the new mutant list adds to CI was not measured.

After review W9
---------------

Review W9 asks for a reset of core_clk and wr_clk together during a pass: STATUS must read 0 whatever the shadow holds, and the first SWAP must follow a TABLE_WRITE of 256 entries. The model could not state that outcome. It left STATUS bit 8 unknown after a joint reset in a pass, and it returned the table select to 0 before cutting the pass, so a pass into table 0 was cut in table 1. The model now cuts the pass first and then clears the flag with the rest of the table handshake, and two unit tests hold it to that.

The new case ``joint_reset_pass`` runs with ``make sim-extra`` at both levels, written by the generator. Its file is the same at both levels, and every other case file was written again byte for byte. With table 0 in service, the joint reset comes 800 cycles into a pass of copies into table 1. STATUS reads 0, the table port answers no address, TABLE_READ shows the cut shadow, and a TABLE_WRITE of 256 entries followed by SWAP puts the written table into service. On the RTL the reset found entries 0 to 99 written at both levels, inside the range of 66 to 153 that the case allows.

.. list-table:: ``joint_reset_pass`` on four RTLs, both levels alike
   :header-rows: 1

   * - RTL
     - result
   * - release 1.6
     - passes (0.09 s at four lanes, 0.07 s at two; also in the four-state simulator)
   * - release 1.5 (4cdb51e)
     - passes
   * - release 1.6, joint reset keeps the flag (scratch)
     - fails at line 37 (STATUS 0x100)
   * - release 1.6, joint reset sets the flag (``reset_to_one``)
     - fails at line 37 (STATUS 0x100)

Release 1.5 passes because it has no flag and keeps both tables through the joint reset, which is what the rule states. The failures read, at four and at two lanes::

    ERROR line 37 of joint_reset_pass.case: response word 1: expected 00000000, got 00000100 (at 13338.335 ns)
    ERROR line 37 of joint_reset_pass.case: response word 1: expected 00000000, got 00000100 (at 14426.325 ns)

A scratch run of ``tb/shadow_mutants.json`` with this case alone killed ``reset_to_one`` and ``incomplete_every_opcode`` of the 33 mutants at four lanes (460 s), and the same two at two lanes, where they and the two listed survivors were run. Both are killed by ``shadow_incomplete`` too, so the list's verdicts do not change, and it was not run again with ``make line_mutants``. ``make sim`` and ``make sim-extra`` passed at both levels after the change.

Not placed
~~~~~~~~~~

Two checks that reviews W10 and W2 ask for, and one that would kill ``set_at_first_read``, need a core reset before the response of a command, which the bench cannot place, since a ``RESET`` line directly after a ``CMD`` fails the run (``CMD without its RSP``):

- A TABLE_WRITE of 16 entries cut after its last word must set the flag and refuse SWAP (W10). Only this case tells ``first_write_never`` from the RTL.
- A TABLE_WRITE of 256 entries cut after its 256th word must keep the flag set (W2).
- A core reset between the edge on which a pass starts and the read of entry 0 tells ``set_at_first_read`` from the RTL.

A scratch copy of the bench let ``IDLE`` and ``RESET core`` follow an open ``CMD``, and a reset that met no response dropped the command. With it, both cut TABLE_WRITEs left bit 8 set and SWAP refused on the RTL, with their last three entries unwritten, and failed on ``first_write_never`` (STATUS 0x060 for 0x160). ``CMD`` UPDATE, ``IDLE core 3`` and ``RESET core`` failed on ``set_at_first_read`` the same way, while ``IDLE core 2`` came before the pass started and ``IDLE core 4`` after the mutant's set. The two mutants stay listed survivors until the bench takes that change.

Commands cut by a core reset (reviews W2 and W10)
-------------------------------------------------

The rule that the first entry of a TABLE_WRITE sets the flag, and the set on the edge on which a pass
starts, are seen at the ports only through a core reset inside a command, before its response. The bench
refused any line after an open ``CMD`` but its ``RSP``, so no case could place that reset, and
``first_write_never`` and ``set_at_first_read`` stayed listed survivors. The bench now lets ``IDLE core``
and ``RESET core`` or ``corewr`` follow an open ``CMD``. The reset closes a command whose response has not
begun. A response that came whole before it still needs its ``RSP``, and a reset in the middle of a
response fails the run. ``tb/wsc_tb_l2.sv`` was written again by ``scripts/level_copy.py``.

.. list-table:: Changed lines of ``tb/wsc_tb.sv`` (line numbers new)
   :header-rows: 1

   * - line
     - before
     - after
     - reason
   * - 785
     - none
     - ``bit answered;``
     - notes whether the response came before the reset
   * - 794, 795
     - none
     - ``if (command_open && response_partial > 0) mismatch("core reset in the middle of the response to the open CMD");``
     - a response cut by the reset is never a valid outcome
   * - 798 to 801
     - ``reset_pulse(domain, cycles);``
     - ``answered = response_lengths.size() > 0;``, ``reset_pulse(domain, cycles);``, ``if (!answered) command_open = 1'b0;``
     - the reset closes a command that it cut, and keeps one that was answered open for its ``RSP``
   * - 850 to 859
     - none
     - ``may_cut_command()``, true for ``IDLE core``, ``RESET core`` and ``RESET corewr``
     - the lines that may follow an open ``CMD``
   * - 1034
     - ``if (operation != "RSP" && command_open)``
     - ``if (operation != "RSP" && command_open && !may_cut_command())``
     - any other line after an open ``CMD`` still fails with ``CMD without its RSP``

Every run of ``make sim`` and ``make sim-extra`` passed at both levels with the changed bench before any
case was added (12 and 6 runs at four lanes, 12 and 10 at two), with no case file changed. Scratch cases
showed the rule failing: a TABLE_READ ``CMD`` or ``IDLE rd`` after an open ``CMD``, and ``CMD``, ``IDLE
core 1``, ``END`` failed with ``CMD without its RSP``; a core reset 20 cycles after a TABLE_READ of 256
entries failed with ``core reset in the middle of the response to the open CMD``; and an ``RSP`` after a
reset that met no response failed with ``RSP without a CMD before it``.

The model takes the last eight words of a cut TABLE_WRITE as unknown where they would change an entry,
since how many reach the table before the reset is not fixed at the ports. A unit test holds it to that,
and fails on a model that writes every word taken and on one whose cut write leaves the flag clear.

The new case ``cut_commands`` is the same file at both levels, written by the generator, and runs with
``make sim-extra``. Every other case file was written again byte for byte.

.. list-table:: ``cut_commands``, both levels alike
   :header-rows: 1

   * - RTL
     - result
   * - release 1.6
     - passes (0.16 s at four lanes, 0.14 s at two)
   * - release 1.6 with ``first_write_never``
     - fails at line 31, the STATUS read after the cut TABLE_WRITE of 16 entries
   * - release 1.6 with ``set_at_first_read``
     - fails at line 98, the STATUS read after the cut UPDATE

::

    ERROR line 31 of cut_commands.case: response word 1: expected 00000160, got 00000060 (at 7132.825 ns)
    ERROR line 98 of cut_commands.case: response word 1: expected 00000140, got 00000040 (at 58423.865 ns)

The UPDATE's reset rests on a window of one cycle of the RTL's command timing. ``IDLE core 3`` after the
``CMD`` puts it 0.5 ns after edge P + 3, counted from the edge P that took UPDATE, after the pass starts
and the response is taken on P + 3 and before entry 0 is read on P + 4. With ``IDLE core 2`` no response
came and the ``RSP`` failed, and with ``IDLE core 4`` the case passed on the RTL but no longer tells the
mutant apart.

``tb/shadow_mutants.json`` now adds ``cut_commands`` to every mutant that names its own list of every
bench run (the two equivalent ones and the two survivors), and ``set_at_first_read`` and
``first_write_never`` lose their survivor marks. ``make line_mutants LINE_MUTANTS=tb/shadow_mutants.json
TB_JOBS=2`` then passed at both levels:

.. list-table::
   :header-rows: 1

   * - level
     - before
     - after
   * - four lanes
     - 29 killed, 2 equivalent, 2 survivors
     - 31 killed, 2 equivalent (304 s)
   * - two lanes
     - 29 killed, 2 equivalent, 2 survivors
     - 31 killed, 2 equivalent (344 s)

Both former survivors failed only ``cut_commands`` of their 15 runs, at the lines above.

Scratch copies of the case that read back the whole cut write found its last three entries unwritten at
both levels, for the write of 16 and for the one of 256, against the eight that the case leaves unread.

Not run
~~~~~~~

Sign-off and the four-state simulator were not run on the new case, and the other lists of chosen lines
were not run again, since no RTL line changed. A cut TABLE_WRITE with the flag set before it, a reset in
the middle of a write, and resets on the edges around the 256th write's arrival at the table are not
placed. The cut 256-entry write was not run on ``first_write_never`` by itself, because the run stops at
the cut 16-entry write.

Line mutant list of release 1.5
-------------------------------

Three mutants of ``tb/line_mutants.json`` (the STATUS bit 7 list) edit the status word of ``rtl/wsc_packet.sv``, whose text changed with STATUS bit 8. Their edits could no longer be applied, so ``make line_mutants`` failed on that list. Each edit now matches release 1.6's line and makes the same change to bit 7 (and, for ``late_by_three``, to bit 3) as before; bit 8 is left as the RTL forms it, with the delayed bit 3 in ``late_by_three``. No mutant was added, removed or marked otherwise.

.. list-table::
   :header-rows: 1

   * - mutant
     - old text matched
     - new text matched
   * - ``status_zero``, ``status_one``
     - ``{24'b0, power_limited, table_loaded,``
     - ``~update_running, power_limited, table_loaded,``
   * - ``late_by_three``
     - ``assign status_word = {24'b0, power_limited, ...}``
     - ``assign status_word = {23'b0, shadow_incomplete & ~update_running, power_limited, ...}``, with ``~running_delay[2]`` in the mutant

``make line_mutants LINE_MUTANTS=tb/line_mutants.json`` then gave 12 killed of 12 at both levels (84 s and 83 s), as in release 1.5.

Core reset with rd_clk stopped
------------------------------

Sign-off's mutant check on release 1.6 left a survivor at both levels, ``rtl/wsc_reset_sync.sv:12:
u_front_rd_core_reset_sync.stage2 is never reset``. That instance takes the core reset alone onto rd_clk
and resets the input FIFO's write pointer, its input register and the write side's copy of the read
pointer. With rd_clk running, a second stage without reset still falls one rd_clk edge after the first, so
the write pointer returns to zero one edge later and nothing differs at the ports. With rd_clk stopped it
never falls, and the write pointer keeps its value while the read side returns to zero, so the read side
takes old words from the FIFO. No case could show this, because the bench always ran rd_clk.

Cause and fix
~~~~~~~~~~~~~

The bench now stops and restarts rd_clk as it does core_clk and wr_clk. ``tb/wsc_tb_l2.sv`` was written
again by ``scripts/level_copy.py``.

.. list-table:: Changed lines of ``tb/wsc_tb.sv`` (line numbers new)
   :header-rows: 1

   * - line
     - before
     - after
     - reason
   * - 30
     - none
     - ``logic rd_clock_on = 1'b1;``
     - the state of the new clock switch
   * - 121, 122
     - a stopped core_clk or wr_clk rests low
     - a stopped clock rests low
     - the comment named two clocks
   * - 148 to 152
     - ``rd_clk = ~rd_clk;`` on every half period
     - the same inside ``if (rd_clk || rd_clock_on)``
     - rd_clk completes its high phase, rests low and restarts on its own grid, as the other two do
   * - 833 to 840
     - ``CLOCK takes wr or core and on or off``
     - ``rd`` accepted; ``CLOCK rd off`` fails while ``stream_busy``
     - a stream stopped half driven would hang ``STREAM_WAIT`` and ``END``
   * - 845, 846
     - none
     - ``else if (tokens[1] == "rd") rd_clock_on = (tokens[2] == "on");``
     - the switch itself
   * - 861 to 867
     - none
     - ``needs_rd_clock()``, true for ``STREAM``, ``IDLE rd`` and ``RESET rd``
     - the lines that wait for rd_clk
   * - 1060 to 1063
     - none
     - ``mismatch("%s needs rd_clk, which is stopped")`` when ``needs_rd_clock()``
     - they fail at once instead of hanging, as for core_clk

With the changed bench and no case changed, ``make sim`` and ``make sim-extra`` passed at both levels (12
and 7 runs at four lanes, 12 and 11 at two). Scratch cases showed the new rules failing::

    ERROR line 1 of bad_value.case: CLOCK takes wr, core or rd and on or off (at 74.425 ns)
    ERROR line 2 of stream_stopped.case: STREAM needs rd_clk, which is stopped (at 74.425 ns)
    ERROR line 2 of idle_stopped.case: IDLE needs rd_clk, which is stopped (at 74.425 ns)
    ERROR line 2 of reset_stopped.case: RESET needs rd_clk, which is stopped (at 74.425 ns)
    ERROR line 2 of off_in_stream.case: CLOCK rd off while a STREAM is still being driven (at 74.425 ns)

A scratch case that stops rd_clk, resets the core, restarts rd_clk and streams four words passed.

The model takes no word and no read-channel reset while rd_clk is stopped, and after a core reset in that
time it holds the read-channel side in reset until rd_clk has restarted. The generator then writes
``IDLE rd 4`` after ``CLOCK rd on``. Four unit tests hold it to that, and fail on scratch models that take
words with rd_clk stopped, that let words in before the read side leaves the reset, or whose reset keeps
the words before it.

The new case ``core_reset_rd_stopped`` runs with ``make sim-extra`` at both levels, written by the
generator (Testbench cases, section Runs). Every other case file was written again byte for byte.

Runs
~~~~

.. list-table:: ``core_reset_rd_stopped`` and the line mutant, both levels alike
   :header-rows: 1

   * - RTL or check
     - four lanes
     - two lanes
   * - release 1.6
     - passes (0.03 to 0.06 s)
     - passes (0.04 s)
   * - scratch copy, ``u_front_rd_core_reset_sync`` without the reset of ``stage2``
     - fails at line 30 (WORDS 5 for 0); every other run passes
     - fails at line 30 (WORDS 5 for 0); every other run passes
   * - ``make line_mutants LINE_MUTANTS=tb/reset_mutants.json``, before
     - 12 killed of 12
     - 12 killed of 12
   * - the same, after
     - 13 killed of 13 (152 s)
     - 13 killed of 13 (135 s)

::

    ERROR line 30 of core_reset_rd_stopped.case: response word 1: expected 00000000, got 00000005 (at 2974.251 ns)
    ERROR line 30 of core_reset_rd_stopped.case: response word 1: expected 00000000, got 00000005 (at 3783.825 ns)

The new mutant ``rd_core_sync_stage2_not_reset`` adds a copy of the synchronizer without the reset of
``stage2`` and points the instance line of ``u_front_rd_core_reset_sync`` at it, so that no other instance
changes. The two-lane top is a generated copy, so at that level the edit must name ``rtl/wsc_top_l2.sv``.
``tb/line_mutants.py`` applied a mutant's four-lane edits at every level, and a run of the earlier script
at two lanes ended with ``rtl/wsc_top.sv is not a design file``. It now takes the edits from the mutant's
``levels`` entry where one is given.

Sign-off's own mutant stays a survivor. Sign-off's bench holds twelve runs, the design files have no room,
and this case runs outside them, in ``make sim-extra`` and ``make line_mutants``.

Not run
~~~~~~~

Sign-off was not run. The four-state simulator, ``make sim-clock-gates`` and ``make reset_checks`` were not
run on the new case. The other lists of chosen lines were not run again after the change to
``tb/line_mutants.py``, whose output is unchanged for mutants without edits under ``levels``. A stop of
rd_clk in the middle of a stream, a restart inside the core reset and a core reset with the write pointer
at other values are not placed.
