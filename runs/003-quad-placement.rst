Runs 2, 5, 6 and 7: placement of the quad
=========================================

Run 2 stopped at the floorplan, because a constraint named a register that the RTL no longer had; every stage
fails on a constraint that matches nothing. With that name fixed, the first placed quad missed by about 1 ns
on structural paths:

.. code-block:: text

   u_cfg_core_bridge.access_index[0] -> u_lane_regs2.sntt_limit[8]   -993.0 ps  (band01 to band23, one cycle)
   core reset synchronizer -> u_cfg_core_bridge.state[1]             -867.4 ps
   core_rst_n -> top flops through the synchronizer's clear           -840.5 ps

Commit 31bd7ad (run 5) gave every core access a register stage in each band and back, spread the
synchronized reset through one register per band and one per unit, and gave band23 its own time base. The
worst path improved to -232.2 ps, but it then moved from run to run, always a control register driving 30 to
140 loads across a band through long chains of weak buffers.

The picture of the placement showed the cause: legalization keeps a cell without a region out of every
region, and the bands' regions span the full width, so every repair buffer went into the 5 um edge channels.
Commit b61a4d3 lets a new buffer join the region nearest to where repair put it, makes placement timing
driven, and repairs design and timing after placement and again after the scan stitch.

.. list-table::
   :header-rows: 1

   * - run
     - quad func22 core_clk
     - quad func22 cfg_clk
     - lane func22
     - lane utilization
   * - 5
     - -232.2 ps
     - -37.7 ps
     - +47.9 ps
     - 59.8%
   * - 6 and 7
     - +123.7 ps
     - +246.9 ps
     - +42.3 ps
     - 56.2%

Runs 6 and 7 are ``make lane-place quad-place`` on b61a4d3 in ``build/``. Both levels are within the
-44 ps goal in func22 and func12 with TNS 0. Not checked: hold (no clock tree yet), routing, and the quad with
the lanes' placed views in shift mode, for which no lane view exists yet.
