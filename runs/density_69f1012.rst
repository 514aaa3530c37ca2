Density rules on the release 1.2 database
=========================================

Run density-ca6cca3 measured the kit's density rules on release 1.0, and release 1.1 was not measured.
This run measures them on the database of run final-69f1012 (variant v12eco), which release 1.2 rebuilds, with ``signoff run signoff/beardfish_dec_density.toml -D flow=v12 -D final=v12eco --only drc --out build/signoff_density_v12`` with the configuration of commit 69f1012 (48 min, beside two other deck runs).

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 2877 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1513.92, 1013.04) in beardfish_dec
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1513.92, 1013.04) in beardfish_dec
           fail rule/M1Fil.h: 16 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
           fail rule/M2Fil.h: 35 of '5.18. M2Fil.h: ...'                                    (likewise Metal3, Metal4, Metal5)
           fail rule/M2.j, M3.j, M4.j, M5.j, TM1.c, TM2.c: 1 each (global minimum)

The misses are the same rules as on releases before, and the global densities moved by 0.4 points at most, most on Metal1 and Activ, where release 1.1 removed clock buffer area and release 1.2 added the spares:

.. list-table::
   :header-rows: 1

   * - layer
     - release 1.0 (final-ca6cca3)
     - release 1.2 (final-69f1012)
     - kit's bounds
   * - Activ
     - 31.17%
     - 30.83%
     - 35 to 55%
   * - GatPoly
     - 25.14%
     - 25.22%
     - at least 15%
   * - Metal1
     - 25.29%
     - 24.90%
     - 35 to 60%
   * - Metal2
     - 17.34%
     - 17.33%
     - 35 to 60%
   * - Metal3
     - 19.87%
     - 19.86%
     - 35 to 60%
   * - Metal4
     - 19.97%
     - 19.95%
     - 35 to 60%
   * - Metal5
     - 10.68%
     - 10.66%
     - 35 to 60%
   * - TopMetal1
     - 10.32%
     - 10.32%
     - 25 to 70%
   * - TopMetal2
     - 0%
     - 0%
     - 25 to 70%

No layer is over its maximum, and every other rule of the deck (862 rules with the density rules) passes.
The misses are left to the chip's fill step, as the integration notes say: the rules are global over a die, and TopMetal2 is the chip's.
A metal-only fix changes Metal1 to Metal5 by a few hundred shapes and leaves these figures as they are, but the chip's fill must be run again after it.
