Runs 54 to 64: clock gates in the trees
=======================================

The lane's clock gates (the specification's Power section) went into layout on the flow of record 013. The
lane took six layouts to hold its receive trees, its clock slew and its utilization with the gates in them,
and the quad four. Runs 54 and 56 ran at 4 threads, all others at 8. Clock figures come from ``make
check-lane`` and ``make check-quad`` at SS, sign-off figures from ``signoff run signoff/LEVEL.toml --only
slack,electrical,clocks -j 4`` (``placement`` and ``routing`` too on run 59). No whole sign-off ran on these
layouts, and their power was not measured before this record was written.

Lane
----

Run 54 nested the FEC path's group gates behind its rate gate, so a solver register's clock passed two gates,
and the receive insertion rose from record 013's 285.4 and 305.6 ps to 354.8 ps on side A. Run 55 clocked
those group gates from the side's free clock beside the rate gate, which their enables allow because they are
0 whenever the rate gate is closed. Side B then stood at 350.6 ps, set by the elastic buffer's entries:

.. code-block:: text

     18   30.1   40.4   31.8 1075.8 ^ clkbuf_leaf_0__06947_/Y (BUFx12f_ASAP7_75t_L)
      1    4.7   41.0   46.5 1122.3 ^ u_elastic_buffer_b.g_entry[0].u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)
      5    7.9   15.6   25.9 1148.2 ^ clkbuf_0__07001_/Y (BUFx12f_ASAP7_75t_L)
                                          (a leaf buffer follows, then the entry's 22 flops)

The tree builder gives every gated net a tree of its own, two buffers deep even for 22 flops, and the gate's
clock pin stands at the leaf level like a flop's. Run 56 removed those buffers and let each gate of up to 24
registers drive them itself as an ICGx4: 327.2 and 325.9 ps, but 179 clock pins had 72.2 ps of slew at TT
against 60. Run 57 took the ICGx6p67DC, whose clock pin loaded the tree above it, and side B came to 352.0
ps. Run 58 keeps one BUFx12f below each such gate and drives all its registers from it (``flow/cts.tcl``,
``cts_gate_single_sinks``). The trees held, but the lane used 60.0% of its core against 58 within 2 points.
The gates had left synthesis with 22,416 cells where release 1.0 had 25,993, because the enable
multiplexers went, and the outline is sized from the synthesized cells with an allowance for the trees and
repair. Run 59 raises that allowance from 10% to 13%.

.. list-table:: Lane at SS (receive trees from the pin)
   :header-rows: 1

   * - run
     - change
     - rclk_a_mux
     - rclk_b_mux
     - core_clk
     - result
   * - 52 (record 013)
     - no gates
     - 285.4 ps
     - 305.6 ps
     - 233.7 ps
     - met
   * - 54
     - gates in the RTL, FEC groups behind the rate gate
     - 354.8 ps
     - 349.5 ps
     - 294.3 ps
     - insertion over 350
   * - 55
     - FEC groups beside the rate gate
     - 337.9 ps
     - 350.6 ps
     - 281.4 ps
     - insertion over 350
   * - 56
     - gates of up to 24 registers drive them as ICGx4
     - 327.2 ps
     - 325.9 ps
     - 276.1 ps
     - clock slew 72.2 ps at TT
   * - 57
     - the same as ICGx6p67DC
     - 345.6 ps
     - 352.0 ps
     - 281.6 ps
     - insertion over 350, utilization 60.7%
   * - 58
     - one BUFx12f below each such gate
     - 327.5 ps
     - 333.5 ps
     - 276.1 ps
     - utilization 60.0%
   * - 59
     - allowance 13%
     - 333.4 ps
     - 332.3 ps
     - 284.6 ps
     - met

Run 59 meets every lane target that was checked. Both receive mux trees stand at least 15 ps under the 350 ps
limit. The 11 registers of each mux's recovered-clock leg arrive 338.1 and 337.4 ps after their pins, 12 ps
under. Skew is at most 29.1 ps, utilization 58.0% of the 126.414 x 63.720 um core, and the die 8,470.5 um2.
The sign-off's ``slack``, ``electrical``, ``clocks``, ``placement`` and ``routing`` pass with setup +48.7 ps
and hold +4.9 ps (``build/signoff/lane-slack3``). Of the lane's 130 gates, 70 drive their registers
through one buffer, and 322 tree buffers went.

Quad
----

Run 60 inferred the top's gates from 8 bits (104 gates over 1,378 bits) and failed ``make check-quad`` at SS:
core_clk skew 147.7 ps against 100 and cfg_clk insertion 498.6 ps against 420. Two causes added up. The
gated lane's own tree is 51 ps longer than record 013's, which the trunk setting ``lane_clock_insertion``
did not know, and the inferred ICGx1 gates with their trees were the slowest branches of the top. Run 61 sized
the inferred gates to ICGx2, gave them the single buffer of the lane, and set ``lane_clock_insertion`` to
264 ps, about 7% under the lane's 284.6 ps, as record 013's setting of 219 ps was under that lane's 233.7 ps. Skew was still
131.5 ps and cfg_clk 488.5 ps. Run 62 left the top without inferred gates and passed ``make check-quad`` and
``make flat-timing``, but the lanes' registers landed about 60 ps after the top's mean, because the trunk
cannot make a lane pin earlier than its two buffers. The transmit ports then missed setup in the quad's
sign-off (-33.3 ps, ``lane1_b_tx_word[0]``, 4 ports). Runs 63 and 64 add delay buffers between the root and
the top's own tree until the lane pins reach their aim (``quad_clock_balance`` in ``flow/clock_quad.tcl``).
Run 63 stopped after one buffer, because the loop looked for the tree's first buffers on the root net
alone, and run 64, with two, is the quad of this record.

.. list-table:: Quad at SS
   :header-rows: 1

   * - run
     - change
     - core_clk skew
     - core_clk insertion
     - cfg_clk insertion
     - sign-off slack and clocks
   * - 53 (record 013)
     - no gates
     - 45.3 ps
     - 364.3 ps
     - 373.6 ps
     - setup +96.6 ps, hold +3.5 ps
   * - 60
     - inferred gates from 8 bits
     - 147.7 ps
     - 547.3 ps
     - 498.6 ps
     - not run
   * - 61
     - ICGx2, single buffer, trunk setting 264 ps
     - 131.5 ps
     - 493.7 ps
     - 488.5 ps
     - not run
   * - 62
     - no inferred gates
     - 73.1 ps
     - 432.9 ps
     - 417.2 ps
     - transmit setup -33.3 ps; ``cfg_divider`` clock slew 65.3 ps at TT
   * - 64
     - the top's tree behind two delay buffers
     - 67.6 ps
     - 467.2 ps
     - 414.6 ps
     - ``s_axi_wready`` setup -0.5 ps; ``cfg_divider`` clock slew 63.9 ps at TT

Run 64 fails two items of the quad's sign-off, both new with these layouts:

.. code-block:: text

    FAIL  slack        65 of 66 items passed
            fail output_setup/func22/SS: -0.00052 ns (at least 0), u_axi_slave.write_ready$_SDFFE_PP0P_/QN
            to s_axi_wready; 1 of 271 endpoints miss
    FAIL  clocks       12 of 15 items passed
            fail slew/func22/TT: 63.922 ps (at most 60), u_clock_root.cfg_divider$_SDFF_PP0_/CLK; 1 of 3931 pins over

The divider stands on the core root's net beside the lane trunk and, since run 64, the first delay buffer of
the top's tree, so that net's load sets its slew. The AXI ready output is timed from the mean of the top's
clock, which the delay buffers moved 52 ps later. Neither was taken further in this record. ``make
flat-timing`` passed on run 62 (func22 setup +30.3 ps at SS, hold +11.2 ps at FF, transmit setup +158.3
ps) and was not run again on run 64.

Not run
-------

No whole sign-off of either level, no ``make power`` on these layouts before this record, no scan, switch
or four-state simulation on the routed netlists, and no equivalence proof of the routed lane (CI proves the
placed one). The top's group gates stay out of this release, so its own-logic power aim is open.
