# Beardfish-DEC

Beardfish-DEC is the decimation and corner-turn engine of a distributed acoustic sensing interrogator.
It takes one 16-bit phase sample per core cycle from the phase demodulator, runs a 32-tap polyphase FIR (decimating by 4 in space), a three-stage CIC (decimating by 4 in slow time) and a 12-tap droop compensator (decimating by 2), turns the result into 16-sample channel bursts in four SRAM banks, and sends the bursts to the host-link packetizer on the link clock.
It is one flat block, `beardfish_dec`, on IHP SG13G2 at 103 MHz with nine RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs, built with OpenROAD-flow-scripts and the project's own Tcl hooks on a restricted cell list.

![Routed layout of release 1.4, run final-3e7ab74](runs/final.png)

The block is **signed off and released**. Release 1.4 is commit 3e7ab74: the core side's copy of the link reset is asserted on clk_core edges, flag 3 is set for every burst that a link reset costs, and the block is a new layout from rtl/ in the frozen outline (see Releases below).
Release 1.3 (commit 45f9809) marked the first frame of a sequence in the burst header with a metal-only patch of release 1.2, release 1.2 (commit 564cc26) added 34 clusters of spare cells and a metal-only ECO procedure, release 1.1 (commit aec9214) sized the clock tree by load, and release 1.0 is commit e5f1b7a.
The outline is frozen (core 3,007.68 x 2,003.40 um), and rtl/ holds revision 1.4 (doc/plan.rst, RTL freeze).

## Targets and results

Figures come from run final-3e7ab74 unless the row says otherwise: `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit 3e7ab74, which built release 1.4's database from rtl/ and ran `signoff run signoff/beardfish_dec.toml --record` and the project's own checks on it (runs/signoff.csv, runs/release_1.4.rst, runs/link_reset.rst).
Run final-0b552d6, the same command in a clean clone of commit 0b552d6 (the start guard of `make signoff` as it is now) on another machine, with a `sleep | cat` pipeline of the caller working in the clone's folder, built a repaired database equal to final-3e7ab74's by SHA-256, ended with `SIGNOFF PASS beardfish_dec: 29 passed` (lock compared, goals 12 of 12) and the project's own steps 14 of 14, and rewrote runs/signoff.csv byte for byte the same (runs/stop_signoff.rst, Clean-clone run).
Timing is sign-off's, with parasitics extracted from the routed database (capacitance x1.12 at slow and x0.88 at fast), 5% derates, and both modes at the slow, typical and fast corners.

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 9.708 ns at slow, 1.08 V, 125 C | setup and hold met in both modes at all corners: worst setup slack +0.450 ns, worst hold slack +0.067 ns (fast); the flow's final report gives +0.450 ns and +0.067 ns | final-3e7ab74 |
| link clock | 16 ns, asynchronous | met; every crossing with a listed scheme (sign-off crossings 8 of 8) | final-3e7ab74 |
| size | about 31,000 cells, N_LANES 9 to 12 | N_LANES = 9: 41,314 cells after synthesis, 5,978 flops; 10 lanes gave 45,862; by unit, 37,263 with the hierarchy kept in release 1.2 (doc/plan.rst, Units) | final-3e7ab74; trial-10; units-3705652 |
| memories | nine 1024x64 SRAMs | nine, placed as planned | final-3e7ab74 |
| throughput | 4,096-position shot in at most 4,112 cycles | 4,096 cycles | bench `test=workload`, final-3e7ab74 |
| state-write latency | at most 12 cycles | 10 cycles | bench, final-3e7ab74 |
| utilization | 53% | 52.24% (772,434 um2 of cells, 13,951 um2 of them spares, and 2,375,515 um2 of SRAM); 52.32% in release 1.2, 52.08% in release 1.1 and 53.43% in release 1.0 | `make check-final`, final-3e7ab74 |
| outline | 1.5:1, long side east-west, fixed at RTL freeze | 3,007.68 x 2,003.40 um core, 1.5013:1; die area a locked goal | `make check-final`, sign-off goals |
| pin sides, macro orientation, keep-outs, routing layers | as planned | 114 of 114 floorplan items | `make check-floorplan`, final-3e7ab74 |
| scan | eight chains within 10% | 747 or 748 flops a chain; a pattern flushed intact through all eight chains of the final netlist; the 66 unused spare flops are outside the chains | `make scan-shift-sim`, final-3e7ab74 |
| reset | no control output unknown after reset | no unknown control output in a four-state simulation of the RTL and of the final netlist | `make reset-x-sim`, final-3e7ab74 |
| link reset (release 1.4) | after a link reset the next burst is written whole from word 0 and no stale word leaves; flag 3 is set whenever a burst is lost | bench `test=rst_link` (resets swept around a burst's first write, a waiting last beat, resets just after a core reset); timed simulation of the routed netlist with the fall of `rst_link_n` stepped across a clk_core period in 50 ps steps: the next burst whole from word 0 and no stale word at all 195 offsets, where release 1.3's netlist dropped a burst that had not begun at 7.400 ns (run timed-3e7ab74, outside `make signoff`); `make reset-paths`: the assertion's paths met at slow and fast (worst +0.212 ns, hold at fast); FIFO model with the reset's steps and the output register (runs/link_reset.rst) | final-3e7ab74, timed-3e7ab74 |
| stream budgets | 6.3 ns and 7.2 ns | in the SDC, sign-off sdc 23 of 23 | final-3e7ab74 |
| cell list | no excluded cell, no drive-1 buffer or inverter on a clock net | none in the final database, none among the spares | `make check-final`, final-3e7ab74 |
| hold buffers | under 8% of cell area | 474 buffers, 0.45% (none at SRAM inputs) | `make check-final`, final-3e7ab74 |
| clock gating | throughout | 5,599 of 5,978 flops (93.7%) behind a clock gate; the other 379 listed with reasons in scripts/clock_gating.txt | `make check-final`, final-3e7ab74 |
| clock tree | gated branches balanced | designed clk_core tree, buffers sized by load; mean arrival 2.618 ns at slow and 1.112 ns at fast; spread 0.437 and 0.245 ns (bound 0.485 ns, 5% of the period); clk_link 0.067 and 0.036 ns | `make check-final`, final-3e7ab74 |
| SRAM clock lead | at least 0.8 ns at slow | 1.214 ns at slow, 0.445 ns at fast on the flops' mean | `make check-final`, final-3e7ab74 |
| transition, capacitance, fanout | 1.5 ns, Liberty's limits, 20 (8 in Liberty) | met (sign-off electrical 19 of 19); two SRAM outputs near their 64 fF limit are buffered | final-3e7ab74 |
| clock-pin slew | 150 ps at typical (sign-off) | 91 ps (sign-off clocks 16 of 16) | final-3e7ab74 |
| static IR drop | within 3% per rail | 0.059% on the worse rail (sign-off ir 2 of 2); feed points at the chip's assumed TopMetal2 straps | final-3e7ab74 |
| DRC, LVS | kit decks, no waiver | LVS passes (10 of 10); DRC passes with no marker in any deck, the extra rules included; the kit's density rules are left to the chip's fill (see Open) | final-3e7ab74 |
| testbench | self-checking, from the specification | 12 of 12 runs on rtl/; gatesim 24 of 24 on the synthesized and the final netlist from random starts; the run to the header count's wrap passes (`make bench-wrap`, outside sign-off) | final-3e7ab74 |
| coverage | 90% lines and branches | 100% lines, 99.60% branches | final-3e7ab74 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | final-3e7ab74 |
| power (goal of release 1.1) | at most 42.0 mW on the sustained workload | 36.89 mW | final-3e7ab74 |
| clock power (goal of release 1.1) | clock buffers and gates at most 10.0 mW | 6.19 mW | final-3e7ab74 |
| timing margin (goal of release 1.1) | worst setup at least +0.40 ns, worst hold at least +0.05 ns | +0.450 and +0.067 ns | final-3e7ab74 |
| spare cells (release 1.2) | every register within reach of a cluster of every kind, 1 to 2% of cell area, no excluded cell | 33 clusters of 25 spares and 7 ties; every flop within 500 um of two or more complete clusters (worst nearest 313.5 um); 1.81% of cell area; no excluded or drive-1 clock cell | `make check-spares`, final-3e7ab74 |

## Releases

### Release 1.4

Release 1.4 is commit 3e7ab74. It mends the link-reset path on the core side of the output FIFO and is a new layout from rtl/, with the outline, floorplan, pins, grid, clock plan, spare plan and flow of release 1.2.

- At the ports: the core side's copy of `rst_link_n` is asserted on clk_core edges, so the core side writes for the last time on the fourth clk_core edge after the pin falls; every burst of which a word was written by then is lost, the next burst is written whole from word 0, and flag 3 is set on the sixth clk_core edge after the fall (the seventh if the synchronizer takes it one edge late) whenever a burst is lost, also when its last beat waited for `m_axis_tready` (doc/interface.rst, Resets and Status; doc/plan.rst, Resets and Asynchronous FIFO).
- RTL: `u_rst_sync_fifo` asserts through its flops (rtl/beardfish_dec.sv); `loss_set` takes the fill from the cycle before the copy's first stage took the fall and is also set when a begun burst is dropped (rtl/dec_out.sv); the count of words that crosses back to the core side steps when a beat is transferred or a word discarded, not when a beat is loaded (rtl/dec_afifo.sv). The review table has the cases (doc/design_review.rst, L1 to L8, M3).
- Checks: `test=rst_link` sweeps link resets around a burst's first write and covers a waiting last beat and resets just after a core reset (23 errors on release 1.3's RTL); `make link-reset-timed` steps the fall of `rst_link_n` across one clk_core period on the routed netlist with its delays (195 offsets in 50 ps steps at the slow corner pass on release 1.4; release 1.3's netlist fails at 7.400 ns, inside a window of about 50 ps that a 5 ps sweep put at 7.365 to 7.410 ns); `make reset-paths` times the reset assertion through the clear arcs, which sign-off leaves off (it fails on release 1.3's database); the FIFO model takes the reset in the RTL's steps with the output register, and `make test-model` shows two variants of the old RTL failing (runs/link_reset.rst).
- Layout: the repair now buffers every SRAM output whose extracted load exceeds 95% of its 64 fF limit (two outputs of `u_cmp_ram1`), after the first run failed sign-off electrical on one at 64.26 fF. The sign-off configuration reads the repaired database without a [frozen] table.
- Metal-only ECO scripts and patches that release 1.4 does not need stay in the tree as they ran, outside the build and CI, and run at commit 45f9809: eco/marker, eco/rehearsal, eco/release_1.2, flow/eco_metal.tcl, scripts/eco_masks.py, signoff/beardfish_dec_eco_rehearsal.toml and the make targets `base-rtl`, `check-base`, `eco-rtl`, `eco-synth` and `eco-metal`. The spare clusters stay in the build (33 in release 1.4).
- Against release 1.3: setup +0.450 ns (+0.616), hold +0.067 ns (+0.068), power 36.89 mW (36.81), clock 6.19 mW (6.21), hold buffers 474 and 0.45% (1,103 and 1.04%), utilization 52.24% (52.32%), spread 0.437 ns (0.429), SRAM lead 1.214 ns at slow (1.293).
- Runs: a clean clone of 3e7ab74 beside the project's folder ran `make signoff SIGNOFF_ARGS=--record` on eight threads (run final-3e7ab74): `SIGNOFF PASS beardfish_dec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, with the lock compared, goals 12 of 12 and runs/signoff.csv written, and the project's own steps 14 of 14 (check-power-sources, the sign-off run, check-final 27 of 27, reset-paths, scan-shift-sim, reset-x-sim, check-floorplan 114 of 114, test-cell-list, test-final-checks 42 of 42, test-netlist-sim 9 of 9, bench-wrap, views, check-views, test-views), in 2 h 51 min beside other runs; its repaired database equals that of the main checkout's run main-3e7ab74 by SHA-256, on which the timed simulation (run timed-3e7ab74) and the view figures were taken. `signoff run signoff/beardfish_dec.toml --release` then judged the same database in the clone in 18 min (run release-1.4): `SIGNOFF PASS beardfish_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with the lock compared and record 17 of 17 (runs/release_1.4.rst, runs/link_reset.rst)
- Closed: every sign-off check in both modes; the four goals of release 1.1 (power 36.89 mW, clock 6.19 mW, setup +0.450 ns, hold +0.067 ns); the bars of release 1.2 (hold buffers 0.45% and none at SRAM inputs, no excluded cell, eight chains of 747 or 748, the frozen outline, SRAM lead 1.214 ns at slow, spread 0.437 ns); the three link-reset faults, each shown by a test that fails on release 1.3 and passes on release 1.4.
- Open: as listed under Open below.

### Release 1.3

Release 1.3 is commit 45f9809. It changes the function at one register pair and the layout in metal only: its base layers are those of release 1.2.

- Change of function: bit 15 of `m_axis_tdata` on the header beat is 1 on every burst of frame 0 of a sequence (after a core reset or a change of P) and 0 on every other burst, and bits 14:0 carry the shot count modulo 32,768. Frame 0 holds every sample with start-up response (z[0] to z[5] of each channel, doc/plan.rst, Start-up response). Nothing else at the ports changes (doc/interface.rst, Header beat).
- RTL: one line of rtl/dec_ctrn.sv (eco/marker/rtl.patch against release 1.2's RTL); the model, the testbench and the review table changed with it (doc/design_review.rst, Start-up marker).
- Base: the flow rebuilds release 1.2's database from release 1.2's RTL, which `make base-rtl` restores from rtl/ and the patch and checks against the SHA-256 list of commit dfbf4fe, and `make signoff` stops unless the rebuilt database equals release 1.2's by SHA-256 (ea362027...).
- Patch: eco/marker/patch.tcl moves the data pins of the two frame header registers' bit 15 from the held word's shot count bit onto its new-sequence flag. No spare cell is used (eco/marker/spares.txt is empty), and two nets are routed again.
- Masks changed: Metal1 (two Via1 landing pads, 0.052 um2), Via1 to Via3 and Metal2 to Metal4, seven in all. Every base layer, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are as in release 1.2 (GDS XOR, runs/final_0758c79.rst), and so are the LEF and the pins (runs/eco_marker.rst).
- Sign-off: signoff/beardfish_dec.toml now holds the [frozen] table (start: the rebuilt release 1.2 database; base layers, ports, pins, pin order and outline kept; Via4 and every mask above it held) and reads the patched database with the synthesized netlist of rtl/.
- Runs: the whole `signoff run signoff/beardfish_dec.toml --record` on the patched database (run final-0758c79: `SIGNOFF PASS beardfish_dec: 30 passed`, goals 12 of 12, frozen 11 of 11); the project's own checks on it. A clean clone of 45f9809 beside the project's folder ran `make signoff` on eight threads in 1 h 57 min (run final-45f9809): the base rebuilt equal to release 1.2's by SHA-256, the patch applied, the patched database equal to final-0758c79's, `SIGNOFF PASS beardfish_dec: 31 passed` with the lock compared, frozen 11 of 11 and record 17 of 17, and own steps 13 of 13. `signoff run signoff/beardfish_dec.toml --release` then judged the same database (run release-1.3): `SIGNOFF PASS beardfish_dec: 31 passed; not applicable: rebuilt, levels, faults`, lock compared, in 13 min (runs/release_1.3.rst).
- Closed: every sign-off check in both modes, frozen among them; the four goals (power 36.81 mW, clock 6.21 mW, setup +0.616 ns, hold +0.068 ns); the bars of release 1.2 (hold buffers 1.04% and none at SRAM inputs, no excluded cell, eight chains of 747 or 748, the frozen outline, SRAM lead 1.293 ns at slow, spread 0.429 ns).
- Rehearsal: eco/rehearsal, written against release 1.2's RTL, is kept and still builds on the restored base (runs/eco_rehearsal.rst); release 1.2 stays buildable from commit 564cc26.
- Open: as listed under Open below.

### Release 1.2

Release 1.2 is commit 564cc26. It adds spare cells to the base layers and the procedure that uses them: the RTL (dfbf4fe), the testbench and its lock, the outline, the floorplan, the pin placement, the clock plan and the goals are those of release 1.1.

- What changed: flow/spares.tcl, a stage of its own between placement and the clock tree, puts 34 clusters of spares (two scan flops, a clock gate, 21 gates and buffers, a spare tie-high and seven tie-low cells each) into the whitespace of the 1.1 placement with every other cell locked; `make check-final` has a spares section (`make check-spares`) with eight bad databases; `make eco-synth` and `make eco-metal` with flow/eco_metal.tcl apply a metal-only patch to the released database, and signoff/beardfish_dec_eco_rehearsal.toml signs such a patch off with a [frozen] table; `make signoff` now ends every process it started when it is stopped, and refuses to start while an earlier run still works in the checkout (doc/plan.rst, Spare cells and metal-only ECOs; runs/spares_1.2.rst, runs/eco_rehearsal.rst, runs/stop_signoff.rst).
- What it cost (run final-69f1012 against final-f8ab5f1): 14,374 um2 of spares, utilization 52.08 to 52.32%; setup +0.614 to +0.616 ns, hold +0.065 to +0.068 ns, power 36.83 to 36.81 mW, spread 0.438 to 0.429 ns.
- Runs: the whole `signoff run --record` on the spare database (run final-69f1012: SIGNOFF PASS, 29 passed, goals 12 of 12). A clean clone of 564cc26 beside the project's folder was built and checked with `make signoff` on eight threads in 2 h 15 min (run final-564cc26: `SIGNOFF PASS beardfish_dec: 30 passed` with the lock compared and record 17 of 17, own steps 12 of 12), and its databases equal those of final-69f1012 by SHA-256 (repaired database ea362027...). `signoff run signoff/beardfish_dec.toml --release` then judged the same database in 14 min (run release-1.2): `SIGNOFF PASS beardfish_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with the lock compared (runs/release_1.2.rst).
- The rehearsal (not released) stretches `stat_shot_done` to two cycles with a spare flop, a NOR2 and an inverter of one cluster; it is recorded in runs/eco_rehearsal.rst.
- Closed: every sign-off check, every target in the table above and the four goals of release 1.1.
- Open: as listed under Open below.

### Release 1.1

Release 1.1 is commit aec9214. It changes the clock tree only: the RTL (dfbf4fe), the testbench, the outline, the floorplan and the placed database are those of release 1.0.

- What changed: the tree builder builds on sg13g2_buf_2; every clock buffer below the trunk takes the smallest drive that keeps its loads within 0.13 ns of slew at slow; the feeders that hold the near taps back are sg13g2_buf_2 chains at the trunk nodes, counted from timing; the SRAM lead is held on the flops' mean; clock wires are estimated on Metal4 and Metal5, where they are routed; and the repair's fanout copy repeats until no clock net is over eight loads (doc/plan.rst, Buffer sizes and feeders; runs/power_ca6cca3.rst and runs/tree_4.rst).
- What it gained (runs final-f8ab5f1 and release-1.1 against final-ca6cca3): power 51.0 to 36.8 mW, clock buffers and gates 20.2 to 6.2 mW, setup +0.507 to +0.614 ns, hold buffers 1,692 to 1,113; hold at fast went from +0.076 to +0.065 ns, and the mean clock arrival moved (doc/integration.rst gives both releases' figures).
- Runs: a clean clone of aec9214 beside the project's folder was built and checked with `make signoff` on eight threads (run final-aec9214), and `signoff run signoff/beardfish_dec.toml --release` judged the same database in 11 min (run release-1.1). Both gave `SIGNOFF PASS beardfish_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults` with the locked limits compared, and every check of the project's own passed (12 of 12). Every database of the clean build equals that of run r12 by SHA-256. One blemish: the sign-off step of that `make signoff` refused to start on five stray files that the sign-off process of a stopped first attempt (commit 374fb68) had written into the new clone's build/signoff; they were removed and the twelve checking steps were run again by make on the same database, without the flow steps (runs/release_1.1.rst).
- The first attempt was stopped because `make test-final-checks` accepted its hold-share bad input on the new database (6.27% hold share after the swap); the bad input now adds hold buffers up to 8.5% of cell area (commit aec9214).
- Closed: every sign-off check, every target in the table above and the four goals of release 1.1.
- Open: as listed under Open below.

### Release 1.0

Release 1.0 is commit e5f1b7a, with the designed tree of all-sg13g2_buf_16 clock buffers.
A clean clone of it with an empty build folder was built and checked with `make signoff` on eight threads in 1 h 57 min (run final-e5f1b7a): the flow to the repaired GDS, then `SIGNOFF PASS beardfish_dec: 29 passed`, and every check and test of the project's own passed (12 of 12 steps).
`signoff run signoff/beardfish_dec.toml --release` then judged the same database in 15 min (run release-1.0): `SIGNOFF PASS beardfish_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with the locked limits compared.
Each database of the clean build equals that of run final-ca6cca3, the repaired one by SHA-256, and runs/release_1.0.rst records both runs.
Its figures: setup +0.507 ns, hold +0.076 ns, power 51.0 mW (20.2 mW in clock buffers and gates), utilization 53.43%, hold buffers 1,692 (1.52%), mean clk_core arrival 2.668 ns at slow and 1.211 ns at fast.
Release 1.0 stays buildable from commit e5f1b7a; its records stay in runs/.

## Closed and open

Closed:
- The specification (doc/plan.rst) with its RTL freeze, frozen outline, cell counts by unit, the designed clock tree, the spare cells and the reset timing, the interface (doc/interface.rst), the review table (doc/design_review.rst, with the reviews of the clock plan, of the load-sized tree, of the spare plan, of the start-up marker and of the link reset) and the integration notes (doc/integration.rst).
- Full-size RTL with N_LANES = 9, frozen at dfbf4fe, with revisions 1.3 and 1.4 in rtl/; a bit-exact reference model and an independent self-checking testbench of 12 runs, plus the run to the header count's wrap (`make bench-wrap`); Rumur models of the corner-turn release and the FIFO restart with both resets (`make model`), and faulty variants that must fail (`make test-model`). The lock holds the limits alone.
- The flow to GDS: cell list, synthesis, scan replacement and stitching, floorplan, power grid, placement, spare clusters, a designed clk_core tree (trunk from the pin, clock-gate copies, regional taps, the tree builder only below them, an early SRAM leaf from the trunk, buffers sized by load and feeders counted from timing), routing, fill, and a routed-database repair (`make eco`) in two sessions that reads the sign-off extraction corners and the kit's own cell Liberty, copies clock drivers over the fanout limit, buffers SRAM outputs near their load limit, balances early clock branches and repairs slew, fanout, hold and setup.
- Reset assertion: sign-off times the release of each reset; `make reset-paths` times what the assertion of the core reset and of the core copy of the link reset does downstream, with the clear arcs that sign-off leaves off.
- Spare cells: 33 clusters in the release 1.4 database and their own check (`make check-spares`). The metal-only ECO stage, the [frozen] sign-off of release 1.3 and the rehearsal run at commit 45f9809 (runs/eco_marker.rst, runs/eco_rehearsal.rst).
- Clock power by tree part, at any stage (`make clock-power`, runs/power_ca6cca3.rst).
- The hand-off views (`make views`: database, GDS, netlist, abstract, SPEF, SDC by mode and corner, Liberty at slow, typical and fast, hand-off report) and their checks (`make check-views`, `make test-views`, runs/views_3705652.rst).
- A stopped `make signoff` ends every process that it started, and a new one refuses to start while an earlier run still works in the checkout, but not for a caller's process that only has its working directory there (`make test-run-contained`, 8 cases, in `make ci`; runs/stop_signoff.rst).
- Releases 1.0 to 1.4 (above).
- Crossing bound: paths into every synchronizer are bounded at half a core period, so the bits of a Gray count arrive within half a period of each other (design review K5).

Open:
- The kit's density rules are not part of the sign-off run, and the GDS carries no density fill. They fail on the global minimum of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 and on the 800 um windows of Metal1 to Metal5, with no layer over its maximum (release 1.0: run density-ca6cca3; release 1.2: run density-69f1012, runs/density_69f1012.rst; not run on release 1.4). They are left to the chip's fill step (doc/integration.rst).
- Sign-off and the flow read the platform's cell Liberty (revision 0.1.3); the kit ships revision 0.1.4, whose tables differ for 81 cells. The repair times both, and `make check-views` reports the block against the kit's revision (+0.210 ns of setup at slow and +0.030 ns of hold at fast on release 1.4), but sign-off times only the platform's revision, and the hand-off names it.
- Two mutants survive: the first stage of `u_out.u_sync_link_reset` without reset, which differs only in the first cycle after a core reset, when the FIFO write and drop are both masked; and `u_cic.ram_read` without reset, which adds one SRAM read in the first cycle of a core reset whose data is never captured. Neither changes a port under any legal input.
- 194 control flops (counters, pointers, flags) hold under an enable multiplexer instead of a clock gate; they are listed with that reason.
- Sign-off leaves the arcs through a flop's clear pin off and does not judge reset-domain crossings, so the reset assertion rests on the project's own `make reset-paths` and on the timed simulation; no pending row stands for it, because no sign-off check fails.
- The metal-only ECO stage is not part of release 1.4's build: a metal fix of release 1.4 needs the targets of commit 45f9809 brought to its database first.

Weaknesses:
- Setup at slow is +0.450 ns, 50 ps above the goal of release 1.1 (release 1.2's placement gave +0.616 ns), and hold at fast +0.067 ns, 17 ps above it.
- The tree alone still misses the spread bound on routed wires and the repair balances early branches; the feeders are legalized after they are timed. The spread is 0.437 ns of 0.485.
- The clock pin slew at typical is 91 ps against 47 ps in release 1.0; the sizing leaves part of the 150 ps limit for routed wires.
- The clock estimate at the clock-tree stage takes the platform's layer values at every corner, and `make clock-power` reuses the activity of the last sign-off run.
- Spares: the reach is Manhattan and does not see the SRAM rows, and a cone with less than about 1 ns of slack reaches only 76 to 236 um (design review S3, S4, S7).
- The output-loss flag is judged from the core side's view of the link side, which lags by two or three clk_core cycles, so a burst whose last beat left within that time before a link reset also sets flag 3; a link reset that the core side takes on the first two clk_core edges after `rst_core_n` rises leaves the flag clear even when it costs the burst that the link side was finishing (design review L5).
- The bench infers a burst's first-write cycle from port timing in the new sweep, runs zero-delay only (the case in which the synchronizer takes the fall one edge late is not exercised), and runs one seed a test. Its twelve runs took 37 to 47 s in all on a loaded machine, over the 40 s at which sign-off notes that gatesim and mutants slow down.
- The timed simulation runs Icarus without timing checks, so setup, hold and metastability are not modelled and each flop takes D at its clock edge; it runs one corner (slow, without the 5% derate), one FIFO state at each offset and the minimum pulse, and its 50 ps step is as wide as the window that it found on release 1.3, which it therefore caught at one offset. It is a project script outside `make signoff` (about 57 min with four jobs on a loaded machine).
- The FIFO model steps atomically, so it cannot show that the finished-word count steps at most once a cycle (the RTL's assertions and the bench do), and it reduces the flag's sampling cycle to a sample at the pin's fall.
- The signed-off bench runs never reach the header count's wrap at 32,768, which only `make bench-wrap` checks; a core reset during row 15 of frame 0 is covered by the release 1.3 review's harness (H2) and by no named bench case; sign-off's rtl check rests the always-zero register `u_ctrn.g_shot[1].shot[15]` on random runs that never reach frame 1, and equiv proves it.
- `make signoff`'s guard cannot end a run whose wrapper and watchman both get SIGKILL; the next start then refuses. It finds only processes that carry a run's marker, name the checkout or hold a file there open, and the shell or make above them: a process of an earlier run tied by its working directory alone, with nothing tied running below it at that moment (a step's make between two tools), is left alone, and a process that drops its environment and holds no path of the checkout is not found.
- Utilization is 52.24% in the frozen outline, inside the project's 53 +/- 1% but below the plan.
- The fast-corner SRAM lead on the flops' mean is 0.445 ns, against a need of 0.34 to 0.43 ns per pin; hold at every SRAM pin is judged by sign-off, and no hold buffer sits at an SRAM input.

## Use

The tools that the project needs are on the machine: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.
`make model` also needs Rumur (Debian package `rumur`).

The test command is `make ci`.
It runs the cell-list test, the test of the start guard of `make signoff` (`make test-run-contained`), `signoff run signoff/beardfish_dec.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check, and ends with a pass and fail count.
CI runs it through `.ci/run`.

`make signoff` rebuilds everything from a clean checkout: synthesis to the routed GDS with the spares, then `make eco`, then the whole `signoff run signoff/beardfish_dec.toml` (with `SIGNOFF_ARGS=--record` it also writes runs/signoff.csv), then the project's own checks and tests, and the hand-off views.
It runs under scripts/run_contained.py, so stopping it stops every process it started, and it refuses to start (status 3) while processes of an earlier run still work in the checkout: a process that holds a file of the checkout or its build folder open, names one in its command line, or carries an earlier run's marker, and the shell or make above such a process.
A process whose only tie is its working directory, such as a shell, a pager or a log reader of the caller, is named in a note and left alone (runs/stop_signoff.rst).
For release 1.4 it took 2 h 51 min (10,243 s: 50 min to the routed GDS, 40 min for the repair, 61 min for the whole sign-off run, 19 min for the project's checks, the wrap run and the views) from a clean clone on eight threads, beside other runs (runs/release_1.4.rst); run final-0b552d6 took 2 h 14 min (8,053 s: 40 min to the routed GDS, 26 min for the repair, 50 min for the sign-off run, 18 min for the rest) on a machine that ran only an 11 min CI run beside it.
The flow builds the variants base and eco in build/flow, and the sign-off configuration reads them; `-D flow=NAME -D final=NAME` makes it read others, as `make FLOW_VARIANT=NAME` and `make eco FINAL_VARIANT=NAME` build them.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow up to that stage, in build/flow (`place` includes the spare stage); a stage is redone when its inputs' content changes |
| `make eco` | repair of the routed database in two rounds at the sign-off extraction corners, its final report and GDS (variant eco) |
| `make views`, `check-views`, `test-views` | the hand-off views in build/views, their checks against sign-off and the database, and the checks on bad inputs |
| `make unit-count` | cells by unit, from the flow's synthesis with the hierarchy kept |
| `make check-final` | excluded cells, hold-buffer share, outline, clock gating, skew, SRAM clock lead and spare cells on the final database |
| `make check-spares` | the spare cells alone: mix, ties, open outputs, reach, placement, cell list and the list of used spares (`SPARES_USED`, flow/spares_used.txt), on any database (`FINAL_ODB`, `FINAL_SDC`) |
| `make reset-paths` | the reset assertion through the clear arcs, at slow and fast, on the final database (`RESET_ODB`) |
| `make link-reset-timed` | timed simulation of the routed database (`TIMED_RESULTS`) in Icarus with an SDF at slow, the fall of `rst_link_n` stepped across a clk_core period in 50 ps steps with the output stalled; 30 to 60 minutes, outside `make signoff` |
| `make bench-wrap` | the testbench's run to the header count's wrap at 32,768 (`WRAP_RTL` reads another copy of the RTL) |
| `make clock-power` | power at typical by clock tree part, on any stage's database (`POWER_ODB`, `POWER_SPEF`), with the last sign-off run's activity |
| `make scan-shift-sim`, `make reset-x-sim` | scan flush through every chain, and the four-state reset simulation |
| `make check-floorplan` | the placed database against the floorplan and scan targets |
| `make power-sources` | the drop analysis's feed points from the final database |
| `make report-place-timing` | slow and fast timing of the placed database with estimated wires |
| `make model`, `make test-model` | the Rumur protocol models, and their faulty variants, which must fail |

`build/` may be a link to a folder elsewhere, and every result rebuilds from the committed files.
