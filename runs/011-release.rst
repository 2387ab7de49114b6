Run 44: the release build
=========================

Both levels of release 1.0 are signed off on a build from a clean checkout. Run 44 is ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of commit 119ff7e with an empty build folder, at 8 threads for the
layouts and 4 jobs for each sign-off. ``signoff run --release`` ran on each level beside it, in a folder of
its own (``build/signoff/lane-release`` and ``build/signoff/quad-release``). Each started once the level's
own sign-off had begun, and the quad's only after the lane's had passed, so that its ``levels`` check found
the lane's finished report. The machine was stopped while ``make signoff`` ran its last stage, the project's
checks and the netlist simulations, so its exit status was not seen; the same checks had been run by hand
in the same folder beside the quad's sign-off.

Nothing that the layouts read changed between run 43 and commit 119ff7e. The hand-off views now carry the
project's title line, the lane's unit testbench checks the present specification, the ``cdr`` run has a
last phase that stops lane 0's recovered clocks while the mux withdraws them after a lock loss, and CI runs
its steps in one make.

What it gave
------------

Both levels' layouts are run 42's byte for byte (DEF, GDS, netlists, SPEF and the routed databases have the
same checksums), and the views that sign-off rebuilt equal the committed ones.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - time
   * - lane, ``make signoff-lane``
     - SIGNOFF PASS, 29 checks
     - 80 minutes
   * - lane, ``--release``
     - SIGNOFF PASS, 30 checks with ``record``
     - 80 minutes
   * - quad, ``make signoff-quad``
     - SIGNOFF PASS, 31 checks with ``levels``
     - 102 minutes
   * - quad, ``--release``
     - SIGNOFF PASS, 32 checks with ``levels`` and ``record``
     - 104 minutes
   * - project checks and netlist simulations, run by hand beside the quad's sign-off
     - every check and simulation passed, with run 42's reports
     - 60 minutes
   * - ``make signoff``'s last stage (the same checks and simulations)
     - cut off when the machine stopped; not seen to end
     - 

Every figure of the lane's report equals run 43's except two: the bench's shortest run grew from 4,514 to
5,110 cycles with the new phase of ``cdr``, and the bench took 54.3 s in all against 52.2. The recorded
figures in ``runs/signoff.csv`` did not change at either level, and the two release runs, which were not
given ``--record``, passed ``record`` against them. The quad's figures equal run 43's but for the bench's
time. ``--release`` failed nothing that the plain runs had passed. The open item ``latency22`` stands in
``signoff/pending`` under a key of the project's own, without a colon, and both release runs passed with
it listed.

The mutant survivor that the new phase was written for
------------------------------------------------------

The lane's mutant check still lists draw 8 as a survivor::

    note: survivor 8 (all): rtl/lane/rclk_mux.sv:144: the value after 'if (rclk_stalled) begin' inverted,
          in the logic of u_rclk_mux_b.force_next

The same mutation, applied by hand to a copy of commit 119ff7e in ``u_lane0.u_rclk_mux_b`` alone, fails the
new phase (``lane0 B-to-A: not aligned after 2000 ns`` at 7,405.8 ns). The sign-off's own bench with draw 8
switched on realigns both directions of lane 0 at 5,375.8 and 5,409.2 ns, exactly as with no mutant. The
cause of the difference was not found. The lane keeps 27 of 30 and 19 of 20, over the bars of 26 and 14,
and ``tests/cases/mutant_notes.rst`` lists the draw as a survivor.

Not checked here
----------------

The release build ran on one machine. A second machine was not used, so the determinism shown by run 35
was not repeated across machines for this commit.
