# Beardfish-DEC

Beardfish-DEC is the decimation and corner-turn engine of a distributed acoustic sensing interrogator.
It takes one 16-bit phase sample per core cycle from the phase demodulator, runs a 32-tap polyphase FIR (decimating by 4 in space), a three-stage CIC (decimating by 4 in slow time) and a 12-tap droop compensator (decimating by 2), turns the result into 16-sample channel bursts in four SRAM banks, and sends the bursts to the host-link packetizer on the link clock.
It is one flat block, `beardfish_dec`, on IHP SG13G2 at 103 MHz with nine RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs, built with OpenROAD-flow-scripts and the project's own Tcl hooks on a restricted cell list.

![Routed layout, run final-ca6cca3](runs/final.png)

The block is **signed off and released**: release 1.0 is commit e5f1b7a (see Release 1.0 below).
The RTL and the outline are frozen (commit dfbf4fe, core 3,007.68 x 2,003.40 um).

## Targets and results

Figures come from run final-ca6cca3, whose databases the clean rebuild of release 1.0 reproduced bit for bit (runs final-e5f1b7a and release-1.0 gave the same sign-off figures): the placed database of the frozen flow, the designed clock tree of flow/clock_trunk.tcl (flow files of commit 35650c2), the two-round repair of `make eco` (flow files of commit ca6cca3, which adopts the tree), and `signoff run signoff/beardfish_dec.toml --record` on that database (runs/signoff.csv, runs/final_ca6cca3.rst), unless the row says otherwise.
Timing is sign-off's, with parasitics extracted from the routed database (capacitance x1.12 at slow and x0.88 at fast), 5% derates, and both modes at the slow, typical and fast corners.

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 9.708 ns at slow, 1.08 V, 125 C | setup and hold met in both modes at all corners: worst setup slack +0.507 ns, worst hold slack +0.076 ns (fast); the flow's final report gives +0.507 ns and +0.079 ns | final-ca6cca3 |
| link clock | 16 ns, asynchronous | met; crossings listed and checked (8 of 8 items) | final-ca6cca3 |
| size | about 31,000 cells, N_LANES 9 to 12 | N_LANES = 9: 41,346 cells after synthesis (34,171 with buffers and ties aside), 5,979 flops; 10 lanes gave 45,862; by unit, 37,263 with the hierarchy kept (doc/plan.rst, Units) | final-ca6cca3; trial-10; units-3705652 |
| memories | nine 1024x64 SRAMs | nine, placed as planned | final-ca6cca3 |
| throughput | 4,096-position shot in at most 4,112 cycles | 4,096 cycles | bench `test=workload`, dfbf4fe |
| state-write latency | at most 12 cycles | 10 cycles | bench, dfbf4fe |
| utilization | 53% | 53.43% (843,995 um2 of cells and 2,375,515 um2 of SRAM) | `make check-final`, final-ca6cca3 |
| outline | 1.5:1, long side east-west, fixed at RTL freeze | 3,007.68 x 2,003.40 um core, 1.5013:1; die area a locked goal | `make check-final`, sign-off goals |
| pin sides, macro orientation, keep-outs, routing layers | as planned | 114 of 114 floorplan items | `make check-floorplan`, final-ca6cca3 |
| scan | eight chains within 10% | 747 or 748 flops a chain; a pattern flushed intact through all eight chains of the final netlist | `make scan-shift-sim`, final-ca6cca3 |
| reset | no control output unknown after reset | no unknown control output in a four-state simulation of the RTL and of the final netlist | `make reset-x-sim`, final-ca6cca3 |
| stream budgets | 6.3 ns and 7.2 ns | in the SDC, sign-off sdc 23 of 23 | final-ca6cca3 |
| cell list | no excluded cell, no drive-1 buffer or inverter on a clock net | none in the final database | `make check-final` |
| hold buffers | under 8% of cell area | 1,692 buffers, 1.52% (none at SRAM inputs) | `make check-final`, final-ca6cca3 |
| clock gating | throughout | 5,604 of 5,979 flops (93.7%) behind a clock gate; the other 375 listed with reasons in scripts/clock_gating.txt | `make check-final` |
| clock tree | gated branches balanced | designed clk_core tree, 16 to 24 buffer levels, mean arrival 2.668 ns at slow and 1.211 ns at fast; spread 0.403 and 0.202 ns (bound 0.485 ns, 5% of the period); clk_link 0.112 and 0.042 ns | `make check-final`, final-ca6cca3 |
| SRAM clock lead | at least 0.8 ns at slow | 1.124 ns at slow, 0.486 ns at fast on the flops' mean | `make check-final`, final-ca6cca3 |
| transition, fanout | 1.5 ns, 20 (8 in Liberty) | met (sign-off electrical 19 of 19) | final-ca6cca3 |
| clock-pin slew | 150 ps at typical (sign-off) | met (sign-off clocks 16 of 16) | final-ca6cca3 |
| static IR drop | within 3% per rail | met (sign-off ir 2 of 2); feed points at the chip's assumed TopMetal2 straps | final-ca6cca3 |
| DRC, LVS | kit decks, no waiver | LVS passes (10 of 10); DRC passes with no marker in any deck (the extra rules included); the kit's density rules are left to the chip's fill (see Open) | final-ca6cca3 |
| testbench | self-checking, from the specification | 11 of 11 runs; also on both netlists from random starts (gatesim 22 of 22); with the twelfth run of commit dab245a, 12 of 12 on the RTL and gatesim 24 of 24 (run bench-dab245a) | final-ca6cca3, release-1.0, bench-dab245a |
| coverage | 90% lines and branches | 100% lines, 99.59% branches | final-ca6cca3 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | final-ca6cca3 |
| power | reported | 51.0 mW on the sustained workload, 20.2 mW of it in the clock network (49.6 and 18.8 mW with the stock tree) | final-ca6cca3 |

## Release 1.0

Release 1.0 is commit e5f1b7a.
A clean clone of it with an empty build folder was built and checked with `make signoff` on eight threads in 1 h 57 min (run final-e5f1b7a): the flow to the repaired GDS, then `SIGNOFF PASS beardfish_dec: 29 passed`, and every check and test of the project's own passed (12 of 12 steps).
`signoff run signoff/beardfish_dec.toml --release` then judged the same database in 15 min (run release-1.0): `SIGNOFF PASS beardfish_dec: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with the locked limits compared.
Each database of the clean build equals that of run final-ca6cca3, the repaired one by SHA-256, so the adopted clock tree rebuilds from the committed files alone.
runs/signoff.csv holds the release database's figures, and runs/release_1.0.rst records both runs.

Closed in the release: every sign-off check, every target in the table above, and the hand-off views built from the release database.
Open in the release: the kit's density rules and fill, which are left to the chip, and the items listed under Open below, none of which is a sign-off check.
Later commits change only records, documents and the testbench's run list (commit dab245a adds a run of both resets over the odd cycles of a burst hand-over; `signoff run --only lock,design,bench,coverage,mutants,gatesim` on the release database, run bench-dab245a, passed 6 of 6 with it, gatesim 24 of 24 and the same two mutant survivors).

## Closed and open

Closed:
- The specification (doc/plan.rst) with its RTL freeze, frozen outline, cell counts by unit and the designed clock tree, the interface (doc/interface.rst), the review table (doc/design_review.rst, with the review of the clock plan) and the integration notes (doc/integration.rst).
- Full-size RTL with N_LANES = 9, frozen at dfbf4fe; a bit-exact reference model and an independent self-checking testbench of 12 runs (11 in release 1.0); Rumur models of the corner-turn release and the FIFO restart (`make model`).
- The flow to GDS: cell list, synthesis, scan replacement and stitching, floorplan, power grid, placement, a designed clk_core tree (trunk from the pin, 23 clock-gate copies, 35 regional taps, the tree builder only below them, an early SRAM leaf from the trunk), routing, fill, and a routed-database repair (`make eco`) in two sessions that reads the sign-off extraction corners and the kit's own cell Liberty, copies clock drivers over the fanout limit, buffers overloaded SRAM outputs, balances early clock branches and repairs slew, fanout, hold and setup.
- Flow against sign-off: the flow read its nominal extraction at both corners, which made it 0.32 ns optimistic on setup and 12 ps on hold (runs/correlation_3705652.rst); it now gives sign-off's setup to the picosecond, and the worst hold within 3 ps (runs stock-ba6ff64 and final-ca6cca3; on the final database its slow-corner hold reads 23 ps better than sign-off's).
- Hold in shift mode: the worst hold (+0.017 ns in run final-54344b0, a scan-data path into the core reset synchronizer, the same in func) came from the nominal fast-corner extraction and from the repair's own buffers timed without wires; with the two-round repair it is +0.076 ns in both modes.
- The hand-off views (`make views`: database, GDS, netlist, abstract, SPEF, SDC by mode and corner, Liberty at slow, typical and fast, hand-off report) and their checks (`make check-views`, `make test-views`, runs/views_3705652.rst).
- The whole sign-off run final-ca6cca3, every check in both modes: SIGNOFF PASS.
- Release 1.0 (commit e5f1b7a): clean-checkout `make signoff` and `signoff run --release`, both SIGNOFF PASS (runs/release_1.0.rst).
- Crossing bound: paths into every synchronizer are bounded at half a core period, so the bits of a Gray count arrive within half a period of each other (design review K5).

Open:
- The kit's density rules are not part of the sign-off run, and the GDS carries no density fill. On the final database they fail on the global minimum of Activ (31.2% against 35%), Metal1 to Metal5 (10.7 to 25.3% against 35%), TopMetal1 and TopMetal2 and on the 800 um windows of Metal1 to Metal5, with no layer over its maximum (run density-ca6cca3, runs/density_ca6cca3.rst). They are left to the chip's fill step (doc/integration.rst).
- Sign-off and the flow read the platform's cell Liberty (revision 0.1.3); the kit ships revision 0.1.4, whose tables differ for 81 cells. The block meets both (on the final database +0.118 ns of setup at slow and +0.030 ns of hold at fast with the kit's, `make check-views`), but sign-off times only the platform's revision, and the hand-off names it.
- Two mutants survive: the first stage of `u_out.u_sync_link_reset` without reset, which differs only in the first cycle after a core reset, when the FIFO write and drop are both masked; and `u_cic.ram_read` without reset, which adds one SRAM read in the first cycle of a core reset whose data is never captured. Neither changes a port under any legal input.
- 190 control flops (counters, pointers, flags) hold under an enable multiplexer instead of a clock gate; they are listed with that reason.

Weaknesses:
- The designed tree alone misses the spread bound on routed wires (0.550 ns at slow, run tree-3); the routed-database balance brings it to 0.403 ns with 45 buffers. Its delay model is fitted on this placement, and near branches are slowed by 281 feeder buffers to keep the SRAM lead.
- The designed tree draws more clock power than the stock tree (20.2 against 18.9 mW, 51.0 against 49.7 mW in all, run final-ca6cca3), because 281 feeder buffers keep the near branches late enough for the SRAM lead.
- A trunk node of the tree script can carry nine loads; the repair stage copies the driver, but the script itself does not share feeder stages yet.
- The fast-corner SRAM lead on the flops' mean is 0.486 ns, against a need of 0.34 to 0.43 ns per pin; hold at every SRAM pin is judged by sign-off, and no hold buffer sits at an SRAM input.

## Use

The tools that the project needs are on the machine: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.
`make model` also needs Rumur (Debian package `rumur`).

The test command is `make ci`.
It runs the cell-list test, `signoff run signoff/beardfish_dec.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check, and ends with a pass and fail count.
CI runs it through `.ci/run`.

`make signoff` rebuilds everything from a clean checkout to GDS (synthesis to routing, then `make eco`), runs the whole `signoff run signoff/beardfish_dec.toml`, then the project's own checks and tests, and writes the hand-off views.
It took 1 h 57 min on this machine from a clean clone on eight threads (release 1.0): 29 min for the flow to the base GDS, 30 min for the two repair rounds, 46 min for the whole sign-off run, and 11 min for the project's checks and the views.
The flow builds the variants base and eco in build/flow, which the sign-off configuration reads; `-D flow=NAME -D final=NAME` makes it read another pair, as `make FLOW_VARIANT=NAME` and `make eco FINAL_VARIANT=NAME` build them.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow up to that stage, in build/flow; a stage is redone when its inputs' content changes |
| `make eco` | repair of the routed database in two rounds at the sign-off extraction corners, its final report and GDS (variant eco) |
| `make views`, `check-views`, `test-views` | the hand-off views in build/views, their checks against sign-off and the database, and the checks on bad inputs |
| `make unit-count` | cells by unit, from the flow's synthesis with the hierarchy kept |
| `make check-final` | excluded cells, hold-buffer share, outline, clock gating, skew and SRAM clock lead on the final database |
| `make scan-shift-sim`, `make reset-x-sim` | scan flush through every chain, and the four-state reset simulation |
| `make check-floorplan` | the placed database against the floorplan and scan targets |
| `make power-sources` | the drop analysis's feed points from the final database |
| `make report-place-timing` | slow and fast timing of the placed database with estimated wires |
| `make model` | the Rumur protocol models |

`build/` may be a link to a folder elsewhere, and every result rebuilds from the committed files.
