Switch simulation with the routed delays
========================================

Until this record the switch simulation ran the routed netlists without delays, so the shortest mux pulses
that it reported for run 42 (443.3 ps on the receive clocks, 444.4 ps on core_clk) were the testbench's
own half periods. It now runs the routed lane of run 68 and quad of run 69 (commit 55f4173; ``final.v``
sha256 5fba03bae44a and 32cc6125a4f3, ``final.spef`` fd36e6b67635 and 39400e2eddca) with an SDF for each
level and corner. OpenSTA writes it from
``final.v`` and ``final.spef`` with the corner's Liberty, and for the quad with the lane's timing model of
the corner (``make sdf``, ``scripts/write_sdf.tcl``). The simulator takes the maximum delays at SS and the
minimum at FF, with the cells' path delays on and their timing checks off (see ``tools/README.rst``). The
figures come from ``make switch-sim NETSIM_STAGE=final`` on commit c11bd76, seed 1. The simulator was
allowed 4 threads and kept one core busy.

Every cell with timing took its SDF entry in all four runs: 26,909 lane cells and 19,749 quad cells (tap,
filler, decap and tie cells have no timing), with every delay, wire and check entry applied. Each run
fails when that is not so. The SDF names the LVT and SLVT cells, which the RVT models stand in for, so the
simulation's copy renames them too: without that, 1,221 lane cells took no delays.

Results
-------

Shortest pulses in ps over 1,000 switches to rclk a side and 1,000 rate steps, against 400 ps. The
receive clocks run up to 2,500 ppm fast against the nominal 444.4 ps half period. Pulses that a core reset
cuts, which the specification allows, are counted apart (the lane's ``reset_pulses`` figures).

.. list-table::
   :header-rows: 1

   * - output
     - run 42, no delays (high, low)
     - SS (high, low)
     - FF (high, low)
   * - rx_clk_a
     - 443.380, 443.380
     - 447.388, 434.906
     - 442.742, 441.701
   * - rx_clk_b
     - 443.341, 443.341
     - 448.392, 434.259
     - 442.903, 441.563
   * - core_clk
     - 444.441, 444.441
     - 440.523, 448.359
     - 441.263, 447.619
   * - cfg_clk
     - 888.882, 888.882
     - 883.130, 894.634
     - 887.525, 890.239

The mux cells and wires move each edge by a fixed lag that differs between rise and fall, so one phase
shortens by a few ps. The rising lags at SS are 92.6 ps from core_clk and 129.1 ps from rclk to
``rx_clk_a``, and 108.3 ps from ``pll22_clk`` and 86.4 ps from ``pll12_clk`` to core_clk (51.9, 70.3, 57.6 and
49.5 ps at FF). The shortest receive pulse, 434.3 ps low at SS, leaves 34 ps to the limit. Every logic check
passed at both corners: no edge from neither clock, no stopped output, the expected leg after every
settle, read latency 3 core edges in all 26 calibrations, and a time base loss of 31.4 to 46.9 ticks per
rate step against 108. A lane run took 508 to 628 s at either corner on one core, a quad run 16 to 23 s,
and each SDF about 20 s; the whole target took 20 to 24 minutes.

Changes to the testbenches
--------------------------

The benches named the clock behind an output edge by an equal time stamp, which holds only without
delays. With delays every edge failed as "edge from neither clock", and the lane bench never counted a
switch to rclk. They now learn each source's lag from the first edge that only it can have made and
match later edges to it within 2 ps (the lane's rclk lag varies by up to 0.8 ps with the state of the
test mux's other input; the quad's lags do not vary). The first full quad run at SS then failed twice:

::

   quad_switch_tb: ERROR at 36617.157 ns: reversed step: time base lost 82.0 ticks over 0 rate steps
   quad_switch_tb: ERROR at 36915.484 ns: burst of steps: time base lost 124.0 ticks over 1 rate steps

A visit to ``pll12_clk`` of a single edge had fallen where both PLLs rose at their lags, and went
uncounted. The quad bench now names such an edge at its falling edge (313 and 314 edges a run), since the
half periods differ by 389 ps. It also maps a ``cfg_clk_out`` edge to the core_clk edge before it, looks
at the AXI outputs on the falling edge of ``cfg_clk_out``, and releases a calibrating core reset half a
period after a root edge, so that the clock tree cannot move the first counted edge. The lane bench counts
every pulse that starts within 500 ps after a core reset with the pulses that the reset may cut (36 to
40 a side, against 24 and 28 in run 42).

Bad input
---------

``make switch-sim-slow-leg`` adds 60 ps to the rise of one mux leg of each level in the SDF copy, the rclk
force gate of side a and the ``pll22_clk`` gate of the quad, and must fail on that output's high pulses
alone. It did, at SS, in 42 s:

::

   lane_switch_tb: ERROR at 368.465 ns: rx_clk_a high pulse of 388608 fs
   quad_switch_tb: ERROR at 20.219 ns: core_clk high pulse of 380523 fs

Not run or not checked
----------------------

Synthesized netlists cannot run with delays: they have no clock tree, and in the synthesized lane at SS
the receive mux takes 787 ps to rise into the whole clock net, so its output never switched. The target
runs them without delays (corner none), which checks the logic alone; that run passed in 17 s. Only seed 1
ran, and no TT run. The four-state and scan simulations were not run again. The run script's older logic
faults (``--fault``) were not run with delays. The quad's lanes are the bench's stub, so the lane model's
paths in the quad time nothing. With the timing checks on, a short lane run flagged the first stages of the
synchronizers, as expected, and also the receive input registers (1,508 flags) and the elastic buffers'
read word registers (36 flags); those two were not analysed.
