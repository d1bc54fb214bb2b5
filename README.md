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

**Status: not signed off.** The design is built at `LANE_CIN = 6` (24
MACs a lane) since commit fbed0fe, the value that the plan's sizing rule
gives. Run R3 rebuilt both partitions to GDS and views and took the top
through placement (29,835 cells, setup -10.7 ps) and the clock tree. Sign-off
run S3: the reconstruction unit is **SIGNOFF PASS**; the lane is SIGNOFF
FAIL on static IR drop (1.69% on VSS against its 1% share), which is now a
row of `signoff/pending`, and open on clock-pin slew and electrical slew,
while its setup and hold pass. The top has not been routed or signed off at
`LANE_CIN` 6; its last whole sign-off (S2) was at 8 (`runs/runs.rst`,
sections 1.5 and 1.6, and `runs/third_pass.rst`).

**RTL freeze** was declared at commit bfcea0b at `LANE_CIN` 8. Commit
fbed0fe changed the RTL for the sizing rule and for the two paths that run
R2 named (the latents-out clock-gate enable and the entropy outputs' reset
gate); the freeze stands again from there.

## Targets and measured results

The table below compares the specification's targets with the latest
measurements at `LANE_CIN = 6` (RTL of commit fbed0fe, bench of d39ade8,
flow of 2a10ff6 and 811e126), from the runs named in `runs/runs.rst`.
Timing is sign-off's figure (run S3) unless the flow is named; both use
extracted parasitics, propagated clocks, 5% OCV and the SRAMs' 10% derate.
The top's rows are still those of run R2 and sign-off S2, at `LANE_CIN` 8.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Tile cycles at 32 MACs a lane | at most 640,000 | 584,187 (778,916 at 24 MACs) | S3, bench workload run |
| Symbol-to-write latency | at most 9 cycles | 5 | S3, every bench run |
| Lane setup and hold, 0.926 ns | met | setup +13.5 ps (SS), hold +0.035 ps | S3 |
| Reconstruction unit setup and hold | met | +9.6 ps, +7.1 ps; SIGNOFF PASS | S3 |
| Top setup and hold (`LANE_CIN` 8) | met | setup -105.6 ps (SS), hold -22.4 ps (FF) | S2 |
| Top placement at `LANE_CIN` 6 | within 5% of the period | setup -10.7 ps | R3 placement |
| Flat timing, func (`LANE_CIN` 8) | met | setup -91.8 ps (slow), hold -35.3 ps (slow), -24.3 ps (fast) | F2, `runs/flat_timing_926.rpt` |
| SLVT share (lane, recon) | at most 28% (plan 24%) | 12.7%, 23.2% | R3, `make metrics-final` |
| Lane utilization, aspect | 52%, 2:1 | 52.5% at the floorplan, 58.2% routed; 165.0 x 82.5 um | R3 |
| Reconstruction unit utilization | 58% | 58.3% at the floorplan, 65.3% routed | R3 |
| Top outline | 2.5:1 | 705.0 x 282.1 um (2.5:1) | R3 |
| Placed cells: lane, recon, top (own) | 48,000, 38,000, 22,000 | 37,100, 34,826, 29,835 | R3 placement |
| Line and branch coverage, every level | at least 90% | 100% (top with two excluded state defaults) | V2, S3 |
| Mutants, every level | 26 of 30, 14 of 20 | lane 30, 19; recon 30, 19; top 30, 18 | S3, M5 |
| Scan chains shift | every chain | lane 6,411 flops, recon 5,101 | R3, `make scan-check` |
| Clock latency and spread, slow | measured | lane 318.4 ps mean, 101.9 ps spread; recon 283.5, 45.8 | R3, `runs/clock_metrics_*.rpt` |
| Static IR drop, DRC, LVS (recon) | 1%, clean | pass | S3 |
| Static IR drop, DRC, LVS (lane) | 1%, clean | IR 1.69% on VSS; DRC and LVS pass | S3 |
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

From runs R3 and S3 (`runs/third_pass.rst`):

- The top has not been routed or signed off at `LANE_CIN` 6. Its clock stage
  read -70.7 ps of setup and -18.4 ps of hold. Flat timing, the top's scan
  shift and its static IR drop with the new grid are unmeasured.
- The lane fails static IR drop on VSS (1.69% against 1%) at a clock-tree
  buffer; the cause was not traced.
- The lane's clock pins reach 120.6 ps of slew at TT (47 pins) and 12 pins
  reach 398.7 ps of slew at SS. The ECO stage repaired both, but its round
  was kept out because incremental routing left 179 spacing violations
  beside gated-clock nets with a non-default rule.
- The 1.12 GHz ECO rounds have not started.
- Mutants that survive are listed in `runs/runs.rst`, section 3.
