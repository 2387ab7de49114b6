# Oarfish-SNT

Oarfish-SNT is the 24G SAS speed-negotiation and training tracker of one quad of a 16-lane retimer, on ASAP7
at 1.125 GHz (22.5G) and 600 MHz (12G). Each of its four lanes passes 20-bit words between its A side (west)
and B side (east), one word a cycle each way, and beside that path detects OOB signals, times the
speed-negotiation windows, aligns and decodes the line (8b/10b at 12G, RS(30,26) FEC at 22.5G), finds
TRAIN_Tx requests and mirrors them to the far transmitter. Events are logged in eight 256x64 SRAMs, read over
AXI4-Lite. The quad is four copies of one hardened lane partition (`snt_lane`) and a top (`snt_quad`) with
the SRAMs and the clock root.

![Routed quad with clock gates, run 64, 140.8 x 416.9 um](doc/images/quad_routed.png)

## Release 1.1, in progress

Release 1.1 measures power in every mode and recovers it by clock gating, with the function, the ports and
every target of release 1.0 unchanged. It is **not signed off**. The gated lane's whole sign-off (run 65)
passes every check but `record`, whose figures moved and were not renewed, and the quad's layout still fails
two items. The figures below come from the layouts of lane run 59 and quad run 64 on commit 14d0ef5.
Release 1.0 stays buildable: check out commit 220da02 and run `make signoff` in a clean checkout with an empty
build folder, as run 46 did.

What is done, with the run that shows it:

- `make power` reports each level in func22, func12 and shift at TT (the sign-off's power corner) and FF,
  split by category and by unit, from simulation of the routed netlists. On release 1.0's layouts the lane
  draws 22.10 mW in func22 at TT against the sign-off's 22.30 mW, 9.76 mW in func12 and 2.83 mW in shift,
  and the quad 121.7, 68.3 and 37.3 mW with its SRAMs at 3 mW each (record 012).
- Each lane side stops its FEC path at 12G and its 8b/10b decoder at 22.5G by rate gates with drain times,
  and 120 more gates in the RTL stop every register group that loads on an enable (the specification's Power
  section). The locked testbench passes on the gated RTL (the lane's bench check on commit 1fd052f), and the
  placed lane of run 59 is proven equal to its RTL (`make equiv-lane`). On commit 1bb4b12, before the FEC
  path's group gates moved beside its rate gate, every lane scan chain flushed at placement; the scan
  simulation was not run again since.
- The lane's layout holds its trees with the gates in them: receive insertion 333.4 and 332.3 ps at SS against
  350, skew at most 29.1 ps, utilization 58.0%, and the sign-off's slack, clocks, electrical, placement and
  routing checks pass (run 59, record 014).
- The findings of release 1.0's review, on the ungated lane of run 52: the transmit port registers stand at
  the lane's edge (port setup +114.8 to +132.6 ps at SS), side B's receive tree is no longer the longer one, the receive hold chains are
  trimmed to 14 ps of hold at FF (498 cells for 40 bits, against 609), and the transmit insertion is published
  without the on-chip variation (record 013). The quad's die is 60,319 um2 in the targets table.
- Power at TT by `make power` (record 015): the lane draws 13.58 mW in func22 (22.10 in release 1.0,
  -38.6%), 3.56 mW in func12 (9.76, -63.6%) and 2.61 mW in shift (2.83), so both lane aims are met; the quad
  with its lanes and SRAMs 87.3, 43.2 and 36.2 mW (121.7, 68.3 and 37.3). The lane's sign-off gives 13.51 mW.
- The gated lane's whole sign-off, `signoff run signoff/lane.toml -j 4` on run 59 (run 65,
  `runs/signoff/lane-run65.txt`): 29 checks pass, setup +48.7 ps, hold +4.9 ps, mutants 26 of 30 and 19 of
  20, coverage 100%; `record` fails because the run did not renew `runs/signoff.csv`.
- The quad's checks that CI runs pass on the same commit (`signoff run signoff/quad.toml --only
  lock,design,bench,coverage,mutants -j 4`): mutants pass, with survivors in the rate gates (FEC gate's
  `clock_on` stuck at 1, a bit of the 8b/10b gate's drain count) beside the old ones; the early checks of
  both levels and the lane's placement checks pass as well.
- The gating plan was reviewed before layout, and the five findings are in `doc/design_review.rst` (G1 to
  G5). Unit testbenches kill the mutants of the rate gate and of the gearbox's chunk gates
  (`tb/unit/mutate_rate_gate.sh`, `tb/unit/mutate_gearbox.sh`).

What is open:

- The quad of run 64 fails two items of its sign-off: the `s_axi_wready` output misses setup by 0.5 ps in
  func22 at SS, and the clock pin of the cfg_clk divider has 63.9 ps of slew at TT against 60 (record 014).
- The top gates no register group. With inferred gates its trees missed core_clk skew (131.5 ps against 100)
  and cfg_clk insertion (488.5 ps against 420) in two attempts, so the quad's own logic falls only 4.8% in
  func22 and 4.6% in func12 against the aim of 10% (record 015), with no third attempt yet.
- `doc/floorplan.rst` and the outline figures of `doc/integration.rst` still give release 1.0's sizes. The
  gated lane is 128.574 x 65.880 um and the gated quad 140.778 x 416.880 um (runs 59 and 64), because the
  lane's outline follows its synthesized cells.
- `make signoff` from a clean checkout with `--record` and `--release` at both levels, the netlist
  simulations on the routed netlists, the gated quad's IR drop, and the release notes of 1.1.
- A survivor of the lane's mutant draw in the 8b/10b decoder's rate gate (the drain count's restart value)
  is not yet in the rate gate's unit mutant list (`tests/cases/mutant_notes.rst`).
- The sign-off counts each SRAM at its Liberty power plus 3 mW (`power.macro_mw` in the locked quad limits),
  where the specification counts 3 mW in all, so its quad figure (148.1 mW for release 1.0) is 26 mW above
  the project's (121.7 mW). The IR drop is therefore taken at a higher current than specified.
- The lane testbench's ten runs took 42 to 46 s in the sign-off's bench check on the gated RTL, over the
  40 s that the command asks for (a note, not a failure), and the lane's mutant score is 26 of 30, the limit.

## Release 1.0

Release 1.0 is commit 220da02, signed off by run 46. The commits after it up to d23027c change only documents and
report excerpts. Run 46 is `make signoff SIGNOFF_ARGS=--record` in a clean checkout of 220da02 with an
empty build folder. In 130 minutes it synthesized both levels, laid them out to GDS with their ECOs and
hand-off views, ran the full sign-off of the lane and then of the quad, the project's checks and the
netlist simulations, and ended with exit status 0. `signoff run --release` ran on each level beside it.
Every hand-off view has the checksum of its manifest, so the layouts are run 42's byte for byte, and every
check report and netlist simulation figure equals run 42's in `runs/checks/`. Commit 220da02 differs from
e6cf9fe only by a testbench phase, and run 45, the same build on e6cf9fe, gave the same verdicts with 27
lane mutants caught of 30. Run 44, on 119ff7e, gave them too, but the machine was stopped during its last
stage.

| run 46 | verdict | checks | figures |
|---|---|---|---|
| lane, `make signoff-lane` | **SIGNOFF PASS** | 29 passed; frozen, macros, antenna, levels and record not applicable | setup +27.4 ps, hold +9.4 ps, IR 0.38%, 22.30 mW, mutants 28 of 30 |
| lane, `signoff run signoff/lane.toml --release` | **SIGNOFF PASS** | 30 passed, `record` among them | as above |
| quad, `make signoff-quad` | **SIGNOFF PASS** | 31 passed, `levels` against the lane's run among them; frozen, antenna and record not applicable | setup +64.9 ps, hold +9.2 ps, IR 1.17%, 148.1 mW |
| quad, `signoff run signoff/quad.toml --release` | **SIGNOFF PASS** | 32 passed, `levels` and `record` among them | as above |
| project checks and netlist simulations, in `make signoff` | passed, reports equal to run 42's | `lane-check quad-check check-lane check-quad flat-timing`, `switch-sim xprop-sim scan-sim` | `runs/checks/` |

Excerpts of the sign-off reports are in `runs/signoff/` and their figures in `runs/signoff.csv`. The record
of the release build is `runs/011-release.rst`.

Release 1.0's hand-off views come from `make handoff` on the layouts of run 46 and are listed in
`doc/release_notes.rst`; they are the `views/` of commit 220da02. The `views/` of this state are those of the
gated layouts (lane run 59, quad run 64), which are not signed off.
The text views (LEF, Liberty per mode and corner, SDC per mode, pin order, scan description and manifest)
are kept in `views/`, and each level's sign-off found them equal to the ones it had just built. GDS, DEF,
netlists and SPEF are rebuilt by `make handoff` and named by checksum in `views/*/manifest.txt`.
`doc/integration.rst` tells the integrator how to place and drive the quad.

Open items, each in `tb/pending` or listed here:

- At 22.5G a word takes up to 25 cycles against the 14 of the latency target, because only a whole idle
  codeword keeps the far receiver's framing (see the specification). This conflict between the requirements
  is carried as a listed miss (`latency22`, bench figure of run 46).
- Survivors of the mutant check, each described in `tests/cases/mutant_notes.rst` and
  `tests/cases/mutant_notes_quad.rst`. In the lane (run 46, 28 of 30 and 19 of 20): the status resend
  term, the mux's reset synchronizer stage, and side B's unit tags from an all-ones start. In the quad
  (run 46, 29 of 30 with one more proved equivalent): the status resend, a window-timer mutant proved
  equivalent, and the bridge's capture phase, which the bridge's assertions catch on the RTL bench (a
  `[[fault]]` keeps it so) but the sign-off's mutant runs, which simulate a netlist without assertions, do
  not.
- Power is measured in func22 only. The func12 figures in `doc/integration.rst` are estimates scaled by
  the clock, and shift has no figure.
- The flat timing check counts the quad's port budgets from the mean clock arrival over all registers of
  the flat design, the lanes' included, where the quad's own run sees the lanes as blocks. Which of the two
  means the integrator times against is an assumption of this check.
- The lane trunk's column (`lane_trunk_x`) and its delay come from the floorplan and from the lane's
  insertion (`lane_clock_insertion`); both are settings, and a change of the floorplan or of the lane's tree
  needs them checked.
- The lane's side B receive clock arrives 347.5 ps after its pin at SS, against 350 (run 42). The flow
  after release 1.0 brings it to 305.6 ps and side A's to 285.4 ps (run 52,
  `runs/013-lane-edges-receive-trees-and-insertion.rst`); that layout is not yet signed off in full.
- The published transmit insertion of release 1.0 holds the constraints' 5% on-chip variation, so a die
  tool that adds its own counts it twice. The flow after release 1.0 publishes it without variation, and
  `make flat-timing` adds 5% (run 53). It is still a single value at the port driver's slew.
- The 12G occupancy holds 4 words only while the link partner sends a deletable dword at least every 200
  dwords; at one every 416 it falls to 3 (`runs/010-elastic-buffer-occupancy.rst`). The specification and
  the integration notes state the density as a condition on the link partner.

Closed since the last state: `make signoff` has run to its end from a clean checkout (runs 45 and 46);
the hand-off views carry the project's title line instead of the layout program's own; the lane's unit
testbench `tb/unit/run_snt_lane.sh` passes, after its expectations were brought to the present
specification (all 282 of its errors were out of date, none a fault of the RTL); the `cdr` run kills the
lane's `rclk_mux` mutant, which the sign-off's reading of the RTL makes a force that toggles during a
withdrawal (`tests/cases/mutant_notes.rst`); CI runs its equivalence proof and early checks beside the
mutant runs. The bench's ten runs took 24.4 s together in the lane's sign-off of run 46, by the simulator's
own wall times, within the 40 s that the sign-off command asks for, and CI passed in 1,057 s (see "Test
command"). On the machine of run 44 the bench took 54 s and CI 28 minutes, so both figures follow the
machine.

Release 1.0's RTL is frozen at commit 777855a, and the table below gives release 1.0's figures. Its layout figures come from run 42 (`make lane-final lane-views
quad-final` at 8 threads on commit cc7c662), which runs 43 to 46 rebuilt byte for byte, and the project's
check reports in `runs/checks/` from the same layouts, equal to runs 45's and 46's. Sign-off figures come from run 46.

### Targets and measured figures

| target | specification | measured | source |
|---|---|---|---|
| setup, func22 (core_clk 0.88889 ns, recovered 0.8867, cfg_clk 1.77778), func12 and shift | slack at least 0 at SS, TT and FF | lane met, +27.4 ps worst (func22 at SS); quad +64.9 ps worst | sign-off `slack` (run 46) |
| hold, every mode | slack at least 0 at SS, TT and FF | lane met, +9.4 ps worst (shift at FF); quad +9.2 ps worst | sign-off `slack` (run 46) |
| flat timing of the quad with its lanes | setup and hold at least 0, every mode, SS and FF | met: func22 setup +43.8 ps at SS, hold +10.3 ps at FF; func12 +347.1 / +10.3 ps; shift hold +28.8 ps at SS, +10.0 ps at FF | `make flat-timing`, run 42 |
| transmit ports against the PHY's clock at the published insertion | 400 ps output delay, setup and hold at least 0 | func22 setup +124.4 ps at SS, hold +51.4 ps at FF; func12 +878.2 / +50.8 ps | `make flat-timing`, run 42 |
| lane core_clk | within 300 ps of the pin, 50 ps of skew | 260.5 ps, 32.1 ps at SS | `make check-lane`, run 42 |
| lane receive clocks | within 350 ps of the pin, 80 ps of skew | 347.5 ps (side B), 27.7 ps at SS | `make check-lane`, run 42 |
| quad core_clk | 595 ps from the mux, 100 ps of skew with the lanes | 387.7 ps, 67.1 ps at SS; 228.0 ps, 48.3 ps at FF | `make check-quad`, run 42 |
| lane clock pins | within 20 ps of each other, 295 ps of the mux | 0.9 ps apart and 135.1 ps at SS, 0.8 ps and 81.6 ps at FF | `make check-quad`, run 42 |
| cfg_clk | within 420 ps of the mux | 376.8 ps at SS, 207.9 ps at FF | `make check-quad`, run 42 |
| clocks: a built tree, register slew 60 ps at TT, port registers near the mean | as the sign-off judges them | lane met (39 of 39 items); quad met | sign-off `clocks` (run 46) |
| throughput | 1,000 data words per 1,000 offered on all 8 directions | 1000 at 22.5G and at 12G, SSC +-2,300 ppm plus 100 ppm | sign-off `bench` (run 46) |
| stored occupancy, counted as the specification defines it | 4 to 8 words at 12G, 4 to 21 at 22.5G | at least 4 words at 12G and at 22.5G in every run; a fault with one deletable dword per 416 at 12G reads 3 and fails | sign-off `bench` (run 46) |
| latency, 12G | 6 cycles plus 4 to 8 stored words | at most 12 cycles | sign-off `bench` (run 46) |
| latency, 22.5G | 6 cycles plus 4 to 8 stored words | at most 25 cycles: a listed miss | sign-off `bench` (run 46) |
| coverage | 90% of lines and of branches | lane 100% of 995 lines and 100% of 385 branches; quad 100.0% and 99.7% | sign-off `coverage` (run 46) |
| mutants | 26 of 30 overall, 14 of 20 in control | lane 28 of 30 and 19 of 20; quad 29 of 30 (one more proved equivalent) and 18 of 20 | sign-off `mutants` (run 46) |
| IR drop | lane 1%, top 2% of the supply | lane 0.38%, quad 1.17% | sign-off `ir` (run 46) |
| DRC and LVS | no marker, no open or short | met at both levels (the deck on sampled windows, as the command runs it) | sign-off `drc`, `lvs` (run 46) |
| routing layers | lane up to M6, quad up to M7 | met at both levels | sign-off `routing` (run 46) |
| outline goals | lane die at most 9,250 um2, quad 62,800 um2 | lane 131.004 x 66.960 um (8,772 um2), quad 143.208 x 421.200 um (60,319 um2) | sign-off `goals` (both levels, run 46) |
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
| `doc/` | specification, interface, floorplan, design review, integration notes, known risks, release notes |
| `runs/` | table of runs, a record of each run that decided something, sign-off figures and report excerpts |
| `views/` | the hand-off text views of both levels (LEF, Liberty per mode and corner, SDC per mode, pin order, scan chains, manifest), written by `make handoff-commit` |

## Tools

The project needs the team's synthesis, place-and-route, simulation and equivalence tools (see
`tools/README.rst` for versions and which runs each step), OpenROAD, Verilator, and the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

## Test command

    make ci

This is what `.ci/run` calls. In one make (`CI_JOBS=6`) it runs the sign-off command's lock, design, bench,
coverage and mutant checks on both levels, the lane flow through global placement and scan stitch with its
floorplan and scan checks, equivalence of the placed lane netlist against the RTL, and the sign-off
command's early run on both levels (the lane on its placed DEF, the quad on its synthesized netlist). A fresh
clone of commit 4221cb4 (the testbench of release 1.0) run through `.ci/run` with an empty HOME passed every
step in 1,057 s (18 minutes) on the machine of runs 45 and 46, while run 46's quad sign-off and project
checks ran beside it, within the 20 minutes aimed at. On the machine of run 44, commit 468d8c0 took 1,688 s.
The two levels' bench, coverage and mutant runs take nearly all of it.

`make signoff` builds both levels from the RTL to GDS with their hand-off views, runs the full sign-off of
each (add `SIGNOFF_ARGS=--record` after a change that moves the main figures), the project's checks
(`lane-check`, `quad-check`, `check-lane`, `check-quad`, `flat-timing`) and the netlist simulations
(`switch-sim`, `xprop-sim`, `scan-sim`). `make handoff` writes every hand-off view of both levels into
`build/handoff/`, and `make known-risk` and `make cell-budget` give the analysis of the word paths and the
cell count by unit. `make check-bad` and `make scan-sim-broken` feed the checks wrong inputs and pass only when each
check fails on them. The flow is deterministic at a pinned thread count: both levels rebuilt from an empty
build folder at 8 threads, on another machine of the same kind, gave the same DEF, GDS and views byte for
byte (run 35), and runs 43 to 46 gave run 42's layouts byte for byte, runs 45 and 46 on a machine that
had replaced the one of run 44. Run 46's `make signoff` took 130 minutes on 15 cores, with both
`--release` runs beside it.
