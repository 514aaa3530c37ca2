Release 1.3 database, whole sign-off run
========================================

This run judged the patched database of run eco-marker (release 1.2's database, variant v12eco, with eco/marker/patch.tcl applied by the ECO stage of commit 20c21ce) against the synthesized netlist of rtl/ (variant marker_synth) and the testbench of commit 0758c79.
``signoff run signoff/beardfish_dec.toml -D base=v12eco --record --out build/signoff_marker`` ran with the release 1.3 configuration, [frozen] table included, and wrote runs/signoff.csv, in 57 min beside a clean build of the base and two ECO runs.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  placement    3 of 3 items passed, 64 s
   PASS  coverage     3 of 3 items passed, 83 s
   PASS  antenna      1 of 1 items passed, 124 s
   PASS  grid         7 of 7 items passed, 150 s
   PASS  parasitics   3 of 3 items passed, 152 s
   PASS  electrical   19 of 19 items passed, 154 s
   PASS  slack        39 of 39 items passed, 159 s
   PASS  corners      12 of 12 items passed, 162 s
   PASS  crossings    8 of 8 items passed, 167 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  macros       7 of 7 items passed, 180 s
   PASS  clocks       16 of 16 items passed, 245 s
   PASS  constrained  19 of 19 items passed, 246 s
   PASS  exceptions   3 of 3 items passed, 246 s
   PASS  sdc          23 of 23 items passed, 246 s
   PASS  frozen       11 of 11 items passed, 272 s
   PASS  routing      6 of 6 items passed, 589 s
   PASS  power        4 of 4 items passed, 640 s
   PASS  mutants      2 of 2 items passed, 1021 s
   PASS  ir           2 of 2 items passed, 1028 s
   PASS  gatesim      24 of 24 items passed, 1109 s
   PASS  rtl          7 of 7 items passed, 1152 s
   PASS  lvs          10 of 10 items passed, 1159 s
   PASS  drc          3 of 3 items passed, 3388 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_shot_cycles=4096 bench_state_write_latency=10 synth_cells=41239 ... cell_area_um2=7.7678e+05 wire_length_um=2.3488e+06 power_mw=36.81 period_ns=9.708 setup_slack_ns=0.6163 hold_slack_ns=0.068113 ...
   SIGNOFF PASS beardfish_dec: 30 passed; not applicable: rebuilt, levels, faults, record

Frozen compared the patched database with release 1.2's and found cells_added, cells_removed, cells_resized and cells_moved all 0 and 2 nets rerouted, with the base layers, ports, pin shapes, pin order, outline and Via4 to TopMetal2 unchanged.
Equiv proved the patched netlist against the resynthesized rtl/, and rtl against rtl/ itself.
The record check is not applicable in a run that writes the record.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (final-69f1012)
     - release 1.3 (final-0758c79)
   * - worst setup, slow (ns)
     - +0.616
     - +0.616
   * - worst hold, fast (ns)
     - +0.068
     - +0.068
   * - power, clock buffers and gates (mW)
     - 36.81, 6.21
     - 36.81, 6.21
   * - clk_core spread, mean arrival at slow (ns)
     - 0.429, 2.723
     - 0.429, 2.723
   * - clock-pin slew at typical (ps)
     - 91
     - 91
   * - IR drop (worse rail)
     - 0.065%
     - 0.065%
   * - cells after synthesis
     - 41,346
     - 41,239 (rtl/: bit 15 of the shot count and its copies are dead)
   * - coverage, lines and branches
     - 100%, 99.59%
     - 100%, 99.59%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - DRC markers, LVS
     - 0, match
     - 0, match

The project's own checks ran on the same database in the build folder: ``make check-final`` 27 of 27, ``make check-spares`` 9 of 9 with the empty list of eco/marker, ``make scan-shift-sim`` (8 chains), ``make reset-x-sim``, ``make test-netlist-sim`` 9 of 9, ``make test-final-checks`` 42 of 42, and ``make bench-wrap``.
A GDS XOR of the patched layout against release 1.2's, layer by layer, found no difference on Activ, GatPoly, Cont, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, and differences on Metal1 (2 shapes, 0.052 um2, the Metal1 pads of two new Via1 landings), Via1 to Via3 and Metal2 to Metal4.
