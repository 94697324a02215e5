Run S15: release run S14 repeated
=================================

The build machine was replaced after run S14, and with it every build folder. Run S15 repeated run S14 to have release 1.7's files on the new machine: ``scripts/release_build.sh c9f3804 FOLDER BUILD signoff`` in a clean clone of the release commit, on 8 threads and ``-j 8``, from 20:03 to 21:04 with no other run beside it. For each level in turn it rebuilt release 1.6 from 792e7de as the ``[frozen]`` start, synthesized the RTL, ran the whole flow, wrote the GDS and views, proved the routed netlist equal to the RTL, and ran sign-off and the project's checks.

Result
------

Both levels ended ``SIGNOFF PASS`` with 31 checks passed, and the project's checks passed (``runs/s15_signoff.txt``). Sorted, its check lines, figures and verdicts are those of run S14 (``runs/s14_signoff.txt``) line for line, but for the times. The routed DEFs are run S14's byte for byte: b10d739d... (four lanes) and a89aa30e... (two lanes).

After the run, in the release checkout:

- ``make handoff`` at both levels: every file has the digest that run S14's manifest lists (``runs/s14_handoff_manifests.txt``) except the GDS of each level. Run S14's GDS files are no longer on the machine, so they were not compared record by record; the GDS records carry time stamps.
- ``make port_hold_count`` at both levels: none of the 33 notch outputs is driven by a hold buffer or has one on its chain.
- ``scripts/ir_hotspots.py`` on sign-off's voltage tables, and the decap reports of the project's checks, for the integration notes.
- Run R1 read the two-lane stage databases of this run and of its release 1.6 build.

The power runs (idle, measuring window, breakdown), the full DRC and the density rules were not repeated: their figures are run S14's.
