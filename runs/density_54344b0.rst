Density rules on the unfilled block
===================================

The whole run final-54344b0 noted that density was not checked, because the sign-off configuration does not enable the kit's density rules.
This run measured them on the same GDS: ``signoff run signoff/beardfish_dec_density.toml --only drc -j 6 --out build/signoff_density2`` at commit 788a9c8, which adds ``density = true`` to the sign-off configuration.
It took 43 min, 27 min of it in the density deck.

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 2578 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
           fail rule/M1Fil.h: 16 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'      (likewise M3.j, M4.j, M5.j)
           fail rule/M2Fil.h: 35 of '5.18. M2Fil.h: ...'                                    (likewise Metal3, Metal4, Metal5)
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   SIGNOFF FAIL beardfish_dec_density (not signed off): 0 passed; failed: drc; not run: lock, design, bench, ...

Every other rule of the main and extra decks found nothing, as in the sign-off run.
The global densities that the deck reported, over the die of 6,134,646 um2:

.. list-table::
   :header-rows: 1

   * - layer
     - density
     - kit's bounds
   * - Activ
     - 31.17%
     - 35 to 55%
   * - GatPoly
     - 25.11%
     - at least 15%
   * - Metal1
     - 25.31%
     - 35 to 60%
   * - Metal2
     - 17.35%
     - 35 to 60%
   * - Metal3
     - 20.00%
     - 35 to 60%
   * - Metal4
     - 20.04%
     - 35 to 60%
   * - Metal5
     - 10.68%
     - 35 to 60%
   * - TopMetal1
     - 10.32%
     - 25 to 70%
   * - TopMetal2
     - 0%
     - 25 to 70%

No layer is above its maximum, so the misses are all shortfalls that fill can close.
The block draws nothing on TopMetal2, which the specification leaves to the chip's straps, so TM2.c cannot be met inside the block.
The rules are therefore left to the chip's fill step and the chip's DRC, and doc/integration.rst gives these figures.
The block's GDS is not filled, and the density rules stay unchecked at sign-off.
