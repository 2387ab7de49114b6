Runs 44 to 46: the release build
================================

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
     - n/a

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

Run 45: ``make signoff`` to its end
-----------------------------------

Run 45 repeats run 44 on commit e6cf9fe, which adds only the mutant notes to 119ff7e, in a fresh clone with
an empty build folder on the machine that replaced run 44's. To save time the quad's layout (``make
quad-final quad-handoff`` in the same folder) was started once the lane's sign-off had begun, so
``make signoff`` found it built when it reached the quad. The two ``--release`` runs ran beside it as in run
44.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - time
   * - lane layout, views and hand-off views
     - built
     - 3 minutes
   * - lane, ``make signoff-lane``
     - SIGNOFF PASS, 29 checks
     - 40 minutes
   * - quad layout and hand-off views, beside the lane's sign-off
     - built
     - 12 minutes
   * - lane, ``--release``
     - SIGNOFF PASS, 30 checks with ``record``
     - 39 minutes
   * - quad, ``make signoff-quad``
     - SIGNOFF PASS, 31 checks with ``levels``
     - 88 minutes with the checks below
   * - quad, ``--release``
     - SIGNOFF PASS, 32 checks with ``levels`` and ``record``
     - 55 minutes
   * - project checks and netlist simulations, in ``make signoff``
     - every check and simulation passed
     - with the quad's sign-off above
   * - ``make signoff`` in all
     - exit status 0, ``signoff: every level signed off and checked``
     - 131 minutes

Every hand-off view of both levels, the DEF, GDS, netlists and SPEF among them, has the checksum that
``views/*/manifest.txt`` gives, so run 45 rebuilt run 42's layouts byte for byte on another machine. The
check reports equal those in ``runs/checks/`` but for their first line, which names the run, and the
netlist simulations' figure, pass and chain lines equal ``runs/checks/netsim.txt``. Every figure of both
sign-off reports equals run 44's. The bench's ten runs took 24.1 s in the lane's sign-off, by the
simulator's wall times summed, where run 44's machine took 54 s.

Run 46: the release commit
--------------------------

Commit 220da02 adds the ``cdr`` phase in which side B of lane 0 loses its lock while its recovered clock
slows, which kills the lane's ``rclk_mux`` mutant. Run 46 is ``make signoff SIGNOFF_ARGS=--record`` in a
fresh clone of it with an empty build folder, made as run 45 was, with both ``--release`` runs beside it.
CI ran on a later commit with the same testbench beside the quad's sign-off and the project's checks.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - time
   * - lane, ``make signoff-lane``
     - SIGNOFF PASS, 29 checks
     - 38 minutes
   * - lane, ``--release``
     - SIGNOFF PASS, 30 checks with ``record``
     - 37 minutes
   * - quad, ``make signoff-quad``
     - SIGNOFF PASS, 31 checks with ``levels``
     - 61 minutes
   * - quad, ``--release``
     - SIGNOFF PASS, 32 checks with ``levels`` and ``record``
     - 61 minutes
   * - project checks and netlist simulations, in ``make signoff``
     - every check and simulation passed
     - 29 minutes
   * - ``make signoff`` in all
     - exit status 0, ``signoff: every level signed off and checked``
     - 130 minutes

The lane's mutant check caught 28 of 30 and 19 of 20; the survivors are the status resend term, the mux's
reset synchronizer stage and side B's unit tags. Every other figure of both reports equals run 45's, the
recorded ones in ``runs/signoff.csv`` included, and the bench's ten runs took 24.4 s in the lane's
sign-off. The views, check reports and netlist simulation lines compare with the committed ones as in run
45.

Not checked here
----------------

Runs 44 and 45 ran on two machines of the same kind, and run 46 on the second. Run 44's layouts were
compared with run 42's by checksum, and the views of runs 45 and 46 by the manifest's checksums; the runs'
reports were compared figure by figure. CI ran beside the last ten minutes of run 46's quad sign-off and
beside its project checks, and no cause was looked for in the run times of either run.
