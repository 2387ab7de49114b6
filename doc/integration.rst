Integration notes
=================

These notes are for the chip team that places four quads on the die. The hand-off views of each level are
built by ``make handoff``: GDS, LEF, Liberty at the slow, typical and fast corners, the netlist, SPEF and the
SDC of each mode. See the README for which of them are signed off.

Clocks
------

Connect ``pll22_clk`` and ``pll12_clk`` to the two TX PLL outputs and keep both running in every mode. The
quad selects between them with ``rate_sel``, which may change at any time. The switch takes a few cycles of
each clock, during which core_clk is held low. ``scan_clk`` is used only with ``test_mode`` at 1.

``cfg_clk_out`` is cfg_clk forwarded to the fabric. Time the fabric's AXI4-Lite master to it: the quad's
AXI inputs need their data 980 ps before the next rising edge of ``cfg_clk_out`` at most, and its outputs
leave within the period less 980 ps.

Transmit and receive timing
---------------------------

The port budgets count from the mean arrival of the clock at the port registers, as is usual for a
synchronous PHY interface. At the quad the register of each receive word is the lane's clock pin, so the
receive words are timed to the lane's own recovered clock as it enters the quad: a word may change from the
edge at ``laneN_a_rclk`` until 355 ps after it. Each lane delays its words inside by its receive tree's
insertion (about 310 ps at SS and 180 ps at FF), so the PHY needs no hold delay of its own. Of the lane's
405 ps, 50 ps are the quad's: each word passes one port buffer beside its port and no other cell of the quad
on its way to the lane pin. The lane's timing view cannot show that bound, so flat timing of the quad with
its lanes (``make flat-timing``) is what checks it.

The transmit words, idle flags and coefficient requests leave on core_clk, 400 ps before the next edge as it
arrives at the lane's transmit registers. The PHY's transmit interface must therefore take its clock from a
core_clk point matched to those registers, not from the PLL output. core_clk reaches the transmit registers
up to 595 ps after the mux, so a PHY clocked straight from the PLL would see the data that much later.

Resets
------

``core_rst_n``, ``cfg_rst_n`` and every ``cdr_lock`` and ``rx_idle`` are asynchronous and may change at any
time. Release ``core_rst_n`` while both PLLs run. ``cfg_rst_n`` resets only the AXI slave and stops
``cfg_clk_out`` while it is low, so reset the AXI master with it.

Power
-----

Each lane partition uses M1 to M6 and ends its power grid in M6 straps. The top joins them with M7 straps.
The static IR drop budget of 3% per rail is shared: 1% in each lane and 2% in the top. Feed the top's M7
grid from the die's grid above it at a pitch no coarser than the one that the top's IR-drop figure assumes.
