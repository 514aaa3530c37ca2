Wide filler cells and the first whole run with a verdict
========================================================

The whole sign-off runs final-642d808 and final-2612f55 finished every check but one DRC deck.
The kit's latch-up rules (LU.c, LU.c1), which the command runs flat on one thread as a further deck of their own, had not ended after 5 h 26 min and 3 h 58 min.
This run refilled the same routed database with wider filler cells (flow files of commit 54344b0, variants base and eco in build/flow, eight threads) and ran the whole sign-off on it with ``--record``.

Cause
-----

Every filler cell of the kit carries a substrate tie that abuts an n-type active island.
LU.c and LU.c1 grow regions along the tie rows in 0.21 um steps up to 6 um, so their run time follows the number of tie shapes.
The flow had filled the rows with 703,306 sg13g2_fill_2 and 14,642 sg13g2_fill_1 cells, because its filler list named only those two.

To measure this without a whole run, ``scripts/drc_cut.py`` cut a window of 500 x 500 um at (400, 300) um out of the GDS, and the latch-up deck was run on the cut flat on one thread, as the command runs it.
With ``--merge-fill`` the script first replaces each run of abutting 1- and 2-site fillers by 8-, 4-, 2- and 1-site fillers, widest first.

Fix
---

flow/route.mk now gives the filler list as ``sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1``, widest first (commit 54344b0).
``make route finish`` (1,685 s) and ``make eco`` (about 20 min) rebuilt the database from the routed stage.
The repair stage made the same changes as on the previous database:

.. code-block:: text

   eco: 210 balance buffers
   [INFO RSZ-0032] Inserted 161 hold buffers.
   [INFO ANT-0002] Found 1 net violations.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DPL-0001] Placed 205881 filler instances.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - final-2612f55 (1- and 2-site fillers)
     - final-54344b0 (8-, 4-, 2- and 1-site fillers)
   * - filler cells
     - 717,948
     - 205,881
   * - latch-up deck on the 500 um cut, user time
     - 359 s (32 s with the fillers merged by the script)
     - 34 s (1.4 s with no fillers at all)
   * - NWell deck (extra0) on the 500 um cut, user time
     - 184 s
     - 32 s
   * - latch-up deck, whole die (sign-off)
     - not ended after 3 h 58 min
     - 34 min, 0 markers
   * - NWell deck, whole die (sign-off)
     - 3 h 25 min, 0 markers
     - 37 min, 0 markers
   * - final GDS / final database
     - 96 MB / 223 MB
     - 62 MB / 111 MB
   * - worst setup / hold slack (sign-off)
     - +0.372 / +0.017 ns
     - +0.372 / +0.017 ns

Timing, cell area (849,803 um2) and utilization (53.53%) are unchanged, since fillers carry no logic.

Sign-off
--------

``signoff run signoff/beardfish_dec.toml --record`` ran every check in both modes at commit 54344b0 and took 44 min.

.. code-block:: text

   PASS  lock, design, size, structure, equiv, bench, placement, antenna, crossings, coverage
   PASS  parasitics, electrical, corners, slack, grid, clocks, constrained, sdc, exceptions
   PASS  macros, power, routing, lvs, ir, gatesim, mutants, rtl
   PASS  drc          3 of 3 items passed, 2634 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS beardfish_dec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst paths of the run:

.. code-block:: text

   setup, func, slow:    u_array.g_comp[0].slot[1] -> u_array.g_comp[0].u_lane.partial_high[22]   +0.3719 ns
   recovery, func, slow: u_rst_sync_core.u_rst_sync_stage2 -> u_ingress.context_trigger[1]/RESET_B +4.7677 ns
   removal, func, slow:  u_rst_sync_core.u_rst_sync_stage2 -> u_comp.out_channels[21]/RESET_B     +0.5935 ns
   hold, fast, both modes: u_comp.g_queue[0].entry_index -> u_rst_sync_core.u_rst_sync_stage2 (scan data) +0.0170 ns
   hold, slow, both modes: the same path                                                      +0.1158 ns

The deck ran 862 KLayout rules with no marker.
The kit's density rules were not run, because the sign-off configuration enables no density deck, so metal and active density is not checked on this layout.
The SRAMs are checked as black boxes, as in every earlier run.

Own checks on the same database: ``make check-final`` 18 of 18 items (hold buffers 2,851 = 2.44% of cell area, clk_core spread 0.415 ns slow and 0.253 ns fast, SRAM lead 2.091 ns slow and 0.880 ns fast), ``make scan-shift-sim`` and ``make reset-x-sim`` pass on the final netlist, ``make check-floorplan`` 114 of 114 items, ``make test-final-checks`` 15 of 15 and ``make test-netlist-sim`` 9 of 9 bad inputs rejected, ``make check-power-sources`` finds the committed feed points unchanged, and ``make views`` wrote all hand-off views.

Picture: runs/final.png (routed layout of this database).
runs/congestion.png is unchanged, since the change comes after routing.
