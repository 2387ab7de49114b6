Runs 66 to 71: five faults at the ports, and the layouts with their mends
=========================================================================

Five faults were seen at the ports of ``snt_lane`` and ``snt_quad`` in RTL simulation, or follow from the
RTL's structure. Each was mended at its cause, and each has a unit testbench that fails on the RTL of commit
c40ef40 and passes on the mended RTL. Both levels were then laid out again (runs 66 to 69) and signed off in
full from a clean checkout (runs 70 and 71).

Faults and mends
----------------

A recovered clock that stops while words pass left the elastic buffer's read side running into the entry at
the stopped write pointer. The range check is a register loaded a cycle ahead, so the read made at level 0
was still valid and sent entry P from 32 words earlier to the far side. ``rd_valid`` now also needs a level
of 1 to ``LEVEL_LIMIT``. The elastic buffer bench's new stop runs then showed a second path to the same
entry: at level 0 an insert read the stale unit tag at the head, stepped the pointer back, and the pointer
move masked the range stop, so words already sent went out again. The insert now needs the head entry to be
published.

A core reset that asserts during an AXI access could hang the register interface. The bridge's two state
flops took the asynchronously asserted reset as data, and a split in which bit 1 took it a cycle before bit
0 loaded HOLD without passing RESULT. The bridge now takes the reset into its sequencer through a
two-stage synchronizer. Only the response's error flag, a single register, still reads the reset directly.
A reading of the RTL for other registers that take an asynchronously asserted reset or pin as data found
the reset pipeline's own stages (``band01_rst_n``, ``band23_rst_n``, ``centre23_rst_n`` and the lane's
``side_a_core_rst_n``), each of which starts a unit's reset and holds no state of its own, and the lane's
pins, which all pass synchronizers first.

A side reset of one or two cycles brought back the old status. The source's reset withdraws its request
toggle, which the destination may already have acknowledged, and the destination's reset followed the
register bit for one cycle only, so the withdrawn toggle was taken from the unreset held word. The status
receiver now takes nothing while it sees the source in reset, through a synchronizer, and its own reset
lasts two cycles beyond the bit. Clearing the held word in the source's reset was tried first and failed the
status crossing bench, because the word then moved within the capture window of a toggle already in flight.

The codeword with which block lock is lost was decoded from words at two framings, since the slip at the
losing check moved the offset in the middle of that codeword. The aligner now slips only while hunting. The
relock time after four bad headers on a steady line fell from 364 to 379 codewords to 32, and after a bit
inserted on the line it rose from 36 to 37, by the lock loss bench.

With ``OOB_IDLE_MAX`` at 0xFFFF the OOB detector never re-armed, because the measured duration saturated at
0xFFFF. The duration now has a 17th bit.

.. list-table:: Unit testbenches, on the RTL of commit c40ef40 and on the mended RTL
   :header-rows: 1

   * - fault
     - testbench
     - before the mends
     - after
   * - stale entry after a clock stop
     - ``run_elastic_buffer.sh`` (stop12, stop22, unit_end)
     - all 8 stop runs fail
     - 21 runs pass
   * - bridge hang at a core reset
     - ``run_cfg_bridge_reset.sh``
     - 136 of 1,124 runs hang (state HOLD)
     - 276 runs pass
   * - old status after a short side reset
     - ``run_status_sync.sh``, ``run_lane_side_reset.sh``
     - 16 of 144 resets, and every lane run, show the old word
     - pass
   * - codeword miscounted at a lock loss
     - ``run_lock_loss.sh``
     - 5 errors (corrected +5 and uncorrectable +2 per loss, against +6 and +1)
     - pass, and on 40 more seeds
   * - no re-arm at ``OOB_IDLE_MAX`` 0xFFFF
     - ``run_oob_detect.sh``
     - 8 errors
     - 99 cases pass

The insert term came after the elastic buffer bench had been written against the first mend, which it
failed in 3 of its 8 stop runs. ``make unit`` runs every unit bench and is part of ``make ci``: 19 benches,
2 minutes, all pass on commit a0f154c. With the status crossing of commit c40ef40 it fails and names the
bench.

Layouts
-------

The lane's layout (run 66) and the quad's (run 67) on the first mends met setup and hold at sign-off, but the
quad's clock check failed on the clock pin of cfg_clk's divider:

.. code-block:: text

    fail slew/func22/TT: 85.318 ps (at most 60), u_clock_root.cfg_divider$_SDFF_PP0_/CLK; 1 of 3933 pins over

The divider hangs on the root net of core_clk. The buffers that hold the top's own tree back for the gated
lanes stood beside the tree's first buffer, 75 um from the root, so the root net carried two long wires
(18.1 fF of wire). Run 69 places them beside the root, where the net keeps only the lane trunk's wire. The
lane pins then arrive 35 ps earlier, and three buffers hold the top's tree back where two had. The quad's
core_clk skew with its lanes rose from 60.4 to 85.2 ps at SS (limit 100).

.. list-table:: Sign-off slack, electrical and clocks (``--only slack,electrical,clocks``)
   :header-rows: 1

   * - run
     - level
     - setup (ps)
     - hold (ps)
     - clocks
   * - 66
     - lane
     - +66.3
     - +5.5
     - pass
   * - 67
     - quad
     - +67.1
     - +3.5
     - fail, divider clock slew 85.3 ps at TT
   * - 68
     - lane
     - +37.5
     - +1.7
     - pass
   * - 69
     - quad
     - +83.5
     - +3.8
     - pass

The hand-off views in ``views/`` come from runs 68 and 69 (commit c654ba3).

Sign-off
--------

Run 70 is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit c654ba3 with an empty build
folder. Its lane rebuilt run 68 byte for byte (``rebuilt`` passed on every view and manifest) and passed 27
checks, but ``crossings`` failed on the status receivers' new synchronizers:

.. code-block:: text

    fail unlisted/func22: 2 crossings with no [[crossing]] entry: u_reset_sync_a.reset_sync_stage[1]
    (core_clk+rclk_a) to u_status_sync_a.u_source_reset_sync.sync_stage[0] (core_clk), ...

Commit 20fbf6d lists them as synchronizers (``signoff/lane.constraints.toml``), and ``--only crossings`` on
run 68 then passed. Run 71 is the same build on commit 20fbf6d.

.. list-table:: Run 71
   :header-rows: 1

   * - level
     - verdict
     - setup, hold (ps)
     - other figures
   * - lane
     - SIGNOFF PASS, 28 checks
     - +37.5, +1.7
     - IR 0.13%, 13.55 mW, mutants 27 of 30 and 19 of 20, coverage 100% of 1,003 lines and 379 branches
   * - quad
     - SIGNOFF PASS, 30 checks
     - +83.5, +3.8
     - IR 0.60%, 113.2 mW as the sign-off counts it, mutants 27 of 30 and 17 of 20, coverage 100% of 1,519
       lines and 99.7% of 602 branches

``make power`` in run 71 gives the lane 13.61, 3.58 and 2.62 mW at TT in func22, func12 and shift (13.58,
3.56 and 2.61 on runs 59 and 64, record 015), and the quad's own logic 9.77, 5.35 and 1.86 mW (9.16, 5.03
and 1.76). The third buffer that holds the top's tree back adds to its clock power.

Not run here: the switch simulation with delays is record 017's, on the netlists of runs 68 and 69, and run
71's ``make signoff`` ran the switch simulation of commit 20fbf6d, without delays.
