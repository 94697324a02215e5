Winnipeg-WSC plan
=================

Winnipeg-WSC is the adaptive write-strategy calibration engine of a recordable Blu-ray drive controller. It measures how far each written edge sits from where the PRML detector expects it, keeps statistics per edge class and trial setting, and steps the write strategy and the laser power to close the error. The samples and decisions come from the read channel on the read clock, the edge timing table is read by the write pulse generator on the write clock, and firmware drives the block through packets on the core clock.

The block is one flat level, ``wsc_top``, in IHP SG13G2 at a 170 MHz core clock (155 MHz up to release 1.3). The number of edge lanes is the parameter ``LANES`` (planned 4, accepted 2 to 4, default 4). The RTL takes the default from the macro ``WSC_LANES`` when it is defined, so that the two-lane build needs no parameter override.

Ports, packets and registers are defined in the interface note (Winnipeg-WSC interface). This document covers the function, the pipeline, memories, clocks and resets, the floorplan and the clock plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - function
   * - input FIFO
     - ``wsc_sample_fifo``
     - rd_clk to core_clk
     - 8 words of 72 bits (64 sample bits, 8 decisions), Gray pointers
   * - delay line
     - ``wsc_delay_line``
     - core_clk
     - aligns samples with decisions by L bits, fills after a restart
   * - classifier
     - ``wsc_classifier``
     - core_clk
     - finds and classifies the edges of each word
   * - dispatcher
     - ``wsc_dispatch``
     - core_clk
     - hands edges to the lanes, queues and skips at two lanes
   * - edge lane
     - ``wsc_lane`` (x LANES)
     - core_clk
     - path metrics, edge shift metric and its square
   * - statistics bank
     - ``wsc_stats_bank`` (x LANES)
     - core_clk
     - count, sum and sum of squares per entry, read-modify-write of two SRAMs
   * - update
     - ``wsc_update``
     - core_clk
     - means, edge timing steps, laser power, shadow table writes, swap request
   * - table port
     - ``wsc_table_port``
     - wr_clk
     - serves entries, takes swaps in write gaps
   * - packet interface
     - ``wsc_packet``
     - core_clk
     - commands, registers, counters, readout

Wrappers keep technology cells out of the functional RTL: ``wsc_sram_2p`` (the SRAM macro), ``wsc_clock_gate`` (sg13g2_slgcp_1 with its scan enable), ``wsc_sync`` (two-flop synchronizer), ``wsc_reset_sync`` (asynchronous assertion, synchronous release, bypassed by ``test_mode``) and ``wsc_clock_mux`` (test clock select at each clock root).

Size
----

The first synthesis of the complete RTL (commit daf2197, slow corner) gave these figures at each lane count. We build four lanes, the planned value, since it is the only count that takes every edge of a 16x stream.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - logic cells
     - registers
     - cell area (um2)
   * - 4
     - 48,341
     - 46,418
     - 7,528
     - 755,484

The plan estimated about 105,000 cells at four lanes and 68,000 at two. The design is under half of that with every unit of the plan built, mainly because the edge lane needs no squarer for each error sample: an inverted decision moves five targets by known tap values, so De and Dl follow from six products of folded errors and taps (6,700 cells a lane with its bank, against 18,500 planned). Two lanes would move the count further from the estimate and would skip edges above 8x, so we neither pad the design nor reduce the lane count. The outline is derived from these figures (Winnipeg-WSC floorplan, section Outline).

The size is therefore stated from the built design, not from the estimate. At RTL freeze the four-lane design synthesizes to 48,994 cells (47,155 of them logic cells), as sign-off counted them in runs S4 and S7, and the sign-off limits set the ceiling at 100,000 cells, twice that figure, in place of the earlier ceiling of twice the estimate. Release 1.3's RTL, with the clock gates of section Power, synthesizes to 44,932 cells (43,722 logic cells, 7,513 registers) by sign-off's count in run S10, under the same ceiling. The outline fixed at freeze becomes a goal of its own: a bounding box of at most 3,479,131 um2 (2830.08 x 1229.34 um), which the specification's 7 mm2 bound contains.

Function
--------

This section is exact. The reference model (``model/``) follows it, and the testbench compares the block with the model.

Alignment
~~~~~~~~~

Decision p (p = 8w + k for bit k of word w) belongs with sample p - L. The delay line keeps the current word and the 16 words before it. With L = 8W + S (W = L >> 3, S = L & 7), aligned sample k of word j is sample k - S of word j - W when k >= S, else sample 8 + k - S of word j - W - 1.

Words are counted from a restart, which is a read-channel reset, a core reset or a LATENCY write. Words j = 0 to W of a restart are dropped and counted in DISCARDED_WORDS. Word j = W + 1 is aligned word m = 0, and so on. Every word taken from the FIFO counts in WORDS.

Below, b[p] and y[p] are the decision and the aligned sample at bit p of the aligned stream, p = 8m + k, with samples signed 8-bit.

Edges
~~~~~

There is an edge at p when b[p] differs from b[p - 1] (p >= 1). It is leading when b[p] = 1 (a mark starts) and trailing when b[p] = 0.

- The preceding run is Lp = p - q, where q is the previous edge. The first edge after a restart has no preceding run; it is never dispatched or counted, but it starts the next edge's run.
- The following run is Lf = q' - p for the next edge q', taken as 5 when b[p] to b[p + 4] are all equal.
- A run length L falls into bin min(L, 5) - 2: 2T, 3T, 4T, 5T and longer.
- A leading edge has mark run Lf and space run Lp. A trailing edge has mark run Lp and space run Lf.
- The class is {side, mark bin[1:0], space bin[1:0]}, side 1 for trailing, so class = 16 side + 4 mark bin + space bin.
- The entry address is {setting[2:0], class[4:0]}, with the SETTING register as it is when the edge is released.

Edges of aligned word m (8m <= p <= 8m + 7) are released when aligned word m + 1 arrives. Edges of aligned word 0 are never released. A released edge with Lp = 1 or Lf = 1 is skipped and counted in SHORT_RUN_EDGES. The others are dispatched in order of position. Since every dispatched edge is at least two bits after the one before, a word has at most four of them. Edges are released, counted and dispatched only while measuring, which is judged in the cycle in which word m + 1 arrives. So the edges of the last word before STOP are measured if the stream resumes after a new START without a restart, and the edges of the last word before a restart are never released.

The window of an edge at p is the decisions b[p - 5] to b[p + 4] and the samples y[p - 1] to y[p + 4], all within aligned words m - 1 to m + 1.

Dispatch
~~~~~~~~

With four lanes, the k-th dispatched edge of a word (k = 0 to 3) goes to lane k one cycle after it is released, so a word of four edges is taken in one core cycle.

With two or three lanes, dispatched edges enter an eight-entry queue in order. In each cycle the queue first gives its oldest entries, one per lane, lane 0 taking the oldest; then the new edges of the cycle are appended in order while there is room, and any that find the queue full are skipped and counted in QUEUE_SKIPS. The queue empties on STOP without skipping.

An edge is taken by a lane in the cycle it reaches it. LANE_EDGES[k] counts them, and SPAN_CYCLES counts the core cycles from the first edge taken by any lane after a CLEAR or core reset to the last, both counted.

Edge lane
~~~~~~~~~

Three hypotheses are formed from the window decisions: the detected sequence b, the sequence with the edge one bit earlier (b[p - 1] inverted), and the sequence with the edge one bit later (b[p] inverted). For each hypothesis h and each sample n = p - 1 to p + 4, the target is

    t_h[n] = c0 (b_h[n] + b_h[n - 4]) + c1 (b_h[n - 1] + b_h[n - 3]) + c2 b_h[n - 2] + offset

with decisions as 0 or 1, taps c0, c1, c2 signed 8-bit and offset signed 10-bit. The path metric of h is

    P_h = sum over n = p - 1 to p + 4 of (y[n] - t_h[n])^2

giving P0 (detected), Pe (earlier) and Pl (later). Targets fit 12 bits signed, errors 12 bits signed, squares 21 bits and path metrics 24 bits, so no intermediate value wraps.

- De = Pe - P0 and Dl = Pl - P0. An edge with De < 0 or Dl < 0 is counted in LANE_NEGATIVE[k] and still accumulated.
- The edge shift metric is x = De - Dl (= Pe - Pl). It is shifted right arithmetically by SHIFT (0 to 7 bits, rounding toward minus infinity), then limited to -2047 to +2047. An edge whose shifted metric lay outside that range is counted in LANE_SATURATED[k].
- The lane passes x (12 bits signed), x^2 (22 bits) and the entry address to its statistics bank.

A negative x means that the written edge is early.

Statistics bank
~~~~~~~~~~~~~~~

Each entry holds count (10 bits), sum (22 bits signed) and sum of squares (32 bits), in two macros: lo = {count, sum}, hi = sum of squares. For each edge the bank adds one to the count, x to the sum and x^2 to the sum of squares. When the count before the update is 1023, all three fields are first halved (count and sum of squares shifted right logically, sum arithmetically) and then the edge is added, so the count becomes 512. With x limited to 2047 in size and the count to 1023, no field overflows.

The read-modify-write takes one edge per cycle and never stalls. An edge that enters in cycle c is read on port B at the end of c, its read data is registered at the end of c + 1, and in c + 2 the new value is formed and written on port A at the end of c + 2. The old value is the result of the edge of cycle c - 1 in the lane if that edge had the same address, else the result of the edge of cycle c - 2 if that one had the same address, else the registered read data. The SRAM has no collision logic, and the read of edge c meets the write of edge c - 2 on one clock edge, so this forwarding is what keeps consecutive edges of one class correct.

From release 1.3 the bank skips the accesses whose effect is replaced. The read of edge c is skipped when the edge of cycle c - 1 or c - 2 has the same address, since the forwarding mux replaces its data. The write of edge c is skipped when the edge of cycle c + 1 has the same address, since that edge takes the result of edge c from the forwarding mux and writes it, or passes it on in turn. The last edge of a run of consecutive cycles on one address therefore always writes, and an entry that no forwarding covers holds its latest value in the SRAM.

CLEAR writes zero to all 256 entries of every bank through port A, one entry per cycle. STATS_READ and the update unit read through port B, STATS_READ in the bank of the lane that it names and the update unit in every bank. All three happen only while measurement is stopped and the lanes have drained.

Update pass
~~~~~~~~~~~

UPDATE runs one pass over the entries a = 0 to 255 in order. For each entry:

- N is the sum of the lanes' counts and S the sum of their sums.
- E is entry a of the active table, read on its port A.
- If N >= 1 and N >= the minimum count, the mean is m = S / N rounded toward zero, the step is delta = (m >> gain shift) taken arithmetically and limited to -step limit to +step limit, and the new timing is E[15:0] - delta limited to the signed 16-bit range. E[31:16] is kept. If the class has the 2T mark bin (class bits 3:2 = 0), m is added to the power error for a trailing edge and subtracted for a leading one.
- Otherwise the entry is copied unchanged.
- The result is written to entry a of the shadow table.

After entry 255 the power step is (power error >> power shift) taken arithmetically and limited to -power limit to +power limit. It appears on ``pwr_step`` with a one-cycle ``pwr_step_valid`` strobe, and POWER_LEVEL adds it, limited to the signed 16-bit range. STATUS bit 7 tells whether the limit cut that step (release 1.2). One shared sequential divider serves the pass, which therefore takes about 9,500 core cycles (61 us at 6.45 ns, 56 us at 5.882 ns).

Swap and table handshake
~~~~~~~~~~~~~~~~~~~~~~~~

The swap is a two-phase handshake. The core side toggles a request register on SWAP. The wr_clk side keeps an acknowledgement register that is also the table select (0: table 0 active). A swap is pending while the request, synchronized into wr_clk, differs from the acknowledgement, and the core side sees it pending until the acknowledgement comes back through its own synchronizer. The wr_clk side takes the swap on an edge at which the four previous samples of ``wpg_addr_valid`` were low, by copying the request into the acknowledgement.

The request, the acknowledgement, their synchronizers, the core's table-loaded flag and the wr_clk side's record that a swap was taken are reset only when core_clk and wr_clk are reset together. A reset of either domain alone therefore neither creates nor loses a swap, and a table that was put into service stays in service through a wr_clk reset. ``wpg_entry_valid`` answers an address only after the wr_clk side has taken a swap.

The registers kept through a reset of one domain load in pairs (the table select with the record of a taken swap, the request with the table-loaded flag), so their load enable must not change between clock edges when that reset asserts, or the pair can split. Each pair therefore loads on registers that the reset does not clear either:

- On wr_clk, ``gap_ready`` holds the gap less its latest sample, taken one edge ahead from the gap counter, and ``last_valid`` holds the latest sample of ``wpg_addr_valid``. Together they equal the gap on every edge outside the cycle in which ``wr_rst_n`` falls, so a swap due on the first edge after the fall is still taken on it.
- On core_clk, the packet unit's one-cycle swap strobe is reset only by the joint reset, so a SWAP accepted on the edge before a core reset still takes effect.

In each domain one register (``gap_ready``, the swap strobe) samples logic that the reset clears at once. A reset that falls just before its edge leaves it either way, or metastable for up to a cycle, and both registers of the pair then take the one value that it settled to. The shadow-incomplete flag is a single register with set and clear conditions that a core reset clears at once. Every register that reads it is itself in the core reset until two edges after the release, so it has settled by then. A checker in every bench build fails a run when either pair's load enable changes between its clock's edges (Winnipeg-WSC testbench, section Swap check).

The update unit writes the shadow table only while no swap is pending, and SWAP is refused while a pass runs. A core reset alone can still cut a pass short, and it keeps the handshake, so up to release 1.5 the shadow then held the entries that the pass wrote and, above them, what it held before, and SWAP was accepted (design review V1). From release 1.6 a shadow-incomplete flag beside the handshake refuses that SWAP (Reset fixes, below).

Pipeline and latencies
----------------------

.. list-table::
   :header-rows: 1

   * - path
     - core cycles
   * - FIFO write to read, through the pointer synchronizer
     - 3 to 4
   * - FIFO read to aligned word
     - 2
   * - aligned word to edge release
     - 2
   * - dispatch to a lane (four lanes; more while an edge waits in the queue at two or three)
     - 1
   * - lane, edge in to x and x^2
     - 6
   * - statistics bank, lane output to port A write
     - 3

The figures other than the bank's are not visible at any port and may change; the bank's three cycles are fixed by the read-modify-write.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - port A
     - port B
     - content
   * - ``g_lane[k].u_bank.u_lo``, ``g_lane[k].u_bank.u_hi`` (k < LANES)
     - write, core_clk
     - read, core_clk
     - statistics of lane k
   * - ``g_table[0].u_table``, ``g_table[1].u_table``
     - read and write, core_clk
     - read, wr_clk
     - edge timing tables, active and shadow

All ten are RM_IHPSG13_2P_256x32_c2_bm_bist behind ``wsc_sram_2p``, with the BIST inputs tied off and A_DLY and B_DLY tied to 1. The macro measures 702.83 x 136.97 um. Read access at the slow corner is 5.3 to 5.7 ns by load and input slew, with the late derate (5.63 ns on the worst read of run F0).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
     - insertion delay target (slow)
   * - core_clk
     - 5.882 ns (6.45 ns up to release 1.3)
     - everything but the FIFO write side and the table port
     - 3.0 ns
   * - rd_clk
     - 7.57 ns
     - FIFO write side
     - 2.7 ns
   * - wr_clk
     - 7.57 ns
     - table port, table read ports
     - 2.7 ns
   * - scan_clk
     - 20 ns
     - every register, in shift mode
     -

The functional clocks are asynchronous to each other. Each passes a ``wsc_clock_mux`` that selects scan_clk when ``test_mode`` is 1. The modes are ``func`` (test_mode and scan_en 0) and ``shift`` (both 1). From release 1.3 most register groups have a ``wsc_clock_gate`` (Power, below). The edge lane's gate runs its pipeline while an edge enters or is in the lane, and during a core reset so that the pipeline registers take their reset on a clock edge. Every gate's test enable is ``scan_en``, so that scan shift clocks every register.

The front end (FIFO both sides, delay line, classifier) is reset by either core_rst_n or rd_rst_n, so a reset of either domain restarts the stream. Up to release 1.5 each side took both through a reset synchronizer that asserts at once, so a read-channel reset alone cleared the classifier's outputs asynchronously while the dispatcher and the event counters, which follow core_rst_n, went on sampling them (design review V7). From release 1.6 the core side takes rd_rst_n as data on core_clk (Reset fixes, below). The table handshake registers are reset only by core_rst_n and wr_rst_n together, through a synchronizer in each domain. Everything else follows its own domain's reset.

The crossings are the FIFO's Gray pointers, the FIFO words (qualified by the synchronized write pointer), the swap request and acknowledgement, and the table contents inside the macros. Each of the first three is bounded by set_max_delay of one core period. The table contents have no timing path, since port A writes and port B reads inside the macro, and the handshake keeps them apart in time. The table port changes its select on a wr_clk edge in a gap and reads only the new table from that edge on, so the last read of the old table is captured by the next wr_clk edge, 7.57 ns later. The update unit writes only the table that its synchronized acknowledgement shows as the shadow, which takes the two synchronizer stages and the registered write strobe, so its first write into the old table comes at least two core periods after the select changed, less the table's 0.65 ns offset: 11.1 ns at 5.882 ns, which leaves 3.5 ns (4.7 ns at 6.45 ns).

Power
-----

The run record "Run P0: power at the workload and at idle" gives release 1.2's power at the workload as 75.55 mW at the typical corner: 43.78 mW in register cells, 16.38 mW in the clock network, 11.64 mW in the eight bank macros and 3.71 mW in other logic. Idle power (configured, measuring, every clock running, no stream) is 70.68 mW, so almost all of it is drawn whether or not edges arrive. Nearly every register is clocked on every core cycle. A register costs about 5.8 uW at 155 MHz from its clock pin alone, so the 1,815 register bits whose value changes less than once in 10 us draw 11.95 mW, and the delay line's history of 1,024 bits, which shifts with every word, draws 7.21 mW. The workload has 5,576 edges in 54 us, and each bank macro sees 1.18 writes and 1.73 reads per edge.

Release 1.3 takes these changes, each with its expected saving at the workload:

.. list-table::
   :header-rows: 1

   * - change
     - P0 line
     - expected saving (mW)
   * - The delay line's history becomes a ring of 16 words with a write pointer, and each word gets its own clock gate, opened only for the word being written. The read index is the pointer less the word delay.
     - delay line, 11.24 mW (``u_delay.history``, 7.21 mW)
     - 7
   * - Each FIFO word gets a clock gate on rd_clk, opened only for the word being written.
     - input FIFO, 6.21 mW (``u_fifo.mem``, 3.06 mW)
     - 3
   * - Registers that load rarely get clock gates on their load enable: the configuration registers, counters and readout buffer of the packet unit, the update unit's pass registers and divider, and the lanes' local configuration copies.
     - registers changing under 0.1 MHz, 1,815 bits, 11.95 mW; update 6.83 mW; packet 9.46 mW
     - 8
   * - The lane's clock gate opens only while an edge enters or is in its pipeline, or the lane is in reset, not for as long as the lane is measuring. The banks stay on the free-running clock.
     - lanes 0 to 3 at idle, 4.35 to 4.60 mW each
     - 1 (8 at idle)
   * - The classifier's and dispatcher's sample and edge registers get clock gates on their loads.
     - classifier 5.18 mW, dispatch 2.60 mW
     - 4
   * - A bank skips its port A write when the edge of the next cycle has the same entry, since that edge writes the entry one cycle later from the forwarded value. It skips its port B read when the forwarding mux will replace the read data. STATS_READ reads only the bank of the lane named.
     - SRAM macros, 11.64 mW (port A writes 8.17 mW, port B reads 2.69 mW)
     - 7
   * - The cause of the later core_clk tree of release 1.1 is found and removed.
     - clock network, 16.38 mW
     - 1
   * - Cells larger than their paths need are left as they are, because the block has 0.355 ns of setup margin at the slow corner and the power of combinational cells is 3.71 mW in all. The lane buses round the notch are left too, because all switching power of signal nets is 3.65 mW.
     - combinational, 3.71 mW
     - 0

The savings were estimated from P0's figures for the registers and clock cells that each change stops, and for the bank from the access counts of an RTL simulation of the workload with the change (0.36 writes and 0.18 reads per edge, against 1.18 and 1.73; these counts include CLEAR's 256 writes and the readout's 256 reads, and the edges alone take 0.174 writes and 0.0007 reads, run record "Statistics SRAM accesses in the workload"). The clock share of a gated group is counted in its row. The changes are expected to bring the workload to about 45 mW, against the target of 68.0 mW, which is 10% under release 1.2's 75.55 mW.

Every gate is a ``wsc_clock_gate`` with its test enable on ``scan_en``, so that scan shift clocks every register. A gate opens in every cycle in which its registers load, and during its domain's reset where a register relies on a clock edge in reset. Registers that loaded a new value on every cycle may now hold in cycles in which nothing reads them, so no register differs from release 1.2 in a cycle in which it is read. The bank's read-modify-write stays one cycle, with the skipped accesses of Function, Statistics bank. CLEAR, STATS_READ and the update pass run only after the lanes have drained, so no write is pending when they start. A core reset loses the edges in flight, as before, and with the skipped writes also the earlier edges of a run on one address that the reset cuts short (Winnipeg-WSC interface, section Resets). The gates add a level to the clock tree of each gated group and an enable path to the gate's latch, which is timed against the gate's earlier clock.

The RTL of release 1.3 has 64 clock gates beside the four lane pipeline gates (at four lanes):

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - enables
   * - input FIFO (rd_clk)
     - 9
     - the write of each of the 8 words; the read word while the FIFO is not empty
   * - delay line
     - 18
     - the write of each of the 16 ring words; a word taken; an aligned word
   * - classifier and dispatch
     - 7
     - a word taken; a word released; an edge dispatched; the edge of each lane
   * - lanes
     - 4
     - a configuration copy that differs from its source, and reset
   * - update and divider
     - 4
     - the pass registers, the table read, the results, the divider's steps; each also in reset
   * - packet unit and counters
     - 21
     - the configuration writes, the command, the response, the span, and each of the 17 counters' increment or clear; each also in reset
   * - table port (wr_clk)
     - 1
     - an answered address

Speed grade
-----------

Release 1.4 is a 170 MHz grade: core_clk runs at 5.882 ns in func. The read and write clocks stay at 7.57 ns, scan_clk at 20 ns, the port budgets at their values in ns, and the setup uncertainty of core_clk at the specification's 0.194 ns, which is 3.3% of the new period. Every cycle count at the ports (Winnipeg-WSC interface) stays as it is, and so does the testbench. The bench takes the core period from ``+period_ns``, which sign-off adds last to every bench run from the first clock of design.json, so that file carries 5.882 ns and the workload's power and throughput are taken at the new period.

Where release 1.3 stands
~~~~~~~~~~~~~~~~~~~~~~~~

Run F0 (record "Run F0: release 1.3 at a core clock of 5.882 ns") built release 1.3 unchanged, with the period at 5.882 ns, as far as the clock trees. No endpoint failed. The tightest classes after the trees were the statistics macro read (+0.086 ns), the table read on the core_clk port (+0.127 ns), the lane stages (+0.181 ns) and the packet input ports (+0.193 ns). The bank's forwarding loop, the divider and the power accumulator kept more than 0.3 ns.

The statistics read needs 6.245 ns from the macro's clock edge to the capture edge at the slow corner: 5.63 ns of access into 32 fF, 0.20 ns of wire and inverters, 0.32 ns of setup at the read-data register and the 0.194 ns uncertainty, less 0.10 ns of reconvergence credit. The access and wire figures are the timer's, with the 5% late derate in them. The macro must therefore be clocked 0.363 ns ahead of its read-data register at zero slack. The schedule counts an offset from the mean arrival of the core_clk registers, midway between early and late, and the derates on both clock paths and the read-data register's own early branch take about 0.25 ns of it. The read needs an offset of about 0.63 ns at zero slack and 0.73 ns for +0.1 ns, and at 175 MHz it would need about 0.80 ns at zero slack and 0.90 ns for +0.1 ns. At the latest landing the schedule allows (0.85 - 0.15 = 0.70 ns) the read keeps about +0.07 ns before routing, so the routed slack of the read at its latest-landing macro is reported with each run. The estimate that came with the grade (an offset of 0.95 ns) took run S10's routed slack at 6.45 ns as the least the path could have, which it was not.

Skew schedule
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - release 1.3
     - release 1.4
     - path behind the offset
   * - statistics macros, ``A_CLK`` and ``B_CLK`` (core_clk)
     - -0.70 ns
     - -0.85 ns
     - the read into ``stored_lo``/``stored_hi``, about +0.2 ns after the trees; the address, enable and write-data paths into the macros had +0.54 ns or more in F0 and give up 0.15 ns; input hold into the macro gains it
   * - table macros, ``A_CLK`` (core_clk)
     - -0.50 ns
     - -0.65 ns
     - the table read into ``u_update.table_data`` (+0.127 ns in F0), and input hold at ``A_DIN``, the thinnest hold of release 1.3
   * - table macros, ``B_CLK`` (wr_clk)
     - -0.50 ns
     - -0.50 ns
     - input hold at the read port; every wr_clk path has more than 1.2 ns

Each offset stays within the specification's 1.2 ns and must land within 0.15 ns after routing. The insertion delay targets (3.0 ns core_clk, 2.7 ns rd_clk and wr_clk) and the skew limit within a domain (0.6 ns) are unchanged.

RTL
~~~

No path of F0 fails, and none came within 0.08 ns, so no unit gets a new stage or a restructured cone. The RTL goes into the grade as release 1.3 has it. If a routed run shows a failing path, the fix is chosen by its class, and the cycle behaviour at the ports decides what is allowed:

- No lane stage is split. The lane's latency is visible at no port (Pipeline and latencies), but a core reset loses the edges in flight, whose number grows with the lane's depth, and the drain before STATS_READ, CLEAR and UPDATE grows with it. The case ``core_reset_run`` places its reset by these latencies. Lane paths are sized or placed.
- The bank's three cycles and its one-cycle read-modify-write are fixed, so the forwarding loop and the read path can only be sized, placed or given more offset.
- The packet input ports' cone (``pkt_out_ready`` and ``pkt_in_*`` into the packet unit) may be restructured but not registered, since a register there would move the handshake by a cycle.
- The update pass and the divider run for a number of cycles that STATUS shows, so their steps keep their count.
- The classifier's state carried across words (the run-length count) is a one-cycle loop with no offset to give. It may be sized, or restructured with look-ahead inside the classifier, whose latency no port sees. In run F1 it kept +2.69 ns in sign-off.

Cost
~~~~

Runs F1 to F4 are the first whole flows of the grade (record "Runs F1 to F4: the grade's first whole flows, and hold in the flow against sign-off"): the schedule above and release 1.3's RTL through the ECO stage, with sign-off's timing, clock, electrical and power checks on each layout. F4 has the flow of the release. Against release 1.3 (run S10), at sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3, S10
     - release 1.4, F4
   * - setup, func, slow / fast
     - +0.303 / +1.889 ns
     - +0.184 / +1.388 ns
   * - setup, shift, slow / fast
     - +11.635 / +13.405 ns
     - +11.132 / +13.266 ns
   * - hold, func, slow / fast
     - +0.130 / +0.015 ns
     - +0.286 / +0.098 ns
   * - hold, shift, slow / fast
     - +0.130 / +0.015 ns
     - +0.287 / +0.098 ns
   * - hold buffers, share of cell area
     - 907, 0.82%
     - 1,458, 1.58%
   * - hold buffers needed in func and in shift, slow and fast (the flow's mode reports)
     - 0.03, 0.03, 0.03 and 0.04%
     - 0.01% each
   * - cell area
     - 956,515 um2
     - 967,084 um2 (+1.1%)
   * - core_clk mean arrival, slow
     - 2.035 ns
     - 2.314 ns
   * - length of the workload run
     - 54.03 us
     - 50.21 us

.. list-table:: Power at the workload, typical corner, sign-off (mW)
   :header-rows: 1

   * - group
     - release 1.3, S10
     - release 1.4, F4
   * - registers
     - 17.14
     - 18.82 (+9.9%)
   * - clock network
     - 8.66
     - 10.24 (+18%)
   * - bank macros
     - 3.26
     - 4.36 (+34%)
   * - combinational
     - 2.76
     - 3.17 (+15%)
   * - total
     - 31.85
     - 36.63

The registers follow the core clock (+9.7%), since most of their power is the clock pin's. The workload run is only 7% shorter, because the stream arrives on rd_clk at 7.57 ns, so its energy grows from 1,721 to 1,839 nJ. The bank macros take more writes at the faster clock: the words now arrive at 0.78 a core cycle instead of 0.85, more idle cycles break the runs on one entry, and each bank macro writes 657 times instead of 499. The clock network grew by more than the clock's ratio, and the core_clk tree's mean arrival rose from 2.035 to 2.314 ns; neither was traced further. The grade's power target is 38.0 mW. Sign-off prices each bank macro's port B reads as if ``B_MEN`` and ``B_REN`` were independent, although they are one net, which leaves its figure about 1.0 mW low (run record "Statistics SRAM accesses in the workload"); with the reads counted, F4 draws about 37.65 mW. Idle power and the power while a 16x stream is measured are given for the release run in the README.

Hold
~~~~

In S10 sign-off read +0.015 ns of hold at table 0's ``A_DIN[24]`` at the fast corner, against the ECO stage's margin of 0.06 ns. The stage had timed hold on wires that it then routed again, and the flow's timer differed from sign-off's in cut resistance, in the capacitance per corner and in the cell Liberty. The flow now times routed layouts as sign-off does, and the ECO stage repairs hold after its reroute, in func and then in shift. In F4 the flow and sign-off agree within 0.004 ns at the worst hold endpoint of each mode, and sign-off keeps the 0.06 ns margin (the same record).

Two-lane derivative
-------------------

``wsc_top_l2`` is a second level for 8x drives: the same RTL with ``LANES`` = 2 under a top name of its own, so that both blocks can sit in one library, at the specification's 155 MHz core clock with six 256x32 macros (two statistics macros for each lane, two tables). Its ports, budgets and pin order are the four-lane block's, and what differs at the ports is in the interface note (Winnipeg-WSC interface, section Two-lane level). The four-lane level stayed as released while the level was built: main rebuilt release 1.4's routed DEF byte for byte, and ``make def_check`` compared its SHA-256. From release 1.6 both levels are rebuilt together, and ``make def_check`` compares each level's routed DEF with the current release's.

The level's top, its bench and its functional constraints are generated from the four-lane files by ``scripts/level_copy.py``, which changes the module's name and the lane count's default in the top, the module that the bench builds as ``dut``, and the core period in the constraints. Every other line is the four-lane file's, and ``--check`` fails when a copy has drifted. Its design file is ``designs/wsc_top_l2.json`` and its sign-off configuration ``signoff/wsc_top_l2.toml``, which includes the specification's limits for the level.

Size
~~~~

The first two-lane synthesis (run D1, ``make LEVEL=wsc_top_l2 synth`` at commit 87094a7, slow corner) gave these figures by unit.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - cell area (um2)
   * - lanes 0 and 1, each with its bank
     - 6,863 and 6,876
     - 724 and 722
     - 94,504 and 95,160
   * - dispatcher with its edge queue
     - 2,976
     - 535
     - 48,734
   * - delay line, classifier, input FIFO
     - 2,612, 2,136, 1,313
     - 1,180, 540, 754
     - 72,274, 41,413, 42,841
   * - update unit, packet interface, table port
     - 4,177, 4,434, 146
     - 691, 845, 51
     - 66,304, 74,453, 3,310
   * - top level, resets, clock muxes, table wrappers
     - 280
     - 12
     - 3,017
   * - total
     - 31,813 (30,561 logic cells)
     - 6,054
     - 542,011

The requirements estimated about 68,000 cells at two lanes. As at four lanes, the lane is far smaller than planned (about 6,870 cells with its bank against 18,500), and the two-lane design is 47% of the estimate. The dispatcher grows from its direct form to an edge queue of eight entries (2,976 cells), which is what lets two lanes measure an 8x stream. We neither pad the design nor cut it. The specification's ceiling of 64,000 cells is twice about 32,000, the four-lane design's 48,994 cells scaled by 68,000 to 105,000, which is the count built.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline is an L with the write pulse generator's notch at the northeast corner, a third of the width and 40% of the height, sized for 62% utilization of the L counted as for the four-lane outline. Its derivation is in the floorplan note (Winnipeg-WSC floorplan, section Two-lane outline).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 3338.40 x 695.52 um (2.322 mm2)
   * - notch, northeast
     - 1112.64 x 278.04 um
   * - core area of the L (10.08 um and 7.56 um margins)
     - 1.948 mm2
   * - synthesized cells with scan flops, and macros
     - 0.630 mm2 and 0.578 mm2, 62.0% of the core (run D1)

The floorplan follows the four-lane data flow. The front end is a column along the west edge, and the two banks are bars of two macros on the south and north edges, facing one channel that holds both lanes. The tables stand on the east edge below the notch, with the table port in the strip between them and the notch's south edge. The update unit and the packet interface take the band west of the tables and the channel's east end, and their pins sit on the south edge west of the tables. The bars are as wide as the four-lane block's, so the outline is long and flat.

The lower table is the one part of the four-lane floorplan that could not be kept. Back to back with the upper one, it faced the south edge with 48 um to spare, and its readers sat round the table's west end. We tried three arrangements through the whole flow (runs D2 to D4):

.. list-table::
   :header-rows: 1

   * - run
     - lower table
     - table read after the ECO (ns)
   * - D2
     - back to back, facing the south edge
     - -0.447
   * - D3
     - on the south edge, facing up into a 48 um gap with the 40 um pin-side halo
     - -1.064
   * - D4
     - as D3, with a 15 um halo that leaves rows in the gap
     - +0.965

In D2 and D3 the registers that capture table 1's read data (``u_update.table_data``) were placed in the strip above the upper table, beside the multiplexer that selects the table, and each bit crossed the table round its end through up to 13 repeaters. With rows in the gap the placer put those registers at their table's pins.

Skew schedule at 6.45 ns
~~~~~~~~~~~~~~~~~~~~~~~~

The schedule was derived again from placed paths. ``make offset_probe`` places the level with no offset at the macro clock pins (run O1). Without offsets no setup path fails or comes within 0.1 ns, and the macros' input hold is what calls for an early clock:

.. list-table::
   :header-rows: 1

   * - pins
     - read setup
     - input setup
     - input hold, slow / fast
     - offset
   * - statistics macros, ``A_CLK`` and ``B_CLK`` (core_clk)
     - +0.354
     - +1.149
     - -0.095 / -0.052
     - -0.35
   * - table macros, ``A_CLK`` (core_clk)
     - +0.372
     - +4.141
     - -0.541 / -0.216
     - -0.70
   * - table macros, ``B_CLK`` (wr_clk)
     - +0.885
     - +5.040
     - -0.338 / -0.157
     - -0.60

All figures are in ns at the slow corner unless marked. Each offset is the least that clears the input hold by the tree's hold margin of 0.1 ns at both corners. The tree gives the fast corner about 0.45 of the slow corner's offset (0.30 to 0.32 ns for 0.70 in the routed skew report of run D6), so the fast corner sets every offset. An early macro clock gains the read what the inputs lose in setup, and the statistics read and input setup come out within 0.1 ns of each other at -0.35 ns. Every offset stays within the specification's 1.2 ns and must land within 0.15 ns after routing.

The offsets of run O1 are taken with ideal clocks. Behind the tree, the 5% derates on the two clock paths and the routed wires take 0.25 to 0.4 ns off the macro reads, as they did at four lanes (section Speed grade), so the statistics read keeps about +0.3 ns where O1 gave +0.354 ns plus the offset (run D7: +0.632 ns in the flow, and no setup path under +0.345 ns in sign-off run T2). An offset that lands late by up to 0.15 ns takes as much from its input hold at the slow corner, and 0.45 of it at the fast corner. The hold repair of the tree and the ECO then adds the buffers that the landing calls for, so the offset sets how many hold buffers the macro inputs need, not whether hold is met.

Bench
~~~~~

The locked bench runs unchanged at two lanes, with the DUT's module name changed in its generated copy, and reads the level's cases from ``tests/cases_l2``, which the model writes for two lanes beside the locked four-lane cases. The level's ``workload`` is the sustained 8x stream: a 2T tone with a word on every other ``rd_clk`` cycle (15.14 ns), four edges a word, 264.2 edges/us, every edge measured. Sign-off takes ``bench_measured_edges_per_us`` (at least 264) and ``bench_skipped_edges`` (at most 0) and the power from that run. ``stream_16x`` runs a word on every ``rd_clk`` cycle and checks the skip counter and the lanes' counts against the model. The other ten runs take the four-lane cases' subjects (calibration, alignment, the three resets, the swap gap, readout, errors with lanes 2 and 3 named, short runs and the power limit) to two lanes. ``config_change`` and ``idle`` run from ``make LEVEL=wsc_top_l2 sim-extra``. Their figures, coverage and mutants are in the bench notes (Winnipeg-WSC testbench, section Two-lane level).

Hold
~~~~

In release 1.4 the ECO stage padded 27 of the 33 notch outputs with hold buffers that sign-off does not need. Comparing the router's timer with sign-off's on one layout of the level, port by port and at each corner in a session of one corner (run H1), showed the cause. A port budget counts from the clock's arrival at a reference register. In a hold check at an output, the router's timer takes that arrival late, less its reconvergence credit, where sign-off takes it early, as it does the data. Every output then reads 0.05 ns low at the fast corner in func and 0.11 ns low in shift, and 0.12 ns (func) to 0.29 ns (shift) low at the slow corner. Inputs read alike within 0.02 ns. The flow now raises each output's minimum delay by that difference, taken from its worst path at the fast corner, after every change of parasitics or mode (``flow/port_hold.tcl``). After that, outputs read within 0.016 ns of sign-off at the fast corner (run H2), and still low at the slow corner, where the credit taken at the fast corner is the smaller.

The margins come from the same comparison on the routed layout (run H2), endpoint by endpoint:

- The routed flow reads hold at most 0.042 ns better than sign-off (registers in shift at the slow corner), 0.018 ns at the fast corner. The ECO's hold margin is 0.05 ns.
- From the tree stage to the routed layout, hold at the fast corner loses 0.005 ns at the median, 0.053 ns at the 99th percentile and 0.14 ns at most. The tree and global-route stages keep 0.1 ns, about the ECO's margin and that percentile (0.103 ns), so that few endpoints are left to the ECO: in run H2 none was under 0.06 ns after routing.

The router's hold repair also pads ends that already meet its margin, to keep slack in hand. On the routed layout of run D7 that put hold buffers on 27 of the 33 notch outputs, as in release 1.4, although sign-off reads their hold far above the margin. The level's ECO stage therefore repairs only the ends under its margin, which the flow reads within 0.042 ns of sign-off (run D8: the ECO added no hold buffer, 2 notch outputs are behind a hold buffer, and the layout has 354 hold buffers, 0.57% of cell area).

Release 1.4's reading of ports and its ECO repair stayed as they were in the four-lane level, since changing them would have moved that layout. Release 1.6 took both to the four-lane level, and release 1.7 reads the output hold at both corners at both levels (section Clock roots and closure).

Scan and crossings
~~~~~~~~~~~~~~~~~~

Scan is built as at four lanes: every flop becomes its mux-D scan version, and sixteen chains are stitched by location within each clock domain, so no chain crosses a domain and none needs a lockup latch. At two lanes the core_clk domain has 13 chains of 410 or 411 flops, rd_clk 2 of 333 and 334, and wr_clk one of 55 (6,054 flops, run D8). ``scan_clk`` enters on the south edge under the front end and reaches the three clock muxes at the roots of the trees through repeaters, and the scan clock stage balances the three trees' shift latencies to within 0.1 ns, as at four lanes. The table contents' crossing keeps 2 x 6.45 - 0.70 - 7.57 = 4.63 ns at the level's table offset of 0.70 ns (4.7 ns with the four-lane offset of 0.65 ns at the same period).

What the levels share
~~~~~~~~~~~~~~~~~~~~~

Every flow script, the constraints' structure, the power grid, scan, spare cells, decap and the ECO stage are shared. Each level's settings file (``flow/levels/LEVEL.tcl``) holds its outline, bank rows, table arrangement, pin spacing on the south edge, skew schedule, mode constraints, spare groups and margins, and its make file (``flow/levels/LEVEL.mk``) its top, design file, constraints and build folders. ``make LEVEL=wsc_top_l2`` builds the two-lane level, ``make`` the four-lane one.

Reset fixes (release 1.6)
-------------------------

Release 1.6 fixes the two reset cases that releases 1.4 and 1.5 left to the firmware (design review V7 and V1), in the RTL of both levels, and rebuilds both blocks from the RTL. Ports, pin order and outline stay as released in 1.5.

Read-channel reset into core_clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core side of the front end (the FIFO's read side, the delay line and the classifier) now takes its read-channel reset from ``u_front_core_reset_sync`` (``wsc_reset_data_sync``), two flops on core_clk whose first stage samples rd_rst_n as data and which only core_rst_n itself clears asynchronously. Its output is low from the second or third core_clk edge after rd_rst_n falls to the second or third edge after it rises. The core side applies it as a synchronous restart, not as a clear (review W1): while it is low the delay line and the classifier are held in the restart that a LATENCY write gives them for one cycle (fill count at zero, no word taken, the classifier's history cleared, no word released), and the FIFO's read side hands no word on. Their asynchronous reset is the core reset alone, so a core reset still clears the whole front end at once, since everything that samples it is then in reset too.

Every path from the synchronizer's second stage is then an ordinary register-to-register path inside core_clk, which sign-off times for setup and hold in func mode at both corners and the flow repairs. The dispatch, the edge queue, the lanes and the event counters sample the front end on the same edges on which it changes. The classifier hands a word's edges to the dispatch as one registered group, so the edges of a word released before the restart begins are taken whole, and no word is released after. WORDS and DISCARDED_WORDS count from the delay line's strobes, and SHORT_RUN_EDGES from the classifier's, which the restart stops on the same edge. A word that the FIFO read in the cycle before the restart is not handed on, as with the clear of release 1.5, so the counters of the existing read-channel cases are unchanged. The bench's checker, which fails if a register that the core-reset logic samples changes between core_clk edges, catches a return of an asynchronous path like release 1.5's; in the zero-delay simulation it cannot see timing, which static timing covers (review W4). In scan shift ``test_mode`` holds the synchronizer's output high, as it does for every reset.

On the rd_clk side, the input register takes rd_rst_n through ``u_front_rd_reset_sync`` as before (asserted at once, released on the second or third rd_clk edge), but as data: it takes no word while the reset is asserted. The FIFO's write pointer, the input register's own reset and the read pointer's synchronizer follow ``u_front_rd_core_reset_sync``, a reset synchronizer on rd_clk for core_rst_n alone. The pointer's increment and the word's clock gate both come only from the input register's valid bit. That bit samples an asynchronous fall and can go metastable, and it then has one rd_clk period (7.57 ns) less the enable path of the word's clock gate to resolve before both take it, so the word is written and the pointer advanced together, or neither, once it has resolved (review W5).

Crossings and constraints. rd_rst_n is now also data into a core_clk synchronizer, and is listed with the synchronizer scheme beside its entry as a reset, so that sign-off's crossing check finds the two-stage structure at ``u_front_core_reset_sync``; its flight to that pin is bounded, like its flight to the synchronizers' clear pins, by the reset ports' set_max_delay of one core period (review W6).

FIFO under a reset of one side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the read side entering the reset two or three core_clk edges after the write side stops taking words, the write pointer must not return to zero, since the read side would take the pointer's return as words to read. The write pointer therefore keeps its value through the read-channel reset, and only a core reset, which clears both sides at once, returns both pointers to zero. While in the reset the read side takes the synchronized write pointer as its own (in Gray and in binary), hands no word on and clears its output register. When it leaves the reset the FIFO is empty, and every word that it reads afterwards was written after it had taken the pointer.

In that jump the read pointer can change in more than one Gray bit, so the write side's synchronizer may take a mixed value, and a mixed value need not lie between the old and the new pointer (review W8). The write side forms only its full flag from the copy, by comparing it with its own pointer. The last jump comes at most one core period (the port's flight to the synchronizer), one rd_clk cycle (a word taken just before the fall, written on the next edge) and three core_clk cycles (the pointer's synchronizer and the take) after rd_rst_n falls, 31.1 ns at four lanes and 33.4 ns at two. The write side takes no word while rd_rst_n is low and first uses its copy on the fourth rd_clk edge after the rise, which reads the copy that its synchronizer sampled on the second edge, at least 7.57 ns after the rise. The interface asks for a width of at least six core_clk cycles (35.3 ns at four lanes, 38.7 ns at two), so the copy has settled on the new pointer by then with more than 11 ns in hand. For a shorter pulse a mixed copy lasts one rd_clk cycle, so at most one write uses it, while the jump has emptied the FIFO.

The words that the read-channel side takes from the third rd_clk edge after the rise are written from the fourth edge, at least 22.7 ns after the rise at 132 MHz, and their pointer reaches the core side two or three core_clk edges later. The core side has left the reset by the third core_clk edge after the rise (17.6 ns at four lanes, 19.4 ns at two), so none of those words is taken as read.

Shadow table after a cut pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The update unit keeps a shadow-incomplete flag on core_clk, reset only by the joint core and write-clock reset (``both_core_rst_n``), as the swap handshake is. It is set on the edge on which a pass starts, and on the first entry of a TABLE_WRITE (review W10). It is cleared one edge after the write of the last shadow entry has reached the table macro (review W2): entry 255 of a pass, or the 256th entry of a TABLE_WRITE whose last word it is (the packet unit marks that write, which is answered OK). A TABLE_WRITE that began with the flag clear clears it again one edge after its last word. The clear comes from registered copies of the write strobe, which the core reset clears, so a core reset at any edge either finds the last write complete or leaves the flag set. A core reset that cuts a pass or a TABLE_WRITE short leaves the flag set. The packet unit refuses SWAP with status 5 (INCOMPLETE) while the flag is set, after the busy check, and STATUS bit 8 shows the flag while no pass runs (during a pass bit 3 says as much). A core reset alone or a write-clock reset alone keeps the flag.

Verification and review
~~~~~~~~~~~~~~~~~~~~~~~

A checker fails a run if the registers that the dispatch and the event counters sample change between core_clk edges, or if the core side enters or leaves the read-channel reset on an edge other than the second or third after rd_rst_n changes. Every bench build of the project's make targets binds it at both levels, and ``make reset_checks`` binds it into the synthesized and the layout netlists; sign-off's own bench runs go without it, since sign-off takes no bench that reaches inside the block. The bench adds cases for the fall of rd_rst_n at points across the core_clk cycle, for the FIFO at several fills and pointer values, and for a core reset at the first, a middle and the last entry of a pass (Winnipeg-WSC testbench). The review rows W1 and on work concrete cases through this section (Winnipeg-WSC design review).

Clock roots and closure (release 1.7)
-------------------------------------

Release 1.7 changes the layout of both levels and nothing that a port or the bench can see. The RTL, the bench, the outline, the pins and the pin order stay as released in 1.6. The causes below were read on release 1.6 rebuilt from its commit (run record "Release 1.7: causes").

Clock roots
~~~~~~~~~~~

Each functional clock pin drives its test clock mux (``sg13g2_mux2_2``, as ``wsc_clock_mux`` instantiates it), and the mux stands in the row beside the pin. core_clk's mux drives a root buffer (``sg13g2_buf_16``) beside it, and the tree is built from that buffer's output. rd_clk and wr_clk have no root buffer of their own, since their trees hang from the mux directly, as in release 1.5. The floorplan places these cells, fixed, and marks them and the nets between them as kept, so that no later stage moves, resizes or buffers them. Only the scan clock's repeaters are joined to a mux's scan input after the floorplan, which changes neither its master nor its place.

In release 1.6 the tree builder had taken the core_clk mux 1.3 mm from its pin into the middle of the lanes, sized it down to ``sg13g2_mux2_1``, and driven the pin's wire with its own ``sg13g2_buf_8`` and ``sg13g2_buf_4``. These three stages took 1.05 ns of the latest register's 3.17 ns (late arrival, slow corner). With the mux at the pin the trunk from the pin to the lanes is the tree's own, driven by the root buffer and the tree's repeaters.

The mux stays at the pin also in scan shift: scan_clk reaches each mux by its own branch of repeaters from the south edge, and the shift balance then delays the earlier trees (Winnipeg-WSC clock trees, routing and hand-off, section Scan clock). No port buffer stands between a clock pin and its mux. The mux's input loads the pin as little as a buffer's would, and a buffer there added 0.14 ns of insertion at the slow corner.

The flow checks on the routed layout that every clock-root cell has the master, place and orientation that the floorplan gave it, and that no other cell hangs on the nets between them.

Clock gates
~~~~~~~~~~~

The tree builder balances a gated branch against the free registers, so a clock gate is clocked ahead of its registers by its own delay and that of the tree below it. For the lanes' configuration gates, which clock about 160 registers each, this is 0.8 to 1.0 ns, and the gate's enable has the rest of the cycle. In release 1.6 the enable of lane 3's gate lost 2.65 ns in two repair inverters (``sg13g2_inv_2`` into 0.44 pF and ``sg13g2_inv_1`` into 0.11 pF) on its way from the packet unit's tap registers, and ended at +0.063 ns.

The placer weighs a gate's enable and leaves its clock output, an ideal net until the trees are built, out of account. In the first runs of release 1.7 each lane's pipeline gate therefore stood 0.6 to 1.0 mm from the centroid of its 383 registers, near the dispatch that drives its enable. The tree below such a gate begins with a long trunk that the global route prices apart from the tree's own estimate, and the hold repair on the global routes then padded up to 0.46 ns of skew between neighbouring lanes with 670 hold buffers. Before the trees are built, every gate is moved to the centroid of the registers and gates that it clocks and legalized there, which took those 670 down to 121. From release 1.8 the move is made at four lanes only, since at two lanes it cost the power goal (Winnipeg-WSC clock trees, routing and hand-off). The gate's lead over its registers is then that of a short subtree, and its enable carries the wire to the gate, which has most of the cycle.

The enable paths are kept fast:

- Weak drivers. On the routed layout every data driver whose output edge at the slow corner is slower than 0.45 ns takes the smallest stronger master of its kind that brings it under that value, and a driver without a stronger master is buffered by the repair of limits under a transition limit of the same value. The flow sets that limit for itself, and sign-off keeps the library's.
- Clock-gating checks. The router's setup repair does not take a gate's enable as an end. After the ECO's first rounds, on the extraction of their new routes, the weak drivers are sized once more, and every gate whose enable has less setup slack than the ECO's margin (0.35 ns) gets the drivers of its worst path strengthened one step at a time, slowest stage first, for at most 12 steps or until no driver on the path has a stronger master. This round comes before the shift round, in func, and hold is read again after it.

Output hold by corner
~~~~~~~~~~~~~~~~~~~~~

The flow moves each output's minimum delay so that the router reads its hold as sign-off does (Winnipeg-WSC clock trees, routing and hand-off, section Hold repair). That credit is the spread of the reference register's clock path, which is larger at the slow corner, and one output delay serves both corners. Up to release 1.6 the fast corner's credit served both, so the slow corner read every output low, and the ECO's shift round padded notch outputs that sign-off passes. From release 1.7 each output's delay is moved until the lower of its two readings equals the lower of sign-off's two, so a hold repair pads an output only where sign-off's own worse corner is under the margin.

Static IR drop
~~~~~~~~~~~~~~

The drop on VSS over the workload rose from 0.099% in release 1.4 to 0.188% in release 1.6 (run S13). Its peak sat at the core_clk root that the tree builder had made in the middle of the lanes, where a ``sg13g2_buf_16`` with 0.43 pF of load, its leaf buffers and the schedule's taps crowd a few rows below a bank macro. The grid itself is unchanged. With the root at the pin the peak is expected to follow the clock-tree buffers of the lanes instead, and release 1.7's run gives both rails.

Targets of release 1.7
~~~~~~~~~~~~~~~~~~~~~~

- Four lanes: worst setup at least +0.10 ns at 5.882 ns, hold met in both modes at both corners, power at most 38.0 mW.
- core_clk's latest register at most 2.7 ns from the pin at the slow corner at both levels, in sign-off's timing with the driving cell and in the flow's views without it. rd_clk and wr_clk as in release 1.6 or earlier, skew within 0.6 ns.
- Fewer hold buffers than release 1.6 (612 at four lanes, 159 at two), notch outputs behind a hold buffer only where sign-off needs one.
- Two lanes: setup, hold, insertion, hold buffers and power no worse than release 1.6.

RTL freeze
----------

The RTL is frozen at commit 983c06f. The first full pass through routing and sign-off, the coverage report and the bench called for no further change. Later RTL changes need a reason from a report, a review or a failing test, named in the commit. The freeze was opened once, for release 1.2, to add STATUS bit 7 (power limited): the firmware reads the block over the packet interface only and could not tell whether the power loop ran into its limit. Commit 6d6ae45 names that reason and shows the diff, and the change was made in metal on release 1.1's layout. It was opened a second time, for release 1.3, for power changes only: each RTL commit from 94ce0b6 to 8b85b93 names the line of run P0 that calls for it, and function at the ports is unchanged but for what a core reset alone loses (Winnipeg-WSC interface, section Resets). It was opened a third time, for release 1.6, for the two reset fixes of section Reset fixes only; each RTL commit names the review finding (V7, V1, W1, W2 or W10) that calls for it. It was opened a fourth time, for release 1.8, for the load enables of the table handshake (section Swap and table handshake), in commit 67e29fd, which names the fault.

The outline is fixed with it. It comes from 62% utilization of the L by the synthesized cells with their scan flops and the ten macros (Winnipeg-WSC floorplan, section Outline):

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 2830.08 x 1229.34 um (3.48 mm2)
   * - notch, northeast
     - 943.20 x 491.82 um (a third of the width, 40% of the height)
   * - core area of the L (10.08 um and 7.56 um margins)
     - 2.948 mm2
   * - synthesized cells with scan flops, and macros
     - 0.865 mm2 and 0.963 mm2, 62.0% of the core (run P1); 0.871 mm2 and 62.2% in run S7

Review findings
---------------

The review table with the tests that cover each finding is in the design review note (Winnipeg-WSC design review).
