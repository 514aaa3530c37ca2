# Beardfish-DEC

Beardfish-DEC is the decimation and corner-turn engine of a distributed acoustic sensing interrogator.
It takes one 16-bit phase sample per core cycle from the phase demodulator, runs a 32-tap polyphase FIR (decimating by 4 in space), a three-stage CIC (decimating by 4 in slow time) and a 12-tap droop compensator (decimating by 2), turns the result into 16-sample channel bursts in four SRAM banks, and sends the bursts to the host-link packetizer on the link clock.
It is one flat block, `beardfish_dec`, on IHP SG13G2 at 103 MHz with nine RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs, built with OpenROAD-flow-scripts and the project's own Tcl hooks on a restricted cell list.

![Placed layout, run place-193e379](runs/place.png)

The block is **not signed off**.
It has a full-size RTL that passes its testbench and mutants, a placed database that meets setup timing with estimated wires, and a clock tree with an early SRAM branch that misses setup by 0.129 ns after hold repair.
A first routed pass has no router or antenna violations and a GDS, but the whole sign-off run has not been made.

## Targets and results

Figures come from the runs named, at the commit given.
Placement figures use wires estimated from placement and ideal clocks, so they are not sign-off figures.

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 9.708 ns at slow, 1.08 V, 125 C | WNS +0.377 ns at placement; -0.129 ns after the clock tree and hold repair; +0.80 ns after routing in the flow's own report (not sign-off) | place-193e379; cts-995840b; route-80436c9 |
| link clock | 16 ns, asynchronous | constrained, crossings bounded; not timed after routing | early sign-off, 193e379 |
| size | about 31,000 cells, N_LANES 9 to 12 | N_LANES = 9: 41,432 cells, 34,283 without ABC buffers | trial-9, b0bf8e8 |
| memories | nine 1024x64 SRAMs | nine, placed as planned | place-193e379 |
| throughput | 4,096-position shot in at most 4,112 cycles | 4,096 cycles | bench `test=workload`, 32777f1 |
| state-write latency | at most 12 cycles | 10 cycles | bench, 32777f1 |
| utilization | 53% | 52.92% at placement | place-193e379 |
| outline | 1.5:1, long side east-west | 2,965.44 x 1,976.94 um core | place-193e379 |
| pin sides, macro orientation, keep-outs, routing layers | as planned | 114 of 114 floorplan items pass | place-193e379 |
| scan | eight chains within 10% | eight chains, stitched after placement, within 10% | place-193e379 |
| stream budgets | 6.3 ns and 7.2 ns | in the SDC, early sign-off sdc 23 of 23 | place-193e379 |
| cell list | no excluded cell | list derived at build time and bound to synthesis and repair; final netlist not checked yet | open |
| hold buffers | under 8% of cell area | 2,140 buffers, 1.86% of cell area after the clock tree | cts-995840b, 995840b |
| transition, fanout | 1.5 ns, 20 | 15 slew misses of up to 0.06 ns in the flow's final report | route-80436c9 |
| static IR drop | within 3% per rail | not run | open |
| testbench | self-checking, from the specification | 11 of 11 runs pass | signoff bench, 32777f1 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; survivors listed below | signoff mutants, 32777f1 |

## Closed and open

Closed:
- The specification (doc/plan.rst), the interface (doc/interface.rst) and the review table (doc/design_review.rst).
- Full-size RTL with N_LANES = 9, a bit-exact reference model and an independent self-checking testbench (11 runs, design and bench checks pass).
- Protocol models of the corner-turn release and the FIFO restart (`make model`), which changed both rules.
- Cell list script, constraints for the func and shift modes, floorplan, power grid, scan replacement and stitching, placement, the floorplan check, and a clock tree whose SRAM branch runs 1.8 to 2.5 ns early (review finding B2).

Open:
- Setup after the clock tree: -0.129 ns inside compensator lane 0, where a gated launch clock arrives 0.71 ns after the ungated capture clock (runs/cts_995840b.rst).
- A whole sign-off run in both modes on the routed database, an ECO stage for the last hold and slew misses, and RTL freeze.
- The project's own scripts for the final netlist: excluded cells and drive-1 clock buffers, hold-buffer share, clock-gating coverage, skew per clock, scan shift simulation and the four-state reset simulation.
- Coverage is not yet measured (due from RTL freeze), and RTL freeze is not declared.
- Three mutants survive: the first stage of `u_out.u_sync_link_reset` without reset, the first stage of `u_rst_sync_fifo` stuck at 1, and `u_cic.ram_read` without reset. Each shifts an internal reset by about a cycle or drives a read that nothing uses, and no port-level test has caught them yet.
- Control counters and flags with reset use enable multiplexers rather than clock gates, which the gating report will have to list.
- The first stage of the core reset synchronizer also feeds the `s_axis_tready` register, so that ready can rise in the first cycle after reset; the crossing check may flag it.

## Use

The tools that the project needs are on the machine: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.
`make model` also needs Rumur (Debian package `rumur`).

The test command is `make ci`.
It runs the cell-list test, `signoff run signoff/beardfish_dec.toml --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check, and ends with a pass and fail count.
CI runs it through `.ci/run`.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts` | the flow up to that stage, in build/flow |
| `make report-place-timing` | slow and fast timing of the placed database with estimated wires |
| `make check-floorplan` | the placed database against the floorplan and scan targets |
| `make model` | the Rumur protocol models |

`build/` may be a link to a folder elsewhere, and every result rebuilds from the committed files.
