Runs 25 to 32: the lane's routed ECO, and the receive words between the levels
===============================================================================

Lane hold (run 25)
------------------

Sign-off of the lane on the layout of run 22 (``build/signoff/lane-final3``) missed hold by 0.35 ps at FF
on ``a_rx_word[14]``. The words' hold chains fill nearly the whole window between hold at FF and setup
at SS: in the flow's view the four worst ends had hold -0.81 to -0.28 ps and setup 18.7 to 23.1 ps, and
each BUFx4 of a chain adds about 16 ps at FF and about twice that at SS. Repair stopped with RSZ-0064 at
every hold margin tried (5, 2 and 1 ps), and every other buffer size in the chain made hold worse
(``BUFx4_ASAP7_75t_R`` is the slowest buffer the flow allows there).

The routed ECO stage (``flow/eco.tcl``) now trims these ends: one more buffer ahead of each register under
3 ps of hold, of the size that keeps most setup (BUFx6f each time), then faster sizes along the end's own
chain until setup is back over 10 ps. On the lane it trimmed nine ends, for example:

.. code-block:: text

   eco: u_rx_side_a.u_front.input_word[11]$_DFF_P_/D hold -0.81 setup 20.48; buffer BUFx6f_ASAP7_75t_R: 10.67 -7.58; chain of 10: 3.60 11.88
   eco: u_rx_side_a.u_front.input_word[16]$_DFF_P_/D hold 2.28 setup 9.64; buffer BUFx6f_ASAP7_75t_R: 13.24 -17.96; chain of 11: 3.17 8.54

and ended at setup +3.15 ps and hold +2.85 ps with no marker. The lane's final stage and its views now come
from the ECO. Sign-off run ``lane-final6`` on this layout says SIGNOFF PASS (``runs/signoff/lane.txt``).

The quad on the new lane views (runs 26 and 27)
-----------------------------------------------

The quad rebuilt on these views (run 26) met timing in the flow's view (setup +30.7 ps, hold +8.9 ps), but
its clock figures moved: the four lane pins 30.3 ps apart at SS and 35.0 ps at FF, up to 354.6 ps from the
mux at SS, and cfg_clk 566.3 ps from the mux against 420 (run 23 had 24.5 ps, and 391.8 ps for cfg_clk).
Reading the tree showed why. Legalization keeps cells that belong to no region out of every region's box,
and the tree's buffers belong to none, so they end in the 5 um edge channels: the leaf buffers of the four
lane pins stood 66 to 149 um from their pins, and cfg_clk's root buffer 77 um from its mux, whose output
then drove 19 fF at a 105 ps slew. Run 27 let clock buffers join the regions of their registers; the tree
builder's own report was unchanged (20 levels, latency 460 to 731 ps), the lane pins stayed 37.7 ps apart,
cfg_clk 564.4 ps, and skew rose to 101.3 ps. The change was dropped; the tree's depth comes from the builder
balancing the top's registers against the lanes' internal insertion, not from legalization alone. These
clock figures are listed misses.

Receive words between the levels (runs 28 to 32)
-----------------------------------------------

The flat script had left out the lane's bound on the receive words into the core_clk leg of each receive
mux, which made every flat run since run 20 fail on the 160 words (up to -564.9 ps). With the bound in
place, flat timing showed a real miss (func22, SS, run 26):

.. code-block:: text

   lane2_a_rx_word[1] -> u_lane2/u_rx_side_a.u_front.input_word[1]/D   max_delay 886.7   arrival 890.4   -24.7 ps
     355.0 input external delay, 40.9 quad port buffer, 45.3 quad hold buffer, then the lane's own chain

The lane counts the words from its pin with 405 ps outside, which leaves the quad 50 ps for its port buffer
and wire. The lane's timing view credits the lane's receive tree insertion to the pin (its setup time there
is 178 to 240 ps at SS), so the quad saw plenty of room and padded hold with its 10 ps margin.

- Run 28 bounded the quad's part with ``set_max_delay 405 -ignore_clock_latency`` to the lane pins. The
  view's setup time then applies at the pin, and setup missed by 252 ps. Dropped.
- Run 29 kept repair off the nets from the port buffers to the lane pins. Repair then put the hold buffer
  ahead of the port buffer: -13.8 ps flat.
- Run 30 keeps repair off the whole chain from the port to the lane pin: flat func22 at SS +1.8 ps.
- Run 31 also times the s_axi outputs' hold against scan_clk in the flow, after sign-off had found
  ``s_axi_rdata[14]`` 0.49 ps short at FF in shift (a run on run 26's layout, which had read constraints
  edited while it ran, so it stands as a hint only). Its sign-off run is ``quad-final6``. Flat timing then
  missed func22 at SS by 17.7 ps on 41 words: legalization had moved port buffers up to 28 um along the
  east channel beside lane1, which 175 repair buffers crowd, so a word's wire took 73 ps of the 50.
- Run 32 holds each receive word's port buffer on the nearest free site to its port, firm until the
  cells around it are legalized, and gives the s_axi outputs' shift hold 30 ps to spare in the flow, for
  the flat mean that the lanes' registers move.

Run 32's own figures: the routed ECO ends at setup +30.6 ps and hold +7.8 ps; flat timing passes in all
six runs (func22 setup +9.3 ps at SS, hold +7.1 ps at FF; shift hold +4.4 ps at FF). The quad's clock
check on this layout (``runs/checks/quad_clocks.rpt`` as committed with it, and again on the rebuild of
record 008) gives at SS skew 106.3 ps (a miss against 100), core_clk insertion 508.8 ps, cfg_clk 490.2 ps
(a miss against 420) and the lane pins 55.6 ps apart (a miss against 20) but within 281.0 ps of the mux.
An earlier version of this record gave skew 90.6 ps and insertion 585.0 ps here, which that report does
not show. Record 008 closes these misses.

Lane pins and cfg_clk (runs 33 and 34, scratch, not kept)
---------------------------------------------------------

On run 32 the leaf buffers of the four lane ``core_clk`` pins stood in the west edge channel, 65 to 69 um
from their pins, and the tree's root buffer in band23, 108 um of wire from the cfg_clk divider.

- Run 33 let each leaf whose net goes only to block pins join the region within 5 um of where the tree
  builder put it (the four lane pins and the eight SRAM clock pins). The lane pins came to 250.0 to
  265.4 ps from the mux at SS (the 295 ps budget met), core_clk's insertion to 492.5 ps and cfg_clk's to
  494.2 ps, with setup +67.2 ps; but the pins lay 40.6 ps apart (lanes 0 and 1 against 2 and 3, which
  are nearer the root), and skew rose to 98.9 ps against 100.
- Run 34 added buffers ahead of the early pins until the placement's estimates put all four within
  13 ps. Routed, the buffers added about twice what the estimates gave: lanes 2 and 3 came 52 ps after
  lanes 0 and 1 at SS (16.7 ps apart at FF), and skew reached 139.5 ps.

Neither was kept: a balance of the lane pins needs the routed wires, which the clock-tree stage does not
have, and within this session the quad stayed at run 32, whose sign-off run had started. The routed ECO
stage keeps one fix from run 34: it no longer tries to trim hold on a net that the flow keeps from repair
(run 34 stopped there with RSZ-3017 on ``u_lane2/a_rx_word[2]``, at +2.9 ps of hold).
