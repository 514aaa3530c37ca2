Release 1.4
===========

Release 1.4 is commit 3e7ab74.
A clean clone of it beside the project's folder, with an empty build folder, ran ``make signoff SIGNOFF_ARGS=--record`` on eight threads (run final-3e7ab74), beside the timed simulations and a CI dry run.
It built the database from rtl/, ran the whole sign-off run with the record written, and ran the project's own checks and tests and the views.

Build
-----

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - cell list, synthesis to the routed GDS, the spare stage included
     - 50 min
   * - ``make eco``: both rounds, final report and GDS
     - 40 min
   * - the whole sign-off run (DRC 3,662 s of it)
     - 61 min
   * - the project's checks and tests, ``make bench-wrap`` and the views
     - 19 min
   * - ``make signoff`` in all
     - 2 h 51 min (10,243 s)

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 46 s
           note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
   PASS  electrical   19 of 19 items passed, 160 s
   PASS  slack        39 of 39 items passed, 165 s
   PASS  mutants      2 of 2 items passed, 1085 s
   PASS  gatesim      24 of 24 items passed, 1161 s
   PASS  drc          3 of 3 items passed, 3662 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=41314 ... cell_area_um2=7.7243e+05 ... power_mw=36.894 period_ns=9.708 setup_slack_ns=0.44965 hold_slack_ns=0.066811 ...
   SIGNOFF PASS beardfish_dec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_final: 6_final.odb, 27 items checked, 0 failed
   reset_paths: slow passed
   reset_paths: fast passed
   scan_chains: chain lengths 748 748 747 747 747 747 747 747, shortest 747, longest 748
   check_floorplan: 114 items checked, 0 failed
   test-final-checks: 42 passed, 0 failed
   test-netlist-sim: 9 passed, 0 failed
   wrap: 16448 header beats compared in both fields, 64 bursts checked with the first-frame bit set and 16384 without
   views: PASS slack of the views within 0.002 ns of run final-3e7ab74 with the platform's cell Liberty
   views: all view checks passed
   14 passed, 0 failed

The repaired database (6_final.odb, ``3b83e094...``) equals that of the main checkout's run main-3e7ab74 by SHA-256, so the figures of that run, which the integration notes quote, hold for the release.
The two GDS files have the same size and differ only in 1,218 bytes at the time fields of their library and structure records.
The first repair round buffered two outputs of ``u_cmp_ram1`` (A_DOUT[11] at 63.40 fF and A_DOUT[13] at 61.33 fF at slow before the repair), and the second round found none over 60.8 fF.

Release run
-----------

``signoff run signoff/beardfish_dec.toml --release --out build/signoff_release`` in the clone judged the same database in 18 min, started while the last own steps of ``make signoff`` were running:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1056 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS beardfish_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run leaves the kit's extra DRC rules out by its own rule, and the whole run of ``make signoff`` ran them (DRC 3 of 3 with them, 3,662 s).
The record check compared the run's figures with runs/signoff.csv as the clean build wrote it.

CI dry run from a clean clone of b75c4ed with an empty HOME passed 6 of 6 in 15 min 28 s beside the release build; the later commits add the timed-simulation harness and its make target, which CI does not call, and records and documents.
