Load-sized clock tree, whole sign-off run
=========================================

This run judged the database of run r12 (runs/tree_4.rst): the placed database of release 1.0, the clock tree of flow/clock_trunk.tcl and flow/clock_feeders.tcl and the repair of ``make eco``, all as committed in f8ab5f1, built as variants r12 and r12eco on eight threads.
``signoff run signoff/beardfish_dec.toml -D flow=r12 -D final=r12eco --record`` ran with the configuration of commit 374fb68, which adds the goals of release 1.1 (power at most 42.0 mW, clock buffers and gates at most 10.0 mW, setup at least +0.40 ns, hold at least +0.05 ns).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 808 s
   PASS  ir           2 of 2 items passed, 813 s
   PASS  gatesim      24 of 24 items passed, 883 s
   PASS  lvs          10 of 10 items passed, 900 s
   PASS  drc          3 of 3 items passed, 2521 s
   PASS  goals        12 of 12 items passed, 0 s
   figures: ... power_mw=36.827 period_ns=9.708 setup_slack_ns=0.61395 hold_slack_ns=0.06516 ...
   SIGNOFF PASS beardfish_dec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Cause and fix
-------------

Release 1.0 spent 20.2 of its 51.0 mW in clock buffers and gates (run power-ca6cca3), because the tree builder had inferred sg13g2_buf_16 for every buffer and 281 sg13g2_buf_16 feeders held the near taps back.
The tree builder now builds on sg13g2_buf_2, a sizing step gives each clock buffer the smallest drive that keeps its loads within 0.13 ns at slow, and the feeders are sg13g2_buf_2 chains at the trunk nodes whose counts come from timing (the specification's section Buffer sizes and feeders).
Six attempts were judged at the clock-tree stage and two on routed databases before this one was adopted (runs/tree_4.rst).

Before and after
----------------

Power is sign-off's per-instance table at typical on the workload activity, put into parts by ``make clock-power``.
Clock figures are ``make check-final`` on the repaired database with the flow's extraction at the slow and fast corners, and the slacks are sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (final-ca6cca3)
     - release 1.1 (final-f8ab5f1)
   * - trunk (mW)
     - 0.532 (16 sg13g2_buf_16)
     - 0.432 (16 sg13g2_buf_16)
   * - taps (mW)
     - 0.618 (35 sg13g2_buf_16)
     - 0.103 (35 sg13g2_buf_2)
   * - feeders (mW)
     - 5.054 (281 sg13g2_buf_16)
     - 0.795 (263 sg13g2_buf_2, 9 sg13g2_buf_4)
   * - tree builder's buffers (mW)
     - 13.361 (1,851 sg13g2_buf_16)
     - 4.426 (1,520 sg13g2_buf_2, 292 sg13g2_buf_4, 37 sg13g2_buf_8, 1 sg13g2_buf_16)
   * - SRAM leaves (mW)
     - 0.075 (9 sg13g2_buf_8)
     - 0.075 (9 sg13g2_buf_8)
   * - balance buffers (mW)
     - 0.142 (45 sg13g2_buf_2)
     - 0.017 (6 sg13g2_buf_2)
   * - clock gates (mW)
     - 0.444 (164)
     - 0.358 (164)
   * - clock buffers and gates (mW)
     - 20.225
     - 6.206
   * - flops, SRAMs, everything else (mW)
     - 15.201, 5.051, 10.553
     - 15.108, 5.051, 10.462
   * - whole block (mW)
     - 51.030
     - 36.827
   * - mean clk_core arrival, slow and fast (ns)
     - 2.668, 1.211
     - 2.707, 1.142
   * - flop arrivals (insertion), slow and fast (ns)
     - 2.519 to 2.922, 1.133 to 1.335
     - 2.532 to 2.969, 1.054 to 1.243
   * - spread, slow and fast (ns)
     - 0.403, 0.202
     - 0.438, 0.189
   * - SRAM lead on the flops' mean, slow and fast (ns)
     - 1.124, 0.486
     - 1.294, 0.477
   * - hold buffers (share of cell area)
     - 1,692 (1.52%), none at SRAM inputs
     - 1,113 (1.07%), none at SRAM inputs
   * - cell area, utilization
     - 843,995 um2, 53.43%
     - 762,391 um2, 52.08%
   * - worst setup at slow, worst hold at fast (ns)
     - +0.507, +0.076
     - +0.614, +0.065
   * - worst clock pin slew at typical (ps)
     - 47
     - 92

The worst setup path at slow runs from ``u_cic.hist_parity`` to ``u_comp.g_bank[1].bank_data[2]``, the CIC's history write into the compensator's bank register (+0.614 ns).
The worst hold path at fast, the same in both modes, enters at ``scan_in[3]`` and ends on the scan input of ``u_array.g_fir[7].u_lane.partial_high[2]`` (+0.065 ns).
Hold at fast lost 11 ps, which leaves 15 ps over the goal.
The trunk stayed on sg13g2_buf_16 and now carries lighter loads, so the SRAM pins come earlier (the latest, u_cmp_ram2, at 1.413 ns at slow against 1.544 ns) and the lead grew at slow.

Not covered
-----------

The run took 51 minutes on the machine beside a clean build of release 1.1, and the record it wrote equals the committed runs/signoff.csv in every figure.
The IR drop is 0.049% on VDD and 0.068% on VSS, and the DRC ran 862 rules with no marker.
The kit's density rules were not run on this database (release 1.0's run density-ca6cca3 stands; this database has 81,600 um2 less cell area).
