Beardfish-DEC interface
=======================

Beardfish-DEC receives phase samples and configuration packets on one AXI4-Stream slave in the core clock domain, and sends per-channel bursts on one AXI4-Stream master in the link clock domain.
This page gives everything that you can see at the ports, fully enough to build a testbench from.
The arithmetic that turns samples into output samples is in the specification (doc/plan.rst, sections Signal processing and Corner-turn).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - clk_core
     - in
     - 1
     -
     - core clock, 103 MHz, from the demodulator
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low
   * - clk_link
     - in
     - 1
     -
     - link clock, 62.5 MHz, asynchronous to clk_core
   * - rst_link_n
     - in
     - 1
     - async
     - link reset, active low
   * - s_axis_tdata
     - in
     - 16
     - clk_core
     - sample (signed phase) or configuration word
   * - s_axis_tvalid
     - in
     - 1
     - clk_core
     - word valid
   * - s_axis_tready
     - out
     - 1
     - clk_core
     - word accepted when high with tvalid, driven from a register
   * - s_axis_tuser
     - in
     - 1
     - clk_core
     - first position of a shot (samples only)
   * - s_axis_tdest
     - in
     - 1
     - clk_core
     - 0 for a sample, 1 for a configuration word
   * - s_axis_tlast
     - in
     - 1
     - clk_core
     - last word of a configuration packet
   * - stat_shot_done
     - out
     - 1
     - clk_core
     - one-cycle pulse when a shot's last state write has landed
   * - stat_error
     - out
     - 4
     - clk_core
     - sticky error flags
   * - m_axis_tdata
     - out
     - 16
     - clk_link
     - header on the header beat, then samples
   * - m_axis_tdest
     - out
     - 10
     - clk_link
     - channel, constant over a burst
   * - m_axis_tuser
     - out
     - 1
     - clk_link
     - high on the header beat
   * - m_axis_tlast
     - out
     - 1
     - clk_link
     - high on the last beat of a burst
   * - m_axis_tvalid
     - out
     - 1
     - clk_link
     - beat valid
   * - m_axis_tready
     - in
     - 1
     - clk_link
     - beat accepted when high with tvalid
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers, 0 in functional mode
   * - scan_in
     - in
     - 8
     -
     - scan chain inputs
   * - scan_out
     - out
     - 8
     -
     - scan chain outputs, low in the RTL before the chains are stitched

All outputs except ``scan_out`` are driven from registers.
The ``s_axis`` ports and ``stat_*`` see 6.3 ns of outside delay on the 9.708 ns core clock, and the ``m_axis`` ports 7.2 ns on the 16 ns link clock.

Input stream
------------

A word is transferred on a rising clk_core edge with ``s_axis_tvalid`` and ``s_axis_tready`` both high.
Words with ``s_axis_tdest`` = 0 are samples and words with ``s_axis_tdest`` = 1 are configuration words.
The two kinds may be interleaved word by word, and the block handles each kind in its own order.
``s_axis_tuser`` is read only on samples and ``s_axis_tlast`` only on configuration words.

Samples
~~~~~~~

A sample with ``s_axis_tuser`` high starts a shot and is its position 0.
The following samples are positions 1, 2 and so on.
A shot of the configured length P ends with position P-1.

.. list-table:: Sample cases
   :header-rows: 1

   * - case
     - outcome
   * - samples before the first shot start after a core reset
     - dropped, no flag
   * - shot start after exactly P positions
     - normal
   * - shot start after fewer than P positions
     - the start sample is accepted, and the old shot is then completed with zero samples, one per cycle unless the comb hold of Backpressure stops one, while ``s_axis_tready`` is low (the block may take one more word before it falls); flag 0 is set
   * - sample after position P-1 without a shot start
     - dropped; flag 1 is set

``s_axis_tready`` is low while the core reset is in effect (see Resets), while a short shot is completed, while a sample is held for the compensator (see Backpressure), and while output backpressure has filled the block.
At full rate with the output flowing, a 4,096-position shot that follows another one back to back is accepted in at most 4,112 cycles from its first sample being offered.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet is a run of configuration words ending with ``s_axis_tlast``.
Its first word is a header whose bits 3:0 select a group, and bits 15:4 are ignored.
The words that follow are the group's payload.

.. list-table:: Configuration groups
   :header-rows: 1

   * - group
     - code
     - words after the header
     - payload
     - takes effect
   * - spatial taps
     - 1
     - 32
     - h[0] to h[31], signed
     - at the next shot start
   * - compensator
     - 2
     - 13
     - g[0] to g[11], signed, then the compensator shift in bits 4:0
     - at the start of the next shot with s mod 8 = 7
   * - shot
     - 3
     - 3
     - P, the FIR shift in bits 4:0, the CIC shift in bits 3:0
     - at the next shot start
   * - status clear
     - 4
     - 1
     - mask of the ``stat_error`` bits to clear, bits 3:0
     - immediately

P is the whole word, and the bits above each shift and above the status-clear mask are ignored.
A packet is well formed when its group code is known, its ``s_axis_tlast`` comes on exactly its last word, and for the shot group P lies between 256 and 4,096 and is a multiple of 4.
Each word goes to a staging register.
A well-formed packet's group moves to its shadow registers in the cycle after its last word.
A malformed packet changes no shadow and sets flag 2.
When ``s_axis_tlast`` is missing on the expected last word, the packet is malformed and its further words are dropped up to and including the word with ``s_axis_tlast``.
When ``s_axis_tlast`` comes early, the packet ends there and is malformed.

The shot group's P takes effect at the next shot start only if it differs from the P in use.
Then a new sequence begins: the CIC phase and the compensator history restart, the corner-turn frame that is still incomplete is never sent, and the new sequence's bursts follow every complete frame of the old one.
The shifts of the shot group take effect at the next shot start whether or not P changed.

.. list-table:: Reset values
   :header-rows: 1

   * - setting
     - value
   * - P
     - 4,096
   * - h[0] to h[31], g[0] to g[11]
     - 0
   * - FIR, CIC and compensator shifts
     - 0

Requests that meet
~~~~~~~~~~~~~~~~~~

The stream is ordered, so a configuration packet and a shot start never arrive in the same cycle.
A packet whose last word is accepted before a shot's start sample governs that shot, and one whose last word follows the start sample governs the next shot.
A compensator packet governs the pass of the next shot with s mod 8 = 7 whose start sample follows the packet's last word.
A status-clear packet and an error that sets the same flag in the same cycle leave the flag set.

Status
------

``stat_error`` bits are sticky until a status-clear packet clears them or the core reset.
A flag is set, and a status clear takes effect, one clk_core cycle after the handshake of the word that causes it, or later while that word waits behind a held sample.
The word that sets flag 0 is the start sample that ends a short shot, and for flag 1 it is the dropped sample.
Flag 2 is set by the word that shows the packet malformed: the header of an unknown group, an early ``s_axis_tlast``, the expected last word without ``s_axis_tlast``, or the shot group's last word with P out of range, never a later closing ``s_axis_tlast``.
Flag 3 is set as the Resets section gives it.

.. list-table:: Error flags
   :header-rows: 1

   * - bit
     - name
     - set by
   * - 0
     - short shot
     - a shot start before position P-1 of the running shot
   * - 1
     - long shot
     - a sample dropped beyond position P-1
   * - 2
     - bad packet
     - a malformed configuration packet
   * - 3
     - output loss
     - a link reset that costs a burst: the FIFO held a word of a burst not yet completely sent, as seen from the core side, when the reset reached the core side, or a burst whose write had begun is dropped

``stat_shot_done`` pulses once per shot, in the cycle after the shot's last CIC state write, and on comb shots also its last history write, has landed.
From the handshake of a shot's last sample to the pulse takes at most 12 cycles, whatever follows on the stream.
A short shot ends with a zero sample and no handshake, so for it the 12 cycles count from its last zero sample.

Output stream
-------------

A beat is transferred on a rising clk_link edge with ``m_axis_tvalid`` and ``m_axis_tready`` both high.
Once ``m_axis_tvalid`` is high it stays high, with the beat unchanged, until the transfer.

Every burst is 17 beats:

.. list-table:: Burst
   :header-rows: 1

   * - beat
     - m_axis_tuser
     - m_axis_tlast
     - m_axis_tdata
   * - 0
     - 1
     - 0
     - header (table below)
   * - 1 to 15
     - 0
     - 0
     - z[16f + beat - 1] of the channel
   * - 16
     - 0
     - 1
     - z[16f + 15] of the channel

``m_axis_tdest`` holds the channel on all 17 beats.
Within a frame the bursts leave in channel order 0 to C-1, and frames leave in order.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
     - value
   * - 15
     - first frame
     - 1 on every burst of frame 0 of a sequence, 0 on every other burst
   * - 14:0
     - shot count
     - shot count modulo 32,768 of the last input shot contributing to sample 0

A sequence starts with the first shot after a core reset and with every shot start at which a new P takes effect.
The filters restart there, so the first samples of every channel hold their start-up response (z[0] to z[5], derived in the Beardfish-DEC specification, section Start-up response).
They all lie in frame 0, so you can set aside a burst whose first-frame bit is 1, or its first six samples, without tracking resets or changes of P.
A change of P before frame 0 is complete stops that frame, so none of its bursts is sent, and the next sequence's frame 0 carries the bit.
A burst leaves as soon as row 15 of its channel is written, and its header beat follows within 25 clk_core and 3 clk_link cycles when the FIFO is empty and ``m_axis_tready`` is high.
A core reset during row 15 of frame 0 therefore ends a sequence whose first bursts have already left, with the bit set, and the bursts of the other channels never follow.
Releases up to 1.2 carried the shot count modulo 65,536 in all 16 bits.

Backpressure
~~~~~~~~~~~~

``m_axis_tready`` may be held low for any time.
No sample is dropped or reordered: when the corner-turn is full, the compensator waits, then the comb shots' samples wait, and ``s_axis_tready`` falls.
When ``m_axis_tready`` returns, the block resumes without loss.

Resets
------

Both resets are active low and must be held for their minimum length with both clocks running.

.. list-table:: Reset behaviour
   :header-rows: 1

   * - reset
     - minimum
     - effect
   * - rst_core_n
     - 4 clk_core cycles
     - the core domain restarts with reset configuration; ``s_axis_tready`` is low from two clk_core edges after the pin falls until three edges after it rises, and words accepted after the pin falls are lost with the core state; the link side finishes the burst on the bus normally (a burst that the link side starts up to three clk_core and three clk_link cycles after the pin falls is also sent whole), then discards the bursts that it has not started; the shot count restarts at 0
   * - rst_link_n
     - 4 clk_link cycles
     - ``m_axis_tvalid`` falls at once and stays low until two clk_link edges after the pin rises; every burst not yet completely sent is lost, and so is every burst of which a word was written before the core side stopped writing; if any burst is lost, flag 3 is set on the sixth clk_core edge after the pin falls, or the seventh when the core side's synchronizer takes the fall one edge late, unless the core side's synchronizer takes the fall on the first or second clk_core edge after ``rst_core_n`` rises (the fall comes before the second edge, or just too late for it), which leaves the flags as the core reset cleared them; the core resumes with the next whole burst, written from its first word
   * - both
     - the longer of the two
     - the block starts empty; no burst appears before row 15 of frame 0 has been written for its channel

After its reset has ended, each port behaves normally: ``s_axis_tready`` rises one cycle after the core registers leave reset and a word can be accepted from then on, and ``m_axis_tvalid`` can rise in the first cycle if a burst is waiting.
