First routed pass
=================

The flow of commit 80436c9 (the clock tree of cts-995840b) went on through global routing, detailed routing, fill and the flow's final report with twelve threads, and streamed a GDS.
This is an exploratory pass: no sign-off run was made on it, and its timing comes from the flow's own report with OpenROAD's extraction, not from sign-off's parasitics.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          2492056        330469           13.26%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 2377650 um.
   Total number of vias = 301505.
   finish report_worst_slack: worst slack max 0.80
   finish report_tns: tns max 0.00

.. list-table::
   :header-rows: 1

   * - figure
     - cts-995840b
     - route-80436c9
   * - setup WNS, slow corner (ns)
     - -0.129 (project's report, estimated wires)
     - +0.80 (flow's final report, extracted)
   * - hold WNS (ns)
     - -0.020
     - -0.02 (flow's final report)
   * - global-route overflow
     - none (trial)
     - none, 13.26% of resources used
   * - router violations
     -
     - 0
   * - antenna violations
     -
     - 0
   * - wire length
     -
     - 2.38 m, 301,505 vias
   * - detailed routing time
     -
     - 11 minutes on 12 threads

The flow's final report also lists 15 slew violations of up to 0.06 ns over the 1.5 ns limit and one hold violation of 0.02 ns, which an ECO stage has to take.
The project's own report on the routed database (``TIMING_EXTRACT=1 scripts/report_timing.tcl``, one set of extraction rules for both corners) read +1.813 ns of setup and -0.277 ns of hold, and does not agree with the flow's report; it reads both corners with one extraction, which ``signoff help closing`` warns against, so the figure is not used.

Not run: the whole sign-off run, KLayout DRC and LVS, power and IR drop, gate-level simulation and the project's final-netlist scripts.
