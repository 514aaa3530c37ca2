Design review
=============

The plan was reviewed against the requirements before any design work, by readers who had no part in writing it.
Each of them worked concrete cases through the plan and reported only faults with a failing case.
A second reading of the plan later added cases R1 to R5.
The table keeps every finding with its fix and the testbench run or flow run that covers it.
Testbench runs are named by their plusargs (``test=...``).

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - At P = 4,096 and 24 kHz about 195 idle cycles follow x[4095]. Lanes that hold while no sample is accepted keep channel 1,023's last product in the multiplier until the next shot, or forever at the end of the stream.
     - high
     - Only operand issue and the channel and tap counters wait for a sample. Products, accumulations, the CIC hand-off and the CIC pipeline drain with valid bits.
     - ``test=gaps``: ``state_write_latency`` with idle cycles, another shot and the end of the stream after the last sample
   * - O2
     - In the causal schedule each lane multiplies the newest sample, so taps 1 to 31 of a 32-sample delay line are never read, and a direct form breaks the 12-cycle limit.
     - medium
     - Broadcast (polyphase) form: one broadcast register, a 32-entry coefficient ring read at fixed positions, no delay line.
     - every run, bit-exact against the model
   * - O3
     - At P = 256 a release rule per row waits for channels that are never written and deadlocks after about 144 shots.
     - medium
     - Each write checks its own slot and waits only while it holds an unread sample of a channel below C. Frame g-2 must also be fully read, because slots of channels at or above C can hold an older frame's sample.
     - ``test=small``: P = 256 past the first frame change and past the rotation period of 7 frames
   * - O4
     - With the channel in 10 header bits, a 6-bit shot count steps by 128 modulo 64 and never changes.
     - medium
     - The channel moves to ``m_axis_tdest``, and the header carries the shot count modulo 65,536.
     - every run: header and ``m_axis_tdest`` checked on every burst
   * - O5
     - Under rotation no two samples of a burst share a 64-bit word, so bursts cannot be read by word.
     - note
     - Bank = XOR of the seven 2-bit address digits, four samples of a burst in each bank, one 16-bit sample per bank per cycle.
     - ``test=small`` and ``test=workload``, all rotation phases

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - At P = 256 and 24 kHz about 4,036 idle cycles follow each shot, so lanes that hold with the stream break the 12-cycle limit.
     - high
     - As O1.
     - ``test=gaps``
   * - L2
     - ``rst_core_n`` alone with beat 6 of a burst waiting on a low ``m_axis_tready``: the link side was emptied by the reset copy, and ``m_axis_tvalid`` fell without a handshake.
     - medium
     - Packet-mode FIFO. The link side finishes the burst in flight, then discards the bursts it has not started and acknowledges a restart request.
     - ``test=rst_core``
   * - L3
     - With two compensator lanes a pass at P = 4,096 runs into the next shot, and taps loaded at that shot start gave one row two filters.
     - medium
     - The compensator taps load with the first sample of each shot with s mod 8 = 7, which waits until the previous pass's last multiply.
     - ``test=config``: new compensator taps sent during a comb shot
   * - L4
     - A 32-tap packet cut short after 20 words, or split by a shot start, left 20 new and 12 old taps in use.
     - medium
     - Staging registers. A group moves to its shadow only after a well-formed packet, and a malformed one sets a flag.
     - ``test=config``: short packet, missing tlast, unknown group, packet interleaved with a shot start
   * - L5
     - After a change of P the new sequence's first row overwrote slots of a frame that the link had not read.
     - medium
     - The new sequence's first write waits until every complete frame of the old sequence has been read.
     - ``test=pchange``: a change of P with frames unread under backpressure
   * - L6
     - A rule against every drive-1 cell on clock nets would reject the clock gates.
     - low
     - The rule names sg13g2_buf_1 and sg13g2_inv_1 only.
     - ``make test-cell-list``; the clock-net check of the final netlist is not written yet

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - With ``m_axis_tready`` low for about 16 shots the corner-turn fills, jobs wait, the CIC waits and the input stops. Lanes that advance only on accepted samples could then never finish the waiting jobs.
     - high
     - Compensator lanes advance every cycle. A job copies its history when it reads it, so the CIC waits only for that read. The stage budget places the history write in cycle 11.
     - ``test=backpressure``: long stall until ``s_axis_tready`` falls, then recovery without loss
   * - B2
     - The SRAM inputs need 0.9 to 1.05 ns of hold at the slow corner against about 0.3 ns of clock-to-output, which would take the whole 8% hold-buffer share in buffers.
     - medium
     - All nine SRAM clock pins sit on an early branch of the core tree, at least 0.8 ns ahead of their flops.
     - run final-54344b0 (runs/): SRAM clocks at least 2.09 ns ahead of the flops' mean at the slow corner and 0.88 ns at the fast corner, no hold buffer at an SRAM input, 2,851 hold buffers in all (2.44% of cell area), and sign-off hold met at every corner
   * - B3
     - 0.70 mm2 of final standard cells leaves 8 to 9 um2 per cell besides the flops, less than the arithmetic needs.
     - medium
     - The estimate is 0.80 mm2, and the core is derived again from the first full pass at RTL freeze.
     - first full pass pass1-a7b42c6 (runs/): 820,601 um2 of standard cells after the clock tree, and the frozen core of 3,007.68 x 2,003.40 um derived from it; 849,803 um2 and 53.53% utilization in run final-54344b0

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A write pointer published only at burst ends jumps by 17. From 8 to 25 its Gray code changes three bits, and a sample taken while they settle reads 7, so the FIFO looks empty with a beat still waiting.
     - high
     - A Gray count of completed bursts crosses instead, one step per burst.
     - assertion on the published count in the RTL, ``test=backpressure``
   * - R2
     - After a core reset the cleared write pointer and the reset copy crossed separately, so the link side could read 17 stale words, and a burst stalled after five beats could be overwritten from entry 0.
     - high
     - A core reset leaves the published count and pointer unchanged. The core side raises a restart request and writes nothing until the link side acknowledges at its burst boundary.
     - ``test=rst_core``: core reset with the FIFO empty and with a burst stalled mid-way
   * - R3
     - With the corner-turn full, channel j's history write waits, but the samples completing channels j+1 and j+2 were already accepted, and the draining pipeline had nowhere to keep them.
     - high
     - On a comb shot, ``s_axis_tready`` falls before the sample that completes channel j is taken, until the running pass has read channel j's history, so nothing after the input waits.
     - ``test=backpressure``
   * - R4
     - A change of P waited for the end of the running compensator pass, which depends on N_LANES and link stalls, so shots of the new length were processed with the old P.
     - medium
     - P applies at the next shot start. The running pass keeps its own channel count, history slot position and fill count.
     - ``test=pchange``
   * - R5
     - An asynchronously asserted core reset can clear the FIFO's write address and write enable at different times and overwrite a word that must survive the reset.
     - medium
     - The core reset is asserted through its synchronizer, so its clears leave a clk_core edge. Sign-off times their release; ``make reset-paths`` times their assertion into the FIFO's clock-gate enables with the clear arcs on, which sign-off leaves off (see L4).
     - recovery and removal timing of the core reset net; ``make reset-paths``; ``test=rst_core``

Clock tree
----------

The designed clk_core tree changed the clock plan, so its section of the specification was read again by a reader who had no part in it, with only the requirements and that section.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The spread budget added the half widths of the 0.1 ns tap steps and the gate-model error (0.05 + 0.09 + 0.15 = 0.30 ns), left out the rounding of each tap's lead, the trunk model's error of about 0.05 ns a stage and the feed wire to a tap, and so can exceed 0.485 ns at slow (a sampled model of 162 trees gave 20 to 47% of placements over the bound). Nothing in the designed tree corrected the spread once the wires were known.
     - high
     - The specification gives the budget with full widths. The routed-database balance stage stays behind the designed tree and delays early branches until the slow spread is inside 0.44 ns, and the second repair round and ``make check-final`` time its new nets extracted.
     - run final-ca6cca3: 0.550 ns at slow before the balance (run tree-3), 45 balance buffers, 0.403 ns at slow and 0.202 ns at fast after it (``make check-final``)
   * - K2
     - The SRAM lead is defined on the flops' mean, while hold is checked flop by flop. With 0.15 ns of fast spread, the earliest flops driving u_cmp_ram2 lead it by about 0.39 ns, under the 0.43 ns that the fast Liberty's 0.36 to 0.41 ns of A_DIN and A_BM hold asks without common-path credit. At slow, 0.8 ns of lead plus 0.30 ns of clock-to-output just covers 1.05 ns of hold with no derate.
     - medium
     - The SRAM inputs' hold is judged at every pin and corner by sign-off and repaired by the flow, and the hold-buffer report gives the buffers at SRAM inputs, which must stay at none. The specification states the per-pin need (0.34 ns at fast and 0.85 ns at slow with common-path credit) and keeps the lead on the mean as a planning figure.
     - run final-ca6cca3: sign-off hold met at every corner in both modes, no hold buffer at an SRAM input, lead 1.124 ns at slow and 0.486 ns at fast on the mean
   * - K3
     - Feeding each tap group through a chain of its own extra stages could need about 650 sg13g2_buf_16 and put more than eight loads on a trunk node.
     - medium
     - The chains came to 281 feeders, but the fanout case happened: the first whole run on tree-3 failed sign-off's fanout limit on one trunk node (clock_trunk_5, eight feeders and the next trunk stage). The routed-database stage now copies any clock driver with more than eight loads onto the same input and moves the farthest loads to the copy (flow/eco_limits.tcl). Sharing the first stages of the feeder chains in the tree script is left for its next revision.
     - run tree-3: 2,165 clock buffers (98,008 um2) against 2,225 (95,751 um2) in the stock tree; sign-off electrical in run final-ca6cca3 (one driver copied)
   * - K4
     - The trunk spacing formula took the buffer's output pin as 19 fF and left out its intrinsic delay; the stage that is fastest per micron is about 1.1 to 1.3 mm of Metal5, so 500 um costs about 20% more trunk delay.
     - low
     - The specification gives the delay optimum and keeps 500 and 400 um for tap nodes and sharp edges, with the stage cost measured on routed wires and clock nets held to Metal4 and Metal5.
     - runs tree-2 and tree-3
   * - K5
     - The crossing bound (``set_max_delay -ignore_clock_latency`` of one core period) does not by itself keep the Gray count's bits within one period of each other, since one bit may take 0.35 ns and another nearly 9.7 ns.
     - low
     - The bound into every synchronizer is now half a core period (4.854 ns), so the bits of one count arrive within half a period of each other. The FIFO words keep one core period. Timed on the database of run final-ca6cca3 with the new constraints, the synchronizer paths take 0.32 to 0.58 ns at slow (3.85 ns of slack or more).
     - sign-off crossings and timing of the release run (runs/release_1.0.rst)
   * - K6
     - A clock gate is a drive-1 cell and meets 150 ps of slew at typical only up to about 35 fF, so a copied gate driving eight spread flops directly would reach about 0.45 ns.
     - note
     - Every gated net is in the tree builder's list, so each gate drives a short net to its first buffer.
     - sign-off clocks (clock-pin slew at typical) in run final-ca6cca3
   * - K7
     - A scan hop from a clk_link flop into a clk_core flop would be about 2.3 ns short of hold at slow with the trees' insertion delays, and lockup latches are barred.
     - note
     - Scan stitching keeps the clk_link flops at the tail of chain 7, so the only hop goes from clk_core into clk_link, which has about 2 ns of hold margin.
     - sign-off hold in shift mode, ``make scan-shift-sim`` in run final-ca6cca3
   * - K8
     - The 23 copied clock gates have no counterpart in the RTL, which an equivalence check that matches state elements may report.
     - note
     - A copy takes the original's enable, test enable and clock and drives a subset of its flops. Sign-off proves each register's clock, including its gate, against the synthesized netlist.
     - sign-off equiv in run final-ca6cca3

Clock tree sizing
-----------------

Release 1.1 sized the clock buffers by load and counted the tap feeders from timing, so the changed sections of the specification (Core clock tree, Buffer sizes and feeders, SRAM clock) were read again by a reader who had no part in the change, with only the requirements and those sections.
The spread bound and the SRAM lead rule did not change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The 1.15 ns SRAM lead was set on each tap's latest flop, with late-derated arrivals, while the specification states it on the flops' mean. With the mean about 0.1 ns below the latest flop, the lead on the mean comes to about 1.0 ns at slow and 0.41 ns at fast, short of the 0.44 ns that the fast hold time of u_cmp_ram2 asks for, which would put hold buffers at SRAM inputs.
     - medium
     - When the feeder counts settle, the lead is measured on the flops' mean against the latest SRAM pin, and a short lead raises the target by the difference.
     - tree-4f (lead 1.173 ns at slow on the mean); ``make check-final`` and sign-off hold in run final-f8ab5f1
   * - P2
     - The taps were first timed with every trunk node driving the wires to its taps. The first feeder takes that wire off the node and speeds it up, so each tap's measured stage delay also held the node's speed-up, the counts swung between rounds, and the last round was never timed.
     - medium
     - Every tap starts on one feeder, each count is corrected from the stage delay measured over its own last change, the target follows a tap on one feeder that has become later, and the taps are timed again after the last round, after legalizing the feeders and after the repair.
     - tree-4f: counts settled in five rounds, every tap within -0.040 to +0.072 ns of the target
   * - P3
     - A feeder stage is about 0.10 ns at slow (sg13g2_buf_2 into sg13g2_buf_2 over 8 um), not the 0.12 ns stated, and the first count was taken with 0.15 ns, so the first round gave about two thirds of the delay wanted.
     - low
     - 0.10 ns in the specification and as the script's first guess. The feeders shrink from slow to fast by 0.43 rather than 0.445, which sign-off's hold check at every SRAM pin covers.
     - tree-4f
   * - P4
     - The fanout repair copied a clock driver once, onto its input net, which could then be over eight loads itself, for example a feed net that carries the next trunk stage, two SRAM leaves and six taps.
     - low
     - The copy pass repeats until no clock net is over eight loads.
     - repair log and sign-off electrical in run final-f8ab5f1
   * - P5
     - The estimate of clock wires on Metal4 and Metal5 takes the platform's layer values at every corner, about 11% below the slow corner's capacitance.
     - note
     - None needed: the estimate only sets sizes and feeder counts. The routed database is timed at the extracted slow and fast corners, where the balance stage and sign-off judge the spread and the lead.
     - run final-f8ab5f1

Spare cells and metal-only ECOs
-------------------------------

Release 1.2 added spare cells and a metal-only ECO procedure, so the new section of the specification and the ECO stage (flow/spares.tcl, flow/eco_metal.tcl, the rehearsal patch and its sign-off configuration) were read by a reader who had no part in them, with only the requirements, that section and those files.
The reader queried the placed database with spares and timed cells from the Liberty, and reported S1 to S8.
S9 to S12 are the other cases that the reading was asked to work through, where it found no fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Every spare gate and tie net is dont_touch, and the ECO stage did not clear it, so the rehearsal's first move (spare_c0r3b_dff_0/D off its tie) stopped with ODB-0372, and every patch would.
     - high
     - The stage clears dont_touch on the spares and tie nets before the patch and sets it again on the unused spares and the tie nets after it.
     - run eco-rehearsal (make eco-metal ECO=rehearsal)
   * - S2
     - The reset net of u_cic.stat_shot_done (8 loads) would take the new flop's reset as a ninth load, over Liberty's fanout limit; 101 of 209 reset nets and 528 of 973 scan-enable nets already carry 8.
     - medium
     - A new flop takes its clock and reset from a net with room in the same buffer tree (eco_tree_net), and the stage stops on any touched net over 8 loads.
     - run eco-rehearsal: reset on net17051 (4 loads); sign-off electrical of the rehearsal
   * - S3
     - The reach assumes a NAND2 drives each route: an sg13g2_o21ai_1 driving 500 um gives 1.5 ns of slew at its pin, and 97 fF of new route on a design flop's output slows it from 0.30 to 0.71 ns for its other loads.
     - medium
     - The specification sends routes over about 200 um through the cluster's buffers, and the stage extracts and times the patched database and stops on any setup or hold miss.
     - run eco-rehearsal (patched slack reported by the stage and by sign-off slack)
   * - S4
     - 20% of the control registers have less than 2.0 ns of slack, for which the reach shrinks (236 um at 1.0 ns, 76 um at 0.5 ns), and six u_ctrn flops near (660, 368) um have only one cluster within 500 um.
     - medium
     - The specification states the shorter reach and the fallbacks (a nearer cluster, an added register stage, or new base layers), and make check-final prints how many flops have one, two or three clusters in reach.
     - make check-spares (6 flops with one cluster, 262 with two, 5,711 with three or more)
   * - S5
     - The clock leaf was chosen by distance alone, without a limit; a leaf driven 100 um away slows its flops by about 43 ps against 47 ps left under the spread bound, and the whole leaf is routed again.
     - medium
     - The leaf is taken from the register's own clock tree, with room, driven within 100 um and closest in arrival, or else the nearest; sign-off of the ECO judges the spread and slack again.
     - run eco-rehearsal: the output register's own leaf (arrival offset 0), driven 128 um away, no leaf with room within 100 um
   * - S6
     - No diode may be added, and a route of about 226 um of Metal2 or Metal3 into a flop's data pin reaches the antenna ratio of 200, but the stage only warned.
     - medium
     - The stage repairs with jumpers only (repair_antennas -jumper_only) and stops if any violation remains.
     - run eco-rehearsal (0 antenna violations) and its sign-off antenna check
   * - S7
     - The reach is Manhattan and does not see the SRAM rows: 15 flops near (1,930, 1,220) um are 475 to 500 um from spare_c5r2a but about 1,000 um from it by route.
     - low
     - The specification says so; those flops have nearer clusters on their own side.
     - make check-spares
   * - S8
     - The specification called every spare gate dont_touch, while the clock gates are not, and gave the spare share against the area before the clock tree.
     - note
     - Text corrected: the combinational spares and tie nets are dont_touch, the flops and clock gates are not; 1.85% of the final cell area.
     - make check-spares on the final database
   * - S9
     - A tie that cannot be cut without touching a neighbour: each tie drives at most eight inputs of its own cluster on Metal2 and above, so freeing an input removes a branch of that tie net and its Via1, and nothing else.
     - none found
     - None needed.
     - run eco-rehearsal: three tie nets rerouted, no other net changed (scripts/eco_masks.py)
   * - S10
     - A hold fix in metal only, with delay cells excluded: a spare sg13g2_buf_2 adds about 0.05 ns at fast (0.11 ns at slow, which setup pays), so one cluster's three buffers and an inverter pair give about 0.2 ns.
     - none found
     - None needed; the integration notes give the figures, and a longer fix draws on a second cluster or on the detour's wire.
     - OpenSTA on the fast and slow Liberty (runs/eco_rehearsal.rst)
   * - S11
     - Scan after a spare flop is used: the flop stays outside the chains unless the patch threads it in, which adds one flop to a chain of 747 (0.13%, inside the 10% balance) and changes only metal.
     - none found
     - None needed; a fix that leaves the flop outside the chains must state the untested faults.
     - run eco-rehearsal (the rehearsal leaves its flop outside)
   * - S12
     - Fill that covers a spare's pins: filler cells fill only empty sites, the stage's fill added no cell, and the block carries no metal fill.
     - none found
     - None needed; the chip's metal fill must be run again after a fix (integration notes).
     - run eco-rehearsal (261,002 cells before and after fill)

Start-up marker
---------------

Release 1.3 changes the function (bit 15 of the burst header marks the first frame of a sequence) and makes the change in metal on release 1.2's base layers.
The change request, the RTL diff, the metal patch (eco/marker/patch.tcl with flow/eco_metal.tcl), the testbench diff and the sign-off reports of the patched database were read by a reader who had no part in them, with the requirements and the plan.
The reader worked each case below through the RTL and the databases, drove rtl/ with a directed harness of its own in Verilator, timed the touched nets and compared the GDS of the patched and the base database by XOR.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The first patched database carried 421 of the 422 untouched clock nets with every wire segment marked TAPER, because the router writes back the nets whose non-default rule was taken off while it routed; the masks were unchanged, but sign-off's [frozen] check failed layer/Metal5 with 232 changes, and scripts/eco_masks.py, which compares shapes, did not see it.
     - high
     - The ECO stage keeps a copy of each such net's wire and puts it back after routing, and stops if any untouched net's wire differs from the base (the router's output is compared with a note taken before routing).
     - run eco-marker (sign-off frozen 11 of 11, nets_rerouted 2); GDS XOR of the patched and base layouts: no difference on Via4, Metal5 or TopVia1
   * - H2
     - A core reset during row 15 of frame 0 (P = 256, reset at the 8th header) lets 8 bursts of the incomplete frame 0 leave, all marked, while the interface said that such a sequence sends no burst and that no output appears before a complete frame exists.
     - low
     - The interface now says that only a change of P stops an incomplete frame 0, that a burst leaves once row 15 of its channel is written, and that bursts released before a core reset stay marked.
     - the reader's harness; no named testbench case (listed under weaknesses)
   * - H3
     - ``make eco-metal`` did not check its base, and the build folder's variant eco held release 1.0's database (a720bf6d...), so a hand run with the default base would have patched the wrong database and still passed [frozen], whose start is the same variant. ``make eco-rtl`` only printed that the release's patched RTL differed from rtl/.
     - low
     - ``make eco-metal`` depends on ``make check-base``, which stops unless the base has release 1.2's SHA-256, and ``make eco-rtl`` stops when the release's patched copy differs from rtl/.
     - ``make check-base`` passes on release 1.2's database and fails on release 1.0's
   * - H4
     - ``u_ctrn.g_shot[1].shot[15]`` is always written with 0 and has no reset; sign-off's rtl check rests it on random runs of 20,000 cycles, which never reach frame 1 (at least 34,560 cycles).
     - low
     - None in the design. The point is proved by equiv against the resynthesized RTL and checked by the testbench (448 unmarked bursts in test=small) and by ``make bench-wrap``.
     - sign-off equiv (every register proved), bench, ``make bench-wrap``
   * - H5
     - Registers that the new RTL removes but the base keeps: bit 15 of the shot count and its copies (``shot_count[15]``, ``context_shot[15]`` and ``[31]``, ``out_shot[15]`` and ``[31]``, ``word_shot[15]``).
     - none
     - They feed only each other and scan data pins, so nothing sees them with scan_en at 0, and equivalence is sound across them.
     - sign-off equiv (5,973 of 5,973 registers), rtl
   * - H6
     - Power-up and reset state of the frame header registers, which have no reset.
     - none
     - Every frame writes its header register at row 0, channel 0 before any of its bursts is read, so no stale marker can leave.
     - bench runs test=rst_core, test=rst_both; the reader's harness
   * - H7
     - New loads on the new-sequence net: 3 to 5 loads (limit 8), 24 to 53 fF, slew 0.141 to 0.282 ns at slow; its paths lose about 0.17 ns and keep +4.289 ns.
     - none
     - None needed.
     - sign-off electrical and slack of the patched database
   * - H8
     - Antennas on the new wires, and hold on the new short path from the new-sequence flop to the header flops.
     - none
     - No antenna violation; hold +0.243 and +0.246 ns at fast in both modes.
     - ECO stage (check_antennas), sign-off antenna and slack
   * - H9
     - Changes of P (first frame after each change, early ends, two quick changes, a change with frames waiting) and the count's wrap at 32,768 (33,100 shots).
     - none
     - The headers follow the specification in every case, and the testbench reaches every listed case.
     - bench test=pchange, test=rst_core, test=rst_link, ``make bench-wrap``; the reader's harness
   * - H10
     - Scan and spares: only flop data pins moved, no chain changed; all 1,088 spares are still tied and unused.
     - none
     - None needed.
     - ``make scan-shift-sim``, ``make check-spares``

Testbench checks changed in release 1.3
---------------------------------------

The lock holds the limits alone while the function changes, so the testbench changed with the model.
Every check of the release 1.2 testbench stays except the header's bit 15 and the count's width.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - change
     - reason
   * - expected header of every burst (main comparison, bursts that finish across a core reset, the search after a link reset)
     - the first-frame bit over the shot count modulo 32,768, in place of the count modulo 65,536
     - the function changed
   * - header comparison
     - bit 15 and bits 14:0 are compared as two fields, and failures print both
     - the same verdict as the 16-bit comparison, with a readable cause
   * - header beat (new)
     - every header beat is compared with the bursts that may come next, also on a burst that a link reset cuts short, which release 1.2 did not check
     - a marker on a cut burst was otherwise unchecked
   * - case counters (new)
     - test=pchange, test=rst_core and test=rst_link fail when a case that they are written for does not happen (first frames after a reset and after each change of P, early ends, two quick changes, a change with two frames waiting, core resets during frame 0's rows and bursts, link resets during its bursts)
     - a run that no longer reaches its case would pass silently
   * - start-up settling (new)
     - under a constant input, z[0] to z[5] lie below z[6] and z[7] to z[15] equal it, in every channel of test=pchange
     - shows the start-up count that the specification derives
   * - count wrap (new, outside the signed-off runs)
     - ``make bench-wrap`` runs 32,904 shots to the wrap at 32,768, with a watchdog of 120 ms for that run alone
     - a run to the wrap takes about 80 s, beyond the bench's time budget

Link reset
----------

Release 1.4 changes the link-reset path on the core side of the output FIFO (doc/plan.rst, Resets and Asynchronous FIFO) and is a new layout.
The RTL diff, the changed sections of the specification and of the interface were read by a reader who had no part in them, with the requirements and the plan.
The reader worked each case below cycle by cycle through the RTL, drove it with benches of its own in Verilator and Icarus (160 resets swept across traffic, 80 with random values forced into the synchronizers' first stages), and timed a small netlist in OpenSTA.
The FIFO model was brought to the reset's new steps and the output register at the same time, and found L3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The core copy of ``rst_link_n`` was asserted asynchronously and cleared the FIFO's core-side pointers and tokens at any phase of clk_core, and through logic alone they drive the write enable, the drop and the burst handshake that ``u_out.word_index`` and ``u_ctrn.burst_valid`` sample, which only the core reset clears. With the output stalled (burst A published, 16 words of burst B written, write index 16) a link reset could clear ``burst_valid`` and leave the index at 16, and the next burst was then written from word 16 and sent with 16 stale words and a stale channel, or dropped before it began.
     - high
     - The core copy is asserted through its two clk_core flops, so its clears leave a clk_core edge.
     - timed simulation of the routed netlist (``make link-reset-timed``); ``make reset-paths``; tests/cases/model/fifo_clear_in_write.m (``make test-model``)
   * - L2
     - With the FIFO empty and the link ready, a link reset one or two cycles before a burst's first write let the core side write two words into the cleared FIFO and then drop the burst, while the flag was judged only from the fill before the copy, so the burst was lost with flag 3 low.
     - medium
     - The flag is also set when a begun burst is dropped, and the fill is taken from the cycle before the copy's first stage takes the fall.
     - ``test=rst_link`` (resets swept around a burst's first write; 20 errors on release 1.3's RTL)
   * - L3
     - The link side returned the pointer of words loaded into the output register, so with the last beat of the last burst waiting for ``m_axis_tready`` the core side saw an empty FIFO, and a link reset lost that burst with flag 3 low. Release 1.3 had the same fault.
     - medium
     - The count that crosses to the core side steps when a beat is transferred or a word discarded, and a discard starts only with the output register empty.
     - model/fifo.m and tests/cases/model/fifo_load_counts.m (``make model``, ``make test-model``); ``test=rst_link`` (fails on the RTL before the fix)
   * - L4
     - Sign-off's timing leaves the arcs through a flop's clear pin off, so the paths from the copy's and the core reset's last stage through the registers that they clear were timed by no check, and the specification called them timed.
     - medium
     - ``make reset-paths`` times them with the clear arcs on at slow and fast, and fails if a synchronizer stage is cleared from its pin; the specification says what sign-off times and what it leaves to that check.
     - ``make reset-paths`` (fails on release 1.3's database)
   * - L5
     - A link reset whose fall comes within two clk_core edges after ``rst_core_n`` rises, with a burst on the bus, loses the burst that the link side was finishing across the core reset, and flag 3 stays clear, because the core reset clears the flag and its history.
     - low
     - None in the design: the core reset's clear of the flags stands, and the specification and the interface now say so.
     - ``test=rst_link`` (three points, fails on a copy whose flag history leaves reset set)
   * - L6
     - The testbench took a release of one or two clk_core edges between two link resets as unseen by the core side, which held for the asynchronous copy; the copy now follows the pin on clk_core edges, the write side runs for a cycle, and the second reset costs a third burst, which the testbench counted as an error.
     - high (testbench)
     - The testbench follows the specification: a release that a clk_core edge sees adds one burst to the loss.
     - ``test=rst_link``
   * - L7
     - The link side's read count and acknowledge are cleared at the pin's fall and may reach the core side one edge before the copy clears the core side.
     - none
     - One wrong ``space`` or token value in that cycle, and no wrong outcome: the flag reads the oldest history entry, and the words written then belong to bursts that the reset costs.
     - the reader's benches; model/fifo.m, whose core side may see both before the copy
   * - L8
     - Scan (a chain ending on a synchronizer's first stage), the four-state reset simulation (the copy's flops lost their asynchronous reset) and the 12-cycle state-write bound.
     - none
     - The copy's flops are excluded from chain ends by name and by their tied reset pins, resolve after two clk_core edges with both clocks running, and lie on no state-write path.
     - ``make scan-shift-sim``, ``make reset-x-sim``, bench ``state_write_latency``

Testbench checks changed in release 1.4
---------------------------------------

Every check of the release 1.3 testbench stays except the bound on bursts lost to a quick second link reset, which the change of the core copy's assertion moved.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - change
     - reason
   * - bursts lost to a quick second link reset
     - a release that at most 16 clk_core edges see adds one burst to the first reset's loss, where a release of two edges or fewer used to add none; with a header stalled the two resets cost exactly three bursts
     - the core copy follows the pin on clk_core edges (L6)
   * - hand-over sweep of test=rst_link
     - a sweep point that could cost a frame's last burst waits for the next frame
     - each quick double reset costs one more burst, and the case "first frames after a core reset" was no longer reached
   * - frames received
     - a frame counts as received at its last channel's burst
     - the paced shot of the new sweep empties the model's queue between bursts
   * - link resets around a burst's first write (new)
     - 21 resets from 10 cycles before to 10 after the first FIFO write of a burst, with the FIFO empty and ``m_axis_tready`` high: a lost burst must set flag 3 on exactly the sixth clk_core edge after the pin falls, an idle reset must leave it low, and a burst is lost exactly when its first write is on or before the fourth edge after the fall
     - L2
   * - link reset with the last beat waiting (new)
     - with the last beat of the only burst held in the output register by a low ``m_axis_tready``, flag 3 must rise on the sixth clk_core edge after the pin falls; any reset with a beat waiting now requires the flag, where it accepted either value unless a header had been stalled for 100 cycles
     - L3
   * - link reset soon after a core reset (new)
     - with a beat on the bus, a link reset that the first stage takes on the first or second clk_core edge after ``rst_core_n`` rises must leave flag 3 clear, and one taken on the fourth must set it on the sixth edge
     - L5
   * - reach of the new sweep (new)
     - fails unless the first-write cycle is measured from at least 22 bursts, at least one reset costs nothing, at least four cost a burst begun after the fall and at least one a burst begun before it
     - a run that no longer reaches its case would pass silently

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - With only the per-slot rule, a frame g write lands in a slot whose frame g-1 channel is at or above C, while the slot still holds an unread sample of frame g-2.
     - high
     - A write of frame g also waits until frame g-2 is fully read.
     - model/ctrn.m (``make model``), ``test=small``
   * - M2
     - A core reset between the request and the acknowledge of a level handshake lets the core side resume on the acknowledge of the old request, before the link side discards the old bursts.
     - medium
     - The restart is a one-bit token that the core side inverts in every reset and the link side copies into its acknowledge after the discard.
     - model/fifo.m (``make model``), ``test=rst_core``
   * - M3
     - With the read count returned when a beat is loaded into the output register, a link reset while the last beat of the last burst waits on a low ``m_axis_tready`` loses that burst while the core side sees an empty FIFO and leaves flag 3 clear.
     - medium
     - The count that crosses to the core side counts words finished, stepping on a transfer or a discard, and a discard starts only with the output register empty (L3).
     - model/fifo.m (``make model``); tests/cases/model/fifo_load_counts.m fails (``make test-model``)
