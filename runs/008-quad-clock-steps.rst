Runs 35 to 38: the quad's clock steps around the tree builder
=============================================================

Rebuild from a clean build folder (run 35)
------------------------------------------

``make lane-final lane-views quad-final`` at 8 threads on commit f466c94, in an empty ``build/``, gave both
levels byte for byte as runs 25 and 32 (lane: setup +3.15 ps, hold +2.85 ps; quad: +30.61 ps and +7.79 ps).
The lane took 4 minutes to GDS and the quad 5. The lane's sign-off on this rebuild, ``lane-final9``, says
SIGNOFF PASS (``runs/signoff/lane.txt``).

``make check-quad`` on run 35 gave the figures of the report committed for run 32
(``runs/checks/quad_clocks.rpt`` at that commit): at SS, skew 106.3 ps over the quad's and the lanes'
registers (a miss against 100), core_clk insertion 508.8 ps, cfg_clk 490.2 ps from the mux (a miss against
420), the lane pins 55.6 ps apart (a miss against 20) and at most 281.0 ps from the mux (met); at FF, skew
89.5 ps and the pins 53.4 ps apart. The previous state's README, ``signoff/pending`` and record 007 gave
other figures for run 32 (skew 90.6 ps, pins 29.1 ps apart and 352.9 ps from the mux, cfg_clk 562.9 ps)
that this check does not give on that layout; the report's figures are the right ones. ``make check-lane``
on run 35 gives core_clk insertion 234.2 ps and skew 15.2 ps at SS, where the report committed for run 25
gave 233.2 ps and 15.4 ps on the same bytes; the cause of that 1 ps was not found.

What the tree builder did (run 35, read with the flow's constraints at SS, routed)
---------------------------------------------------------------------------------

- The top's core_clk registers arrived 380.6 to 399.4 ps after the core mux (5th to 95th percentile; mean
  388.5 ps; the SRAM clock pins up to 447.8 ps). The lane pins arrived at 266.9, 262.0, 211.2 and 215.5 ps,
  and a lane's registers sit 202 to 229 ps after its pin (``make check-lane``), so the lanes' registers came
  42 to 110 ps after the top's mean: the builder balances the lane pins as macro sinks, and the pins of
  lanes 0 and 1 hang deeper than those of lanes 2 and 3.
- The cfg_clk divider (``DFFHQNx1``) stood 65 um east of the core test mux, pulled there by its reset
  synchronizer, on the output of the tree's root buffer: 27.6 ps of wire and an 88 ps slew at its clock
  pin, 107 ps from clock to output, then 104 um of wire through its inverter, the cfg_clk buffer and the
  cfg_clk test mux before cfg_clk's own tree of four levels.

The clock steps (``flow/clock_quad.tcl``)
----------------------------------------

Before the tree builder runs, the divider, its two feedback gates, the cfg_clk buffer and the cfg_clk test
mux are placed in a row just east of the core test mux, and the divider becomes ``DFFHQNx2`` in SLVT; the
four lane pins and the eight SRAM clock pins are taken off the clock net. After it:

- the divider is clocked from the core test mux's output net, ahead of the tree's root buffer, and any tree
  buffer on its output is taken out again;
- each SRAM gets a ``BUFx8`` of its own 2 um west of its clock pin, fed from the net that feeds the register
  leaf nearest to it;
- the lane pins get a trunk of their own on the column between the second and third SRAMs of each band
  (x = 83.1 um): a ``BUFx12f`` in the centre channel drives one ``BUFx12f`` midway between the two pins of
  each band, about 109 um away on either side, and each of those drives its two pins, about 51 um away.
  Delay buffers go ahead of the trunk until the lanes' registers (the pin plus 226 ps, the lane's insertion
  with the late derate) reach the top's mean, as estimated on the placement;
- the first buffer after each receive clock port is held on the nearest free site to its port.

Trials, each from run 35's stitched database at 8 threads in a scratch folder:

- Run 36 (not committed) had the trunk, the moved generator with an ``x2`` RVT divider, and the SRAMs hung
  on the nearest leaf itself. At the tree stage the first buffer of ``lane1_a_rclk`` had been legalized
  93 um along the west edge channel from its port, which took 40 ps of hold from ``u_lane1/a_rx_word[*]``
  (-33.3 ps at FF), nets that the flow keeps from repair; holding those buffers at their ports mended it.
  Routed: setup +85.8 ps, hold +7.3 ps; skew 72.5 ps at SS, the pins 0.5 ps apart and 210.5 ps from the
  mux, but cfg_clk 458.3 ps: the builder had put a ``BUFx4`` on the divider's output (38.5 ps), and the
  divider still took 107.5 ps.
- Run 37 (commit 425d74a) took that buffer out and made the divider SLVT. Routed: setup +104.9 ps,
  hold +7.9 ps; ``make check-quad`` passed every item (skew 68.3 ps at SS and 60.8 ps at FF, cfg_clk
  386.1 ps, pins 0.9 ps apart and 133.2 ps from the mux), and ``make flat-timing`` passed all six runs.
  Sign-off's clocks check (``quad-pre9``) failed the register clock slew at TT: 69 pins up to 76.7 ps
  against 60, all on the leaves that carried an SRAM, whose clock pin takes 25 fF.
- Run 38 (commit 1757a01) gives each SRAM its own buffer. This is the layout of ``make quad-final`` in
  ``build/``, byte for byte as the scratch run.

Run 38's figures
----------------

- Routed ECO: setup +35.4 ps, hold +7.8 ps, no marker; 17,346 logic cells in the top, 145,138 with the
  four lanes.
- ``make check-quad``: skew 44.6 ps at SS and 49.6 ps at FF (at most 100); core_clk insertion 374.8 ps at
  SS (at most 595); cfg_clk 385.0 ps at SS and 218.4 ps at FF (at most 420); the four lane pins 1.2 ps
  apart at SS and 1.1 ps at FF (at most 20), at most 133.8 ps from the mux (at most 295); SLVT 3.2% of the
  top's cells and 4.7% with the lanes.
- Sign-off's clocks, slack and electrical checks (``quad-pre10``): clocks 15 of 15, slack 66 of 66
  (setup +26.4 ps, hold +10.1 ps), electrical 19 of 19. The full sign-off run on this layout is
  ``quad-final10`` (``runs/signoff/quad.txt``).

The lane's pin positions, the SRAM columns and the trunk's column are read from the floorplan, so a change
of the quad's floorplan needs ``lane_trunk_x`` checked. The trunk's delay is set on placement estimates;
on run 38 no delay buffer was needed, and the routed pins came 1.2 ps apart.

Sign-off of run 38
------------------

``quad-final10`` on ``build/`` says SIGNOFF PASS: 29 checks passed, ``levels`` among them, since the lane's
run ``lane-final9`` judged the lane GDS at the path that the quad names. Worst setup +26.4 ps (func22 at SS,
``u_lane1/lane_status[8]`` into ``u_lane_regs1``), worst hold +10.1 ps (shift at FF). Its power figure,
148.5 mW at TT, counts each lane with the 22.51 mW of the lane's own run; the quad's figure recorded before
in ``runs/signoff.csv`` (58.7 mW) did not count the lanes, and the top's own share is about the same. IR drop reads
1.19% on VDD and 1.20% on VSS against 2%, at ``u_lane0``.
