Runs 39 to 42: event-queue depth 4
==================================

The requirements ask for the event-queue depth, from 4 to 16, that brings the quad nearest its planned size.
At depth 8 the routed quad held 145,138 logic cells, so the depth went to 4. An earlier trial at 4 had
missed setup by 351 ps on ``u_cfg_core_bridge.core_request_data[8]`` to ``band23_data[8]``, one core cycle
from the bridge in band01 across lane 1, the centre channel and lane 2 into band23.

The band23 access path (run 39)
-------------------------------

That path exists at every depth, and at 8 it met only because repair happened to place its repeaters well.
The fix is a register stage in the centre channel each way: ``centre23_*`` registers take the bridge's access
fields toward band23 and band23's read result back, and they belong to the ``centre`` placement region.
An access to lanes 2 and 3 now takes two core cycles more than one to band01, as the specification states.

Run 39 (``make lane-final lane-views quad-final`` on commits 06ee7cf and ab4c0bf, 8 threads) met the path
with room to spare. At the flow's corner the worst slack into ``centre23_*`` was +430.7 ps, into ``band23_*``
+441.4 ps and into the bridge's result register +285.6 ps. The quad's clock targets held (skew 57.2 ps and
core_clk insertion 373.4 ps at SS, cfg_clk 382.4 ps), but two faults showed up elsewhere:

- The lane missed setup by 13.7 ps after the routed ECO (TNS -143.4 ps), on the receive words of side A
  into their input registers (``a_rx_word[5]`` to ``u_rx_side_a.u_front.input_word[5]``).
- The layout check failed four plain channels of 14.184 um, between band23's SRAMs and lane 2.

The receive words' bound on the core_clk leg (run 40)
-----------------------------------------------------

The failing check was not the recovered clock's own (+217.1 ps on the same path) but the bound of one
recovered period on the words into the receive mux's core_clk leg, which ignored the clock's latency::

    405.0  419.7 v input external delay
    ...    ten hold buffers, the port buffer and one trim buffer
           890.6   data arrival time
    886.7  886.7   max_delay
           -13.7   slack (VIOLATED)

The same words need about 196 ps of delay at FF for hold on the recovered leg, because that leg's clock
arrives 177.6 ps after the pin there. At SS that chain takes about 470 ps, while the bound left 472 ps. The
lane's margin therefore followed its receive tree: +2.8 ps at the last sign-off, -13.7 ps here. The words
are not used while the core_clk leg runs, so the bound now counts the capture clock's arrival, as the
recovered leg's check does (commit 16d5e80). Run 40 (that commit, in a scratch build folder) met setup at
+15.0 ps with hold at +5.9 ps in the lane, and +54.2 ps and +6.2 ps in the quad.

The band regions (run 41)
-------------------------

The lanes sit 24 nm above their slots once their pins are put on the tracks (lane 2 at y = 138.264 um),
while band23's region still ended at 138.240 um. The strip between band23's SRAMs and lane 2 then reached
past the region, and the layout check took it for a plain channel. The regions of the bands and of the centre
channel now end at the lanes' placed edges (commit 9f5281b). In run 41 (the quad of that commit on run 40's
lane) ``make check-quad`` passed, with the SRAM gaps counted inside their bands as before.

Event 6 (run 42)
----------------

Run 42 is the layout of the lane's final RTL, with event 6 of the elastic buffer (commit cc7c662), in a
scratch build folder at 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - setup (ps)
     - hold (ps)
     - die (um)
     - logic cells
   * - 39
     - lane / quad
     - -13.7 / +34.2
     - +3.1 / +8.4
     - 130.896 x 66.960 / 143.100 x 421.200
     - 30,844 / 17,275
   * - 40
     - lane / quad
     - +15.0 / +54.2
     - +5.9 / +6.2
     - as run 39
     - n/r
   * - 41
     - quad
     - +74.8
     - +6.3
     - 143.100 x 421.200
     - n/r
   * - 42
     - lane / quad
     - +11.9 / +60.5
     - +9.9 / +10.4
     - 131.004 x 66.960 / 143.208 x 421.200
     - 31,496 / 18,584

Setup is at SS and hold at FF, as the routed ECO stage reports them in the flow's constraints. The die
areas are 8,772 um2 for the lane and 60,319 um2 for the quad in run 42, against the outline goals of 9,250
and 62,800 um2.

The sign-off build (run 43)
---------------------------

Run 43 is ``make lane-final lane-views lane-handoff quad-final quad-handoff`` at 8 threads in an empty
``build/``, on the layout inputs of commit 777855a (the RTL differs from run 42's only by the bridge's
assertions, which synthesis does not read). Both levels' DEF and GDS are run 42's byte for byte. ``make
signoff SIGNOFF_ARGS=--record`` then ran in the same folder on commit c19b617, where it found the layouts
and views up to date. The project's checks and netlist simulations ran beside the lane's sign-off and gave
run 42's reports again (``runs/checks/``).

That lane sign-off failed one check, ``faults``: with ``deletable_spacing_sparse`` planted, the bench
failed as it must (``stored occupancy 3 words (latency 8.00 cycles), below 4`` in ``workload12``), but the
entry named the item ``bench:test=workload12``, which matches no item of the bench check, whose items are
named ``run/test=NAME``. Every other check passed. The quad's entries had the same fault. With the names
mended (commit 59407ea), ``make signoff-lane`` and ``make signoff-quad`` (the sign-off steps of ``make
signoff``) ran again side by side in the same folder, with ``SIGNOFF_ARGS=--record``.

In the lane the worst setup paths are still the receive words, now those of side B into the core_clk leg of
their mux (+11.8 ps at SS in the flow's constraints, ``b_rx_word[12]``). Counted from that leg's clock, which
reaches the input registers 219 ps after the pin, the bound leaves room for the 640 ps of hold and port
buffers that the words pass. The recovered leg has +82.9 ps on the same path at SS and +59.0 ps of hold at
FF. The lane's sign-off gave SIGNOFF PASS (29 checks), with setup +27.4 ps (func22 at SS) and hold
+9.4 ps (shift at FF), IR drop 0.38% and 22.30 mW. The quad's run beside it passed every check that it
reached but ``levels`` (the lane's run had not yet written a passing report when the quad's began) and was
stopped in ``faults``. The quad's run on its own, started after the lane's had passed, gave SIGNOFF PASS
(31 checks, ``levels`` among them), with setup +64.9 ps and hold +9.2 ps, IR drop 1.17% and 148.1 mW.

Not checked here: the sign-off of runs 39 to 42. Runs 39 to 41 had no switch, four-state or scan simulation.
