Spare clusters, whole sign-off run
==================================

This run judged the database with the spare clusters of release 1.2: the placed database of releases 1.0 and 1.1 with the spares of flow/spares.tcl added in its whitespace, then the clock tree, routing and the repair of ``make eco``, all with the flow files of commit 69f1012, built as variants v12 and v12eco on eight threads (runs/spares_1.2.rst).
``signoff run signoff/beardfish_dec.toml -D flow=v12 -D final=v12eco --record`` ran with the configuration of commit 69f1012 (the settings shared with the ECO configuration moved to signoff/beardfish_dec_common.toml, unchanged) and wrote runs/signoff.csv, 54 min with the rehearsal's and the density run's decks beside it.

.. code-block:: text

   PASS  structure    6 of 6 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  mutants      2 of 2 items passed, 952 s
   PASS  gatesim      24 of 24 items passed, 996 s
   PASS  ir           2 of 2 items passed, 1029 s
   PASS  lvs          10 of 10 items passed, 1172 s
   PASS  drc          3 of 3 items passed, 3220 s
   PASS  goals        12 of 12 items passed, 0 s
   figures: ... cell_area_um2=7.7678e+05 wire_length_um=2.3487e+06 power_mw=36.81 period_ns=9.708 setup_slack_ns=0.6163 hold_slack_ns=0.068113 ...
   SIGNOFF PASS beardfish_dec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The spare cells needed no entry in the configuration: structure, equivalence, the RTL comparison and the gate-level benches pass with the 1,088 spares in the netlist, and the unclocked spare flops leave check_setup clean (constrained 19 of 19).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (final-f8ab5f1)
     - with spares (final-69f1012)
   * - worst setup, slow (ns)
     - +0.614
     - +0.616
   * - worst hold, fast (ns)
     - +0.065
     - +0.068
   * - power, clock buffers and gates (mW)
     - 36.83, 6.21
     - 36.81, 6.21
   * - clock-pin slew at typical (ps)
     - 92
     - 91
   * - clk_core spread, sign-off (ns)
     - 0.438
     - 0.429
   * - mean clk_core arrival, slow, typical and fast (ns)
     - 2.707, 1.699, 1.142
     - 2.723, 1.709, 1.149
   * - cell area (um2), utilization
     - 762,391, 52.08%
     - 776,777, 52.32%
   * - wire length (m)
     - 2.337
     - 2.349
   * - static IR drop
     - 0.049% / 0.068%
     - 0.065% (worst rail)
   * - hold buffers
     - 1,113 (1.07%)
     - 1,103 (1.04%)
   * - SRAM lead on the flops' mean, slow and fast (ns)
     - 1.294, 0.477
     - 1.293, 0.474

The project's own checks on the same database: ``make check-final`` 25 of 25 (the seven spare items among them), ``make check-floorplan`` 114 of 114 on the placed database, ``make test-final-checks`` 23 of 23, ``make scan-shift-sim`` and ``make reset-x-sim`` pass, ``make test-netlist-sim`` 9 of 9, and ``make check-power-sources`` finds the feed points unchanged.
The scan trace first failed on the spares (``scan_chains: ERROR 68 scan flops are on no chain, for example spare_c0r2a_dff_0``), because it took every flop for a chain member; it now leaves out a spare flop whose scan enable sits on a tie-low cell, and says how many it left out.
