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

Both levels are routed to GDS with no router marker, and both have been through the full sign-off in
func22, func12 and shift.

@VERDICTS@

The RTL is frozen at commit f63117a.

Open items, each in `signoff/pending` or below:

- At 22.5G a word takes up to 25 cycles against the 14 of the latency target, because only a whole idle
  codeword keeps the far receiver's framing (see the specification). This conflict between the requirements
  is carried as a listed miss.
- `EVQ_DEPTH` stays at 8. The routed quad holds 145,826 cells (4 x 31,940 in the lanes and 18,066 in the
  top, taps and fill left out) against the planned 119,000.
- At 12G the stored elastic-buffer occupancy, as the bench estimates it, dips to 3 words against 4 to 8.
- The four lane `core_clk` pins arrive within 24.5 ps of each other at SS and 28.8 ps at FF, against the
  plan's 20 ps (`make check-quad`, layout of run 23). The quad's skew over all its registers and the lanes'
  is 79.8 ps against 100, and cfg_clk's insertion 391.8 ps against 420.
- The project's flat timing of the quad with the four routed lanes (`make flat-timing`) fails. Its last
  runs, on the layouts of runs 20 and 21, gave for func12 setup -564.9 ps and hold -219.6 ps at SS, and
  -409.4 ps and -200.0 ps at FF, all on the 160 receive word inputs, and hold -12.9 ps on 17 endpoints in
  shift at FF; shift at SS passed, and func22 did not finish. Setup and hold failing on the same receive
  endpoints points to the way the flat script rebuilds the lanes' receive clocks rather than to the layout,
  which passes these paths at both levels' own sign-off, but the cause has not been found. The run on the
  final layouts was stopped to make room for the sign-off runs.
- Survivors of the mutant check that no short test reaches: lane 17, 18, 19 and 109, quad 21, 97, 105 and
  107 (bars met at both levels). These bench checks have not been seen to fail yet: AXI backpressure holds,
  a drop count of 127, and the STATUS read after a block-lock loss.
- The 12G bench measures per-word latency down to 8.25 cycles, which by its own estimate is about 3 stored
  words, one below the specification's 4; the bench checks no lower bound.

Layout figures come from `make lane-final lane-views quad-final` on commit 1a53506 (runs 22 and 24 in
`runs/runs.rst`), sign-off figures from `signoff run` on those layouts (`build/signoff/lane-final3` and
`quad-final4`, excerpts in `runs/signoff/`, figures in `runs/signoff.csv`), the project's clock and layout
checks from `make check-lane check-quad` on runs 22 and 23, and the netlist simulations on the netlists of
runs 22 and 23.

## Targets and measured figures

| target | specification | measured | source |
|---|---|---|---|
@TARGETS@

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
command's early run on both levels (the lane on its placed DEF, the quad on its synthesized netlist). It took
about 45 minutes on a loaded machine, over the 20 that were aimed at.

`make signoff` builds both levels from the RTL to GDS, runs the full sign-off of each, the project's checks
(`check-lane`, `check-quad`, `flat-timing`) and the netlist simulations (`switch-sim`, `xprop-sim`,
`scan-sim`). `make check-bad` and `make scan-sim-broken` feed the checks wrong inputs and pass only when each
check fails on them. The flow is deterministic at a pinned thread count: the lane rebuilt from a clean
folder at 8 threads gave the same DEF, GDS and views byte for byte.
