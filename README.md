# Galloon-LDEC

Galloon-LDEC is the channel-wise autoregressive latent decoder of a phone
SoC's learned image codec, in ASAP7. It decodes the 128-channel int8 latent
of a 16x16-position tile in four slices of 32 channels: four parameter lanes
(`ldec_lane`, a hardened block placed four times) run the 3x3 convolutions
and the 1x1 heads, the reconstruction unit (`ldec_recon`) quantizes scales,
talks to the entropy decoder and reconstructs each latent, and the top
(`ldec_top`) holds the 12 buffer SRAMs, the sequencer and the register port.
The clock is 1.08 GHz for A0, to be raised to 1.12 GHz by timing ECO rounds.

![ldec_top after routing and ECO (run R14)](runs/ldec_top_route.png)

**Status: at this commit the partitions are SIGNOFF PASS at 1.08 GHz and
the top is not signed off.** The design is built at `LANE_CIN = 6` (24 MACs a
lane). The build machine was replaced again, and every level was built
from synthesis (run R14, `runs/twelfth_pass.rst`) on the RTL of commit
20cba9f, whose unit arms its east assertions after two reset edges in a
row (`runs/eleventh_pass.rst`, section 3) and whose top holds the index
sent flag beside the east pins (commit 4d1d51c). `ldec_lane` repeats run
R13 exactly and is **SIGNOFF PASS** (S19: setup +9.2 ps, hold +7.6 ps,
static drop 0.80%); `ldec_recon` is **SIGNOFF PASS** (S21: setup +67.0
ps, hold +8.1 ps, static drop 0.21%). At 0.893 ns (B0) the lane is
**SIGNOFF PASS** (S23: setup +8.2 ps, hold +7.3 ps) and the reconstruction
unit needs no change (setup +34.0 ps) and is OPEN on one `tool:` row,
since signoff will not compare a database with itself (S22; also B2, S7,
S9c, S11a, S15). The top of R14 is routed through its two ECO rounds
(the flow reads setup +9.2 ps and hold +2.5 ps at FF, 3 pins at the
ECO stage's 97% slew margin) but has no sign-off yet: the top's last
sign-off, S17 on run R12, met setup (+7.1 ps) and hold (+7.5 ps) and every
check but one slew pin, on the unit pins of commit e7562b0, so no top
sign-off describes this commit. Flat timing of R14's hierarchy (F7) meets
every partition edge at 0.926 ns for the first time (setup +7.6 ps, hold
+2.5 ps), the top's scan chains shift (SC7), and the top's registers
spread over 66.9 ps at SS (CM7; 92.5 ps on R12). The top has no B0
database yet.

**RTL freeze** was declared at commit bfcea0b at `LANE_CIN` 8 and restated
at fbed0fe. Commits 3408d2f, 0d2fdc8 and ada3ce7 changed the RTL after it
for the three paths that run R3 named, and the symbol writer gained its own
reset register (`runs/rtl_after_freeze_s5.rst`). Commit 2d1bf91 left
`ent_idx_ready` one gate before one flop (run R8), and commit e7562b0 moved
the entropy symbol input register to the top for the flat-timing miss of
runs F3 to F5 (`runs/tenth_pass.rst`). Commit 4d1d51c moved the index
sent flag to the top beside the east pins for flat run F6's miss on
`ent_idx_ready`, and commit 20cba9f changed only when the unit's
assertions arm (`runs/eleventh_pass.rst`).

## Targets and measured results

The table below compares the specification's targets with the latest
measurements at `LANE_CIN = 6`, from the runs named in `runs/runs.rst` and
`runs/tenth_pass.rst`. The partitions are run R12 (RTL and flow of commit
e7562b0; the lane's database is the same as run R4's). Timing is
sign-off's figure unless the flow is named; both use extracted parasitics,
propagated clocks, 5% OCV and the SRAMs' 10% derate. The top's rows marked
R11 come from sign-off S11 on run R11, on the RTL of commit 500fc61 before
the east symbol register moved; R12's top has no sign-off yet, so the
design at this commit is not signed off on any of them.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Tile cycles at 32 MACs a lane | at most 640,000 | 584,187 (778,916 at 24 MACs) | S5 (32 MACs); S21, S23 (24 MACs) |
| Symbol-to-write latency | at most 9 cycles | 5 | S21, S22, S23, every bench run |
| Lane setup and hold, 0.926 ns | met | setup +9.2 ps (SS), hold +7.6 ps (FF); SIGNOFF PASS | S19 (R13 = R14, commit 20cba9f) |
| Reconstruction unit setup and hold | met | +67.0 ps, +8.1 ps; SIGNOFF PASS | S21 (R14, commit b4d5939) |
| Partitions at 0.893 ns (B0) | met | lane +8.2 ps, +7.3 ps, SIGNOFF PASS; recon +34.0 ps, +8.1 ps, OPEN on a `tool:` row | S23, S22 (R14, commit b4d5939) |
| Top setup and hold | met | setup +7.1 ps at SS, hold +7.5 ps at FF on R12; R14 not signed off (flow: +9.2 ps, +2.5 ps at FF) | S17 (R12); R14 ECO stage |
| Top slew | at most 320 ps | 1 pin over, `u_broadcast/_4956_/Y` at 0.32 ns (pending row) | S17 (R12) |
| Flat timing, func (`LANE_CIN` 6) | met, every partition edge | 0.926 ns: setup +7.6 ps (slow), hold +2.5 ps (fast), every partition edge met; R12 had missed `ent_idx_ready` by 4.8 ps | F7 (R14, flow of commit b4d5939), F6 (R12), `runs/flat_timing_926.rpt` |
| SLVT share (lane, recon, top) | at most 28% (plan 24%) | 12.66%, 22.89%, 10.99% | S19, S21, MF7 (R14, `make metrics-final`) |
| Lane utilization, aspect | 52%, 2:1 | 53.4% placed, 58.8% routed; 165.0 x 82.5 um (13,616 um2 against 13,700) | R12, S14 |
| Reconstruction unit utilization | 58% | 58.8% placed, 64.7% routed; 9,318 um2 against 9,400 | R14, S21 |
| Top outline | 2.5:1 | 705.0 x 282.1 um (2.5:1) | R3 |
| Placed cells: lane, recon, top (own) | 48,000, 38,000, 22,000 | 37,100, 34,560, 30,251 | R12 placement |
| Line and branch coverage, every level | at least 90% | 100% (top with two excluded state defaults) | S21, S19, V5 |
| Mutants, every level | 26 of 30, 14 of 20 | lane 30, 19; recon 30, 19; top 30, 18 | S19, S21, V5 |
| Scan chains shift | every chain | lane 6,411 flops, recon 4,986, top 36,781 over 7 chains | S19, S21, SC7 (R14), `make scan-check` |
| Clock latency and spread, slow | measured; partitions within 15 ps of the top's mean; top spread at most 60 ps (aim) | lane 320.9 ps mean, 88.8 ps spread; recon 288.1, 47.4; top registers 586.0, 66.9; flat, lanes -2.5 to +7.2 ps and unit -8.7 ps against the top's mean | S19, S21, CM7 (R14), `runs/clock_metrics_*.rpt` |
| Register clock-pin slew, TT | at most 60 ps | lane 42.9 ps, recon 38.7 ps; top 43.8 ps on R11 | S19, S21, S11 (R11) |
| Static IR drop, DRC, LVS (recon) | 1%, clean | 0.21%; pass | S21 (R14) |
| Static IR drop, DRC, LVS (lane) | 1%, clean | 0.80%; pass | S19 (R13 = R14) |
| Static IR drop, DRC, LVS (top) | 2%, clean | 0.76% VDD, 0.74% VSS with the committed bumps; DRC, LVS and routing pass | S17 (R12) |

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

From runs R13 and R14 and sign-offs S18 to S23 (`runs/eleventh_pass.rst`,
`runs/twelfth_pass.rst`):

- The top at this commit is not signed off. Run R14 built it on the
  present RTL: global route read setup -17.7 ps and hold -28.8 ps at FF
  with no overflow, detailed routing ended clean, and the ECO stage's two
  rounds ended at setup +9.2 ps, hold +2.5 ps at FF and 3 pins over its
  97% slew margin (`runs/twelfth_pass.rst`). The top's sign-off of R14 has
  not been run. The slew row of `signoff/pending` (R12's S17, one pin at
  0.32 ns) stays until a top sign-off reads it.
- Flat timing of the A0 hierarchy at 0.893 ns (F7b), the B0 rounds'
  starting point, reads setup -23.8 ps inside the levels with every
  partition edge met (worst +71.3 ps); flat timing of the B0 hierarchy
  waits for the top's B0 database (DR-13 is open at 1.12 GHz).
- The top's own registers spread over 66.9 ps at SS on R14 (CM7) against
  the aim of 60 ps; the tree was not worked on after R3's.
- The ECO stage's resizer stopped with RSZ-0074 on a scratch copy of the
  reconstruction unit at 780 ps (deep setup repair); it has not occurred
  at any level's own period and is not handled.
- B0: the top has no B0 database, and flat timing of the B0 hierarchy is
  not run. The B0 round now keeps `repair_timing` only where it improves
  the worst slack and repeats slow clock gate enables (probe P1), but it
  has not run on a top database since trial T1. `repair_timing` drops the
  wires of every net it touches (probe W1), so any round that resizes a
  cell at the top starts the detailed router, which took 31 GB on T1: the
  top's rounds must run alone on the machine. The reconstruction unit's
  B0 sign-off is OPEN on a `tool:` row (`signoff/pending`): with no change
  in either round, signoff refuses to compare the B0 database with the A0
  one, and `scripts/frozen_check.tcl` stands in.
- `make handoff` and release 1.0 wait for the top's A0 and B0 sign-off.
  A clean-checkout `make signoff` is long on the 15-core build machine:
  the partitions take about 95 minutes side by side, the top's flow about
  5 hours at 8 threads, and each sign-off of the top about 100 minutes
  (R14 and S17, `runs/twelfth_pass.rst`).
- Mutants that survive are listed in `runs/runs.rst`, section 3.
