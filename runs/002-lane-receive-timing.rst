Runs 3 and 4: receive-side timing of the lane
=============================================

The binary alignment offset in ``rx_front`` fanned out over the 39-bit shift window, the tag compares and an
idle-slice register, so the data path and the tags missed at placement. Commit 195bc52 decodes one-hot copies
of the offset a cycle ahead and looks the idle slice up beside the shifter. The aligned word still leaves one
cycle after the input register, and a co-simulation of the old and new unit over 16 million cycles matched on
every cycle.

With that, the lane's worst real paths moved into the RS(30,26) decoder, whose single-multiply stages varied
by up to 100 ps between placements. Commit 4f532ad copies the syndromes per multiplier, splits the Peterson
cofactor and evaluator products over two stages, and registers the Chien root test ahead of the root capture
(decoder latency 37 to 38 cycles).

.. list-table::
   :header-rows: 1

   * - path (func22, placement)
     - before
     - after
   * - worst path ending in ``rx_front``
     - -46.9 ps
     - +95.0 ps
   * - worst decoder path
     - -3.3 ps
     - +163.5 ps
   * - lane, worst receive-clock path
     - -3.3 ps
     - +115.7 ps

Across four synthesis seeds the ``rx_front`` logic paths never fell below +125 ps. The unit benches of
``rx_side`` and ``fec_decoder`` pass after both changes and fail on planted bugs.
