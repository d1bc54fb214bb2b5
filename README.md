# Galloon-LDEC

Galloon-LDEC is the channel-wise autoregressive latent decoder of a phone
SoC's learned image codec, in ASAP7. It decodes the 128-channel int8 latent
of a 16x16-position tile in four slices of 32 channels: four parameter lanes
(`ldec_lane`, a hardened block placed four times) run the 3x3 convolutions
and the 1x1 heads, the reconstruction unit (`ldec_recon`) quantizes scales,
talks to the entropy decoder and reconstructs each latent, and the top
(`ldec_top`) holds the 12 buffer SRAMs, the sequencer and the register port.
The clock is 1.08 GHz for A0, to be raised to 1.12 GHz by timing ECO rounds.

![ldec_top after routing (run R1)](runs/ldec_top_route.png)

**Status: not signed off.** The first full pass (run R1) has taken the
lane and the reconstruction unit from RTL to routed databases, GDS and
timing views, and both have had a whole `signoff` run, whose verdict is
OPEN. The top is built on their routed views and is routed to GDS too
(setup -96.1 ps, hold -104.7 ps). The flat timing run (F1) is recorded in
`runs/runs.rst`. The top's whole sign-off run had not finished its DRC,
routing, IR, clock and constraint checks when this was committed; the misses
it had reported (setup, hold, slew, port buffers, gate-level simulation) are
rows of `signoff/pending`. Every miss stands in `signoff/pending` with its figure
and cause. RTL freeze is not declared: the runs call for RTL changes that are
not made yet (see Open items).

## Targets and measured results

The table below compares the specification's targets with the latest
measurements, from the runs named in `runs/runs.rst` (flow of commit
392a80e, RTL of commit 19dc3f1). Timing is the flow's figure on extracted
parasitics with propagated clocks, 5% OCV and the SRAMs' 10% derate, unless
sign-off is named.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Tile cycles at 32 MACs a lane | at most 640,000 | 571,750 | B4, workload run |
| Symbol-to-write latency | at most 9 cycles | 5 | B4, every run |
| Lane setup, slow, 0.926 ns | met | -53.8 ps | R1 final |
| Lane hold, fast | met | -17.5 ps | R1 final |
| Reconstruction unit setup, slow | met | +0.7 ps flow, -3.3 ps sign-off | R1 final, sign-off |
| Reconstruction unit hold, fast | met | +6.0 ps | R1 final |
| Top setup and hold | met | setup -96.1 ps (slow), hold -104.7 ps (slow) and -97.4 ps (fast) | R1 top final (`runs/first_route.rst`) |
| Flat timing, func | met | setup -227.8 ps (slow), hold -155.9 ps (slow), -119.0 ps (fast) | F1, `runs/flat_timing_926.rpt` |
| SLVT share (lane, recon) | at most 28% (plan 24%) | 11.5%, 23.2% | R1, `make metrics-final` |
| Lane utilization, aspect | 52%, 2:1 | 53.4% placed, 57.9% routed; 2:1 | R1 |
| Reconstruction unit utilization | 58% | 59.1% placed, 65.1% routed | R1 |
| Top outline | 2.5:1 | 736.1 x 294.4 um (2.5:1) | R1 |
| Placed cells: lane, recon, top (own) | 48,000, 38,000, 22,000 | 41,893, 34,256, 28,586 | R1 placement |
| Line and branch coverage, every level | at least 90% | 100% (top with two excluded state defaults) | V1 |
| Mutants, every level | 26 of 30, 14 of 20 | lane 30, 18; recon 30, 19; top 30, 19 | M3 |
| Scan chains shift | every chain | lane and recon pass on the routed netlist | R1 |
| Clock latency and skew, lane | measured | 309 ps mean, 101 ps spread (slow) | R1, `runs/clock_metrics_ldec_lane.rpt` |
| Clock latency and skew, recon | measured | 283 ps mean, 39 ps spread (slow) | R1, `runs/clock_metrics_ldec_recon.rpt` |
| Static IR drop (top 2%, blocks 1%) | met | see `runs/signoff.csv` | R1 sign-off |
| DRC, LVS (lane, recon) | clean | pass | R1 sign-off |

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

RTL changes that the R1 runs call for, not yet made:

- Every module's assertions must wait for a first reset. Gate-level
  simulation starts from random and all-ones states, and the assertion in
  `ldec_hyp_loader` fires before reset at both partitions. The change passes
  the RTL bench but renames the synthesized netlist's nets, so it lands with
  the next pass of every stage.
- The lane's operand registers drive whole MAC columns from x1 scan flops;
  the lane misses setup by 53.8 ps (`runs/first_route.rst`).
- `hyp_valid` reaches the hyperprior loader's clock-gate enable through
  logic and a long wire; it decides the top's worst setup path. It should be
  registered at the pin.

Flow items:

- No port buffering: sign-off's `port_buffers` fails at each partition. An
  ECO on the routed database was tried and withdrawn (`runs/eco_trial.rst`);
  the buffers move ahead of global placement.
- Clock-pin slew: 162 ps on a gated lane branch (limit 60), 60.7 ps on one
  reconstruction-unit pin.
- Hold at the lane (-17.5 ps at FF) and electrical slew (43 pins) after the
  second global route, which no repair follows.
- The top misses setup by 96.1 ps and hold by 104.7 ps after routing, and
  flat timing misses setup by 227.8 ps (a scan input, timed at 10% of the
  period in mode `func`) and hold by 155.9 ps.
- The top skips hold repair on global-route parasitics, which did not finish
  an iteration in 15 minutes.
- The top's clock tree puts the lanes' registers 45 to 84 ps ahead of the
  top's mean, because the tree builder balances against the views' longest
  clock path (326 ps) rather than their mean (240 ps).

Earlier items:

- `LANE_CIN` stays 8, although 6 gives the lane count nearest the planned
  24,000 cells (`runs/lane_cin.rst`).
- All three levels are well above their planned cell counts (24,000, 19,000
  and 11,000). The lane and the reconstruction unit are within the
  specification's limits; the top's 28,586 placed cells exceed its 22,000,
  while its synthesized netlist stays under the sign-off bar of 1.5 times
  that.
- Four mutants survive (`runs/runs.rst`, section 3).
- The ECO rounds of the 1.12 GHz bin need an incremental route that works on
  the routed databases, which was not found.
