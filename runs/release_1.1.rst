Release 1.1
===========

Release 1.1 is commit aec9214.
It was built from a clean clone of that commit in a folder beside the project's, with ``make signoff`` on eight threads (run final-aec9214), and ``signoff run signoff/beardfish_dec.toml --release`` then judged the same database with the locked limits compared (run release-1.1).
Both sign-off runs ended with SIGNOFF PASS, with the lock compared, and every check of the project's own passed.
Its figures are those of run final-f8ab5f1: power 36.83 mW (51.03 mW in release 1.0), clock buffers and gates 6.21 mW (20.23 mW), setup +0.614 ns, hold +0.065 ns, hold buffers 1,113 (1.07% of cell area), utilization 52.08%.

Changes since release 1.0
-------------------------

Only the clock tree changed: the tree builder builds on sg13g2_buf_2, a sizing step gives every clock buffer below the trunk the smallest drive that keeps its loads within 0.13 ns at slow, the feeders are sg13g2_buf_2 chains at the trunk nodes counted from timing, and the SRAM lead is held on the flops' mean (the specification's section Buffer sizes and feeders, runs/tree_4.rst).
The repair's fanout copy repeats until no clock net is over eight loads.
The sign-off configuration adds the goals of release 1.1 on power (at most 42.0 mW), clock buffers and gates (at most 10.0 mW), setup (at least +0.40 ns) and hold (at least +0.05 ns).
The RTL (dfbf4fe), the testbench (now among the locked files), the outline, the floorplan and the placed database are those of release 1.0: the clean build's placed database equals release 1.0's by SHA-256.

First attempt
-------------

The first attempt, from commit 374fb68, was stopped in its sign-off run, because ``make test-final-checks`` on the database of run r12 had shown that one bad input no longer failed:

.. code-block:: text

   test-final-checks: FAIL hold_share was accepted (see build/finalcheck/test/hold_share.log)
   check_final: PASS hold-buffer share (1113 buffers, 50486 um2, 6.27% of cell area, limit 8%)

The bad database swapped every hold buffer for sg13g2_buf_16, which put release 1.0's 1,692 hold buffers over the 8% limit but leaves the 1,113 of release 1.1 at 6.27%.
It now also adds unconnected hold buffers until they take 8.5% of cell area, whatever the count of the database (commit aec9214), and the check fails on it as it should:

.. code-block:: text

   bad_database: 1113 hold buffers -> sg13g2_buf_16
   bad_database: 432 unconnected hold buffers added
   check_final: FAIL hold-buffer share (1545 buffers, 70081 um2, 8.50% of cell area, limit 8%)
   test-final-checks: 15 passed, 0 failed

The sign-off process of the stopped attempt outlived the stop and went on writing into the same absolute path after the folder had been cloned again: five files (four tracebacks and a report) landed in build/signoff/beardfish_dec of the second clone between 06:33 and 07:01.
The flow never reads that folder, but the sign-off step of ``make signoff`` refused to start on it:

.. code-block:: text

   SIGNOFF ERROR: build/signoff/beardfish_dec holds files that signoff did not write; give another --out

Every other step of that ``make signoff`` ran and passed but the two that read the sign-off report (check-views, test-views).
The five files were removed, and the twelve checking steps of ``make signoff`` (the list in the Makefile's signoff target, from check-power-sources to test-views) were run again by make on the same database, followed by the release run.
The flow steps were not run again.

Rebuild
-------

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - synthesis to the base GDS
     - 26 min
   * - ``make eco``: both rounds, final report and GDS
     - 18 min
   * - the twelve checking steps of ``make signoff``, run again as above (the whole sign-off run with DRC 2,206 s of it, own checks, views)
     - 43 min
   * - ``signoff run --release``
     - 11 min

The machine was shared with other runs for part of that time, so the times are upper bounds.

Every database of the clean build equals that of run r12, from the placed database to the repaired one, by SHA-256 (repaired database e2698c6de4307cf3cd2e7a80aaadb49cd73109113e378e6c4f9057d9151f3228), and the placed database equals release 1.0's.
So the figures of run final-f8ab5f1 hold for the release.

.. code-block:: text

   SIGNOFF PASS beardfish_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults    (make signoff-run)
   check_final: 6_final.odb, 18 items checked, 0 failed
   scan_chains: chain lengths 748 748 748 747 747 747 747 747, shortest 747, longest 748
   reset-x-sim: PASS
   check_floorplan: 114 items checked, 0 failed
   test-cell-list: 4 passed, 0 failed
   test-final-checks: 15 passed, 0 failed
   test-netlist-sim: 9 passed, 0 failed
   views: PASS slack of the views within 0.002 ns of run final-aec9214 with the platform's cell Liberty
   views: PASS Liberty views within 0.010 ns of flat timing
   12 passed, 0 failed
   SIGNOFF PASS beardfish_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults    (signoff run --release)

The record check passed 17 of 17 items in both runs, and the goals of release 1.1 12 of 12.
With the kit's own cell Liberty (revision 0.1.4) the views give +0.204 ns of setup at slow and +0.035 ns of hold at fast.

Not covered
-----------

The ``make signoff`` of this release did not end in one piece: its sign-off step was refused for the reason above and run again with the other checking steps, on the same database, without the flow steps.
The kit's density rules were not run on the release 1.1 database.
