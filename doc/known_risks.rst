Known risks
===========

The requirements name one risk inside the lane: at 1.125 GHz each 20-bit word crosses the whole partition
within the latency bound, next to the FEC correction loop and the gearbox shifters. A word enters at one
edge, waits in the elastic buffer in the middle of the lane and leaves at the far edge, so its register
stages are spread over the full 131 um width. This document gives the margins of those paths on the current
layout and says what would be done if the speed grade were raised.

The figures come from ``make known-risk`` (the scripts of commit c207c63) on the layout of lane run 42,
the build of commit cc7c662 at event-queue depth 4 with event 6 of the elastic buffer, in func22 with its
extracted parasitics: setup at SS and hold at FF. The run took about 3 minutes at one thread and passed with
no failed item. The report is kept in ``runs/checks/known_risk.rpt``. Run ``make known-risk`` again on every
new layout and replace the tables below with its report.

Running the check
-----------------

``make known-risk`` loads the routed lane (``build/lane/final.def`` and ``final.spef``) with the func22
constraints, once at SS and once at FF, and writes ``build/checks/known_risk.rpt``. The report opens with its
verdict and gives, for every register of the pass-through and each direction, its place, the setup and hold
slack of the path into it from the stage before, and the routed wire on that path and on the worst path on to
the next stage. It then lists the worst register groups of ``u_fec`` and ``u_gearbox`` on each side, and the
depth of each stage in cycles.

The check fails when a section finds no paths, when a net on a reported path has no routed wire, when a
slack is negative, or when a word passes more register stages than the bound allows. ``make
check-bad-known-risk`` feeds it the lane's placed DEF and passes only when it fails on the unrouted nets.

Only the recovered-clock leg of each receive mux is timed here. The core_clk leg runs while the CDR is
unlocked, when no word is passed, and the constraints bound the words into that leg separately. The hold
check from the buffer storage to the read register is cut by the constraints, because a word is read only
after the synchronized write pointer shows it written, so that row has no hold figure.

Word path
---------

Each row is the worst of the 20 bits (the buffer write stage is the worst of its 32 entries per bit). The x
range is where the stage's registers are placed, in um from the lane's west edge. The slacks are those of
the paths into the stage from the stage before, and the wire is the longest routed length on the worst path
from a register of the stage to the next stage.

.. list-table:: A to B (``a_rx_word`` to ``b_tx_word``), lane run 42
   :header-rows: 1

   * - stage
     - cycle
     - registers
     - x (um)
     - setup at SS (ps)
     - hold at FF (ps)
     - wire to next stage (um)
   * - input register
     - 0
     - ``u_rx_side_a.u_front.input_word``
     - 1.9 to 8.2
     - +89.0
     - +40.7
     - 70.6
   * - aligned word
     - 1
     - ``u_rx_side_a.u_front.word``
     - 11.7 to 15.0
     - +523.3
     - +67.8
     - 132.4
   * - buffer write
     - 2
     - ``u_elastic_buffer_a.words``
     - 40.3 to 60.1
     - +374.5
     - +68.3
     - 91.3
   * - buffer read register
     - 3 + occupancy
     - ``u_elastic_buffer_a.rd_word``
     - 41.2 to 60.4
     - +423.8
     - cut
     - 73.2
   * - transmit stage
     - 4 + occupancy
     - ``u_tx_out_a.stage_word``
     - 57.9 to 61.4
     - +543.9
     - +35.0
     - 52.2
   * - output register
     - 5 + occupancy
     - ``u_tx_out_a.tx_word``
     - 57.3 to 76.3
     - +622.6
     - +37.7
     - 118.6
   * - output port
     -
     - ``b_tx_word``
     - 131.0
     - +137.6
     - +49.3
     - 118.6

.. list-table:: B to A (``b_rx_word`` to ``a_tx_word``), lane run 42
   :header-rows: 1

   * - stage
     - cycle
     - registers
     - x (um)
     - setup at SS (ps)
     - hold at FF (ps)
     - wire to next stage (um)
   * - input register
     - 0
     - ``u_rx_side_b.u_front.input_word``
     - 123.1 to 129.1
     - +83.1
     - +53.3
     - 39.5
   * - aligned word
     - 1
     - ``u_rx_side_b.u_front.word``
     - 108.0 to 112.4
     - +503.3
     - +74.5
     - 147.4
   * - buffer write
     - 2
     - ``u_elastic_buffer_b.words``
     - 87.4 to 90.2
     - +282.8
     - +58.8
     - 64.7
   * - buffer read register
     - 3 + occupancy
     - ``u_elastic_buffer_b.rd_word``
     - 87.3 to 93.6
     - +420.6
     - cut
     - 118.4
   * - transmit stage
     - 4 + occupancy
     - ``u_tx_out_b.stage_word``
     - 61.8 to 69.7
     - +558.0
     - +44.8
     - 15.2
   * - output register
     - 5 + occupancy
     - ``u_tx_out_b.tx_word``
     - 54.7 to 61.5
     - +662.8
     - +31.7
     - 80.1
   * - output port
     -
     - ``a_tx_word``
     - 0.0
     - +133.4
     - +54.9
     - 80.1

The input registers lie 2 to 41 um (A to B) and 2 to 17 um (B to A) from their ports, but the paths into
them pass 13 to 16 cells and carry 92 to 126 um of wire, most of it in the hold-delay chain that the lane
puts on each receive word to match its receive tree's insertion (325.0 ps on side A and 347.5 ps on side B
at SS, ``make check-lane``, run 42). The long crossings are the write into the buffer, up to 132.4 um (A to
B) and 147.4 um (B to A) from the aligned-word register in the side's third to the storage, and the last hop
from the output register to the far edge, 118.6 and 80.1 um.

Latency
~~~~~~~

In both directions a word passes five register stages from the input register to the output register, plus
its occupancy in the buffer. The specification's bound is 6 cycles plus occupancy, so each direction has one
cycle to spare. At 22.5G the occupancy itself exceeds the bound's 4 to 8 words, which is a listed miss (see
:doc:`integration`, section "Listed misses and open items"). A register stage added to the word path does
not change that miss, but uses the spare cycle.

FEC correction loop and gearbox
-------------------------------

.. list-table:: Worst paths into each unit, lane run 42
   :header-rows: 1

   * - unit
     - setup at SS (ps)
     - into
     - cells, wire
     - hold at FF (ps)
     - depth (cycles)
   * - ``u_rx_side_a.u_fec``
     - +295.4
     - ``peterson_determinant``, from ``syndrome_copy``
     - 7 cells, 14.6 um
     - +12.7
     - 38
   * - ``u_rx_side_b.u_fec``
     - +226.7
     - ``peterson_cofactor2``, from ``syndrome_copy``
     - 10 cells, 22.1 um
     - +12.9
     - 38
   * - ``u_rx_side_a.u_gearbox``
     - +389.5
     - ``block_data``, from ``slot``
     - 7 cells, 37.8 um
     - +18.6
     - 2
   * - ``u_rx_side_b.u_gearbox``
     - +304.3
     - ``block_data``, from ``slot``
     - 8 cells, 64.4 um
     - +16.5
     - 2

The ten worst register groups of the decoder lie between +226.7 and +264.5 ps on side B and between +295.4
and +322.0 ps on side A: the Peterson cofactors and determinant, the evaluator products (``omega0``,
``omega1_*``), the inverse's powers (``power3``, ``power15``, ``power511``) and the Forney values
(``fix_*_value``). Each is one GF(2^10) multiply or less between registers, over 5 to 10 cells and at most
23.3 um of wire, so their delay is logic and not distance. The one exception is the search's
``u_chien.zero_odd`` on side B (+254.9 ps), whose path from ``u_chien.running`` takes 11 cells and 78.6 um.
The worst hold of each decoder (+12.7 and +12.9 ps) is on its delay line (``delay_word``), one flop to the
next. The decoder and gearbox tap the aligned word and never delay the pass-through, so their depth does not
count against the latency bound. It sets the time at which a TRAIN_Tx request is seen, which the
specification gives in cycles (see :doc:`specification`, section "Monitor path").

Margins at 1.125 GHz
--------------------

Every path of the risk meets setup and hold on this layout. The word's internal hops keep at least 282.8 ps
of setup margin (the buffer write from B to A), so the crossing of the partition is not what limits the lane
at 1.125 GHz. The thin setup margins are at the ports: into the input registers (+83.1 ps), and into the
output ports (+133.4 ps), which count the fixed 550 ps that the lane's constraints give the quad and the
PHY there. The input registers' hold margin is +40.7 ps, and the thinnest hold of the word path is +31.7 ps
(the output register from B to A). Both port budgets are also checked by the sign-off at the lane and the
quad, which has not yet been run on this layout.

Against lane run 35 (depth 8), the worst setup into the input registers fell from +217.1 to +83.1 ps, while
their worst hold rose from +3.0 to +40.7 ps. The cause of that shift was not analysed here.

Raising the speed grade
-----------------------

The table gives, to first order, the clock at which each path would reach zero setup slack at this
placement, with its delays as they are and the 3% uncertainty scaled with the period. These are estimates
from lane run 42, not runs at those clocks.

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS (ps)
     - zero slack near
   * - input port to input register (B to A)
     - +83.1
     - 803 ps, 1.25 GHz
   * - output register to output port (B to A)
     - +133.4
     - 751 ps, 1.33 GHz
   * - FEC key equation (``u_rx_side_b.u_fec``)
     - +226.7
     - 655 ps, 1.53 GHz
   * - aligned word to buffer write (B to A)
     - +282.8
     - 597 ps, 1.67 GHz
   * - gearbox block write (``u_rx_side_b.u_gearbox``)
     - +304.3
     - 575 ps, 1.74 GHz

At a higher speed grade the work would go in this order:

#. Shorten the delay on the receive words. The paths into the input registers carry 92 to 126 um of wire
   over 13 to 16 cells and keep at least +40.7 ps of hold, so the hold-delay chain can be sized closer to the
   hold need, or the receive trees' insertion (325.0 and 347.5 ps) reduced so that less delay is needed at
   all. The PHY's 355 ps input delay would have to scale with the period as well.
#. Place the output registers (``tx_word``) against their edge with a region of their own. They stand 55 to
   74 um inside the lane (x 57.3 to 76.3 um for A to B, 54.7 to 61.5 um for B to A). Moving them costs no
   cycle and hands the long wire to the hop from the transmit stage, which has 622.6 ps or more to spare.
   The PHY's port budgets would have to scale with the period as well.
#. Split the Peterson and evaluator products of the decoder over two cycles each. Every split adds one
   cycle to the decoder's 38 and to the request timing that the specification states, and leaves the
   throughput of one codeword every 15 cycles as it is. The latency bound does not limit this, because the
   decoder is outside the pass-through.
#. Use the spare cycle of the word path for a register stage between the aligned word and the buffer write,
   in the receive clock domain and placed midway between the side's third and the buffer. It takes the 20
   word bits, the two unit tags and the valid flag, and brings each direction to 6 cycles plus occupancy,
   exactly the bound. No second stage fits in the bound, so any later hop that runs short must be mended by
   placement.

The gearbox's block write has slightly more margin than the word's buffer write and would be retimed only
after these, at the cost of one cycle in the request timing.
