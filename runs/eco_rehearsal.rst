Metal-only ECO rehearsal
========================

The rehearsal proves the metal-only ECO procedure (the specification's section Spare cells and metal-only ECOs) on one change that needs new gates and a spare flop.
It is not released.
The change stretches ``stat_shot_done`` to two cycles: a new register ``u_cic.shot_done_first`` holds the shot's last state write for one cycle, and the output register takes the OR of both (eco/rehearsal/rtl.patch, applied to a copy of the frozen RTL).

Runs
----

All on the release 1.2 database as built in variant v12eco (flow files of commit 69f1012), with the ECO stage of commit b4647ca:

* ``make eco-synth ECO=rehearsal`` synthesized the changed RTL alone (variant rehearsal_synth, 5,980 flops against 5,979), in about two minutes.
* ``make eco-metal ECO=rehearsal ECO_BASE=build/flow/results/ihp-sg13g2/beardfish_dec/v12eco/6_final`` applied eco/rehearsal/patch.tcl and wrote variant rehearsal with its GDS (run eco-rehearsal).
* ``signoff run signoff/beardfish_dec_eco_rehearsal.toml -D base=v12eco --only frozen,equiv,routing,antenna,drc,lvs,slack,electrical,clocks --out build/signoff_rehearsal2`` judged it.

Patch
-----

The patch takes all its cells from cluster spare_c0r3b, about 100 um from the output register, and its clock and reset from nets with room in the output register's own trees:

.. code-block:: text

   eco_metal: spare_c0r3b_dff_0/CLK on clknet_2_1__leaf_clock_tap_31_clock (5 loads), driver 128.3 um away, arrival 0.000 ns from the reference
   eco_metal: spare_c0r3b_dff_0/RESET_B on net17051 (4 loads), driver 38.2 um away, arrival 0.000 ns from the reference
   eco_metal: cut u_cic.stat_shot_done$_DFF_PN0_/D from net16791
   eco_metal: 9 nets touched: clknet_2_1__leaf_clock_tap_31_clock, net17051, spare_c0r3b_tie_3, spare_c0r3b_tie_2, spare_c0r3b_tie_0, net16791, u_cic.shot_done_first, eco_shot_done_either_n, eco_shot_done_either
   eco_metal: 3 spare cells used: spare_c0r3b_dff_0, spare_c0r3b_inv_0, spare_c0r3b_nor2_0
   eco_metal: non-default rules taken off 422 untouched nets
   eco_metal: 212173 filler cells after fill (261002 cells in the base)

No leaf with room was driven within 100 um of the spare flop, so it took the nearest leaf with room, which is the output register's own, so the arrival offset is 0.
The spare flop stays outside the scan chains, so its faults are not tested by scan.
The arrival printed for the reset net is 0 because arrivals are compared for clocks only.

Masks
-----

scripts/eco_masks.py compares the DEF of the base with that of the patched database:

.. code-block:: text

   eco_masks: 261002 components, 0 changed or removed, 0 added
   eco_masks: pins and special nets unchanged
   eco_masks: 9 nets with changed wiring
   eco_masks: Metal2                       64 added     41 removed
   eco_masks: Metal3                       82 added     32 removed
   eco_masks: Metal4                       10 added      9 removed
   eco_masks: Metal5                        1 added      6 removed
   eco_masks: Via1                         12 added      9 removed
   eco_masks: Via2                         60 added     28 removed
   eco_masks: Via3                         14 added      8 removed
   eco_masks: Via4                          2 added      8 removed
   eco_masks: base layers unchanged

Exactly the nine touched nets changed.
The base layers, the grid, the pins and TopVia1 and above are unchanged, and nine masks changed: Metal1 (Via1 landings), Via1 to Via4 and Metal2 to Metal5.
Metal5 and Via4 changed because two touched nets (the clock leaf, routed on Metal4 and Metal5 by the flow, and the shot-end net net16791) had Metal5 runs in the base, which the router replaced when it routed them again.
On the same database, eco_masks.py reports ``base layers CHANGED`` and exits with 1 when given the database of another flow run (r11eco against r12eco: 5,272 components changed), which shows the check failing once.

Attempts
--------

The first attempt routed with the clock nets' non-default rules in place.
The detailed router then reported about a hundred spacing markers that it had not reported when it routed the base (64 of them Metal1 spacing), rerouted 43 nets, 30 of them clock nets all over the core, and Metal5 changed on nets far from the patch.
A patch of no change on the same database did the same (99 markers), so the markers come from reading the rules back, not from the patch.
With the rules taken off the untouched nets, the patch of no change moved no wire (``0 nets with changed wiring``), and the rehearsal changed only its own nets.
That first attempt's sign-off also showed that the [frozen] layers list names the masks that must stay unchanged: listing Metal1 to Metal4 there failed ``layer/Metal1`` to ``layer/Metal4`` on the patch's own vias, so the configuration now lists TopVia1 and above.

The second attempt took the rules off and left them off.
It passed every check of the list (frozen 9 of 9, equiv 6 of 6, routing 6 of 6, antenna, DRC 3 of 3, LVS 10 of 10, slack 39 of 39, electrical 19 of 19, and clocks 16 of 16 in a run of its own), but sign-off counted 430 nets as rerouted, because the 422 nets whose rule had been taken off differ from the base in their rule though not in their wires.
The third attempt, recorded here, puts the rules back once routing is done, so that the patched database carries the same rules as the base.
Sign-off still counts 430 nets as rerouted: the router writes the wires of the 422 nets whose rule it had seen change back in another order, with the same shapes.
scripts/eco_masks.py, which compares the shapes of every net as a set, finds 9 changed nets, the touched ones, and so does a diff of sign-off's own start and final DEF by the same script.

Timing and sign-off
-------------------

.. list-table:: Slack before and after (the stage's own extraction, flow figures)
   :header-rows: 1

   * - corner
     - base, setup and hold
     - patched, setup and hold
   * - slow
     - +0.584, +0.174 ns
     - +0.583, +0.174 ns
   * - fast
     - +2.555, +0.068 ns
     - +2.568, +0.068 ns

Sign-off of the patched database (run eco-rehearsal, build/signoff_rehearsal2, 57 min beside the release build):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 67 s
   PASS  electrical   19 of 19 items passed, 146 s
   PASS  slack        39 of 39 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  clocks       16 of 16 items passed, 208 s
   PASS  frozen       9 of 9 items passed, 234 s
   PASS  routing      6 of 6 items passed, 528 s
   PASS  lvs          10 of 10 items passed, 873 s
   PASS  drc          3 of 3 items passed, 3132 s
   SIGNOFF PARTIAL beardfish_dec_eco_rehearsal (not signed off): 9 passed; not run: lock, design, bench, ...

Equivalence proved every register of the changed RTL's netlist against the patched one, the spare flop included under its own name (``registers: 5980 of 5980 registers' next states proved equal``).
The frozen check found no change in the base layers, ports, pin shapes, pin order, outline and TopVia1 to TopMetal2, with cells_added, cells_removed, cells_resized and cells_moved all 0.

.. list-table:: Sign-off figures, release 1.2 database and the rehearsal
   :header-rows: 1

   * - figure
     - base (final-69f1012)
     - rehearsal
   * - worst setup, slow (ns)
     - +0.616
     - +0.616
   * - worst hold, fast (ns)
     - +0.068
     - +0.068
   * - clk_core spread (ns)
     - 0.429
     - 0.428
   * - clock-pin slew at typical (ps)
     - 91.0
     - 91.1
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

Not run on the rehearsal: the testbench (the change breaks the one-cycle ``stat_shot_done`` that the locked testbench checks), the gate-level benches, power, IR drop, crossings and the project's own checks.
``make check-spares`` would fail on it, because it holds every spare unused and three are now used.

Rebuilt for release 1.3
-----------------------

The rehearsal is kept and still builds.
``make eco-synth ECO=rehearsal`` applies the patch to release 1.2's RTL as ``make base-rtl`` restores it from rtl/, and ``make eco-metal ECO=rehearsal`` on the release 1.2 database, with the flow files of release 1.3, changed the same nine nets and masks.
The 430 rerouted nets above were the clock nets' wires written back on the default rule (TAPER in DEF), not a new order: the stage now puts those wires back, and sign-off's frozen check counts 9 (runs/eco_marker.rst).
