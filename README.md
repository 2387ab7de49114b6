# Oarfish-SNT

Oarfish-SNT is the 24G SAS speed-negotiation and training tracker of one quad of a 16-lane retimer, on ASAP7
at 1.125 GHz (22.5G) and 600 MHz (12G). Each of its four lanes passes 20-bit words between its A side (west)
and B side (east), one word a cycle each way, and beside that path detects OOB signals, times the
speed-negotiation windows, aligns and decodes the line (8b/10b at 12G, RS(30,26) FEC at 22.5G), finds
TRAIN_Tx requests and mirrors them to the far transmitter. Events are logged in eight 256x64 SRAMs, read over
AXI4-Lite. The quad is four copies of one hardened lane partition (`snt_lane`) and a top (`snt_quad`) with
the SRAMs and the clock root.

![Routed quad, run 75, 140.8 x 416.9 um](doc/images/quad_routed.png)

## Current state: signed off by run 76

The lane's and the quad's ports had five faults, each mended at its cause and covered by a unit testbench
that fails on the RTL before its mend and passes after it (`make unit`, part of `make ci`). Both levels were
laid out with every mend (lane run 74, quad run 75, commit 7aa71ef) and signed off in full by run 76, `make
signoff SIGNOFF_ARGS=--record` in a clean checkout of commit 6b681be with an empty build folder: **SIGNOFF
PASS** at both levels. The commits after 6b681be change documents, pictures, report excerpts and check reports, and
`runs/signoff.csv` as run 76's `--record` wrote it, and no file that a layout reads. Run records `runs/016-port-faults.rst` and
`runs/018-status-crossing-stopped-clock.rst` give the details.

| fault at the ports | cause | mend | unit testbench |
|---|---|---|---|
| a recovered clock that stops while words pass sends a stale buffer entry to the far side | the elastic buffer's range check is a cycle late, so the read at level 0 was valid, and an insert there read a stale unit tag and masked the stop | a read is valid only at a level of 1 to `LEVEL_LIMIT`, and no insert is taken at level 0 | `tb/unit/run_elastic_buffer.sh` |
| a core reset during an AXI access can hang the register interface | the bridge's two state flops took the asynchronous reset as data, and could load HOLD without RESULT | the bridge's sequencer takes the reset through a two-stage synchronizer | `tb/unit/run_cfg_bridge_reset.sh` |
| a one-cycle side reset brings back the old status and logs events 4 and 5, also with the receive clock stopped during the reset | the source's reset withdraws a request toggle that the receiver may have acknowledged, and the receiver took the withdrawal from the old held word | from either reset until its first capture the receiver takes only a rising toggle, which the first word after a reset always gives and a withdrawal never does. It takes nothing while it sees the source in reset, and its reset lasts two cycles beyond the bit | `tb/unit/run_status_sync.sh`, `tb/unit/run_lane_side_reset.sh` (run `+stopped_clock`) |
| the codeword with which block lock is lost is decoded at two framings and miscounted | the aligner slipped at the losing check, inside the codeword | the aligner slips only while hunting | `tb/unit/run_lock_loss.sh` |
| with `OOB_IDLE_MAX` at 0xFFFF the OOB detector never re-arms | the gap's duration saturated at 0xFFFF | the duration has a 17th bit | `tb/unit/run_oob_detect.sh` |

Run 76's verdicts and main figures:

| run 76 | verdict | checks | figures |
|---|---|---|---|
| lane, `make signoff-lane` | **SIGNOFF PASS** | 28 passed; lock, frozen, macros, antenna, levels and record not applicable | setup +81.8 ps, hold +2.4 ps, IR 0.14%, 13.54 mW, mutants 27 of 30 and 19 of 20, coverage 100% |
| quad, `make signoff-quad` | **SIGNOFF PASS** | 30 passed, `levels` against the lane's run among them; lock, frozen, antenna and record not applicable | setup +48.7 ps, hold +2.0 ps, IR 0.60%, 113.1 mW as the sign-off counts it, mutants 27 of 30 and 17 of 20, coverage 100% of lines and 99.7% of branches |
| project checks and netlist simulations, in `make signoff` | passed, exit status 0 after 175 minutes | `lane-check quad-check check-lane check-quad flat-timing`, `switch-sim xprop-sim scan-sim` | `runs/checks/` |

| target | specification | measured in run 76 | source |
|---|---|---|---|
| flat timing of the quad with its lanes | setup and hold at least 0, every mode, SS and FF | func22 setup +38.3 ps at SS, hold +8.6 ps at FF; func12 +332.3 / +8.6 ps; transmit ports +128.8 / +42.8 ps | `make flat-timing` |
| lane clocks | core_clk within 300 ps of the pin, receive clocks within 350 ps, skew 80 ps | core_clk 283.4 ps, receive clocks at most 340.6 ps, skew at most 22.9 ps, at SS | `make check-lane` |
| quad clocks | core_clk 595 ps from the mux, 100 ps of skew with the lanes; cfg_clk 420 ps; lane pins within 20 ps | 435.8 ps, 44.0 ps at SS; cfg_clk 408.1 ps; pins 1.0 ps apart | `make check-quad` |
| outline goals | lane die at most 9,250 um2, quad 62,800 um2 | lane 128.628 x 65.880 um (8,474.0 um2), quad 140.832 x 416.880 um (58,710 um2) | sign-off `goals` |
| SLVT share, lane utilization | 35% at most; 58% within 2 points, 2:1 | lane 1.4%, top 2.5%, quad with lanes 1.6%; 57.3%, 1.985:1 | `make check-lane check-quad` |
| placed cells | about 119,000 as planned; the specification's Size section corrects it | 125,916 logic cells (4 x 26,732 + 18,988) | `make check-quad` |
| mux pulses | none under 400 ps over 1,000 switches a side and 1,000 rate steps | 434.3 ps (receive, low, SS) and 442.7 ps (core_clk, high, FF), with the routed delays of runs 74 and 75 | switch simulation, `runs/checks/netsim.txt` |
| scan shift | every chain flushes | lane 4 chains of 1,730, 1,730, 1,730 and 1,728 flops, quad's own 977, 977, 977 and 974; all 20 quad chains pass | scan simulation, `runs/checks/netsim.txt` |
| throughput, occupancy, latency | 1,000 words per 1,000; 4 words stored; 6 cycles plus 4 to 8 words | 1000; at least 4 words at both rates; 12 cycles at 12G, 25 at 22.5G (a listed miss) | sign-off `bench` |

In the clean checkout the lock check has no locked copies beside it and is not applicable; in the working
tree `signoff run signoff/LEVEL.toml --only lock` passes at both levels. `record` is not applicable because
`--record` renewed `runs/signoff.csv`. Excerpts of the two sign-offs are `runs/signoff/lane-run76.txt` and
`runs/signoff/quad-run76.txt`.

Run 76's `make signoff` ran the switch simulation on the routed netlists with their SDF at SS and FF, and
gave the same figures as `make switch-sim NETSIM_STAGE=final` on runs 74 and 75 at commit 7aa71ef.
`make switch-sim-slow-leg`, which plants 60 ps on one leg of each mux and passes only when both levels fail,
was last run on runs 68 and 69 (record 017).

Power by `make power` in run 76, at TT (the sign-off's power corner), from simulation of the routed
netlists without delays, with each SRAM at 3 mW as the specification counts it (release 1.0's figures from
record 012, on its own layouts):

| level | func22 | func12 | shift |
|---|---|---|---|
| lane | 13.60 mW (22.10, -38.5%) | 3.58 mW (9.76, -63.3%) | 2.63 mW (2.83) |
| quad with lanes and SRAMs | 88.02 mW (121.65) | 43.65 mW (68.30) | 36.41 mW (37.30) |
| quad's own logic, without lanes and SRAMs | 9.76 mW (9.62, +1.5%) | 5.35 mW (5.27, +1.6%) | 1.85 mW (1.94) |

The lane's clock gates (the specification's Power section) meet both of the lane's aims, at least 10% less
in func22 and 25% less in func12. The lane's own sign-off gives 13.54 mW in func22. The tables by unit and
category are in `build/power/` after `make power`.

What is open:

- The top gates no register group, so the quad's own logic draws 1.5% more than release 1.0 in func22 and
  1.6% more in func12, against the aim of 10% less. The buffers that hold the top's tree back for the gated
  lanes add to its clock power. Two attempts with inferred gates in the top broke core_clk skew and cfg_clk
  insertion (record 015).
- At 22.5G a word takes up to 25 cycles against the 14 of the latency target, because only a whole idle
  codeword keeps the far receiver's framing (`latency22` in `tb/pending`, bench figure of run 76).
- The sign-off counts each SRAM at its Liberty power plus 3 mW (`power.macro_mw` in the locked quad limits),
  where the specification counts 3 mW in all, so its quad power figure is higher than the project's and the
  IR drop is taken at a higher current than specified.
- Hold margins are thin at both levels' own sign-offs: lane +2.4 ps, quad +2.0 ps (run 76). Flat timing of
  the quad with its lanes reads +8.6 ps at FF.
- The clock pin of cfg_clk's divider hangs on core_clk's root net and is the quad's closest clock pin to the
  60 ps slew limit. It read 49.2 ps on run 75 but 64.9 ps (a failure) on run 73, a layout that differed
  only in the lane's view and a few repair buffers (record 018). cfg_clk's insertion is 408.1 ps against 420.
- Survivors of the lane's mutant draw (27 of 30, 19 of 20): the mux's reset synchronizer stage, which no
  port can tell apart, and three in the clock gates, each killed by a unit testbench
  (`tests/cases/mutant_notes.rst`). The quad's are in `tests/cases/mutant_notes_quad.rst`. The status
  crossing's own mutant list leaves `first_word_source_only` alive, since in the lane both ends of the
  crossing are always reset together (`tb/unit/mutate_status_sync.sh` reports `MUTANTS FAIL` for it).
- The quad's tree is balanced against `lane_clock_insertion`, a setting of 264 ps at SS with the late
  derate, chosen on the lane of run 68. Run 74's lane reaches its core_clk registers 240.6 to 263.1 ps after
  its pin at SS without the derate (234.7 to 254.1 on run 68), and the setting was not renewed. The quad's
  core_clk skew with its lanes is 44.0 ps at SS on run 75 (limit 100) and flat timing passes, so the setting
  still serves, but it no longer matches the lane.
- The lane side-reset testbench's stopped-clock run is at 12G only, where the FEC fields are 0, and its
  restart at 0 ps after a core edge relies on the simulator's event order. The status crossing bench covers
  22.5G at the unit.
- The switch simulation with delays ran with one seed, without the cells' timing checks, and with the lanes
  as a stub in the quad's run (`runs/017-switch-simulation-with-delays.rst`). The four-state and scan
  simulations of run 76 ran without delays.
- After a bit slipped on the line, the codewords read at the old framing before the lock is lost are
  counted as uncorrectable, as any receiver would count them. The bridge's reset test skews the reset's
  arrival by one edge between flops and does not model metastability, and the status crossing bench models
  a late synchronizer stage by forcing it.
- The lane testbench's runs took 44 s in the sign-off's bench check, over the 40 s that the command asks
  for (a note, not a failure).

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
`doc/release_notes.rst`; they are the `views/` of commit 220da02. The `views/` of the current state come
from lane run 74 and quad run 75 (commit 6b681be), which run 76 rebuilt byte for byte and signed off.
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
floorplan and scan checks, equivalence of the placed lane netlist against the RTL, the sign-off command's
early run on both levels (the lane on its placed DEF, the quad on its synthesized netlist), and every unit
testbench in `tb/unit` (`make unit`, 19 benches in 2 minutes). A fresh clone of commit 1c9e8e9 run through
`.ci/run` with an empty HOME passed every step in 1,516 s (25 minutes), while run 76's quad sign-off ran
beside it. The two levels' bench, coverage and mutant runs take nearly all of it.

`make signoff` builds both levels from the RTL to GDS with their hand-off views, runs the full sign-off of
each (add `SIGNOFF_ARGS=--record` after a change that moves the main figures), the project's checks
(`lane-check`, `quad-check`, `check-lane`, `check-quad`, `flat-timing`) and the netlist simulations
(`switch-sim`, `xprop-sim`, `scan-sim`). `make handoff` writes every hand-off view of both levels into
`build/handoff/`, and `make known-risk` and `make cell-budget` give the analysis of the word paths and the
cell count by unit. `make switch-sim NETSIM_STAGE=final` runs the switch simulation on the routed netlists
with their SDF at SS and FF (`make sdf`), in about 20 minutes. `make check-bad`, `make scan-sim-broken` and
`make switch-sim-slow-leg` feed the checks wrong inputs and pass only when each check fails on them. The flow is deterministic at a pinned thread count: both levels rebuilt from an empty
build folder at 8 threads, on another machine of the same kind, gave the same DEF, GDS and views byte for
byte (run 35), and runs 43 to 46 gave run 42's layouts byte for byte, runs 45 and 46 on a machine that
had replaced the one of run 44. Run 46's `make signoff` took 130 minutes on 15 cores, with both
`--release` runs beside it.
