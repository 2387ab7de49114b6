Run 1: first placement of the lane
==================================

The lane went through synthesis, floorplan, pins, power grid, scan swap, global placement and scan stitch
for the first time, on commit fe5ca83. Synthesis gave 26,494 cells (6,846 flops). The placed lane failed the
floorplan check on utilization:

.. code-block:: text

   utilization 59.8% placed, target 58%

The timing report in func22 had two kinds of misses. Paths from the scan ports and through lockup latches
into the receive-clock trees were timed as synchronous, at about -630 ps, and placement repair piled up
buffers chasing them, which is what pushed utilization over the target. The worst real path was in the
receive front end:

.. code-block:: text

   u_rx_side_b.u_front.bit_offset[4] -> unit_first   -36.2 ps
   u_rx_side_a.u_front.bit_offset[4] -> unit_last     -8.8 ps

Fixes that followed: the constraints cut the scan-port paths in the functional modes and the flow ignores
them in repair (utilization 56.2% in run 6), and the receive front end was re-pipelined (run 3).

Not checked in this run: hold, clock tree, routing.
