Elastic buffer occupancy at 12G
===============================

The top testbench's 12G workload reports each direction's stored occupancy as its latency less 5 cycles,
and at one deletable dword every 200 dwords, with centre-spread SSC of ±2,300 ppm on offsets of +100,
-100 and +40 ppm, it read 3 words against the specification's 4 to 8. This record finds where that 3 comes
from, tries three changes to the read side's compensation, and measures each.

Measurement
-----------

The figures come from a copy of the top testbench in the build folder, which is not committed. It adds a
probe that reads each buffer's write and read pointers at every write edge while the read side runs, and
keeps the lowest and highest difference over the measured traffic. That difference is the number of words
stored ahead of the word being written. The copy also takes the gap between deletable dwords of the four
B-to-A directions from ``+gap`` (199 gives one every 200 dwords, 415 one every 416). The A-to-B directions
keep the bench's random gaps of 16 to 200 dwords. Each run is the bench's workload at 12G:

.. code-block:: text

   snt_quad_tb +test=workload12 +gap=199 +period_ns=0.888889                  (B200)
   snt_quad_tb +test=workload12 +gap=415 +period_ns=0.888889                  (B416)
   snt_quad_tb +test=workload12 +gap=199 +cycles=100000 +watchdog_us=400 ...  (B200L)
   snt_quad_tb +test=workload12 +gap=415 +cycles=100000 +watchdog_us=400 ...  (B416L)

The bench's own 14,000 cycles cover about two SSC periods. The runs marked L measure 100,000 cycles (about
14 periods), because two attempts held 4 words in the short run and lost it in the long one. Every run in
the table below ends in BENCH PASS, with 1000 words per 1000 cycles and no word lost.

Cause
-----

At the specification's density the stored occupancy does not fall to 3. Run B200L reads 4 to 7 words on
all eight directions, while the bench's estimate reads 3 to 7:

.. code-block:: text

   PROBE lane0 B-to-A stored 4 to 7 recentres 0
   workload lane0 B-to-A: ... latency 8.10 to 11.70 cycles, occupancy 3 to 7 words

The word with the lowest latency, 8.10 cycles, had at least 4 words stored ahead of it, so the fixed part
of its path was at most 4.10 cycles. Rounding 8.10 down and taking 5 off gives 3. The estimate's offset,
not the buffer, makes this dip. The testbench is left as it is.

At one deletable dword every 416 dwords the dip is real (run B416L: 3 to 8 words on the B-to-A directions,
the bench's estimate 2 to 8). The level runs two words below the stored occupancy. In a unit run of the
buffer with the same SSC, the difference was 2 in 119,656 of 120,012 samples and 1 or 3 in the rest, all
of them next to a slip of the clocks' phase. The read side therefore inserts at 4 stored words and deletes
at 7, and does so only when a unit passes its head. Between two units 832 words are written, and at
2,400 ppm the writer gains or loses 2.0 words in that time, which is as much as the unit. A unit that passes
at 5 words while the writer is slow is left alone, and the occupancy is down to 3 before the next one. At
one dword every 200 the drift between units is at most one word, so 4 holds.

Attempts
--------

Each attempt changes only the 12G thresholds of the read side, and was run from one build that selects the
attempt by a plusarg. The 22.5G thresholds stay as they are in every attempt.

- A1 counts the drift of a whole unit interval: insert below 4 (at 5 stored words), delete above 4.
- A2 tracks the drift direction: after an insert the read side inserts below 4, after a delete below 3, and
  it always deletes above 4.
- A3 makes the level finer: a second synchronizer samples the Gray pointer on the falling edge of core_clk,
  and the sum of both levels counts half words. It inserts below 3.5 and deletes above 4.5.
- A4 is A2 on the level of A3.

.. list-table:: Stored occupancy at 12G, 100,000 cycles (bench estimate in brackets)
   :header-rows: 1

   * - run
     - one per 200
     - one per 416
     - units compensated per B-to-A direction, one per 200
   * - B (this design)
     - 4 to 7 (3 to 7)
     - 3 to 8 (2 to 8)
     - 57 to 58
   * - A1
     - 4 to 8 (3 to 8)
     - 3 to 9 (2 to 9)
     - 150 to 155
   * - A2
     - 4 to 8 (3 to 8)
     - 3 to 8 (2 to 8)
     - 78 to 86
   * - A3
     - 4 to 8 (3 to 8)
     - 3 to 8 (2 to 8)
     - 79 to 87
   * - A4
     - 4 to 8 (3 to 8)
     - 3 to 8 (2 to 8)
     - 129 to 132

In the bench's 14,000 cycles, at one per 200 and one per 416, B held 4 to 7 and 3 to 8 words, A1 4 to 8 and 3
to 8, A2 4 to 7 and 3 to 8, and A3 and A4 4 to 8 at both. Over 100,000 cycles A3 fell to 3 on two of the four
B-to-A directions and A4 on three. A1 leaves a dead band of a single level, so nearly every unit is inserted
or deleted. An insert at 6 words takes the occupancy to 8, and a fast writer then takes it to 9 before the
next unit. A2 helps only while the drift keeps its direction. At each turn of the SSC the first unit is judged
with the old direction's thresholds. A3 narrows the level's error to half a word, but a phase slip just after
a unit still costs a word before the next one.

Outcome
-------

No attempt raised the minimum. At one per 200 each already holds 4 words, and at one per 416 each falls to 3.
Every attempt raises the maximum at one per 200 from 7 to 8 words and compensates more often, and A1 reaches 9
at one per 416. The read side keeps its thresholds (insert below 3, delete above 4 at 12G), so the
specification's table is unchanged. Its text now states the level's offset and the cause above. What limits
the minimum is the unit's size against the drift between units. At one per 416 a 2-word unit must be placed
within a word, from a level that is itself one cycle's sample of a pointer in another clock. A3 would also
need a falling-edge synchronizer, which the lane's synchronizer wrappers do not offer, and half-cycle paths at
1.125 GHz. The link partner conditions in the integration notes carry the densities and run B416L's figure.

Runs B200L and B416L gave the same figures on the commit before event 6, on the attempts' build set to B,
and on commit 70e3765, which adds event 6 and keeps B's thresholds. The 22.5G workload and the bench's other
runs on that commit are in the final figures below.

Final figures
-------------

The bench's nine default runs were built on commit 70e3765 from the probe's copy of the testbench, with the
bench script's loop and three compile jobs. Three runs fail, each at the first event 6 that the reference
model does not yet expect:

.. code-block:: text

   test=workload22    BENCH FAIL: t=6318.667 ns log 6 unexpected entry 0000693060000000 (code 6 payload 0000000 ts 26928)
   test=ratestep      BENCH FAIL: t=17575.837 ns log 1 unexpected entry 000183a760000000 (code 6 payload 0000000 ts 99239)
   test=cdr           BENCH FAIL: t=5125.834 ns log 0 unexpected entry 00003eee60000000 (code 6 payload 0000000 ts 16110)

A second copy prints each event 6 that it reads from a log and checks every other entry as before. With it
all nine runs end in BENCH PASS.

.. list-table:: Runs on commit 70e3765 with event 6 passed over
   :header-rows: 1

   * - run
     - event 6 entries (all with payload 0)
     - other figures
   * - workload22
     - 2, both before the measured traffic, while the buffers wait for the first idle codeword after lock
     - stored 4 to 20 words (bench estimate 3 to 20), 1000 words per 1000 cycles, latency at most 25 cycles
   * - workload12
     - 0
     - as run B200 above
   * - ratestep
     - 4
     -
   * - cdr
     - 7, where a recovered clock stops before its CDR lock falls
     -
   * - oob, train, fec, resets, regs
     - 0
     -

Each of these events follows a level that left 1 to 27 while the mux passed the recovered clock, which is
what the specification reports as event 6. The reference model and the testbench still have to learn them.

The event queue's bench and the elastic buffer's bench (13 runs) pass on the same commit. The lane's bench
(``tb/unit/run_snt_lane.sh``) fails with 282 errors, as it does on the commit before event 6.

Not checked
-----------

The attempts were measured in simulation only. None was synthesized, so A3's timing was not checked. The
probe and the attempts' plusarg are in the build folder, not in the repository. Sign-off was not run on
this commit, and event 6 adds logic that the lane's synthesis, timing and mutants have not yet seen.
