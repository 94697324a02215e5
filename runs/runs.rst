Runs
====

One row per run that decided something. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty; before the clock tree the clocks are ideal and the planned macro offsets are modelled as clock latency. Areas are standard cells without fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - router DRC
     - cell area (um2)
     - record
   * - P1
     - ac3c943
     - detailed placement, global route estimate
     - +0.746 (+0.586 after global route)
     - 0
     - not run
     - 0 (165 gcell edges over the adjusted capacity, all with free tracks)
     - not routed
     - 919,284
     - placement_p1.rst
