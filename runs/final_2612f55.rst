Grouped far-sink buffers and branch balance
===========================================

The clock-tree script of commit 642d808 had left five clock pins over the 150 ps slew limit at the typical corner (run clock-slew-642d808), and the whole sign-off run of that database (run final-642d808, below) also found one antenna miss that the repair stage had left.
The clk_core arrivals spread 0.99 ns at the slow corner, against the project's bound of 0.485 ns.
This run rebuilt the database from the clock tree with the flow files of commit 2612f55 (variants base4 and eco5 in build/flow, eight threads) and ran the whole sign-off on it.

Causes
------

The five slow pins all hung on ``clock_split_151``, one buffer that the far-sink step had placed at the centre of all far sinks of its net.
Four of them lay at y = 620 um and one at y = 1,363 um, so the buffer sat between the groups and drove a 745 um net.

.. code-block:: text

   clock_split_151_clock fanout 6 bbox 45.12 x 745.17
      u_ingress.context_shot\[4\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 1869.077 617.775
      u_ingress.context_new_sequence\[0\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 1836.437 1362.945
      clock_split_151 sg13g2_buf_4 1860.389 769.052

The same step ran three passes, and some clock gates ended behind three drive-4 buffers in a row, which made them the latest branches (4.03 ns at slow).
The earliest branches were the FIFO word gates at the east end (3.04 ns), which the tree builder had balanced on estimated wires.

The antenna miss (``net22959``, Metal3, ratio 407 against 200) came from the repair stage's second detailed route, after its single round of antenna repair.

Fixes
-----

- flow/cts.tcl gathers the far sinks of each tree net into groups of at most eight within 80 um of the group's farthest member and gives each group its own buffer, in one pass (commit c4eab13).
- flow/clock_balance.tcl, in the repair stage, delays every clock-gate branch and then every leaf net of clk_core that has a flop more than 0.44 ns ahead of the latest flop at the slow corner, with drive-2 buffers in front of its root (commit 2612f55).
  A first version that delayed branches more than 0.2 ns ahead of the median left 0.585 ns of spread (variant eco4).
- The repair stage repeats antenna repair and routing until the checker finds nothing (commit a9ef2e3).

.. code-block:: text

   cts: 172 buffers for the far sinks of 131 clock nets
   eco: balance by gate, round 0, flops' arrival 3.041 to 3.902 ns, median 3.488 ns, 103 branches delayed
   eco: balance by gate, round 5, flops' arrival 3.437 to 3.902 ns, median 3.546 ns, 0 branches delayed
   eco: balance by leaf, round 2, flops' arrival 3.465 to 3.902 ns, median 3.547 ns, 0 branches delayed
   eco: 210 balance buffers
   [INFO RSZ-0032] Inserted 161 hold buffers.
   [INFO ANT-0002] Found 1 net violations.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-0199]   Number of violations = 0.
   finish report_worst_slack: worst slack max 0.69

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - final-642d808 (eco3)
     - eco4 (median rule)
     - final-2612f55 (eco5)
   * - clock pins over 150 ps at typical (sign-off)
     - 5, worst 252 ps
     - 0
     - 0
   * - antenna nets (sign-off)
     - 1
     - 0
     - 0
   * - clk_core spread, slow / fast (make check-final)
     - 0.993 / not read
     - 0.585 / 0.258 ns
     - 0.415 / 0.253 ns
   * - worst setup / hold slack (sign-off)
     - +0.459 / +0.041 ns
     - +0.528 / +0.044 ns
     - +0.372 / +0.017 ns
   * - hold buffers, share of cell area
     - 2.75%
     - 2.47%
     - 2.44% (2,851)
   * - utilization
     - 53.53%
     - 53.51%
     - 53.53%

The branch balance costs 0.16 ns of setup slack and leaves hold at +0.017 ns, the thinnest of the three.

Sign-off
--------

``signoff run signoff/beardfish_dec.toml -D flow=base4 -D final=eco5 --record`` started every check in both modes at commit 45f8eb1.

.. code-block:: text

   PASS  lock, design, size, structure, equiv, bench, crossings, placement, coverage, antenna
   PASS  parasitics, electrical, slack, corners, power, constrained
   PASS  clocks       16 of 16 items passed
   PASS  exceptions, sdc, grid, routing, macros, lvs, ir, gatesim, mutants, rtl

The worst paths of the run:

.. code-block:: text

   setup, func, slow:  u_array.g_comp[0].slot[1] -> u_array.g_comp[0].u_lane.partial_high[22]   +0.3719 ns
   setup, func, slow:  u_ingress.bcast_sample[3] -> u_array.g_fir[5].u_lane.partial_low[22]      +0.4435 ns
   recovery, slow:     u_rst_sync_core.u_rst_sync_stage2 -> u_ingress.context_trigger[1]/RESET_B +4.7677 ns
   hold, fast, both modes: u_comp.g_queue[0].entry_index -> u_rst_sync_core.u_rst_sync_stage2 (scan data) +0.0170 ns
   hold, slow, both modes: the same path                                                      +0.1158 ns

DRC had not ended when the run was stopped, so the run has no verdict and runs/signoff.csv is not written.
Of the kit deck's runs, the main tables (front end, back end, wells) and five of the six further decks finished with no marker (front, back, wells, extra0 to extra3 and extra5: 0 items).
extra0, which holds the NWell rules, took 3 h 25 min.
The sixth further deck, which the command runs flat on one thread with the latch-up rules LU.c and LU.c1 alone, was still running after 3 h 58 min here and after 5 h 26 min in the whole run on eco3 (below), against the command's time-out of 9 h (patience = 3).
The goals and record checks come after DRC and did not run.

The whole run on the database before these fixes (final-642d808, eco3, started with ``--record`` before this one) had passed the same checks but two: antenna (``net22959``, ratio 406.79) and clocks (the five pins above, on the pending list then).
Its DRC decks ended the same way: all but the latch-up deck finished with no marker, and that deck had not ended after 5 h 26 min.

A clean clone of commit d6590a2, built by ``make cell-list cts route finish eco`` in a folder of its own, gave a final DEF and netlist equal to those of eco5 (the synthesized netlist differs only in its source paths), so the database of this run rebuilds from the committed files.

Own checks on eco5: ``make check-final`` 18 of 18 items, ``make scan-shift-sim`` and ``make reset-x-sim`` pass on the final netlist, ``make check-floorplan`` 114 of 114 items on the placed database of base4, ``make test-final-checks`` 15 of 15 and ``make test-netlist-sim`` 9 of 9 bad inputs rejected, ``make check-power-sources`` finds the committed feed points unchanged, and ``make views`` wrote the GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC.

Pictures: runs/final.png (routed layout of eco5) and runs/congestion.png (global-route congestion of the clock-tree database of base4, routed again by ``scripts/congestion_image.tcl``).
