Winnipeg-WSC design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and read only the requirements and the plan. They worked concrete cases through it and reported the faults that they could show. A second round read the plan and the requirements again, without running anything, and found four more cases (S1 to S4). For release 1.3 a third round read the requirements and the plan with its new section Power, and worked the bank's skipped accesses, the new clock gates, the delay line's ring, each reset alone and scan shift through them (T1 to T10). For release 1.4, the 170 MHz grade, a fourth round read the requirements and the plan with its section Speed grade, and worked the scheduled offsets, the port budgets, the crossings, the loops and the power through it at 5.882 ns in both modes and at both corners (U1 to U9). For the two-lane level ``wsc_top_l2``, a fifth round read the requirements and the plan with its section Two-lane derivative, and worked an 8x stream at the slot limit, a 16x stream that skips, each reset alone and a swap at two lanes, scan shift, the skew schedule at both corners and both ends of its landing, the hold margins and the outline through it at 6.45 ns (V1 to V9). The table keeps each failing case, its severity, the fix now in the specification, and the test or run that covers it. Runs are the testbench's ``+test=`` names (see the testbench notes).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With taps 15 x (1,2,2,2,1) the edge shift metric is about 52 d s^2, so a 12-bit metric saturates at an edge shift d of 0.04 T
     - high
     - arithmetic right shift of 0 to 7 bits (SHIFT) before the 12-bit limit; saturated edges counted per lane
     - run ``calibration``: shifted edges at full-scale samples, statistics and LANE_SATURATED compared with the model
   * - R2
     - After reset both tables are undefined, and a pass that steps the shadow loses every other step
     - high
     - each pass reads all 256 entries of the active table and writes all 256 into the shadow; TABLE_WRITE and TABLE_READ reach the shadow; ``wpg_entry_valid`` low until the first swap
     - run ``calibration``: two passes with an empty class in between; run ``write_reset``: reads before the first swap
   * - R3
     - A core reset alone resets the request while the acknowledgement is 1, which the wr_clk side takes as a swap
     - high
     - the handshake registers are reset only when both domains are reset (this replaces the plan's rule that the request follows the acknowledgement in reset, see S2)
     - run ``core_reset``: core reset alone in mid-write, table source unchanged at the port
   * - R4
     - A read-channel reset alone leaves stale samples in the delay line and history in the classifier
     - high
     - the front-end reset (read-channel or core) clears the fill count and the history; no edge until the delay line has filled; dropped words counted
     - run ``read_reset``: read-channel reset in mid-stream, statistics and DISCARDED_WORDS compared with the model
   * - R5
     - Lane channels of 150 um could not hold a lane of 18,500 cells at 62%
     - high
     - channel heights from each lane's synthesized area; rows over the whole L; shared channels
     - floorplan derivation (Winnipeg-WSC floorplan), placed density and congestion maps
   * - R6
     - Edges left the classifier before their sample window had arrived
     - medium
     - the edges of aligned word m are released when word m + 1 arrives
     - run ``alignment``: edges at every bit position, compared with the model
   * - R7
     - A delay in whole words cannot match a detector latency of 37 bits
     - medium
     - latency in bits: whole words plus a 0 to 7 sample select across two words
     - run ``alignment``: latencies of 37, 127 and 3 bits
   * - R8
     - A swap requested while wr_clk is stopped lands inside the next write
     - medium
     - a swap is taken only after four low samples of ``wpg_addr_valid``; the interface requires four such cycles before every write
     - run ``swap_gap``: swap requested during a write and with wr_clk stopped, then a write read entry by entry
   * - R9
     - A 2T tone fills an entry after 1,023 words, and counting accumulated entries misstates throughput
     - medium
     - a full entry is halved and accumulation goes on; throughput counts edges taken by the lanes over SPAN_CYCLES
     - run ``workload``: crosses the halving point, FIGURE lines
   * - R10
     - The first outline rested on a back-solved cell area
     - medium
     - outline derived again from the first synthesis with scan flops
     - outline derived from the synthesized area (Winnipeg-WSC floorplan, Outline); 62.2% of the L in the project's hold check, run S7
   * - R11
     - A clock offset cannot help a loop from a register to itself
     - medium
     - the bank's forwarding loop, the run-length counter and the power accumulator meet 4.5 ns by construction
     - loop budgets of 4.5 ns in synthesis and layout, routed slack of each loop by name (Winnipeg-WSC clock trees, routing and hand-off, Loop budgets)
   * - R12
     - Leaf buffers only delay, and an offset set at one corner shrinks at the other
     - medium
     - targets at the slow corner within 0.15 ns, fast figure recorded, early offsets by tapping earlier tree nets
     - routed skew schedule of run S7 (largest error 0.083 ns, fast figures beside), project clock check, sign-off hold at the fast corner (+0.063 ns)
   * - S1
     - A SWAP during an update pass puts a half-written table into service, and the resumed pass then copies unwritten entries over good ones
     - high
     - SWAP is refused (BUSY) while a pass runs, and UPDATE, TABLE_WRITE and TABLE_READ are refused while a swap is pending
     - run ``errors``: SWAP during a pass, UPDATE with a swap pending
   * - S2
     - A core reset during a swap copies the old acknowledgement into the request, reverses the swap and can leave an unloaded table active and valid
     - high
     - request, acknowledgement, their synchronizers and the table-loaded state are reset only when core_clk and wr_clk are reset together, so a core reset neither creates nor loses a swap
     - run ``core_reset``: core resets between SWAP and its acknowledgement
   * - S3
     - After a wr_clk reset nothing tells the table port whether a table was ever put into service
     - medium
     - the wr_clk side's record that a swap was taken is kept through a wr_clk reset alone and cleared only by a reset of both domains
     - run ``write_reset``: wr_clk reset with a table loaded but none in service, and in mid-write with one in service
   * - S4
     - A core reset alone clears the FIFO's read pointer while its write pointer stands, so the FIFO replays eight words
     - high
     - the front-end reset (core or read-channel) empties the FIFO from both sides and restarts the delay line fill
     - run ``core_reset``: core reset in a running stream, statistics compared with the model
   * - T1
     - A ring of 16 words read at the write pointer less the word delay returns the word 16 words earlier at one end of the LATENCY range (W = 0 if read before the write, W = 15 with S > 0 if read after it)
     - high
     - the incoming word is joined with the tail of the word before it as it enters, as in release 1.2, so the ring holds words j - 1 to j - 16 and is read at the pointer less one less the word delay, before that cycle's write
     - runs ``alignment`` (LATENCY 3, 37 and 127), ``errors`` (LATENCY 1) and every run at 29, compared with the model
   * - T2
     - A lane gate enabled by the stage valid bits alone never opens again once the lane is empty; a bank under the lane gate would stop with an edge before its write
     - high
     - the lane gate opens while an edge enters (the dispatcher's valid for the lane) or is in any lane stage, and in reset; the banks stay on the free-running clock
     - every run with edges after an idle gap (``workload``, ``calibration``, ``short_runs``); run ``idle`` (the gate opened 10 times in 4,453 cycles in an RTL simulation)
   * - T3
     - A gated group with a synchronous reset misses its reset when no load comes, and keeps pre-reset counts after a core reset alone
     - medium
     - every gated register keeps its asynchronous reset, and the gates of registers that load in reset are also open in reset
     - run ``core_reset`` (counters read after a core reset in a stream), the four-state simulation of the routed netlist
   * - T4
     - The lane gate's enable now changes every cycle and comes from the dispatcher across the notch, timed against the gate's earlier clock
     - medium
     - none in the RTL: the enable is an OR of registered valids; the path is timed with the rest of core_clk
     - routed setup slack of the release run (Winnipeg-WSC run record of release 1.3)
   * - T5
     - With skipped writes a core reset alone that cuts a run of edges on one entry short loses the whole run, where release 1.2 lost only the edges in flight
     - medium
     - the interface states it (section Resets); a core reset already loses the edges in flight, and the statistics of an interrupted measurement are not defined edge by edge
     - not tested: run ``core_reset`` holds no edge within 20 words of the reset, as the model requires, so the corner is not reached
   * - T6
     - The bank's saving of 5 mW does not follow from P0's access counts, and idle power is only 4.87 mW under the workload
     - medium
     - the plan's bank figure now rests on the access counts of an RTL simulation with the change (0.36 writes and 0.18 reads per edge); idle power is high because the lane gates were open while measuring (run P0)
     - power of the release run, by group and SRAM port (run record of release 1.3)
   * - T7
     - Other expected savings do not follow from the figures stated, and the stated parts of 75.55 mW add up to 75.51 mW
     - low
     - estimates restated with what each counts (the clock share of a gated group in its row); the 0.04 mW left is the leakage of spares and decap
     - power of the release run, by group and unit
   * - T8
     - For runs of three or more edges a skipped write is not followed by a write of its own value, and forwarding by "the previous edge" rather than by cycle sums an A, gap, gap, A case wrongly
     - low
     - the plan states forwarding by the edges of cycles c - 1 and c - 2, and a skipped write's value passed on by the next edge until the last of the run writes
     - runs ``workload`` and ``calibration`` (runs of one entry and single edges after gaps), compared with the model
   * - T9
     - The read-skip compare sits in front of port B's enable on the bank's one-cycle path
     - low
     - the compare of the incoming address with the two stages ahead is formed in the edge's arrival cycle and registered for the mux, so the update loop is unchanged; the enable path is timed with the statistics read
     - routed slack of the ``statistics_read`` group in the release run
   * - T10
     - At two or three lanes a STATS_READ of a lane that is not built reads no bank
     - low
     - already specified: the command is refused with BAD_ARG for a lane at or above LANES, so nothing is read
     - not run: the two-lane runs issue no such command
   * - U1
     - The table's ``A_CLK`` offset moves from 0.50 to 0.65 ns for hold at ``A_DIN``, but at the fast corner the tree is shorter and the gain smaller: run F1 read +0.032 ns at table 1's ``A_DIN[21]``, under the ECO stage's 0.06 ns margin. The plan did not say at which corner an offset and its landing are measured
     - medium
     - offsets and their 0.15 ns tolerance are targets at the slow corner, and the routed skew report gives each scheduled pin at both corners. The thin hold was the ECO stage timing hold on wires that it then routed again, with cut resistances and corner capacitance unlike sign-off's; the stage now repairs hold in a second round on the new routes, times the extraction as sign-off scales it, and the flow times the cells with sign-off's Liberty (run record "Run F2: hold in the flow and in sign-off")
     - routed skew report (``skew_schedule_routed.txt``, both corners); sign-off's hold at the fast corner in runs F2 and the release run
   * - U2
     - The plan's cost table gave setup in func at the slow corner only, and one hold figure and one hold-buffer share with no mode or corner, although hold and the 2% hold-buffer bound apply in both modes at both corners, and shift times paths that are asynchronous in func on one clock
     - medium
     - the cost table gives setup and hold in func and shift at the slow and fast corners and the hold-buffer share needed in each mode at each corner
     - sign-off's slack check (every mode and corner) and the flow's mode reports of run F2 and the release run
   * - U3
     - The statistics read uses 95.7% of the period, and the plan named neither the macro's minimum period nor its pulse width at 5.882 ns
     - medium
     - the macro's slow Liberty gives a minimum high pulse of 0.4 ns at ``A_CLK`` and ``B_CLK`` and no minimum period; the high phase at 5.882 ns is about 2.9 ns. Sign-off's slack check includes pulse width and minimum period, and the access itself is the setup of the read-data path
     - sign-off's slack check (``min_pulse_width`` and ``min_period`` reports) in every run of the grade
   * - U4
     - The offset arithmetic was loose: at 175 MHz the read needs about 0.80 ns at zero slack, not 0.90; the worst read of 5.63 ns lay outside the stated range of 5.3 to 5.6 ns; the plan did not say whether the 5% late derate was in the access figure; and at the worst landing (0.70 ns) the read keeps only about +0.07 ns before routing
     - low
     - the derivation is restated: the access and wire figures are the timer's, with the late derate; 0.80 ns at zero slack and 0.90 ns for +0.1 ns at 175 MHz; access 5.3 to 5.7 ns by load and slew; routed slack of the read at its worst-landing macro is given
     - sign-off's worst ``stored_lo``/``stored_hi`` path in run F2 and the release run (lane 3 ``u_lo``, the latest landing)
   * - U5
     - "A lane stage may be split" changes results at the ports: a core reset loses the edges in flight, so a deeper lane loses one more cycle of edges, and the drain before STATS_READ, CLEAR and UPDATE grows by a cycle; ``core_reset_run`` places its reset by the lane's latency
     - medium
     - no lane stage is split in the grade; lane paths are sized or placed. A later split would need the reset's loss and the drain stated without the lane's depth, and the model and the case to follow
     - ``core_reset_run`` (``make sim-extra``, in CI), which fails when the lane or bank latency moves by more than about three cycles
   * - U6
     - The power estimate scaled all of release 1.3's power with the core clock, although rd_clk and wr_clk keep their period and the gated groups follow the stream's edges, so 34.9 mW is an upper bound of the scaling; the gap to F1's 35.94 mW was left unexplained, idle power at the grade was missing, and the 38.0 mW bound had no source in the plan
     - medium
     - the cost section splits the power by group for S10 and the grade, gives idle and measuring-window power at the grade, and names the 38.0 mW as the grade's power target
     - ``make power_breakdown`` on the release run (workload, idle, measuring window)
   * - U7
     - The classifier's state carried across words (the run-length count) had no figure at the new period and no rule for its fix
     - low
     - its routed slack is given (+2.69 ns at its worst endpoint in F1, sign-off), and as a one-cycle loop with no offset it may only be sized, or restructured with look-ahead inside the classifier, whose latency no port sees
     - sign-off's slack of ``u_classifier.current_*``, ``tail_*`` and ``edge_seen`` in the release run; ``classifier_state`` group in the flow's stage reports
   * - U8
     - The plan said that every crossing, the table contents too, is bounded by set_max_delay of one core period, but no timing path runs from a port A write to port B's read data
     - low
     - the plan now gives the table contents their own argument: the select changes in a gap on wr_clk and the last read of the old table is captured 7.57 ns later, while the first core write into it comes at least two core periods after the change less the 0.65 ns offset, 11.1 ns at 5.882 ns, which leaves 3.5 ns (4.7 ns at 6.45 ns). The SDC bounds only the pointers, the FIFO words and the swap handshake
     - runs ``swap_gap`` and ``write_reset`` at 5.882 ns; sign-off's exceptions check (every exception matches a path)
   * - U9
     - The update pass was given as 61 us, which holds at 6.45 ns only
     - low
     - the pass is given in core cycles (about 9,500) with its time at both periods, 61 and 56 us
     - run ``calibration`` (its pass runs under the bench's poll of STATUS)
   * - V1
     - A core reset alone during an update pass, after shadow entries 0 to 99 are written, ends the pass and with it the only rule that refuses SWAP. No swap is pending, and the table-loaded flag, which a core reset alone keeps, is not said to track whether the shadow was completely written, so the plan accepts a SWAP after the reset. It puts into service entries 100 to 255 that the pass never wrote, which hold the table that the last swap retired or, if nothing was written there since a reset of both domains, undefined contents
     - high
     - no flag is added, since the RTL is frozen, and the case holds: SWAP after the reset is accepted. The interface (section Resets) now states what a core reset during a pass leaves (the entries that the pass wrote hold their new values, the others their old contents, with no running pass and no pending swap shown) and the firmware rule: after a core reset that may have met a pass, UPDATE is run again, or all 256 entries are written with TABLE_WRITE, before SWAP. The model keeps the shadow in the same way
     - ``core_reset`` at the two-lane level (sign-off's bench): two passes cut by a core reset 800 cycles in, the shadow read back, UPDATE run again before a swap, and a SWAP accepted directly after a cut that puts unwritten entries into service at the table port. The four-lane cases do not have this part
   * - V2
     - The plan names no two-lane workload at the slot limit, and the throughput figure (edges taken by the lanes over SPAN_CYCLES) gives the stream's edge rate, not the level's. An 8x stream at its worst is a word every 15.14 ns with four dispatched edges, 264 edges/us or 1.70 edges per core cycle at 6.45 ns. The bench keeps rd_clk at 7.57 ns, where a word in every cycle is a 16x stream that skips, and the four-lane workload (5,576 edges in 54 us, about 103 edges/us) reaches 39% of the limit. Neither shows that every edge of an 8x stream is measured
     - medium
     - the plan's section Two-lane derivative names the level's workload: the sustained 8x stream, a 2T tone with a word on every other rd_clk cycle and four dispatched edges in every word, from which sign-off takes bench_measured_edges_per_us (at least 264) and bench_skipped_edges (at most 0) and the power; ``stream_16x`` runs a word on every cycle and checks QUEUE_SKIPS and the lanes' counts against the model, and ends with random data at 8x that must skip nothing
     - run ``workload`` of the two-lane cases (264.2 edges/us, 0 skipped, sign-off runs T1 and T2); run ``stream_16x`` (310.1 edges/us, 976 skipped and counted; 0 skipped in its random data at 8x)
   * - V3
     - Each offset clears its macro's input hold by the tree's 0.1 ns margin only when it lands exactly on target. At the early end of the 0.15 ns landing, table ``A_CLK`` at 0.55 ns leaves +0.009 ns at the slow corner. At the fast corner, with 0.45 of the slow offset, the statistics macros at 0.20 ns leave +0.038 ns, table ``A_CLK`` at 0.55 ns +0.032 ns and table ``B_CLK`` at 0.45 ns +0.046 ns, all under the ECO's 0.05 ns. With run D6's 0.30 ns for 0.70 ns, table ``A_CLK`` leaves +0.084 ns at the fast corner even on target
     - medium
     - no change of offsets. The offsets set how many hold buffers the macro inputs need, not whether hold is met: the tree and ECO stages repair hold to their margins at both corners after the tree has landed, so a late landing adds buffers. The plan states this (section Two-lane derivative, Skew schedule). Larger offsets would take input setup and add tap buffers for every macro to save a few hold buffers
     - runs D7 and D8 (largest landing error 0.081 ns, early); sign-off run T2: hold +0.092 ns at the fast corner in both modes; project check: hold buffers 0.66% (D7), at most 0.01% needed in one mode and corner
   * - V4
     - The offsets rest on placed figures (run O1) that the four-lane derivation does not bear out. By that derivation (6.245 ns from the macro's clock edge to the capture edge, and about 0.25 ns of an offset taken by the derates on the clock paths and the read-data register's own branch), the statistics read at 6.45 ns without offset keeps 6.45 - 6.245 - 0.25 = -0.045 ns, and run F0's +0.086 ns at 0.70 ns and 5.882 ns gives -0.046 ns. O1 reads +0.354 ns. Nothing fails by the four-lane figures (about +0.30 ns at -0.35 ns), but the 0.40 ns is not explained, and the balance of read and input setup at -0.35 ns (+0.704 and +0.799 ns) and the input hold that sets every offset come from the same placed run
     - low
     - the plan says that run O1 times ideal clocks, without the trees' derates, and that the trees and the routed wires take 0.25 to 0.4 ns off the macro reads, as at four lanes; the routed figures at the chosen offsets are quoted beside O1's
     - runs O1 and D7 (statistics read +0.632 ns in the flow after the ECO); sign-off run T2 (no setup path under +0.345 ns)
   * - V5
     - At 16x the full queue skips the last edges of the densest words, so the skips fall on classes of short runs, and QUEUE_SKIPS, one total, does not say which. A stream repeating 1100110011110000 has edges at bits 0, 2, 4 and 6 of one word and at bits 8 and 12 of the next, six edges for the 4.70 lane slots of two words at 7.57 ns. The two edges of the second word and the first two of the first always find room, so the 1.30 edges skipped per pair of words all come from bits 4 and 6, each kept in about 35% of pairs. Class 0 (leading, 2T mark, 2T space, bit 4) is then counted at 35% of its rate, class 16 at 67%, and classes 2, 8 and 26 at 100%
     - low
     - no RTL change, since the requirements ask only that skips be counted. The interface (section Dispatch at two lanes) states the bias: statistics above 8x under-count the classes of the last edges of words with three or four edges, which it works for this pattern (only bits 4 and 6 of the dense word are ever skipped, classes 0 and 16), QUEUE_SKIPS gives the total only, and statistics for the update pass are taken at 8x or below
     - ``stream_16x`` (sign-off's bench): the pattern in four FIFO fills between 8x streams, whose skips are exact. QUEUE_SKIPS reads 8, classes 0 and 16 lose four edges each and classes 2, 8 and 26 none
   * - V6
     - The outputs' hold reading is corrected at the fast corner only. At the slow corner outputs read 0.12 ns (func) and 0.29 ns (shift) low, and the correction taken at the fast corner removes 0.05 and 0.11 ns of it, so they still read 0.07 and 0.18 ns low there. With the ECO's 0.05 ns margin, hold repair at the slow corner pads any output whose hold in shift is under about 0.23 ns by sign-off's reading, which is the padding that the correction was meant to stop (27 of 33 notch outputs in release 1.4)
     - low
     - the ECO stage of the two-lane level repairs only the hold ends under its margin (the router's repair otherwise pads ends that meet it), so the slow corner's lower reading of the outputs no longer pads them; the credit is still taken at the fast corner only, and the slow corner reads outputs low, which the plan and the run record state
     - run D8: 2 of the 33 notch outputs behind a hold buffer, against 27 in run D7 and in release 1.4; no hold buffer added by the ECO
   * - V7
     - A read-channel reset alone asserts the core side of the front end asynchronously, while the dispatcher, its queue and the packet counters follow core_rst_n only and go on sampling the classifier. If the classifier's registers clear inside the setup window of the core edge at which a word's four edges are appended, the queue captures the edge valids and windows partly reset, and can take an edge with a wrong window or address, or a count that disagrees with its entries. The restart is then not the clean one that the plan states
     - low
     - not fixed, since the RTL is frozen, and the case holds. The read-channel reset reaches the core side of the front end through ``u_front_core_reset_sync``, which asserts at once and releases on the second core_clk edge, so the classifier's output registers clear asynchronously while the dispatch, its queue and the counters, on the core reset alone, sample them. The interface (section Resets) now states the outcome (the word being handed on is lost or measured whole away from the core edge, and undefined inside its setup or hold window) and that measurement is stopped before rd_rst_n where the statistics must stay exact. The fix named here needs an RTL change and is open
     - ``read_reset`` at the two-lane level (sign-off's bench): a read-channel reset with a fill's edges in the queue, which are measured, with the counters kept. The bench's zero-delay simulation cannot place the reset inside a setup or hold window, so the undefined case is not run
   * - V8
     - A swap is pending while the write pulse generator writes (``wpg_addr_valid`` high in every cycle), and wr_rst_n alone is asserted for a few cycles. The handshake survives the reset, but the plan does not say what the four samples of ``wpg_addr_valid`` hold after it. If they reset low, the first wr_clk edge after the release finds four low samples and takes the swap while addresses still arrive, so the rest of the write uses the other table, which the four-cycle gap rule exists to prevent
     - low
     - none needed: the table port already counts only samples taken out of reset (a flag for the first sample after the release and a gap count that resets to zero). The interface (section Resets) now states it: a pending swap waits for four low samples from the third wr_clk edge after the release and is taken on the seventh edge at the earliest, and a write that goes on across the reset keeps its table
     - ``write_reset`` at the two-lane level (sign-off's bench): a swap requested during a write that goes on across a wr_clk reset of 6 cycles. The 30 answered addresses after the release come from the old table, and the swap is taken after the write. A scratch copy of the RTL whose samples reset to a gap failed it
   * - V9
     - The rows of the two-lane size table add up to 31,809 cells and 541,855 um2, against totals of 31,813 cells and 542,011 um2 (the registers add up to the stated 6,054)
     - low
     - the size table gets a row for the top level, the resets, the clock muxes and the table wrappers (280 cells, 12 registers, 3,017 um2), and its rows add up to the totals
     - the plan, section Two-lane derivative, Size

Checked by the reviewers and found to hold: the forwarding depth of the read-modify-write, the overflow-free field widths, the four-cycle table read, the lane slot counts at 1x, 8x and 16x, the pin counts against the edge lengths, hold at the statistics macro inputs at the slow corner, the hold-buffer estimate, and static IR drop on the Metal1 rails between TopMetal1 straps.

In the third round these cases held: runs of 2, 3 and 8 edges on one entry, one- and two-cycle gaps between edges of one entry, A B A B and A A B A; a run through STOP and its drain followed by STATS_READ or UPDATE; CLEAR after the last edge; rd_rst_n and wr_rst_n alone with the first access after each; scan shift through the new gates; a LATENCY write and a read-channel reset with the fill after them.

The fourth round also left questions that are not faults. Release 1.4 is not an ECO: it is the whole flow from the RTL, with release 1.3's boundary held by the frozen table and release 1.3 rebuilt from its own commit. The offsets hold in shift mode, since the clock muxes sit at the three roots and the macros hang below them. The port budgets count from the mean register arrival of their clock in func and of scan_clk in shift, so a packet input leaves 2.382 ns of the 5.882 ns period inside the block. The reset bound of one core period now also applies into the rd_clk and wr_clk synchronizers, which release synchronously. The bench keeps rd_clk and wr_clk at 7.57 ns and takes only the core period from ``+period_ns``.

In the fifth round these cases held: an 8x stream of four dispatched edges in every word (a word every 2.35 core cycles against the two that the lanes need, the queue at most 6 of 8 entries even with two words one cycle apart, no skip while words come at least two core periods apart), the input FIFO, a 2T tone at 16x (about 41% of its edges skipped, at most two a cycle, the lanes' edges and QUEUE_SKIPS adding up to the dispatched edges), rd_rst_n and wr_rst_n alone with edges queued, the update pass over two banks (N at most 2,046), the outline figures and the room in the column, the channel and the band west of the tables, every offset within 1.2 ns at the late end of its landing, and the port budgets at 6.45 ns.

The fifth round also left questions that are not faults. The plan gives the two-lane level no scan figures (chains, their length, lockups between the rd_clk, wr_clk and core_clk trees) and does not say where scan_clk enters and where the three clock muxes sit on an outline 3.3 mm long, which sets the skew between the trees in shift. It does not say whether the edges that a core reset alone loses include the up to eight queued ones. Runs D2 to D4 do not say which skew schedule they ran, nor run D6 whether it had the final one. The level has no power figure and no hold-buffer share of its own. The hold lost from the tree stage to the routed layout is given at the fast corner only, and the tree's 0.1 ns margin is 0.003 ns under the ECO's margin and the 99th percentile together. At the level's table ``A_CLK`` offset the crossing of the table contents keeps 2 x 6.45 - 0.70 - 7.57 = 4.63 ns, where the plan gives 4.7 ns from the four-lane offset.
