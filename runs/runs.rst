Runs
====

One row per run that reached a stage worth recording. Slack is the worst functional setup slack at the slow
corner (SS) in func22 with ideal clocks, 5% OCV and the locked uncertainty, as ``flow/timing.tcl`` reports
it; TNS is over functional paths. Hold, overflow and DRC count need a clock tree and routing, which no run
has reached yet (n/a). Area is standard-cell area after the last stage. Each run that decided something has a
record beside this table.

.. list-table::
   :header-rows: 1
   :widths: 6 12 8 10 10 10 8 8 8 10 14

   * - run
     - commit
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - fe5ca83
     - lane
     - scan stitch
     - -36.2
     - n/r
     - n/a
     - n/a
     - n/a
     - n/r
     - :doc:`001-lane-first-placement`
   * - 2
     - fe5ca83
     - quad
     - floorplan
     - stopped
     - stopped
     - n/a
     - n/a
     - n/a
     - n/r
     - :doc:`003-quad-placement`
   * - 3
     - 195bc52
     - lane
     - scan stitch
     - -3.3
     - n/r
     - n/a
     - n/a
     - n/a
     - n/r
     - :doc:`002-lane-receive-timing`
   * - 4
     - 4f532ad
     - lane
     - scan stitch
     - +47.9
     - 0
     - n/a
     - n/a
     - n/a
     - n/r
     - :doc:`002-lane-receive-timing`
   * - 5
     - 31bd7ad
     - quad
     - scan stitch
     - -232.2
     - -11,292
     - n/a
     - n/a
     - n/a
     - n/r
     - :doc:`003-quad-placement`
   * - 6
     - b61a4d3
     - lane
     - scan stitch
     - +42.3
     - 0
     - n/a
     - n/a
     - n/a
     - 4,894
     - :doc:`003-quad-placement`
   * - 7
     - b61a4d3
     - quad
     - scan stitch
     - +123.7
     - 0
     - n/a
     - n/a
     - n/a
     - 2,499
     - :doc:`003-quad-placement`

n/r: not recorded by that run. Runs 1 to 5 were made in separate build folders while the RTL changed; runs
6 and 7 are ``make lane-place quad-place`` in ``build/`` on commit b61a4d3. They were repeated on commit
9139320, whose RTL differs only by an assertion, with identical figures. A trial with ``EVQ_DEPTH`` at 4 on
that commit placed 28,504 cells a lane and 15,330 in the top, and its quad missed setup in func22 by 351 ps on
``u_cfg_core_bridge.core_request_data[8]`` to ``band23_data[8]``, so the depth went back to 8.
