Power baseline of release 1.0
=============================

The release 1.0 layouts (commit 220da02, built again by runs 44 to 46 and byte for byte run 42's) draw
22.10 mW in each lane and 121.7 mW in the quad at TT in func22, with the eight SRAMs at 3 mW each as the
specification counts them. This record gives the first figures for func12 and shift, the FF corner, the
split by category and by unit, and how they compare with the sign-off's power figures of run 46. The
figures come from ``make power`` on commit 9f0db64, with the netlists and SPEF of ``build/lane/final`` and
``build/quad/final`` (their checksums are those of ``views/*/manifest.txt``).

Method
------

Activity comes from netlist simulation of the routed netlists (``final.v``) in the simulator, without
delays, as the sign-off's own bench runs do. Glitches are therefore not counted. The kit's RVT cell
models stand in for the LVT and SLVT cells, and the SRAM model is the kit's with the write corrected, as in
``tb/run_bench.sh``. Each run writes the activity of one scope for the whole run, and the sign-off does the
same, because neither level's sign-off configuration sets a ``[power]`` window.

.. list-table::
   :header-rows: 1

   * - mode
     - bench run
     - clock in the analysis
     - scope of the activity
   * - func22
     - ``snt_quad_tb +test=workload22``, 29.8 us
     - core_clk 1.125 GHz (``constraints/LEVEL/func22.sdc``)
     - lane: ``dut.u_lane0`` with the lane netlist in every lane slot and the quad's RTL around it; quad:
       ``dut`` with the quad netlist and the four lane netlists
   * - func12
     - ``snt_quad_tb +test=workload12``, 26.7 us
     - core_clk 600 MHz (``func12.sdc``), which the bench selects at power-up (``rate_sel`` 0) for the
       whole run
     - as func22
   * - shift
     - ``lane_scan_tb`` and ``quad_scan_tb`` with ``test_mode`` and ``scan_en`` at 1, 17.2 us
     - scan_clk 100 MHz (``shift.sdc``)
     - ``dut``, from 2.5 to 3.5 times the longest chain (1,721 flops), the half span either side of the end
       of the random part of the shift pattern, where the chains hold as many random bits on average as a
       chain full of random data

The simulator writes activity by net and none for the kit's cells, so ``scripts/saif_pins.tcl`` gives each
cell pin the counts of its net. The analysis (``scripts/power.tcl``) reads the corner's Liberty, the
netlists, the mode's SDC and the SPEF (for the quad each lane's with ``read_spef -path``), then the pin
activity with ``read_saif``. It fails when fewer than 95% of the design's pins, clock pins included, get
activity from the file, or fewer than 95% of the file's pins are found in the design. Every run annotated
99.55% of the lane's pins and 99.69% of the quad's (the rest are the level's own ports), with every pin of
the file found.

Categories are taken per instance. The clock network is every cell that a clock reaches at an output
(tree buffers, clock gates, the muxes of the clock wrappers) plus the internal power of the registers'
clock pins. A register's clock-pin share is the internal power that it loses when its clock pin is
stopped. The timing tool keeps the clock's own activity on a clock pin that sees a single clock, so 1,326
of the lane's 6,926 registers (105 of the quad's 31,627 in func22) take the mean energy per clock edge of
the stopped registers of the same function and size. Hold and port cells are found by instance name:
``holdN`` (the repair's hold buffers, 1,071 in the lane), ``trim_hold*`` (the ECO's hold trims, none left),
``port_*`` and ``split_*`` (the layout's port buffers, 513 in the lane). Leakage is that of all cells, and
each SRAM counts 3 mW in place of its Liberty power.

Units come from the RTL paths that registers, clock gates and wrapper cells keep in the flat netlist
(``u_rx_side_a.u_fec.u_chien.*``). Every other cell takes the unit that most of the cells it drives belong
to, and a cell that drives only ports or blocks takes the unit of its drivers (``scripts/power_units.tcl``).
In the lane 6,968 cells are named, 24,076 follow what they drive, 410 their drivers and 42 go to the rest.

Results
-------

Power in mW. Quad logic is the quad netlist alone, without lanes and SRAMs. The quad's row holds the four
lanes, simulated flat inside it, and the SRAMs. The tables are written by ``make power-record``
(``scripts/power_table.tcl --record``).

==========  ======  ======  =====  =========  =====  ==========  =====  =======  ======
level       mode    corner  clock  registers  logic  hold, port  SRAMs  leakage  total
==========  ======  ======  =====  =========  =====  ==========  =====  =======  ======
lane        func12  FF      10.11  0.92       1.21   0.34        0.00   0.01     12.58
lane        func12  TT      7.85   0.70       0.93   0.26        0.00   0.02     9.76
lane        func22  FF      19.95  2.60       5.46   0.61        0.00   0.01     28.63
lane        func22  TT      15.50  1.98       4.13   0.47        0.00   0.02     22.10
lane        shift   FF      1.94   0.57       1.02   0.11        0.00   0.01     3.65
lane        shift   TT      1.51   0.44       0.78   0.09        0.00   0.02     2.83
quad logic  func12  FF      6.17   0.03       0.18   0.41        0.00   0.01     6.80
quad        func12  FF      46.85  3.46       5.00   1.74        24.00  0.06     81.11
quad logic  func12  TT      4.76   0.02       0.14   0.33        0.00   0.02     5.27
quad        func12  TT      36.37  2.65       3.85   1.34        24.00  0.10     68.30
quad logic  func22  FF      11.40  0.03       0.24   0.75        0.00   0.01     12.43
quad        func22  FF      91.38  10.07      21.77  3.18        24.00  0.06     150.47
quad logic  func22  TT      8.80   0.02       0.19   0.59        0.00   0.01     9.62
quad        func22  TT      70.95  7.69       16.47  2.44        24.00  0.10     121.65
quad logic  shift   FF      1.21   0.26       0.76   0.25        0.00   0.01     2.48
quad        shift   FF      9.14   2.38       4.82   0.75        24.00  0.05     41.14
quad logic  shift   TT      0.93   0.20       0.60   0.19        0.00   0.01     1.94
quad        shift   TT      7.10   1.83       3.69   0.59        24.00  0.08     37.30
==========  ======  ======  =====  =========  =====  ==========  =====  =======  ======

Units of the lane at TT, in mW:

====================  ============  ============  ============  ===========
unit                  func22 clock  func22 total  func12 total  shift total
====================  ============  ============  ============  ===========
a 8b/10b decoder      0.13          0.26          0.14          0.02
a FEC Chien           0.35          0.47          0.16          0.06
a FEC counters        0.07          0.07          0.04          0.01
a FEC decoder         3.39          5.26          1.93          0.52
a FEC syndrome        0.10          0.18          0.05          0.02
a OOB detector        0.05          0.06          0.03          0.02
a coefficient mirror  0.01          0.01          0.01          0.01
a elastic buffer      1.50          1.92          1.03          0.29
a event queue         0.46          0.47          0.26          0.14
a front               0.37          0.76          0.41          0.07
a gearbox             0.36          0.49          0.21          0.07
a rclk mux            0.15          0.16          0.09          0.01
a timers              0.08          0.08          0.04          0.02
a training detection  0.09          0.11          0.06          0.01
a tx output           0.09          0.23          0.13          0.03
b 8b/10b decoder      0.13          0.25          0.14          0.02
b FEC Chien           0.37          0.48          0.17          0.07
b FEC counters        0.08          0.08          0.04          0.01
b FEC decoder         3.40          5.24          1.96          0.51
b FEC syndrome        0.09          0.17          0.05          0.01
b OOB detector        0.05          0.05          0.03          0.02
b coefficient mirror  0.01          0.01          0.01          0.01
b elastic buffer      1.49          1.91          1.02          0.29
b event queue         0.42          0.44          0.24          0.14
b front               0.40          0.79          0.42          0.06
b gearbox             0.36          0.49          0.21          0.07
b rclk mux            0.10          0.11          0.06          0.01
b timers              0.09          0.09          0.05          0.02
b training detection  0.10          0.12          0.07          0.01
b tx output           0.12          0.25          0.14          0.03
rest                  1.10          1.11          0.60          0.24
====================  ============  ============  ============  ===========

Units of the quad at TT, in mW:

=============================  ============  ============  ============  ===========
unit                           func22 clock  func22 total  func12 total  shift total
=============================  ============  ============  ============  ===========
AXI slave                      0.16          0.17          0.09          0.06
SRAM logs                      2.21          2.22          1.19          0.58
SRAMs                          0.00          24.00         24.00         24.00
cfg/core bridge                0.43          0.55          0.29          0.14
clock root and core clock mux  0.56          0.56          0.35          0.04
event arbiter                  1.22          1.22          0.65          0.24
four lanes                     62.15         88.03         39.03         11.36
register file                  2.90          2.91          1.56          0.56
rest                           0.92          1.54          0.83          0.23
timestamp                      0.39          0.46          0.30          0.08
=============================  ============  ============  ============  ===========

The lane's clock network takes 15.50 mW of its 22.10 in func22 at TT: 5.12 mW in the tree cells and clock
gates and 10.38 mW in the registers' clock pins. The FEC decoders (5.3 mW a side) and the elastic buffers
(1.9 mW a side) lead the units. In the quad's own logic the clock network is 8.80 of 9.62 mW, and the SRAM
logs, the register file and the event arbiter lead. The four lanes differ by at most 1% in the quad's run,
because each direction carries its own traffic.

Agreement with sign-off
-----------------------

The sign-off's power check (run 46) simulates the same bench with Verilator and reports, at TT in func22:

.. code-block:: text

   lane: PASS  power        5 of 5 items passed, 1588 s
         figures: ... power_mw=22.304 ...
   quad: PASS  power        12 of 12 items passed, 840 s
         note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so
         power and IR drop are estimates
         figures: ... power_mw=148.12 ...

.. list-table::
   :header-rows: 1

   * - figure at TT, func22
     - sign-off, run 46
     - ``make power``
     - difference
   * - lane
     - 22.304 mW
     - 22.10 mW
     - -0.9%
   * - quad, counted as the sign-off counts it: four times the lane's own figure, each SRAM's Liberty
       power (25.24 mW for eight, 1.03 mW of it leakage) plus 3 mW, and the quad netlist
     - 148.12 mW
     - 4 x 22.10 + 25.24 + 24.00 + 9.62 = 147.26 mW
     - -0.6%
   * - quad, the same with the sign-off's lane figure
     - 148.12 mW
     - 4 x 22.304 + 25.24 + 24.00 + 9.62 = 148.08 mW
     - 0.0%

The lane agrees within 1%. The two simulators order events differently, so the traffic starts at 7,638 ns
here and at 7,746 ns in the sign-off's run, and the run ends after 33,429 core cycles against 33,553. The
quad agrees once it is counted the sign-off's way, and that count holds each SRAM twice: the sign-off
adds ``macro_mw`` (3 mW) to the power that the SRAM's Liberty already gives from its simulated activity
(about 3.2 mW each). With 3 mW per SRAM, as the specification counts them, the release 1.0 quad draws
121.7 mW at TT in func22 (lanes simulated flat), or 122.8 mW with each lane at the sign-off's 22.30 mW,
and not 148.1 mW.

The traffic window alone (7,638 to 29,170 ns, from the bench's ``FIGURE traffic_start_ns`` and
``traffic_end_ns``) gives 22.45 mW for the lane at TT in func22, 1.6% above the whole run, because the
alignment phase before it carries less data. The baseline above uses the whole run, as the sign-off does.

The func12 figures replace the estimates in the integration notes (11.9 mW a lane, 79.5 to 90.7 mW for the
quad): a lane draws 9.76 mW at TT and the quad 68.3 mW. The clock network scales with the clock, but the
8b/10b path at 12G toggles far less logic than the FEC path at 22.5G.

Bad inputs
----------

``make power-bad`` feeds the analysis four bad inputs, and each must fail it:

.. code-block:: text

   power-bad: activity file missing
   Error: power.tcl, 14 power: activity file build/power/bad/none.saif is missing or empty
   power-bad: activity of the routed lane read onto its synthesized netlist
   Error: power.tcl, 56 power: only 77.67% of the pins in build/power/sim/lane_workload22.saif are in this netlist, so it comes from another
   power-bad: activity whose scope names no instance of the bench
   Error: power.tcl, 32 power: the annotation report has no saif or unannotated count, see build/power/bad/renamed.annotation.txt
   power-bad: a run report without its annotation section
   table: build/power/bad/cut.run.tsv has no pins
   power-bad: every bad input failed, as it must

The synthesized netlist shares most instance names with the routed one and got activity on 96.99% of its
own pins, which passes the sign-off's 95% rule. The second count, of the file's pins found in the netlist,
catches it.

What did not run
----------------

- The SS corner. ``POWER_CORNERS='TT FF SS'`` adds it, at about 10 minutes for each quad analysis.
- A sign-off power run of its own: the figures above agree with run 46 without per-instance data from it.
- The shift figures use the scan check's pattern, whose random part lasts one chain length. The window
  gives the toggle rate of chains full of random data for the longest chains, but the logic behind the
  chains sees alternating and zero bits as well as random ones.
- The clock-pin share of the registers that keep the clock's own activity is an estimate from their
  neighbours' energy per edge, and their clock activity is the SDC's full clock rather than the simulated
  one, in the sign-off's analysis as in this one.
- The SRAMs count 3 mW each, as the specification does; no SRAM power model was checked.
