Clock tree sized by load, fourth attempt
========================================

Run power-ca6cca3 found 20.2 of release 1.0's 51.0 mW in clock buffers and gates, every clock buffer but the SRAM leaves a sg13g2_buf_16, and 5.1 mW in 281 feeders that exist only to delay the near taps.
The tree builder had inferred sg13g2_buf_16 as root, sink and characterization buffer for every net.
These runs recover that power with the RTL, the outline, the floorplan and the placed database of release 1.0 unchanged: each variant starts from the placed database of variant base (run final-ca6cca3) and differs only in the clock-tree stage.

Each idea was judged at the clock-tree stage with ``make clock-power`` (typical corner, sign-off's workload activity) and ``make check-final`` (clocks section), both on wires estimated from placement with clock nets on Metal4 and Metal5, and the last two at global route and on the routed database.
At the clock-tree stage the estimate comes within 1.3% of the routed power of release 1.0 (run power-ca6cca3).

Attempts
--------

tree-4a
   The tree builder on sg13g2_buf_2 and sg13g2_buf_4 only (``-root_buf``, ``-tree_buf``, ``-sink_clustering_buffer``), trunk, taps and feeders as in release 1.0.
   The tree builder's part fell from 13.5 to 5.2 mW, but its trees were slower than the feeder model of release 1.0 assumed, so the spread grew to 0.537 ns at slow, and one leaf left a flop clock pin at 153 ps of slew at typical.
tree-4b
   flow/clock_feeders.tcl added: every clock buffer below the trunk sized from the flops up to the smallest drive that keeps its loads within 0.15 ns at slow, and sg13g2_buf_2 feeders counted from timing instead of the delay model, spread between node and tap.
   The platform's clock wire values (2.49 ohm/um) put the latest SRAM pin at 2.20 ns instead of the 1.54 ns it has on routed wires, so the SRAM term set the target 0.3 ns late and took 326 feeders.
   The spread stage along the way changed each stage's delay with the count, and after four rounds the taps still lay 3.11 to 3.61 ns apart.
tree-4c
   Clock wires estimated on Metal4 and Metal5 (``set_wire_rc -clock -layers``), where they are routed, and the feeders kept together at the node, so that each but the last drives a short net.
   223 feeders brought every tap within 2.649 to 2.790 ns of a 2.698 ns target, and the clock part came to 6.0 mW, but the worst clock pin still had 149 ps at typical.
tree-4d
   Slew bound 0.13 ns at slow, and the failing buffers sized again after the repair's legalization (83 of them).
   Routed and repaired as run r11 below.
tree-4e
   The review's fixes (doc/design_review.rst, P1 to P3): every tap starts on one feeder, each count is corrected from its own measured stage delay, and the SRAM lead is held on the flops' mean.
   The counts swung for eight rounds, and once the tree was legalized one tap (clock_tap_10, the compensator history) arrived 0.28 ns later than it had been timed: legalization had moved the buffers of its sg13g2_buf_2 tree.
tree-4f
   The tree is legalized, and the buffers that legalization moved out of bound are sized again (83), before the taps are timed; the step of each count is held within 0.06 to 0.16 ns, the target follows a tap on one feeder that has become later, and the feeders are legalized and timed once more.
   The counts settled in five rounds with every tap within -0.040 to +0.072 ns of the 2.790 ns target, and -0.037 to +0.107 ns after the repair.
   Routed and repaired as run r12 below; committed in f8ab5f1.

.. code-block:: text

   clock_feeders: 83 clock buffers sized again after legalization
   clock_feeders: target 2.603 ns at slow, latest tap 2.603 ns, latest SRAM pin 1.210 ns
   clock_feeders: round 5, latest flop per tap -0.040 to 0.072 ns from the target 2.790 ns, 4 taps more than half a stage off
   clock_feeders: SRAM lead 1.173 ns at slow on the flops' mean
   clock_feeders: 272 feeders (263 sg13g2_buf_2, 9 sg13g2_buf_4)
   clock_feeders: with the feeders legalized, latest flop per tap -0.037 to 0.139 ns from the target 2.790 ns, 14 taps more than half a stage off
   clock_trunk: 8 clock buffers sized again after legalization
   clock_trunk: SRAM lead 1.194 ns at slow and 0.446 ns at fast on the flops' mean

.. list-table:: Clock-tree stage, wires estimated from placement with clock nets on Metal4 and Metal5
   :header-rows: 1

   * - figure
     - release 1.0 (base)
     - tree-4a
     - tree-4b
     - tree-4c
     - tree-4d
     - tree-4f
   * - clock buffers and gates, typical (mW)
     - 20.26
     - 11.80
     - 6.25
     - 5.98
     - 6.21
     - 6.31
   * - whole block, typical (mW)
     - 51.45
     - 42.91
     - 37.29
     - 36.99
     - 37.20
     - 37.32
   * - tree builder's buffers by drive (2, 4, 8, 16)
     - 0, 0, 0, 1,851
     - 134, 1,716, 0, 0
     - 1,724, 95, 29, 2
     - 1,727, 96, 27, 0
     - 1,527, 285, 37, 1
     - 1,520, 292, 37, 1
   * - feeders (drive 2, 4, 16)
     - 0, 0, 281
     - 0, 0, 281
     - 326, 0, 0
     - 223, 0, 0
     - 223, 11, 0
     - 263, 9, 0
   * - spread, slow and fast (ns)
     - 0.450, 0.213
     - 0.537, 0.236
     - 0.905, 0.328
     - 0.367, 0.215
     - 0.364, 0.218
     - 0.372, 0.228
   * - mean arrival, slow and fast (ns)
     - 2.569, 1.164
     - 2.776, 1.234
     - 2.770, 1.211
     - 2.516, 1.103
     - 2.517, 1.104
     - 2.614, 1.146
   * - SRAM lead on the mean, slow and fast (ns)
     - 1.048, 0.427
     - 1.257, 0.499
     - 1.407, 0.545
     - 1.163, 0.440
     - 1.162, 0.442
     - 1.259, 0.484
   * - worst clock pin slew, typical (ps)
     - 73.5
     - 153.0
     - 149.4
     - 149.4
     - 114.2
     - 89.4

Taps are sg13g2_buf_2 in every attempt from tree-4b on, and the trunk (15 sg13g2_buf_16) and the SRAM leaves (9 sg13g2_buf_8) are those of release 1.0.

Routed and repaired
-------------------

Runs r11 (tree-4d) and r12 (tree-4f) went on with the committed flow: ``make cts route finish FLOW_VARIANT=r11`` (or r12) from the copied placed database, then ``make eco``, on eight threads, about 45 minutes each.
At global route both had no overflow, and the flow's own timing gave +0.02 ns on the worst clk_core path of r11 against +0.01 ns for release 1.0; its worst path over every group, -0.08 ns, is the ``test_mode`` bound into the reset pins, which sign-off does not time.
The figures below are ``make check-final`` and ``make clock-power`` on the repaired database with the flow's extraction, and the flow's report for setup and hold.

.. code-block:: text

   eco: balance by gate, round 0, flops' arrival 2.568 to 3.118 ns, median 2.845 ns, 4 branches delayed
   eco: 6 balance buffers
   eco: after round 2
   eco: slow setup 0.614 ns, hold 0.182 ns
   eco: fast setup 2.564 ns, hold 0.069 ns

.. list-table:: Routed and repaired database
   :header-rows: 1

   * - figure
     - release 1.0 (final-ca6cca3)
     - r11 (tree-4d)
     - r12 (tree-4f)
   * - clock buffers and gates, typical (mW)
     - 20.23
     - 6.33
     - 6.21
   * - whole block, typical (mW)
     - 50.96
     - 36.92
     - 36.82
   * - balance buffers
     - 45
     - 82
     - 6
   * - spread, slow and fast (ns)
     - 0.403, 0.202
     - 0.411, 0.154
     - 0.438, 0.189
   * - mean arrival, slow and fast (ns)
     - 2.668, 1.211
     - 2.641, 1.108
     - 2.707, 1.142
   * - SRAM lead on the mean, slow and fast (ns)
     - 1.124, 0.486
     - 1.241, 0.455
     - 1.294, 0.477
   * - hold buffers (share of cell area)
     - 1,692 (1.52%)
     - 915 (0.88%)
     - 1,113 (1.07%)
   * - worst setup at slow, worst hold at fast (ns)
     - +0.507, +0.079
     - +0.638, +0.070
     - +0.614, +0.069
   * - worst clock pin slew, typical (ps)
     - 47
     - 107
     - 92

r12 is adopted: r11's feeder counts were set before legalization and left 82 branches for the balance stage, where r12's timed counts leave six.
Before the balance, r12's flops spanned 2.568 to 3.118 ns of late arrival at slow, with the derates; the balance raised the early end and left the late end, which is set by a few taps that the legalization of their feeders made later than timed.
Sign-off on the r12 database is run final-f8ab5f1 (runs/final_f8ab5f1.rst).
