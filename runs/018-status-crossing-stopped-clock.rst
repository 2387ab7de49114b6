Runs 72 to 76: the status crossing with a stopped receive clock
================================================================

A one-cycle side reset could still bring the old status back through the lane's status crossing when the
side's receive clock had no edge while the reset bit was set. The crossing was mended at its cause, both
levels were laid out again (runs 72 to 75), and run 76 signed them off in full from a clean checkout.

Fault and mend
--------------

The source's reset withdraws its request toggle from 1 to 0 at its first edge in reset, and the destination
may already have acknowledged that toggle. The receiver ignored toggles only while its synchronized copy of
the source reset (``src_running``) was 0. With the receive clock stopped during the reset bit (stopped with
``cdr_lock`` at 1, or in a handover's gap), the withdrawal and the source's release come at the first two
edges after the restart, one receive period apart. With the recovered clock 2,400 ppm fast and the restart
just after a core edge, both left their synchronizers at the same core edge, so ``capture`` took the held
word from before the reset. The guard depended on the order of two independently synchronized signals.

The receiver now holds a ``first_word`` flag from either reset (the receiver's own or the synchronized source
reset) until its first capture, and while it is set takes only a toggle that rises. The source's toggle is 0
after its reset, so the first word that it sends afterwards always raises the toggle, and a withdrawal always
lowers it, whatever order and spacing the two synchronizers give. The source waits for the acknowledge of the
withdrawal before it sends, so the two never overlap. The receiver's reset tail and the source-reset guard
stay, for a toggle sent just before the reset. Both instances in ``snt_lane`` use the one module.

.. list-table:: Tests, on the RTL of commit 657efa8 and on the mend (cc85b6b)
   :header-rows: 1

   * - test
     - before the mend
     - after
   * - ``run_lane_side_reset.sh``, run ``+stopped_clock``: each side's clock stops high, a one-cycle side
       reset, restart 0 to 2 ps after core edge 5 at 12G with the clock 2,400 ppm fast, and a mid-cycle
       control
     - 48 of 48 near-edge restarts show align 1 and the old request 10 cycles after the set, with events 4
       and 5 queued; 0 of 48 mid-cycle
     - 0 of 96 fail
   * - ``run_status_sync.sh``, source clock stopped during the reset and restarted just after a destination
       edge
     - 24 of 24 resets at 12G and 16 of 24 at 22.5G show the old word; 0 of 24 mid-cycle
     - 0 of 72
   * - ``run_status_sync.sh``, reset at the source edge that raises the toggle, with the source-reset
       synchronizer a cycle late
     - pass
     - pass, and kills the ``tail_bypassed`` mutant, which the first-word flag had let survive

``tb/unit/mutate_status_sync.sh`` kills three of its four mutants. ``first_word_source_only`` survives,
because in the lane both ends are always reset together and either term sets the flag in time
(``tests/cases/mutant_notes.rst``). ``make unit`` passes all 19 benches.

Layouts
-------

Lane run 72 on commit cc85b6b met setup and hold, but the sign-off's ``electrical`` check failed:

.. code-block:: text

    fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

Placement's repair had left ``core_rst_n`` with two repair buffers only, so the port buffering step at the
clock stage skipped the port, and the clock stage's timing repair then removed one of them and hung its loads
on the port. The step now also marks the repair buffers that already serve a port as do-not-touch (commit
7aa71ef). Run 74 is the lane with it, run 75 the quad on run 74, each ``make lane-final lane-views`` or ``make
quad-final`` at 8 threads. Run 73 is the quad on run 72.

.. list-table:: Sign-off slack, electrical and clocks (``--only slack,electrical,clocks``)
   :header-rows: 1

   * - run
     - level
     - setup (ps)
     - hold (ps)
     - electrical, clocks
   * - 72
     - lane
     - +81.7
     - +2.0
     - electrical fails on ``core_rst_n``, clocks pass
   * - 73
     - quad
     - +49.4
     - +3.9
     - electrical passes, clocks fail (cfg_clk divider slew 64.9 ps at TT)
   * - 74
     - lane
     - +81.8
     - +2.4
     - pass
   * - 75
     - quad
     - +48.7
     - +2.0
     - pass

Run 73 also failed the quad's clock check on the clock pin of cfg_clk's divider:

.. code-block:: text

    fail slew/func22/TT: 64.886 ps (at most 60), u_clock_root.cfg_divider$_SDFF_PP0_/CLK; 1 of 3933 pins over

On run 75 the same pin reads 49.2 ps. The divider still hangs on the root net of core_clk, and its slew moves
by some 15 ps between layouts that differ only in the lane's view and in a few repair buffers, so it stays
the quad's closest clock pin to its limit.

The new synthesis moved the lane's cells (22,442 synthesized, 26,732 logic cells placed against 26,970 on
run 68, SLVT 1.4% against 0.2%). The lane die is 128.628 x 65.880 um (8,474.0 um2) and the quad's 140.832 x
416.880 um (58,710 um2). ``make check-lane`` reads core_clk at 283.4 ps from the pin (limit 300) and the
receive clocks at up to 340.6 ps (limit 350) at SS, and ``make check-quad`` core_clk skew 44.0 ps with the
lanes (85.2 on run 69) and cfg_clk at 408.1 ps (limit 420). The hand-off views come from runs 74 and 75
(commit 6b681be).

Sign-off
--------

Run 76 is ``make signoff SIGNOFF_ARGS=--record`` at 8 threads in a clean checkout of commit 6b681be with an
empty build folder. It rebuilt runs 74 and 75 byte for byte (``rebuilt`` passed on every view).

.. list-table:: Run 76
   :header-rows: 1

   * - level
     - verdict
     - setup, hold (ps)
     - other figures
   * - lane
     - SIGNOFF PASS, 28 checks
     - +81.8, +2.4
     - IR 0.14%, 13.54 mW, mutants 27 of 30 and 19 of 20, coverage 100% of 1,008 lines and 382 branches
   * - quad
     - SIGNOFF PASS, 30 checks
     - +48.7, +2.0
     - IR 0.60%, 113.1 mW as the sign-off counts it, mutants 27 of 30 and 17 of 20, coverage 100% of 1,524
       lines and 99.7% of 605 branches

Both levels drew the same mutants as run 71 and left the same survivors. The lane's hold margin is thin at
its own sign-off (+2.4 ps, shift at FF), and flat timing of the quad with its lanes reads +8.6 ps at FF.

.. list-table:: Project checks of run 76
   :header-rows: 1

   * - check
     - run 69 and 71
     - run 75 and 76
   * - flat timing, func22 setup at SS and hold at FF
     - +33.0, +5.5 ps
     - +38.3, +8.6 ps
   * - transmit ports, setup and hold
     - +80.7, +49.4 ps
     - +128.8, +42.8 ps
   * - lane core_clk insertion, receive insertion at SS
     - 274.1, 332.2 ps
     - 283.4, 340.6 ps
   * - quad core_clk skew with the lanes, cfg_clk insertion at SS
     - 85.2, 375.6 ps
     - 44.0, 408.1 ps

``make power`` in run 76 gives the lane 13.60, 3.58 and 2.63 mW at TT in func22, func12 and shift, and the
quad's own logic 9.76, 5.35 and 1.85 mW (9.77, 5.35 and 1.86 on run 71).

The project's checks and the netlist simulations in run 76's ``make signoff`` passed, and the command ended
with exit status 0 after 175 minutes. Its switch simulation ran the routed netlists with their SDF at SS and
FF and gave the shortest receive-clock pulse 434.3 ps (low, SS) and the shortest core_clk pulse 442.7 ps
(high, FF), against 400 ps, the same lines as ``make switch-sim NETSIM_STAGE=final`` on runs 74 and 75 at
commit 7aa71ef (``runs/checks/netsim_delays.txt``). The scan simulation flushed all 20 chains (1,730, 1,730,
1,730 and 1,728 flops in each lane, 977, 977, 977 and 974 in the top). ``make switch-sim-slow-leg`` was not
run again on these netlists. CI (``.ci/run`` with an empty HOME) passed on commit 1c9e8e9 in 1,516 s while
the quad's sign-off ran beside it.
