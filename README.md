# Galloon-LDEC

Galloon-LDEC is the channel-wise autoregressive latent decoder of a phone
SoC's learned image codec, in ASAP7. It decodes the 128-channel int8 latent
of a 16x16-position tile in four slices of 32 channels: four parameter lanes
(`ldec_lane`, a hardened block placed four times) run the 3x3 convolutions
and the 1x1 heads, the reconstruction unit (`ldec_recon`) quantizes scales,
talks to the entropy decoder and reconstructs each latent, and the top
(`ldec_top`) holds the 12 buffer SRAMs, the sequencer and the register port.
The clock is 1.08 GHz for A0, to be raised to 1.12 GHz by timing ECO rounds.

![ldec_top after routing (run R2)](runs/ldec_top_route.png)

**Status: partitions signed off, top not signed off.** The design is built
at `LANE_CIN = 6` (24 MACs a lane). Run R4 rebuilt every level from
synthesis; sign-off run S4 gives **SIGNOFF PASS** for both partitions,
`ldec_lane` (setup +9.7 ps, hold +7.9 ps, static drop 0.80%) and
`ldec_recon` (setup +12.3 ps, hold +4.7 ps). Their B0 databases at
0.893 ns are SIGNOFF PASS too (run B1). The top was rebuilt on them with
new pins and a clock offset for the reconstruction unit (runs R5 to R7,
`runs/fifth_pass.rst`): its global route reads -9.9 ps of setup and
-18.9 ps of hold at FF (R6). The top has no sign-off at `LANE_CIN` 6. Its
entropy inputs cannot meet hold at the top with the reconstruction unit as
built, which needs an RTL change in that unit (`runs/fifth_pass.rst`,
section 4).

**RTL freeze** was declared at commit bfcea0b at `LANE_CIN` 8 and restated
at fbed0fe. Commits 3408d2f, 0d2fdc8 and ada3ce7 changed the RTL after it
for the three paths that run R3 named: `ent_idx_ready` now reaches four
flops in the reconstruction unit, `rec_valid` leaves the unit without the
`rst_n` gate, and the symbol writer has its own reset register
(`runs/rtl_after_freeze_s5.rst`).

## Targets and measured results

The table below compares the specification's targets with the latest
measurements at `LANE_CIN = 6` (RTL of commit ada3ce7, flow of 3a9798a for
the partitions), from the runs named in `runs/runs.rst`. Timing is
sign-off's figure (run S4) unless the flow is named; both use extracted
parasitics, propagated clocks, 5% OCV and the SRAMs' 10% derate. The top's
sign-off rows are still those of run R2 and sign-off S2, at `LANE_CIN` 8.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Tile cycles at 32 MACs a lane | at most 640,000 | 584,187 (778,916 at 24 MACs) | B10, bench workload run |
| Symbol-to-write latency | at most 9 cycles | 5 | B10, every bench run |
| Lane setup and hold, 0.926 ns | met | setup +9.7 ps (SS), hold +7.9 ps (FF); SIGNOFF PASS | S4 |
| Reconstruction unit setup and hold | met | +12.3 ps, +4.7 ps; SIGNOFF PASS | S4 |
| Top setup and hold (`LANE_CIN` 8) | met | setup -105.6 ps (SS), hold -22.4 ps (FF) | S2 |
| Top placement at `LANE_CIN` 6 | within 5% of the period | setup -10.7 ps | R3 placement |
| Flat timing, func (`LANE_CIN` 8) | met | setup -91.8 ps (slow), hold -35.3 ps (slow), -24.3 ps (fast) | F2, `runs/flat_timing_926.rpt` |
| SLVT share (lane, recon) | at most 28% (plan 24%) | 12.7%, 23.0% | R4, `make metrics-final` |
| Lane utilization, aspect | 52%, 2:1 | 53.4% placed, 58.8% routed; 165.0 x 82.5 um (13,616 um2 against 13,700) | R4, S4 |
| Reconstruction unit utilization | 58% | 59.6% placed, 65.5% routed; 9,318 um2 against 9,400 | R4, S4 |
| Top outline | 2.5:1 | 705.0 x 282.1 um (2.5:1) | R3 |
| Placed cells: lane, recon, top (own) | 48,000, 38,000, 22,000 | 37,100, 34,921, 29,793 | R4 placement |
| Line and branch coverage, every level | at least 90% | 100% (top with two excluded state defaults) | V4, S4 |
| Mutants, every level | 26 of 30, 14 of 20 | lane 30, 19; recon 30, 19; top 30, 18 | S4 (partitions), M7 (top) |
| Scan chains shift | every chain | lane 6,411 flops, recon 5,104 | R4, `make scan-check` |
| Clock latency and spread, slow | measured | lane 320.7 ps mean, 88.7 ps spread; recon 281.9, 45.5 | R4, `runs/clock_metrics_*.rpt` |
| Register clock-pin slew, TT | at most 60 ps | lane 42.9 ps, recon 21.1 ps | S4 |
| Static IR drop, DRC, LVS (recon) | 1%, clean | 0.23%; pass | S4 |
| Static IR drop, DRC, LVS (lane) | 1%, clean | 0.80%; pass | S4 |
| Static IR drop (top, `LANE_CIN` 8) | 2% | 2.17% VDD, 2.36% VSS as built; 1.38%, 1.13% with the new grid and bumps (`signoff --only ir`) | S2, `runs/third_pass.rst` |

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

From runs R4, S4 and B1 (`runs/fourth_pass.rst`, `runs/b0_rounds.rst`):

- The top is not routed or signed off at `LANE_CIN` 6. At global route
  (run R4c) it reads -87.0 ps of setup (input paths from `hyp_valid` and
  `lat_ready`) and -23.4 ps of hold at FF. Its
  rows in `signoff/pending` still give sign-off S2's figures at
  `LANE_CIN` 8. Flat timing, the top's scan shift, gate-level runs and
  static IR drop are unmeasured at `LANE_CIN` 6.
- The top's clock stage and global route were run again with the committed
  tree script (run R4c): setup -87.0 ps and hold -23.4 ps at global route.
  The `clk` pin move that the tree record proposes (about 64 ps less
  latency on estimated wires) is not applied.
- One north reset register gates both `hyp_ready` and `wgt_ready`, whose
  pins lie about 350 um apart (top placement -52.2 ps).
- B0 (0.893 ns): the reconstruction unit and the lane are SIGNOFF PASS
  after their rounds (run B1, `runs/b0_rounds.rst`); the top has no B0
  database, and flat timing of the B0 hierarchy is not run.
- Mutants that survive are listed in `runs/runs.rst`, section 3.
