Release 1.3 metal patch
=======================

Release 1.3 marks the first frame of a sequence in bit 15 of the burst header (the specification's sections Shot sequence and phases and Start-up response).
In the RTL the two frame header registers of the corner-turn take the held word's new-sequence flag as bit 15 in place of bit 15 of its shot count (eco/marker/rtl.patch).
In the layout the same change is two data pins moved from one existing net to another, so the patch (eco/marker/patch.tcl) uses no spare cell and touches two nets.

Runs
----

All on the release 1.2 database as built in variant v12eco (SHA-256 ea362027..., that of release 1.2), with the flow files of commit 20c21ce:

* ``make eco-synth ECO=marker`` synthesized release 1.2's RTL with the patch applied, which equals rtl/ (variant marker_synth).
* ``make eco-metal ECO=marker ECO_BASE=build/flow/results/ihp-sg13g2/beardfish_dec/v12eco/6_final`` applied the patch and wrote variant marker with its GDS in 9 min on eight threads (run eco-marker).
* ``signoff run signoff/beardfish_dec.toml -D base=v12eco --only frozen,equiv,rtl,routing,antenna,slack,electrical,clocks`` judged it, and the whole run final-0758c79 then signed it off (runs/final_0758c79.rst).

Patch
-----

.. code-block:: text

   eco_metal: base, slow setup 0.584 ns, hold 0.174 ns
   eco_metal: base, fast setup 2.555 ns, hold 0.068 ns
   eco_metal: cut u_ctrn.g_shot[0].shot[15]$_DFF_P_/D from u_ctrn.word_shot[15]
   eco_metal: u_ctrn.g_shot[0].shot[15]$_DFF_P_/D on u_ctrn.word_new_seq
   eco_metal: cut u_ctrn.g_shot[1].shot[15]$_DFF_P_/D from u_ctrn.word_shot[15]
   eco_metal: u_ctrn.g_shot[1].shot[15]$_DFF_P_/D on u_ctrn.word_new_seq
   eco_metal: 2 nets touched: u_ctrn.word_new_seq, u_ctrn.word_shot[15]
   eco_metal: 0 spare cells used:
   eco_metal: non-default rules taken off 422 untouched nets
   eco_metal: non-default rules and base wires put back on 422 nets
   eco_metal: patched, slow setup 0.584 ns, hold 0.174 ns
   eco_metal: patched, fast setup 2.555 ns, hold 0.068 ns

``u_ctrn.word_shot[15]`` keeps its third load, the scan data pin of the next flop in its chain, so no net is left without a load and no chain changes.
``u_ctrn.word_new_seq`` goes from three loads to five.
Both nets were routed on Metal2 to Metal4 in the base, so rerouting them whole keeps Metal5 and Via4.

Masks
-----

.. code-block:: text

   eco_masks: 261002 components, 0 changed or removed, 0 added
   eco_masks: pins and special nets unchanged
   eco_masks: 2 nets with changed wiring
   eco_masks: Metal2                       14 added      9 removed
   eco_masks: Metal3                        8 added      4 removed
   eco_masks: Metal4                        1 added      2 removed
   eco_masks: Via1                          3 added      3 removed
   eco_masks: Via2                         10 added      5 removed
   eco_masks: Via3                          1 added      2 removed
   eco_masks: nets u_ctrn.word_new_seq u_ctrn.word_shot\[15\]
   eco_masks: base layers unchanged

scripts/eco_masks.py counts a via under its cut layer, so it leaves out the Metal1 pad of each Via1.
A GDS XOR of the two layouts, layer by layer (run final-0758c79), found those pads: two Metal1 shapes of 0.052 um2 in all, where new Via1 landings reach past the cells' pin shapes.
Seven masks change: Metal1 (the two pads), Via1, Via2, Via3, Metal2, Metal3 and Metal4.
The sign-off configuration of release 1.3 holds Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 in its [frozen] layers list, so sign-off checks that they did not change.

Attempts
--------

The first attempt failed sign-off's frozen check on Metal5, on clock nets far from the patch:

.. code-block:: text

   FAIL  frozen       10 of 11 items passed, 98 s
           fail layer/Metal5: 232 changes: clk_link (wire new at 2473.92 628.32), clknet_0_clk_link_regs (wire new at 2387.04 622.02), ... and 227 more

with ``nets_rerouted`` at 423.
A diff of sign-off's own start and final DEF showed the cause.
The shapes of the clock nets were the same, but every segment of 421 of the 422 nets whose non-default rule the stage takes off while it routes came back marked as on the default rule:

.. code-block:: text

   <       + ROUTED Metal4 ( 3016800 596400 ) ( * 602280 )
   >       + ROUTED Metal4 TAPER ( 3016800 596400 ) ( * 602280 )

The detailed router writes back the wire of every net that it has read, and these nets had no rule while it routed.
scripts/eco_masks.py compares shapes, so it did not see the change.
This is also why sign-off counted 430 nets as rerouted in the rehearsal of release 1.2, which runs/eco_rehearsal.rst put down to a new order of the same shapes.

The second attempt keeps a copy of each such net's wire before routing and puts it back in place of the router's, after the rules.
Sign-off then passed frozen 11 of 11 with ``nets_rerouted`` at 2 and cells_added, cells_removed, cells_resized and cells_moved all 0, and the timing, electrical, clock, antenna, routing, equivalence and RTL checks of the list.
The patched database of the second attempt is the one signed off and released.

A third run added a check to the stage that compares every untouched net's wire with a note taken before routing and stops on any difference (design review H1).
On the same patch it wrote the same database as the second attempt, bit for bit (SHA-256 49b91954...), after ``eco_metal: 48480 untouched nets keep their base wires`` (run eco-markercheck, a copy of eco/marker under another name so as not to disturb the sign-off run reading variant marker).
Given a bad patch that also takes the wire off one untouched net (net4484), the check stopped the stage:

.. code-block:: text

   [ERROR FLW-0985] 1 untouched nets changed their wires: net4484.

The rehearsal of release 1.2 (eco/rehearsal) was built again with these flow files on the same base: ``make eco-synth`` now patches release 1.2's RTL as restored by ``make base-rtl``, and ``make eco-metal ECO=rehearsal`` changed the same nine nets and masks as before.
Sign-off's frozen and equiv checks of signoff/beardfish_dec_eco_rehearsal.toml passed (9 of 9 and 6 of 6), now with ``nets_rerouted`` at 9 in place of 430.

Sign-off figures
----------------

.. list-table:: Release 1.2 and the patched database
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
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 2

The new path from ``u_ctrn.word_new_seq`` to the header registers holds +0.243 ns of hold at fast in the functional mode and +0.246 ns in shift mode, and the net's slew rose from 0.141 to 0.282 ns at slow (design review H7, H8).

Not checked here: the rehearsal's check-final, which fails its gating item on the spare flop that the rehearsal uses, because scripts/clock_gating.txt gives no reason for it.
