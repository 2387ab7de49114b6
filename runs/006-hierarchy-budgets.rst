Runs 15 to 21: budgets between the levels, and the final layouts
=================================================================

The first full sign-off of the quad (layout of run 14, ``build/signoff/quad-full2``) passed timing in every
mode and corner but failed LVS with four shorts, one in each lane. Buffer removal at placement had put the
lane's 42 constant event bits on one net, which the lane's metal joins, while the quad wires them apart. Run
15 gives every further output port of such a net its own tie cell; run 20 also names the net after the port
that stays on it, since the structure check of run 19 read two drivers on a port whose name the net kept.

The project's flat timing of the quad with the four routed lanes then showed two places where the levels'
budgets did not add up, though each level passed its own sign-off:

.. code-block:: text

   func22 SS  setup wns -217.3 ps over 160 endpoints     (layout of run 16, before the fix)
   u_lane0/u_rx_side_a.u_front.input_word[2]/D    required 1121.8   arrival 1303.2   -181.4 ps

- Receive words. The quad counts its budget from the lane's clock pin, the only register it sees, and
  the lane counted its own from the mean arrival inside it. The quad then added the lane's receive tree
  insertion as hold delay (eight buffers a bit) and the lane added part of it again. From run 16 the lane
  counts the receive words from the recovered clock at its pin and delays them itself, and the quad adds
  none.
- Asynchronous inputs. The lane's view folds its clock tree into the arc at its pins, which hid the lane's
  share of the one-period bound: core_rst_n reached lane0's synchronizers 217 ps late after 970 ps of
  buffering in the quad. From run 16 the quad bounds these paths to half a period at the lane edge.
- Transmit outputs. The quad's tree clocks the lanes' registers about 100 ps after the mean that the quad's
  budgets count from, so lane3's ``b_tx_coef[7]`` missed the quad's 400 ps by 24.8 ps (run 18) though the
  lane met its own 450 ps. From run 19 the lane's transmit budget is 550 ps, and output port buffers are
  BUFx6f.

Runs 16 and 17 also found the port buffers of the six asynchronous lane inputs removed again by repair,
which sign-off's port buffer check caught; they are now kept. Run 17 is the first with OOB forwarding in the
RTL.

.. list-table:: Routed figures in the flow's constraints (setup at SS, hold at FF, ps)
   :header-rows: 1

   * - run
     - commit
     - lane setup / hold
     - quad setup / hold
     - change
   * - 15
     - 22fab7d
     - +51.3 / +6.6
     - +2.9 / +11.3
     - own tie cell for each constant output
   * - 16
     - 478da0f
     - +17.1 / +7.6
     - +28.1 / +9.7
     - receive words from the lane pin, asynchronous inputs split
   * - 17
     - f63117a
     - +10.7 / +9.8
     - -10.6 / +10.0
     - OOB forwarding in the RTL
   * - 18
     - f63117a
     - +13.0 / +5.9
     - -24.8 / +10.2
     - BUFx4 port buffers
   * - 19
     - 070ccbc
     - +22.6 / +9.7
     - +6.4 / +10.3
     - transmit budget 550 ps, BUFx6f output buffers
   * - 20, 21
     - eb5b80d
     - +22.6 / +9.7
     - +6.4 / +10.3
     - net names after the split; the layouts signed off

Runs 15 to 21 are ``make lane-final lane-views quad-final`` in ``build/`` at 8 threads; run 18 was made with
uncommitted port buffer settings, which run 19 replaced. Every run routed with no marker.

Sign-off of runs 20 and 21 (``lane-final2``, ``quad-final2``) then found three more items. The lane's false
path that kept the receive words off the core_clk leg left that crossing unbounded (``constrained``) and made
the words asynchronous inputs (``crossings``); they are now bounded to one recovered period on that leg and
listed. The forwarded ``cfg_clk_out`` had no port buffer. And the quad missed setup by 16.8 ps at SS on
``u_lane0/evt_b_valid`` to ``u_log1.ram_address[5]``, a path that the flow read at +6.4 ps, through 17
repair buffers of about 16 ps each that drove one buffer each. Run 23 adds the routed ECO stage
(``flow/eco.tcl``): it removes such chains (4,119 buffers), buffers ``cfg_clk_out``, routes the changes and
repairs with 30 ps of setup margin.

.. list-table:: Runs 22 and 23 (flow's constraints, ps)
   :header-rows: 1

   * - run
     - level
     - setup
     - hold
     - cells (taps and fill aside)
   * - 22
     - lane
     - +3.0
     - -0.8
     - 31,940
   * - 23
     - quad, after the ECO
     - +35.6
     - +7.0
     - 18,066 of its own

The lane's -0.8 ps is hold at FF on four receive word inputs (``u_rx_side_a.u_front.input_word[11]`` and
others), which the routing stage's repair left short of its 5 ps margin.
