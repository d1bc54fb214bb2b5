# Galloon-LDEC

Galloon-LDEC is the channel-wise autoregressive latent decoder of a phone
SoC's learned image codec, in ASAP7. It decodes the 128-channel int8 latent
of a 16x16-position tile in four slices of 32 channels: four parameter lanes
(`ldec_lane`, a hardened block placed four times) run the 3x3 convolutions
and the 1x1 heads, the reconstruction unit (`ldec_recon`) quantizes scales,
talks to the entropy decoder and reconstructs each latent, and the top
(`ldec_top`) holds the 12 buffer SRAMs, the sequencer and the register port.
The clock is 1.08 GHz for A0, to be raised to 1.12 GHz by timing ECO rounds.

![ldec_top after routing and ECO (run R9)](runs/ldec_top_route.png)

**Status: partitions signed off, top not signed off.** The design is built
at `LANE_CIN = 6` (24 MACs a lane). Sign-off run S5 gives **SIGNOFF PASS**
for both partitions: `ldec_lane` (run R4: setup +9.7 ps, hold +7.9 ps,
static drop 0.80%) and `ldec_recon`, rebuilt in run R8 on the new index
output of commit 2d1bf91 (setup +25.6 ps, hold +5.7 ps, static drop
0.25%). At 0.893 ns (B0) the lane is SIGNOFF PASS (run B1); the
reconstruction unit needs no change there (setup +14.1 ps) and is OPEN on
one `tool:` row, since signoff will not compare a database with itself
(run B2; tried again with signoff 1.6d in S7, same stop). The top has not
had a whole sign-off run at `LANE_CIN` 6. Run R8's routed top met setup at
sign-off (S6b, +4.4 ps) but its ECO round did not route clean, and its
entropy symbol inputs had no setup-plus-hold window, because their budget
counts from the top's mean register latency (about 700 ps at SS) and the
OCV falls on all of it. Run R9 moves `clk` to the north edge over the clock
tree's centre: the top's registers sit about 150 ps earlier (541.5 ps at
SS), the symbol inputs read +12.4 ps of setup and +11.5 ps of hold at FF on
the clean detailed route, before any repair, and the worst misses there are
-15.5 ps of setup (`wgt_valid` into the weight dealer's input clock gate)
and -29.1 ps of hold at FF. R9's first ECO round, which now routes a large
round in full, routed clean and left -8.3 ps of setup, -4.8 ps of hold at
FF and 64 slew misses (flow figures). Its second round mended the hold
but let the enable's setup grow by 2.8 ps and was dropped, so R9 finished
and streamed its GDS on the first round's database. Timed by sign-off
(S8, timing only), R9 misses setup by 8.3 ps on that one enable, hold by
4.75 ps at FF on 3 SRAM write-data inputs and slew on 64 pins of the
broadcast's select tree (up to 387.2 ps); its clocks pass, and the entropy
inputs meet both checks (`runs/seventh_pass.rst`).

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
| Top setup and hold | met | setup -12.3 ps (SS, `ent_idx_ready`), hold -15.75 ps (FF, 46 SRAM write-data inputs) after R7's ECO round; setup +4.4 ps, hold -26.3 ps on R8 before any round; R9 (`clk` north) after its ECO stage: setup -8.3 ps (one clock-gate enable), hold -4.75 ps (FF, 3 SRAM write-data inputs), `ent_sym_data` met | S6a (R7e), S6b (R8), S8 (R9) |
| Top slew | at most 320 ps | 64 pins over at SS, worst 387.2 ps (broadcast select tree) | S8 (R9) |
| Flat timing, func (`LANE_CIN` 8) | met | setup -91.8 ps (slow), hold -35.3 ps (slow), -24.3 ps (fast) | F2, `runs/flat_timing_926.rpt` |
| SLVT share (lane, recon) | at most 28% (plan 24%) | 12.7%, 22.9% | R4, R8, `make metrics-final` |
| Lane utilization, aspect | 52%, 2:1 | 53.4% placed, 58.8% routed; 165.0 x 82.5 um (13,616 um2 against 13,700) | R4, S5 |
| Reconstruction unit utilization | 58% | 58.0% placed, 64.3% routed; 9,318 um2 against 9,400 | R8, S5 |
| Top outline | 2.5:1 | 705.0 x 282.1 um (2.5:1) | R3 |
| Placed cells: lane, recon, top (own) | 48,000, 38,000, 22,000 | 37,100, 34,364, 29,762 | R4, R8 placement |
| Line and branch coverage, every level | at least 90% | 100% (top with two excluded state defaults) | V4, S5 |
| Mutants, every level | 26 of 30, 14 of 20 | lane 30, 19; recon 30, 19; top 30, 18 | S5 (partitions), M7 (top) |
| Scan chains shift | every chain | lane 6,411 flops, recon 5,052 | R4, R8, `make scan-check` |
| Clock latency and spread, slow | measured | lane 320.7 ps mean, 88.7 ps spread; recon 288.1, 48.4; top registers 694.4, 96.0 (R7e), 541.1 mean on R9 (sign-off's port-skew mean) | R4, R8, R7e, R9, `runs/clock_metrics_*.rpt` |
| Register clock-pin slew, TT | at most 60 ps | lane 42.9 ps, recon 24.4 ps, top 43.8 ps | S5, S8 (R9) |
| Static IR drop, DRC, LVS (recon) | 1%, clean | 0.25%; pass | S5 |
| Static IR drop, DRC, LVS (lane) | 1%, clean | 0.80%; pass | S5 |
| Static IR drop (top) | 2% | 0.78% with the committed bumps; LVS passes; DRC not run at `LANE_CIN` 6 | S8b (R9) |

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

From runs R7 to R9 and sign-offs S5 to S7 (`runs/sixth_pass.rst`,
`runs/seventh_pass.rst`):

- The top has no whole sign-off run at `LANE_CIN` 6. Run R9 (commit
  55b9d86) reached a clean detailed route and a clean, kept first ECO
  round (setup -8.3 ps, hold -4.8 ps at FF, 64 slew misses on the
  broadcast's select tree); its second round was dropped for 2.8 ps of
  setup growth, and R9 went to GDS on the first. Sign-off S8 (timing only)
  reads setup -8.3 ps, hold -4.75 ps at FF and 64 slew pins. S8b passed
  placement, macros, grid, power, static drop (0.78%) and LVS on R9; its
  routing check had not ended, and DRC and the function checks have not
  run on R9. On its route the worst setup miss
  is `wgt_valid` into `u_weight_dealer/u_in_gate/u_icg/ENA` (-15.5 ps at
  SS), since the gate is clocked ahead of its registers by its own tree
  and the enable's wire arrives at 161.5 ps of slew; hold misses by up to
  29.1 ps at FF and slew on 111 pins at SS before the ECO stage.
- The ECO stage's resizer stopped with RSZ-0074 on a scratch copy of the
  reconstruction unit at 780 ps (deep setup repair); it has not occurred
  at any level's own period and is not handled.
- Flat timing, the top's scan shift and its gate-level runs are not
  measured at `LANE_CIN` 6.
- B0: the top has no B0 database, and flat timing of the B0 hierarchy is
  not run. The reconstruction unit's B0 sign-off is OPEN on a `tool:` row
  (`signoff/pending`): with no change in either round, signoff refuses to
  compare the B0 database with the A0 one, and `scripts/frozen_check.tcl`
  stands in.
- Mutants that survive are listed in `runs/runs.rst`, section 3.
