Runs
====

Each row is one flow run of the full-size design.
Slack is at the slow corner (1.08 V, 125 C) with 5% derates and 3% setup uncertainty, and hold at the worse of the two corners.
Before the clock tree the clocks are ideal and wires are estimated from placement, so hold figures there are not meaningful for the SRAM inputs, which rely on the early SRAM clock.
Cell area counts standard cells only (the nine SRAMs add 2,375,515 um2).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial-10
     - 11b1ced (RTL), N_LANES = 10
     - detailed placement
     - +0.107
     - 0.000
     - -0.700 (ideal clocks)
     - not routed
     - not routed
     - 784,933
     - trial_place.rst
   * - trial-9
     - b0bf8e8 (RTL), N_LANES = 9
     - detailed placement
     - +0.386
     - 0.000
     - -0.690 (ideal clocks)
     - not routed
     - not routed
     - 727,402
     - trial_place.rst
   * - place-193e379
     - 193e379, N_LANES = 9, core 2,965.44 x 1,976.94 um
     - detailed placement (the CI flow, eight threads, 7 minutes with the function checks)
     - +0.377
     - 0.000
     - -0.699 (ideal clocks)
     - not routed
     - not routed
     - 727,204
     - place_193e379.rst
   * - cts-995840b
     - 995840b, N_LANES = 9
     - clock tree, setup and hold repair
     - -0.129 (+0.142 before hold repair)
     - -0.530
     - +0.050 in repair, -0.020 in the project's report
     - not routed
     - not routed
     - 837,000
     - cts_995840b.rst
   * - route-80436c9
     - 80436c9, N_LANES = 9
     - detailed routing, fill, GDS (no sign-off run)
     - +0.80 (flow's final report)
     - 0.00
     - -0.02 (flow's final report)
     - 0
     - 0 (router)
     - not read
     - route_80436c9.rst
   * - pass1-a7b42c6
     - a7b42c6, core 2,965.44 x 1,976.94 um
     - routed, filled, GDS; sign-off layout and timing checks (DRC and LVS stopped)
     - +0.82 (flow); sign-off setup met
     - 0.00
     - -0.064 (sign-off, shift, fast)
     - 0
     - 0 (router)
     - 820,601 after the clock tree
     - pass1_a7b42c6.rst
   * - run2-dfbf4fe
     - dfbf4fe (RTL frozen), frozen core 3,007.68 x 2,003.40 um
     - routed, filled, GDS; whole sign-off run stopped during DRC
     - +0.69 (flow); sign-off setup met
     - 0.00
     - -0.065 (sign-off, func and shift, fast)
     - 0
     - 0 (router)
     - 839,608
     - final_5e80ef7.rst (compared there)
   * - final-5e80ef7
     - 5e80ef7 (flow), RTL dfbf4fe
     - routed, repaired (make eco), GDS; whole sign-off run
     - +0.69 (flow); sign-off setup met at every corner
     - 0.00
     - met at every corner and mode (sign-off)
     - 0
     - 0 (router, sign-off routing)
     - 842,050
     - final_5e80ef7.rst
   * - clock-slew-642d808
     - 642d808 (clock tree), RTL dfbf4fe
     - routed, repaired, GDS; sign-off clocks, slack, electrical and placement only
     - +0.459 (sign-off)
     - 0.00
     - +0.041 (sign-off)
     - 0
     - 0 (router)
     - 849,960
     - clock_slew_642d808.rst
   * - final-642d808
     - 642d808 (clock tree), RTL dfbf4fe (variants base3, eco3)
     - routed, repaired, GDS; whole sign-off run
     - +0.459 (sign-off)
     - 0.00
     - +0.041 (sign-off)
     - 0
     - 0 markers in all decks but the latch-up deck, unfinished after 5 h 26 min
     - 849,960
     - final_2612f55.rst
   * - eco4
     - c4eab13 (clock tree), a9ef2e3 (repair), RTL dfbf4fe
     - routed, repaired, GDS; sign-off clocks, slack, electrical, antenna and placement only
     - +0.528 (sign-off)
     - 0.00
     - +0.044 (sign-off)
     - 0
     - 0 (router)
     - 848,972
     - final_2612f55.rst
   * - final-2612f55
     - 2612f55 (flow), RTL dfbf4fe (variants base4, eco5)
     - routed, repaired, GDS; whole sign-off run
     - +0.372 (sign-off); +0.69 (flow)
     - 0.00
     - +0.017 (sign-off)
     - 0
     - 0 markers in all decks but the latch-up deck, unfinished after 3 h 58 min
     - 849,803
     - final_2612f55.rst
   * - final-54344b0
     - 54344b0 (flow, filler list), RTL dfbf4fe (variants base, eco)
     - routed, repaired, GDS; whole sign-off run, SIGNOFF PASS
     - +0.372 (sign-off); +0.69 (flow)
     - 0.00
     - +0.017 (sign-off)
     - 0
     - 0 markers in every deck (862 rules, density not checked)
     - 849,803
     - final_54344b0.rst
   * - density-54344b0
     - 788a9c8 (configuration), database of final-54344b0
     - sign-off DRC, every deck and the kit's density rules
     - not timed
     - not timed
     - not timed
     - 0
     - 0 markers but the density rules: global minimum on Activ, Metal1 to TopMetal2, and 800 um windows on Metal1 to Metal5
     - 849,803
     - density_54344b0.rst
   * - correlation-3705652
     - 3705652, database of final-54344b0
     - timing of the final database with the flow's and sign-off's extraction, flow and mode constraints
     - +0.687 (nominal RC) and +0.372 (sign-off RC)
     - 0.00
     - +0.029 and +0.017 (fast)
     - not routed again
     - not run
     - 849,803
     - correlation_3705652.rst
   * - units-3705652
     - 3705652, RTL dfbf4fe
     - synthesis with the hierarchy kept, for the cell count by unit
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 37,263 cells by unit
     - doc/plan.rst, Units
   * - tree-1
     - 3705652 (tree scripts), placed database of final-54344b0 (variant trunk1)
     - designed clock tree, global route
     - -0.481 (flow estimate, all groups)
     - not recorded
     - -0.026 (fast)
     - not recorded
     - not routed
     - not recorded
     - tree_1.rst
   * - tree-2
     - 3705652 (tree scripts, variant trunk2)
     - designed clock tree, routed; spread 0.626 ns at slow on extracted wires
     - +0.434 (extracted, before repair)
     - not recorded
     - +0.004 (fast, before repair)
     - 0
     - 0 (router)
     - not recorded
     - tree_2.rst
   * - tree-3
     - 3705652 (tree scripts, clock nets on Metal4 and Metal5, variant trunk3)
     - designed clock tree, routed; spread 0.550 ns at slow on extracted wires
     - +0.422 (extracted, before repair)
     - not recorded
     - +0.005 (fast, before repair)
     - 0
     - 0 (router)
     - not recorded
     - tree_3.rst
   * - stock-ba6ff64
     - ba6ff64 (two-round repair), routed database of final-54344b0 (variant eco2)
     - routed, repaired, GDS; whole sign-off run, SIGNOFF PASS (30 passed)
     - +0.401 (sign-off and flow)
     - 0.00
     - +0.076 (sign-off and flow)
     - 0
     - 0 markers in every deck
     - 856,919
     - correlation_3705652.rst
   * - final-ca6cca3
     - ca6cca3 (tree of 35650c2 adopted, two-round repair with eco_limits.tcl), RTL dfbf4fe (variants base, eco)
     - routed, repaired, GDS; whole sign-off run with --record, SIGNOFF PASS
     - +0.507 (sign-off and flow)
     - 0.00
     - +0.076 (sign-off), +0.079 (flow)
     - 0
     - 0 markers in every deck
     - 843,995
     - final_ca6cca3.rst
   * - density-ca6cca3
     - dab245a (configuration), database of final-ca6cca3
     - sign-off DRC, every deck and the kit's density rules
     - not timed
     - not timed
     - not timed
     - 0
     - 0 markers but the density rules, as in density-54344b0
     - 843,995
     - density_ca6cca3.rst
   * - release-1892db8
     - 1892db8 (halved synchronizer bound), clean clone
     - stopped at detailed routing, after a timing check of the new constraints failed sign-off's record (max_delays_ns 74.562 against 49.708); placed and clock-tree databases bit-identical to final-ca6cca3
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not recorded
     - release_1.0.rst
   * - final-e5f1b7a
     - e5f1b7a, clean clone, ``make signoff`` (1 h 57 min)
     - routed, repaired, GDS; whole sign-off run, SIGNOFF PASS (29 passed); every own check passed; databases bit-identical to final-ca6cca3
     - +0.507 (sign-off and flow)
     - 0.00
     - +0.076 (sign-off), +0.079 (flow)
     - 0
     - 0 markers in every deck
     - 843,995
     - release_1.0.rst
   * - release-1.0
     - e5f1b7a, database of final-e5f1b7a
     - ``signoff run --release`` (15 min), SIGNOFF PASS (30 passed, lock compared)
     - +0.507
     - 0.00
     - +0.076
     - 0
     - 0 markers (the kit's extra rules left out by the release bars)
     - 843,995
     - release_1.0.rst
   * - bench-dab245a
     - dab245a (twelfth bench run), database of final-e5f1b7a
     - ``signoff run --only lock,design,bench,coverage,mutants,gatesim`` (20 min), 6 of 6 passed, bench 16 of 16, gatesim 24 of 24
     - not timed
     - not timed
     - not timed
     - not routed again
     - not run
     - 843,995
     - README.md, Release 1.0
   * - power-ca6cca3
     - 321ee9c (scripts/clock_power.tcl), database, typical SPEF and activity of final-ca6cca3
     - power by clock tree part at typical: 20.2 of 51.0 mW in clock buffers and gates, all sg13g2_buf_16; the clock-tree estimate within 1.3%
     - not timed
     - not timed
     - not timed
     - not routed again
     - not run
     - 843,995
     - power_ca6cca3.rst
   * - tree-4a to tree-4f
     - trial clock-tree variants from the placed database of final-ca6cca3 (tree-4f is f8ab5f1)
     - clock tree, judged by ``make clock-power`` and ``make check-final``; clock part 20.3 to 6.3 mW, whole block 51.5 to 37.3 mW (estimated)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - tree_4.rst
   * - r11
     - tree-4d (variants r11, r11eco)
     - routed, repaired, GDS; clock part 6.33 mW, 82 balance buffers
     - +0.638 (flow)
     - 0.00
     - +0.070 (flow)
     - 0
     - 0 (router)
     - 761,353
     - tree_4.rst
   * - r12
     - f8ab5f1, tree-4f (variants r12, r12eco)
     - routed, repaired, GDS; clock part 6.21 mW, 6 balance buffers; adopted
     - +0.614 (flow)
     - 0.00
     - +0.069 (flow)
     - 0
     - 0 (router)
     - 762,391
     - tree_4.rst

   * - record-r12
     - f8ab5f1 (flow and configuration), database of r12
     - ``signoff run --only placement,routing,power,slack,constrained,exceptions,clocks,electrical,goals --record`` (3 min): 8 passed; goals failed only on the two bench figures, which that selection does not measure; runs/signoff.csv renewed
     - +0.614
     - 0.00
     - +0.065
     - 0
     - not run
     - 762,391
     - final_f8ab5f1.rst
   * - final-f8ab5f1
     - f8ab5f1 (flow), 374fb68 (sign-off configuration with the goals of release 1.1), database of r12 (variants r12, r12eco)
     - whole sign-off run with --record, SIGNOFF PASS (29 passed), goals 12 of 12; power 36.83 mW, clock buffers and gates 6.21 mW
     - +0.614 (sign-off and flow)
     - 0.00
     - +0.065 (sign-off), +0.069 (flow)
     - 0
     - 0 markers in every deck
     - 762,391
     - final_f8ab5f1.rst

   * - release-374fb68
     - 374fb68, clean clone beside the project
     - stopped in its sign-off run after ``make test-final-checks`` accepted the hold-share bad input on the database of r12; its sign-off process outlived the stop
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not recorded
     - release_1.1.rst
   * - final-aec9214
     - aec9214 (release 1.1), clean clone beside the project, ``make signoff``, its checking steps run again after stray files of release-374fb68 stopped its sign-off step
     - routed, repaired, GDS; whole sign-off run, SIGNOFF PASS (30 passed, lock compared); every own check passed (12 of 12); databases bit-identical to r12
     - +0.614
     - 0.00
     - +0.065
     - 0
     - 0 markers in every deck
     - 762,391
     - release_1.1.rst
   * - release-1.1
     - aec9214, database of final-aec9214
     - ``signoff run --release`` (11 min), SIGNOFF PASS (30 passed, lock compared)
     - +0.614
     - 0.00
     - +0.065
     - 0
     - 0 markers
     - 762,391
     - release_1.1.rst
   * - spares-probe
     - release 1.1 database (r12eco), OpenSTA by script
     - setup slack of the control units' registers at slow, and a NAND2 chain timed against a new route's length
     - not a flow run
     - not a flow run
     - not a flow run
     - not a flow run
     - not a flow run
     - 762,391
     - spares_1.2.rst
   * - v12
     - 69f1012 (flow with flow/spares.tcl), placed database of release 1.1
     - 34 spare clusters inserted, clock tree, routed, GDS; repaired as v12eco
     - +0.584 (flow)
     - 0.00
     - +0.068 (flow)
     - 0
     - 0
     - 776,777
     - spares_1.2.rst
   * - final-69f1012
     - 69f1012, database of v12 (variants v12, v12eco)
     - whole sign-off run with --record, SIGNOFF PASS (29 passed), goals 12 of 12; power 36.81 mW, clock buffers and gates 6.21 mW; own checks all passed
     - +0.616
     - 0.00
     - +0.068
     - 0
     - 0 markers in every deck
     - 776,777
     - final_69f1012.rst
   * - eco-rehearsal
     - b4647ca (ECO stage), eco/rehearsal on the database of v12eco
     - metal-only patch of 3 spares and 9 nets, routed, GDS; sign-off of frozen, equiv, routing, antenna, DRC, LVS, slack and electrical (not released)
     - +0.583 (flow)
     - 0.00
     - +0.068 (flow)
     - 0
     - see record
     - 776,777
     - eco_rehearsal.rst
   * - density-69f1012
     - 69f1012, database of v12eco, signoff/beardfish_dec_density.toml --only drc
     - density rules measured for chip integration
     - not timed
     - not timed
     - not timed
     - 0
     - see record
     - 776,777
     - density_69f1012.rst
   * - stop-signoff
     - ba6417a with scripts/run_contained.py, scratch clone
     - ``make signoff`` stopped in global placement and in its sign-off step; nothing left running
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not recorded
     - stop_signoff.rst
   * - final-564cc26
     - 564cc26 (release 1.2), clean clone beside the project, ``make signoff``
     - routed, repaired, GDS; whole sign-off run, SIGNOFF PASS (30 passed, lock compared, record 17 of 17); every own check passed (12 of 12); databases bit-identical to v12 and v12eco
     - +0.616
     - 0.00
     - +0.068
     - 0
     - 0 markers in every deck
     - 776,777
     - release_1.2.rst
   * - release-1.2
     - 564cc26, database of final-564cc26
     - ``signoff run --release`` (14 min), SIGNOFF PASS (30 passed, lock compared)
     - +0.616
     - 0.00
     - +0.068
     - 0
     - 0 markers
     - 776,777
     - release_1.2.rst
   * - eco-marker
     - 20c21ce (ECO stage), eco/marker on the database of v12eco (release 1.2)
     - metal-only patch of 2 nets, no spare, routed, GDS; second attempt (the first failed sign-off frozen on Metal5 by TAPER marks); frozen 11 of 11, nets rerouted 2
     - +0.584 (flow)
     - 0.00
     - +0.068 (flow)
     - 0
     - 0 violations
     - 776,777
     - eco_marker.rst
   * - eco-markercheck
     - cf8eb7e (ECO stage with the wire check)
     - the same patch again: the same database by SHA-256 (49b91954...), 48,480 untouched nets keep their wires; a bad patch stops with FLW-0985
     - +0.584 (flow)
     - 0.00
     - +0.068 (flow)
     - 0
     - 0 violations
     - 776,777
     - eco_marker.rst
   * - final-0758c79
     - 0758c79 (testbench), database of eco-marker
     - whole ``signoff run signoff/beardfish_dec.toml -D base=v12eco --record``: SIGNOFF PASS (30 passed, goals 12 of 12, frozen 11 of 11)
     - +0.616
     - 0.00
     - +0.068
     - 0
     - 0 markers
     - 776,777
     - final_0758c79.rst
   * - base-2a27410
     - 2a27410, clean clone beside the project, ``make cell-list cts route finish eco check-base``
     - release 1.2's base rebuilt from the restored RTL: every database equal to release 1.2's by SHA-256, check-base passed
     - +0.616 (release 1.2)
     - 0.00
     - +0.068
     - 0
     - as release 1.2
     - 776,777
     - release_1.3.rst
   * - final-45f9809
     - 45f9809 (release 1.3), clean clone beside the project, ``make signoff``
     - base rebuilt and checked, patch applied (database equal to final-0758c79's); whole sign-off run, SIGNOFF PASS (31 passed, lock compared, frozen 11 of 11, record 17 of 17); every own step passed (13 of 13)
     - +0.616
     - 0.00
     - +0.068
     - 0
     - 0 markers in every deck
     - 776,777
     - release_1.3.rst
   * - release-1.3
     - 45f9809, database of final-45f9809
     - ``signoff run --release``: SIGNOFF PASS (31 passed, lock compared, frozen 11 of 11, record 17 of 17), 13 min
     - +0.616
     - 0.00
     - +0.068
     - 0
     - 0 markers
     - 776,777
     - release_1.3.rst
   * - rebuild-45f9809
     - 45f9809 (release 1.3), clean clone beside the project, flow and ECO steps of ``make signoff``
     - release 1.2's base rebuilt (check-base passed) and the marker patch applied: patched database equal to release 1.3's by SHA-256 (49b91954...); the faulty database of the timed simulation
     - +0.616 (release 1.3)
     - 0.00
     - +0.068
     - 0
     - as release 1.3
     - 776,777
     - link_reset.rst
   * - flow-c678145
     - c678145 (core copy asserted on clk_core edges, drop sets flag 3)
     - stopped in detailed routing for the fix of a82ea3d
     - -0.05 (global route, flow)
     - not read
     - not read
     - 0
     - not routed
     - not read
     - link_reset.rst
   * - main-a82ea3d
     - a82ea3d (finished-word count), main checkout, synthesis to the repaired database (74 min), then sign-off without lock, bench, coverage, mutants, gatesim and DRC
     - electrical failed: ``u_cmp_ram1`` A_DOUT[13] at 64.26 fF of 64; every other check that ran passed
     - +0.450
     - 0.00
     - +0.067
     - 0
     - not run
     - 772,394
     - link_reset.rst
   * - final-dc42228
     - dc42228 (SRAM outputs checked in both repair rounds), clean clone, ``make signoff``
     - stopped in the second repair round, which again buffered no SRAM output
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - link_reset.rst
   * - main-3e7ab74
     - 3e7ab74 (SRAM outputs over 60.8 fF buffered), main checkout, ``make eco`` on the database of main-a82ea3d, then every sign-off check but DRC
     - 28 passed, electrical 19 of 19 (two SRAM outputs buffered); check-final 27 of 27, reset-paths, views and check-views passed
     - +0.450
     - 0.00
     - +0.067
     - 0
     - not run
     - 772,434
     - link_reset.rst
   * - timed-45f9809
     - 7e43afb (timed harness), database of rebuild-45f9809 (release 1.3)
     - ``make link-reset-timed``: 195 falls of ``rst_link_n`` in 50 ps steps with the output stalled; FAIL at 7.400 ns (a burst dropped before it began); a 5 ps sweep fails at 7.300 and 7.365 to 7.410 ns
     - +0.616 (release 1.3)
     - 0.00
     - +0.068
     - 0
     - as release 1.3
     - 776,777
     - link_reset.rst
   * - timed-3e7ab74
     - 7e43afb (timed harness), database of main-3e7ab74 (equal to final-3e7ab74's)
     - ``make link-reset-timed``: PASS at all 195 offsets
     - +0.450
     - 0.00
     - +0.067
     - 0
     - 0 markers
     - 772,434
     - link_reset.rst
   * - final-3e7ab74
     - 3e7ab74 (release 1.4), clean clone beside the project, ``make signoff SIGNOFF_ARGS=--record``
     - synthesis to GDS, repair, whole sign-off run: SIGNOFF PASS (29 passed, lock compared, goals 12 of 12), runs/signoff.csv written; every own step passed (14 of 14); 2 h 51 min; database equal to main-3e7ab74's
     - +0.450
     - 0.00
     - +0.067
     - 0
     - 0 markers in every deck
     - 772,434
     - release_1.4.rst
   * - release-1.4
     - 3e7ab74, database of final-3e7ab74
     - ``signoff run --release``: SIGNOFF PASS (30 passed, lock compared, record 17 of 17), 18 min
     - +0.450
     - 0.00
     - +0.067
     - 0
     - 0 markers
     - 772,434
     - release_1.4.rst
   * - final-0b552d6
     - 0b552d6 (start guard), clean clone on another machine with a caller's ``sleep | cat`` in its folder, ``make signoff SIGNOFF_ARGS=--record``
     - guard noted the two processes and started; synthesis to GDS, repair, whole sign-off run: SIGNOFF PASS (29 passed, lock compared, goals 12 of 12), runs/signoff.csv rewritten unchanged; every own step passed (14 of 14); 2 h 14 min; repaired database equal to final-3e7ab74's by SHA-256
     - +0.450
     - 0.00
     - +0.067
     - 0
     - 0 markers in every deck
     - 772,434
     - stop_signoff.rst

runs/signoff.csv holds the figures of the release 1.4 database, written by the whole run final-3e7ab74 (``make signoff SIGNOFF_ARGS=--record`` in a clean clone); run final-0b552d6 wrote it again with the same bytes.
Before it, the file held those of release 1.3, written by the whole run final-0758c79 (``signoff run signoff/beardfish_dec.toml -D base=v12eco --record``), and before that those of release 1.2, written by the whole run final-69f1012 (``signoff run signoff/beardfish_dec.toml -D flow=v12 -D final=v12eco --record`` with the configuration of that release).
Release 1.1's record is that of commit aec9214, and release 1.0's that of commit e5f1b7a.
runs/final.png shows the routed layout of the release 1.4 database (drawn from the GDS of run final-3e7ab74 with scripts/layout_image.py), and runs/congestion.png the global-route congestion of the stock tree's clock-tree database (run final-54344b0).
