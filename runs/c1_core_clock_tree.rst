Run C1: the later core_clk tree of release 1.1
==============================================

Release 1.1's core_clk registers arrive 0.49 ns later at sign-off than release 1.0's (2.542 against 2.049 ns mean, slow corner). Release 1.1 is release 1.0 with the 90 spare groups and decap. We rebuilt release 1.0 with ``scripts/release_build.sh 7aacbf2`` (its routed maximum of 2.052 ns and skew of 0.244 ns are run S7's), took release 1.1's layout from its own rebuild (routed DEF 59bc76bc..., as run S8), and compared the two trees stage by stage. Figures are at the slow corner, at the flow's own extraction unless marked.

Cause
-----

``flow/spares.tcl`` places the 1,620 spare cells ``LOCKED`` before global placement, and they were still locked when ``flow/cts.tcl`` built the trees. The tree builder takes locked cells as obstructions. With them in place it built release 1.1's root chain weaker and further from the pin, while the tree below the root kept release 1.0's depth, clusters and delay per stage:

.. list-table::
   :header-rows: 1

   * - cell
     - release 1.0
     - release 1.1
   * - first port buffer
     - ``buf_8`` on the pin, 0.155 ns
     - ``buf_8`` 180 um from the pin, 0.252 ns
   * - second port buffer
     - ``buf_16``, 0.300 ns
     - ``buf_8``, 0.444 ns
   * - test clock mux ``u_core_clock_mux.u_cell``
     - ``mux2_2``, 0.578 ns, slew 0.161 ns
     - ``mux2_1``, 0.821 ns, slew 0.317 ns, 156 um from the root with spare group g047 between
   * - root buffer
     - ``buf_16``, 0.785 ns
     - ``buf_8``, 1.171 ns

The builder repeats each release's tree to the picosecond on its placed database. On release 1.1's placement, the same command with the spares set to placed instead of locked gave 1.919 to 2.045 ns at the tree stage, against 2.227 to 2.324 ns as released and 1.880 to 1.991 ns for release 1.0. The lock is therefore worth about 0.31 ns and the changed placement about 0.03 ns. Neither the decap, which goes in at global route, nor the 3.0 ns target, which no tree setting carries, plays a part. No clock wire detours round the spare groups: routed wire is 1.25 to 1.27 times the half-perimeter in both releases.

Fix
---

``flow/cts.tcl`` now sets the spares to placed while the trees are built, then puts them back where they stood and locks them before legalization. The builder had shifted 10 of them by up to 2.4 um while free. A trial from release 1.1's placed database through the final stage, with the fix and nothing else, gave:

.. list-table::
   :header-rows: 1

   * - core_clk registers, routed
     - release 1.0
     - release 1.1
     - fix on release 1.1's placement
   * - mean / min / max arrival (ns)
     - 1.939 / 1.808 / 2.052
     - 2.374 / 2.293 / 2.467
     - 2.020 / 1.934 / 2.089
   * - skew (ns)
     - 0.244
     - 0.174
     - 0.155
   * - clock network cells
     - 1,076
     - 1,109
     - 1,091
   * - tree buffer area (um2)
     - 18,436
     - 19,583
     - 18,909
   * - clock power at the workload, sign-off (mW)
     - 15.79 of 74.88
     - 16.37 of 75.54
     - not run

Every spare cell and tie net came back exactly as release 1.1 had it. The trial's setup slack at global route came out lower (+0.206 against +0.285 ns routed), after its repair added 890 buffers that release 1.1's did not; we did not trace that, so release 1.3's full run is judged on its own timing and buffer count.

What was not checked
--------------------

The trial was run stage by stage by hand, not through ``make``, and was not signed off. Why the builder reacts to locked cells that are not on its chosen sites (the nearest spare groups are 136 and 264 um from the port) was seen only from what it did; its log says nothing about it. Release 1.3's figures with this fix are in the run record of its release.
