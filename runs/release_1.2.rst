Release 1.2
===========

Release 1.2 is commit 564cc26.
It was built from a clean clone of that commit in ../rel12, a folder beside the project's, with ``make signoff`` on eight threads (run final-564cc26), and ``signoff run signoff/beardfish_dec.toml --release`` then judged the same database with the locked limits compared (run release-1.2).
Both sign-off runs ended with SIGNOFF PASS, with the lock compared, and every check of the project's own passed (12 of 12 steps).
Its figures are those of run final-69f1012: setup +0.616 ns, hold +0.068 ns, power 36.81 mW, clock buffers and gates 6.21 mW, hold buffers 1,103 (1.04% of cell area), utilization 52.32%, and 34 spare clusters of 14,374 um2 (1.85% of cell area).

Changes since release 1.1
-------------------------

The base layers carry 34 clusters of spare cells, added by flow/spares.tcl as a stage of its own between detailed placement and the clock tree, in the whitespace of the 1.1 placement with every other cell locked (the specification's section Spare cells and metal-only ECOs, runs/spares_1.2.rst).
``make check-final`` has a spares section, also run alone as ``make check-spares``, and the scan chain trace leaves the unused spare flops out.
``make eco-synth`` and ``make eco-metal`` with flow/eco_metal.tcl apply a metal-only patch to the released database, and signoff/beardfish_dec_eco_rehearsal.toml signs one off with a [frozen] table (runs/eco_rehearsal.rst).
``make signoff`` runs under scripts/run_contained.py, so that a stop ends every process it started (runs/stop_signoff.rst).
The sign-off settings shared by the release and the ECO configurations moved unchanged into signoff/beardfish_dec_common.toml.
The RTL (dfbf4fe), the testbench and its lock, the outline, the floorplan, the pin placement, the clock plan and the goals are those of release 1.1, and the clean build's detailed placement (3_5_place_dp.odb) equals release 1.1's by SHA-256.

Start
-----

The first start of ``make signoff`` in the clone refused, as the new guard should, because the shell that launched it worked in the clone's folder:

.. code-block:: text

   signoff: FAIL 2 processes still work in ../rel12; stop them before you start again:
   signoff:     12831 (working directory) bash /dev/fd/3
   signoff:     12845 (working directory) sleep 20

Started again from outside the folder, it ran through:

.. code-block:: text

   signoff: no other process works in ../rel12
   signoff: started make --no-print-directory signoff-steps (pid 12879, watchman 12878)

Rebuild
-------

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - synthesis to the base GDS, the spare stage included
     - 45 min
   * - ``make eco``: both rounds, final report and GDS
     - 29 min
   * - the whole sign-off run (DRC 3,069 s of it), the project's checks and tests, and the views
     - 62 min
   * - ``make signoff`` in all, beside the rehearsal's sign-off run and a CI dry run
     - 2 h 15 min (8,118 s)

.. code-block:: text

   SIGNOFF PASS beardfish_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check_final: 6_final.odb, 25 items checked, 0 failed
   scan_chains: 5979 scan flops in .../eco/6_final.v, 68 unused spare flops left out
   check_floorplan: 114 items checked, 0 failed
   test-final-checks: 23 passed, 0 failed
   test-netlist-sim: 9 passed, 0 failed
   views: all view checks passed
   12 passed, 0 failed

Within the whole run, lock passed 3 of 3 (the project's copies equal the locked files), record 17 of 17 (the figures within 2% of runs/signoff.csv, which run final-69f1012 wrote) and goals 12 of 12.
The clean build's databases equal those of run final-69f1012 (variants v12 and v12eco) by SHA-256: the placed, spare, clock-tree and routed databases, and the repaired 6_final.odb (ea3620277c25f67d...), its DEF and its netlist.
The SPEF differs only in its date line and the GDS in 1,212 bytes of structure date stamps.

Release run
-----------

``signoff run signoff/beardfish_dec.toml --release --out build/signoff_release`` in the clone judged the same database in 14 min (852 s):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 846 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS beardfish_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run leaves the kit's extra DRC rules out by its own rule, and the whole run of ``make signoff`` ran them (DRC 3 of 3 with them, 3,069 s).
CI dry runs from clean clones with an empty HOME passed 6 of 6 on 564cc26 (782 s) and on f786238 (570 s).
