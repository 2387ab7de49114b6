Integration guide
=================

``snt_quad`` is one quad of the retimer: four lane partitions and a top with the clock root, the AXI4-Lite
slave and eight log SRAMs, on a die of 140.832 x 416.880 um. You place four of them on the die, drive their
clocks, resets and PHY ports, and reach their registers over AXI4-Lite. The ports are listed in
:doc:`interface`, section "Quad ports". This guide says how to drive them and gives the figures of the
current layouts.

Where the figures come from
---------------------------

Every figure below names the run that made it, and each run has its row in the table of runs.

.. list-table::
   :header-rows: 1

   * - name
     - what it is
   * - run 42
     - the routed lane and quad at event-queue depth 4, with the register stage of band23's accesses and
       event 6 of the elastic buffer: ``make lane-final lane-views quad-final`` on commit cc7c662
   * - checks of run 42
     - ``make check-lane check-quad flat-timing known-risk`` and the netlist simulations on those layouts,
       with their reports in ``runs/checks/``
   * - run 46
     - the release build: ``make signoff`` in a clean checkout of commit 220da02 with an empty build
       folder, which rebuilt run 42's layouts byte for byte, signed off both levels and passed the
       project's checks
   * - views of run 46
     - ``make handoff`` within that ``make signoff``, each with the checksum of ``views/*/manifest.txt``
   * - run 52
     - the lane with its transmit registers at its pins, shorter receive trees and trimmed receive hold
       chains: ``make lane-final`` at 4 threads
   * - run 53
     - the quad on the lane of run 52, with ``make check-quad flat-timing handoff`` on both layouts
   * - runs 74 and 75
     - the routed lane (run 74), with its clock gates and its outline sized with a 13% allowance, and the
       routed quad on it (run 75), both on commit 7aa71ef
   * - run 76
     - ``make signoff`` in a clean checkout of commit 6b681be with an empty build folder, which rebuilt runs
       74 and 75 byte for byte, signed off both levels and passed the project's checks

The outlines, cell counts, utilization, scan chains, the cfg_clk insertion, the flat shift hold and the switch
simulation are those of runs 74 to 76. The power and
IR-drop figures below come from the sign-off of run 46. The clock, receive and transmit figures name runs 52
and 53. Every other figure is that of run 42, whose layouts runs 43 to 46 rebuilt byte for byte.

``make handoff`` writes the views of each level into ``build/handoff/lane/`` and ``build/handoff/quad/``:
GDS, DEF, LEF, the netlist (``_pg.v`` with supplies), SPEF, the SDC of each mode, a timing view of each
functional mode at SS, TT and FF, the pin order, the scan description and a manifest with the checksum of
every file. You can also time the quad flat at the die level, from its netlist and SPEF and each lane's
(``make flat-timing`` shows how).

The quad holds 125,916 logic cells (4 x 26,732 in the lanes and 18,988 in the top, with taps, fill and decaps
left out). SLVT cells make up 1.4% of the lane's, 2.5% of the top's and 1.6% of the whole, against the
specification's 35%, and the routed lane fills 57.3% of its core (``make check-lane check-quad``, runs 74
and 75).

Clock pins
----------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - pin
     - frequency
     - how to drive it
   * - ``pll22_clk``
     - 1.125 GHz
     - TX PLL output, running in both functional modes, including during reset
   * - ``pll12_clk``
     - 600 MHz
     - the other TX PLL output, running in both functional modes
   * - ``laneN_a_rclk``, ``laneN_b_rclk``
     - as the rate
     - the PHY's recovered clock of that side; it may stop at any time, and the side runs on core_clk
       while ``cdr_lock`` is 0
   * - ``scan_clk``
     - 100 MHz
     - tester clock, used only while ``test_mode`` is 1; hold it low otherwise
   * - ``cfg_clk_out``
     - 562.5 or 300 MHz
     - output: cfg_clk forwarded to the fabric

The two PLL clocks are exclusive as core_clk sources, and the recovered clocks are asynchronous to core_clk.
A recovered clock is timed at the nominal period less 2,400 ppm (886.7 ps at 22.5G, 1,662.6 ps at 12G), so
it may run up to 2,400 ppm fast against core_clk.

Inside the quad, core_clk reaches its registers 364.3 ps after the core mux at SS (221.8 ps at FF) with
45.3 ps of skew (40.9 ps at FF), the four lane clock pins lie within 0.7 ps of each other, and each lane's
receive clocks reach its registers within 305.6 ps of the lane pin at SS (``make check-quad``, run 53, and
``make check-lane``, run 52). These are inside the specification's 595 ps, 100 ps and 350 ps, so you need
not balance anything against them.

Rate selection
--------------

``rate_sel`` at 1 selects 22.5G (``pll22_clk``) and at 0 selects 12G (``pll12_clk``). It is asynchronous,
so you may change it at any time. The core mux disables the running leg, waits for that through a
synchronizer on the new clock, and then enables the new leg, so core_clk stops low for a few cycles and
never gives a short pulse. Read ``QUAD_STATUS`` bit 0 (``rate_22g``) to see which leg runs.

.. list-table:: Rate steps in the switch simulation on the routed netlists of runs 74 and 75, with their delays
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - rate steps
     - 1,000 (500 each way), with 1,064 changes of ``rate_sel``
     - 1,000 (500 each way), with 1,066 changes of ``rate_sel``
     - at least 1,000
   * - shortest core_clk pulse, high and low
     - 444.9 ps, 444.0 ps
     - 442.7 ps, 446.2 ps
     - 400 ps (45% of 889 ps)
   * - longest core_clk gap
     - 7.6 ns
     - 7.5 ns
     -
   * - shortest receive-clock pulse over 1,000 switches a side, high and low
     - 448.1 ps, 434.3 ps
     - 443.0 ps, 441.4 ps
     - 400 ps

The switch simulation runs the routed netlists with the delays of an SDF written from their parasitics, the
maximum delays at SS and the minimum at FF, with the cells' timing checks off (``make switch-sim
NETSIM_STAGE=final``). The mux cells delay rising and falling edges by different amounts, so a receive
clock's low phase can be 9 ps shorter than the recovered clock's own (434.3 ps at SS for a recovered clock
2,500 ppm fast). The lanes are a stub in the quad's run, so the quad's figures time its own clock root
only.

During reset the mux runs on ``pll22_clk`` whatever ``rate_sel`` is, and follows ``rate_sel`` once
``core_rst_n`` has been released. The window timers count ticks of 1/9 ns at either rate and lose at most
12 ns (108 ticks) per step. After a step the PHY must lock again, and each side's mux falls back to core_clk
while ``cdr_lock`` is 0 (see :doc:`specification`, section "Recovered-clock muxes").

cfg_clk_out and the AXI4-Lite budgets
-------------------------------------

cfg_clk is core_clk divided by two, so it runs at 562.5 MHz (1,777.8 ps) at 22.5G and 300 MHz (3,333.3 ps)
at 12G. Every ``s_axi_*`` port is timed to ``cfg_clk_out`` as it leaves the quad, and the fabric's AXI
master must launch and capture on that clock, not on a copy of its own.

.. list-table::
   :header-rows: 1

   * - direction
     - budget outside the quad, from the ``cfg_clk_out`` edge at its port
     - what this leaves the quad at 22.5G
   * - ``s_axi_*`` inputs
     - at most 980 ps to arrive, and no change before the edge (hold 0)
     - 797.8 ps less 53.3 ps of uncertainty (2,353.3 ps less 100 ps at 12G)
   * - ``s_axi_*`` outputs
     - 980 ps of setup and wire taken by the fabric, hold 0
     - 797.8 ps less 53.3 ps of uncertainty (2,353.3 ps less 100 ps at 12G)

``cfg_clk_out`` stops while ``cfg_rst_n`` is low and restarts with a full first pulse, so reset the AXI
master with the same reset. cfg_clk reaches its registers 408.1 ps after the core mux at SS and 223.6 ps at
FF (limit 420 ps, ``make check-quad``, run 75). In scan shift ``cfg_clk_out`` carries ``scan_clk``.

In shift the port budgets count from the mean arrival of scan_clk at the registers. On the depth-8 layouts
the flat timing found that mean over every register of the flat quad about 20 ps later than the quad's own
run did, and the flow gives the AXI outputs 30 ps of extra hold for it, so either mean may be the one that
your tester times against. The difference was not measured again on run 42.

Receive budgets
---------------

A receive word ``laneN_x_rx_word`` may change from the rising edge of ``laneN_x_rclk`` until 355 ps after
it (input delay 355 ps, hold 0), counted from that edge as it reaches the lane's clock pin, which the quad
takes as the register of these ports. The lane delays the words inside by about its receive
tree's insertion, so the PHY needs no hold delay of its own. Of the lane's 405 ps from its own pin, 50 ps are
the quad's: one port buffer beside each port and the wire to the lane pin.

.. list-table:: Receive-word timing
   :header-rows: 1

   * - figure
     - measured
     - source
   * - flat hold of the receive words, func22 and func12 at FF
     - +23.7 ps (side A), +22.3 ps (side B)
     - flat timing session on run 53, as ``make flat-timing`` loads it
   * - flat setup, func22 at SS, worst of the quad
     - +18.3 ps (a window timer register, not a receive word)
     - ``make flat-timing``, run 53
   * - flat hold, func22 at FF, worst of the quad
     - +5.5 ps (an SRAM's address, not a receive word)
     - ``make flat-timing``, run 53
   * - lane input registers, setup at SS, recovered leg
     - +180.0 ps (side A), +168.0 ps (side B)
     - ``make known-risk``, lane run 52
   * - lane input registers, hold at FF
     - +14.2 ps (side A), +14.0 ps (side B)
     - ``make known-risk``, lane run 52
   * - receive clock insertion from the lane pin
     - 285.4 ps (side A), 305.6 ps (side B) at SS
     - ``make check-lane``, run 52

The lane's routed ECO trims each word's hold chain until the word keeps 14 ps of hold at FF in the lane's
own timing. That margin covers the 4 to 6 ps of hold that flat timing loses inside a block, and the quad's
receive clock wire from its port to the lane pin, 6.2 to 8.3 ps at FF (``make check-quad``, runs 42 and
53), which the lane's constraints do not see. In the flat quad the words also pass the quad's port
buffer, so they keep more hold there than in the lane alone.

Keep the words stable until the clock edge at the quad's pin, as the hold of 0 above states. The words into the core_clk leg of each receive mux are only bounded to one recovered period,
because that leg runs while the CDR is unlocked and the words are not used then.

Transmit clock at the PHY
-------------------------

The transmit words, idle flags and coefficient requests (``laneN_a_tx_*`` and ``laneN_b_tx_*``) leave from
registers inside each lane, clocked by core_clk. Each of these registers stands beside its own lane pin,
2 to 6 um from it (run 52). core_clk is the PLL output of the rate mode, passed by the quad's core mux and
its tree, and then by the lane's own tree. Take the PHY's transmit clock from the same PLL output on the
die, and balance its tree to the insertion that the quad's timing views publish on the PLL pin:
``pll22_clk`` in the func22 views (``snt_quad_func22_SS.lib`` and so on) and ``pll12_clk`` in the func12
views. On that pin each view has one ``min_clock_tree_path`` and one ``max_clock_tree_path`` group. They give
the earliest and the latest arrival of the clock at the 232 transmit registers of the four lanes, counted
from the edge at the pin. Your clock tree tool can read them as the pin's insertion.

.. list-table:: Clock insertion to the transmit registers (ps), without on-chip variation, run 53
   :header-rows: 1

   * - mode
     - corner
     - rising, min
     - rising, max
     - falling, min
     - falling, max
   * - func22
     - SS
     - 397.1
     - 429.1
     - 410.3
     - 443.3
   * - func22
     - TT
     - 290.9
     - 313.8
     - 299.6
     - 324.0
   * - func22
     - FF
     - 231.1
     - 249.5
     - 237.0
     - 256.8
   * - func12
     - SS
     - 396.4
     - 429.1
     - 410.2
     - 443.7
   * - func12
     - TT
     - 290.3
     - 313.6
     - 299.4
     - 324.2
   * - func12
     - FF
     - 230.4
     - 249.1
     - 236.8
     - 256.9

The figures are measured on the flat quad with its four lanes and their extracted parasitics, with the
constraints' port driver (BUFx4) on the PLL pin and with no on-chip variation, so your tool must add its
own variation to them, as it does for the rest of the die's tree. The earliest register is a coefficient
request bit of ``u_lane2`` (``u_coef_mirror_a.tx_coef[2]``) and the latest a transmit word bit of
``u_lane1`` (``u_tx_out_b.tx_word[3]``), in both modes at every corner. The timing model writer puts its
own clock tree paths on the pin, taken over the quad's own registers. They are replaced by the figures
above, because the PHY must be balanced to the transmit registers. ``make handoff`` measures and writes
them again from every new layout, so do not edit them by hand.

Only these two groups on each PLL pin are free of on-chip variation. Every other arc of the quad's and
the lane's timing views (setup, hold, clock-to-output and the models' own clock tree paths) and every
insertion and latency figure in this guide that comes from ``make check-lane`` or ``make check-quad`` is
taken with the constraints' 5% variation, early and late. The skew figures count each register at the
middle of its early and late arrival, so they hold no variation.

With the PHY's rising edge inside that window, every transmit bit leaves at least 400 ps before the PHY's
next edge and changes no earlier than the edge itself. This is checked by ``make flat-timing``. In each
functional mode at SS and FF it captures the transmit ports on a clock with the published insertion as its
latency, the earliest less 5% for setup and the latest plus 5% for hold, which stands for the variation
that your tool adds, with 3% of the period and 8 ps of uncertainty, and it fails on negative slack (the
``transmit setup`` and ``transmit hold`` lines of its report). ``make check-bad-tx-clock`` shows it failing
on hold with a view whose insertion is 300 ps too late, and ``make check-bad-tx-clock-early`` on setup with
one 700 ps too early. On the layouts of run 53 every transmit port met both checks:

.. list-table:: Transmit ports against the PHY's clock, ``make flat-timing`` on run 53
   :header-rows: 1

   * - mode
     - corner
     - setup slack (ps)
     - hold slack (ps)
   * - func22
     - SS
     - 164.2
     - 103.2
   * - func22
     - FF
     - 314.8
     - 40.7
   * - func12
     - SS
     - 918.1
     - 102.7
   * - func12
     - FF
     - 1069.0
     - 40.4

These slacks are the margin that remains for the die's own tree beyond its 5% of variation. The PHY's
edge may come up to about 40 ps later than the published maximum with its variation (hold at FF) or
164 ps earlier than the published minimum with its variation (setup in func22 at SS) before a transmit bit
fails.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - reset
     - clears
     - needs
   * - ``core_rst_n`` (low)
     - core_clk domain of the top and every lane, the lanes' receive domains, the clock muxes
     - ``pll22_clk`` running, since the core mux runs on it during reset
   * - ``cfg_rst_n`` (low)
     - AXI slave, the bridge's cfg side and the cfg_clk divider; control registers keep their values
     - core_clk running, since the divider is released on it
   * - ``side_a_rst``, ``side_b_rst`` (``LANE_CTRL`` bits 0 and 1)
     - that side's receive domain, both ends of its elastic buffer and its status receivers
     - nothing; the side's OOB detector and window timers keep running

Each domain synchronizes its own reset: assertion is asynchronous and release takes two flops of its own
clock. At power-up, start both PLLs, hold both resets low, and release them in either order once the PLLs
run. Core-domain accesses return SLVERR for up to 8 cfg_clk cycles after ``core_rst_n`` rises, and the slave
accepts transfers at most 8 cfg_clk cycles after ``cfg_rst_n`` rises, so wait 8 cfg_clk cycles after the
later release before your first access. The outcome of an access during and right after each reset is given
in :doc:`interface`, section "Where requests meet".

A side reset after power-up restarts that side's stream re-centred, as after a clock switch, and raises no
event. ``b_tx_idle`` (``a_tx_idle`` for side B) is 1 and the transmit word 0 while the side is in reset.

Asynchronous inputs
-------------------

``rate_sel``, ``core_rst_n``, ``cfg_rst_n``, every ``laneN_x_cdr_lock`` and every ``laneN_x_rx_idle`` may
change at any time against every clock. Each goes straight to a two-flop synchronizer, and the constraints
bound only its delay, to one period of ``pll22_clk`` (888.9 ps) from the pin, of which 444.4 ps end at the
lane pin. Their hold checks are dropped.

.. list-table::
   :header-rows: 1

   * - input
     - seen in the core_clk domain
   * - ``cdr_lock``
     - the side's mux hands over to the recovered clock 8 to 11 core cycles after a rise and back 2 to 3
       cycles after a fall (``on_rclk`` in ``STATUS_A`` or ``STATUS_B`` two cycles later)
   * - ``rx_idle``
     - the far side's ``tx_idle`` follows 3 to 4 core cycles later, and the OOB detector measures bursts and
       gaps from it in ticks
   * - ``rate_sel``
     - the core mux steps as under "Rate selection"

A recovered clock that stops, high or low, while ``cdr_lock`` stays 1 is caught by the mux's watchdog after
8 core cycles with no edge, and the side falls back to core_clk.

Registers
---------

The AXI4-Lite register map, its reset values and the log window are in :doc:`interface`, sections
"AXI4-Lite registers" and "Events". The slave takes one transaction at a time and answers OKAY or SLVERR.

Scan and test mode
------------------

Hold ``test_mode`` and ``scan_en`` at 0 in both functional modes. For scan, set ``test_mode`` to 1, which
passes ``scan_clk`` to the core and configuration trees and to every lane, hold ``core_rst_n`` and
``cfg_rst_n`` high and the PLL and recovered clocks low, and shift with ``scan_en`` at 1.

.. list-table:: Scan chains of runs 74 and 75 (``make lane-check quad-check``)
   :header-rows: 1

   * - chains
     - ports
     - flops per chain
     - output
   * - 4 in each lane
     - ``scan_in[4N+3:4N]``, ``scan_out[4N+3:4N]`` for lane N
     - 1,730, 1,730, 1,730, 1,728
     - true
   * - 4 in the top
     - ``scan_in[19:16]``, ``scan_out[19:16]``
     - 977, 977, 977, 974
     - inverted on bits 16 to 18, true on bit 19

Every chain holds one lockup latch where it passes from one clock tree to the next. The output polarity is
that of the scan descriptions which ``make handoff`` wrote from the routed databases of runs 74 and 75. The
scan simulation on the routed netlists of run 76, which rebuilt runs 74 and 75, flushed all 20 chains.

Only shift is timed. Outside the quad each scan port takes 30% of the 10 ns period, and the flat shift hold
is +7.9 ps at FF (``make flat-timing``, run 76). Flops with an asynchronous clear, the reset synchronizers, the clock
muxes' enable and handshake flops and the cfg_clk divider are left out of the chains, so a scan test does
not reach them.

Clock gates
-----------

Each lane gates its own registers by group, and nothing at its ports changes with the gates. Three things
concern you:

- Hold ``test_mode`` at 0 in both functional modes. At 1 it opens every clock gate, as it also selects the
  scan clock, so a lane left in test mode in function draws its ungated power.
- A rate step stops the FEC path of each receive side 64 receive cycles after the side sees 12G, and the
  8b/10b decoder 16 cycles after it sees 22.5G. Both restart in the cycle after the rate returns, before their
  first valid word, since lock is found again after every step. Power follows the rate within those times.
- The power figures below come from sustained traffic on every direction. A link that is idle, or in OOB
  or training, clocks fewer registers and draws less.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - layers
     - straps
   * - lane
     - M1 to M6
     - M5 0.12 um wide, pairs every 2.16 um; M6 0.288 um wide, pairs every 4.32 um, the lane's supply pins
   * - quad
     - M1 to M7
     - M7 0.544 um wide, pairs every 10.8 um across the die, joined to each lane's M6 straps

The quad's supply pins are its M7 straps. In run 75 each supply has 17 shapes: 13 straps across the die and
four shorter ones near the east edge, over the lanes, which stop short of the bands' easternmost SRAMs. Feed every one of them from the die's grid, at the
same 10.8 um pitch, because the sign-off's IR-drop analysis takes every pin shape as an ideal supply.

.. list-table:: Static IR drop at 0.7 V, from the sign-off of run 46
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
   * - lane, over its 15 M6 pin shapes of each supply
     - 1%
     - 0.38%
     - 0.33%
   * - quad, over its 17 M7 pin shapes of each supply
     - 2%
     - 1.09%
     - 1.17%

The limits give the lane 1% and the quad 2%, the whole 3% of the specification. Measured, the two levels add
to at most 1.55% at a lane's cell, so a drop of up to 1.45% in your grid above M7 keeps the total within 3%.
The quad's figure counts each lane with the 22.30 mW of the lane's own sign-off and each SRAM at 3 mW. The
SRAM model is an abstract one, so the quad's figure is an estimate.

Power
-----

.. list-table:: Power at TT in mW by ``make power``, with each SRAM at 3 mW
   :header-rows: 1

   * - mode
     - lane, release 1.0
     - lane, gated
     - quad, release 1.0
     - quad, gated
   * - func22 (``workload22``, 1.125 GHz)
     - 22.10
     - 13.58
     - 121.7
     - 87.3
   * - func12 (``workload12``, 600 MHz)
     - 9.76
     - 3.56
     - 68.3
     - 43.2
   * - shift (scan clock 100 MHz, random chain data)
     - 2.83
     - 2.61
     - 37.3
     - 36.2

Release 1.0's figures come from its layouts (record 012), the gated ones from the layouts of record 014 (lane
run 59, quad run 64), which are not signed off yet (record 015). At FF the gated quad draws 106.0, 48.9 and
39.8 mW in the three modes. Activity comes from simulation of the routed netlists without cell delays, so
glitch power is left out. The SRAM model is an abstract one, so every quad figure is an estimate.

The sign-off's own figure for func22 counts each SRAM at its Liberty power plus 3 mW, which gives 148.1 mW for
release 1.0's quad where the table gives 121.7. The IR drop above was taken at that higher figure, in func22,
the mode of highest power. The gated lane's own sign-off run gave 13.51 mW and passed its IR-drop check; the
gated quad's IR drop was not analysed yet.

Listed misses and open items
----------------------------

Both levels of run 46, the release build, passed sign-off. The misses below stand in the sign-off's pending
list or among the open items of the README, each with the figure of the named run.

.. list-table::
   :header-rows: 1
   :widths: 28 22 18 32

   * - item
     - measured
     - specification
     - source and cause
   * - latency at 22.5G
     - up to 25 cycles
     - 6 + 8 = 14 cycles
     - sign-off bench (``latency22``): only a whole 15-word idle codeword keeps the far receiver's framing
   * - stored occupancy at 12G with a sparse link partner
     - 3 words at one deletable dword every 416 dwords
     - 4 to 8 words
     - the bench counts the occupancy as the specification defines it and reads at least 4 words at both
       rates at the stated densities (sign-off of the lane, run 46). See "Conditions on the link partner"
   * - surviving mutants
     - lane: the rclk_mux stall force, the status resend, the mux's reset stage, side B's unit tags; quad:
       the status resend, a window-timer mutant proved equivalent, the bridge's capture phase
     - bars met (lane 28 of 30 and 19 of 20, run 46)
     - ``tests/cases/mutant_notes.rst`` and ``tests/cases/mutant_notes_quad.rst``
   * - mean clock arrival in shift
     - about 20 ps later flat than in the quad's own run, on the depth-8 layouts
     -
     - ``make flat-timing``: 30 ps of extra hold on the AXI outputs cover it
   * - lane clock trunk settings
     - ``lane_trunk_x`` (83.1 um) and ``lane_clock_insertion`` (264 ps) are settings
     -
     - on run 75 the column still lies between the second and third SRAMs of each band, the lane's core_clk
       registers lie 240.6 to 263.1 ps after its pin at SS without the derate (run 74), and the four lane
       pins are 1.0 ps apart (``make check-lane check-quad``). A change of the floorplan or of the lane's tree needs them
       checked again

The known risk of the requirements, the words crossing the lane within the latency bound, is analysed in
:doc:`known_risks`.

Conditions on the link partner
------------------------------

Each receive direction's elastic buffer follows the link partner's clock by inserting and deleting whole
deletable units, and it can act only when a unit passes its head. Between two units the stored occupancy
drifts freely, by up to one word every 400 words at the specification's 2,500 ppm. The buffer holds the
specification's 4 to 8 words at 12G, and 4 to 21 words at 22.5G, only while that drift stays within one word
between units. Make sure that the link partner meets these densities under its largest offset and SSC:

- at 12G, a deletable dword at least every 200 dwords (400 words);
- at 22.5G, an idle codeword at least every 26 codewords (390 words).

Both are the densities that the specification's section on the elastic buffer gives, and both keep the
drift between units within one word at 2,500 ppm.

With a sparser link partner the occupancy leaves the window, and a word's latency changes with it. At 12G
with one deletable dword every 416 dwords, centre-spread SSC of ±2,300 ppm and offsets of +100, -100 and
+40 ppm, the stored occupancy was 3 to 8 words over 100,000 core cycles, against 4 to 7 words at one every
200 dwords (runs B416L and B200L in the run record of the elastic buffer's occupancy at 12G). No word was
lost there, and words passed at 1000 per 1000 cycles. When units are so rare that the level leaves
1 to 27, the buffer re-centres and raises event 6, so software can tell a link partner that breaks these
conditions.
