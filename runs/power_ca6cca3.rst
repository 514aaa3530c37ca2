Clock power of release 1.0, by tree part
========================================

This record measures where the 51.0 mW of release 1.0 go, so that each change of the clock tree can be judged before a routed run.
The database is that of run final-ca6cca3, which is bit-identical to release 1.0's (final database SHA-256 a720bf6d...).
scripts/clock_power.tcl (``make clock-power``) read it three ways, all at the typical corner (1.20 V, 25 C) with sign-off's workload activity from the same run (build/signoff/beardfish_dec/activity):

* the routed database with sign-off's typical SPEF, which is what sign-off's power check reads,
* the clock-tree database (4_cts.odb of variant base) with wires estimated from placement,
* the same with clock wires estimated on Metal4 and Metal5, where they are routed (``set_wire_rc -clock -layers``), which is how the script now estimates.

The script puts each instance into one part: trunk (``clock_trunk*``), taps, feeders, the tree builder's buffers (every other buffer on a clock net), SRAM leaves, balance buffers, clock gates, flops, SRAMs and the rest.
Clock buffers that the activity does not name (a new tree) take the activity of their clock port or of the clock gate above them, so the figure follows each gate's enable rate.

Release 1.0 by part
-------------------

.. list-table:: Power at typical by part, run final-ca6cca3 (mW)
   :header-rows: 1

   * - part
     - cells
     - routed, sign-off SPEF
     - clock tree, estimated
     - clock tree, estimated on Metal4 and Metal5
   * - trunk (sg13g2_buf_16)
     - 16 (15 before repair)
     - 0.532
     - 0.555
     - 0.517
   * - taps (sg13g2_buf_16)
     - 35
     - 0.618
     - 0.617
     - 0.610
   * - feeders (sg13g2_buf_16)
     - 281
     - 5.054
     - 5.086
     - 5.064
   * - tree builder's buffers (sg13g2_buf_16)
     - 1,851
     - 13.361
     - 13.663
     - 13.543
   * - SRAM leaves (sg13g2_buf_8)
     - 9
     - 0.075
     - 0.077
     - 0.076
   * - balance buffers (sg13g2_buf_2)
     - 45
     - 0.142
     - 0 (added in the repair)
     - 0
   * - clock gates (sg13g2_slgcp_1)
     - 164
     - 0.444
     - 0.444
     - 0.445
   * - clock buffers and gates
     -
     - 20.225
     - 20.442
     - 20.255
   * - flops
     - 5,979
     - 15.146
     - 15.304
     - 15.304
   * - SRAMs
     - 9
     - 5.039
     - 5.039
     - 5.039
   * - everything else
     -
     - 10.553
     - 10.853
     - 10.853
   * - total
     -
     - 50.963
     - 51.638
     - 51.452

Sign-off's own figures for the run are 51.030 mW in all and 20.225 mW of clock power (report.json, ``clock_power_mw``).
The script's routed total is 0.07 mW lower because 1,156 of 150,527 pins keep a propagated default activity where sign-off annotates every pin, and its clock part equals sign-off's to the microwatt.
The clock-tree estimate comes within 1.3% of the routed total and within 1.1% of the routed clock part, so ideas can be judged there.

Where it goes
-------------

Of the 20.2 mW in clock buffers and gates, 13.4 mW are in the tree builder's 1,851 buffers and 5.1 mW in the 281 feeders.
Every one of them is sg13g2_buf_16, although a leaf drives at most eight flop clock pins (2.9 fF each at typical) and a few tens of microns of wire.
Internal power is 9.4 of the tree builder's 13.4 mW and 4.2 of the feeders' 5.1 mW, so the cell's own size dominates, not the wire.
A feeder runs at the full clock rate and draws 18 uW, of which 14.9 uW is internal.
The tree builder's log shows the choice:

.. code-block:: text

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.

Left to infer its buffers from the list, the tree builder sizes the sink buffer for a wire as long as the core's long side (3,008 um, about 0.52 pF with the platform's wire values) against each buffer's max_capacitance multiplied by a small derate.
No buffer meets that, so it falls back on the one with the largest limit, sg13g2_buf_16, and uses it for root, sink and characterization on every net.
A clock-tree trial with the release's arguments and ``-sink_buffer_max_cap_derate 1.0`` (variant t8, stopped after buffer selection) took sg13g2_buf_2 as root and sink buffer, so the default derate is what rules every smaller buffer out:

.. code-block:: text

   [INFO CTS-0050] Root buffer is sg13g2_buf_2.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_2.
   [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.

The flops' 15.1 mW are mostly clock-pin internal power and do not depend on the tree; the SRAMs' 5.0 mW and the logic's 10.6 mW do not either.
The power goal of 42.0 mW therefore has to come out of the 20.2 mW of clock buffers, which is also where the 10.0 mW goal for the clock part points.

Not covered
-----------

The script does not run sign-off's simulation: it reuses the activity that sign-off wrote for the final netlist, so a new tree is judged with the old tree's gate enable rates, which the RTL and the workload fix anyway.
It was seen to fail, and stop, on an activity file that does not exist and on a clock gate without activity (``clock_power: FAIL``).
