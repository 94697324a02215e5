Winnipeg-WSC design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and read only the requirements and the plan. They worked concrete cases through it and reported the faults that they could show. A second round read the plan and the requirements again, without running anything, and found four more cases (S1 to S4). For release 1.3 a third round read the requirements and the plan with its new section Power, and worked the bank's skipped accesses, the new clock gates, the delay line's ring, each reset alone and scan shift through them (T1 to T10). For release 1.4, the 170 MHz grade, a fourth round read the requirements and the plan with its section Speed grade, and worked the scheduled offsets, the port budgets, the crossings, the loops and the power through it at 5.882 ns in both modes and at both corners (U1 to U9). For the two-lane level ``wsc_top_l2``, a fifth round read the requirements and the plan with its section Two-lane derivative, and worked an 8x stream at the slot limit, a 16x stream that skips, each reset alone and a swap at two lanes, scan shift, the skew schedule at both corners and both ends of its landing, the hold margins and the outline through it at 6.45 ns (V1 to V9). For release 1.6 a sixth round read the requirements and the plan with its section Reset fixes, and worked through it at 5.882 ns (four lanes) and 6.45 ns (two lanes) the fall of rd_rst_n across the core_clk cycle, core and read-channel resets in each order, pulses under and at the minimum width with either clock stopped, the FIFO at each fill and across a wrap, a core reset at each point of an update pass, TABLE_WRITE, the joint reset and wr_rst_n alone, scan shift and the new crossing (W1 to W11). For release 1.7 a seventh round read the requirements and the plan with its section Clock roots and closure, and worked scan shift with the muxes at the pins, the insertion target and the skew schedule with the root at the core_clk pin, the clock-gating and weak-driver rules on concrete paths, the output hold credit at both corners, the kept cells through the later steps and an ECO, and the two-lane level (X1 to X13). The table keeps each failing case, its severity, the fix now in the specification, and the test or run that covers it. Runs are the testbench's ``+test=`` names (see the testbench notes).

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
     - up to release 1.5 no flag was added, since the RTL was frozen, and the interface gave the firmware rule. From release 1.6 a shadow-incomplete flag, set when a pass starts and cleared once entry 255 is written, reset only by the joint core and write-clock reset, refuses SWAP with status 5 INCOMPLETE and shows as STATUS bit 8 (the plan, section Reset fixes; rows W2, W9 and W10 refine it)
     - ``shadow_incomplete`` and ``pass_end_reset`` at both levels (``make sim-extra``): passes cut by a core reset at entry 0, 128 and 255, SWAP refused with INCOMPLETE and bit 8 set until a TABLE_WRITE of 256 entries, a complete pass or the joint reset; a core or write-clock reset alone keeps the flag; fails on release 1.5's RTL. ``core_reset`` at the two-lane level now expects the SWAP after its second cut pass refused (changed lines in the bench's run record)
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
     - up to release 1.5 not fixed, since the RTL was frozen, and the interface stated the undefined outcome. From release 1.6 ``u_front_core_reset_sync`` takes rd_rst_n as data on core_clk, and the core side of the front end applies it as a synchronous restart (row W1), so every register that the dispatch and the counters sample changes only on core_clk edges and every path from the synchronizer is timed; the FIFO keeps its write pointer through the read-channel reset and the read side takes the synchronized pointer as its own (the plan, section Reset fixes)
     - the reset checker, bound into every bench run at both levels, on the RTL and (``make reset_checks``) on the synthesized and layout netlists, which fails on release 1.5's RTL in ``read_reset``; ``read_reset_phase`` (falls in every eighth of the core_clk cycle) and ``read_reset_fifo`` (fills and pointer values, a full FIFO and a wrap) at both levels, which fail on release 1.5's RTL; sign-off's setup and hold on the paths from the synchronizer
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
   * - W1
     - rd_rst_n falls 1 ns before core_clk edge E1 while the classifier's output group holds the edges of word m. The second stage of ``u_front_core_reset_sync`` falls at E2, and its output crosses the reset net to the clear pins of the front end (more than 1,700 at two lanes, the delay line's 1,180 and the classifier's 540 registers, with the FIFO's read side). The cleared registers then pass the front end's and the dispatch's logic (at two lanes the queue's room and append logic) to the dispatch, its clock gates' enables and the event counters, which must take word m whole at E2 and the cleared values at E3, 5.882 ns later (6.45 ns at two lanes). Sign-off times that net only up to the clear pins, and only its rise. For setup the path keeps the slack of the ordinary path from the group to the dispatch less the delay of the reset net, which the recovery check's margin does not bound. For hold, a register whose clock arrives up to 0.6 ns (the skew allowed within a domain) after the synchronizer's can take at E2 what the shortest branch of the clear has already reached, through a clock-to-output and a clear-to-output arc of about 0.1 ns each at the fast corner. Either way the dispatch, or the group itself from the classifier's cleared state, can take a partly cleared word, which is the failure of V7, and the flow's hold repair never sees the path
     - medium
     - done as proposed, with the restart that a LATENCY write already gives: the core side applies the synchronized read-channel reset as a synchronous restart of the delay line and the classifier and a synchronous clear of the FIFO's output, and keeps the asynchronous clear for the core reset alone, so every path from the synchronizer's second stage is an ordinary register-to-register path; the plan no longer leans on the recovery margin (the plan, section Reset fixes)
     - sign-off's setup and hold in func at both corners on every path from the second stage (release run S13); ``read_reset_phase`` at both levels (falls in every eighth of the core_clk cycle, the counters and statistics against the model) with the reset checker, on the RTL and through ``make reset_checks`` on the netlists
   * - W2
     - core_rst_n falls 50 ps before the core_clk edge on which the write of shadow entry 255 reaches the table macro's port A, which is also the edge that clears the shadow-incomplete flag. The core reset clears the write's registers asynchronously, the macro has no reset and the flag follows only the joint reset, so both take a write strobe that changes inside their setup window, each through its own path. The macro can miss the write or store an undefined word while the flag clears (or goes metastable and settles clear). Bit 8 then reads 0 after the reset, and a SWAP puts into service a shadow whose entry 255 no pass wrote. The 256th write of a TABLE_WRITE does the same. The same fall at a bank's port A write leaves a statistics entry undefined, where the interface (section Resets) says that the entry keeps its value from before the run that the reset cuts short
     - medium
     - done as proposed: the flag clears on the core_clk edge after the one on which the last write reaches the macro, from registered copies of the write's strobe that the core reset clears, for the last entry of a pass and the 256th of a TABLE_WRITE alike, and the interface (section Resets) states that a core reset inside the setup or hold window of a macro write can leave that entry undefined, which the flag covers in the shadow
     - ``pass_end_reset`` at both levels (``make sim-extra``): a core reset between the write of entry 255 and the flag's clear (bit 8 set, SWAP refused) and one on the cycle after it (bit 8 clear, SWAP accepted), which fails on the first flag's RTL that cleared with the write; ``cut_commands``: a TABLE_WRITE of 256 entries cut by a core reset right after its last word keeps bit 8 set. The resets one cycle before and at the 256th write of a TABLE_WRITE are not placed
   * - W3
     - The interface defines the joint reset as core_rst_n and wr_rst_n low together, with no least overlap. If wr_rst_n falls 0.1 ns before core_rst_n rises, the joint reset is a pulse of about 0.1 ns, shorter than the minimum clear pulse of the synchronizers that bring it into each domain, and each side can take it or miss it. With table 1 active, a core side that takes it (request 0, its copy of the acknowledgement 0, table-loaded state and flag clear) and a wr_clk side that misses it (acknowledgement 1, swap taken) make a swap pending that no SWAP requested. The table port takes it in the next gap and puts table 0, the shadow, into service, which is the case of R3
     - medium
     - the interface (section Resets) asks that core_rst_n and wr_rst_n stay low together for at least 10 ns for a joint reset, and the integration notes repeat it
     - the interface rule. The runs with a joint reset (``core_reset``, ``write_reset``, ``shadow_incomplete``, ``joint_reset_pass``) hold it for cycles; the zero-delay bench cannot show a pulse under the minimum, so that case is not run
   * - W4
     - The plan names the bench checker as a cover of the step that static timing does not follow (W1). In the bench's zero-delay simulation the second stage and the registers that it clears change in the time step of the core_clk edge, in the RTL and in the netlists alike, so a clear that reaches the dispatch after the next edge's setup, or before the edge's hold has passed, is not modelled and the checker cannot fail on it. It fails only on a register that changes at a time that is not a core_clk edge, as with release 1.5's direct path
     - low
     - done as proposed: the plan (section Reset fixes) states what the checker covers (a register that changes between core_clk edges, and entry and exit on the second or third edge) and that timing is left to static timing; the checker fails release 1.5's RTL
     - the reset checker on release 1.5's RTL and synthesized netlist (fails ``read_reset`` at both levels) and on release 1.6's (passes every make bench run and ``make reset_checks``), in the bench notes
   * - W5
     - On the rd_clk side the input register's load enable takes the output of ``u_front_rd_reset_sync``, which falls as soon as rd_rst_n falls, so one register samples an asynchronous event as data. A fall inside the setup or hold window of rd_clk edge R0, with ``rc_valid`` high, can leave the register's valid bit metastable, and that bit drives the write pointer's increment and the latch of the word's clock gate at R1, 7.57 ns later, less the gate's enable path. The plan's rule that the word is written and the pointer advanced together, or neither, holds only once the bit has resolved, which the plan does not state, and its crossings paragraph names rd_rst_n only as data into the core_clk synchronizer
     - low
     - the plan states that the pointer's increment and the word's clock gate come only from the input register's valid bit, with one rd_clk period less the gate's enable path to resolve, and the reset crossing's reason in both sign-off configurations names that register
     - sign-off's crossing check with the entry; the metastable case cannot be shown in the zero-delay bench and is not run
   * - W6
     - The plan gives no timing constraint for the new path from the rd_rst_n port to the data pin of the first stage of ``u_front_core_reset_sync``. Up to release 1.5 the reset ports reached only the clear pins of synchronizers, under the reset bound of one core period, so this data pin is either an unconstrained endpoint, on which CI fails, or is timed by whatever the port's constraint happens to give. The FIFO arithmetic of section Reset fixes also takes the fall to reach this pin and the rd_clk-side synchronizer at the same time
     - low
     - none needed in the constraints: the reset ports' set_max_delay of one core period already bounds rd_rst_n to every endpoint, the synchronizer's data pin included. The plan's FIFO arithmetic now takes that bound on the core_clk branch (last jump 31.1 ns after the fall at four lanes, 33.4 ns at two), and the interface's least width of rd_rst_n is six core_clk cycles (35.3 and 38.7 ns)
     - sign-off's constrained and exceptions checks (release run S13); ``read_reset_fifo`` at both levels
   * - W7
     - The plan releases ``u_front_rd_reset_sync`` on the second rd_clk edge after rd_rst_n rises, and the interface (section Resets) makes the word on the third edge the first one taken. If rd_rst_n rises 50 ps before edge R1, inside the recovery window of the synchronizer's first stage, that stage can stay low at R1, the reset then releases at R3, the word on R3 is ignored and the first word taken is the one on R4. The core side's synchronizer is stated as releasing on the second or third edge, the rd_clk side's on the second only
     - low
     - done as proposed: the interface (section Resets) gives the first word taken as the one on the third rd_clk edge after the rise, or the fourth when the rise meets the first edge's recovery window
     - run ``read_reset``: the first word taken on the third edge with the rise away from an edge. The later case cannot be placed in the zero-delay bench and is not run
   * - W8
     - The plan argues that a mixed copy of the read pointer cannot read as room that is not there, because the read side only moves toward the write pointer. A mixed sample of a jump of more than one step need not lie between the two values. With 4-bit pointers a jump from 0 (Gray 0000) to 5 (Gray 0111) can be sampled as 0100 or 0101, which decode to 7 and 6, past the write pointer at 5, so the write side's difference reads 14 or 15 modulo 16, and a jump from 14 to 3 across the wrap changes three Gray bits. Whether such values read as full or as room depends on how the full flag is formed, which the plan does not say
     - low
     - done as proposed: the plan restates the argument (the write side forms only its full flag from the copy; the copy settles more than 11 ns before its first use at the least width; below it, one write at most uses a mixed copy while the jump has emptied the FIFO), and the crossings entry of the read pointer names the jump
     - ``read_reset_fifo`` at both levels (fills of 0 to 8 words, a full FIFO and a pointer wrap, no stale word reaching the delay line), which fails on a scratch copy whose write pointer resets on the read-channel reset; sign-off's crossing check
   * - W9
     - A reset of both domains during a pass that has written entries 0 to 99 of table 1, with table 0 active, keeps table 0 active with no table loaded and clears the flag, so STATUS reads 0. Table 1 is the shadow and holds the cut pass, and a SWAP after the reset is accepted and puts it into service, the case of V1 through the joint reset. The interface says that bit 8 reads 1 only after a core reset alone has cut a pass short, and says nothing of what the shadow holds after a joint reset
     - low
     - done as proposed: the interface (section Resets) states that a joint reset keeps both tables' contents, that bit 8 then reads 0 whatever the shadow holds, and that the first SWAP after it must follow a complete pass or a TABLE_WRITE of 256 entries, as after power-up
     - ``joint_reset_pass`` at both levels (``make sim-extra``): a joint reset 800 cycles into a pass, STATUS 0, the cut shadow by TABLE_READ, then a TABLE_WRITE of 256 entries and SWAP with the table port answering the written entries; it fails on a scratch copy whose joint reset keeps the flag
   * - W10
     - The flag is set only when a pass starts. After a complete pass (flag clear), a TABLE_WRITE of 256 entries from entry 0 that a core reset cuts after its 100th word leaves entries 0 to 99 from the write and the rest from the pass, and bit 8 reads 0, so a SWAP after the reset is accepted and puts the mixed table into service. A shorter TABLE_WRITE cut part way leaves part of its edit in the same way. This is the case of V1 through TABLE_WRITE, over a window of at least 256 core cycles instead of the pass's 9,500, and the firmware can tell it only by the missing response
     - low
     - done as proposed: the first entry of every TABLE_WRITE sets the flag, and one that reaches its last word clears it one edge later when it began with the flag clear; a TABLE_WRITE of 256 entries answered OK clears it in any case. The interface (section Resets) states that a TABLE_WRITE cut by a core reset gets no response and refuses the next SWAP
     - ``cut_commands`` at both levels (``make sim-extra``), with the bench's rule that lets a core reset follow an open command: a TABLE_WRITE of 16 entries cut with the flag clear (bit 8 set, SWAP refused with INCOMPLETE), complete ones with the flag clear and set, and an UPDATE cut right after its start; it kills the line mutants ``first_write_never`` and ``set_at_first_read``. A reset in the middle of a TABLE_WRITE is not placed
   * - W11
     - For a read-channel reset under the minimum width, or while core_clk is stopped, the interface says that the core side may stay out of the reset and that the classifier then joins the words before and after the gap. The delay line also goes on pairing each decision with the sample L bits before it in its own history, from which the two or more dropped words are missing, so over the W + 1 words after the gap every edge is measured on samples of the wrong words, not only the edge at the join. With LATENCY 37 (W = 4) that is five words, up to 20 edges, and no counter shows it
     - low
     - done as proposed: the interface (section Resets) states that a read-channel reset under the least width, or while core_clk is stopped, may leave the core side out of the reset or bring it in late, and that the edges of the W + 1 words after the gap are then measured on wrong samples, with undefined statistics
     - ``read_reset_fifo`` runs resets while core_clk is stopped and checks the joined stream against the model; the wrong windows after a short pulse lie outside the interface's rules and are not run

   * - X1
     - The plan sets core_clk's latest register at 2.7 ns from the pin without a budget. In release 1.6 the stages from the pin to the mux took 1.05 ns of 3.17 ns (late arrival), so the mux, the root buffer and the trunk from the pin to the lanes must fit in about 0.58 ns if the tree below stays as it was, and sign-off adds the driving cell at the port, which the flow's views leave out
     - medium
     - done: the plan gives the pins (core_clk at x = 2256 um on the south edge at four lanes, 2335 um at two), says that 2.7 ns is release 1.7's goal under the specification's 3.0 ns, and gives both figures for each run, from the pin in the flow's views and with the driving cell in sign-off's timing. The mux and root buffer take 0.36 ns at the pin (run A8)
     - the project's clock check (limit 2.7 ns) and sign-off's clock figures in runs A4, A8 and S14
   * - X2
     - With the root at the pin the plan does not say where the skew schedule's taps hang or how an offset is built; delay on the register side would count against the insertion target, and at +0.10 ns of setup a statistics macro may land only about 0.12 ns late
     - medium
     - done as built: the taps hang on nets of the tree below the root buffer (the mux's output at rd_clk and wr_clk), chosen by the schedule's trials as before, and only where even the root net is too late for a macro is the register tree delayed by root delay buffers, which take the root net's loads. The routed landing of every scheduled pin is reported with each run
     - the project's clock check (every landing within 0.15 ns of its target) and the statistics read's routed slack in the flow's path classes, runs A8 and S14
   * - X3
     - With the muxes kept at the pins, the shift balance of the three trees can only add delay on the scan_clk branches, and the plan names neither the paths that need the balance, nor its corner, nor the scan ports' budgets
     - low
     - no change: the balance serves the functional crossings between the trees, which shift times on scan_clk (FIFO words and pointers, the swap handshake), and is made at the slow corner. The scan ports have budgets in the shift constraints (5.0 ns late, 0 early). The balance and its delay cells are in the layout notes (section Scan clock)
     - sign-off's hold and setup in shift at both corners, and the project's scan shift simulation through all chains, in runs A8 and S14
   * - X4
     - Strengthening an enable path's drivers cannot remove a long wire's own delay, the launch register's late skew or the depth of the comparison logic, and the plan gives no stop rule or fallback; the gates' enables are no repair ends before the ECO
     - medium
     - partly done: the weak-driver rule and the repair of limits under the flow's transition limit buffer long wires before the gating step, which stops after 12 steps or when no driver on the path has a stronger master; the gates now stand at the centroid of their registers. The enables are still no ends of the setup repair before the ECO, which is left open
     - the ECO's net report lists each gating check under the margin and what was resized; sign-off's setup in runs A8 and S14
   * - X5
     - The clock-gating round runs after the hold repair with no hold check after it, and the drivers that it strengthens also feed other ends
     - medium
     - done: the round comes after the func hold round and before the shift round, and hold is read again at both corners after it, with a warning under the ECO's margin; the shift round and the load round follow, and the mode reports time hold in both modes at both corners on the result
     - the flow's mode reports and sign-off's hold in both modes at both corners, runs A8 and S14
   * - X6
     - The plan does not give the weak-driver rule's place in the ECO's order, and does not exempt the hold buffers
     - low
     - done: the rule runs in the ECO's first round, before the hold rounds, and again on the new routes before the shift round; hold buffers are left out of it
     - as X5
   * - X7
     - The plan does not define the drivers that the weak-driver rule covers (macro outputs, ports, tie cells, synchronizer stages) or what happens when even the largest master falls short
     - low
     - done: the rule sizes standard cells only, which leaves out macro pins and ports, and never a kept, fixed, clock or hold cell. A synchronizer's flop may take a stronger master, which adds no stage. A driver that its largest master leaves over the limit is buffered by the repair of limits or shows in the slow-stage report
     - the slow-stage report of each routed layout (``runs/r0_slow_stages.txt`` and the run record of release 1.7's layouts)
   * - X8
     - The weak-driver rule upsizes drivers on paths with slack, which costs power with about 0.35 mW left under the 38.0 mW goal at the plan's last figure
     - low
     - measured: at the final limit of 0.45 ns the rule resized 1,326 cells at four lanes and 730 at two in the ECO's first round (run A8); sign-off's power at the workload is in the run record of release 1.7's layouts and in run S14
     - sign-off's power figure and goal, runs A8 and S14
   * - X9
     - One output delay per port serves both corners. With the lower of the two readings matched to sign-off's lower, a port whose uncredited reading is lowest at the slow corner while sign-off's worse corner is the fast one is padded for the slow corner and can be left failing at the fast one
     - medium
     - done as proposed for the single value: the credit is read at both corners and the smaller taken, so the router never reads an output above sign-off at either corner, exactly at the fast corner where outputs bind, and low at the slow one. A session per corner, which would read both exactly, is left open
     - sign-off's hold at both corners, and the notch outputs behind a hold buffer (none at either level in run A8)
   * - X10
     - The plan does not list the kept nets; the trees and the taps need the root nets free, an antenna diode on a kept net would trip the check, and the plan does not say on which databases the check runs
     - low
     - done: the floorplan writes the kept cells and nets (the port's net, and at core_clk the net from the mux to the root buffer); the trees' root nets are kept only while the placement's repairs run. The kept nets are a few microns long and need no diode. The check runs on the detailed route (make ci) and on the final layout (sign-off's project checks)
     - ``make check_clock_roots`` and ``clock_root_check``, which fail on release 1.6's layout (nine differences) and on a routed layout edited to put an sg13g2_mux2_1 at the core_clk root
   * - X11
     - An ECO that must move or strengthen a root cell has no way past the check
     - low
     - open: such an ECO would write its own record of the root cells beside its script; release 1.7 has none
     - none
   * - X12
     - At two lanes the table macros scheduled earliest stand at the east end, far from a root at the pin, and the offsets' fast-to-slow ratio was measured on an earlier tree
     - medium
     - measured: the two-lane core_clk pin is at x = 2335 um, east of the middle, and the routed landings of all twelve scheduled pins at the slow and fast corners are reported with each run; the offsets were not derived again
     - the project's clock check at two lanes (landing within 0.15 ns), runs B5 and S14
   * - X13
     - Earlier sections of the plan still say that the four-lane level stays as released and that main rebuilds release 1.4's DEF byte for byte
     - low
     - done: those sections now say what held up to release 1.6, and ``make def_check`` compares each level with release 1.7's DEF
     - ``make def_check`` at both levels

Checked by the reviewers and found to hold: the forwarding depth of the read-modify-write, the overflow-free field widths, the four-cycle table read, the lane slot counts at 1x, 8x and 16x, the pin counts against the edge lengths, hold at the statistics macro inputs at the slow corner, the hold-buffer estimate, and static IR drop on the Metal1 rails between TopMetal1 straps.

In the third round these cases held: runs of 2, 3 and 8 edges on one entry, one- and two-cycle gaps between edges of one entry, A B A B and A A B A; a run through STOP and its drain followed by STATS_READ or UPDATE; CLEAR after the last edge; rd_rst_n and wr_rst_n alone with the first access after each; scan shift through the new gates; a LATENCY write and a read-channel reset with the fill after them.

The fourth round also left questions that are not faults. Release 1.4 is not an ECO: it is the whole flow from the RTL, with release 1.3's boundary held by the frozen table and release 1.3 rebuilt from its own commit. The offsets hold in shift mode, since the clock muxes sit at the three roots and the macros hang below them. The port budgets count from the mean register arrival of their clock in func and of scan_clk in shift, so a packet input leaves 2.382 ns of the 5.882 ns period inside the block. The reset bound of one core period now also applies into the rd_clk and wr_clk synchronizers, which release synchronously. The bench keeps rd_clk and wr_clk at 7.57 ns and takes only the core period from ``+period_ns``.

In the fifth round these cases held: an 8x stream of four dispatched edges in every word (a word every 2.35 core cycles against the two that the lanes need, the queue at most 6 of 8 entries even with two words one cycle apart, no skip while words come at least two core periods apart), the input FIFO, a 2T tone at 16x (about 41% of its edges skipped, at most two a cycle, the lanes' edges and QUEUE_SKIPS adding up to the dispatched edges), rd_rst_n and wr_rst_n alone with edges queued, the update pass over two banks (N at most 2,046), the outline figures and the room in the column, the channel and the band west of the tables, every offset within 1.2 ns at the late end of its landing, and the port budgets at 6.45 ns.

The fifth round also left questions that are not faults. The plan gives the two-lane level no scan figures (chains, their length, lockups between the rd_clk, wr_clk and core_clk trees) and does not say where scan_clk enters and where the three clock muxes sit on an outline 3.3 mm long, which sets the skew between the trees in shift. It does not say whether the edges that a core reset alone loses include the up to eight queued ones. Runs D2 to D4 do not say which skew schedule they ran, nor run D6 whether it had the final one. The level has no power figure and no hold-buffer share of its own. The hold lost from the tree stage to the routed layout is given at the fast corner only, and the tree's 0.1 ns margin is 0.003 ns under the ECO's margin and the 99th percentile together. At the level's table ``A_CLK`` offset the crossing of the table contents keeps 2 x 6.45 - 0.70 - 7.57 = 4.63 ns, where the plan gives 4.7 ns from the four-lane offset.

In the sixth round these cases held. The fall of rd_rst_n before, inside and after the setup and hold window of a core_clk edge brings the front end into the reset on the second or third edge, a word's edges are handed on whole on one of those edges or dropped whole, WORDS, DISCARDED_WORDS, SHORT_RUN_EDGES and QUEUE_SKIPS count the same words and edges (with the path of W1 timed), and the edges already in the queue and the lanes are measured. A core reset and a read-channel reset together or overlapping, in the four orders of fall and rise, leave both pointers at zero and the front end in reset until the later rise, since the synchronizer that the core reset clears takes rd_rst_n low again as soon as the core reset ends. In a read-channel reset of exactly four core cycles the last word written after the fall (at most 7.57 ns after it) is in the read pointer by 25.2 ns (26.9 ns at two lanes), before the core side's last edge in the reset at 29.4 ns at the earliest (32.3 ns), and the write side's copy of the read pointer settles one core period before its first use. A pulse under two core cycles while core_clk runs leaves the core side out of the reset or in it for one or two cycles, as the interface allows, and core_clk stopped after the first stage has taken the fall restarts the fill on the first edges after it restarts and keeps the words of the new stream, since the read side takes the write pointer that its synchronizer held from before the stop. With rd_clk stopped, a word taken before the fall and held in the input register is written when rd_clk restarts and is read as word 0 of the restart, which the fill drops and no released edge's window reaches. The FIFO empty, at fills 1 to 7, full (the word at the fall is dropped at the write side) and across a wrap is empty after the jump, and no word that was never written or was already read reaches the delay line. The words taken from the third rd_clk edge after the rise are written from 22.7 ns, after the core side has left the reset by 17.6 ns (19.4 ns). A swap cannot be pending across a pass, since UPDATE is refused while one is pending and SWAP while a pass runs, and a core reset keeps both a pending swap and the flag. A core reset before the first entry is written, at a middle entry and in the power part leaves the flag set over an unchanged or cut shadow, or finds it clear over a complete one. A TABLE_WRITE of 256 entries from any first entry clears the flag, one of fewer keeps it, and wr_rst_n alone keeps the flag and the handshake. In scan shift ``test_mode`` holds the outputs of the new synchronizer and of both rd_clk-side synchronizers high, the synchronizer's stages shift in a core_clk chain like any other register, and what shift leaves in them at most restarts the front end when ``test_mode`` falls. Recovery and removal of the front end's release start at the second stage, as in release 1.5, and are timed at both corners, and the crossings entry of rd_rst_n as data into a core_clk synchronizer names the two-stage structure that the crossing check looks for.

The sixth round also left questions that are not faults. The plan does not say whether the synchronizer's clear is core_rst_n itself or the core domain's synchronized reset. With the latter the front end leaves a core reset up to five core periods after core_rst_n rises (29.4 ns, 32.3 ns at two lanes), and the pointer of the first word written after the core reset (on the fourth rd_clk edge, from 22.7 ns) can reach the read side while it is still in the reset, which then drops that word without counting it. A TABLE_WRITE of more than 256 words writes all 256 entries and is answered BAD_LENGTH, so bit 8 stays set over a complete shadow, which is safe, while the interface also says that a command with a status other than OK has no effect. A core reset on the edge on which a pass starts can leave the flag set over a shadow that the pass never reached, so SWAP is refused until a pass is run again, which is also safe.
