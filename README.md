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

Neither level is signed off. The lane's sign-off (`lane-final3`) misses hold by 0.35 ps at FF on one
receive word input, listed in `signoff/pending`; the quad's (`quad-final4`) passes every check that had
reported when this state was committed, slack in all three modes and corners included, but its `levels`
check needs a lane run that says PASS. Both runs were still going when this state was committed: the
checks that had not reported are listed in `runs/signoff/`, beside the lines that had. The earlier runs on
the layouts of runs 20 and 21 found the port buffers, crossings, constraints and ECO items described in the
run record on budgets between the levels, all of which these layouts mend.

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
`quad-final4`, excerpts in `runs/signoff/`; `runs/signoff.csv` holds the figures of the last runs that
finished with `--record`, `lane-full2` on run 13 and `quad-full2` on run 14), the project's clock and layout
checks from `make check-lane check-quad` on runs 22 and 23, and the netlist simulations on the netlists of
runs 22 and 23.

## Targets and measured figures

| target | specification | measured | source |
|---|---|---|---|
| setup, func22 (core_clk 0.88889 ns, recovered 0.8867, cfg_clk 1.77778), func12 and shift | slack at least 0 at SS, TT and FF | met: every setup item of both levels passes | sign-off `slack` (`lane-final3`, `quad-final4`) |
| hold, every mode | slack at least 0 at SS, TT and FF | quad met; lane -0.35 ps at FF on `a_rx_word[14]` in func22 and func12, a listed miss | sign-off `slack` |
| lane core_clk | within 300 ps of the pin, 50 ps of skew | 234.5 ps, 15.2 ps at SS | `make check-lane`, run 22 |
| lane receive clocks | within 350 ps of the pin, 80 ps of skew | 302.6 ps, 23.2 ps at SS | `make check-lane`, run 22 |
| quad core_clk | 595 ps from the mux, 100 ps of skew with the lanes | 448.8 ps, 79.8 ps at SS; 272.2 ps, 55.0 ps at FF | `make check-quad`, run 23 |
| lane clock pins | within 20 ps of each other | 24.5 ps at SS, 28.8 ps at FF: a listed miss | `make check-quad`, run 23 |
| cfg_clk | within 420 ps of the mux | 391.8 ps at SS | `make check-quad`, run 23 |
| clocks: a built tree, register slew 60 ps at TT, port registers near the mean | as the sign-off judges them | quad met (15 of 15 items); lane met on the layout of run 13 (39 of 39); not yet reported for run 22 | sign-off `clocks` |
| throughput | 1,000 data words per 1,000 offered on all 8 directions | 1000 at 22.5G and at 12G, SSC +-2,300 ppm plus 100 ppm | sign-off `bench` |
| latency, 12G | 6 cycles plus 4 to 8 stored words | at most 12 cycles | sign-off `bench` |
| latency, 22.5G | 6 cycles plus 4 to 8 stored words | at most 25 cycles: a listed miss | sign-off `bench` |
| coverage | 90% of lines and of branches | lane 100% and 100%, quad 100% and 99.7% | `build/signoff/lane-cov3`, `quad-cov3` |
| mutants | 26 of 30 overall, 14 of 20 in control | lane 27 and 19, quad 29 and 17 | `build/signoff/lane-mut5`, `quad-mut4` |
| IR drop | lane 1%, top 2% of the supply | met in the earlier full runs that reached it (lane 0.32% on run 13, quad on run 14); not yet reported for the final layouts | sign-off `ir` |
| DRC and LVS | no marker, no open or short | LVS met on the final layouts of both levels; DRC met in the earlier full runs that reached it (lane run 9, quad run 14), not yet reported for the final layouts | sign-off `drc`, `lvs` |
| routing layers | lane up to M6, quad up to M7 | met | sign-off `routing` |
| SLVT share | 35% at most | lane 4.9%, top 2.9%, quad with its lanes 4.7% | `make check-lane check-quad` |
| lane utilization and outline | 58%, 2:1 | 58.3%, core 132.408 x 66.420 um (1.993:1) | `make check-lane`, run 22 |
| top channels | 12 um at most | 4.98 to 10.82 um | `make check-quad`, run 23 |
| placed cells | about 119,000 | 145,826 (4 x 31,940 + 18,066, taps and fill aside), `EVQ_DEPTH` 8: listed | runs 22, 24 |
| mux pulses | none under 400 ps over 1,000 switches a side and 1,000 rate steps | shortest 443.3 ps (receive), 444.4 ps (core_clk), routed netlists | switch simulation |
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
command's early run on both levels (the lane on its placed DEF, the quad on its synthesized netlist). It took
about 45 minutes on a loaded machine, over the 20 that were aimed at.

`make signoff` builds both levels from the RTL to GDS, runs the full sign-off of each, the project's checks
(`check-lane`, `check-quad`, `flat-timing`) and the netlist simulations (`switch-sim`, `xprop-sim`,
`scan-sim`). `make check-bad` and `make scan-sim-broken` feed the checks wrong inputs and pass only when each
check fails on them. The flow is deterministic at a pinned thread count: the lane rebuilt from a clean
folder at 8 threads gave the same DEF, GDS and views byte for byte.
