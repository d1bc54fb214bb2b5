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

**Status: not signed off.** The second full pass (run R2) rebuilt every
level from the frozen RTL to routed databases, GDS and, for the partitions,
LEF and Liberty views. Sign-off run S2: the reconstruction unit is
**SIGNOFF PASS**; the lane is OPEN (setup -1.3 ps, hold -4.7 ps, 11 clock
pins at up to 66.8 ps of slew, 4 pins at 325.9 ps of slew). The top's
whole run is SIGNOFF FAIL on static IR drop (2.17% on VDD and 2.36% on VSS
against 2%, over the lanes near the top edge), which is now a row of
`signoff/pending`; its other misses (setup, hold, clocks, slew, one
gate-level run, and the lane's OPEN verdict) were rows already, and DRC,
LVS and routing pass (`runs/runs.rst`, section 1.5). Flat timing of the routed design (run F2): setup -91.8 ps, hold
-35.3 ps.

**RTL freeze** is declared at commit bfcea0b. From there an RTL change needs
a reason from a report, a review or a failing test. The one that run R2
already calls for is `lat_ready` into the latents-out clock-gate enable
(`runs/second_pass.rst`, section 4).

## Targets and measured results

The table below compares the specification's targets with the latest
measurements, from the runs named in `runs/runs.rst` (RTL of commit bfcea0b,
flow of commits bf66d22 and 0d67092). Timing is sign-off's figure (run S2)
unless the flow is named; both use extracted parasitics, propagated clocks,
5% OCV and the SRAMs' 10% derate.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Tile cycles at 32 MACs a lane | at most 640,000 | 571,749 | S2, bench workload run |
| Symbol-to-write latency | at most 9 cycles | 5 | S2, every bench run |
| Lane setup and hold, 0.926 ns | met | setup -1.3 ps (SS), hold -4.7 ps (FF) | S2 |
| Reconstruction unit setup and hold | met | +5.0 ps, +4.5 ps; SIGNOFF PASS | S2 |
| Top setup and hold | met | setup -105.6 ps (SS), hold -22.4 ps (FF) | S2 |
| Flat timing, func | met | setup -91.8 ps (slow), hold -35.3 ps (slow), -24.3 ps (fast) | F2, `runs/flat_timing_926.rpt` |
| SLVT share (lane, recon, top) | at most 28% (plan 24%) | 16.1%, 23.2%, 9.0% | R2, `make metrics-final` |
| Lane utilization, aspect | 52%, 2:1 | 52.2% placed, 57.1% routed; 2:1 | R2 |
| Reconstruction unit utilization | 58% | 59.5% placed, 65.2% routed | R2 |
| Top outline | 2.5:1 | 743.0 x 297.2 um (2.5:1) | R2 |
| Placed cells: lane, recon, top (own) | 48,000, 38,000, 22,000 | 42,310, 34,829, 29,587 | R2 placement |
| Line and branch coverage, every level | at least 90% | 100% (top with two excluded state defaults) | S2 |
| Mutants, every level | 26 of 30, 14 of 20 | lane 30, 18; recon 28, 19; top 30, 19 | S2, M4 (top) |
| Scan chains shift | every chain | 7 chains, 39,815 flops through the top's pins | R2, `make scan-check` |
| Clock latency and spread, slow | measured | lane 315.7 ps mean, 93.1 ps spread; recon 290.7, 34.1; top 791.9, 168.6 | R2, `runs/clock_metrics_*.rpt` |
| Partition registers against the top's mean, slow | measured | 6 to 79 ps early | R2, `runs/clock_metrics_flat.rpt` |
| Static IR drop, DRC, LVS (lane, recon) | met, clean | pass | S2 |
| Static IR drop, DRC, LVS (top) | 2%, clean | IR 2.17% VDD, 2.36% VSS; DRC and LVS pass | S2 |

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

From run R2 (`runs/second_pass.rst`):

- The top misses setup by 105.6 ps at sign-off. On routed wires the
  partitions' registers land 6 to 79 ps ahead of the top's mean, although
  the clock stage had set their pins within 17.5 ps on estimated wires, and
  `ent_idx_ready` passes straight into the reconstruction unit. The pins
  should be set on global-route parasitics.
- `lat_ready` reaches the latents-out clock-gate enable (-99.8 ps at global
  route), as `hyp_valid` did in R1. The change is in the RTL and follows the
  freeze with that record as its reason.
- The top's register tree spreads 168.6 ps at SS; its gated branches are
  balanced coarsely. Hold repair inserted 7,920 buffers after the tree, and
  hold misses by 22.4 ps at FF. 73 pins exceed 320 ps of slew at SS.
- The top's static IR drop is 2.17% (VDD) and 2.36% (VSS) against 2%;
  the bump pattern was not revised for the wider R2 die.
- One of the top's 48 gate-level runs fails (final netlist, reset test,
  random start 3): `hyp_ready` and `wgt_ready` are high at a clock edge
  while `rst_n` is asserted. The RTL and the synthesized netlist pass the
  same test; the cause was not found.
- The lane's last picoseconds (setup, hold, clock-pin slew, 4 slew pins)
  need an ECO stage on the routed database, which the project still lacks:
  an ECO tried in R1 rerouted every net (`runs/eco_trial.rst`). The ECO
  rounds of the 1.12 GHz bin need the same.
- `LANE_CIN` stays 8, although 6 gives the lane count nearest the planned
  24,000 cells (`runs/lane_cin.rst`). All three levels are above their
  planned cell counts (24,000, 19,000 and 11,000); the lane and the
  reconstruction unit are within the specification's limits, and the top's
  29,587 placed cells exceed its 22,000, while its synthesized netlist
  stays under the sign-off bar of 1.5 times that.
- Mutants that survive are listed in `runs/runs.rst`, section 3.
