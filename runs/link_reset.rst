Link reset on the core side (release 1.4)
=========================================

Two faults of release 1.3 sat in the link-reset path on the core side of the output FIFO, and the FIFO model found a third while it was brought to the new reset steps.
All three are in the RTL of the released block, so release 1.4 is a new layout from rtl/ rather than a metal fix (doc/design_review.rst, L1 to L8).

Faults and fixes
----------------

The core copy of ``rst_link_n`` (``u_rst_sync_fifo``) was asserted asynchronously, so it cleared the FIFO's core-side pointers and tokens at any phase of clk_core.
Through logic alone they drive the write enable, the drop and the burst handshake, which ``u_out.word_index`` and ``u_ctrn.burst_valid`` sample, and only the core reset clears those two.
With the output stalled, a reset could clear ``burst_valid`` and leave ``word_index`` at 16, and the next burst was then written from word 16 or dropped before it began.
The copy is now asserted through its two clk_core flops (commit c678145).

The output-loss flag looked only at the fill before the copy was asserted, while the core side goes on writing until its synchronized copy falls, so a reset one or two cycles before a burst's first write lost the burst with flag 3 low.
The flag is now also set when a begun burst is dropped, and the fill is taken from the cycle before the copy's first stage takes the fall, because the link side's cleared read count can reach the core side one edge before the copy clears the write side (commit c678145).

The link side returned the count of words loaded into its output register, so a last beat waiting for ``m_axis_tready`` was already free on the core side, and a link reset lost that burst with flag 3 low.
The count that crosses now steps when a beat is transferred or a word discarded (commit a82ea3d).
The first layout run of the change was stopped in detailed routing for this fix.

Sign-off times the release of each reset but leaves the arcs through a flop's clear pin off, so what an assertion does downstream was never timed; ``make reset-paths`` now times it (commit bc31df5).

Release 1.3 against the fixes
-----------------------------

Release 1.3 was rebuilt from a clean clone of 45f9809 beside the project (``make cell-list cts route finish eco check-base eco-synth eco-metal`` on eight threads, 83 min beside another flow).
check-base passed (``ea362027...``, release 1.2's database), and the patched database equals release 1.3's by SHA-256 (``49b91954...``).
Each new check fails on it or on its RTL:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3
     - release 1.4
   * - ``test=rst_link`` (resets around a burst's first write)
     - BENCH FAIL, 23 errors on the RTL of 45f9809
     - passes
   * - ``make reset-paths``
     - fails: both stages of ``u_rst_sync_fifo`` are cleared from port ``rst_link_n``
     - passes at slow and fast
   * - ``make test-model`` (variants of the old RTL)
     - both variants give counterexamples
     - model/fifo.m: no error found
   * - timed simulation of the routed netlist (``make link-reset-timed``)
     - fails at 7.400 ns of 195 offsets
     - passes at all 195 offsets

From the bench log on the RTL of 45f9809 (``+test=rst_link +seed=7``):

.. code-block:: text

   ERROR 1390238 ns: link reset -2 cycles from the first write of channel 19: the burst was lost and stat_error[3] stayed low
   ERROR 1391490 ns: link reset -1 cycles from the first write of channel 21: the burst was lost and stat_error[3] stayed low
   ERROR 1392752 ns: link reset 0 cycles from the first write of channel 23: stat_error[3] rose on clk_core edge 4 after the pin fell, not the sixth
   ERROR 1410644 ns: link reset with the last beat of channel 52 waiting: stat_error[3] stayed low, expected on the sixth clk_core edge
   ERROR 1418634 ns: link resets that cost a burst begun after the pin fell happened 2 times, at least 4 expected
   rst_link: 23 errors
   BENCH FAIL

The other errors of that log come from the timing that the specification now states for the core copy (the write side stops after the fourth edge, the flag rises on the sixth, and a quick second reset costs one more burst).
On the RTL before a82ea3d, the waiting-last-beat case fails alone:

.. code-block:: text

   ERROR 1397286 ns: link reset with the last beat of channel 52 waiting: stat_error[3] stayed low, expected on the sixth clk_core edge

``make reset-paths`` on release 1.3's base database (slow corner):

.. code-block:: text

   reset_paths: FAIL u_rst_sync_fifo.u_rst_sync_stage1$_DFF_PN0_ is cleared from port rst_link_n, so its reset asserts asynchronously
   reset_paths: FAIL u_rst_sync_fifo.u_rst_sync_stage2$_DFF_PN0_ is cleared from port rst_link_n, so its reset asserts asynchronously
   reset_paths: slow FAILED (2)

``make test-model``:

.. code-block:: text

   test-model: checking fifo_clear_in_write, which must fail
   	Assertion failed: tests/cases/model/fifo_clear_in_write.m:439.5-81: burst lost without the output-loss flag
   test-model: checking fifo_load_counts, which must fail
   	Assertion failed: tests/cases/model/fifo_load_counts.m:416.5-81: burst lost without the output-loss flag

On release 1.4's database ``make reset-paths`` gives, at slow and fast:

.. code-block:: text

   reset_paths: core copy of rst_link_n setup worst +1.674 ns at scan_out[6], 110 endpoints
   reset_paths: core copy of rst_link_n hold worst +0.590 ns at u_out.u_afifo.g_entry[3].entry[7]$_DFF_P_/SCD, 103 endpoints
   reset_paths: rst_core_n to the FIFO clock gates setup worst +1.943 ns at u_out.u_afifo.g_word[18].u_icg_word.u_cell/GATE, 36 endpoints
   reset_paths: rst_core_n to the FIFO clock gates hold worst +3.200 ns at u_out.u_afifo.g_entry[2].u_icg_entry.u_cell/GATE, 36 endpoints
   reset_paths: slow passed
   reset_paths: core copy of rst_link_n hold worst +0.212 ns at u_out.u_afifo.g_entry[3].entry[7]$_DFF_P_/SCD, 103 endpoints
   reset_paths: fast passed

Timed simulation
----------------

``make link-reset-timed`` writes an SDF at the slow corner from the routed database (OpenSTA, with the clear arcs on, since they would otherwise be written as zero), simulates the netlist in Icarus with the kit's cell models at 1 ps precision and the SRAM's read delay taken from the SDF, and checks four delay probes against the SDF.
With P = 256 and one tap, channel c settles at 200c - 6400, so every channel's samples are known.
For each offset the output is stalled with the FIFO full and the core side waiting on a burst's last word (``word_index`` 16, ``burst_valid`` 1, probed in the netlist), and ``rst_link_n`` falls at that offset after a clk_core edge for four clk_link cycles.
The next burst must be the one after the two that the reset costs, whole from its header, with its channel's samples, and traffic must go on with flag 3 set.

.. list-table::
   :header-rows: 1

   * - run
     - database
     - offsets
     - result
     - wall time
   * - timed-45f9809
     - release 1.3 (rebuild-45f9809)
     - 195, 0 to 9.700 ns in 50 ps
     - FAIL at 7.400 ns
     - 4,248 s, two jobs
   * - timed-45f9809-fine
     - release 1.3
     - 41, 7.300 to 7.500 ns in 5 ps
     - FAIL at 7.300 and 7.365 to 7.410 ns
     - 2,092 s, two jobs
   * - timed-3e7ab74
     - release 1.4 (main-3e7ab74, equal to final-3e7ab74's by SHA-256)
     - 195, 0 to 9.700 ns in 50 ps
     - PASS, 195 of 195
     - 3,406 s, four jobs

On release 1.3 the failing trial shows steps 4 and 5 of the fault: the clear reaches ``burst_valid`` before an edge and ``word_index`` after it, and the next burst then arrives while the synchronized copy is low and is dropped before it begins.

.. code-block:: text

   1278126.156 ns  rst_link_n 0  word_index 16, burst_valid 0  fifo_live 1
   1278203.820 ns  rst_link_n 1  word_index 16, burst_valid 1  fifo_live 0
   1278213.528 ns  rst_link_n 1  word_index 0,  burst_valid 0  fifo_live 0
   FAIL next burst channel 27 (channel 26 comes next)

No trial showed the other outcome, a burst written from word 16 with stale words.
On release 1.4 the same endpoints are reached only from the copy's second stage, an ordinary clk_core path with 3.44 ns of setup slack at slow.
The simulation has no timing checks, so metastability is not modelled and each flop takes D at its clock edge, it runs the slow corner without the derate, and its 50 ps step is as wide as the window that it found on release 1.3.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - run
     - what
     - outcome
   * - flow-c678145
     - the change of c678145, cell list to detailed routing
     - stopped in detailed routing for the fix of a82ea3d; global route read -0.05 ns (flow)
   * - flow-a82ea3d
     - synthesis to the repaired database, main checkout, eight threads, 74 min
     - flow's final report +0.450 ns setup at slow and +0.067 ns hold at fast; the sign-off checks without DRC and the bench (run main-a82ea3d) passed but for electrical
   * - main-a82ea3d
     - ``signoff run`` without lock, bench, coverage, mutants, gatesim and DRC
     - electrical failed: ``u_comp.u_cmp_ram1.u_macro/A_DOUT[13] 64.26 fF (at most 64)``, in both modes at slow; setup +0.450 ns, hold +0.067 ns, power 36.89 mW; every other check that ran passed
   * - final-dc42228
     - clean clone, ``make signoff SIGNOFF_ARGS=--record``
     - stopped in the second repair round, which again buffered no SRAM output (below)
   * - final-3e7ab74
     - clean clone, ``make signoff SIGNOFF_ARGS=--record``
     - runs/release_1.4.rst

The repair buffered an SRAM output only when the timer's capacitance check reported it, and that check did not report ``A_DOUT[13]``, neither before the first round (61.33 fF at slow) nor after it (64.26 fF).
The first fix (commit dc42228) only made the second round look as well, so run final-dc42228 was stopped.
The repair now reads each SRAM output's load from the extraction at slow and buffers it above 60.8 fF, 95% of the limit, which leaves room for the wires that a later round moves (commit 3e7ab74).
On the placed-and-routed database before the repair that selects ``A_DOUT[13]`` (61.33 fF) and ``A_DOUT[11]`` (63.40 fF) of ``u_cmp_ram1``.
