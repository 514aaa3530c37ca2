Density rules on the designed-tree database
===========================================

Run density-54344b0 measured the kit's density rules on the stock-tree database.
This run repeats the measurement on the database of run final-ca6cca3, which the release rebuilds, with ``signoff run signoff/beardfish_dec_density.toml --only drc -j 6 --out build/signoff_density_ca6cca3`` at commit dab245a (44 min).

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 2643 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
           fail rule/M1Fil.h: 16 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
           fail rule/M2Fil.h: 35 of '5.18. M2Fil.h: ...'                                    (likewise Metal3, Metal4, Metal5)
           fail rule/M2.j, M3.j, M4.j, M5.j, TM1.c, TM2.c: 1 each (global minimum)

The misses are the same rules as on the stock tree, and the global densities moved by 0.13 points at most:

.. list-table::
   :header-rows: 1

   * - layer
     - final-54344b0
     - final-ca6cca3
     - kit's bounds
   * - Activ
     - 31.17%
     - 31.17%
     - 35 to 55%
   * - GatPoly
     - 25.11%
     - 25.14%
     - at least 15%
   * - Metal1
     - 25.31%
     - 25.29%
     - 35 to 60%
   * - Metal2
     - 17.35%
     - 17.34%
     - 35 to 60%
   * - Metal3
     - 20.00%
     - 19.87%
     - 35 to 60%
   * - Metal4
     - 20.04%
     - 19.97%
     - 35 to 60%
   * - Metal5
     - 10.68%
     - 10.68%
     - 35 to 60%
   * - TopMetal1
     - 10.32%
     - 10.32%
     - 25 to 70%
   * - TopMetal2
     - 0%
     - 0%
     - 25 to 70%

No layer is over its maximum, and every other rule of the decks found nothing.
The density rules stay with the chip's fill step, as doc/integration.rst says.
