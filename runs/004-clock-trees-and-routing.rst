Runs 8 and 9: clock trees and routing of the lane
=================================================

The first clock tree of the lane (run 8, in a scratch folder) met setup but showed 12,784 hold misses, the
worst at -360 ps, all on the receive domains' core_clk legs:

.. code-block:: text

   Clock core_clk_rxa
       min     max
      84.0   461.6 source latency
   u_rx_side_a.u_front.word_valid -> u_rx_side_a.u_fec.delay_word[437]/SI      -360.1 ps (hold)

The tree itself was balanced (core_clk 64 ps, each receive domain 78 to 83 ps, derates included). The leg
clocks were generated clocks with ``-divide_by 1`` on the receive mux output, and the timer traced their late
source latency through the mux's enable registers, adding a clock-to-output delay and a data path to the
clock. Hold repair then spent its whole buffer allowance (6,305 buffers) and stopped. Both legs became
``-combinational`` generated clocks, which are traced through the mux's gates alone, and the quad's core_clk
on its core mux likewise. The same tree then needed 1,048 hold buffers, mostly on the receive word inputs,
whose registers sit up to 70 ps after the mean arrival that the port budgets count from.

Run 9 is ``make lane-final`` on 7f8b20f. It routed with no marker after detailed routing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - utilization
   * - clock tree, placement estimates
     - +12.5
     - +10.3
     - 57.6%
   * - global route
     - +12.5
     - +10.3
     - 58%
   * - detailed route, extracted
     - +17.6
     - +9.8
     - 58%

The full sign-off of this layout (``build/signoff/lane-full``) passed timing in all three modes at every
corner (63 of 63 items), crossings, power and IR drop. It failed the structure check on the scan lockup
latches and the 42 event bits that no event format uses, which are now listed with their reasons, and the
port buffer check on six asynchronous and reset inputs that reach their synchronizers with no buffer. The
clock tree stage now buffers every port whose net meets logic directly (run 10).
