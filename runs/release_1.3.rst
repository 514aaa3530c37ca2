Release 1.3
===========

Release 1.3 is commit 45f9809.
It was built from a clean clone of that commit in ../rel13, a folder beside the project's, with ``make signoff`` on eight threads (run final-45f9809), and ``signoff run signoff/beardfish_dec.toml --release`` then judged the same database with the locked limits compared (run release-1.3).
Both sign-off runs ended with SIGNOFF PASS, and every step of the project's own passed (13 of 13).
Its figures are those of run final-0758c79: setup +0.616 ns, hold +0.068 ns, power 36.81 mW, clock buffers and gates 6.21 mW, hold buffers 1,103 (1.04% of cell area), utilization 52.32%, on the base layers of release 1.2 with two nets routed again.

Changes since release 1.2
-------------------------

Bit 15 of the header beat marks the first frame of a sequence, and bits 14:0 carry the shot count modulo 32,768 (the specification's sections Shot sequence and phases and Start-up response, the interface's Header beat).
rtl/ holds the change (eco/marker/rtl.patch against release 1.2's RTL), with the model, the testbench, ``make bench-wrap`` and the review rows H1 to H10.
The flow builds the base layers from release 1.2's RTL as ``make base-rtl`` restores it, ``make check-base`` holds the rebuilt database to release 1.2's SHA-256, and ``make eco-synth eco-metal`` applies eco/marker (runs/eco_marker.rst).
signoff/beardfish_dec.toml signs the patched database off with a [frozen] table against the rebuilt release 1.2 database.
The lock holds the limits alone.

Rebuild
-------

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - release 1.2's base: synthesis to the routed GDS, the spare stage included
     - 28 min
   * - ``make eco``: both rounds, final report and GDS, then ``make check-base``
     - 23 min
   * - ``make eco-synth`` and ``make eco-metal ECO=marker``, with the GDS and the mask list
     - 8 min
   * - the whole sign-off run (DRC 2,672 s of it)
     - 45 min
   * - the project's checks and tests, ``make bench-wrap`` and the views
     - 13 min
   * - ``make signoff`` in all
     - 1 h 57 min (7,048 s)

.. code-block:: text

   check-base: build/flow/results/ihp-sg13g2/beardfish_dec/eco/6_final.odb is release 1.2's database (ea3620277c25f67de59222eb5ca422cdf1dce20a0dd8084cc570b63ad192f608)
   eco_metal: 2 nets touched: u_ctrn.word_new_seq, u_ctrn.word_shot[15]
   eco_metal: 48480 untouched nets keep their base wires
   eco_masks: 2 nets with changed wiring
   eco_masks: base layers unchanged
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       11 of 11 items passed, 198 s
   PASS  drc          3 of 3 items passed, 2672 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS beardfish_dec: 31 passed; not applicable: rebuilt, levels, faults
   check_final: 6_final.odb, 27 items checked, 0 failed
   scan_chains: chain lengths 748 748 748 747 747 747 747 747, shortest 747, longest 748
   check_floorplan: 114 items checked, 0 failed
   test-final-checks: 42 passed, 0 failed
   test-netlist-sim: 9 passed, 0 failed
   wrap: 16448 header beats compared in both fields, 64 bursts checked with the first-frame bit set and 16384 without
   views: all view checks passed
   13 passed, 0 failed

The clean build's databases equal those of release 1.2 by SHA-256 (placed, spare, clock-tree, routed and the repaired 6_final.odb, its DEF and its netlist), and its patched database equals that of run final-0758c79 (49b9195465cbe9b6...), so the figures of that run hold for the release.
Within the whole run, lock passed 2 of 2 (the limits, now the only locked file), frozen 11 of 11 against the rebuilt base, record 17 of 17 against runs/signoff.csv of run final-0758c79, and goals 12 of 12.

A flow-only clean clone of commit 2a27410 (run base-2a27410, ``make cell-list cts route finish eco check-base``) had already rebuilt the base with the same SHA-256 before the release.

The first start of the release, on commit 03d1e9c, was stopped in routing: ``make check-views`` on the main checkout had just failed on the release 1.3 report (``views: FAIL build/views/beardfish_dec.odb is not the database of ...``), because a run with a [frozen] table lists the start database beside the final one and scripts/views.sh took both.
Commit 45f9809 takes the report's entry for the views' own database, and the release started again from it.

Release run
-----------

``signoff run signoff/beardfish_dec.toml --release --out build/signoff_release`` in the clone judged the same database in 13 min (784 s):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       11 of 11 items passed, 204 s
   PASS  drc          3 of 3 items passed, 737 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS beardfish_dec: 31 passed; not applicable: rebuilt, levels, faults

The release run leaves the kit's extra DRC rules out by its own rule, and the whole run of ``make signoff`` ran them (DRC 3 of 3 with them, 2,672 s).

CI dry run from a clean clone with an empty HOME passed 6 of 6 on 03d1e9c (8 min 44 s); later commits change scripts/views.sh and documents only.
