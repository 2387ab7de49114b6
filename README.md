# Oarfish-SNT

Oarfish-SNT is the 24G SAS speed-negotiation and training tracker of one quad of a 16-lane retimer, on ASAP7
at 1.125 GHz (22.5G) and 600 MHz (12G). Each of its four lanes passes 20-bit words between its A side (west)
and B side (east), one word a cycle each way, and beside that path detects OOB signals, times the
speed-negotiation windows, aligns and decodes the line (8b/10b at 12G, RS(30,26) FEC at 22.5G), finds
TRAIN_Tx requests and mirrors them to the far transmitter. Events are logged in eight 256x64 SRAMs, read over
AXI4-Lite. The quad is four copies of one hardened lane partition (`snt_lane`) and a top (`snt_quad`) with
the SRAMs and the clock root.

![Routed quad, 143.2 x 421.2 um](doc/images/quad_routed.png)

## Status

Both levels are routed to GDS with no router marker at event-queue depth 4, the size that the requirements
ask for, and both are signed off in func22, func12 and shift.

- Lane: **SIGNOFF PASS** (`make signoff-lane` on the layout of run 43, commit 59407ea; 29 checks passed, `runs/signoff/lane.txt`).
- Quad: **SIGNOFF PASS** (`make signoff-quad` on the layout of run 43, run on its own on commit 59407ea
  after the lane's had passed; 31 checks passed, `levels` among them against the lane's run,
  `runs/signoff/quad.txt`). A first quad run beside the lane's had failed only `levels`, because the lane's
  report was not yet written when it began.

The RTL is frozen at commit 777855a. It changed after the previous freeze (f63117a) for four reasons: the
depth went from 8 to 4 by the specification's size rule, band23's accesses got a register stage in the centre
channel (the path that had kept the depth at 8), the elastic buffer reports every re-centre as event 6
(design review case R4), and the bridge's assertions check every crossing register's load against
`cfg_phase`.

Closed since the last state:

- `EVQ_DEPTH` is 4. The bridge-to-band23 path, which missed setup by 351 ps in the earlier trial at depth 4,
  now passes a register stage in the centre channel each way, with hundreds of picoseconds to spare. The
  lane's die is 131.004 x 66.960 um (8,772 um2 against the goal of 9,250) and the quad's 143.208 x 421.200
  um (60,316 um2 against 62,800).
- The planned size is corrected in the specification (section Size): the routed quad holds 144,568 logic
  cells (4 x 31,496 + 18,584), against the requirements' 119,000. Synthesis alone gives 25,993 cells a lane
  and 10,089 in the top, within the plan's 26,000 and 15,000; placement, the clock tree and repair add the
  rest, hold buffers most of all. `make cell-budget` gives the count by unit and kind.
- The lane's setup margin no longer depends on its receive tree. The receive words' bound into each
  receive mux's core_clk leg ignored the clock's insertion, while the words' hold delay on the recovered leg
  follows it, so the lane read +2.8 ps at the last sign-off and -13.7 ps in the first layout at depth 4. The
  bound now counts the capture clock's arrival, as the recovered leg's own check does (run 40).
- The PHY's transmit clock: the quad's timing views publish the insertion from `pll22_clk` and `pll12_clk`
  to the lanes' transmit registers as clock tree paths, and `make flat-timing` times every transmit port
  against a PHY clock at that insertion (review row R2).
- Design review cases R3 to R5 are in `doc/design_review.rst` with their tests (`cfgreset`, `nodelete`,
  the occupancy lower bound).
- Hand-off views: `make handoff` writes both levels' GDS, DEF, LEF, Liberty per mode and corner, netlists,
  SPEF, SDC per mode, pin orders, scan description and manifest; the text views are committed in `views/`
  and compared by sign-off's `rebuilt` check.
- The quad's floorplan check held its blocks to the row grid, which the floorplan leaves on purpose to put
  their pins on the routing tracks; it failed on every block and was not run by `make signoff`. It now
  checks the pins against their tracks and runs in `make signoff`.

Open items, each in `signoff/pending` or below:

- At 22.5G a word takes up to 25 cycles against the 14 of the latency target, because only a whole idle
  codeword keeps the far receiver's framing (see the specification). This conflict between the requirements
  is carried as a listed miss (`latency22`).
- Survivors of the mutant check, each described in `tests/cases/mutant_notes.rst` and
  `tests/cases/mutant_notes_quad.rst`. In the lane (run 43): the force on a recovered clock that stalls
  while its leg is being withdrawn (`rclk_mux`, no test yet), the status resend term, the mux's reset
  synchronizer stage, and side B's unit tags from an all-ones start. In the quad (run 43): the status resend, a window-timer mutant proved equivalent,
  and the bridge's capture phase, which the bridge's assertions catch on the RTL bench (a `[[fault]]` keeps it
  so) but the sign-off's mutant runs, which simulate a netlist without assertions, do not.
- The bench's runs take about 51 s together, over the 40 s that the sign-off command asks for, which makes
  its netlist simulations and mutant runs slow (`nodelete` alone takes 7 s, `fec` 11 s).
- The flat timing check counts the quad's port budgets from the mean clock arrival over all registers of
  the flat design, the lanes' included, where the quad's own run sees the lanes as blocks. Which of the two
  means the integrator times against is an assumption of this check.
- The lane trunk's column (`lane_trunk_x`) and its delay come from the floorplan and from the lane's
  insertion (`lane_clock_insertion`); both are settings, and a change of the floorplan or of the lane's tree
  needs them checked.
- The lane's side B receive clock arrives 347.5 ps after its pin at SS, against 350 (run 42).
- The published transmit insertion already holds the constraints' 5% on-chip variation and is a single
  value at the port driver's slew; a die tool that adds its own variation counts it twice.
- The lane's unit testbench `tb/unit/run_snt_lane.sh` fails with 282 errors, on this RTL and on the RTL
  before event 6; the quad testbench, which the sign-off runs, passes.
- The 12G occupancy holds 4 words only while the link partner sends a deletable dword at least every 200
  dwords; at one every 416 it falls to 3 (`runs/010-elastic-buffer-occupancy.rst`). The specification and
  the integration notes state the density as a condition on the link partner.
- The committed hand-off views in `views/` keep the first line that the layout tool writes into each file,
  which names the tool; `make handoff` should replace it with the project's own header, as the files of
  `tools/` alone may name the tools.
- Release 1.0 is not made: `signoff run --release` has not been run, and there are no release notes yet.
- CI (`.ci/run`) was not run on the final commit; the last full CI pass was on commit 644a193 of the
  depth-8 design, in about 27 minutes. The bench now takes longer, so CI will too.

Layout figures come from run 42 (`make lane-final lane-views quad-final` at 8 threads on commit cc7c662 in a
scratch build folder), rebuilt byte for byte by run 43 (`make lane-final lane-views lane-handoff quad-final
quad-handoff` in an empty `build/` on commit c30e58a, then `make signoff SIGNOFF_ARGS=--record` in
the same folder, which found the layouts up to date; its lane sign-off failed only the `faults` check, on a
misnamed item, and after the fix `make signoff-lane` and `make signoff-quad` ran again side by side). Sign-off figures come from that `make signoff`
(`build/signoff/lane` and `build/signoff/quad`; excerpts in `runs/signoff/`, figures in
`runs/signoff.csv`), and the project's checks and netlist simulations from the same layouts, with their
reports in `runs/checks/`.

## Targets and measured figures

| target | specification | measured | source |
|---|---|---|---|
| setup, func22 (core_clk 0.88889 ns, recovered 0.8867, cfg_clk 1.77778), func12 and shift | slack at least 0 at SS, TT and FF | lane met, +27.4 ps worst (func22 at SS); quad +64.9 ps worst | sign-off `slack` (run 43) |
| hold, every mode | slack at least 0 at SS, TT and FF | lane met, +9.4 ps worst (shift at FF); quad +9.2 ps worst | sign-off `slack` (run 43) |
| flat timing of the quad with its lanes | setup and hold at least 0, every mode, SS and FF | met: func22 setup +43.8 ps at SS, hold +10.3 ps at FF; func12 +347.1 / +10.3 ps; shift hold +28.8 ps at SS, +10.0 ps at FF | `make flat-timing`, run 42 |
| transmit ports against the PHY's clock at the published insertion | 400 ps output delay, setup and hold at least 0 | func22 setup +124.4 ps at SS, hold +51.4 ps at FF; func12 +878.2 / +50.8 ps | `make flat-timing`, run 42 |
| lane core_clk | within 300 ps of the pin, 50 ps of skew | 260.5 ps, 32.1 ps at SS | `make check-lane`, run 42 |
| lane receive clocks | within 350 ps of the pin, 80 ps of skew | 347.5 ps (side B), 27.7 ps at SS | `make check-lane`, run 42 |
| quad core_clk | 595 ps from the mux, 100 ps of skew with the lanes | 387.7 ps, 67.1 ps at SS; 228.0 ps, 48.3 ps at FF | `make check-quad`, run 42 |
| lane clock pins | within 20 ps of each other, 295 ps of the mux | 0.9 ps apart and 135.1 ps at SS, 0.8 ps and 81.6 ps at FF | `make check-quad`, run 42 |
| cfg_clk | within 420 ps of the mux | 376.8 ps at SS, 207.9 ps at FF | `make check-quad`, run 42 |
| clocks: a built tree, register slew 60 ps at TT, port registers near the mean | as the sign-off judges them | lane met (39 of 39 items); quad met | sign-off `clocks` (run 43) |
| throughput | 1,000 data words per 1,000 offered on all 8 directions | 1000 at 22.5G and at 12G, SSC +-2,300 ppm plus 100 ppm | sign-off `bench` (run 43) |
| stored occupancy, counted as the specification defines it | 4 to 8 words at 12G, 4 to 21 at 22.5G | at least 4 words at 12G and at 22.5G in every run; a fault with one deletable dword per 416 at 12G reads 3 and fails | sign-off `bench` (run 43) |
| latency, 12G | 6 cycles plus 4 to 8 stored words | at most 12 cycles | sign-off `bench` (run 43) |
| latency, 22.5G | 6 cycles plus 4 to 8 stored words | at most 25 cycles: a listed miss | sign-off `bench` (run 43) |
| coverage | 90% of lines and of branches | lane 100% of 995 lines and 100% of 385 branches; quad 100.0% and 99.7% | sign-off `coverage` (run 43) |
| mutants | 26 of 30 overall, 14 of 20 in control | lane 27 of 30 and 19 of 20; quad 29 of 30 (one more proved equivalent) and 18 of 20 | sign-off `mutants` (run 43) |
| IR drop | lane 1%, top 2% of the supply | lane 0.38%, quad 1.17% | sign-off `ir` (run 43) |
| DRC and LVS | no marker, no open or short | met at both levels (the deck on sampled windows, as the command runs it) | sign-off `drc`, `lvs` (run 43) |
| routing layers | lane up to M6, quad up to M7 | met at both levels | sign-off `routing` (run 43) |
| outline goals | lane die at most 9,250 um2, quad 62,800 um2 | lane 131.004 x 66.960 um (8,772 um2), quad 143.208 x 421.200 um (60,316 um2) | sign-off `goals` (both levels, run 43) |
| SLVT share | 35% at most | lane 3.9%, top 3.0%, quad with its lanes 3.8% | `make check-lane check-quad`, run 42 |
| lane utilization and outline | 58%, 2:1 | 59.2%, core 128.844 x 64.800 um (1.988:1) | `make check-lane`, run 42 |
| top channels | 12 um at most | 4.98 to 10.78 um | `make check-quad`, run 42 |
| placed cells | about 119,000 as planned; the specification's Size section corrects it | 144,568 logic cells (4 x 31,496 + 18,584) at `EVQ_DEPTH` 4; synthesis 25,993 a lane and 10,089 in the top | `make check-quad cell-budget`, run 42 |
| mux pulses | none under 400 ps over 1,000 switches a side and 1,000 rate steps | shortest 443.3 ps (receive), 444.4 ps (core_clk), routed netlists | switch simulation, run 42 (`runs/checks/netsim.txt`) |
| control outputs after reset | never unknown | none unknown, RTL and routed netlists | four-state simulation, run 42 |
| scan shift | every chain flushes | lane 1,721, 1,721, 1,721 and 1,719 flops, quad's own 974, 974, 974 and 973, all 20 quad chains pass; a broken chain fails | scan simulation, run 42 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` clock, reset and synchronizer wrappers, `lane/` the partition, `quad/` the top |
| `model/`, `tb/` | reference model and the self-checking quad testbench; `tb/unit/` unit benches |
| `tests/` | netlist switch, four-state reset and scan shift simulations, inputs of the checks' negative tests |
| `constraints/` | one SDC set per level and mode (`func22`, `func12`, `shift`) and the flow's SDC |
| `flow/` | layout stages in OpenROAD Tcl, from floorplan to the routed ECO and GDS, pin orders, settings per level |
| `signoff/` | sign-off configurations and the pending list; `*.limits.toml` are the locked limits |
| `scripts/` | the project's own checks: floorplan and scan, clock skew and insertion, flat timing, layout figures, the known-risk analysis and the cell count by unit |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `doc/` | specification, interface, floorplan, design review, integration notes |
| `runs/` | table of runs, a record of each run that decided something, sign-off figures and report excerpts |
| `views/` | the hand-off text views of both levels (LEF, Liberty per mode and corner, SDC per mode, pin order, scan chains, manifest), written by `make handoff-commit` |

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
fresh clone of commit 644a193 (the depth-8 design), run through `.ci/run` with an empty HOME and nothing else
running, passed every step in about 27 minutes, over the 20 that were aimed at. CI has not been run on the
present commit, whose bench runs take longer.

`make signoff` builds both levels from the RTL to GDS with their hand-off views, runs the full sign-off of
each (add `SIGNOFF_ARGS=--record` after a change that moves the main figures), the project's checks
(`lane-check`, `quad-check`, `check-lane`, `check-quad`, `flat-timing`) and the netlist simulations
(`switch-sim`, `xprop-sim`, `scan-sim`). `make handoff` writes every hand-off view of both levels into
`build/handoff/`, and `make known-risk` and `make cell-budget` give the analysis of the word paths and the
cell count by unit. `make check-bad` and `make scan-sim-broken` feed the checks wrong inputs and pass only when each
check fails on them. The flow is deterministic at a pinned thread count: both levels rebuilt from an empty
build folder at 8 threads, on another machine of the same kind, gave the same DEF, GDS and views byte for
byte (run 35), and run 43 gave run 42's layouts byte for byte.
