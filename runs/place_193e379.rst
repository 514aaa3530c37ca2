Placement on the re-derived core
================================

The core was derived again from the nine-lane placement of trial-9 (727,402 um2 of standard cells) to 2,965.44 x 1,976.94 um, and the flow ran from a clean clone of commit 193e379 exactly as CI runs it (``bash .ci/run`` with an empty HOME).
The whole CI run took 6 minutes 57 seconds of wall time, and all six steps passed.

.. list-table::
   :header-rows: 1

   * - figure
     - trial-9 (old core)
     - place-193e379
   * - utilization
     - 51.76%
     - 52.92%
   * - standard-cell area at placement (um2)
     - 727,402
     - 727,204
   * - WNS at the slow corner (ns)
     - +0.386
     - +0.377
   * - TNS (ns)
     - 0.000
     - 0.000
   * - floorplan check
     - 113 of 114
     - 114 of 114
   * - early sign-off (sdc, constrained, exceptions)
     - passed
     - passed

The smaller core moved the worst path from the broadcast register to the history-write data, which now crosses the upper band from the CIC at its west end to the compensator banks.

.. code-block:: text

   Startpoint: u_cic.hist_parity$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_comp.g_bank[2].bank_data[1]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max
   Corner: slow
   
   Fanout      Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------------
                      0.000    0.000    0.000   clock clk_core (rise edge)
                               0.000    0.000   clock network delay (ideal)
                      0.000    0.000    0.000 ^ u_cic.hist_parity$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2    0.017    0.113    0.366    0.366 v u_cic.hist_parity$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        8    0.047    0.245    0.316    0.681 v fanout19930/X (sg13g2_buf_1)
        5    0.022    0.128    0.268    0.949 v place18313/X (sg13g2_buf_1)
        2    0.046    0.723    0.656    1.605 ^ _61287_/Y (sg13g2_o21ai_1)
        7    0.037    0.245    0.466    2.072 ^ place16819/X (sg13g2_buf_1)
        5    0.026    0.410    0.348    2.419 v _61289_/Y (sg13g2_nand2_1)
        2    0.011    0.237    0.283    2.702 ^ _61323_/Y (sg13g2_nor2_1)
      ...
                                       0.377   slack (MET)

The path spends 1.6 ns in its first three drive-1 buffers and the o21ai that follows.
Registering the history write data near the compensator banks, or placing the CIC's history-write logic in the band's centre, are the fixes to try if the clock tree takes more than the 0.38 ns left.

Not run: clock tree, routing, extraction and sign-off timing.
The hold figure is against ideal clocks and does not yet include the early SRAM clock.
