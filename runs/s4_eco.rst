Run S4: ECO on the routed database, first SIGNOFF PASS
======================================================

Commit d16824c, ``make signoff`` with ``--record`` from a clean build. Run S3 had failed only ``electrical``, on two write-data nets of the table macros (313.6 and 309.7 fF against 300 fF at the slow corner, with sign-off's 1.12 capacitance factor).

Cause and fix
-------------

The repairs on the global routes keep 15% of each limit in hand, but detailed routing lengthened the nets from ``u_update.table_data`` to both table macros. A new stage, ``flow/eco.tcl``, extracts the routed database, finds every net within 15% of its slew or capacitance limit, repairs them with the other cells locked, and reroutes only the touched nets. In this run it buffered three ``table_data`` nets and resized two drivers (5 cells, 10 nets rerouted). The worst load at sign-off is now 283.9 fF on a net that the ECO did not touch.

Result
------

``SIGNOFF PASS wsc_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, and the project's checks (scan shift, four-state runs of both netlists, clock figures, hold buffers) all passed. The report's lines are in ``s4_signoff.txt`` and the routed skew schedule in ``s4_skew_schedule.txt``. ``record`` was not compared, since this run wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - S3
     - S4
   * - worst capacitance, slow (fF)
     - 313.6 (limit 300)
     - under 300 (electrical passes)
   * - setup slack, slow (ns)
     - +0.402
     - +0.402
   * - hold slack, fast (ns)
     - +0.063
     - +0.076
   * - hold buffers
     - 428, 0.46%
     - 428, 0.46%
   * - cell area (um2)
     - 954,532
     - 954,563
   * - largest offset error after routing (ns)
     - not measured (clock check stopped)
     - 0.135 (lane 1 lo, -0.565 against -0.700)

What was not checked: the kit's extra DRC rules and density rules (``[decks] extra_rules = false``, printed on every run), and the inside of the SRAM macros. The router's own checker still reports 44 zero-area touches at the notch-edge pins, listed in ``signoff/pending`` for the CI flow check; sign-off's routing check finds no marker. The largest offset error, 0.135 ns, is within the 0.15 ns allowed but leaves little margin.

Confirmation
------------

Run S5 rebuilt the same design from a clean build folder with plain ``make signoff`` (commit 0e72d39) and ended ``SIGNOFF PASS wsc_top: 30 passed; not applicable: frozen, rebuilt, levels, faults``. Its ``record`` check compared the run's 17 figures with ``runs/signoff.csv`` from S4 and passed, and the project's checks passed with the same figures as in S4. The report's lines are in ``s5_signoff.txt``.
