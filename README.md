# Oarfish-SNT

Oarfish-SNT is the 24G SAS speed-negotiation and training tracker of one quad of a 16-lane retimer, on ASAP7
at 1.125 GHz (22.5G) and 600 MHz (12G). Each of its four lanes passes 20-bit words between its A side (west)
and B side (east), one word a cycle each way, and beside that path detects OOB signals, times the
speed-negotiation windows, aligns and decodes the line (8b/10b at 12G, RS(30,26) FEC at 22.5G), finds
TRAIN_Tx requests and mirrors them to the far transmitter. Events are logged in eight 256x64 SRAMs, read over
AXI4-Lite. The quad is four copies of one hardened lane partition (`snt_lane`) and a top (`snt_quad`) with
the SRAMs and the clock root.

![Routed quad, 146.2 x 427.7 um](doc/images/quad_routed.png)

## Status

Both levels are routed to GDS with no router marker and have been through the full sign-off in func22,
func12 and shift.

- Lane: **SIGNOFF PASS** (run `lane-final9` on the layout of run 35, which is run 25 rebuilt byte for byte
  from an empty build folder; `runs/signoff/lane.txt`).
- Quad: **SIGNOFF PASS** (run `quad-final10` on the layout of run 38; `runs/signoff/quad.txt`), 29 checks
  passed, `levels` among them against the lane's run `lane-final9` on the same build folder.

The RTL is frozen at commit f63117a.

Closed since the last state: the quad's clock targets. The tree builder had left the four lane `core_clk`
pins 55.6 ps apart at SS, the quad's skew at 106.3 ps against 100 and cfg_clk 490.2 ps from the mux against
420 (the previous state of this file gave other figures for that layout, which the check's own report does
not show). The clock stage now gives the lane pins a trunk of their own, delayed to the top's mean, gives
each SRAM a buffer of its own, and places cfg_clk's divider, buffer and test mux beside the core root:
every clock target of the plan is met (run 38). See `runs/008-quad-clock-steps.rst`.

Open items, each in `signoff/pending` or below:

- At 22.5G a word takes up to 25 cycles against the 14 of the latency target, because only a whole idle
  codeword keeps the far receiver's framing (see the specification). This conflict between the requirements
  is carried as a listed miss.
- `EVQ_DEPTH` stays at 8. The routed quad holds 145,138 logic cells (4 x 31,948 in the lanes and 17,346 in
  the top; taps, fill and decaps left out) against the planned 119,000.
- At 12G the stored elastic-buffer occupancy, as the bench estimates it, dips to 3 words against 4 to 8.
- Survivors of the mutant check that no short test reaches: lane 17, 18, 19 and 109, quad 21, 97, 105 and
  107 (bars met at both levels). These bench checks have not been seen to fail yet: AXI backpressure holds,
  a drop count of 127, and the STATUS read after a block-lock loss.
- The 12G bench measures per-word latency down to 8.25 cycles, which by its own estimate is about 3 stored
  words, one below the specification's 4; the bench checks no lower bound.
- The flat timing check counts the quad's port budgets from the mean clock arrival over all registers of
  the flat design, the lanes' included, where the quad's own run sees the lanes as blocks. In shift that
  mean lies about 20 ps later; the flow gives the AXI outputs 30 ps of extra hold for it. Which of the two
  means the integrator times against is an assumption of this check.
- The lane trunk's column (`lane_trunk_x`) and its delay come from the floorplan and from the lane's
  insertion as the lane check gives it (`lane_clock_insertion`); both are settings, and a change of the
  floorplan or of the lane's tree needs them checked.
- The lane's clock check on run 35 gives core_clk insertion 234.2 ps and skew 15.2 ps at SS, where the
  report committed for run 25, the same layout, gave 233.2 ps and 15.4 ps; the cause of the 1 ps was not
  found.

Layout figures come from `make lane-final lane-views quad-final` (lane: run 35, commit f466c94, in an empty
build folder, the same bytes as run 25; quad: run 38, `make quad-final` on commit 1757a01 from run 35's
stitched database; `runs/runs.rst`), sign-off figures
from `signoff run` on those layouts in `build/` (`lane-final9`, `quad-final10`; excerpts in
`runs/signoff/`, figures in `runs/signoff.csv`), and the project's checks (`make check-lane check-quad
flat-timing`) and netlist simulations (`make switch-sim xprop-sim scan-sim NETSIM_STAGE=final`) from the
same layouts, with their reports in `runs/checks/`.

## Targets and measured figures

| target | specification | measured | source |
|---|---|---|---|
| setup, func22 (core_clk 0.88889 ns, recovered 0.8867, cfg_clk 1.77778), func12 and shift | slack at least 0 at SS, TT and FF | lane met (+2.8 ps worst); quad met (+26.4 ps worst, func22 at SS) | sign-off `slack` (`lane-final9`, `quad-final10`) |
| hold, every mode | slack at least 0 at SS, TT and FF | lane met (+4.2 ps worst); quad met (+10.1 ps worst, shift at FF) | sign-off `slack` |
| flat timing of the quad with its lanes | setup and hold at least 0, every mode, SS and FF | met: func22 setup +9.3 ps at SS, hold +12.1 ps at FF; func12 +341.0 / +12.1 ps; shift hold +21.8 ps at SS, +10.1 ps at FF | `make flat-timing`, runs 35 and 38 |
| lane core_clk | within 300 ps of the pin, 50 ps of skew | 234.2 ps, 15.2 ps at SS | `make check-lane`, run 35 |
| lane receive clocks | within 350 ps of the pin, 80 ps of skew | 303.0 ps, 23.0 ps at SS | `make check-lane`, run 35 |
| quad core_clk | 595 ps from the mux, 100 ps of skew with the lanes | 374.8 ps, 44.6 ps at SS; 235.8 ps, 49.6 ps at FF | `make check-quad`, run 38 |
| lane clock pins | within 20 ps of each other, 295 ps of the mux | 1.2 ps apart and 133.8 ps at SS, 1.1 ps and 80.7 ps at FF | `make check-quad`, run 38 |
| cfg_clk | within 420 ps of the mux | 385.0 ps at SS, 218.4 ps at FF | `make check-quad`, run 38 |
| clocks: a built tree, register slew 60 ps at TT, port registers near the mean | as the sign-off judges them | lane met; quad met (15 of 15 items) | sign-off `clocks` |
| throughput | 1,000 data words per 1,000 offered on all 8 directions | 1000 at 22.5G and at 12G, SSC +-2,300 ppm plus 100 ppm | sign-off `bench` |
| latency, 12G | 6 cycles plus 4 to 8 stored words | at most 12 cycles | sign-off `bench` |
| latency, 22.5G | 6 cycles plus 4 to 8 stored words | at most 25 cycles: a listed miss | sign-off `bench` |
| coverage | 90% of lines and of branches | lane 100% and 100%, quad 100% and 99.7% | sign-off `coverage` |
| mutants | 26 of 30 overall, 14 of 20 in control | lane 27 and 19, quad 29 and 17 | sign-off `mutants` |
| IR drop | lane 1%, top 2% of the supply | lane 0.45%, quad 1.19% (VDD) and 1.20% (VSS) | sign-off `ir` |
| DRC and LVS | no marker, no open or short | met at both levels (the deck on sampled windows, as the command runs it) | sign-off `drc`, `lvs` |
| routing layers | lane up to M6, quad up to M7 | met | sign-off `routing` |
| SLVT share | 35% at most | lane 4.9%, top 3.2%, quad with its lanes 4.7% | `make check-lane check-quad`, runs 35 and 38 |
| lane utilization and outline | 58%, 2:1 | 58.4%, core 132.408 x 66.420 um (1.993:1) | `make check-lane`, run 35 |
| top channels | 12 um at most | 4.98 to 10.82 um | `make check-quad`, run 38 |
| placed cells | about 119,000 | 145,138 logic cells (4 x 31,948 + 17,346), `EVQ_DEPTH` 8: listed | `make check-quad`, runs 35 and 38 |
| mux pulses | none under 400 ps over 1,000 switches a side and 1,000 rate steps | shortest 443.3 ps (receive), 444.4 ps (core_clk), on the routed netlists of runs 35 and 38 | switch simulation (`runs/checks/netsim.txt`) |
| control outputs after reset | never unknown | none unknown, RTL and routed netlists | four-state simulation |
| scan shift | every chain flushes | lane 4 x 1,805 flops, quad's own 947, 947, 947, 946, all 20 quad chains pass; a broken chain fails | scan simulation |

## RTL freeze

The RTL was frozen at commit f63117a, the last RTL change (OOB forwarding), once coverage had passed at both
levels. Later RTL changes need a reason from a report, a review or a failing test. Coverage and the mutant
check run in CI from then on.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` clock, reset and synchronizer wrappers, `lane/` the partition, `quad/` the top |
| `model/`, `tb/` | reference model and the self-checking quad testbench; `tb/unit/` unit benches |
| `tests/` | netlist switch, four-state reset and scan shift simulations, inputs of the checks' negative tests |
| `constraints/` | one SDC set per level and mode (`func22`, `func12`, `shift`) and the flow's SDC |
| `flow/` | layout stages in OpenROAD Tcl, from floorplan to the routed ECO and GDS, pin orders, settings per level |
| `signoff/` | sign-off configurations and the pending list; `*.limits.toml` are the locked limits |
| `scripts/` | the project's own checks: floorplan and scan, clock skew and insertion, flat timing, layout figures |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `doc/` | specification, interface, floorplan, design review, integration notes |
| `runs/` | table of runs, a record of each run that decided something, sign-off figures and report excerpts |

## Tools

The project needs the team's synthesis, place-and-route, simulation and equivalence tools (see
`tools/README.rst` for versions and which runs each step), OpenROAD, Verilator, and the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

## Test command

    make ci

This is what `.ci/run` calls. It runs the sign-off command's lock, design, bench, coverage and mutant
checks on both levels, side by side with the lane flow through global placement and scan stitch and its
floorplan and scan checks, then equivalence of the placed lane netlist against the RTL, and the sign-off
command's early run on both levels (the lane on its placed DEF, the quad on its synthesized netlist). A
fresh clone of commit 644a193, run through `.ci/run` with an empty HOME and nothing else running, passed
every step in about 27 minutes, over the 20 that were aimed at; the commits after it change only this file.

`make signoff` builds both levels from the RTL to GDS, runs the full sign-off of each, the project's checks
(`check-lane`, `check-quad`, `flat-timing`) and the netlist simulations (`switch-sim`, `xprop-sim`,
`scan-sim`). `make check-bad` and `make scan-sim-broken` feed the checks wrong inputs and pass only when each
check fails on them. The flow is deterministic at a pinned thread count: both levels rebuilt from an empty
build folder at 8 threads, on another machine of the same kind, gave the same DEF, GDS and views byte for
byte (run 35).
