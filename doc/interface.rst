Winnipeg-WSC interface
======================

This note defines what is seen at the ports of ``wsc_top`` and in its registers, and, in the section Two-lane level, what differs in the two-lane level ``wsc_top_l2``. It is the reference for the testbench and the reference model, so every rule that a test needs is stated here once. The algorithm behind the figures is in the plan (section Function).

Ports
-----

All ports are active high unless the name ends in ``_n``. Every data port is registered at the boundary.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 170 MHz from release 1.4 (155 MHz up to release 1.3, and in ``wsc_top_l2``)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset
   * - ``rd_clk``
     - in
     - 1
     -
     - west
     - read-channel word clock, up to 132 MHz
   * - ``rd_rst_n``
     - in
     - 1
     - async
     - west
     - read-channel reset
   * - ``rc_valid``
     - in
     - 1
     - rd_clk
     - west
     - a word is present
   * - ``rc_sample``
     - in
     - 64
     - rd_clk
     - west
     - eight signed 8-bit samples, sample k in bits 8k+7:8k, k = 0 oldest
   * - ``rc_bit``
     - in
     - 8
     - rd_clk
     - west
     - eight detector decisions, bit k = decision k, k = 0 oldest, 1 = mark
   * - ``wr_clk``
     - in
     - 1
     -
     - notch
     - write clock, up to 132 MHz
   * - ``wr_rst_n``
     - in
     - 1
     - async
     - notch
     - write-clock reset
   * - ``wpg_addr_valid``
     - in
     - 1
     - wr_clk
     - notch
     - table address present
   * - ``wpg_addr``
     - in
     - 8
     - wr_clk
     - notch
     - table address {setting[2:0], class[4:0]}
   * - ``wpg_entry_valid``
     - out
     - 1
     - wr_clk
     - notch
     - ``wpg_entry`` answers an address
   * - ``wpg_entry``
     - out
     - 32
     - wr_clk
     - notch
     - table entry, 0 while ``wpg_entry_valid`` is low
   * - ``pkt_in_valid``, ``pkt_in_ready``
     - in, out
     - 1, 1
     - core_clk
     - south
     - command stream handshake
   * - ``pkt_in_data``, ``pkt_in_last``
     - in
     - 32, 1
     - core_clk
     - south
     - command word, last word of a packet
   * - ``pkt_out_valid``, ``pkt_out_ready``
     - out, in
     - 1, 1
     - core_clk
     - south
     - response stream handshake
   * - ``pkt_out_data``, ``pkt_out_last``
     - out
     - 32, 1
     - core_clk
     - south
     - response word (0 while not valid), last word of a packet
   * - ``pwr_step_valid``
     - out
     - 1
     - core_clk
     - south
     - one-cycle strobe at the end of each update pass
   * - ``pwr_step``
     - out
     - 10
     - core_clk
     - south
     - signed laser power step, held until the next pass, 0 after core reset
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     - scan shift clock, 50 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - selects scan_clk on every clock root and holds every reset inactive
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - south
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan_clk
     - south
     - scan chains; ``scan_out`` is tied low until the chains are stitched

A transfer on a valid/ready stream takes place on a ``core_clk`` edge where both valid and ready are high. The read-channel and table-address inputs have no ready and are sampled on every edge of their clock.

Read-channel input
------------------

Each ``rd_clk`` edge with ``rc_valid`` high delivers one word. Words are numbered in arrival order, and the decision and sample streams are the concatenation of the words (bit index p = 8w + k for bit k of word w). The detector's decisions lag its samples by the latency L set in ``LATENCY``, so decision p belongs with sample p - L. The block accepts one word per ``rd_clk`` cycle at 132 MHz without loss, since the core reads one word per ``core_clk`` cycle. A word is ignored while the read-channel side is held in reset (see Resets).

Decisions must follow RLL(1,7). Runs shorter than 2T are detected and counted, and longer runs are counted in the 5T bin.

The input FIFO holds eight words. If ``core_clk`` stops, or runs slower than the word rate, the FIFO keeps the eight oldest words and drops the later ones until the core has read a word. Dropped words are not counted in WORDS or in any other register.

Table port
----------

The write pulse generator reads one entry per address. An address sampled with ``wpg_addr_valid`` high on ``wr_clk`` edge k is answered on the outputs from edge k + 2: ``wpg_entry_valid`` is high and ``wpg_entry`` holds the entry during the cycle from edge k + 2 to edge k + 3, so the generator captures it on edge k + 3. Counted from the edge on which the generator launches the address (k - 1), the entry is captured four cycles later, which is the longest the mark can wait. Addresses may come on every cycle.

``wpg_entry_valid`` answers an address only when a table has been put into service by a swap since both core_clk and wr_clk were last reset together. Before that, addresses get no answer (``wpg_entry_valid`` stays low).

A write is a sequence of addresses in which ``wpg_addr_valid`` is never low for four or more consecutive cycles. The generator must hold ``wpg_addr_valid`` low for at least four ``wr_clk`` cycles before the first address of a write, also after starting ``wr_clk``. The table port exchanges the active and shadow tables only on an edge at which the four previous samples of ``wpg_addr_valid`` were low, so every entry of one write comes from one table. A swap requested while ``wr_clk`` is stopped therefore takes effect before the first address of the next write.

Packet streams
--------------

Commands arrive on ``pkt_in_*`` as packets of 32-bit words, the last marked by ``pkt_in_last``. Every command packet gets exactly one response packet on ``pkt_out_*``, in order. The block takes one command at a time: ``pkt_in_ready`` is high while it waits for or receives a command and low from the transfer of the command's last word until the last word of the response has been transferred. Back-pressure on ``pkt_out_ready`` may last any number of cycles and only delays the response.

Command header (first word):

=========  ==========
bits       field
=========  ==========
31:24      opcode
23:16      tag, echoed in the response
15:0       argument
=========  ==========

Response header (first word):

=========  ==========
bits       field
=========  ==========
31:24      opcode, echoed
23:16      tag, echoed
15:12      status
11:0       number of data words that follow
=========  ==========

Status codes: 0 OK, 1 BUSY, 2 BAD_OPCODE, 3 BAD_LENGTH, 4 BAD_ARG, 5 INCOMPLETE (from release 1.6: a SWAP refused because the shadow table is incomplete, see Resets). A command with a status other than OK has no effect, with one exception (an overlong TABLE_WRITE, see below), and its response has no data words. The words of a refused packet are still taken up to its last word. Checks are made in this order: opcode, length, argument, busy, incomplete.

.. list-table:: Commands
   :header-rows: 1

   * - opcode
     - name
     - argument
     - payload words
     - response data
     - effect
   * - 0x01
     - REG_WRITE
     - [7:0] register
     - 1: value
     - none
     - writes the register
   * - 0x02
     - REG_READ
     - [7:0] register
     - 0
     - 1: value
     - reads the register
   * - 0x10
     - START
     - 0
     - 0
     - none
     - starts measurement
   * - 0x11
     - STOP
     - 0
     - 0
     - none
     - stops measurement; the lanes then drain
   * - 0x12
     - CLEAR
     - 0
     - 0
     - none
     - clears every statistics entry of every lane and every counter
   * - 0x13
     - UPDATE
     - 0
     - 0
     - none
     - starts an update pass
   * - 0x14
     - SWAP
     - 0
     - 0
     - none
     - requests that the shadow table becomes active
   * - 0x20
     - STATS_READ
     - [9:8] lane, [7:0] first entry
     - 1: [8:0] entry count n
     - 2n: lo then hi word of each entry
     - reads statistics entries first to first + n - 1, modulo 256
   * - 0x21
     - TABLE_READ
     - [7:0] first entry
     - 1: [8:0] entry count n
     - n: entries
     - reads shadow table entries
   * - 0x22
     - TABLE_WRITE
     - [7:0] first entry
     - n: entries, 1 to 256
     - none
     - writes shadow table entries first to first + n - 1, modulo 256

BAD_LENGTH is given when the number of payload words differs from the table, and for TABLE_WRITE when it has no payload or more than 256 words (only the first 256 are then written, or none when the command is busy; the status is BAD_LENGTH either way). BAD_ARG is given for an unknown register, a write to a read-only register, an entry count n of 0 or above 256, and a lane at or above ``LANES``. Unused argument and payload bits are ignored.

Busy rules
~~~~~~~~~~

A command is refused with BUSY when it meets work that uses the same memory port or state. The STATUS register shows each condition. TABLE_WRITE is judged at its header and every other command after its last word, so a condition that ends in between may still refuse it.

.. list-table::
   :header-rows: 1

   * - command
     - BUSY while
   * - START
     - draining, clearing or update running
   * - STOP
     - never (without effect while not measuring)
   * - CLEAR, STATS_READ
     - measuring, draining, clearing or update running
   * - UPDATE
     - measuring, draining, clearing, update running or swap pending
   * - SWAP
     - update running or swap pending
   * - TABLE_READ, TABLE_WRITE
     - update running or swap pending
   * - REG_WRITE of LATENCY, TAPS, OFFSET or SHIFT
     - measuring or draining
   * - REG_WRITE of UPDATE_CFG, POWER_CFG or POWER_LEVEL
     - update running
   * - REG_WRITE of SETTING, REG_READ
     - never

The response to START, STOP, CLEAR, UPDATE and SWAP is sent once the command has been taken, not when its work ends. Firmware polls STATUS for the end.

Registers
---------

Registers are 32 bits wide. Bits not listed read 0 and are ignored on writes. Counters are 32 bits, saturate at 0xFFFFFFFF, and are cleared by CLEAR and by a core reset. Lane registers of lanes at or above ``LANES`` read 0.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x57534310 + LANES
     - [31:8] 0x575343, [7:4] version 1, [3:0] LANES
   * - 0x01
     - STATUS
     - RO
     - see text
     - [0] measuring, [1] draining, [2] clearing, [3] update running, [4] swap pending, [5] active table, [6] table loaded, [7] power limited, [8] shadow incomplete (from release 1.6)
   * - 0x02
     - LATENCY
     - RW
     - 0
     - [6:0] detector latency L in bits, 0 to 127
   * - 0x03
     - TAPS
     - RW
     - 0x003C3C1E
     - [7:0] c0, [15:8] c1, [23:16] c2, each signed
   * - 0x04
     - OFFSET
     - RW
     - 0x388
     - [9:0] signed target offset (reset value -120)
   * - 0x05
     - SHIFT
     - RW
     - 0
     - [2:0] right shift of the edge shift metric
   * - 0x06
     - SETTING
     - RW
     - 0
     - [2:0] trial setting that tags the edges
   * - 0x07
     - UPDATE_CFG
     - RW
     - 0x00010084
     - [3:0] gain shift (4), [11:4] step limit (8), [21:12] minimum count (16)
   * - 0x08
     - POWER_CFG
     - RW
     - 0x00000104
     - [3:0] power shift (4), [12:4] power limit (16)
   * - 0x09
     - POWER_LEVEL
     - RW
     - 0
     - [15:0] signed running laser power
   * - 0x10
     - WORDS
     - RO
     - 0
     - words taken from the input FIFO
   * - 0x11
     - DISCARDED_WORDS
     - RO
     - 0
     - words dropped while the delay line fills
   * - 0x12
     - SHORT_RUN_EDGES
     - RO
     - 0
     - edges skipped because a neighbouring run is shorter than 2T
   * - 0x13
     - QUEUE_SKIPS
     - RO
     - 0
     - edges skipped because the edge queue was full (two-lane level, 0 at four lanes)
   * - 0x14
     - SPAN_CYCLES
     - RO
     - 0
     - core cycles from the first edge taken by a lane to the last, both counted
   * - 0x18 + k
     - LANE_EDGES[k]
     - RO
     - 0
     - edges taken by lane k
   * - 0x1C + k
     - LANE_SATURATED[k]
     - RO
     - 0
     - edges of lane k whose shifted metric was saturated
   * - 0x20 + k
     - LANE_NEGATIVE[k]
     - RO
     - 0
     - edges of lane k with De or Dl below zero

STATUS after a reset of both core_clk and wr_clk reads 0. Bit 7 (power limited, added in release 1.2) is 1 when the power step that ``pwr_step`` carries was limited to plus or minus the power limit of POWER_CFG by the update pass that produced it, and 0 when it was not: a step that equals the limit without being cut reads 0. It takes its value at the same ``core_clk`` edge as ``pwr_step``, together with the ``pwr_step_valid`` strobe, holds until the next pass, and is 0 after a core reset. Bit 3 (update running) falls on that same edge, so a STATUS word that still shows the pass running shows bit 7 of the step before. POWER_CFG is refused with BUSY while a pass runs, so the limit that a later write sets never changes the bit of a step already made. Bit 5 is the table that the table port last acknowledged as active, and bit 6 is set by the first SWAP taken after such a reset. Bit 8 (shadow incomplete, added in release 1.6) shows a flag that is set on the ``core_clk`` edge on which an update pass starts, and when a TABLE_WRITE writes its first entry. It is cleared one ``core_clk`` edge after the write of the last shadow entry (entry 255) of a pass has reached the table, or the 256th entry of a TABLE_WRITE that is answered with status OK, and likewise after the last word of any TABLE_WRITE that began with the flag clear. STATUS shows the flag only while no pass runs (bit 3 low), so bit 8 reads 1 only after a core reset has cut a pass or a TABLE_WRITE short, until the shadow has been rewritten; see Resets for what keeps the flag. Writing LATENCY restarts the fill of the delay line, as a read-channel reset does (see Function in the plan).

Measured throughput is the sum of LANE_EDGES divided by SPAN_CYCLES times the ``core_clk`` period.

Statistics and table entries
----------------------------

A statistics entry is addressed by {setting[2:0], class[4:0]} and read as two words: lo = {count[9:0], sum[21:0]} and hi = sum_of_squares[31:0], sum signed. Its content after power-up is undefined until a CLEAR.

A table entry is 32 bits. Bits 15:0 are the signed edge timing that the update unit steps. Bits 31:16 belong to the write pulse generator and are copied unchanged by every update pass. TABLE_READ and TABLE_WRITE reach the shadow table, which is the one that is not active.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - consecutive edges of one class in one lane, on consecutive cycles or one cycle apart
     - each edge is added in order; the bank forwards its own results, so no update is lost
   * - STATS_READ, CLEAR or UPDATE while measuring or draining
     - BUSY
   * - UPDATE while a swap is pending, SWAP while an update pass runs
     - BUSY, so a swap exposes only a completely written table; after a core reset that cut a pass short, SWAP is refused with INCOMPLETE until the shadow has been rewritten (see Resets)
   * - TABLE_WRITE or TABLE_READ while an update pass runs or a swap is pending
     - BUSY
   * - swap pending while the write pulse generator reads
     - the swap waits for a gap of four cycles; every entry of one write comes from one table
   * - table address in the first cycle after a swap
     - answered from the newly active table
   * - SETTING written while measuring
     - edges released from the next word onwards carry the new setting; edges already released keep the old one
   * - LATENCY, TAPS, OFFSET or SHIFT written with data in flight
     - refused with BUSY while measuring or draining; while stopped the write takes effect for the next edge
   * - response back-pressure
     - the response waits; no command is taken until it has been sent
   * - STOP with edges in the lanes
     - edges released before STOP are measured; STATUS bit 1 (draining) rises on the edge that takes the STOP command and stays high for exactly 32 core cycles, which covers the write of the last edge; the commands that are BUSY while draining are refused during that time
   * - rc words while the read-channel side is in reset
     - ignored and not counted

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released after two edges of its own clock, with one exception from release 1.6: the core side of the front end takes ``rd_rst_n`` as data through a two-stage synchronizer on ``core_clk``, so it enters and leaves the read-channel reset on ``core_clk`` edges (see below). No port accepts a transfer while the logic behind it is in reset. ``test_mode`` holds every reset inactive.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rd_rst_n`` alone
     - the read-channel side takes no word while ``rd_rst_n`` is low; the core side of the front end (the input FIFO's read side, the delay line and the classifier) enters the reset on the second or third ``core_clk`` edge after ``rd_rst_n`` falls and leaves it on the second or third edge after it rises; while in reset the FIFO's read side takes every word written so far as read and hands none on, so the FIFO is empty when the reset ends; the delay line's fill restarts and the classifier's history is cleared; edges resume once the delay line has filled again (the dropped words are counted in DISCARDED_WORDS); measurement state, statistics and counters are kept
   * - ``core_rst_n`` alone
     - stops measurement, clears counters, registers and pending commands; also empties the input FIFO from both sides (both pointers return to zero) and restarts the delay line fill; ``pkt_in_ready`` is low during the reset and on the first three ``core_clk`` edges after it, so a waiting command word is taken on the fourth; a SWAP or UPDATE taken in the last cycles before the reset may be lost or take effect, and STATUS shows which; statistics and table contents, the active table, a pending swap, the table-loaded state and the shadow-incomplete flag (STATUS bit 8) are kept; edges in flight in the lanes and banks are lost, and from release 1.3 so are the earlier edges of a run of consecutive cycles on one entry that the reset cuts short, whose entry keeps its value from before the run
   * - ``wr_rst_n`` alone
     - ``wpg_entry_valid`` goes low; addresses sampled while the reset is asserted and on the two ``wr_clk`` edges after ``wr_rst_n`` rises get no answer; the active table, a pending swap, whether a table was ever put into service and the shadow-incomplete flag are kept. No sample of ``wpg_addr_valid`` from before the release counts toward a gap, so a pending swap waits for four low samples taken from the third ``wr_clk`` edge after ``wr_rst_n`` rises, and is taken on the seventh edge at the earliest. A swap that was due on the first ``wr_clk`` edge after ``wr_rst_n`` falls, because its gap and its request were complete on the edge before, is still taken on it. The active table and whether a table was put into service always change together. A write that goes on across the reset is answered from the table that it started with.
   * - ``core_rst_n`` and ``wr_rst_n`` together
     - also returns the table handshake to its start: table 0 active, no swap pending, no table loaded, shadow-incomplete flag clear, ``wpg_entry_valid`` low until the first swap; both tables keep their contents, so the shadow holds whatever a pass or a TABLE_WRITE that the reset cut left in it (undefined after power-up), bit 8 reads 0 whatever it holds, and the first SWAP must follow a TABLE_WRITE of 256 entries or a complete pass; both resets must be low together for at least 10 ns

The first access after a reset ends: a command word presented in the first cycle after ``core_rst_n`` rises waits for ``pkt_in_ready`` and is then taken normally; a table address in the first cycle after ``wr_rst_n`` rises gets no answer; a read-channel word in the first cycle after ``rd_rst_n`` rises is ignored, and the first word taken is the one on the third ``rd_clk`` edge after the rise (the fourth, when the rise falls within the recovery window of the first of those edges). After ``core_rst_n`` rises, the first read-channel word taken is also the one on the third ``rd_clk`` edge.

Read-channel reset and the core side (from release 1.6). Every register of the front end's core side changes only on a ``core_clk`` edge, also when it enters or leaves the read-channel reset, and the dispatch, the edge queue at two lanes, the lanes and the counters (which follow ``core_rst_n`` alone) sample it on those same edges. A word whose edges the classifier releases before the front end enters the reset is taken whole: each edge goes to a lane (or, at two lanes, to the queue, or is skipped and counted there) with its entry address and window. Words still in the FIFO, the delay line or the classifier when the front end enters the reset are dropped whole and none of their edges is released. WORDS counts a word when the delay line takes it from the FIFO and DISCARDED_WORDS when it drops it while filling, SHORT_RUN_EDGES counts the edges that the classifier skips as it releases a word, so the counters agree with the words and edges taken, wherever in the ``core_clk`` cycle ``rd_rst_n`` falls. The FIFO's write pointer is kept through the read-channel reset and only a core reset returns it to zero; the read side, while in reset, takes the synchronized write pointer as its own. No word that was never written, or was already read, reaches the delay line. Which words around the fall are the last ones taken depends on the phase of ``rd_clk`` against ``core_clk``, which the ports do not fix; the words that the read-channel side takes from the third ``rd_clk`` edge after the rise are all taken, since the core side has left the reset by then at any ``rd_clk`` up to 132 MHz. The core side enters the reset only while ``core_clk`` runs: ``rd_rst_n`` must stay low for at least six ``core_clk`` cycles while ``core_clk`` runs, so that the core side sees it and the FIFO's write side has settled its copy of the read pointer before it takes a word again. A shorter pulse, or one while ``core_clk`` is stopped, may leave the core side out of reset, or bring it into the reset late, on the first edges after ``core_clk`` restarts, which then restarts the fill as a normal reset does. When the core side stays out of the reset, the read-channel side still drops the words sampled while ``rd_rst_n`` was low, the classifier joins the words before and after the gap, and the delay line pairs the decisions of the W + 1 words after the gap with samples of the wrong words, so the statistics of their edges are not defined.

A core reset during an update pass ends the pass without a power step. The pass writes the shadow entries in order from entry 0, so the entries that it had written hold their new values and the others keep what the shadow held before the pass. From release 1.6 the shadow-incomplete flag (STATUS bit 8), set when the pass started, stays set through the core reset, and a SWAP is refused with status INCOMPLETE (after the opcode, length, argument and busy checks) until a complete update pass or a TABLE_WRITE of 256 entries with status OK has rewritten the shadow; then SWAP is accepted as before. A TABLE_WRITE also sets the flag at its first entry, so a core reset that cuts it short refuses the next SWAP in the same way (the command gets no response); one that reaches its last word clears the flag again if the flag was clear when it began, and keeps it otherwise unless it rewrote all 256 entries with status OK. A core reset alone or a write-clock reset alone keeps the flag; the reset of both clears it, with the rest of the table handshake. TABLE_READ leaves it as it is. A core reset in the power part of a pass, after entry 255 has been written, finds the flag already clear. A core reset that falls within the setup or hold window of a table or statistics macro write can leave the entry being written undefined: in the shadow the flag covers it, and in a statistics bank it belongs to the measurement that the reset interrupts.

Two-lane level
--------------

``wsc_top_l2`` is the same design built with two edge lanes (``LANES`` = 2) under a top name of its own, with ``core_clk`` at 155 MHz (6.45 ns). Its ports, commands, status codes, busy rules, registers, table port and resets are those of ``wsc_top`` given above. The lane count changes only what the table below lists and the dispatch of edges to the lanes.

.. list-table::
   :header-rows: 1

   * - item
     - ``wsc_top`` (four lanes)
     - ``wsc_top_l2`` (two lanes)
   * - ID
     - 0x57534314
     - 0x57534312, bits 3:0 read 2
   * - STATS_READ naming lane 0 or 1
     - OK
     - OK
   * - STATS_READ naming lane 2 or 3
     - OK
     - BAD_ARG with no data words. The argument is checked after the opcode and the length and before busy, so the status is BAD_ARG also while measuring and BAD_LENGTH when the payload is not one word.
   * - LANE_EDGES[2], LANE_EDGES[3], LANE_SATURATED[2], LANE_SATURATED[3], LANE_NEGATIVE[2], LANE_NEGATIVE[3] (0x1A, 0x1B, 0x1E, 0x1F, 0x22, 0x23)
     - count their lane's edges
     - read 0 with status OK at all times; a REG_WRITE is refused with BAD_ARG, as for every read-only register
   * - QUEUE_SKIPS
     - reads 0
     - counts the edges skipped at a full queue
   * - CLEAR and the update pass
     - four banks
     - two banks; N and S of the pass are the sums of lanes 0 and 1
   * - STATUS and the configuration registers
     - no field names a lane
     - unchanged

Dispatch at two lanes
~~~~~~~~~~~~~~~~~~~~~

Edges are released, skipped for short runs and tagged exactly as at four lanes. At two lanes the dispatched edges pass through an edge queue of eight entries, and in each core cycle:

1. lane 0 takes the oldest edge in the queue and lane 1 the next one, where there are edges;
2. the edges released in that cycle (up to four) are appended behind the remaining ones in order of position, while there is room;
3. released edges that find no room are skipped and counted in QUEUE_SKIPS.

The skipped edges are therefore always the last edges of their word, and at most two are skipped in one cycle. An edge appended at position i of the queue (0 the oldest) is taken by lane i mod 2, i / 2 cycles (rounded down) plus one after its release. An edge that a lane takes is measured and counted as at four lanes.

Edges released in a cycle that begins with at most two edges in the queue find it empty once the lanes have taken those, so the first and third of them go to lane 0 and the second and fourth to lane 1, each within two cycles. The edges of a word are released together, in the cycle in which the next word reaches the core, so words that reach the core at least two core cycles apart never meet a full queue. At 8x a word comes on every other ``rd_clk`` cycle, 15.14 ns apart at 132 MHz, which is more than two core periods: every edge is measured, up to 264.2 million edges/s against 310 million lane slots, and QUEUE_SKIPS stays 0.

Above 8x, words can reach the core on consecutive cycles, more edges arrive than the lanes take, and the queue fills. The core cycle in which a word is read from the input FIFO follows the phase of ``rd_clk`` against ``core_clk`` through the FIFO's pointer synchronizer, which the ports do not fix. The number of skipped edges and the lane of each edge then depend on that timing, but in every case LANE_EDGES[0] + LANE_EDGES[1] + QUEUE_SKIPS equals the number of dispatched edges. When the timing is known the outcome follows from the three steps. For example, the eight words that the FIFO kept while ``core_clk`` was stopped are read on consecutive cycles, and with four edges a word each read releases the four edges of the word before it, 32 edges in eight consecutive cycles. Two are skipped in each of the fourth to eighth cycles, 10 in all, and each lane takes one edge in each of the 11 cycles after the first release, so SPAN_CYCLES reads 11 when no other edge was taken since the counters were cleared.

Statistics taken above 8x are therefore biased. The skipped edges are the last ones of words with three or four edges, so the classes that fall late in dense words are counted at a lower rate than the classes that come first in a word or in words with fewer edges. With the words 11001100 and 11110000 repeating (bit 0 first), for example, the first word has edges at bits 0, 2, 4 and 6 and the second at bits 0 and 4. After the lanes have taken two edges the queue always has room for two, so only the edges at bits 4 and 6 of the first word are ever skipped. Classes 0 and 16 lose edges, and classes 2, 8 and 26 keep all of theirs. QUEUE_SKIPS counts the skipped edges in total only, and no register tells which classes lost them. The block does not correct for the skips, so statistics for the update pass are taken at 8x or below, where nothing is skipped.

.. list-table:: Requests that meet at two lanes
   :header-rows: 1

   * - case
     - outcome
   * - edges released while the queue is full
     - the lanes take the two oldest edges first; the new edges fill the room that is left, and the rest of the word is skipped and counted
   * - STOP with edges in the queue
     - the queued edges were released before STOP and are measured; the queue empties within four cycles, inside the drain of 32 cycles
   * - ``rd_rst_n`` alone with edges in the queue
     - the queue is not reset, and its edges are measured
   * - ``core_rst_n`` with edges in the queue
     - the queue is emptied; its edges are lost with those in the lanes and banks, and are not counted as skipped
   * - STATS_READ naming lane 2 or 3 while measuring
     - BAD_ARG, because the argument check comes before the busy check
