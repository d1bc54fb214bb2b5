# Galloon-LDEC

Galloon-LDEC is the channel-wise autoregressive latent decoder of a phone
SoC's learned image codec, in ASAP7. It decodes the 128-channel int8 latent
of a 16x16-position tile in four slices of 32 channels: four parameter lanes
(`ldec_lane`, a hardened block placed four times) run the 3x3 convolutions
and the 1x1 heads, the reconstruction unit (`ldec_recon`) quantizes scales,
talks to the entropy decoder and reconstructs each latent, and the top
(`ldec_top`) holds the 12 buffer SRAMs, the sequencer and the register port.
The clock is 1.08 GHz for A0, to be raised to 1.12 GHz by timing ECO rounds.

![ldec_top after routing and ECO (run R15)](runs/ldec_top_route.png)

**Status: every level is SIGNOFF PASS on its current RTL at 0.926 ns (A0); B0 is not closed at the top.** Commit
61c97a0 repaired the top's register bridge (`runs/fourteenth_pass.rst`,
section 1). The partitions' RTL is unchanged, and run R15 rebuilt them
from an empty build folder into R14's databases: `ldec_lane` is
**SIGNOFF PASS** (S28: setup +9.2 ps, hold +7.6 ps, static drop 0.80%)
and `ldec_recon` is **SIGNOFF PASS** (S27: setup +67.0 ps, hold +8.1 ps,
static drop 0.21%); at 0.893 ns (B0) the lane is **SIGNOFF PASS** (S29)
and the unit is OPEN on one `tool:` row (S30), since signoff will not
compare a database with itself. R15's top on the new RTL is routed
(0 violations) and through the ECO stage's two rounds (setup +8.7 ps at
SS, hold +3.4 ps at FF in the rounds' own reading, commit 3f0d9e4;
`runs/fifteenth_pass.rst`). It is **SIGNOFF PASS** (S31: 29 checks pass, among them equiv
against the new RTL, setup +4.7 ps at SS, hold +0.1 ps at FF, clock-pin
slew 45.7 ps at TT, drc and lvs). Flat timing with the repaired script passes on
R15's hierarchy (F8: setup +0.8 ps, hold +3.4 ps, every partition edge
met). The top's
figures in the table below are of R15 where a row names it, and of R14
(RTL before the bridge repair, S26) elsewhere. B0 (1.12 GHz) is not closed at the top: the top has no B0
database, and B0's flat timing misses (run F7b, listed in
`signoff/pending`).

**RTL freeze** was declared at commit bfcea0b at `LANE_CIN` 8 and restated
at fbed0fe. Commits 3408d2f, 0d2fdc8 and ada3ce7 changed the RTL after it
for the three paths that run R3 named, and the symbol writer gained its own
reset register (`runs/rtl_after_freeze_s5.rst`). Commit 2d1bf91 left
`ent_idx_ready` one gate before one flop (run R8), and commit e7562b0 moved
the entropy symbol input register to the top for the flat-timing miss of
runs F3 to F5 (`runs/tenth_pass.rst`). Commit 4d1d51c moved the index
sent flag to the top beside the east pins for flat run F6's miss on
`ent_idx_ready`, and commit 20cba9f changed only when the unit's
assertions arm (`runs/eleventh_pass.rst`). Commit 61c97a0 changed the
register bridge so that no core acknowledge rises at a `cfg_clk` edge at
which `rst_n` is low (`runs/fourteenth_pass.rst`).

## Targets and measured results

The table below compares the specification's targets with the latest
measurements at `LANE_CIN = 6`, from the runs named in `runs/runs.rst`.
The partitions are run R14's databases, built again as R15 and signed
off by S28 (lane) and S27 (reconstruction unit) at 0.926 ns and by S29
and S30 at 0.893 ns. The top's figures are of run R15 (RTL of commit
61c97a0, flow of commit 3f0d9e4) where a row names R15, S31, F8, MF8,
CM8 or SC8. The other top figures
are of run R14 (RTL of commit 20cba9f, before the bridge repair), signed
off by S26. Timing is sign-off's figure
unless the flow is named; both use extracted parasitics, propagated
clocks, 5% OCV and the SRAMs' 10% derate. Figures of paths through the
SRAMs rest on their typical-only model and are estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Tile cycles at 32 MACs a lane | at most 640,000 | 584,187 (778,916 at 24 MACs) | S5 (32 MACs); S21, S23 (24 MACs) |
| Symbol-to-write latency | at most 9 cycles | 5 | S21, S22, S23, every bench run |
| Lane setup and hold, 0.926 ns | met | setup +9.2 ps (SS), hold +7.6 ps (FF); SIGNOFF PASS | S28 (R15, R14's database; commit 61c97a0), S24 |
| Reconstruction unit setup and hold | met | +67.0 ps, +8.1 ps; SIGNOFF PASS | S27 (R15, R14's database; commit 61c97a0), S21 |
| Partitions at 0.893 ns (B0) | met | lane +8.2 ps, +7.3 ps, SIGNOFF PASS; recon +34.0 ps, +8.1 ps, OPEN on a `tool:` row | S29, S30 (R15, R14's databases; commit 61c97a0) |
| Top at 0.893 ns (B0) | met | no B0 database: on R14 round 1 read setup +2.42 ps, hold +2.51 ps (FF) after routing, and failed on 4 router shorts; flat timing of the A0 hierarchy at 0.893 ns misses by 23.8 ps | `runs/thirteenth_pass.rst`, section 8; F7b |
| Top setup and hold, 0.926 ns | met | setup +4.7 ps (SS), hold +0.1 ps (FF); SIGNOFF PASS | S31 (R15, flow of commit 3f0d9e4, RTL of 61c97a0) |
| Top slew | at most 320 ps | 0 pins over; worst `u_broadcast/g_lane_bank[3].lane_data_q[75]$_DFF_P_/D` at 0.308 ns (SS) | S31 (R15) |
| Flat timing, func (`LANE_CIN` 6) | met, every partition edge | 0.926 ns: setup +0.8 ps (slow), hold +3.4 ps (fast), every partition edge met; PASS by the repaired script | F8 (R15), `runs/flat_timing_926.rpt` |
| SLVT share (lane, recon, top) | at most 28% (plan 24%) | 12.66%, 22.89%, 10.79% | S19 (same database as R14), S21, MF8 (R15, `make metrics-final`) |
| Lane utilization, aspect | 52%, 2:1 | 53.4% placed, 58.8% routed; 165.0 x 82.5 um (13,616 um2 against 13,700) | R12, S14 |
| Reconstruction unit utilization | 58% | 58.8% placed, 64.7% routed; 9,318 um2 against 9,400 | R14, S21 |
| Top outline, utilization | 2.5:1 | 705.0 x 282.1 um (2.5:1), 198,884 um2 against 200,000; 44.1% routed | S31, MF8 (R15) |
| Placed cells: lane, recon, top (own) | 48,000, 38,000, 22,000 | 44,778, 39,885, 40,074 routed (197,145 over all levels as sign-off counts them) | S28, S27, S31 (R15) |
| Line and branch coverage, every level | at least 90% | 100% (top with two excluded state defaults) | S21, S24, S26 |
| Mutants, every level | 26 of 30, 14 of 20 | lane 30, 19; recon 30, 19; top 30, 18 (also on the current RTL) | S28, S27, S26; M8 (commit 61c97a0) |
| Scan chains shift | every chain | lane 6,411 flops, recon 4,986, top 36,781 over 7 chains | S19, S21, SC8 (R15), `make scan-check` |
| Clock latency and spread, slow | measured; partitions within 15 ps of the top's mean; top spread at most 60 ps (aim) | lane 320.9 ps mean, 88.8 ps spread; recon 288.1, 47.4; top registers 575.1, 71.1; flat, lanes +2.7 to +10.9 ps and unit -5.3 ps against the top's mean | S19, S21, CM8 (R15), `runs/clock_metrics_*.rpt` |
| Register clock-pin slew, TT | at most 60 ps | lane 42.9 ps, recon 38.7 ps, top 45.7 ps | S28, S27, S31 (R15) |
| Static IR drop, DRC, LVS (recon) | 1%, clean | 0.21%; pass | S27 (R15) |
| Static IR drop, DRC, LVS (lane) | 1%, clean | 0.80%; pass | S28 (R15) |
| Static IR drop, DRC, LVS (top) | 2%, clean | 0.76% (5.3 mV) with the committed bumps; DRC, LVS and routing pass | S31 (R15) |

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
rerun when the content of their inputs changes. The default is 8 threads
(`NUM_CORES`), and a run repeats exactly only at the same count: the
signed-off top of run R15 was built with `make NUM_CORES=8
groute-ldec_top` and then `make NUM_CORES=12 gds-ldec_top`.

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

From runs R14 and R15 and sign-offs S21 to S28 (`runs/twelfth_pass.rst`,
`runs/thirteenth_pass.rst`, `runs/fourteenth_pass.rst`):

- The top on the current RTL (commit 61c97a0): R15's global route read
  -55.7 ps after repair (`lat_ready` into the latents-out registers),
  but the routed database on extracted wires read -1.9 ps at worst and
  `lat_ready` +21.6 ps (probe P8): the global route's clock and port
  wire estimates were about 100 ps and 37 ps pessimistic there. The ECO
  stage's new step for inputs whose only load is a far buffer therefore
  moved nothing on this top. Flat timing (F8), scan shift (SC8), the
  SLVT share (MF8) and the clock metrics (CM8) ran on R15's top, and
  S31 signed it off (SIGNOFF PASS).
- B0 at the top: the top's B0 round 1 on R14 has failed twice on router
  violations. In the first run the A0 stage's enable repeater made the one
  path left after the swaps (the weight dealer's input gate enable, -8.5
  ps at 0.893 ns on the extracted wires) -18.4 ps. The round now sizes the
  buffers on such paths on the extracted wires (top only); its second run
  read setup +2.42 ps and hold +2.51 ps at FF after routing, but the
  router left 4 shorts beside the rerouted nets, three of them at the
  first run's places. The round now routes again the nets named in such
  violations (not yet run). The top's B0 database, its sign-off, flat
  timing of the B0 hierarchy (DR-13 at 1.12 GHz) and `make handoff-b0`
  wait for it.
- The top's hold at FF on R15 is +0.1 ps in sign-off (S31, `wgt_valid`
  into the weight dealer's input register) and +3.4 ps in flat timing
  (F8): met, with the least margin of any A0 figure. Flat setup is +0.8 ps.
- The top's own registers spread over 71.1 ps at SS on R15 (CM8; 66.9 ps
  on R14) against the aim of 60 ps; the tree was not worked on after R3's.
- The reconstruction unit's B0 sign-off is OPEN on a `tool:` row
  (`signoff/pending`): with no change in either round, signoff refuses to
  compare the B0 database with the A0 one, and `scripts/frozen_check.tcl`
  stands in.
- A GDS streamed again from the same database gets another checksum (seen
  on the lane's B0 GDS after its rounds ran again with the same result),
  so a partition's sign-off run no longer matches it for the top's levels
  check, and every rebuild signs the partitions off again (S27 to S30 on
  R15). That the difference is only the writer's time stamp was not
  checked.
- Memory: the top's sign-off takes about 30 GB with a 9 GB timing run
  beside it, and a top B0 round's detailed router 32 to 34 GB, against 48
  GB on the build machine: they cannot run side by side, nor with another
  level's round (`runs/thirteenth_pass.rst`, section 2).
- The ECO stage's resizer stopped with RSZ-0074 on a scratch copy of the
  reconstruction unit at 780 ps (deep setup repair); it has not occurred
  at any level's own period and is not handled.
- `make handoff-a0` ran for the partitions (HO2), not yet for the top;
  release 1.0 waits for B0. A clean-checkout `make signoff` is long on the
  15-core build machine: the partitions take 95 to 120 minutes side by
  side, the top's flow about 5 hours 35 minutes at 8 threads, and each
  sign-off of the top about 2 hours (R14, S25, S26).
- Mutants that survive are listed in `runs/runs.rst`, section 3.
