# Galloon-LDEC

Galloon-LDEC is the channel-wise autoregressive latent decoder of a phone
SoC's learned image codec, in ASAP7. It decodes the 128-channel int8 latent
of a 16x16-position tile in four slices of 32 channels: four parameter lanes
(`ldec_lane`, a hardened block placed four times) run the 3x3 convolutions
and the 1x1 heads, the reconstruction unit (`ldec_recon`) quantizes scales,
talks to the entropy decoder and reconstructs each latent, and the top
(`ldec_top`) holds the 12 buffer SRAMs, the sequencer and the register port.
The clock is 1.08 GHz for A0, to be raised to 1.12 GHz by timing ECO rounds.

![ldec_top after detailed routing, before ECO (run R8)](runs/ldec_top_route.png)

**Status: partitions signed off, top not signed off.** The design is built
at `LANE_CIN = 6` (24 MACs a lane). Sign-off run S5 gives **SIGNOFF PASS**
for both partitions: `ldec_lane` (run R4: setup +9.7 ps, hold +7.9 ps,
static drop 0.80%) and `ldec_recon`, rebuilt in run R8 on the new index
output of commit 2d1bf91 (setup +25.6 ps, hold +5.7 ps, static drop
0.25%). At 0.893 ns (B0) the lane is SIGNOFF PASS (run B1); the
reconstruction unit needs no change there (setup +14.1 ps) and is OPEN on
one `tool:` row, since signoff will not compare a database with itself
(run B2). The top has not had a whole sign-off run at `LANE_CIN` 6. R7's
routed top, with the old reconstruction unit, read on timing, power and
drop (S6a): setup -12.3 ps from `ent_idx_ready` (the path that commit
2d1bf91 shortens), hold -15.75 ps at FF on 46 SRAM write-data inputs, 43
slew misses up to 353.8 ps, static drop 0.68% and clocks passing. Run R8
rebuilt the top on the new unit: its detailed route is clean, with setup
+4.8 ps, hold -26.3 ps at FF and 116 slew misses (flow figures). Its first
ECO round took hold to -11.0 ps and slew to 39 misses but left 47 router
violations on M2 in the band under the lanes, and was dropped. Timed by
sign-off on that route (S6b, timing only), R8 meets setup at +4.4 ps and
misses hold by 26.3 ps at FF, slew on 116 pins and clock-pin slew on 29
(`runs/sixth_pass.rst`).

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
SRAMs' 10% derate. The top's rows at `LANE_CIN` 6 come from sign-off S6a,
which ran timing, power and drop only, on R7e (R7's routed top with the
reconstruction unit before commit 2d1bf91).

| Target | Limit | Measured | Where |
|---|---|---|---|
| Tile cycles at 32 MACs a lane | at most 640,000 | 584,187 (778,916 at 24 MACs) | S5, bench workload run |
| Symbol-to-write latency | at most 9 cycles | 5 | S5, every bench run |
| Lane setup and hold, 0.926 ns | met | setup +9.7 ps (SS), hold +7.9 ps (FF); SIGNOFF PASS | S5 (R4 database) |
| Reconstruction unit setup and hold | met | +25.6 ps, +5.7 ps; SIGNOFF PASS | S5 (R8) |
| Partitions at 0.893 ns (B0) | met | lane SIGNOFF PASS; recon setup +14.1 ps, hold +5.7 ps, OPEN on a `tool:` row | B1, B2 |
| Top setup and hold | met | setup -12.3 ps (SS, `ent_idx_ready`), hold -15.75 ps (FF, 46 SRAM write-data inputs) after R7's ECO round; setup +4.4 ps, hold -26.3 ps on R8 before any round | S6a (R7e), S6b (R8) |
| Top slew | at most 320 ps | 43 pins over, worst 353.8 ps (weight dealer and broadcast nets) | S6a (R7e) |
| Flat timing, func (`LANE_CIN` 8) | met | setup -91.8 ps (slow), hold -35.3 ps (slow), -24.3 ps (fast) | F2, `runs/flat_timing_926.rpt` |
| SLVT share (lane, recon) | at most 28% (plan 24%) | 12.7%, 22.9% | R4, R8, `make metrics-final` |
| Lane utilization, aspect | 52%, 2:1 | 53.4% placed, 58.8% routed; 165.0 x 82.5 um (13,616 um2 against 13,700) | R4, S5 |
| Reconstruction unit utilization | 58% | 58.0% placed, 64.3% routed; 9,318 um2 against 9,400 | R8, S5 |
| Top outline | 2.5:1 | 705.0 x 282.1 um (2.5:1) | R3 |
| Placed cells: lane, recon, top (own) | 48,000, 38,000, 22,000 | 37,100, 34,364, 29,762 | R4, R8 placement |
| Line and branch coverage, every level | at least 90% | 100% (top with two excluded state defaults) | V4, S5 |
| Mutants, every level | 26 of 30, 14 of 20 | lane 30, 19; recon 30, 19; top 30, 18 | S5 (partitions), M7 (top) |
| Scan chains shift | every chain | lane 6,411 flops, recon 5,052 | R4, R8, `make scan-check` |
| Clock latency and spread, slow | measured | lane 320.7 ps mean, 88.7 ps spread; recon 288.1, 48.4; top registers 694.4, 96.0 | R4, R8, R7e, `runs/clock_metrics_*.rpt` |
| Register clock-pin slew, TT | at most 60 ps | lane 42.9 ps, recon 24.4 ps, top 47.0 ps | S5, S6a |
| Static IR drop, DRC, LVS (recon) | 1%, clean | 0.25%; pass | S5 |
| Static IR drop, DRC, LVS (lane) | 1%, clean | 0.80%; pass | S5 |
| Static IR drop (top) | 2% | 0.68% with the committed bumps; DRC and LVS not run at `LANE_CIN` 6 | S6a (R7e) |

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

From runs R7 to R8 and sign-offs S5 and S6a (`runs/sixth_pass.rst`):

- The top has no whole sign-off run at `LANE_CIN` 6. Run R8 rebuilt it on
  the new reconstruction unit (`runs/runs.rst`, section 1.9). Its ECO
  round's buffers in the band under the lanes do not route clean on M2
  (47 violations), so R8 stops at its detailed route (setup +4.8 ps, hold
  -26.3 ps at FF, 116 slew misses). The second ECO round of commit c035832
  has not yet run on a kept first round.
- The entropy symbol inputs have no setup-plus-hold window at the top: the
  first ECO round stopped at -9.6 ps of hold on `ent_sym_data` with +2.8 ps
  of setup left. Less clock latency under the OCV (a legal wide trunk, or
  an early branch for the unit's east input flops) would open it; neither
  was run.
- Flat timing, the top's scan shift and its gate-level runs are not
  measured at `LANE_CIN` 6.
- B0: the top has no B0 database, and flat timing of the B0 hierarchy is
  not run. The reconstruction unit's B0 sign-off is OPEN on a `tool:` row
  (`signoff/pending`): with no change in either round, signoff refuses to
  compare the B0 database with the A0 one, and `scripts/frozen_check.tcl`
  stands in.
- Mutants that survive are listed in `runs/runs.rst`, section 3.
