Run P0: power at the workload and at idle
=========================================

Release 1.2's routed layout (``build/wsc_top/final.def``, SHA-256 1da46619..., commit f2e1034 rebuilt) was judged by sign-off's power check alone, twice, with ``-j 4``:

- ``signoff run signoff/wsc_top.toml --only power --out build/signoff/p0``: the locked ``workload`` run, the same analysis and activity as sign-off's ``power_mw`` in run S9. It gave 75.551 mW, as S9 did.
- ``signoff run signoff/wsc_top_idle.toml --only power --out build/signoff/p0_idle``: the ``idle`` run (tests/cases/idle.case) with the window from 5 to 25 us, inside its 4,000 idle core cycles. The block is configured as for the workload and measuring, every clock runs, and no word arrives. It gave 70.678 mW.

Both are at the typical corner (1.20 V, 25 C) with extracted parasitics, as sign-off computes power. ``scripts/power_breakdown.py`` grouped each run's instance table; its full output is ``runs/p0_power.txt``.

By group
--------

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - workload (mW)
     - idle (mW)
   * - register cells
     - 7,528
     - 43.78
     - 49.43
   * - clock network (tree buffers, skew taps, clock muxes, lane gates)
     - 1,245
     - 16.38
     - 20.58
   * - SRAM macros
     - 10
     - 11.64
     - 0.63
   * - combinational logic
     - 50,216
     - 3.71
     - 0.01
   * - spares
     - 1,620
     - 0.007
     - 0.007
   * - decap and fill (leakage)
     - 75,533
     - 0.034
     - 0.034
   * - total
     - 136,152
     - 75.55
     - 70.68

Leakage is 0.047 mW in all. Switching power is 12.74 mW at the workload, 9.09 mW of it in the clock network, so signal nets draw 3.65 mW.

SRAM macros
-----------

Each bank macro draws 1.45 mW: port A writes 1.02 mW, port B reads 0.34 mW, and 0.10 mW in its pins and idle clock. The two table macros draw nothing, because the workload addresses no table entry from the write pulse generator. The workload has 1,394 edges in each lane, and each bank macro sees 1,650 writes (1.18 per edge: one for each edge, and CLEAR's 256) and 2,418 reads (1.73 per edge: one for each edge, and 1,024 for the readout, because STATS_READ of any lane reads every bank). Port power is each clock state's Liberty energy (33.4 pJ for a write, 26.0 pJ for a read) times the clock rate and the state's probability, with the enables taken as independent, as the timer takes them.

By unit
-------

A cell without a unit's name counts in the unit of the first named cell that it drives. The clock network's power is shared among the units of the registers and macros below each clock cell.

.. list-table::
   :header-rows: 1

   * - unit
     - workload (mW)
     - of it, clock share
     - idle (mW)
   * - input FIFO
     - 6.21
     - 1.75
     - 6.12
   * - delay line
     - 11.24
     - 2.65
     - 10.47
   * - classifier
     - 5.18
     - 1.17
     - 4.78
   * - dispatch
     - 2.60
     - 0.61
     - 2.39
   * - lanes 0 to 3, each
     - 2.28 to 2.35
     - 0.47 to 0.53
     - 4.35 to 4.60
   * - stats banks 0 to 3, each (with their macros)
     - 5.89 to 6.08
     - 0.82 to 0.94
     - 2.92 to 3.04
   * - update
     - 6.83
     - 1.78
     - 6.80
   * - table port
     - 0.66
     - 0.34
     - 0.66
   * - edge timing tables
     - 0.12
     - 0.12
     - 0.12
   * - packet
     - 9.46
     - 2.37
     - 9.42

The largest register words at the workload are the delay line's history (1,024 bits, 7.21 mW, each bit changing at 6.4 MHz), the FIFO words (576 bits on rd_clk, 3.06 mW), the dispatcher's lane samples and the classifier's edge samples (192 bits each, 1.48 and 1.41 mW). 1,815 register bits change less than once in 10 us and draw 11.95 mW.

The three largest contributors
------------------------------

1. Register clock pins, 43.78 mW. Every register but the lanes' pipelines is clocked on every cycle of its clock, and a scan flop draws about 5.8 uW at 155 MHz from its clock pin whether or not its value changes. The delay line shifts all 16 words of its history with every word taken, and the update unit, the packet unit's configuration and counters and the lanes' configuration copies hold their values for the whole workload.
2. The clock network, 16.38 mW. 1,245 tree buffers, skew taps and clock muxes drive about 7,500 register clock pins and the ten macros at the full rate, and 9.09 mW of it is the switching of clock wires and pins. Only the four lanes have clock gates.
3. The bank macros, 11.64 mW. Every edge costs a 33.4 pJ write and a 26.0 pJ read in two macros. The workload's 2T tone reaches only two entries (addresses 160 and 176), so a lane's edge often follows an edge of the same entry one or two cycles before; the read of such an edge is then replaced by the forwarding mux, and the earlier edge's write is overwritten one cycle later.

Idle power is 70.68 mW, 94% of the workload's. Idle has no SRAM access and no data switching, but the lanes' clock gates stay open while measuring, so the lanes draw twice what they draw at the workload, in which the readout keeps measurement stopped for most of the run.

The plan's section Power lists the changes that follow (Winnipeg-WSC plan, section Power).

What was not checked
--------------------

The power check counts no glitches. The breakdown by unit assigns unnamed cells by their first named load, which can put a shared buffer in the wrong unit. The idle window was not run at the slow or fast corner.
