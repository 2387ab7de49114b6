Runs 47 to 53: transmit registers at the lane edge, receive trees, receive hold chains, published insertion
=========================================================================================================

Four items from the review of release 1.0 were taken up together, because all but the last change the
lane's layout. Run 47 is ``make lane-final THREADS=4`` on commit 4569250, release 1.0's flow unchanged. Its
DEF has the checksum of ``views/lane/manifest.txt``, so it is run 42's lane byte for byte, and its figures
are the "before" column below. Runs 48 to 52 are lane builds at 4 threads with the changes of this record,
run 53 the quad on run 52's lane with its checks. Sign-off figures come from ``signoff run
signoff/lane.toml --only slack,electrical -j 4`` (``build/signoff/lane-before`` on run 47 and
``lane-run4`` on run 52) and the same for the quad (``quad-run53``). No whole sign-off was run.

Transmit port registers
-----------------------

The placer left the ``tx_word``, ``tx_idle`` and ``tx_coef`` registers beside the logic that feeds them,
41 to 91 um from their pins. The placement stage now walks back from each ``a_tx_*`` and ``b_tx_*`` port
through buffers and inverters to its register, and after global placement moves the register, and the
inverter between its ``QN`` and the port, beside the pin, where the cell joins the region whose box holds
that spot. Run 49 moved the registers alone. Their inverters stayed in the middle, so each bit crossed the
lane twice, and port setup fell from +114.8 to +62.5 ps. Run 51 moved the inverters too, but the x1 scan
flop then drove its port and a scan wire to the chain's next flop, which stood far from the edge:

.. code-block:: text

     2    6.8  115.3  132.5  362.2 v u_coef_mirror_b.tx_coef[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                             110.8   slack (MET)            a_tx_coef[1], func22 at SS, run 51

Run 52 swaps each of these registers to the x4 scan flop before the repairs. The repairs then size 57 of
the 58 down again where their paths allow, so the final sizes are theirs, but the placement and the chain
order that follow the swap left the worst port at +132.6 ps, against +107.5 ps in run 51, and tx_coef[1]
itself, which kept the x4 flop (90.3 ps on the same load), at +166.1 ps. The registers now stand 1.9 to 5.6 um from their pins (``make known-risk``: x 127.4 to 129.1 um
for the A-to-B output register, 1.9 to 3.4 um for B to A). No register stage was added, so the latency is
unchanged (5 cycles plus occupancy, ``make known-risk``).

.. list-table:: Transmit ports, lane sign-off (``--only slack``), worst over 58 ports (ps)
   :header-rows: 1

   * - mode and corner
     - setup, run 47
     - setup, run 52
     - hold, run 47
     - hold, run 52
   * - func22 SS
     - +114.8
     - +132.6
     - +99.7
     - +88.0
   * - func22 FF
     - +216.8
     - +226.9
     - +47.2
     - +42.2
   * - func12 SS
     - +869.2
     - +887.1
     - +99.7
     - +88.0
   * - func12 FF
     - +971.3
     - +981.3
     - +47.2
     - +42.2

The hold figures fall by 5 to 12 ps because the registers no longer come early on the core tree (the
tree's skew fell from 32.1 to 17.3 ps), and the shorter path to the pin takes less delay.

Receive trees
-------------

Side B's tree was the longer for two reasons, both seen in the clock tree stage of run 47. The tree
builder traced side A's recovered clock through its mux and sized the mux's AND and OR gates to
low-threshold x4 and x6 cells, but took side B's for signal gates (its net between them stayed ``USE
SIGNAL``) and kept them at RVT x2. Side B's mux output came 26 ps later at SS, before any repair:

.. code-block:: text

   tree mux a out 189.0
   tree mux b out 215.1

Both trees also had all 196 leaves each in a column outside their region, at x 45 to 55 um for side A and
70 to 85 um for side B, while the registers lie at x 1 to 39 and 94 to 128 um. The tree builder keeps its
buffers out of every region's box, so each leaf stood on average 25 um from the registers it drives, and
side B's column stood further from its registers than side A's. The lane's regions hold the receive
logic, so both sides paid for this.

Three trials on run 47's stitched lane, at the clock tree stage alone (run 48), gave with placement
estimates at SS:

.. list-table:: Latest receive register at the tree stage (ps, placement estimates, with the late derate)
   :header-rows: 1

   * - trial
     - rclk_a_mux
     - rclk_b_mux
   * - release 1.0
     - 335.5
     - 367.6
   * - mux gates sized alike, tree buffers then moved into the regions to the middle of their loads
     - 326.0
     - 342.3
   * - mux gates sized alike alone
     - 327.7
     - 355.1
   * - mux gates sized alike, regions lifted while the tree is built
     - 310.4
     - 317.6

Moving the buffers after the tree undid the builder's sizing (a BUFx6f then drove 24 leaves spread over
the region), so the kept fix lets the builder place its own buffers. The clock stage sizes every gate
between the clock ports and each receive mux output to the strongest low-threshold cell of its function,
takes the regions off while the tree builder runs, and puts them back afterwards, each tree buffer joining
the region it stands in. Clock gates inside the receive sides stay in the tree builder's hands, which
balances gated branches.

.. list-table:: ``make check-lane`` at SS, the same in func22 and func12 (ps)
   :header-rows: 1

   * - figure
     - run 47
     - run 52
     - limit
   * - rclk_a_mux insertion
     - 325.0
     - 285.4
     - 350 (aim 335)
   * - rclk_b_mux insertion
     - 347.5
     - 305.6
     - 350 (aim 335)
   * - rclk_a_mux / rclk_b_mux skew
     - 22.8 / 27.7
     - 13.0 / 17.4
     - 80
   * - core_clk insertion / skew
     - 260.5 / 32.1
     - 233.7 / 17.3
     - 300 / 50
   * - core_clk registers after the pin (middles)
     - 209.4 to 241.5
     - 199.7 to 216.9
     -

The quad's ``lane_clock_insertion`` follows the lane's core_clk registers, so it went from 226 to 219 ps.
The quad's trunk needed no delay buffer on run 53 (``clock: 0 delay buffers ahead of the lane trunk;
pins 0.1 ps apart``). ``make check-quad`` on run 53 passed every item: core_clk 364.3 ps from the mux at SS
(221.8 at FF), skew 45.3 ps (40.9 at FF) over 8,996 registers, the lane pins 0.7 ps apart and 132.4 ps from
the mux, cfg_clk 373.6 ps (run 42: 387.7, 67.1, 0.9 and 135.1, 376.8).

Receive words' hold chains
--------------------------

At the clock tree stage of run 47 the words' worst hold at FF was +9.3 ps (side A) and +5.8 ps (side B)
on placement estimates, the repair's 10 ps margin. Routed, the same chains held +40.6 and +53.1 ps in the
flow's own view, with one or two corners loaded, so the surplus comes from the estimates and not from the
corners mixing. The routed ECO now trims each chain from the register end, in rounds timed on the
extracted wires, to a hold target of 14 ps at FF, puts one buffer back where a round overshoots (none in
run 52) and sizes the buffers left for setup. The port buffer and the buffer on the port's own net stay.

The target is derived from two figures. Flat timing found hold inside a block 4 to 6 ps worse than in the
block's own run (6 ps taken). The quad's receive clock reaches the lane's mux registers 6.2 to 7.8 ps later
at FF, flat, than the lane's own constraints count from its pin (``make check-quad`` of run 42 against
``make check-lane``; 6.9 and 8.3 ps on run 53), and the lane does not see that wire (8 ps taken).

.. code-block:: text

   eco: a_rx_word[14] hold 59.69 setup 20.68; 3 of 14 chain buffers out: 15.80 136.66
   eco: b_rx_word[8] hold 51.21 setup 42.85; 2 of 13 chain buffers out: 14.17 141.97
   eco: 120 receive chain buffers taken out

.. list-table:: Receive word chains, from the port to the input register, per bit (side A / side B)
   :header-rows: 1

   * - figure
     - run 47
     - run 52
   * - cells, mean (range)
     - 14.7 (14 to 15) / 15.8 (15 to 17)
     - 12.2 (11 to 13) / 12.8 (12 to 13)
   * - cells, 40 bits
     - 609
     - 498
   * - delay at FF, mean (range)
     - 242.9 (228.3 to 256.0) / 254.0 (245.9 to 266.8)
     - 186.5 (177.7 to 196.6) / 192.5 (184.6 to 208.7)
   * - delay at SS, early, mean
     - 459.3 / 488.7
     - 351.2 / 365.4
   * - hold at FF, func22 and func12 (sign-off)
     - +41.7 / +52.7
     - +13.8 / +14.7
   * - hold at SS, func22 and func12 (sign-off)
     - +124.1 / +133.0
     - +61.0 / +65.1
   * - setup of the words at SS, func22 (sign-off)
     - +28.7 / +47.9
     - +136.4 / +143.4

The chain figures count every cell on the worst hold path, the port buffer included, with the arrival at
the register's D pin as the delay, read from ``final.v`` and ``final.spef`` in a timing session of the
checks' own loading (not a project script). Part of the drop comes from the shorter receive trees, which
need less hold delay. In the flat quad of run 53 the words keep +23.7 ps (side A) and +22.3 ps (side B) of
hold at FF in both modes, because the quad's port buffer adds to the words' path as well.

Published transmit insertion
----------------------------

``flow/tx_clock.tcl`` measured the clock insertion from each PLL pin to the lanes' transmit registers with
the constraints' derates, so the published minimum carried the early 5% and the maximum the late 5%, and a
die tool that adds its own variation counted it twice. The derates are now taken off for that measurement
alone, and ``scripts/flat_timing.tcl`` puts 5% on the published figures itself when it checks the transmit
ports, early for setup and late for hold. ``doc/integration.rst`` states that these two groups on each PLL
pin are the only published figures without variation. ``make check-bad-tx-clock`` still fails on hold, and
the new ``make check-bad-tx-clock-early`` fails on setup with a view 700 ps early (-163.2 ps).

.. list-table:: Published insertion on pll22_clk, func22 (ps) and the flat transmit check
   :header-rows: 1

   * - figure
     - run 42 (with derates)
     - run 53 (without)
   * - published min / max at SS
     - 387.5 / 462.5
     - 397.1 / 429.1
   * - published min / max at FF
     - 221.6 / 264.5
     - 231.1 / 249.5
   * - transmit setup / hold, func22 SS
     - +124.4 / +115.7
     - +164.2 / +103.2
   * - transmit setup / hold, func22 FF
     - +291.0 / +51.4
     - +314.8 / +40.7
   * - transmit setup / hold, func12 SS
     - +878.2 / +115.0
     - +918.1 / +102.7
   * - transmit setup / hold, func12 FF
     - +1044.9 / +50.8
     - +1069.0 / +40.4

The window narrowed from 75 to 32 ps at SS, because the core tree is better balanced and the derates are
gone. The view format is unchanged, so the committed views in ``views/`` were not renewed here.

Checks of run 53
----------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lane sign-off ``--only slack,electrical`` (run 52)
     - both pass; setup +25.0 ps (func22 SS), hold +8.1 ps (shift FF), +11.0 ps (func22 FF)
   * - quad sign-off ``--only slack,electrical`` (run 53)
     - both pass; setup +96.6 ps (func22 SS), hold +3.5 ps (FF, ``u_log6.u_ram/addr_in[1]``)
   * - ``make check-lane check-quad``, ``lane-check``
     - pass
   * - ``make flat-timing``
     - pass in all six runs; setup +18.3 ps (func22 SS, ``u_sn_timers_b.elapsed[24]`` in each lane), hold
       +5.5 ps (FF, the same SRAM address)
   * - ``make known-risk`` on run 52's lane
     - pass; input registers setup +180.0 / +168.0 ps at SS, hold +14.2 / +14.0 ps at FF
   * - ``make check-bad-tx-clock check-bad-tx-clock-early``
     - each fails its bad input, as it must
   * - ``make scan-sim switch-sim NETSIM_STAGE=final``
     - pass; every chain of the lane and the quad flushes (lane chains of 1,721, 1,721, 1,721 and 1,719
       flops as before), the lane and quad switch benches end with 0 errors

Not run: a whole sign-off of either level, the hand-off views' recommit and their ``rebuilt`` comparison,
the four-state simulation on the new layouts, CI, equivalence of the placed
lane, and power (the trimmed chains' saving is not measured). The quad's worst hold fell from +9.2 to +3.5
ps in its own sign-off and from +10.3 to +5.5 ps flat, on SRAM address and write-data pins in the top; the
top's placement and tree changed with the new lane views, and the cause was not analysed. The lane's flat
setup fell from +43.8 to +18.3 ps on a window timer register, which the lane's own sign-off sees at +25.0
ps. The receive hold target may be lower than 14 ps, since the flat words keep about 9 ps more than the
lane alone.
