Run P1: first placement of the full design
==========================================

Commit ac3c943, LANES = 4, netlist of 48,341 cells and 7,528 flops. The flow ran synthesis, the floorplan, the scan flop swap, the power grid, a first global placement, stitching of sixteen chains, and timing-driven placement with repair, then a global route for a wire estimate. The clock tree, routing and hold repair were not run.

The outline was derived from this netlist (Winnipeg-WSC floorplan, section Outline): 2830.08 x 1229.34 um with a 943.20 x 491.82 um notch, 3.48 mm2 of bounding box, 62.0% utilization of the L from the synthesized cells with scan flops and the macros. The design is 46% of the planned 105,000 cells, so the outline is well below the plan's first estimate of 5.33 mm2.

Slack by group after placement and after the global route estimate (slow corner, ideal clocks):

==========================  ==============  ==================
group                       placed (ns)     global route (ns)
==========================  ==============  ==================
core_clk                    +0.746          +0.586
statistics macro read       +0.819          +0.812
bank forwarding loop        +0.819          +0.757
classifier                  +1.581          +1.413
power accumulator           +1.398          +1.425
lane stages                 +0.766          +0.586
table read                  +0.834          +0.840
rd_clk                      +2.819          +2.846
wr_clk                      +1.215          +0.840
==========================  ==============  ==================

TNS is zero in every group. The placed design fills the L to 63.8% (919,284 um2 of cells in 55,907 instances, 4,452 of them buffers). Global routing left 165 gcell edges over the adjusted capacity, all with free tracks, at the inner corner of the L and in the margin east of the tables.

What this run decided:

- The table macros sit back to back, table 0 mirrored to face up and table 1 facing down. With both facing up, the table read path missed by 0.21 ns in an earlier trial.
- Placement regions hold the front end and the east units for the first global placement only, because the placer keeps repair buffers out of a region's cells' way and the regions then starve.
- The bank forwarding loop meets the period but not yet its 4.5 ns budget (6.45 - 0.757 = about 5.7 ns of path); the budget is to be set as a synthesis and placement constraint.

Not checked in this run: hold, clock trees, the skew schedule, routing, DRC, LVS and IR drop. The early sign-off run on this DEF failed ``constrained`` on sixteen ``scan_out`` ports without an output delay in func mode.
