Statistics SRAM accesses in the workload
========================================

Each lane's statistics bank keeps its entries in two macros, ``u_lo`` and ``u_hi``, which take the same accesses. Port B reads the entry of an edge or of a host read, and port A writes the new entry of an edge or CLEAR's zero. Since release 1.3 the bank skips the read of the edge of cycle c when the edge of cycle c - 1 or c - 2 had the same address, and its write when the edge of cycle c + 1 has it (Winnipeg-WSC plan, section Function). The S10 record gives each bank macro 499 writes and 257 reads in the workload. Read as 256 readout reads and a single edge read for 1,394 edges, beside 243 edge writes, the figures looked too low for those rules, so we counted the accesses by cause in a simulation.

The run
-------

``scripts/sram_access_count.py`` builds the bench on the RTL in Verilator with the options of ``make sim``, with ``tb/sram_access_monitor.sv`` bound into every ``wsc_stats_bank`` and into ``wsc_packet``, and runs the case ``workload`` with seed 1 and the core period of 6.45 ns, as sign-off's activity run does. The design and bench files are those of commit 6f6949b, which the current head carries unchanged:

::

    python3 scripts/sram_access_count.py --root EXPORT_OF_6f6949b --work BUILD --json BUILD/workload_accesses.json

The monitor counts an access at each rising edge of a port's clock pin at which the kit's operation table gives a read or a write, from the pins of ``RM_IHPSG13_2P_256x32_c2_bm_bist`` itself. Its enables are active high. The bank ties the wrapper's ``a_write`` high, so ``A_WEN`` is high and ``A_REN`` low, ``B_WEN`` is tied low, and ``B_MEN`` and ``B_REN`` are both the bank's read enable. The cause comes from the bank's own signals at the same clock edge:

- edge read: ``edge_valid`` with neither entry compare hit;
- readout read: ``host_read`` with ``host_select``, not issued by the update unit; update read: the same, issued by it;
- CLEAR write: ``host_clear``; edge write: ``update_valid`` without ``write_deferred``;
- any other access counts as unexplained.

The monitor also traces the cycle and address of every edge that enters a bank, and the script predicts the reads and writes from that sequence by the skip rules alone. It fails unless every access has a cause, edge reads plus read skips and edge writes plus write skips each equal the edges that entered the bank, the counts equal the prediction, and they match the case's expected LANE_EDGES, its STATS_READ entry counts of the lane and 256 writes per CLEAR.

Result
------

All eight bank macros gave the same counts, and seeds 2 to 6 gave them too:

::

    PASS sram_access_count: 8 macros, case workload; g_lane[0].u_bank.u_hi took 1 edge, 256 readout and 0 update
    reads, 256 CLEAR and 243 edge writes, as the skip rules and the case predict

.. list-table:: Accesses of each bank macro in the workload
   :header-rows: 1

   * - cause
     - counted
     - predicted
     - S10 record
   * - edges entering the bank
     - 1,394
     - 1,394 (LANE_EDGES)
     -
   * - edge reads (read skips)
     - 1 (1,393)
     - 1
     -
   * - readout reads (STATS_READ)
     - 256
     - 256 entries of the lane
     -
   * - update reads
     - 0
     - 0 (no UPDATE)
     -
   * - port B reads
     - 257
     - 257
     - 257
   * - CLEAR writes
     - 256
     - 256
     -
   * - edge writes (write skips)
     - 243 (1,151)
     - 243
     -
   * - port A writes
     - 499
     - 499
     - 499
   * - unexplained
     - 0
     -
     -

The skip rules explain the counts, and the RTL does what the plan says. In the 2T tone every lane sees one address (lanes 0 and 2 entry 176, lanes 1 and 3 entry 160). Words arrive on rd_clk at 7.57 ns, 0.85 a core cycle, so a lane's edges come in runs of consecutive cycles broken by single idle cycles. Of the 1,393 steps between successive edges of a lane, 1,151 have no idle cycle and 242 have one, and none has two or more. After a single idle cycle the edge of c - 2 has the same address, so the read is skipped and the forwarding mux supplies the entry, and only the first edge of the stream reads. Every edge before an idle cycle writes, 242 of them, and so does the last edge: 243. In lane 0 the edges enter in cycles 334 to 337 and 339 to 343, with 338 and 344 idle. Port B reads in cycle 334 only, and port A writes at the end of cycles 339 and 345 for the edges of 337 and 343, and last at 1,971 for the edge of 1,969.

Activity and the power check
----------------------------

``scripts/power_breakdown.py`` took a port's accesses as its memory enable's static probability in sign-off's activity times the cycles of the window. That gives 0.0595704 x 8,376.5 = 499.0 for ``A_MEN`` and 0.0306806 x 8,376.5 = 257.0 for ``B_MEN``. This is the number of cycles with the enable high, so it is the access count, because the enables change only at clock edges in the bench run without delays. Half the toggle count would give pulses instead. ``A_MEN`` makes 488 transitions, 244 pulses, because the 256 CLEAR writes are one pulse. ``B_MEN`` makes 514, and 257 pulses happen to equal its reads because no two reads fall on consecutive cycles. The S10 counts are therefore right.

The power check prices a macro port by its clock pin. At every rising edge it charges the Liberty energy of the ``when`` state of the port's enables (33.45 pJ for a write, 26.01 pJ for a read, 0.50 pJ for the idle state with ``A_WEN`` high), weighted by the state's probability. The timer works that probability out from the enables' static probabilities, taking every pin as independent. Input pin toggles and leakage add a little. On port A, with ``A_WEN`` and ``A_REN`` tied, this gives 0.0596, which is right. On port B it gives the read state 0.0306806 squared (0.00094), although ``B_MEN`` and ``B_REN`` are one net in the routed DEF, so the 257 reads are priced as 7.9. A one-macro probe in OpenSTA with ``B_MEN`` and ``B_REN`` on one net showed this directly. Its internal power at enable probabilities 0.0307, 0.1, 0.5 and 1 (0.612, 0.651, 1.626 and 4.639 mW) fits a + 0.047 d + 3.985 d^2 mW exactly, and 3.985 mW is (26.006 - 0.302) pJ at 155.04 MHz.

``scripts/power_breakdown.py`` now counts the accesses of each port from the probability of its read and write states, with the pins on one DEF net taken together. It adds a column ``B read, one net`` that prices the reads that way, and a line for the change that this makes over all clock states. With ``--accesses`` it takes the causes from the counter's JSON, and it stops if their totals differ from the activity's by more than half an access. On run S10's files:

::

    before  g_lane[0].u_bank.u_lo  0.309  0.000  0.004  0.094  0.407  499 / 257  0.36 / 0.18
    after   g_lane[0].u_bank.u_lo  0.309  0.000  0.004  0.124  0.094  0.407  499 / 257  256 + 243 / 256 + 1  0.174 / 0.0007
    ... Over all clock states of the bank macros' ports, taking the pins of one net together adds 0.948 mW
    to sign-off's total of 31.848 mW.

What the S10 record got wrong
-----------------------------

- The counts of 499 writes and 257 reads are right. Its 0.36 and 0.18 per edge include CLEAR's 256 writes and the readout's 256 reads, however. Counting edge accesses alone, a bank macro takes 0.174 writes and 0.0007 reads per edge.
- The macro power in the record (0.41 mW a bank macro, against 1.45 mW in run P0) is sign-off's figure, which prices port B reads at the square of the enable's probability. With the counted reads a bank macro draws about 0.53 mW in S10, and by the same arithmetic on P0's 2,418 reads about 2.27 mW in P0. Sign-off's 31.85 mW is then about 0.95 mW low and P0's 75.55 mW about 6.5 mW low. These corrected figures are our estimates from the typical Liberty of the macro, not sign-off figures, and the goal ``power_mw`` at most 68.0 is met either way.

Checks seen to fail, and what was not checked
---------------------------------------------

- With ``--enable-level 0`` the monitor takes the enables as active low, and the counter rejects its own counts: ``FAIL sram_access_count: 56 problems, first: g_lane[0].u_bank.u_lo: 8120 port b writes, which no cause explains; ... edge reads 0 + read skips 1393 != 1394 edges entering the bank``.
- Given a count file with one edge write added to lane 2's ``u_lo``, ``power_breakdown.py`` stopped with ``the activity gives 498.99 writes and 257.00 reads, ... counts 500 and 257``.
- The counts come from the RTL. Sign-off's activity comes from its bench run on the netlist, and the two agree to 0.01 access on every bank macro.
- The workload issues no UPDATE, so its update reads are zero. The other ten cases of the bench passed the same checks on the same build, among them ``calibration`` with 1,024 update reads a bank macro (four passes) and 4,263 edge reads on many addresses. In the six cases that clear or read the edge counters more than once, LANE_EDGES was not compared.
- The address and data pins' energies also have ``when`` conditions that the timer evaluates with independent pins (``B_ADDR`` under ``(B_WEN | B_REN) & B_MEN``). They are left as sign-off takes them.
- ``make power_breakdown`` does not pass ``--accesses``, and ``runs/s10_power.txt`` was not regenerated.
