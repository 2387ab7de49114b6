# Oarfish-SNT

Oarfish-SNT is the 24G SAS speed-negotiation and training tracker of one quad of a 16-lane retimer, on ASAP7
at 1.125 GHz (22.5G) and 600 MHz (12G). Each of its four lanes passes 20-bit words between its A side (west)
and B side (east), one word a cycle each way, and beside that path detects OOB signals, times the
speed-negotiation windows, aligns and decodes the line (8b/10b at 12G, RS(30,26) FEC at 22.5G), finds
TRAIN_Tx requests and mirrors them to the far transmitter. Events are logged in eight 256x64 SRAMs, read over
AXI4-Lite. The quad is four copies of one hardened lane partition (`snt_lane`) and a top (`snt_quad`) with
the SRAMs and the clock root.

![Placed lane partition, 131 x 67 um](doc/images/lane_placed.png)

## Status

The design is **not signed off**. Both levels are placed at full size on their floorplans, with scan chains
stitched, and meet setup at placement in func22 and func12 with ideal clocks. Clock trees, routing, GDS and
the full sign-off runs are not done, so no `signoff run` without `--only` or `--early` has been made. What is
open stands in `signoff/pending`:

- All nine bench runs pass. The bench tolerates one elastic-buffer re-centre within 1,500 cycles after a
  22.5G block lock, and does not fail on a 12G stored occupancy of 3 words, one below the specification's 4.
- At 22.5G a word takes up to 26 cycles against the 14 of the latency target, because only a whole idle
  codeword keeps the far receiver's framing (see the specification).
- `EVQ_DEPTH` stays at 8, although 4 comes nearer the planned cell count (see the specification).
- The mutant check has not been run on the full bench; with only the 22.5G workload run it caught 12 of 30
  and 7 of 20 (bars 85% and 70%). It is to join CI next.
- Not built yet: clock trees, routing and GDS, the flat timing, skew, insertion and IR-drop scripts, and the
  scan shift simulation.

Layout figures come from `make lane-place quad-place` (runs 6 and 7 in `runs/runs.rst`, made on commit
b61a4d3 and repeated on 9139320 with identical figures); bench figures from `signoff run signoff/quad.toml
--only bench` on commit 5f599a1, whose RTL is the same.

## Targets and measured figures

| target | specification | measured | run |
|---|---|---|---|
| core_clk, 22.5G | 0.88889 ns, WNS at placement no worse than -44 ps | lane +42.3 ps, quad +123.7 ps (TNS 0) | runs 6, 7 |
| core_clk, 12G | 1.66667 ns | lane +410.1 ps, quad +489.2 ps | runs 6, 7 |
| recovered clocks, 22.5G | 0.8867 ns | lane +128.7 ps | run 6 |
| cfg_clk, 22.5G | 1.77778 ns | +246.9 ps | run 7 |
| throughput | 1,000 data words per 1,000 offered on all 8 directions | 1000 at 22.5G and at 12G, SSC +-2,300 ppm plus 100 ppm | bench |
| latency, 12G | 6 cycles plus 4 to 8 stored words | at most 12 cycles | bench |
| latency, 22.5G | 6 cycles plus 4 to 8 stored words | at most 26 cycles: a listed miss | bench |
| lane utilization | 58%, 2:1 wide | 56.2% at placement, core 129.0 x 64.8 um | run 6 |
| top channels | 12 um at most | centre 10.8 um, edges 5.0 um | run 7 |
| SLVT share | 35% at most | lane 0.5%, top 3.3% | runs 6, 7 |
| layers | lane M1 to M6, top M1 to M7 | grids as set; not routed yet | runs 6, 7 |
| placed cells | about 119,000 | 135,895 (4 x 30,338 + 14,543, taps not counted), EVQ_DEPTH 8 | runs 6, 7 |
| mux pulses | none under 400 ps over 1,000 switches and 1,000 rate steps | shortest 443.3 ps (lane), 444.4 ps (quad), synthesized netlists | `make switch-sim` |
| control outputs after reset | never unknown | none unknown: RTL, lane and quad netlists | `make xprop-sim` |
| equivalence | placed lane equal to its RTL | EQUIVALENT | `make equiv-lane` |
| constraints | every mode of both levels | early run: lock, sdc, constrained, exceptions and taps pass | `make signoff-early-lane signoff-early-quad` |
| skew, insertion, IR drop, DRC, LVS, hold | see `signoff/*.limits.toml` | not measured: no clock tree or routing yet | |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` clock, reset and synchronizer wrappers, `lane/` the partition, `quad/` the top |
| `model/`, `tb/` | reference model and the self-checking quad testbench; `tb/unit/` unit benches |
| `tests/` | netlist switch simulation and four-state reset simulation |
| `constraints/` | one SDC set per level and mode (`func22`, `func12`, `shift`) and the flow's SDC |
| `flow/` | layout stages in OpenROAD Tcl, pin orders, settings per level |
| `signoff/` | sign-off configurations; `*.limits.toml` are the locked limits |
| `scripts/` | the project's own floorplan and scan check |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `doc/` | specification, interface, floorplan, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the team's synthesis, place-and-route, simulation and equivalence tools (see
`tools/README.rst` for versions and which runs each step), OpenROAD, Verilator, and the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

## Test command

    make ci

This is what `.ci/run` calls. It runs the sign-off command's lock, design and bench checks on both levels,
the lane flow through global placement and scan stitch with its floorplan and scan checks, equivalence of the
placed lane netlist against the RTL, and the sign-off command's early run on both levels (the lane on its
placed DEF, the quad on its synthesized netlist). `make lane-place quad-place` places both levels,
`make switch-sim xprop-sim` runs the netlist simulations.
