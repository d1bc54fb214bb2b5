# Galloon-LDEC

Galloon-LDEC is the channel-wise autoregressive latent decoder of a phone
SoC's learned image codec, in ASAP7. It decodes the 128-channel int8 latent
of a 16x16-position tile in four slices of 32 channels: four parameter lanes
(`ldec_lane`, a hardened block placed four times) run the 3x3 convolutions
and the 1x1 heads, the reconstruction unit (`ldec_recon`) quantizes scales,
talks to the entropy decoder and reconstructs each latent, and the top
(`ldec_top`) holds the 12 buffer SRAMs, the sequencer and the register port.
The clock is 1.08 GHz for A0, to be raised to 1.12 GHz by timing ECO rounds.

![ldec_top after routing and ECO (run R11)](runs/ldec_top_route.png)

**Status: every check of every level's A0 sign-off passes; flat timing
misses one partition edge.** The design is built at `LANE_CIN = 6` (24
MACs a lane). Sign-off run S5 gives **SIGNOFF PASS** for both partitions:
`ldec_lane` (run R4: setup +9.7 ps, hold +7.9 ps, static drop 0.80%) and
`ldec_recon`, rebuilt in run R8 on the new index output of commit 2d1bf91
(setup +25.6 ps, hold +5.7 ps, static drop 0.25%). The top's sign-off S11,
on run R11, passes every check (setup +2.1 ps, hold +3.5 ps, static drop
0.78%, DRC, LVS, routing, clocks, gate-level runs, crossings, function
checks). Its verdict read SIGNOFF FAIL only because two pending rows for
the misses of S10 no longer named a failure; they were removed, and run
S12 repeats the whole sign-off without them (`runs/runs.rst`). R11 is the
top's route of run R9 through the ECO stage of commit d14ef06, which
takes delay stages off late partition clock branches, swaps a clock gate
whose enable misses to a faster threshold voltage and gives short slow
nets a stronger driver (`runs/ninth_pass.rst`). Flat timing of the routed
hierarchy (run F5) misses one partition edge: the entropy symbol inputs
into the unit, by 8.7 ps (23.3 ps on R10), because the input's budget
and the clock OCV between the budget's reference and the unit leave it no
window at both corners. At 0.893 ns (B0) the lane is SIGNOFF PASS (run B1); the
reconstruction unit needs no change there (setup +14.1 ps) and is OPEN on
one `tool:` row, since signoff will not compare a database with itself
(run B2; tried again with signoff 1.6d in S7, S9c and S11a, same stop).
The top has no B0 database yet.

**RTL freeze** was declared at commit bfcea0b at `LANE_CIN` 8 and restated
at fbed0fe. Commits 3408d2f, 0d2fdc8 and ada3ce7 changed the RTL after it
for the three paths that run R3 named: `ent_idx_ready` now reaches four
flops in the reconstruction unit, `rec_valid` leaves the unit without the
`rst_n` gate, and the symbol writer has its own reset register
(`runs/rtl_after_freeze_s5.rst`).

## Targets and measured results

The table below compares the specification's targets with the latest
measurements at `LANE_CIN = 6`, from the runs named in `runs/runs.rst`:
the lane is R4 (RTL of commit ada3ce7, flow of 3a9798a), the
reconstruction unit R8 (RTL of commit 2d1bf91, flow of c035832, which
builds the same lane). Timing is sign-off's figure unless the flow is
named; both use extracted parasitics, propagated clocks, 5% OCV and the
SRAMs' 10% derate. The top's rows come from sign-off S11 on run R11 (R9's
route, commit 55b9d86, through the ECO stage of commit d14ef06), with R4's
lane and R8's unit, unless another run is named.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Tile cycles at 32 MACs a lane | at most 640,000 | 584,187 (778,916 at 24 MACs) | S5, bench workload run |
| Symbol-to-write latency | at most 9 cycles | 5 | S5, every bench run |
| Lane setup and hold, 0.926 ns | met | setup +9.7 ps (SS), hold +7.9 ps (FF); SIGNOFF PASS | S5 (R4 database) |
| Reconstruction unit setup and hold | met | +25.6 ps, +5.7 ps; SIGNOFF PASS | S5 (R8) |
| Partitions at 0.893 ns (B0) | met | lane SIGNOFF PASS; recon setup +14.1 ps, hold +5.7 ps, OPEN on a `tool:` row | B1, B2 |
| Top setup and hold | met | setup +2.1 ps at SS, hold +3.5 ps at FF; R10 before: -8.5 ps, +0.9 ps | S11 (R11), S10 (R10) |
| Top slew | at most 320 ps | 0 pins over, worst 319.9 ps at SS (2 over on R10) | S11 (R11), S10 (R10) |
| Flat timing, func (`LANE_CIN` 6) | met, every partition edge | setup -8.7 ps (slow, `ent_sym_data` into the unit), hold +3.5 ps (fast); -30.9 ps setup at 0.893 ns | F5, F5b (R11), `runs/flat_timing_*.rpt` |
| SLVT share (lane, recon, top) | at most 28% (plan 24%) | 12.7%, 22.9%, 11.08% | R4, R8, R11, `make metrics-final` |
| Lane utilization, aspect | 52%, 2:1 | 53.4% placed, 58.8% routed; 165.0 x 82.5 um (13,616 um2 against 13,700) | R4, S5 |
| Reconstruction unit utilization | 58% | 58.0% placed, 64.3% routed; 9,318 um2 against 9,400 | R8, S5 |
| Top outline | 2.5:1 | 705.0 x 282.1 um (2.5:1) | R3 |
| Placed cells: lane, recon, top (own) | 48,000, 38,000, 22,000 | 37,100, 34,364, 29,762 | R4, R8 placement |
| Line and branch coverage, every level | at least 90% | 100% (top with two excluded state defaults) | S5, S11 (top) |
| Mutants, every level | 26 of 30, 14 of 20 | lane 30, 19; recon 30, 19; top 30, 18 | S5 (partitions), S11 (top) |
| Scan chains shift | every chain | lane 6,411 flops, recon 5,052, top 36,780 over 7 chains | R4, R8, SC5 (R11), `make scan-check` |
| Clock latency and spread, slow | measured; partitions within 15 ps of the top's mean; top spread at most 60 ps (aim) | lane 320.7 ps mean, 88.7 ps spread; recon 288.1, 48.4; top registers 579.5, 94.6 flat; lanes +2.9 to +5.2 ps and unit -13.3 ps against the top's mean | R4, R8, CM5 (R11), `runs/clock_metrics_*.rpt` |
| Register clock-pin slew, TT | at most 60 ps | lane 42.9 ps, recon 24.4 ps, top 43.8 ps | S5, S11 (R11) |
| Static IR drop, DRC, LVS (recon) | 1%, clean | 0.25%; pass | S5 |
| Static IR drop, DRC, LVS (lane) | 1%, clean | 0.80%; pass | S5 |
| Static IR drop, DRC, LVS (top) | 2%, clean | 0.76% VDD, 0.78% VSS with the committed bumps; DRC (412 of 2,059 windows), LVS and routing pass | S11 (R11) |

## Tools

The project needs, as installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD and OpenSTA (`sta`), OpenROAD-flow-scripts
(`$FLOW_HOME`: synthesis, and its KLayout scripts for the GDS), KLayout with
its Python module (`$PYTHON_EXE`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13, GNU make and Python 3 with NumPy. `.ci/run` installs the Debian packages that
it uses.

## Use

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it; about 20 minutes) |
| `make` | every level to GDS, and the partitions' LEF and Liberty views |
| `make signoff` | every level to GDS, then `signoff` (figures to `runs/signoff.csv`), the scan shift simulation, SLVT share, clock metrics and, at the top, flat timing |
| `make place`, `make gds` | every level through placement, or to GDS |
| `make check-floorplan`, `make metrics` | floorplan and scan-chain targets, SLVT share and utilization after placement |
| `make scan-check`, `make scan-self-test-LEVEL` | scan shift simulation of each level's netlist, and its self-test on a broken chain |
| `make flat-timing`, `make clock-metrics` | flat timing across the hierarchy, and clock latency and skew of each level |
| `make power-sources` | the top's supply sources under the bumps, written into `signoff/ldec_top.power.toml` |
| `make handoff`, `make handoff-a0` | each level's GDS, LEF, Liberty views (slow, typical, fast), netlist, SPEF, standalone SDC by mode and routed database, into `build/handoff/BIN/LEVEL` |
| `make pin-order` | each level's pin order from its routed database, checked against `doc/pins/` |
| `make bench` | the top-level bench under `signoff` |
| `make model`, `make cases` | the reference model's self-test and the test cases |
| `make reset-x` | four-state reset simulation in Icarus |

`build/` holds every result and can be a link to a cache folder. Stages
rerun when the content of their inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, constraints derivation, implementation, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level bench and SRAM models |
| `model/` | bit-exact reference model |
| `tests/` | test cases (generated, with their generator) and the reset simulation |
| `constraints/` | SDC of each level and mode |
| `flow/` | synthesis settings and the Tcl stages |
| `signoff/` | sign-off configurations, the specification's limits and open items |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records and layout pictures |

## Open items

From runs R9 to R11 and sign-offs S8 to S11 (`runs/seventh_pass.rst`,
`runs/eighth_pass.rst`, `runs/ninth_pass.rst`):

- Flat timing (F5, on R11) misses the entropy symbol inputs into the unit
  by 8.7 ps at 0.926 ns, with 4.8 ps of hold left at FF on the same
  inputs, so the design is not closed on that item. The input may change
  from 0 to 65% of the period after a reference register whose clock path
  splits from the unit's at the root of the tree, so hold at FF needs the
  top's and the unit's hold buffers (about 175 ps at SS), which then break
  setup at SS. No clock offset, and no smaller hold padding, meets both.
  Attempts: the unit's east budget raised by 20 ps for the top's clock
  offset (commit 3408d2f), and R11's partition clock offsets (23.3 to
  8.7 ps). The next attempt is a register stage for the entropy symbol
  inputs at the top beside their pins (one cycle of the 4 cycles of
  latency left), an RTL change that needs the top to be built again.
- The top's own registers spread over 94.6 ps at SS (flat clock metrics,
  R11) against the aim of 60 ps; this was not worked on after R3's tree.
- The top's margins are thin: setup +2.1 ps at SS, hold +3.5 ps at FF and
  a worst slew of 319.9 ps against 320 ps (S11).
- The ECO stage's resizer stopped with RSZ-0074 on a scratch copy of the
  reconstruction unit at 780 ps (deep setup repair); it has not occurred
  at any level's own period and is not handled.
- B0: the top has no B0 database, and flat timing of the B0 hierarchy is
  not run (F5b reads the A0 hierarchy at 0.893 ns: setup -30.9 ps). The
  reconstruction unit's B0 sign-off is OPEN on a `tool:` row
  (`signoff/pending`): with no change in either round, signoff refuses to
  compare the B0 database with the A0 one, and `scripts/frozen_check.tcl`
  stands in.
- Mutants that survive are listed in `runs/runs.rst`, section 3.
