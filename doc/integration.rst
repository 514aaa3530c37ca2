Integration notes
=================

Beardfish-DEC is delivered as one hardened block, ``beardfish_dec``, with its routed database, GDS, abstract LEF, Liberty views at the slow and fast corners, gate-level netlist, SPEF and SDC.
``make views`` writes them to build/views after the flow and the routed-database repair have run.
The block is signed off (run final-54344b0), and the README lists what is still open.

Outline and pins
----------------

The core is 3,007.68 x 2,003.40 um with a 10.08 um margin east and west and an 11.34 um margin north and south, so the die is 3,027.84 x 2,026.08 um.
Pins on the west and east edges are on Metal3, pins on the north edge on Metal2.

.. list-table::
   :header-rows: 1

   * - side
     - pins
   * - west
     - ``clk_core``, the demodulator stream (``s_axis_*``), ``stat_shot_done``, ``stat_error[3:0]``
   * - east
     - ``clk_link``, the output stream (``m_axis_*``)
   * - north
     - ``rst_core_n``, ``rst_link_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``

Supplies
--------

The supply pins are the TopMetal1 straps of ``VDD`` and ``VSS``, 4 um wide, running north-south at a 75.6 um pitch.
The block draws nothing on TopMetal2, which is left to the chip's straps.
You should run the chip's TopMetal2 straps east-west across the block and join them to the TopMetal1 straps with TopVia2 at every crossing.

The block's drop analysis assumes those straps: each net every 100.8 um, ``VDD`` from 25.2 um and ``VSS`` from 75.6 um above the core's lower edge, each crossing a feed point.
``scripts/power_sources.tcl`` writes these feed points into signoff/power_sources.toml from the routed database.
If the chip's straps are sparser, the block's share of the drop grows, because the drop limit of 3% per rail is shared between the block and the chip.

Clocks and resets
-----------------

``clk_core`` (9.708 ns) and ``clk_link`` (16 ns) are asynchronous to each other.
In shift mode both carry the 40 ns tester clock.
The SRAM clock pins sit on an early branch of the core tree, about 1.2 to 1.9 ns after the ``clk_core`` pin at the slow corner, and the flops 3.3 to 3.7 ns after it (run final-54344b0).
Port timing in the SDC is referred to the flops' mean clock arrival, so the chip's clock must reach the ``clk_core`` and ``clk_link`` pins with the insertion delay of the chip's own tree and no more.

Each reset is active low and asserted asynchronously.
The minimum pulse is 4 cycles of the block's clock in that domain, with both clocks running (see the specification, section Resets).
Drive ``test_mode`` and ``scan_en`` low in functional operation.

Drivers and loads
-----------------

The SDC assumes an sg13g2_buf_4 driving every input and 20 fF on every output.
The demodulator stream has 6.3 ns of input and output delay and the output stream 7.2 ns, both referred to the flops' mean clock arrival.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, 747 or 748 flops each.
Chain 7 ends with the ``clk_link`` flops.
Shift with ``test_mode`` and ``scan_en`` high and both clock pins on the tester clock.

Fill and density
----------------

The rows are filled with the kit's filler cells, widest first (8, 4, 2 and 1 sites).
The GDS has no density fill, and the kit's density rules are not part of the block's sign-off.
Measured on the block alone, the global densities are below the kit's minimum on Activ (31.2%), Metal1 (25.3%), Metal2 (17.4%), Metal3 (20.0%), Metal4 (20.0%), Metal5 (10.7%), TopMetal1 (10.3%) and TopMetal2 (none), and no layer is over its maximum (run density-54344b0).
You should add density fill over the block in the chip's fill step, keeping it out of the SRAMs, and run the density rules on the chip.
Fill adds wire capacitance that the block's extraction did not include, so time the block again with the chip's fill in place.
