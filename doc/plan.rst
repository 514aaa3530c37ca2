Beardfish-DEC specification
===========================

Beardfish-DEC is the decimation and corner-turn engine of a distributed acoustic sensing interrogator.
It takes the phase demodulator's stream of unwrapped phase samples, one fiber position per core cycle, filters and decimates it in space and in slow time, turns the result into per-channel bursts and hands them to the host-link packetizer on the link clock.
It is one flat block, ``beardfish_dec``, implemented on IHP SG13G2 at 103 MHz with nine RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs and a restricted cell list.
The ports, configuration packets and status flags are specified in the interface description (doc/interface.rst covers what you see at the pins).
This document gives the arithmetic, the schedule, the memories, the clocks and resets, and the floorplan.

Units
-----

The estimates are the planning figures that the RTL was written against.
The counts are those of run units-3705652, which is ``make unit-count`` on the tree of commit 3705652 at N_LANES = 9, whose RTL (frozen at dfbf4fe) and synthesis settings are those of run final-54344b0.
It runs the flow's own synthesis with the same cell list and ABC settings, and keeps the hierarchy for the count only.
The planned size is the count without buffers and ties, rounded, because the flow removes the synthesis buffers before floorplanning and the sign-off size check counts cells the same way.

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - estimate
     - counted
     - counted without buffers and ties
     - planned
   * - dec_ingress
     - skid buffer with a registered ``s_axis_tready``, TDEST split, shot framing, broadcast register and coefficient ring, configuration staging and shadows, status flags
     - 4,000
     - 3,696
     - 3,420
     - 3,400
   * - dec_mac_array, N_LANES x dec_mac_lane
     - lane sequencer, 16 x 16 multipliers and 40-bit accumulators, result collection, FIR scaling
     - 20,000 (2,000 a lane)
     - 24,210 (2,411 a lane)
     - 23,182 (2,318 a lane)
     - 23,200 (2,320 a lane)
   * - dec_cic, dec_comp
     - CIC read-modify-write, compensator history, job issue and output scaling
     - 3,500
     - 4,100
     - 3,918
     - 3,900
   * - dec_ctrn, dec_out, dec_afifo
     - corner-turn, burst framing, asynchronous FIFO and link-side master
     - 3,500
     - 5,227 (dec_afifo 2,072)
     - 4,919 (dec_afifo 1,952)
     - 4,900
   * - dec_sram, dec_icg, dec_sync
     - wrappers of the SRAM, the clock gate and the FIFO synchronizers, counted in the units that hold them
     -
     - 207 (141 clock gates, 36 at the SRAMs, 30 flops)
     - 189
     -
   * - dec_rst_sync, top level
     - three reset synchronizers and the cells of the top module
     -
     - 30
     - 18
     -
   * - total
     -
     - 31,000
     - 37,263 by unit, 41,346 flat
     - 35,457 by unit, 34,171 flat
     - 34,200

The flat figures are those of run final-54344b0 (synth_cells and logic_cells), with 5,979 flops.
With the hierarchy kept, ABC sees smaller modules and adds 1,768 buffers instead of 7,173, while nothing is shared or simplified across a unit boundary, so the units without buffers add up to 1,286 cells and 14 flops more than the flat netlist.

The design is 10% over the estimate without buffers.
Most of the excess is in the MAC array, whose lanes come out 16% above their estimate.
The kit has no full- or half-adder cell, so every adder bit of the multipliers, accumulators and CIC registers is built from two- and three-input gates, and a lane holds 523 XOR and XNOR cells among its 2,318.
The cell list's ban on four-input gates and sg13g2_a221oi_1 adds to this, by an amount that was not measured.
The corner-turn and output row also holds the FIFO's 32 words of 16 bits in flops (512 of the 650 flops of dec_afifo) with their read multiplexer.
The flops (5,979) lie inside the planned 5,500 to 6,500, and scan replacement comes after synthesis, so it adds cell area but no cells to these counts.

Signal processing
-----------------

Every shot delivers P fiber positions x[0] to x[P-1], signed 16-bit, with P a multiple of 4 between 256 and 4,096.
A shot produces C = P/4 channels.
Three filters follow each other.

Spatial FIR
~~~~~~~~~~~

A 32-tap polyphase FIR decimates each shot by 4 in space.
It is causal, so the shot's last channel completes on the shot's last sample:

.. math::

   y[j] = \sum_{k=0}^{31} h[k] \, x[4j+3-k], \qquad j = 0 \ldots C-1,

with x[n] = 0 for n < 0.
The coefficients h[k] are signed 16-bit.
The sum is kept at full precision (37 bits, held in a 40-bit accumulator) and then scaled:

.. math::

   y_{16}[j] = \mathrm{sat}_{16}\left(\left\lfloor \frac{y[j] + r}{2^{s_f}} \right\rfloor\right), \qquad r = 2^{s_f-1} \text{ if } s_f > 0 \text{, else } 0,

where s_f is the FIR shift (0 to 31) and sat16 clamps to -32,768 and 32,767.
This is round-half-up on the discarded bits.

CIC in slow time
~~~~~~~~~~~~~~~~

Each channel j then passes a three-stage CIC filter with R = 4 and M = 1 across shots.
The integrators run on every shot.
The combs run on every fourth shot, the comb shot, which also produces the channel's output w.
The full-precision width is 16 + 3 log2(4) = 22 bits.
The state of a channel is pruned by Hogenauer's rule so that the three integrators and the three comb delays fit exactly 128 bits:

.. list-table:: CIC register widths
   :header-rows: 1

   * - register
     - bits
     - LSB weight
     - discarded LSBs
     - Hogenauer limit
   * - integrator I1
     - 22
     - 1
     - 0
     - 0
   * - integrator I2
     - 22
     - 1
     - 0
     - 1
   * - integrator I3
     - 21
     - 2
     - 1
     - 2
   * - comb delay D1
     - 21
     - 2
     - 1
     - 2
   * - comb delay D2
     - 21
     - 2
     - 1
     - 3
   * - comb delay D3
     - 21
     - 2
     - 1
     - 4

The limits were computed with Hogenauer's formula for a 16-bit output (the discarded variance of each stage no more than that of the output rounding, N = 3).
They would allow 12 bits to be discarded, and the design discards 4, which fills exactly 128 bits.
The only truncation is the LSB of I2' on its way into I3, because every later register works at an LSB weight of 2.
Its noise gain to the output is 24, so the pruning error has a standard deviation of 2.4 full-precision LSBs.
Its mean cancels in the combs (one integrator against three differences).
Both are far below one LSB of w at the CIC shift of 5 that gives unity DC gain.

All arithmetic wraps in two's complement at the register width.
With y the channel's scaled FIR output of the shot, the updates are (all operands signed):

.. code-block:: text

   I1' = (I1 + y)           mod 2^22
   I2' = (I2 + I1')         mod 2^22
   I3' = (I3 + (I2' >>> 1)) mod 2^21
   on a comb shot only:
     c1  = (I3' - D1) mod 2^21      D1' = I3'
     c2  = (c1  - D2) mod 2^21      D2' = c1
     v   = (c2  - D3) mod 2^21      D3' = c2

v is the CIC output with an LSB weight of 2, so its DC gain is 32.
It is scaled to the compensator's input width by the CIC shift s_c (0 to 15), with the rounding and saturation of the FIR:

.. math::

   w = \mathrm{sat}_{16}\left(\left\lfloor \frac{v + r}{2^{s_c}} \right\rfloor\right).

Droop compensator
~~~~~~~~~~~~~~~~~

A 12-tap FIR with signed 16-bit taps g[k] compensates the CIC droop and decimates by 2.
With w[q] the q-th CIC output of a channel:

.. math::

   z[m] = \mathrm{sat}_{16}\left(\left\lfloor \frac{\sum_{k=0}^{11} g[k] \, w[2m+1-k] + r}{2^{s_g}} \right\rfloor\right),

where s_g is the compensator shift (0 to 31) and w[q] = 0 for q < 0.
The full sum needs 36 bits and is held in a 40-bit accumulator.

Shot sequence and phases
~~~~~~~~~~~~~~~~~~~~~~~~

A sequence starts at reset and again at each change of P.
Within a sequence, shots are numbered s = 0, 1, 2 and so on.

.. list-table:: Phases within a sequence
   :header-rows: 1

   * - event
     - shots
     - index
   * - integrator update
     - every shot
     - s
   * - comb shot, CIC output w[q]
     - s mod 4 = 3
     - q = (s - 3)/4
   * - compensator output z[m]
     - comb shots with q odd (s mod 8 = 7)
     - m = (q - 1)/2
   * - corner-turn row
     - every compensator output
     - row r = m mod 16, frame f = m div 16

At s = 0 the integrators read as zero, and at s = 3 the comb delays read as zero, so the first shot of a sequence writes CIC state without reading it.
History slots that the sequence has not written read as zero.

The shot count is a 16-bit counter of shots started since the core reset, the first being 0.
It is not restarted by a change of P.
The header of every burst of frame f carries the shot count, modulo 32,768, of the comb shot that produced row 0 of that frame, which is the last input shot contributing to the burst's first sample (sequence shot s = 128 f + 7).
Bit 15 of the header is 1 on every burst of frame 0 and 0 on every other burst.
It is taken from the new-sequence flag that travels with the compensator's first output row of a sequence to the corner-turn, which keeps it with the frame's shot count.

Start-up response
~~~~~~~~~~~~~~~~~

At a sequence start the integrators, the comb delays and the history restart from zero, so every output whose window reaches back before shot s = 0 holds the filters' start-up response to the missing history.
The CIC's impulse response with R = 4, M = 1 and three stages is N (RM - 1) + 1 = 10 shots long, so w[q] is formed from the scaled FIR outputs of shots 4q - 6 to 4q + 3.
w[0] and w[1] reach before s = 0, and w[2] is the first complete CIC output.
z[m] is formed from w[2m - 10] to w[2m + 1], so it is complete when 2m - 10 is at least 2, which is from z[6] on.
z[0] to z[5] of every channel hold start-up, and z[6] (shot s = 55) is the first that depends on the sequence's own shots alone.
All six lie in frame 0 (z[0] to z[15]), so the first-frame bit of the header covers them, and frame 1 holds none.
With a constant input and positive taps the dropped LSB repeats every four shots and the combs cancel it, so the output settles exactly at z[6]: the testbench's run test=pchange checks in every channel that z[0] to z[5] lie below z[6] and that z[7] to z[15] equal it.
The LSB that the pruning drops from I2 on its way into I3 depends on the whole sequence, so z[6] and later carry the pruning error of the section CIC in slow time, as every output does, but no start-up response.

Lane schedule
-------------

The multiply-accumulate array has N_LANES lanes (9 to 12, 9 by default, and the block is built with 9).
Each lane is a signed 16 x 16 multiplier in two pipeline stages and a 40-bit accumulator.
Lanes 0 to 7 run the spatial FIR, and lanes 8 to N_LANES-1 run the compensator.

Spatial FIR in broadcast form
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every accepted sample x[n] is placed in one broadcast register that feeds lanes 0 to 7.
Lane l holds channel j (with j mod 8 = l) for the 32 samples n = 4j-28 to 4j+3 and multiplies x[n] by h[4j+3-n].
The coefficients circulate in a 32-entry ring that rotates by one position per accepted sample.
Entry p of the ring holds h[(p - n) mod 32] while x[n] is broadcast, so lane l reads the fixed entry p = 4l + 3 and needs no coefficient multiplexer.
The ring is loaded from the shadow taps (h[p] into entry p) with the shot's first sample.
A lane starts a new accumulation on the shot's first sample and on the sample after each of its channels completes.
Lane l completes a channel on every sample with n mod 32 = 4l + 3, which is one channel every 4 samples over the array, and the shot's last channel completes on the shot's last sample.
Accumulations of channels j >= C are abandoned at the next shot start.

Only operand issue and the channel and tap counters wait for an accepted sample.
Products, accumulations, the hand-off to the CIC and the CIC pipeline carry valid bits and drain on their own, with their clock gates open for them.
A shot therefore completes whatever follows it on the stream: idle cycles, another shot or nothing.

A shot with fewer than P positions (a start flag arrives early) is completed with zero samples, one per cycle, after the start sample has been accepted and while it waits in the input register, and the start sample sets the short-shot flag.
Positions beyond P are dropped and set the long-shot flag.
Samples before the first start flag after a reset are dropped without a flag.

Compensator jobs
~~~~~~~~~~~~~~~~

A job is one channel's output z[m].
It reads the channel's 12 history samples in one cycle, copies them into its lane's operand register and then makes 12 multiply-accumulates on that lane, one a cycle.
Jobs are issued in channel order, trailing the comb writes of the shot that triggers the pass (a pass is the C jobs of one z[m]).
A job is issued to any compensator lane whose operand register is free.
Because the history is copied, the next comb write to that channel waits only for the job's history read, never for its multiplies.
A pass therefore starts while its trigger shot is still arriving, and the bursts of a frame's first channels can leave before that shot's last sample has been taken.
Results leave the lanes one per cycle in the order the jobs were issued, which is channel order, and are scaled into a result queue of two words per compensator lane that feeds the corner-turn.
A lane cannot stop to wait for the corner-turn, so a job is issued only while the queue has room for its result, counting the results still in the lanes.
With two queue words per lane, one lane can start a job every 12 cycles while the corner-turn takes its words.
Compensator lanes advance every cycle, independent of the stream.

The compensator taps and shift load from their shadow with the first sample of each shot with s mod 8 = 7, which ends with the pass's trigger, and hold until the pass's last result has been scaled.
That first sample waits in the input register until the previous pass's last result has been scaled, so a pass never sees two sets of taps or two shifts.
The start sample of a shot cannot be foreseen, because it may end a short shot, so it is taken and then waits, and ``s_axis_tready`` falls once the skid register behind it is full.

With one compensator lane, a pass at P = 4,096 needs 12,288 lane cycles, and it must read its last history within four shots (at least 16,448 cycles at full rate), so the lane is 75% busy.
At P = 256 the figures are 768 against 1,088 cycles.

Flow control
~~~~~~~~~~~~

Backpressure is lossless.
A write that would overwrite data not yet consumed waits:

* a corner-turn write waits for the burst read that frees its slot,
* a job waits for room in the result queue, which waits for its corner-turn write,
* a comb shot's history write for channel j would wait for the job of the running pass that reads channel j.

The last of these would leave channels behind j with nowhere to wait, because the lane pipeline drains without stopping.
So the check is made earlier: on a comb shot, the sample that completes channel j (n = 4j+3) does not reach the broadcast register until the running pass has read channel j's history or no pass is running.
The check only concerns a pass triggered by an earlier shot, because the trigger shot's own pass trails its writes.
``s_axis_tready`` falls before such a sample is taken, whenever the next completing position of the shot is at most two positions ahead and its channel has not been read, because the skid buffer can hold two words.
A sample that waits therefore waits on the bus and not after its handshake, and the state-write latency stays within its bound under backpressure.
Only the zero samples that complete a short shot wait at the input of the broadcast register.
A pass reads its channels in order and never goes back, so a channel that passed the check finds its slot free when its write lands.
Nothing after the broadcast register ever waits.

A burst read never waits for a write.
The 4,112-cycle bound for a 4,096-position shot holds while ``m_axis_tready`` is high.

Pipeline and state-write latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A shot's last sample must reach its last state write (CIC state, and on a comb shot the history) within 12 cycles.
The channel's CIC state is read from its SRAMs ahead of its FIR result, so the read does not add to the path.
The read of channel j+1 is made two cycles after channel j's FIR result and the write of channel j four cycles after it, so the two never meet on the macros whatever the spacing of the samples.

.. list-table:: Stage budget from the last accepted sample
   :header-rows: 1

   * - stage
     - cycles
   * - input register (skid buffer)
     - 1
   * - broadcast register
     - 1
   * - multiplier
     - 2
   * - accumulator
     - 1
   * - FIR scaling
     - 1
   * - integrators
     - 2
   * - combs and CIC scaling
     - 2
   * - CIC state write, history write
     - 1
   * - total
     - 11

``stat_shot_done`` pulses for one cycle when the last write of the shot has landed.
The last writes land on the tenth clk_core edge after the last sample's handshake, and the pulse is high in the cycle after that edge.
The testbench prints the worst latency from the last sample's handshake to that pulse as ``FIGURE state_write_latency N``.
If the count ever exceeds 12, the first cycle to recover is the multiplier's second stage (a one-stage multiplier takes about 5.7 ns at the slow corner).

Memories
--------

All nine SRAMs are RM_IHPSG13_1P_1024x64_c2_bm_bist, single-ported, instantiated through the wrapper ``dec_sram``.
The wrapper ties A_DLY to 1 and the BIST inputs to 0, and forces the memory enable off while ``scan_en`` is high.
A read and a write never share a cycle on one macro.
Every read lands in a register at the macro's pin edge with no logic in between, because the clock-to-output is 7.27 to 7.41 ns at the slow corner.

.. list-table:: SRAM contents
   :header-rows: 1

   * - instances
     - contents
     - accesses
   * - u_cic_ram0, u_cic_ram1
     - CIC state of channel j at address j, 64 bits in each
     - 1 read and 1 write per channel per shot
   * - u_cmp_ram0, u_cmp_ram1, u_cmp_ram2
     - compensator history at address j, 12 slots of 16 bits; slot t is bits 16(t mod 4) to 16(t mod 4)+15 of ram t div 4
     - 1 masked write per channel per comb shot, 1 read per job
   * - u_ct_ram0 to u_ct_ram3
     - one corner-turn frame, 16 samples of 1,024 channel slots
     - 1 masked write per output sample, burst reads

The packing of the 128 state bits over the two macros is free, since nothing outside the CIC reads them.
The history slot of w[q] is slot (k_q mod 12), where k_q counts comb shots since the core reset, so it runs on across sequences.
A job masks to zero each slot that the current sequence has not written (w[q] with q < 0), using a fill count that restarts with the sequence and saturates at 12.
Uninitialized contents never reach an output: CIC state is written before it is read in each sequence, unwritten history reads as zero, and the corner-turn sends only bursts written in the current sequence.

Corner-turn
-----------

Rows arrive time-major (z[m] for channels 0 to C-1) and bursts leave channel-major (16 samples of one channel).
One frame is 16 rows of 1,024 channel slots of 16 bits, which is exactly the four banks.
It is rewritten in place: frame f+1 writes into the slots that the reads of frame f freed, in read order.

Addressing
~~~~~~~~~~

The sample of row r and channel c has the 14-bit sequence number a = 1024 r + c.
In frame f of a sequence it is stored at the slot address

.. math::

   A_f(a) = \mathrm{rotr}_{14}(a, \; 4f \bmod 14),

the sequence number rotated right by 4f bits, which repeats every 7 frames.
Bursts are read in the order t = 16 c + r, and read t of frame f frees slot A_f(rotr(t, 4)) = A_{f+1}(t), which is where write t of frame f+1 goes.

A slot address A has seven 2-bit digits.
Its bank is the XOR of the seven digits, its word is A[13:4] and its 16-bit lane within the word is A[3:2] (bits 16 A[3:2] to 16 A[3:2] + 15).
The rotation moves whole digits, so the four bits of r always form two digits, and every burst has exactly four samples in each bank in every phase.
A burst is read as one sample from each bank per cycle over four cycles.

Write release
~~~~~~~~~~~~~

The reader's position is the next burst (frame r_f, channel r_c) and the writer's is the frame w_f of its next write.
A write of sequence number a in frame g of the current sequence proceeds when one of these holds:

* g = 0,
* g >= 1, r_f >= g - 1, and the slot's previous occupant is free: c' = a div 16 is at least C, or r_f >= g, or r_c > c'.

Here c' is the frame g-1 channel whose burst read frees the slot.
Slots of channels at or above C are never written or read, so a slot whose c' is at or above C may still hold an older frame's sample, and the first condition (r_f >= g - 1, frame g-2 fully read) covers that case.

Burst release
~~~~~~~~~~~~~

Burst (f, c) may be read once row 15 of channel c of frame f has been written.
Bursts are read in order of channel and then frame.

Change of P
~~~~~~~~~~~

A change of P starts a new sequence at the next shot start.
The running compensator pass keeps its own channel count, history slot position and fill count, and finishes into the old sequence.
A frame of the old sequence that is not complete is never read.
The new sequence's first corner-turn write waits until every complete frame of the old sequence has been read (r_f = w_f), and then both positions restart at frame 0 with the new C.

Output
------

Every burst is 17 beats on the link clock: a header beat with ``m_axis_tuser`` high and the first-frame bit and the frame's shot count on ``m_axis_tdata``, then the channel's 16 samples z[16f] to z[16f+15] in time order, the last with ``m_axis_tlast``.
``m_axis_tdest`` carries the channel on all 17 beats.
Bursts leave in the order that they are read.

Asynchronous FIFO
~~~~~~~~~~~~~~~~~

The FIFO holds 32 words of 16 bits (header or sample) in registers without reset, and runs in packet mode.
The core side writes a burst word by word at its own word pointer, and publishes it only when its last word is written, by advancing a 6-bit count of completed bursts.
This count crosses to the link side in Gray code through a two-flop synchronizer, and it steps by one per burst, so only one bit changes at a time.
The link side compares it with its own count of bursts taken, and so only ever sees whole bursts.
The channel of each burst sits in a four-entry table beside the FIFO, written with the burst's first word and read by the link side under the same count.
The link side returns a count of the words that it has finished with (6 bits, Gray code, one step per word) through a two-flop synchronizer, and the core side writes a word only while fewer than 32 words are in use.
A word is finished when its beat is transferred or when it is discarded, not when it is loaded into the output register, so a beat that waits for ``m_axis_tready`` still counts as held on the core side.
A discard starts only while the output register is empty, so that the count never steps twice in one cycle.

Readout needs about 5% of the link's beats on average, so the FIFO is sized for the hand-over of whole bursts rather than for rate.

Protocol models
---------------

Two ordering protocols of the block are model-checked with Rumur (``make model``, outside CI).
Each model is scaled down to the smallest size at which requests collide, and each takes a few seconds on two threads.

The corner-turn model (model/ctrn.m) has 2 rows of 4 channel slots, so a sequence number has 3 bits and a frame rotates it by one bit.
It runs every channel count from 2 to 4 (the smallest, 2, keeps the block's ratio of 1,024 slots to 16 rows for C = 64), with a change of channel count between any two rows, and checks that no write overwrites an unread sample of a complete frame, that every burst reads the samples of its own frame, row and channel, and that the writer never deadlocks.
Without the condition that frame g-2 is fully read, the model finds a write that overwrites an unread sample, so that condition is part of the write release.
The model leaves out the four banks, because the bank map is a bijection of slots and cannot change the order of events.

The FIFO model (model/fifo.m) has 4 words and 3-word bursts, so a burst wraps and two bursts never fit, as in the block.
Synchronizers are copies that catch up with their source at any time, which is what a Gray count or a single bit gives.
It allows two resets of either kind at any point, and checks that the link side sends only published bursts, whole, in order, with no word of another burst and none twice, that the core side never overruns the link side, and that bursts keep flowing.

The link reset is modelled in the steps that the RTL takes: the pin's fall clears the link side at once, the core copy clears the core side's counts and tokens after any number of core steps (during which the core side may already see the link side's cleared count and acknowledge), the write side may still write into the cleared FIFO until it stops, and it then drops a begun burst.
The link side's output register holds one beat, which the receiver takes at any time.
A word counts as finished for the core side when its beat is transferred or discarded, a discard starts only with the register empty, and the link reset empties the register.
At every link reset the model compares the output-loss flag with what the reset loses: the flag must be set if a burst has been begun, a published burst is unsent or a beat waits in the output register, and it must stay clear on an idle link.
Two faulty variants under tests/cases/model must give counterexamples (``make test-model``): a core copy whose clear lands inside a write, as an asynchronous assertion allowed, and a count that steps when a beat is loaded into the output register, as the RTL of release 1.3 had it, which loses a waiting last beat without the flag.
The model steps atomically, so it cannot show that the finished count steps at most once a cycle, which rests on the RTL's assertions, and it reduces the flag's sampling cycle and the synchronizers' lag to a sample at the pin's fall.
With a level request and acknowledge it finds a core reset between the two phases after which the core resumes on a stale acknowledge, which is why the restart uses a token.
The model leaves out data values, the channel table and the header, which follow the words.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - func
     - shift
     - source
   * - clk_core
     - 9.708 ns (103 MHz)
     - 40 ns
     - demodulator, west edge
   * - clk_link
     - 16.000 ns (62.5 MHz), asynchronous to clk_core
     - 40 ns, related to clk_core
     - packetizer, east edge

The setup uncertainty is 3% of each period and the hold uncertainty is 50 ps.
The only crossings are the FIFO's Gray counts and pointers (two-flop ``dec_sync``), the FIFO words and burst channels (qualified by the count), the reset copies, and the FIFO's restart and acknowledge tokens.
Each crossing path has no hold check and is bounded with ``set_max_delay -ignore_clock_latency``.
Paths into a synchronizer get half the faster clock's period (4.854 ns), so the bits of a Gray count arrive within half a period of each other and at most one of them is in flight.
Paths to the FIFO words get the full period, because the count that qualifies a word changes no earlier than the word is written, and the link side reads the word only after the count has passed both synchronizer stages, at least one link period (16 ns) later.

Register banks that hold their value on some cycles sit behind a ``dec_icg`` clock gate (sg13g2_slgcp_1, test enable on ``scan_en``).
Registers that load on every cycle or must run while their domain is in reset (synchronizers, the reset synchronizers, counters and flags with an enable multiplexer) are left ungated, and scripts/clock_gating.txt lists each group with its reason.

Core clock tree
~~~~~~~~~~~~~~~

The ``clk_core`` pin sits on the west edge, while its sinks spread over the whole core: 139 clock gates with about 5,650 flops behind them, 332 ungated flops and the nine SRAM clock pins.
The tree is designed in three parts, which flow/clock_trunk.tcl builds before the tree builder runs.
The script finds every object by query, so it follows the placement.

The trunk runs on sg13g2_buf_16 from a root at the pin east to a spine 64 um inside the west region, up and down the spine to the centre lines of the two logic bands, and east along each band as far as its taps and SRAM pins reach.
A trunk stage of sg13g2_buf_16 costs about 0.09 ns of intrinsic delay at the slow corner, far more than its load and wire add per 100 um, so the stage that is fastest per micron is long: about 1.1 to 1.3 mm of Metal5 (0.684 ohm/um, 0.096 fF/um at the slow corner's capacitance) and 0.9 to 1.1 mm of Metal4 (0.631 ohm/um, 0.186 fF/um).
The trunk is cut every 500 um east-west and every 400 um north-south instead, which costs about 20% more trunk delay (about 0.14 ns over 2.2 mm) but gives a node every 500 um for the taps and keeps every trunk edge sharp.
Clock nets are routed on Metal4 and Metal5 only, because with Metal3 allowed the router moved trunk runs between layers and the two band trunks arrived 0.29 ns apart on routed wires (run tree-2).
On routed Metal5 a stage costs 0.10 ns plus 0.19 ps per micron at the slow corner (run tree-3).

The sinks are grouped into seven regions: the west region, and each band cut into three segments at the 40 um channels between the SRAM columns.
A clock gate whose flops lie in several regions is copied into every region that holds at least 8 of them, and each copy is placed at the centre of its own flops.
That speeds up the latest branches: in the stock tree of run final-54344b0, the gate of the 543 broadcast flops, spread over 2.4 mm, added 1.38 ns at the slow corner, against about 0.5 ns behind a gate with 16 nearby flops.
On today's placement the script makes 23 copies, each with the original's enable and test enable.

Within a region, sinks that want the clock at about the same time share a tap.
The delay that a gate and its tree add at the slow corner is taken as 0.30 + 0.087 log8(n) + 0.42 s ns, where n is the number of its flops and s the half perimeter of their bounding box in mm.
This was fitted on the 139 gated trees of the stock tree of run final-54344b0 (43 ps rms), and it serves only to group the sinks.
Gates are grouped in steps of 0.1 ns of that delay, and ungated flops form a group of their own.
Each group gets a tap buffer at its centre, fed straight from the nearest trunk node.

The tree builder then builds only the tap nets, the gated nets and the ``clk_link`` nets (``clock_tree_synthesis -clk_nets``).
It does not see the trunk, so it neither buffers the trunk again nor balances branches with chains of delay buffers.
Every gated net gets a tree of its own, so a clock gate (a drive-1 cell) drives one short net to its first buffer.
The tree builder is given sg13g2_buf_2 as root, tree and sink buffer.
Left to choose, it took sg13g2_buf_16 for every buffer (run final-ca6cca3: 1,851 of them), because it sizes the sink buffer for a wire as long as the core's long side (3.0 mm, about 0.52 pF) against a derated max_capacitance that no buffer meets, and then falls back on the largest.
A copied gate takes the original's enable, test enable and clock, and drives a subset of its flops, so every flop keeps the function of its clock.

Buffer sizes and feeders
~~~~~~~~~~~~~~~~~~~~~~~~

Clock buffers switch on every edge of their clock, so their internal power and the input pins that they load count at the full clock rate, or at the rate of the clock gate above them.
On the released tree every clock buffer except the SRAM leaves was sg13g2_buf_16, and the clock buffers and gates drew 20.2 mW of the block's 51.0 mW (run power-ca6cca3).
A sg13g2_buf_16 on an ungated branch draws about 15 uW of internal power at 103 MHz, and its input pin is 17.3 fF, against 2.7 fF for sg13g2_buf_2.
Most clock buffers drive at most eight flop clock pins (2.9 fF each) and a few tens of microns of wire, which sg13g2_buf_2 drives with a clean edge.

After the tree is built, flow/clock_feeders.tcl sizes every clock buffer below the trunk: taps, the tree builder's buffers and the ``clk_link`` tree.
It walks the clocks from their ports and takes the buffers from the flops up, so that each sees the final pins of its loads.
Each gets the smallest of sg13g2_buf_2, sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16 whose slowest load pin sees at most 0.13 ns of slew at the slow corner on estimated wires.
That is about 85 ps at typical, so more than a third of the 150 ps clock pin limit is left for the routed wires.
Legalization then moves buffers and flops, so the tree is legalized before the taps are timed, and the rule is applied again to every buffer that it now fails (83 on run tree-4f), and once more after the repair (8).
The trunk stays on sg13g2_buf_16, because its stages are 400 to 500 um long, and the SRAM leaves stay on sg13g2_buf_8.

The taps differ in how early they deliver, because their distance from the pin and the depth of their trees differ.
Each tap is therefore held back by a chain of sg13g2_buf_2 feeders between its trunk node and the tap, until the latest flop below it arrives at the target.
The feeders sit 8 um apart at the trunk node, so each drives a short net and adds the same delay (about 0.10 ns at slow), and the last one drives the wire to the tap and is sized for it.
Every tap starts on one feeder, because the first stage takes the wire to the tap off the trunk node and speeds the node up, and from then on a change of count moves only its own tap.
The target starts at the latest tap, or at the latest SRAM pin plus 1.15 ns (see SRAM clock) if that is later.
The count is set from timing, not from a model: the taps are timed at the slow corner on estimated wires, and each chain is rebuilt with the count that its own stage delay asks for, measured over its last change.
When no count changes, the SRAM lead is measured on the flops' mean, as the SRAM clock section states it, and a lead short of 1.15 ns raises the target by the difference.
A tap on one feeder that has become later than the target moves the target with it.
This is repeated for twelve rounds at most, and the taps are timed once more at the end and again after legalization.

The estimate prices clock nets on Metal4 and Metal5, where they are routed (``set_wire_rc -clock -layers``), with the platform's layer values at every corner, about 11% below the slow corner's capacitance; the routed database is then timed at the extracted corners.
With the platform's clock wire values (2.49 ohm/um, fitted on other designs) the trunk read 0.6 ns slower at this stage than on its routed wires, which would have moved the target by as much.
After sizing and feeders, the constraints are read again, so that the port budgets count from the new mean arrival.

SRAM clock
~~~~~~~~~~

Each SRAM clock pin has an sg13g2_buf_8 leaf 12 um off its pin edge.
The leaf is driven from the net that feeds the trunk node nearest to the pin, so the SRAM sees that node's arrival and nothing below it.
Hold at the SRAM inputs is checked per pin, from the earliest flop that drives it.
At the slow corner A_DIN and A_BM ask 1.00 to 1.05 ns of hold against about 0.30 ns of flop clock-to-output, so with credit for the common clock path the driving flops must lead the SRAM pin by at least 0.85 ns.
At the fast corner they ask 0.36 to 0.41 ns at the leaf's sharp clock edge, against 0.13 to 0.14 ns of clock-to-output of sg13g2_sdfrbpq_1 and the 50 ps hold uncertainty, so the lead must be at least 0.34 ns, or 0.43 ns when the 5% derates act on the whole clock paths.
Measured on the flops' mean, the lead must therefore cover these figures plus the early half of the spread, and the feeder target keeps the latest tap at least 1.15 ns behind the latest SRAM pin at slow, which leaves about 0.45 ns at fast because trunk paths shrink less from slow to fast (by 0.47) than flop paths (by 0.445).
The flow repairs whatever hold is still short, and the hold-buffer report must show no buffer at an SRAM input.

Expected figures
~~~~~~~~~~~~~~~~

The latest SRAM pin (u_cmp_ram2, at the east end of the upper band) is about 1.5 ns from the pin at the slow corner, so the flops' mean must sit at about 2.65 ns at slow and about 0.445 x 2.65 = 1.18 ns at fast.
Spread is latest minus earliest, so each error counts at its full width: the 0.1 ns steps of the tap groups, the feeder counts (within half a stage, 0.05 ns, of the target when they settle), the spread inside the largest gated trees (up to 0.15 ns), legalization of the feeders after they are timed (up to 0.14 ns on tree-4f), and the difference between estimated and routed wires.
That can add up to more than the 0.485 ns bound at slow, so the tree alone is not expected to meet it.
The routed-database repair therefore keeps its balance stage: every clock-gate branch with a flop more than 0.44 ns ahead of the latest flop at slow gets drive-2 buffers in front of it, and the repair's second round times those buffers on extracted wires.
The same stage copies any clock driver with more than eight loads onto its own input, and repeats until no clock net is over eight, because a trunk node can carry the first stages of several taps, SRAM leaves and the next trunk stage, and the resizer repairs no clock net (one copy in run final-f8ab5f1).

.. list-table:: Clock tree limits and the measured tree (run final-f8ab5f1; release 1.0's tree in run final-ca6cca3)
   :header-rows: 1

   * - figure
     - limit
     - release 1.1
     - release 1.0
   * - spread of clk_core flop arrivals, slow and fast
     - 0.485 ns (5% of 9.708 ns)
     - 0.438 and 0.189 ns (6 balance buffers)
     - 0.403 and 0.202 ns (45 balance buffers)
   * - mean clk_core arrival, slow, typical and fast
     -
     - 2.707, 1.699 and 1.142 ns
     - 2.668, 1.731 and 1.211 ns
   * - SRAM clock lead on the flops' mean arrival, slow and fast
     - 0.8 ns at slow, and no hold buffer at an SRAM input
     - 1.294 and 0.477 ns, no hold buffer at an SRAM input
     - 1.124 and 0.486 ns, no hold buffer at an SRAM input
   * - clock pin slew at typical
     - 150 ps
     - 92 ps
     - 47 ps
   * - clock buffers by drive (2, 4, 8, 16), the trunk and SRAM leaves aside
     -
     - 1,824, 301, 37, 1
     - 45, 0, 0, 2,167
   * - power of clock buffers and gates, and of the block, at typical
     - 10.0 and 42.0 mW (goals of release 1.1)
     - 6.21 and 36.83 mW
     - 20.23 and 51.03 mW
   * - hold buffers
     - under 8% of cell area
     - 1,113, 1.07% of cell area
     - 1,692, 1.52% of cell area

Stock tree
~~~~~~~~~~

Up to run final-54344b0 the tree builder built the whole clk_core net, behind a hand-built SRAM branch 2.1 ns ahead at slow, with far sinks regrouped under buffers of their own and 210 balance buffers.
Its flops sat 3.3 to 3.7 ns after the pin at slow, because the tree builder balanced the gated branches against the register tree with up to 14 sg13g2_buf_16 delay buffers in series, and it needed 2,851 hold buffers.
runs/final_ca6cca3.rst compares the two trees.

Resets
------

``rst_core_n`` and ``rst_link_n`` are active low.
Each is synchronized in its own domain by ``dec_rst_sync``, and ``test_mode`` bypasses the synchronizers so that a tester drives the registers' resets from the pins.

.. list-table:: Reset synchronizers
   :header-rows: 1

   * - reset
     - domain
     - assertion
     - release
   * - rst_core_n
     - clk_core
     - synchronous, after two clk_core edges
     - synchronous, after two clk_core edges
   * - rst_link_n
     - clk_link
     - asynchronous
     - synchronous, after two clk_link edges
   * - rst_link_n (core copy)
     - clk_core
     - synchronous, after two clk_core edges
     - synchronous, after two clk_core edges

The core reset and the core copy of the link reset are asserted through their synchronizers as well as released, so their clears leave a clk_core edge and must reach every register that they do not clear within the cycle.
An asynchronous assertion of the core reset could clear the FIFO's write address and write enable registers at slightly different times and overwrite a FIFO word that must survive the reset.
The core copy clears the FIFO's core-side pointers and tokens, which feed the write enable, the burst handshake and the write index through logic alone, and those registers are cleared only by the core reset.
Asserted at an arbitrary phase of clk_core, the copy could reach some of them before an edge and others after it, and the core side would then write the next burst from the middle.
The link reset is asserted directly on the link side, where every register that it does not clear (the beat data and the channel) is loaded again on the edge that raises ``m_axis_tvalid``.
Sign-off times the release of each reset by recovery and removal, but it leaves the arcs through a flop's clear pin off, as OpenSTA does by default, so it does not time what an assertion does downstream.
``make reset-paths`` times those paths with the arcs on, at slow and fast: from the core copy's last stage to every register, clock-gate enable and SRAM pin that its clears reach, and from the core reset's last stage to the enables of the FIFO word and channel clock gates, whose contents must survive a core reset.
It also fails when a stage flop of either synchronizer is cleared from its pin.

Core reset alone
~~~~~~~~~~~~~~~~

The core domain restarts with all configuration at its reset values.
The FIFO's core-side burst count and word pointer of the last published burst are reset only by the core copy of ``rst_link_n``, so a core reset changes nothing that the link side reads, and unpublished words are dropped.

The restart is told to the link side by a one-bit token rather than a request and acknowledge pair.
The core side keeps a restart token, which only the core copy of the link reset clears, and inverts it in the first cycle of a core reset if the previous restart has been acknowledged.
While a restart is still unacknowledged the token is left as it is, because the core side has written nothing since that restart began, and a second inversion would cancel it.
The link side keeps an acknowledge token, cleared by the link reset.
When the link side's synchronized copy of the restart token differs from its acknowledge token, it finishes the burst in flight with a normal handshake and ``m_axis_tlast``, discards every published burst that it has not started, one word per cycle, and then copies the restart token that it acted on into the acknowledge token.
The core side writes FIFO words only while its synchronized copy of the acknowledge token equals its restart token, and the link side starts a burst only while its two tokens are equal.

A level request and acknowledge would not be safe here.
A core reset can fall between the two phases of a handshake, and the core side then cannot tell a late acknowledge of the old request from one of its new request, so it could resume before the link side has discarded the old bursts.
The token changes with every core reset that finds no restart pending, so an acknowledge given before that reset never matches it.
A second core reset during a pending restart is covered by the same discard, however close the two resets are.

Link reset alone
~~~~~~~~~~~~~~~~

The link side restarts with ``m_axis_tvalid`` low.
The core side follows the pin through its own synchronizer, whose first stage takes the fall on the first clk_core edge after it, or on the second when the fall comes too close to the first.
The copy is asserted on the next edge and clears the core side's burst count, pointers and tokens, so both sides restart at zero.
The write side reads the copy through a second two-flop synchronizer, so it writes for the last time on the second edge after the copy is asserted, and again from the third edge after the copy is released.

Every burst not yet completely sent is lost: the published bursts that the link side has not sent, and every burst of which a word has been written before the writes stop, whose remaining words are read from the corner-turn and dropped.
A burst not yet begun when the writes stop is written whole from its first word once the copy is released.
Because each stage follows the pin on clk_core edges, a release between two link resets that spans a single clk_core edge lets the write side run for one cycle, and a burst begun in that cycle is lost to the second reset and flagged like any other.

.. list-table:: Output-loss flag
   :header-rows: 1

   * - condition
     - sampled
   * - the FIFO held a word of a burst not yet completely sent, as seen from the core side
     - in the cycle before the synchronizer's first stage takes the fall
   * - a burst whose write had begun is dropped
     - in the first cycle without writes

Either condition sets ``stat_error[3]`` on the fifth clk_core edge after the edge on which the first stage takes the fall, which is the sixth edge after the pin falls, or the seventh when the first stage takes the fall one edge late.
The core side sees the link side's read pointer two or three cycles late, so a burst whose last beat left that short a time before the reset also sets the flag.
A reset of an idle link, with no word waiting and no burst begun, leaves the flag as it is.
The core reset clears the flag and the history that it is judged from, so a link reset whose fall the first stage takes before the third clk_core edge after ``rst_core_n`` rises leaves flag 3 clear, even when it costs the burst that the link side was finishing across the core reset.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table:: Minimum reset pulse
   :header-rows: 1

   * - reset
     - minimum low time
     - what it must clear
   * - rst_core_n
     - 4 clk_core cycles (38.9 ns)
     - two synchronizer stages, then one full cycle of reset at every core register
   * - rst_link_n
     - 4 clk_link cycles (64 ns)
     - the link synchronizer and registers, and on the core side the copy's two synchronizer stages, then one full cycle of reset at every register that the copy clears (64 ns is 6.6 clk_core cycles)

No port accepts a transfer while the logic behind it is in reset: ``s_axis_tready`` and ``m_axis_tvalid`` stay low until their domain's synchronized reset has ended.
The core registers leave reset on the second clk_core edge after the pin rises, and ``s_axis_tready`` rises on the third, so that a word can be taken on the fourth.
The ready register is reset by the synchronized core reset like the logic behind it.
It cannot take the synchronizer's first stage as an early copy of the release, because that stage may still be resolving metastability when it is sampled.

Scan
----

Every register of the design is a scan register, in eight chains within 10% of each other in length, stitched by placement.
The spare flops (see Spare cells and metal-only ECOs) are outside the chains.
``scan_in`` and ``scan_out`` are ports of the RTL, and the RTL drives ``scan_out`` low until the chains are stitched.
No lockup latch is used, because latches other than the clock gates are excluded.
In shift mode both clock ports carry the 40 ns tester clock as related clocks, the link-domain registers sit at the tail of one chain, and the hop between the trees is a timed shift path with hold repair.
No chain ends on a synchronizer's first stage.
SRAM enables are forced off while ``scan_en`` is high.

Cell list
---------

Product quality releases the block only on cells that passed the fab line's yield qualification.
A script derives the allowed list from the installed Liberty and CDL of the standard-cell library at build time and writes it to the build folder, leaving the library views untouched.
It excludes four-input NAND, NOR, AND and OR cells, AOI and OAI cells whose transistor netlist has three devices in series, delay cells, and latches other than the clock gates.
On clock nets, drive-1 buffers and inverters are excluded, while the clock gates themselves are drive-1 cells and are allowed.
The list binds synthesis, repair, clock tree, hold repair and ECOs.

Floorplan
---------

The core is a rectangle with an aspect ratio of 1.5:1, long side east-west, at 53% utilization, counted as standard-cell and macro area over core area.
The macro area is 9 x 263,946 um2 = 2,375,515 um2.
The outline is frozen with the RTL (see RTL freeze) and derived from the first full pass.
The plan's estimate of 0.80 mm2 of final standard cells gave a first core of 2,998 x 1,999 um, and the first placement (727,402 um2, run trial-9 in runs/) a core of 2,965.44 x 1,976.94 um.
In the first full pass (run pass1-a7b42c6) the standard cells measured 820,601 um2 after the clock tree and hold repair, so the core area is (820,601 + 2,375,515) / 0.53 = 6.030 mm2.
At 1.5:1 that is 3,007.6 x 2,005.1 um.
On the site and row grid (0.48 x 3.78 um) the core is 3,007.68 x 2,003.40 um (6,266 sites by 530 rows), with an aspect ratio of 1.501 and 53.04% utilization at that cell area.
Routing adds repair buffers and antenna diodes, and runs/ gives the utilization of each routed run.

The SRAMs (784.48 x 336.46 um) form a 3 x 3 matrix against the east, north and south core edges, with 40 um between columns.
The matrix is 2,433.44 um wide, so a west region of 534.24 um remains after a 40 um channel.
Between the three rows run two logic bands of 497.01 um.

.. list-table:: SRAM matrix (pins face the band whose logic uses them)
   :header-rows: 1

   * - column
     - north row (flush)
     - middle row (centred)
     - south row (flush)
   * - west
     - u_cic_ram0, R0
     - u_cic_ram1, MX
     - u_ct_ram1, MX
   * - centre
     - u_cmp_ram0, R0
     - u_cmp_ram1, MX
     - u_ct_ram2, MX
   * - east
     - u_cmp_ram2, R0
     - u_ct_ram0, R0
     - u_ct_ram3, MX

The ingress sits at the west edge centre next to the ``s_axis`` pins, with the lanes around it.
The CIC logic sits at the west end of the upper band, the compensator history and job issue in its centre and east.
The corner-turn logic runs along the lower band, with the burst framing, FIFO and link logic at its east end next to the ``m_axis`` pins.
Metal1 to Metal4 are blocked over the SRAMs, so north-south signals use the west region and the 40 um channels.

Power grid
----------

Metal1 carries the cell rails.
Metal5 straps run east-west over the core and over the SRAMs, where they join the macros' Metal4 supply pins.
TopMetal1 straps run north-south and are the block's supply pins.
The block has no TopMetal2 shape, because the chip's straps run there.
The static drop limit is 3% per rail.

Timing budgets
--------------

At the slow corner (1.08 V, 125 C) with 5% derates:

.. list-table:: Budgets
   :header-rows: 1

   * - path
     - available
   * - s_axis input to its first register, and register to s_axis_tready
     - 9.708 - 6.3 - 0.292 = 3.12 ns, less setup or clock-to-output
   * - SRAM clock to capture register
     - about 1.3 ns after the macro's derated 7.78 ns and the register's setup, plus the early SRAM clock
   * - register to SRAM input, hold
     - 0.9 to 1.05 ns required at the slow corner, met by the early SRAM clock
   * - core register to register
     - 9.42 ns
   * - m_axis input and output
     - 16 - 7.2 - 0.48 = 8.32 ns
   * - shift mode
     - 40 ns, scan budgets of 20 ns each way

Spare cells and metal-only ECOs
-------------------------------

The base layers carry clusters of unused cells, so that a fix found after the masks are made can be built from them by changing metal and vias alone.
A fix of this block is expected to be a control fix in one unit (a few tens of gates and a few flops), a bit of a data path, or buffers for one setup or hold path.
The clusters are sized and placed for those.

Cluster contents
~~~~~~~~~~~~~~~~

Every cluster holds the same mix, all from the cell list.

.. list-table:: Contents of one cluster
   :header-rows: 1

   * - kind
     - cell
     - count
     - use
   * - dff
     - sg13g2_sdfrbpq_1
     - 2
     - a new register, with reset and scan pins as the design's flops have them
   * - icg
     - sg13g2_slgcp_1
     - 1
     - a new clock gate, with its test enable
   * - nand2, nor2
     - sg13g2_nand2_1, sg13g2_nor2_1
     - 4 each
     - any function, with the inverters
   * - inv
     - sg13g2_inv_2
     - 2
     - inversion, also on a clock net (drive 2)
   * - buf, bufx4
     - sg13g2_buf_2, sg13g2_buf_4
     - 2 and 1
     - a hold or setup fix on one path, a long new route, or a clock net
   * - mux2
     - sg13g2_mux2_1
     - 2
     - a data-path select or a register's load enable
   * - xor2, xnor2
     - sg13g2_xor2_1, sg13g2_xnor2_1
     - 1 each
     - a bit of an adder, a comparator or a parity
   * - aoi21, oai21
     - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 2 each
     - AND-OR and OR-AND with two devices in series
   * - tiehi
     - sg13g2_tiehi
     - 1
     - a constant 1 (a reset or enable held inactive)
   * - tielo
     - sg13g2_tielo
     - 7
     - the ties that hold the spare inputs

That is 25 spare cells, 7 ties and 422.8 um2 a cluster.
No excluded cell is among them, and no drive-1 buffer or inverter, so every spare buffer and inverter can serve on a clock net.

Number and place
~~~~~~~~~~~~~~~~

A spare can only serve a path if the new routes to it fit in that path's slack.
At the slow corner, with the platform's signal wire values (2.07 ohm/um and 0.173 fF/um, 12% more capacitance for maximum RC) and the 5% derate, a drive-1 NAND2 that drives a new route of L um into a gate input takes about 0.09 + 0.00157 L ns, of which the wire's own RC is 0.04 ns at 500 um.
A patched cone usually needs one route out to a cluster and one route back, and up to three spare levels, so it adds about 0.26 + 2 x 0.00157 D ns when the cluster lies D um from the registers that it joins.
On the release 1.1 database, 80% of the registers of the control units (ingress, CIC, compensator, corner-turn and output) have at least 2.0 ns of setup slack at the slow corner, with a median of 5.2 ns (run spares-probe).
Holding the patched cone to 2.0 ns gives D = 554 um, and the reach is set at 500 um Manhattan, centre to centre, from every flop to the centroid of a cluster.
The routes are priced on Metal2 to Metal4, which the ECO routes on.

The model holds only when a strong cell drives the long routes.
An sg13g2_o21ai_1 driving 500 um gives 1.5 ns of slew at its own pin, and an sg13g2_a21oi_1 or sg13g2_xor2_1 1.1 ns of delay, so a patch keeps those cells inside the cluster and sends a route of more than about 200 um through the cluster's sg13g2_buf_4 or sg13g2_buf_2.
The route out of a design net also loads that net: 500 um on the output of an sg13g2_sdfrbpq_1 slows it from 0.30 to 0.71 ns at slow, for every other load too, so the ECO stage times the whole design again and stops on any miss.
A cone with less slack reaches less far: 0.26 + 2 x 0.00157 D must stay within its slack, which gives 236 um at 1.0 ns and 76 um at 0.5 ns.
Such a cone needs a cluster close by, a retimed fix (an added register stage) or new base layers.
The distance is Manhattan and does not see the SRAM rows, which block Metal2 to Metal4, so a cluster across an SRAM row is farther by route: 15 flops near (1,930, 1,220) um are 475 to 500 um from cluster spare_c5r2a but about 1,000 um from it by route, and have nearer clusters on their own side.

The clusters follow the flops rather than a regular grid, because the flops are far from even: the upper band holds about half of them, and most of the lower band's west half holds none.
The core is cut into 9 x 6 fields of 334.2 x 333.9 um.
A field with at least 20 flops gets one cluster for every 400 flops it holds, started (so 401 flops get two), and each cluster is placed at the centroid of its share of the field's flops, the shares being split along x.
A field with fewer than 20 flops leaves them to the clusters of its neighbours.
On the release 1.1 placement that gave 34 clusters, and on release 1.4's placement 33.

Insertion
~~~~~~~~~

flow/spares.tcl runs as a stage of its own between detailed placement and the clock tree, on the placed database with every other cell locked, and writes 3_6_place_spares.odb, which the tree builder reads as 3_place.odb.
The spares go into the whitespace beside their centres, and the legalizer moves nothing else.
Placing the design again with them was not needed: the placement had room at every centre (the largest move of a spare was 40 um in release 1.2).
Spares never lie under the SRAMs or their halos, where Metal1 to Metal4 are blocked, because the halos are hard placement blockages.

Every spare input is tied low by a tie cell of its own cluster, at most eight inputs to a tie because of Liberty's fanout limit.
A spare output is left unconnected.
A spare flop therefore has its data, scan data, scan enable, clock and reset pins low: it sits in reset, clocks nothing and drives 0, and it is on no clock net and in no scan chain.
A spare clock gate has its clock, enable and test enable low.

Spares are kept out of reach of the rest of the flow.
They are added after the scan chains are stitched, so the stitcher never sees them.
They are FIRM, so no later legalization (feeders, repair, ECOs) moves them, and the combinational spares and the tie nets are dont_touch, so no repair sizes, buffers or removes them.
The spare flops and clock gates are left without dont_touch, because the tree builder stops on a dont_touch register (ODB-0370), but nothing selects them: the tree builder sees only the nets that are traced from the clock ports, and repair sees no path through a constant.
Filler cells only fill empty sites, so they never cover a spare.

Cost
~~~~

In release 1.4 the 33 clusters hold 1,056 cells and 13,951 um2, 1.81% of the final standard-cell area (772,434 um2 in run final-3e7ab74), which lies in the usual 1 to 2% (release 1.2: 34 clusters, 14,374 um2, 1.85%).
The count is set by the reach and by one cluster per 400 flops.
Every flop has two or more complete clusters within 500 um (5,762 have three or more, and the farthest flop is 313.5 um from its nearest), so a fix of a few tens of gates and a few flops can draw on more than one cluster.
Utilization is 52.24% in release 1.4 (52.08% in release 1.1 without spares, 52.32% in release 1.2), inside the frozen outline and under the plan's 53%.
The spares leak at every corner and switch never, so their power is their leakage.

Using a spare flop adds one load to a ``clk_core`` leaf.
The ECO takes a leaf of the same clock tree as the registers that the new flop joins, with fewer than eight loads so that the fanout limit holds, driven within 100 um of the spare, and among those the one whose flops arrive closest to those registers at slow.
A buffer's delay grows by about 2.3 ps per fF at slow, and the pin and its wire add 2.7 fF and 0.16 fF/um, so a leaf driven 30 um away slows its flops by about 18 ps and one 100 um away by about 43 ps, against the 48 ps that release 1.4 leaves under the spread bound (0.437 of 0.485 ns, run final-3e7ab74).
The whole leaf is routed again, so its other flops move too, and sign-off of the ECO judges the spread again.
The flop's reset goes to a net with room in the reset tree of the registers that it joins, because about half of the reset nets already carry eight loads.
The ECO stage stops on any touched net with more than eight loads.
It stays outside the scan chains unless the patch also cuts a chain and puts it in (scan data from the previous flop, scan enable from a ``scan_en`` net, its output to the next flop's scan data), which is a change of metal alone and lengthens that chain by one, well inside the 10% balance.
Left outside, its faults are not tested, which the ECO's record must state.

Metal-only ECOs
~~~~~~~~~~~~~~~

Release 1.3 was made this way on release 1.2's base layers, and its procedure runs at commit 45f9809 (``make base-rtl``, ``make check-base``, ``make eco-synth ECO=NAME`` and ``make eco-metal ECO=NAME``, with flow/eco_metal.tcl, scripts/eco_masks.py and the patches in eco/).
Release 1.4 is a new layout, so those targets are not part of its build, and a metal fix of release 1.4 needs them brought to its database first.
The scripts and patches stay in the tree as they ran.

No tool computes a functional patch, so a fix is written as a patch file (eco/NAME/patch.tcl) beside the RTL change (eco/NAME/rtl.patch) and the list of spares that it uses (eco/NAME/spares.txt).
The patch maps the new RTL's changed cones onto named spares, ties and existing nets and names the wires to cut: it makes new nets, moves spare pins from their ties onto them, and moves design pins between nets.
The stage refuses any patch that adds, removes, resizes or moves a cell, stops if the spares used differ from the list, frees those spares from dont_touch, routes only the nets whose pins changed (global routing in incremental mode on Metal2 to Metal4, then detailed routing), runs fill, which finds nothing to fill, and writes the patched database with its GDS.
A diode would change the base layers, so antenna violations are repaired by jumpers to a higher layer only, and the stage stops if any remain.
At 200 um of Metal2 or Metal3 into a flop's data pin (0.226 um2 of gate), a route is near the ratio of 200, so long routes into gates need the jumpers.
The stage then extracts the patched database and stops on any setup or hold miss at either corner.

A metal-only change keeps every mask up to and including the contacts (Activ, GatPoly, the implants, Cont and the rest of the front end), and TopVia1, TopMetal1, TopVia2 and TopMetal2, which carry the block's supply pins and the chip's straps.
It may change nine masks: Metal1 (only where a Via1 lands on a cell pin), Via1 to Via4 and Metal2 to Metal5.
The router routes each touched net whole, so a touched net that had a Metal5 run in the base loses it, and Metal5 and Via4 change with it.
Read back from the routed database, the clock nets' wider-spacing rule shows the detailed router about a hundred spacing markers, and a patch of no change then rerouted 30 clock nets and their neighbours across the core, Metal5 included.
The stage therefore takes the non-default rules off every net that the patch does not touch while it routes and puts them back afterwards, and it puts back the base wire of each such net, because the router writes them back on the default rule (TAPER in DEF).
The sign-off configuration of such an ECO holds the result with a [frozen] table: it starts from the released database and keeps its base layers, ports, pin shapes, pin order and outline, and its layers list names the masks that must not change.
Its synthesized netlist is the changed RTL's, so that equivalence proves the patched netlist against the new function.

RTL freeze
----------

The RTL is frozen at commit dfbf4fe, after the first full pass and the sign-off run on it.
The last two changes before the freeze came from those runs: the crossing check found the core reset synchronizer's first stage feeding ``s_axis_tready``, and the four-state reset simulation of the netlist found a status flag that decoded the empty input register's flags.
A later RTL change needs a reason from a report, a review or a failing test, and the outline in the section Floorplan stays as it is.

.. list-table:: RTL revisions since the freeze
   :header-rows: 1

   * - release
     - change
     - reason
     - base layers
   * - 1.3
     - bit 15 of the frame header registers in ``dec_ctrn`` takes the new-sequence flag in place of bit 15 of the shot count (eco/marker/rtl.patch)
     - change request for a start-up marker: the host learned of a change of P only at a frame end and of a core reset only from the shot count, so it could not set the start-up samples aside as they arrived
     - those of release 1.2, patched in metal
   * - 1.4
     - ``u_rst_sync_fifo`` asserts the core copy of ``rst_link_n`` on clk_core edges; ``loss_set`` in ``dec_out`` takes the fill from the cycle before the copy's first stage took the reset, and is also set when a begun burst is dropped
     - the copy's asynchronous clear reached ``u_out.word_index`` and ``u_ctrn.burst_valid`` through logic, untimed, so a link reset on a stalled output could leave the write index at 16 and send 16 stale words; a link reset just before a burst's first write cost the burst without flag 3 (see Resets)
     - new, from rtl/ (the outline, floorplan and flow of release 1.2)

The flow builds from rtl/.
