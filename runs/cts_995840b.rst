Clock tree with the early SRAM branch
=====================================

The flow of commit 995840b built the core and link trees with ``clock_tree_synthesis`` (drive-2 and larger buffers, clusters of 8, no dummy loads), after ``flow/sram_clock.tcl`` had detached the nine SRAM clock pins.
``flow/cts.tcl`` then hung the SRAM pins on a hand-built branch from the clk_core port, read the constraints again with the tree built so that the port budgets follow it, and repaired slew, setup and hold.

.. code-block:: text

   [INFO CTS-0037] Total number of delay buffers: 156
   [INFO RSZ-0094] Found 35 endpoints with setup violations.
       final | ... | WNS 0.142 | ... | u_array.g_comp\[0\].tap\[3\]$_DFFE_PN0P_/RESET_B
   [INFO RSZ-0046] Found 858 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2140 hold buffers.
       final | 0 | 2140 | 0 | +0.5% | 0.050 | 0.000 | u_out.u_afifo.g_entry[1].entry[6]$_DFF_P_/SCD

.. list-table::
   :header-rows: 1

   * - figure
     - place-193e379
     - cts-995840b
   * - setup WNS, slow corner (ns)
     - +0.377 (ideal clocks)
     - -0.129 (project's report after hold repair), +0.142 (flow, before hold repair)
   * - TNS (ns)
     - 0.000
     - -0.530
   * - hold WNS (ns)
     - -0.699 (ideal clocks)
     - -0.020 (project's report), +0.050 (flow's repair)
   * - SRAM clock ahead of the flops' mean arrival, slow corner
     - none
     - 1.8 to 2.5 ns (target at least 0.8 ns)
   * - hold buffers
     - none
     - 2,140, 1.86% of cell area (limit 8%)
   * - standard-cell area
     - 727,204 um2
     - about 0.837 mm2
   * - drive-1 buffers or inverters on clock nets
     -
     - none (the tree script stops on one)

The early SRAM branch does what review finding B2 asked: the 0.9 to 1.05 ns of SRAM input hold at the slow corner is covered by the clock offset, so hold repair needed only 2,140 buffers (1.86% of cell area, against about 8% without the branch by the review's estimate).

The project's report (``scripts/report_timing.tcl`` with propagated clocks and both corners) reads -0.129 ns where the flow's setup repair ended at +0.142 ns, because the 2,140 hold buffers came after the setup repair.
The worst path runs inside compensator lane 0, from ``u_array.g_comp[0].slot[0]`` to ``partial_high[20]``: its launch register sits behind a clock gate and arrives 4.309 ns after the edge, while the capture register, which is not gated, sees 3.595 ns.
The tree builder balances gated against free branches coarsely, so 0.71 ns of skew lands on a multiplier path.
The fix to try next is to balance the gated branches of the lanes in the tree script (or to insert the gated clock for the capture stage too), and to repair setup once more after hold.

A trial global route of this database by the same flow had no overflow, with 13% of the routing resources in use (Metal2 23%, Metal3 27%).
