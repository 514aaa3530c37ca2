Integration notes
=================

Beardfish-DEC is delivered as one hardened block, ``beardfish_dec``, on IHP SG13G2.
It holds nine RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs and runs on two asynchronous clocks, ``clk_core`` at 103 MHz and ``clk_link`` at 62.5 MHz.
This page describes release 1.4 (commit 3e7ab74), whose core side takes the link reset through a synchronizer that asserts on clk_core edges and sets flag 3 for every burst that a link reset costs.
Release 1.4 is a new layout from rtl/ in the frozen outline, with the floorplan, pins, supply grid, clock plan and spare-cell plan of release 1.2, so every mask changes.
It was signed off in run final-3e7ab74, a clean build from its commit (runs/release_1.4.rst), and the figures on this page come from that run unless a row names another.
Releases 1.3 (commit 45f9809, a metal patch of release 1.2), 1.2 (commit 564cc26), 1.1 (commit aec9214) and 1.0 (commit e5f1b7a) have the same ports, outline, pins and constraints; where a figure differs, this page names the earlier releases' beside it, most importantly the clock insertion delays below.
Every release bounds the paths into the synchronizers at half a core period, which the SDC views carry.
What the ports do is specified in the interface description, and the README lists what is still open.

Release 1.4
-----------

At the ports, only the link reset's effect on the output changes (the interface description, sections Resets and Status).
The core side now stops writing two clk_core edges later than before (its last write is on the fourth edge after the pin falls), a burst of which a word was written before it stops is lost, and flag 3 is set on the sixth clk_core edge after ``rst_link_n`` falls (the seventh if the synchronizer takes the fall one edge late) whenever a burst is lost, also when its last beat waited for ``m_axis_tready``.
``clk_core`` must run while ``rst_link_n`` is low, as it must while ``rst_core_n`` is.

The layout is new, so replace every view of the block, the GDS and the abstract among them.
The outline, the pins, the supply pins and straps and the layers used are those of release 1.2, so the chip's floorplan and grid stay as they are, but the clock insertion delays moved (section Clocks), so balance the chip's tree again to this release's figures.

Views
-----

``make views`` writes the hand-off views from the final database (flow variant eco) to build/views.
The timing views are written in one session a corner, so that no corner takes another's delays.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - beardfish_dec.gds
     - layout with the SRAM layouts of the kit merged in, no density fill
   * - beardfish_dec.lef
     - abstract: outline, signal and supply pins, obstructions on Metal1 to TopMetal1
   * - beardfish_dec.v
     - gate-level netlist of the final database
   * - beardfish_dec_slow.lib, beardfish_dec_typ.lib, beardfish_dec_fast.lib
     - timing views at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C), written without the SDC's driving cell
   * - beardfish_dec_slow.spef, beardfish_dec_typ.spef, beardfish_dec_fast.spef
     - parasitics at maximum RC, nominal RC and minimum RC
   * - beardfish_dec_func_slow.sdc, _func_typ, _func_fast, _shift_slow, _shift_typ, _shift_fast
     - stand-alone constraints of each mode at each corner, with the port reference pins written out (the register whose clock arrival is nearest the mean differs by corner)
   * - beardfish_dec.odb
     - routed database
   * - allowed_cells.txt, excluded_cells.txt
     - the cell list that the build generated from the kit's Liberty and CDL
   * - handoff.txt
     - hold-buffer share, excluded-cell result, and the run and commit of each view

Each Liberty view already contains the parasitics of its corner.
When you time the netlist instead, read the SPEF of the same corner (maximum RC at slow, minimum RC at fast), as sign-off does.
The Liberty views are written without the SDC's driving cells, because a driver on a clock port would be counted into every arc.
Add your own drivers when you time the chip.

The Liberty, SDC and SPEF figures below come from the view checks of ``make views``, which time the netlist, SDC and SPEF views again in plain OpenSTA.
The sign-off figures beside them are those of the block itself.

.. list-table:: Worst slack in ns (sign-off: run final-3e7ab74; views: ``make check-views`` on the same database)
   :header-rows: 1

   * - mode, corner
     - setup, sign-off
     - hold, sign-off
     - setup and hold, views
   * - func, slow
     - +0.450
     - +0.197
     - setup +0.451 (1.5 ps more than sign-off), hold equal
   * - func, typical
     - +2.320
     - +0.126
     - equal to sign-off's
   * - func, fast
     - +2.608
     - +0.067
     - equal to sign-off's
   * - shift, slow
     - +11.475
     - +0.197
     - equal to sign-off's
   * - shift, typical
     - +12.004
     - +0.126
     - equal to sign-off's
   * - shift, fast
     - +12.292
     - +0.067
     - equal to sign-off's

The view checks also time the ports through each Liberty view and through the netlist with its SPEF, and the two agree within 3.0 ps at slow, 2.6 ps at typical and 2.5 ps at fast, on the clock-to-output arc of ``stat_error``, where the view leaves out the output net's wire delay.
With the kit's own cell Liberty (revision 0.1.4) in place of the platform's (0.1.3), which sign-off reads, the same views give +0.210 ns of setup at slow and +0.030 ns of hold at fast (+0.206 and +0.036 ns in releases 1.2 and 1.3, +0.204 and +0.035 ns in release 1.1, +0.118 and +0.030 ns in release 1.0): the block meets both, but only the platform's figures equal sign-off's.

handoff.txt gives the hold-buffer share and the excluded-cell result of ``make check-final`` on the final database.
In run final-3e7ab74 the hold buffers are 474 cells and 0.45% of cell area (SRAM inputs 0), against a limit of 8% (release 1.2 and 1.3: 1,103 cells, 1.04%).
No instance of an excluded cell is in the netlist, and no drive-1 buffer or inverter sits on a clock net.

Outline, pins and layers
------------------------

The die is 3,027.84 x 2,026.08 um and the core 3,007.68 x 2,003.40 um, inside margins of 10.08 um east and west and 11.34 um north and south.
The outline is frozen with the RTL.
Standard cells and SRAMs fill 52.24% of the core (772,434 um2 of cells and 2,375,515 um2 of SRAM, run final-3e7ab74).

The 78 signal pins sit about 4 um apart in groups on three edges.
Coordinates are in um from the lower left corner of the die, as in the LEF.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position
   * - ``clk_core``
     - west
     - Metal3
     - y = 952.98
   * - ``s_axis_*``
     - west
     - Metal3
     - y = 973.14 to 1,052.94
   * - ``stat_shot_done``, ``stat_error[3:0]``
     - west
     - Metal3
     - y = 1,075.20 to 1,091.16
   * - ``m_axis_*``, ``clk_link`` among them
     - east
     - Metal3
     - y = 536.34 to 656.46, ``clk_link`` at 596.40
   * - ``rst_core_n``, ``rst_link_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - north
     - Metal2
     - x = 239.04 to 315.36

Signals are routed on Metal2 to Metal5, and Metal1 carries only the cell rails.
The supply grid uses Metal5 and TopMetal1.
The LEF obstructs Metal1 to TopMetal1 over the whole block, so you can route over it on TopMetal2 only.
The block draws nothing on TopMetal2, which is left to the chip's straps.

Supplies
--------

The supply pins are the TopMetal1 straps of ``VDD`` and ``VSS``, 4 um wide, which run north-south from y = 11.12 to 2,014.96.

.. list-table::
   :header-rows: 1

   * - net
     - TopMetal1 straps
     - centres
     - assumed chip straps (TopMetal2, east-west)
   * - ``VDD``
     - 39
     - x = 85.68 + 75.6 k
     - y = 36.54 + 100.8 k, k = 0 to 19
   * - ``VSS``
     - 40
     - x = 47.88 + 75.6 k
     - y = 86.94 + 100.8 k, k = 0 to 19

Run your TopMetal2 straps across the block as in the last column and join them to the TopMetal1 straps with TopVia2 at every crossing.
The block's drop analysis feeds each rail at those crossings (780 points on ``VDD`` and 800 on ``VSS``), which ``make power-sources`` writes into the sign-off configuration from the routed database.

The static drop limit is 3% per rail from the chip's supply to every cell, so the chip's drop and the block's drop share it.
The block's share is its measured drop rounded up to 0.1% per rail, which leaves 2.9% to the chip's grid down to the TopMetal1 straps.

.. list-table::
   :header-rows: 1

   * - rail
     - block's drop (sign-off, static)
     - block's share
     - left to the chip
   * - ``VDD``
     - 0.054% (0.644 mV)
     - 0.1%
     - 2.9%
   * - ``VSS``
     - 0.059% (0.702 mV)
     - 0.1%
     - 2.9%

The block draws 36.9 mW at the typical corner in the testbench's sustained workload (sign-off power, run final-3e7ab74), 6.2 mW of it in the clock tree; release 1.2 drew 36.8 mW and release 1.0 51.0 mW.
If your straps are sparser than assumed, the block's drop grows beyond its share, so run the drop analysis of the chip with the block's grid in it.

Clocks
------

``clk_core`` (9.708 ns) and ``clk_link`` (16 ns) are asynchronous to each other.
In shift mode both carry the same 40 ns tester clock.
The port budgets are referred to the mean clock arrival at the block's registers, not to the clock pins.
Your clock tree must therefore treat each clock pin as a sink with the insertion delay below, so that the block's registers are clocked together with the demodulator's and the packetizer's.
Release 1.1 differs from release 1.0 here: its clock buffers are sized by load, so the mean arrivals moved by up to 0.07 ns (``clk_core`` 0.039 ns later at slow and 0.069 ns earlier at fast, ``clk_link`` 0.067 ns later at slow).
Release 1.2 builds the same tree around the spares, and its mean arrivals lie within 0.016 ns of release 1.1's; release 1.3 keeps release 1.2's tree.
Release 1.4 builds the tree again on its own placement, and its ``clk_core`` registers arrive 0.105 ns earlier at slow and 0.037 ns earlier at fast than release 1.2's.
Balance your tree to the figures of the release that you integrate, and never mix a release's views with the other's insertion delays.

.. list-table:: Mean clock arrival at the registers, from the pin, in ns (both modes; release 1.3 has release 1.2's tree)
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk_core``, release 1.4
     - 2.618
     - 1.649
     - 1.112
   * - ``clk_link``, release 1.4
     - 0.799
     - 0.489
     - 0.312
   * - ``clk_core``, release 1.2
     - 2.723
     - 1.709
     - 1.149
   * - ``clk_link``, release 1.2
     - 0.789
     - 0.483
     - 0.309
   * - ``clk_core``, release 1.1
     - 2.707
     - 1.699
     - 1.142
   * - ``clk_link``, release 1.1
     - 0.791
     - 0.484
     - 0.310
   * - ``clk_core``, release 1.0
     - 2.668
     - 1.731
     - 1.211
   * - ``clk_link``, release 1.0
     - 0.724
     - 0.465
     - 0.319

The nine SRAM clock pins hang on the ``clk_core`` trunk, 0.57 to 1.40 ns after the pin at the slow corner and 0.26 to 0.67 ns at the fast corner.
They lead the registers' mean by at least 1.214 ns at slow and 0.445 ns at fast (``make check-final``), against the 0.8 ns that the specification requires at slow.
This skew is part of the block's timing, so never rebalance the block's tree from outside.

In shift mode the block was timed with the tester clock reaching both clock pins at the same time.
Chain 7 passes from a ``clk_core`` flop into the ``clk_link`` flops, and that hop was signed off with the ``clk_link`` registers clocked 1.82 ns (slow) ahead of the ``clk_core`` registers.
If your test clock reaches the two pins at different times, time that hop again with your arrivals.

Port timing
-----------

Input and output delays are those of the specification, referred to the registers' mean clock arrival.
Minimum delays are 0 ns.
Every input is assumed to be driven by an sg13g2_buf_4 and every output to load 20 fF.

.. list-table:: Port budgets in ns
   :header-rows: 1

   * - ports
     - clock
     - func, input and output
     - shift, input and output
   * - ``s_axis_*``
     - ``clk_core``
     - 6.3 and 6.3
     - 26 and 26
   * - ``stat_*``
     - ``clk_core``
     - output 6.3
     - output 26
   * - ``m_axis_*``
     - ``clk_link``
     - 7.2 and 7.2
     - 18 and 18
   * - ``scan_in[7:0]``, ``scan_out[6:0]``
     - ``clk_core``
     - 4.854 and 4.854
     - 20 and 20
   * - ``scan_out[7]``
     - ``clk_link``
     - output 8.0
     - output 20
   * - ``scan_en``
     - ``clk_core``
     - held at 0
     - input 20
   * - ``test_mode``
     - none
     - held at 0
     - held at 1
   * - ``rst_core_n``, ``rst_link_n``
     - none
     - asynchronous, at most 9.708 inside the block
     - asynchronous, at most 40 inside the block

The port registers' clocks lie close to the mean, so a budget seen from the chip moves by no more than the skew below (sign-off clocks check, limit 0.5 ns in func and 1.2 ns in shift).

.. list-table:: Port register skew from the mean, in ns (run final-3e7ab74)
   :header-rows: 1

   * - clock, mode
     - port registers
     - slow
     - typical
     - fast
   * - ``clk_core``, func
     - 61
     - 0.143
     - 0.110
     - 0.086
   * - ``clk_link``, func
     - 56
     - 0.040
     - 0.025
     - 0.020
   * - ``clk_core``, shift
     - 5,904
     - 0.246
     - 0.186
     - 0.145
   * - ``clk_link``, shift
     - 74
     - 0.040
     - 0.025
     - 0.020

Resets
------

Both resets are active low, and the pins may fall at any time relative to the clocks.
Each is released through a two-flop synchronizer in its own domain, and ``rst_core_n`` and the core side's copy of ``rst_link_n`` are also asserted through theirs, so ``clk_core`` must run while either pin is low.
Either reset may be applied alone, at any time and in either order.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time, both clocks running
     - ports after release
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles (38.9 ns)
     - ``s_axis_tready`` rises on the third ``clk_core`` edge after the pin rises
   * - ``rst_link_n``
     - 4 ``clk_link`` cycles (64 ns)
     - ``m_axis_tvalid`` stays low until the second ``clk_link`` edge after the pin rises

The interface description gives what each reset does to traffic in flight, and the specification's section Resets gives the reasons for these lengths.

Scan
----

Every register of the design is a scan flop.
The 66 unused spare flops are outside the chains.
Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, 747 or 748 flops each, and chain 7 ends with the 74 ``clk_link`` flops, so ``scan_out[7]`` is timed on ``clk_link``.
There is no lockup latch.

For shift, drive ``test_mode`` and ``scan_en`` high and both clock pins from the tester clock (40 ns).
The shift mode keeps ``test_mode`` high and leaves ``scan_en`` free, so capture cycles are timed at 40 ns too.
``test_mode`` bypasses the reset synchronizers, so the tester drives the registers' resets from the pins, and the SRAMs are disabled while ``scan_en`` is high.
In functional operation hold ``test_mode`` and ``scan_en`` low.

Fill and density
----------------

The rows are filled with the kit's filler cells, widest first (8, 4, 2 and 1 sites).
The GDS has no density fill, and the kit's density rules are not part of the block's sign-off.
Measured on release 1.2's final database alone in run density-69f1012, the global densities are below the kit's minimum on Activ (30.8%), Metal1 (24.9%), Metal2 (17.3%), Metal3 (19.9%), Metal4 (20.0%), Metal5 (10.7%), TopMetal1 (10.3%) and TopMetal2 (none), the 800 um windows of Metal1 to Metal5 fall under 25%, and no layer is over its maximum (release 1.0 in run density-ca6cca3 within 0.4 points of these).
Add density fill over the block in the chip's fill step, keep it out of the SRAMs, and run the density rules on the chip.
Fill adds wire capacitance that the block's extraction did not include, so time the block again with the chip's fill in place.

Spare cells and metal-only fixes
--------------------------------

From release 1.2 the base layers carry clusters of spare cells, so that a functional fix can be made in metal alone on base wafers that are already made; release 1.4 has 33 clusters (1,056 spares), placed on its own placement by the same rule.
Each cluster holds two scan flops with reset (sg13g2_sdfrbpq_1), a clock gate (sg13g2_slgcp_1), four NAND2, four NOR2, two drive-2 inverters, two drive-2 buffers, a drive-4 buffer, two MUX2, an XOR2, an XNOR2, two AOI21, two OAI21 and a spare tie-high, with seven tie-low cells holding every input.
They are named ``spare_c<column>r<row><part>_<kind>_<index>`` (``spare_c0r3b_nor2_0``, say), and ``make check-spares`` lists them by kind and region on any database.
The clusters follow the flops, so every flop lies within 500 um (Manhattan) of a complete cluster, at most 313.5 um, and every flop has two or more clusters within that distance.
The specification's section Spare cells and metal-only ECOs derives the distance, the mix and the count.

What you can ask of a metal-only fix:

* a control fix of a few tens of gates and a few flops in one unit, drawn from the two to eight clusters within reach,
* a bit of a data path (an XOR2, XNOR2 or MUX2 a cluster),
* buffers for one setup or hold path (two sg13g2_buf_2 and one sg13g2_buf_4 a cluster, and two inverters for a pair; delay cells are excluded, so a spare sg13g2_buf_2 adds about 0.05 ns of hold at the fast corner and costs about 0.11 ns of setup at slow, and a detour through a cluster adds its wire).

A fix changes at most nine masks: Metal1 (only where a Via1 lands on a cell pin), Via1 to Via4 and Metal2 to Metal5, where Metal5 and Via4 change only if a touched net had a Metal5 run.
TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer stay as released, and so do the grid and the pins.
A spare flop that a fix uses is outside the scan chains unless the fix also threads it into one, and it adds one load to a clock leaf, which the ECO's sign-off times.

A fix is delivered as a patch in eco/NAME (the RTL change, the mapping onto named spares and existing nets, and the list of spares used), applied by the ECO stage (flow/eco_metal.tcl) to the released database, and signed off with a configuration that carries a [frozen] table.
The stage and its make targets ran release 1.3 on release 1.2's database and run at commit 45f9809; release 1.4's build does not contain them, so a fix of release 1.4 needs them brought to its database first.
That configuration proves the patched netlist equal to the changed RTL, holds the base layers, ports, pin shapes, pin order, outline and the masks from TopVia1 up to the released database, and runs routing, antenna, DRC, LVS, timing and the electrical checks.
Run your chip's metal fill again after a fix, because the fill must keep clear of the new wires.
