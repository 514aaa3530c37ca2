Trial placement and the lane count
==================================

The first two flow runs took the full RTL through synthesis and detailed placement, with four threads, to count cells, to set N_LANES and to judge timing at placement.
Both used the committed floorplan (core 2,998.08 x 1,999.62 um), scan replacement before the power grid, and eight chains stitched after global placement.
The flow settings had small uncommitted edits of the scan stitching and of the shell lookups in the flow configuration, which landed later without changing the netlist.

Cell count
----------

Synthesis maps with ABC's area script: ABC_AREA = 1 selects the flow's abc_area.script, and the synthesis log prints "Using ABC area script.".

.. list-table::
   :header-rows: 1

   * - N_LANES
     - cells
     - cells without ABC buffers
     - flip-flops
     - standard-cell area at synthesis (um2)
   * - 10
     - 45,862
     - 37,722
     - 6,370
     - 691,955
   * - 9
     - 41,432
     - 34,283
     - 5,979
     - 632,229

One lane costs about 3,400 cells in this mapping (about 1,900 with Yosys's default mapping), so nine lanes come nearest the planned 31,000 cells, and N_LANES was set to 9.
A quick unit-by-unit synthesis with Yosys's default ABC script at ten lanes gave the distribution against the plan's estimates:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - estimate
   * - dec_mac_array with 10 lanes
     - 21,489
     - 20,000
   * - dec_ingress
     - 3,166
     - 4,000
   * - dec_cic and dec_comp
     - 1,615 + 1,637
     - 3,500
   * - dec_ctrn and dec_out with dec_afifo
     - 1,695 + 1,930
     - 3,500
   * - whole design
     - 31,386
     - 31,000

Timing at placement
-------------------

``scripts/report_timing.tcl`` read the placed database at both corners with wires estimated from placement and ideal clocks.

.. code-block:: text

   trial-9: worst slack max 0.386, tns max 0.000, worst slack min -0.690
   trial-10: worst slack max 0.107, tns max 0.000, worst slack min -0.700

The worst setup path of trial-10 runs from the broadcast register ``u_ingress.bcast_sample[3]`` through a fanout tree of drive-1 buffers (3.0 ns, with a 0.92 ns slew at the register's output) into the first multiplier stage of lane 0.
Timing is met at placement with scan flops, clock gates, derates and uncertainty, which is the bar for the trial netlist.
The broadcast register is the first place to recover time if the clock tree costs more than the 0.39 ns left: duplicate it per lane group so that no repair tree is needed.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` passed all 114 items on trial-10 (utilization 52.72%).
On trial-9 the utilization item failed at 51.76% against 53 +/- 1, because the core was sized for the ten-lane estimate.
The core is therefore to be derived again from the nine-lane area: (727,402 + 2,375,515) / 0.53 = 5.85 mm2, or 2,965.44 x 1,976.94 um at 1.5:1 on the site and row grid.

Not run
-------

Clock tree, routing, parasitic extraction and sign-off timing were not run, so the hold figures above (ideal clocks) say nothing yet about the SRAM input hold that the early SRAM clock must cover.
