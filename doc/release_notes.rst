Release notes, Oarfish-SNT 1.0
==============================

Oarfish-SNT 1.0 is the first release of the speed-negotiation and training tracker for one quad of the
16-lane 24G SAS retimer. ``snt_quad`` holds four copies of the hardened lane partition ``snt_lane`` and a top
with the clock root, the AXI4-Lite slave and eight 256x64 log SRAMs, on ASAP7. Each lane passes 20-bit words
between its A and B sides, one word a cycle each way at 22.5G (1.125 GHz) or 12G (600 MHz). Beside that path
every receive direction detects OOB signals, times the speed-negotiation windows, aligns and decodes the
line (8b/10b at 12G, RS(30,26) FEC at 22.5G), finds TRAIN_Tx requests and mirrors them to the far
transmitter, and logs its events. The behaviour is in :doc:`specification`, the ports and registers are in
:doc:`interface`, and :doc:`integration` tells you how to place and drive the quad.

Sign-off
--------

Release 1.0 is commit 220da02. It was built and signed off in one run from a clean checkout (run 46,
``make signoff``). Both levels gave SIGNOFF PASS in func22, func12 and shift, the project's own checks and
the netlist simulations passed with the reports of run 42, and ``signoff run --release`` gave SIGNOFF PASS
at both levels as well. Every hand-off view came out with the checksum in its manifest.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - quad
   * - worst setup slack, SS, TT and FF
     - +27.4 ps (func22 at SS)
     - +64.9 ps
   * - worst hold slack
     - +9.4 ps (shift at FF)
     - +9.2 ps
   * - static IR drop
     - 0.38% (limit 1%)
     - 1.17% (limit 2%)
   * - power at TT in func22
     - 22.30 mW
     - 148.1 mW
   * - die
     - 131.004 x 66.960 um
     - 143.208 x 421.200 um
   * - line and branch coverage
     - 100% and 100%
     - 100.0% and 99.7%

The README lists every target against its measured figure, and ``runs/011-release.rst`` records the run.

Views
-----

``make handoff`` writes every view of both levels into ``build/handoff/lane/`` and ``build/handoff/quad/``
from the signed-off layouts. The small text views are also kept in ``views/``, and each level's sign-off
compares them with the ones it has just built (its ``rebuilt`` check).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - view
     - kept in ``views/``
     - contents
   * - ``NAME.gds``, ``NAME.def``
     - no
     - the routed layout, with the lanes' and SRAMs' cells merged into the quad's GDS
   * - ``NAME.lef``
     - yes
     - abstract with the pins, the obstructions of every layer used, and the supply pins by layer
   * - ``NAME_MODE_CORNER.lib``
     - yes
     - timing models of func22 and func12 at SS, TT and FF, each written in a session of its own; the
       quad's carry the transmit clock's insertion from ``pll22_clk`` and ``pll12_clk``
   * - ``NAME.v``, ``NAME_pg.v``
     - no
     - the routed netlist, without and with supply pins
   * - ``NAME.spef``
     - no
     - parasitics of the kit's one set of RC rules
   * - ``NAME_MODE.sdc``
     - yes
     - the constraints of func22, func12 and shift, as the sign-off reads them
   * - ``NAME.pins``, ``NAME.scan``
     - yes
     - the pin order edge by edge, and each scan chain's ports, length, clock and lockup latches
   * - ``manifest.txt``
     - yes
     - each view with the command that wrote it, the run and commit of its layout, and its checksum

Known limitations
-----------------

The items below are open in this release. Each has its figure, its source and its cause.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - item
     - figure
     - cause
   * - latency at 22.5G
     - up to 25 core cycles, against 6 plus 8 stored words
     - only a whole 15-word idle codeword keeps the far receiver's framing, so the buffer must be able to
       insert and delete a whole codeword. The requirements conflict here, and the miss stands in the
       sign-off's pending list as ``latency22``
   * - link partner's deletable-unit density
     - 4 words held at 12G only with a deletable dword at least every 200 dwords; 3 words at one every 416
     - a condition on the link partner, given in :doc:`integration`, section "Conditions on the link
       partner"
   * - surviving mutants
     - lane 28 of 30 (19 of 20 in control), quad 29 of 30 with one more proved equivalent (18 of 20),
       both over their bars (run 46)
     - described with their reasons in ``tests/cases/mutant_notes.rst`` and
       ``tests/cases/mutant_notes_quad.rst``
   * - power in func12 and shift
     - not measured by the sign-off, which runs one workload at 22.5G
     - :doc:`integration`, section "Power", gives an estimate for func12
   * - flat timing's port budgets
     - counted from the mean clock arrival over every register of the flat quad
     - whether your tools take that mean or the quad's own is an assumption of the check
   * - lane clock trunk
     - ``lane_trunk_x`` and ``lane_clock_insertion`` are settings of the floorplan
     - a change of the floorplan or of the lane's tree needs them checked again
   * - side B receive clock
     - 347.5 ps from the lane pin at SS, against 350
     - met with 2.5 ps to spare
   * - published transmit insertion
     - includes the constraints' 5% on-chip variation, at one slew
     - a die tool that adds its own variation counts it twice

Rebuilding
----------

Every result is rebuilt from the committed files. Link ``build/`` to an empty folder, then run::

    make signoff

This synthesizes both levels, lays them out to GDS with their ECOs and hand-off views, runs the full
sign-off of the lane and then of the quad, the project's own checks (floorplan, scan, clocks, flat timing)
and the netlist simulations. It took 130 minutes in run 46 on 15 cores, with the two release runs
beside it. The layouts are deterministic at a pinned thread count, so the checksums in ``views/*/manifest.txt`` match the
rebuilt views. ``make ci`` is the shorter check that runs on every change, and ``tools/README.rst`` lists
the tools and their versions.
