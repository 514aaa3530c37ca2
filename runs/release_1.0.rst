Release 1.0
===========

Release 1.0 is commit e5f1b7a.
It was built from a clean clone of that commit with an empty build folder, with ``make signoff`` on eight threads (run final-e5f1b7a), and ``signoff run signoff/beardfish_dec.toml --release`` then judged the same database (run release-1.0).
Both ended with SIGNOFF PASS, and every check of the project's own passed.

Changes since run final-ca6cca3
-------------------------------

The release carries one change to the design's inputs: the crossing bound into every synchronizer is half a core period (4.854 ns), so the bits of a Gray count arrive within half a period of each other (design review K5).
The FIFO words keep one core period.
Timed on the database of run final-ca6cca3 with the new constraints, the synchronizer paths take 0.32 to 0.58 ns at slow, with 3.85 ns of slack or more.

The first attempt at the release, from commit 1892db8, was stopped at detailed routing.
A check of the new constraints on the final-ca6cca3 database (``signoff run --only timing,record``) had shown that sign-off's record figure max_delays_ns moved with the bound, so the committed record no longer matched.
The figure equals the sum of the distinct max-delay values of both modes (40 + 20 + 9.708 + 4.854 ns).

.. code-block:: text

   FAIL  record       7 of 8 items passed, 0 s
           fail max_delays_ns: 74.562, recorded as 49.708 (within 0.994)

``signoff run signoff/beardfish_dec.toml --only timing --record`` renewed the timing figures in runs/signoff.csv (only max_delays_ns changed, the slacks did not), and that became commit e5f1b7a.
The stopped attempt had already shown that the placed and clock-tree databases of a clean build are bit-identical to those of run final-ca6cca3.

Rebuild
-------

``make signoff`` took 7,010 s (1 h 57 min):

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - synthesis to the base GDS (placement 6 min, clock tree 2 min, global route 4 min, detailed route 13 min)
     - 29 min
   * - ``make eco``: round 1, round 2, final report and GDS
     - 30 min (15, 12 and 4 min)
   * - whole sign-off run (DRC 2,793 s of it)
     - 46 min
   * - own checks, tests and views
     - 11 min

Every database of the clean build equals that of run final-ca6cca3: the placed, clock-tree, routed and base final databases by SHA-1, and the repaired database by SHA-256 (a720bf6d5ca6c04d130b67df0627dce6d49cec443a29cefce061bbb973fac8e9).
The adopted clock tree therefore rebuilds from the committed files alone, and every figure of run final-ca6cca3 holds for the release.
Only the GDS differs in its bytes, by its time stamps.

.. code-block:: text

   SIGNOFF PASS beardfish_dec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   check_final: 6_final.odb, 18 items checked, 0 failed
   scan_chains: chain lengths 748 748 748 747 747 747 747 747, shortest 747, longest 748
   reset-x-sim: PASS
   check_floorplan: 114 items checked, 0 failed
   test-cell-list: 4 passed, 0 failed
   test-final-checks: 15 passed, 0 failed
   test-netlist-sim: 9 passed, 0 failed
   views: PASS slack of the views within 0.002 ns of run final-e5f1b7a with the platform's cell Liberty
   views: PASS Liberty views within 0.010 ns of flat timing
   12 passed, 0 failed

The sign-off run inside ``make signoff`` ran in a clone in another folder, where the locked limits are not found, so its lock check did not apply.
A first start of the release run there said the same, and was stopped after five minutes. The clone was then moved beside the project's folder, so that the release run below compared the locked limits.

Release run
-----------

``signoff run signoff/beardfish_dec.toml --release`` ran on the database of the clean build and took 880 s (15 min):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 142 s
   PASS  mutants      2 of 2 items passed, 709 s
           note: survivor 5 (all): rtl/dec_sync.sv:15: u_out.u_sync_link_reset.u_sync_stage1 is never reset
           note: survivor 90 (control): rtl/dec_cic.sv:213: u_cic.ram_read is never reset
   PASS  drc          3 of 3 items passed, 840 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          10 of 10 items passed, 875 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS beardfish_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars leave the kit's extra DRC rules out at this size.
They ran in the sign-off run of ``make signoff`` on the same GDS (DRC 2,793 s), with no marker.

Figures
-------

Sign-off's figures of both runs, and those of ``make check-final``:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.0
   * - worst setup slack, slow, both modes (ns)
     - 0
     - +0.507
   * - worst hold slack, fast, both modes (ns)
     - 0
     - +0.076
   * - hold slack at slow (ns)
     - 0
     - +0.248
   * - cell area (um2), utilization
     - 53%
     - 843,995, 53.43%
   * - hold buffers (share of cell area)
     - under 8%
     - 1,692 (1.52%), none at SRAM inputs
   * - excluded cells, drive-1 cells on clock nets
     - none
     - 0, 0
   * - clk_core spread, slow and fast (ns)
     - 0.485
     - 0.403, 0.202
   * - SRAM clock lead on the mean, slow and fast (ns)
     - 0.8 at slow
     - 1.124, 0.486
   * - static IR drop
     - 3% per rail
     - 0.083%
   * - power on the sustained workload (mW)
     -
     - 51.0, 20.2 of it in the clock network
   * - wire length (m)
     -
     - 2.36
   * - DRC markers, LVS
     - none, clean
     - 0, 10 of 10

runs/signoff.csv holds these figures: its values equal those of the release database in every digit that the file keeps, and the record check passed (17 of 17) against it in both runs.

Not checked
-----------

- No project-specific fault is listed for sign-off's faults check, so it did not apply, nor did frozen (no ECO freeze), rebuilt (no committed views) or levels (one level).
- The kit's density rules are outside the sign-off configuration and fail on the unfilled block (run density-ca6cca3), so they are left to the chip's fill.
