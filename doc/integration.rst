Winnipeg-WSC integration notes
==============================

``wsc_top`` is handed over as one flat hard block. These notes say what the chip needs to place it, feed it, time it and test it. Port functions and timing are in the interface note (Winnipeg-WSC interface), and the figures below come from sign-off run S4 (``runs/s4_eco.rst``).

Views
-----

``make views`` builds every view from the routed database into ``build/wsc_top/views/``. Nothing built is committed, so the views are made from a checkout.

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - ``wsc_top.gds``
     - layout, cells as instances, SRAMs from the kit
   * - ``wsc_top.lef``
     - abstract for the chip's placement and routing
   * - ``wsc_top_slow.lib``, ``wsc_top_typ.lib``, ``wsc_top_fast.lib``
     - timing model of the function mode at each corner
   * - ``wsc_top.v``
     - routed netlist, fill cells left out
   * - ``wsc_top.spef``
     - extracted parasitics
   * - ``wsc_top_func.sdc``, ``wsc_top_shift.sdc``
     - the constraints of each mode as read on the routed design

Outline and pins
----------------

The block is an L of 2830.08 x 1229.34 um with its northeast notch (943.20 x 491.82 um) cut out for the write pulse generator. The notch holds no cell, wire or grid shape of the block on any layer, and its edges are kept clear by 0.6 um. The chip may route over the notch freely.

- West edge: the read channel (``rc_*``, ``rd_clk``, ``rd_rst_n``).
- Notch edges: the write pulse generator (``wpg_*``, ``wr_clk``, ``wr_rst_n``).
- South edge: packets, power step, ``core_clk``, ``core_rst_n`` and the test ports.

Signal pins are on Metal2 and Metal3. The block routes signals on Metal1 to Metal5 and uses TopMetal1 for its grid. TopMetal2 is left to the chip.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1 straps. The chip's grid connects to them from TopMetal2. Horizontal Metal5 straps join the SRAMs' Metal4 supply stripes. Static IR drop inside the block is 0.12% of the supply at the workload's power (75 mW at the typical corner), fed from every TopMetal1 strap. The chip's own drop adds to it, and the two together must stay within the specification's 3% per rail.

Clocks and resets
-----------------

Each functional clock enters through a clock mux that selects ``scan_clk`` when ``test_mode`` is 1. Insertion delay at the slow corner is 1.94 ns for core_clk, 1.17 ns for rd_clk and 1.22 ns for wr_clk (mean arrival at the registers), against targets of 3.0 and 2.7 ns. Port budgets count from the mean arrival at the registers, and the Liberty views include the insertion delay, so the chip balances its clocks against the views.

The SRAMs run on scheduled offsets inside the block: the statistics macros 0.7 ns and the table macros 0.5 ns before the registers of their clock. The offsets are internal and need nothing from the chip.

The three resets are asynchronous and are released inside the block through synchronizers. Any order of release works, and a reset of one domain alone leaves the others consistent (interface note, section Resets).

Test
----

In shift mode (``test_mode`` and ``scan_en`` at 1), sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` on ``scan_clk`` at up to 50 MHz: thirteen on core_clk flops, two on rd_clk flops and one on wr_clk flops, of 55 to 524 flops each. ``scan_out`` is held low while ``test_mode`` is 0. The SRAMs have no BIST connection, and their BIST inputs are tied off.

Open items
----------

``signoff/pending`` lists what the last sign-off run did not pass, and the README says whether the block is signed off.
