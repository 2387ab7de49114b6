Known risks
===========

The requirements name one risk inside the lane: at 1.125 GHz each 20-bit word crosses the whole partition
within the latency bound, next to the FEC correction loop and the gearbox shifters. A word enters at one
edge, waits in the elastic buffer in the middle of the lane and leaves at the far edge, so its register
stages are spread over the full 132 um width. This document gives the margins of those paths on the current
layout and says what would be done if the speed grade were raised.

The figures come from ``make known-risk`` (``scripts/known_risk.tcl`` at commit 85dfb2e) on the layout of
lane run 35, the build of commit f466c94, in func22 with its extracted parasitics: setup at SS and hold at
FF. The run took 3 min 17 s at one thread. They will be refreshed for the next layout, which changes the
event-queue depth to 4, adds a register stage on the access path into ``band23`` and changes the elastic
buffer. Run ``make known-risk`` on that layout and replace the tables below with its report.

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

.. list-table:: A to B (``a_rx_word`` to ``b_tx_word``), lane run 35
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
     - 1.9 to 3.1
     - +217.8
     - +3.0
     - 61.5
   * - aligned word
     - 1
     - ``u_rx_side_a.u_front.word``
     - 10.1 to 13.0
     - +503.7
     - +56.9
     - 112.5
   * - buffer write
     - 2
     - ``u_elastic_buffer_a.words``
     - 47.6 to 65.2
     - +382.3
     - +63.6
     - 35.4
   * - buffer read register
     - 3 + occupancy
     - ``u_elastic_buffer_a.rd_word``
     - 57.2 to 66.7
     - +473.8
     - cut
     - 65.9
   * - transmit stage
     - 4 + occupancy
     - ``u_tx_out_a.stage_word``
     - 59.5 to 66.2
     - +562.3
     - +25.5
     - 68.2
   * - output register
     - 5 + occupancy
     - ``u_tx_out_a.tx_word``
     - 66.8 to 87.0
     - +592.8
     - +44.5
     - 74.0
   * - output port
     -
     - ``b_tx_word``
     - 134.5
     - +145.3
     - +52.1
     - 74.0

.. list-table:: B to A (``b_rx_word`` to ``a_tx_word``), lane run 35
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
     - 129.6 to 132.7
     - +217.1
     - +4.5
     - 37.0
   * - aligned word
     - 1
     - ``u_rx_side_b.u_front.word``
     - 114.4 to 118.4
     - +503.0
     - +76.1
     - 141.1
   * - buffer write
     - 2
     - ``u_elastic_buffer_b.words``
     - 67.1 to 86.8
     - +441.8
     - +42.6
     - 56.4
   * - buffer read register
     - 3 + occupancy
     - ``u_elastic_buffer_b.rd_word``
     - 59.5 to 78.7
     - +486.5
     - cut
     - 50.5
   * - transmit stage
     - 4 + occupancy
     - ``u_tx_out_b.stage_word``
     - 57.5 to 70.7
     - +614.4
     - +24.6
     - 20.7
   * - output register
     - 5 + occupancy
     - ``u_tx_out_b.tx_word``
     - 48.2 to 59.4
     - +663.7
     - +33.8
     - 95.9
   * - output port
     -
     - ``a_tx_word``
     - 0.0
     - +116.4
     - +57.2
     - 95.9

The input registers lie 2 to 17 um from their ports, but the paths into them carry up to 109.7 um (A to B)
and 146.0 um (B to A) of wire, most of it in the hold-delay chain that the lane puts on each receive word to
match its receive tree's insertion. The long crossings are the write into the buffer, up to 112.5 um (A to
B) and 141.1 um (B to A) from the aligned-word register in the side's third to the storage in the middle,
and the last hop from the output register to the far edge, 74.0 and 95.9 um.

Latency
~~~~~~~

In both directions a word passes five register stages from the input register to the output register, plus
its occupancy in the buffer. The specification's bound is 6 cycles plus occupancy, so each direction has one
cycle to spare. At 22.5G the occupancy itself exceeds the bound's 4 to 8 words, which is a listed miss (see
:doc:`integration`, section "Listed misses and open items"). A register stage added to the word path does
not change that miss, but uses the spare cycle.

FEC correction loop and gearbox
-------------------------------

.. list-table:: Worst paths into each unit, lane run 35
   :header-rows: 1

   * - unit
     - setup at SS (ps)
     - into
     - cells, wire
     - hold at FF (ps)
     - depth (cycles)
   * - ``u_rx_side_a.u_fec``
     - +286.8
     - ``omega1_right``, from ``lambda1``
     - 7 cells, 19.5 um
     - +14.3
     - 38
   * - ``u_rx_side_b.u_fec``
     - +265.0
     - ``peterson_cofactor1_left``, from ``syndrome_copy``
     - 6 cells, 15.9 um
     - +16.6
     - 38
   * - ``u_rx_side_a.u_gearbox``
     - +436.3
     - ``block_data``, from ``slot``
     - 6 cells, 28.8 um
     - +19.4
     - 2
   * - ``u_rx_side_b.u_gearbox``
     - +369.2
     - ``block_data``, from ``slot``
     - 8 cells, 59.4 um
     - +20.9
     - 2

The ten worst register groups of the decoder on each side lie within 50 ps of each other (265.0 to 314.5 ps):
the Peterson cofactors and determinant, the evaluator products (``omega0``, ``omega1_*``), the inverse's
powers (``power3``, ``power15``), the search's numerators and the Forney values (``fix_*_value``). Each is one
GF(2^10) multiply or less between registers, over 6 to 9 cells and under 25 um of wire, so their delay is
logic and not distance. The decoder and gearbox tap the aligned word and never delay the pass-through, so
their depth does not count against the latency bound. It sets the time at which a TRAIN_Tx request is seen,
which the specification gives in cycles (see :doc:`specification`, section "Monitor path").

Margins at 1.125 GHz
--------------------

Every path of the risk meets setup and hold on this layout. The word's internal hops keep at least 382.3 ps
of setup margin, so the crossing of the partition is not what limits the lane at 1.125 GHz. The thin margins
are at the ports: hold at the input registers (+3.0 ps), and setup into the output ports (+116.4 ps), which
count the fixed 550 ps that the lane's constraints give the quad and the PHY there. Both are port budgets,
which the sign-off also checks at the lane and the quad.

Raising the speed grade
-----------------------

The table gives, to first order, the clock at which each path would reach zero setup slack at this
placement, with its delays as they are and the 3% uncertainty scaled with the period. These are estimates
from lane run 35, not runs at those clocks.

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS (ps)
     - zero slack near
   * - output register to output port (B to A)
     - +116.4
     - 769 ps, 1.30 GHz
   * - input port to input register (B to A)
     - +217.1
     - 665 ps, 1.50 GHz
   * - FEC key equation (``u_rx_side_b.u_fec``)
     - +265.0
     - 616 ps, 1.62 GHz
   * - gearbox block write (``u_rx_side_b.u_gearbox``)
     - +369.2
     - 508 ps, 1.97 GHz
   * - aligned word to buffer write (A to B)
     - +382.3
     - 495 ps, 2.02 GHz

At a higher speed grade the work would go in this order:

#. Place the output registers (``tx_word``) against their edge with a region of their own. They stand 47 to
   68 um inside the lane (x 66.8 to 87.0 um for A to B, 48.2 to 59.4 um for B to A). Moving them costs no
   cycle and hands the long wire to the hop from the transmit stage, which has 592.8 ps or more to spare.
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

The gearbox's block write has as much margin as the word's buffer write and would be retimed only after
these, at the cost of one cycle in the request timing.
