Spare clusters for release 1.2
==============================

Release 1.2 adds spare cells to the base layers (the specification's section Spare cells and metal-only ECOs).
This record gives the measurements behind the reach and the cluster count, and the insertion on the placed database of release 1.1.

Reach (run spares-probe)
------------------------

The slack of the control units' registers was read on the release 1.1 database (variant r12eco, equal by SHA-256 to that of run final-aec9214) in OpenSTA, with the slow Liberty of the cells and SRAMs, the flow's slow extraction (6_final_slow.spef), the functional constraints and 5% derates.
The 4,570 data pins of the flops of ``u_ingress``, ``u_cic``, ``u_comp``, ``u_ctrn`` and ``u_out`` have this setup slack at slow:

.. list-table::
   :header-rows: 1

   * - share of registers with less slack
     - 10%
     - 20%
     - 25%
     - 30%
     - 50%
   * - slack (ns)
     - 1.42
     - 2.00
     - 2.54
     - 3.79
     - 5.23

The lowest 10% are the SRAM read captures (1.41 ns in ``u_cic`` and ``u_ctrn``), which a control fix would not lengthen.
A chain of three sg13g2_nand2_1, the middle one driving a wire of L um (0.173 fF/um x 1.12, the platform's signal value at maximum RC), was timed in OpenSTA at slow with a 5% late derate:

.. list-table::
   :header-rows: 1

   * - L (um)
     - 0
     - 100
     - 200
     - 300
     - 400
     - 500
     - 600
     - 800
   * - chain delay (ns)
     - 0.257
     - 0.426
     - 0.586
     - 0.738
     - 0.886
     - 1.031
     - 1.176
     - 1.461
   * - wire RC, 0.38 r c L^2 (ns)
     - 0
     - 0.002
     - 0.006
     - 0.014
     - 0.024
     - 0.038
     - 0.055
     - 0.098

That is 0.00157 ns/um of route, so a cone with two new routes of D um and three spare levels takes 0.26 + 0.00314 D ns plus the wire RC, 1.88 ns at D = 500 um, inside the 2.0 ns that 80% of the control registers have.
The probe was read by script in a scratch folder and is not part of the flow.

Insertion (variant v12, flow files of commit 69f1012)
-----------------------------------------------------

flow/spares.tcl read the placed database of release 1.1 (3_5_place_dp.odb, unchanged since release 1.0) with every cell locked:

.. code-block:: text

   spares: 5979 flops in 30 of 54 fields
   spares: field 1,1 has 5 flops, no cluster
   spares: spare_c0r3b at (240.8, 1166.5) um for 282 flops, 32 cells, 7 ties
   ...
   max displacement           40.4 u
   spares: 34 clusters, 1088 cells, 14374 um2, 1.93% of the 743244 um2 of standard cells

Five fields with more than 400 flops got two clusters.
The clock tree stage then built the same tree as run r12 to within its steps: the feeder target at slow was 2.606 ns (r12: 2.603 ns), the feeder counts settled in the same five rounds, and the SRAM lead on the flops' mean was 1.174 ns (1.173 ns).
Global routing came out 0.7% longer (3,129,242 against 3,107,318 um), and detailed routing ended with no violation.
The routed-database repair left +0.584 ns of setup at slow and +0.068 ns of hold at fast on the flow's extraction (r12: +0.614 and +0.069 ns).

``make check-final`` on the repaired database (v12eco) passes 25 of 25 items:

.. code-block:: text

   check_final: PASS spare clusters (34 of 34 clusters hold the mix of 25 cells and their ties, 0 spares misnamed)
   check_final: PASS spare inputs on ties (1904 spare inputs on 238 nets, no fault)
   check_final: PASS spare outputs open (850 of 850 spare outputs unconnected or without a load)
   check_final: PASS spare cluster spread (0 of 1088 spares farther than 60 um from their cluster's centroid, worst 44.2 um (spare_c0r4a_dff_1))
   check_final: PASS spare reach (0 of 5979 flops farther than 500 um from a complete cluster, worst 324.5 um (u_cic.capture0[7]$_DFF_P_))
   check_final: PASS spare placement (1088 spares checked for FIRM status, the core, 9 SRAMs and 9 hard halos, no fault)
   check_final: PASS spare masters (0 of 1088 spares on an excluded cell or on sg13g2_buf_1, sg13g2_inv_1)
   check_final: FIGURE spare_share_pct 1.85

The mean distance from a flop to its nearest complete cluster is 112 um, 6 flops have one complete cluster within 500 um, 262 have two and the other 5,711 three or more.
The clusters hold 224 cells in the west region, 448 in the upper band and 416 in the lower band.
``make test-final-checks`` fails each spare item on its bad database (a spare removed, an input moved onto a live net, an output that drives a flop, a spare moved 100 um, the seven clusters near one flop made incomplete, a spare left PLACED, a drive-1 inverter, and a database without spares), and passes 23 of 23.

.. list-table:: Before and after the spares (flow figures, slow and fast corners)
   :header-rows: 1

   * - figure
     - r12 (release 1.1)
     - v12 (release 1.2)
   * - standard-cell area, utilization
     - 762,391 um2, 52.08%
     - 776,777 um2, 52.32%
   * - setup at slow, hold at fast (flow's final report)
     - +0.614, +0.069 ns
     - +0.584, +0.068 ns
   * - hold buffers
     - 1,113 (1.07%)
     - 1,103 (1.04%)
   * - clk_core spread, slow and fast
     - 0.438, 0.189 ns
     - 0.429, 0.189 ns
   * - mean clk_core arrival, slow and fast
     - 2.707, 1.142 ns
     - 2.723, 1.149 ns
   * - SRAM lead on the flops' mean, slow and fast
     - 1.294, 0.477 ns
     - 1.293, 0.474 ns

The flow's final report gives 30 ps less setup at slow than on r12, while sign-off, on its own extraction, gives +0.616 ns against +0.614 ns (run final-69f1012, runs/final_69f1012.rst); the difference between the two was not traced.
The weakest cases found by an independent reading are in doc/design_review.rst (S1 to S8).
