Runs
====

One row per run that reached a stage worth recording. Up to run 7, slack is the worst functional setup slack
at the slow corner (SS) in func22 with ideal clocks, 5% OCV and the locked uncertainty, as ``flow/timing.tcl``
reports it, and TNS is over functional paths. From run 8 on, the figures are those that the layout stage
prints at its end in the flow's own constraints, with propagated clocks: setup at SS and hold at the fast
corner (FF), on placement estimates after the tree, global routes after global routing, and extracted wires
after detailed routing. Overflow is in tracks after global routing, DRC the router's markers after detailed
routing. Area is standard-cell area after the last stage; for the quad from run 14 on, the design area less the
lanes and SRAMs. Each run that decided something has a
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
   * - 8
     - 7f8b20f
     - lane
     - clock tree
     - +1.1
     - 0
     - +9.0
     - n/a
     - n/a
     - 5,078
     - :doc:`004-clock-trees-and-routing`
   * - 9
     - 7f8b20f
     - lane
     - detailed route
     - +17.6
     - 0
     - +9.8
     - 0
     - 0
     - 5,048
     - :doc:`004-clock-trees-and-routing`
   * - 10
     - 7f8b20f
     - quad
     - global route
     - -441.5
     - -73,287
     - -392.5
     - 50,519
     - stopped
     - n/r
     - :doc:`005-quad-routing`
   * - 11
     - b960d8e
     - quad
     - global route
     - +83.3
     - 0
     - +8.4
     - 0
     - stopped
     - n/r
     - :doc:`005-quad-routing`
   * - 12
     - 99c4854
     - quad
     - detailed route
     - +53.4
     - 0
     - +10.2
     - 0
     - 0
     - n/r
     - :doc:`005-quad-routing`
   * - 13
     - ca9db9b
     - lane
     - detailed route
     - +51.3
     - 0
     - +6.6
     - 0
     - 0
     - 5,044
     - :doc:`004-clock-trees-and-routing`
   * - 14
     - e8d4310
     - quad
     - detailed route
     - +36.5
     - 0
     - +10.0
     - 0
     - 0
     - 4,027
     - :doc:`005-quad-routing`
   * - 15
     - 22fab7d
     - lane, quad
     - detailed route
     - +51.3 / +2.9
     - 0 / 0
     - +6.6 / +11.3
     - 0
     - 0
     - n/r
     - :doc:`006-hierarchy-budgets`
   * - 16
     - 478da0f
     - lane, quad
     - detailed route
     - +17.1 / +28.1
     - 0 / 0
     - +7.6 / +9.7
     - 0
     - 0
     - 5,115 / n/r
     - :doc:`006-hierarchy-budgets`
   * - 17
     - f63117a
     - lane, quad
     - detailed route
     - +10.7 / -10.6
     - 0 / n/r
     - +9.8 / +10.0
     - 0
     - 0
     - 5,207 / n/r
     - :doc:`006-hierarchy-budgets`
   * - 18
     - f63117a
     - lane, quad
     - detailed route
     - +13.0 / -24.8
     - 0 / n/r
     - +5.9 / +10.2
     - 0
     - 0
     - 5,214 / n/r
     - :doc:`006-hierarchy-budgets`
   * - 19
     - 070ccbc
     - lane, quad
     - detailed route
     - +22.6 / +6.4
     - 0 / 0
     - +9.7 / +10.3
     - 0
     - 0
     - 5,143 / 3,566
     - :doc:`006-hierarchy-budgets`
   * - 20
     - eb5b80d
     - lane
     - detailed route
     - +22.6
     - 0
     - +9.7
     - 0
     - 0
     - 5,143
     - :doc:`006-hierarchy-budgets`
   * - 21
     - eb5b80d
     - quad
     - detailed route
     - +6.4
     - 0
     - +10.3
     - 0
     - 0
     - 3,566
     - :doc:`006-hierarchy-budgets`
   * - 22
     - 1ad5000
     - lane
     - detailed route
     - +3.0
     - 0
     - -0.8
     - 0
     - 0
     - 5,130
     - :doc:`006-hierarchy-budgets`
   * - 23
     - 1ad5000
     - quad
     - routed ECO
     - +35.6
     - 0
     - +7.0
     - 0
     - 0
     - 3,203
     - :doc:`006-hierarchy-budgets`
   * - 24
     - 1a53506
     - quad
     - routed ECO
     - +35.6
     - 0
     - +7.0
     - 0
     - 0
     - 3,203
     - :doc:`006-hierarchy-budgets`
   * - 25
     - 66f685b
     - lane
     - routed ECO
     - +3.2
     - 0
     - +2.9
     - n/r
     - 0
     - 5,132
     - :doc:`007-lane-eco-and-receive-words`
   * - 26
     - 66f685b
     - quad
     - routed ECO
     - +30.7
     - 0
     - +8.9
     - n/r
     - 0
     - 3,150
     - :doc:`007-lane-eco-and-receive-words`
   * - 27
     - n/c
     - quad
     - routed ECO
     - +37.5
     - 0
     - +9.4
     - n/r
     - 0
     - 3,151
     - :doc:`007-lane-eco-and-receive-words`
   * - 28
     - n/c
     - quad
     - routed ECO
     - -252.5
     - n/r
     - +9.8
     - n/r
     - 0
     - 3,082
     - :doc:`007-lane-eco-and-receive-words`
   * - 29
     - n/c
     - quad
     - routed ECO
     - +43.1
     - 0
     - +8.9
     - n/r
     - 0
     - n/r
     - :doc:`007-lane-eco-and-receive-words`
   * - 30
     - n/c
     - quad
     - routed ECO
     - +33.5
     - 0
     - +9.0
     - n/r
     - 0
     - n/r
     - :doc:`007-lane-eco-and-receive-words`
   * - 31
     - 41f9cac
     - quad
     - routed ECO
     - +32.3
     - 0
     - +6.6
     - n/r
     - 0
     - 3,255
     - :doc:`007-lane-eco-and-receive-words`
   * - 32
     - c556a7d
     - quad
     - routed ECO
     - +30.6
     - 0
     - +7.8
     - n/r
     - 0
     - 3,192
     - :doc:`007-lane-eco-and-receive-words`
   * - 33
     - n/c
     - quad
     - routed ECO
     - +67.2
     - 0
     - +6.9
     - n/r
     - 0
     - n/r
     - :doc:`007-lane-eco-and-receive-words`
   * - 34
     - n/c
     - quad
     - routed ECO
     - +30.3
     - 0
     - +2.9
     - n/r
     - 0
     - n/r
     - :doc:`007-lane-eco-and-receive-words`
   * - 35
     - f466c94
     - lane / quad
     - routed ECO
     - +3.2 / +30.6
     - 0
     - +2.9 / +7.8
     - n/r
     - 0
     - n/r / 3,192
     - :doc:`008-quad-clock-steps`
   * - 36
     - n/c
     - quad
     - routed ECO
     - +85.8
     - 0
     - +7.3
     - n/r
     - 0
     - 3,088
     - :doc:`008-quad-clock-steps`
   * - 37
     - 425d74a
     - quad
     - routed ECO
     - +104.9
     - 0
     - +7.9
     - n/r
     - 0
     - 3,029
     - :doc:`008-quad-clock-steps`
   * - 38
     - 1757a01
     - quad
     - routed ECO
     - +35.4
     - 0
     - +7.8
     - n/r
     - 0
     - 3,016
     - :doc:`008-quad-clock-steps`
   * - 39
     - ab4c0bf
     - lane / quad
     - routed ECO
     - -13.7 / +34.2
     - -143.4 / 0
     - +3.1 / +8.4
     - n/r
     - 0
     - 4,868 / 2,998
     - :doc:`009-event-queue-depth-four`
   * - 40
     - 16d5e80
     - lane / quad
     - routed ECO
     - +15.0 / +54.2
     - 0
     - +5.9 / +6.2
     - n/r
     - 0
     - 4,869 / n/r
     - :doc:`009-event-queue-depth-four`
   * - 41
     - 9f5281b
     - quad
     - routed ECO
     - +74.8
     - 0
     - +6.3
     - n/r
     - 0
     - 2,986
     - :doc:`009-event-queue-depth-four`
   * - 42
     - cc7c662
     - lane / quad
     - routed ECO
     - +11.9 / +60.5
     - 0
     - +9.9 / +10.4
     - n/r
     - 0
     - 4,939 / 3,137
     - :doc:`009-event-queue-depth-four`
   * - 43
     - c30e58a
     - lane / quad
     - routed ECO
     - +11.9 / +60.5
     - 0
     - +9.9 / +10.4
     - n/r
     - 0
     - 4,939 / 3,137
     - :doc:`009-event-queue-depth-four`
   * - 44
     - 119ff7e
     - lane / quad
     - routed ECO
     - +11.9 / +60.5
     - 0
     - +9.9 / +10.4
     - n/r
     - 0
     - 4,939 / 3,137
     - :doc:`011-release`
   * - 45
     - e6cf9fe
     - lane / quad
     - routed ECO
     - +11.9 / +60.5
     - 0
     - +9.9 / +10.4
     - n/r
     - 0
     - 4,939 / 3,137
     - :doc:`011-release`
   * - 46
     - 220da02
     - lane / quad
     - routed ECO
     - +11.9 / +60.5
     - 0
     - +9.9 / +10.4
     - n/r
     - 0
     - 4,939 / 3,137
     - :doc:`011-release`
   * - 47
     - 4569250
     - lane
     - routed ECO
     - +11.9
     - 0
     - +9.9
     - n/r
     - 0
     - 4,939
     - :doc:`013-lane-edges-receive-trees-and-insertion`
   * - 48
     - n/c
     - lane
     - clock tree
     - +20.9
     - 0
     - +10.3
     - n/a
     - n/a
     - n/r
     - :doc:`013-lane-edges-receive-trees-and-insertion`
   * - 49
     - n/c
     - lane
     - routed ECO
     - +20.5
     - 0
     - +5.3
     - n/r
     - 0
     - 4,874
     - :doc:`013-lane-edges-receive-trees-and-insertion`
   * - 50
     - n/c
     - lane
     - routed ECO
     - +20.5
     - 0
     - +5.2
     - n/r
     - 0
     - 4,877
     - :doc:`013-lane-edges-receive-trees-and-insertion`
   * - 51
     - n/c
     - lane
     - routed ECO
     - +29.2
     - 0
     - +9.1
     - n/r
     - 0
     - 4,890
     - :doc:`013-lane-edges-receive-trees-and-insertion`
   * - 52
     - 56b146d
     - lane
     - routed ECO
     - +14.3
     - 0
     - +6.3
     - n/r
     - 0
     - 4,853
     - :doc:`013-lane-edges-receive-trees-and-insertion`
   * - 53
     - 56b146d
     - quad
     - routed ECO
     - +93.1
     - 0
     - +5.5
     - n/r
     - 0
     - n/r
     - :doc:`013-lane-edges-receive-trees-and-insertion`
   * - 54
     - f8ddba0
     - lane
     - routed ECO
     - +75.9
     - 0
     - +6.0
     - n/r
     - n/r
     - n/r
     - :doc:`014-clock-gates-in-the-trees`
   * - 55
     - 1fd052f
     - lane
     - routed ECO
     - +83.9
     - 0
     - +9.1
     - n/r
     - n/r
     - n/r
     - :doc:`014-clock-gates-in-the-trees`
   * - 56
     - 8075cb0
     - lane
     - routed ECO
     - +64.2
     - 0
     - +5.7
     - n/r
     - n/r
     - n/r
     - :doc:`014-clock-gates-in-the-trees`
   * - 57
     - a1adb8d (trial)
     - lane
     - routed ECO
     - +30.4
     - 0
     - +5.6
     - n/r
     - n/r
     - n/r
     - :doc:`014-clock-gates-in-the-trees`
   * - 58
     - a1adb8d
     - lane
     - routed ECO
     - +86.7
     - 0
     - +10.2
     - n/r
     - n/r
     - n/r
     - :doc:`014-clock-gates-in-the-trees`
   * - 59
     - 0974e60
     - lane
     - routed ECO
     - +48.7
     - 0
     - +4.9
     - n/r
     - n/r
     - n/r
     - :doc:`014-clock-gates-in-the-trees`
   * - 60
     - 0974e60 (trial)
     - quad
     - routed ECO
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - :doc:`014-clock-gates-in-the-trees`
   * - 61
     - 0974e60 (trial)
     - quad
     - routed ECO
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - :doc:`014-clock-gates-in-the-trees`
   * - 62
     - 5c5c9c8 (trial)
     - quad
     - routed ECO
     - -33.3
     - -131.7
     - +10.5
     - n/r
     - n/r
     - n/r
     - :doc:`014-clock-gates-in-the-trees`
   * - 63
     - 5c5c9c8 (trial)
     - quad
     - routed ECO
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - :doc:`014-clock-gates-in-the-trees`
   * - 64
     - 5c5c9c8
     - quad
     - routed ECO
     - -0.5
     - -0.5
     - +4.0
     - n/r
     - n/r
     - n/r
     - :doc:`014-clock-gates-in-the-trees`
   * - 66
     - 0a65b1a
     - lane
     - routed ECO
     - +66.3
     - 0.0
     - +5.5
     - 1
     - 0
     - 4,627
     - :doc:`016-port-faults`
   * - 67
     - 0a65b1a
     - quad
     - routed ECO
     - +67.1
     - 0.0
     - +3.5
     - n/r
     - 0
     - n/r
     - :doc:`016-port-faults`
   * - 68
     - 55f4173
     - lane
     - routed ECO
     - +37.5
     - 0.0
     - +1.7
     - 1
     - 0
     - 4,626
     - :doc:`016-port-faults`
   * - 69
     - 55f4173
     - quad
     - routed ECO
     - +83.5
     - 0.0
     - +3.8
     - 992
     - 0
     - 42,735
     - :doc:`016-port-faults`
   * - 70
     - c654ba3
     - lane
     - sign-off
     - +37.5
     - 0.0
     - +1.7
     - n/r
     - 0
     - 4,595
     - :doc:`016-port-faults`
   * - 71
     - 20fbf6d
     - both
     - sign-off
     - +37.5 / +83.5
     - 0.0
     - +1.7 / +3.8
     - n/r
     - 0
     - 4,595 / 3,014
     - :doc:`016-port-faults`
   * - 72
     - cc85b6b
     - lane
     - routed ECO
     - +81.7
     - 0.0
     - +2.0
     - n/r
     - 0
     - n/r
     - :doc:`018-status-crossing-stopped-clock`
   * - 73
     - cc85b6b
     - quad
     - routed ECO
     - +49.4
     - 0.0
     - +3.9
     - n/r
     - 0
     - n/r
     - :doc:`018-status-crossing-stopped-clock`
   * - 74
     - 7aa71ef
     - lane
     - routed ECO
     - +81.8
     - 0.0
     - +2.4
     - 0
     - 0
     - 4,615
     - :doc:`018-status-crossing-stopped-clock`
   * - 75
     - 7aa71ef
     - quad
     - routed ECO
     - +48.7
     - 0.0
     - +2.0
     - 92
     - 0
     - 42,693
     - :doc:`018-status-crossing-stopped-clock`
   * - 76
     - 6b681be
     - both
     - sign-off
     - +81.8 / +48.7
     - 0.0
     - +2.4 / +2.0
     - n/r
     - 0
     - 4,584 / 2,958
     - :doc:`018-status-crossing-stopped-clock`

n/r: not recorded by that run. Runs 1 to 5 were made in separate build folders while the RTL changed; runs
6 and 7 are ``make lane-place quad-place`` in ``build/`` on commit b61a4d3. They were repeated on commit
9139320, whose RTL differs only by an assertion, with identical figures. A trial with ``EVQ_DEPTH`` at 4 on
that commit placed 28,504 cells a lane and 15,330 in the top, and its quad missed setup in func22 by 351 ps on
``u_cfg_core_bridge.core_request_data[8]`` to ``band23_data[8]``, so the depth went back to 8.

Run 8 was made in a scratch folder with the flow of 7f8b20f before the mux clocks became combinational, and
runs 10 and 11 with the flow of their commits before they were committed. Runs 9 and 12 to 14 are
``make LEVEL-final`` in ``build/`` at 8 threads. In rows that give both levels, the figures read lane / quad.
Runs 20 and 21 are the layouts of the sign-off runs ``lane-final2`` and ``quad-final2``, run 22 that of
``lane-final3``, and run 24, which renames the clock net that run 23 left with the name of the
``cfg_clk_out`` port, that of ``quad-final4``.

Runs 25, 26 and 28 to 32 are ``make LEVEL-final`` in ``build/`` at 8 threads; runs 27, 33 and 34 ran the
same stages at 8 threads on a scratch copy of the quad's stitched database. Runs 27 to 30, 33 and 34 carry
changes that were changed again or dropped before they were committed (n/c: not committed); each is
described in its record.
Run 25 is the layout of the sign-off run ``lane-final6``, run 31 that of ``quad-final6`` (stopped once run
32 was made) and run 32 that of ``quad-final7``. Overflow is not recorded for the ECO stage, whose global
routing is incremental.

Run 35 is ``make lane-final lane-views quad-final`` in an empty ``build/`` at 8 threads; both levels came out
byte for byte as runs 25 and 32, and it is the layout of ``lane-final9``. Run 36 ran the clock stage and the
stages after it at 8 threads on a scratch copy of run 35's stitched quad, with changes that were changed again
before they were committed; run 37 did the same with the flow of its commit, and ``make quad-final`` on that
commit gave the same bytes. Run 38 is ``make quad-final`` in ``build/`` at 8 threads, the layout of
``quad-pre10`` and ``quad-final10``.

Runs 39 to 42 are ``make lane-final lane-views quad-final`` at 8 threads: run 39 in ``build/``, runs 40 to 42
in scratch build folders, run 41 the quad alone on run 40's lane. Run 39's commit column names the commit
whose RTL it built (the band23 stage is in 06ee7cf, the commit before).
Run 43 is ``make lane-final lane-views lane-handoff quad-final quad-handoff`` at 8 threads in an empty
``build/``, the layout of the sign-off runs; its DEF and GDS are run 42's byte for byte.
Run 44 is ``make signoff`` in a clean checkout of commit 119ff7e with an empty build folder, the release
build; its DEF, GDS, netlists and SPEF are run 42's byte for byte.
Run 45 is ``make signoff`` in a clean checkout of commit e6cf9fe with an empty build folder, on the machine
that replaced run 44's, with the quad's layout started beside the lane's sign-off; its hand-off views,
DEF, GDS, netlists and SPEF among them, have the checksums of ``views/*/manifest.txt``, which are run 42's
layouts.
Run 46 is the same on commit 220da02, the release commit, which differs from e6cf9fe only by a testbench
phase.

Runs 47 to 53 ran at 4 threads. Run 47 is ``make lane-final`` on commit 4569250, release 1.0's flow; its DEF
is run 42's byte for byte. Run 48 ran the clock stage alone, three times, on run 47's stitched lane with
changes that were changed again before they were committed; its row gives the kept trial. Runs 49 to 51 are
``make lane-final`` with earlier versions of the placement and ECO changes, each described in the record.
Run 52 is ``make lane-final`` with the flow of the commit named, and run 53 ``make lane-views quad-final``
on it with the project's checks. The commits after 56b146d change comments and documents only, and the lane
rebuilt on them gave the same DEF.

Runs 54 to 64 are the layouts of record 014. Runs 54 and 56 ran at 4 threads and the rest at 8. Runs 56, 57,
59, 62 and 64 give the sign-off's setup and hold (``--only slack,electrical,clocks``), the others the flow's own
figures after the routed ECO. A trial ran with the flow of the commit named plus the change that its row in
the record describes, which the next commit replaced.

Runs 66 to 69 are the layouts of record 016, each ``make lane-final lane-views`` or ``make quad-final`` at
8 threads. Their setup and hold are the sign-off's (``--only slack,electrical,clocks``), and overflow is the
global router's last figure, in tracks over the adjusted capacity (the quad's edges all had free tracks).
Runs 66 and 67 ran on commit 0a65b1a, and runs 68 and 69 on the files of commit 55f4173, before it was
made.

Runs 70 and 71 are ``make signoff SIGNOFF_ARGS=--record`` in clean checkouts with empty build folders, at 8
threads. Each rebuilt runs 68 and 69 byte for byte. Run 70 stopped after the lane's sign-off, which failed
only its crossing check; run 71 signed off both levels. Their figures are the sign-off's, lane before quad, with its cell area.

Runs 72 to 75 are the layouts of record 018, each ``make lane-final lane-views`` or ``make quad-final`` at 8
threads, with the sign-off's setup and hold (``--only slack,electrical,clocks``). Runs 72 and 73 were made
over by runs 74 and 75 in the same build folder before their overflow and area were read. Run 76 is ``make
signoff SIGNOFF_ARGS=--record`` in a clean checkout with an empty build folder at 8 threads, which rebuilt runs
74 and 75 byte for byte; its figures are the sign-off's, lane before quad, with its cell area.

