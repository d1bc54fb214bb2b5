# Galloon-LDEC

Galloon-LDEC is the channel-wise autoregressive latent decoder of a phone
SoC's learned image codec, in ASAP7. It decodes the 128-channel int8 latent
of a 16x16-position tile in four slices of 32 channels: four parameter lanes
(`ldec_lane`, a hardened block placed four times) run the 3x3 convolutions
and the 1x1 heads, the reconstruction unit (`ldec_recon`) quantizes scales,
talks to the entropy decoder and reconstructs each latent, and the top
(`ldec_top`) holds the 12 buffer SRAMs, the sequencer and the register port.
The clock is 1.08 GHz for A0, to be raised to 1.12 GHz by timing ECO rounds.

![ldec_top after placement](runs/ldec_top_place.png)

**Status: not signed off.** The design is at the trial-netlist stage: full
RTL, bench, constraints and every level placed at 0.926 ns. Clock trees,
routing, GDS and the full `signoff` runs are the next work; every check that
needs them is listed in `signoff/pending`.

## Targets and measured results

The table below compares the specification's targets with the latest
measurements. Placement figures are at the slow corner with ideal clocks,
5% OCV and the SRAMs' 10% derate, from the runs named in `runs/runs.rst` (run P4 for placement, B3 for the
bench), on the commit that carries this table.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Tile cycles at 32 MACs a lane | at most 640,000 | 571,750 | B3, workload run |
| Symbol-to-write latency | at most 9 cycles | 5 | B3, every run |
| Lane WNS at placement, 0.926 ns | no worse than -46 ps | -6.2 ps | P4 |
| Reconstruction unit WNS at placement | no worse than -46 ps | +23.3 ps | P4 |
| Top WNS at placement | no worse than -46 ps | -22.0 ps | P4 |
| SLVT share (lane, recon, top) | at most 28% (plan 24%) | 11.9%, 27.2%, 13.3% | P4, `make metrics` |
| Lane utilization, aspect | 52%, 2:1 | 53.4%, 2:1 | P4, `make check-floorplan` |
| Reconstruction unit utilization | 58% | 59.0% | P4 |
| Top outline | 2.5:1 | 736.1 x 294.4 um (2.5:1) | P4 |
| Placed cells: lane, recon, top (own) | 48,000, 38,000, 22,000 | 41,872, 34,214, 28,582 | P4 |
| Setup and hold, every mode and corner | met | not run | needs routing |
| Static IR drop (top 2%, blocks 1%) | met | not run | needs routing |
| DRC, LVS | clean | not run | needs GDS |

## Tools

The project needs, as installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`,
synthesis only), Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
GNU make and Python 3 with NumPy. `.ci/run` installs the Debian packages that
it uses.

## Use

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it; about 20 minutes) |
| `make place` | synthesis, floorplan, power grid and placement of every level |
| `make abstract` | LEF and Liberty views of the placed lane and reconstruction unit |
| `make check-floorplan`, `make metrics` | floorplan targets, SLVT share and utilization |
| `make bench` | the top-level bench under `signoff` |
| `make model`, `make cases` | the reference model's self-test and the test cases |
| `make reset-x` | four-state reset simulation in Icarus |

`build/` holds every result and can be a link to a cache folder. Stages
rerun when the content of their inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, constraints derivation, design review |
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

- `LANE_CIN` stays 8, although 6 gives the lane count nearest the planned
  24,000 cells (`runs/lane_cin.rst`).
- All three levels are well above their planned cell counts (24,000, 19,000
  and 11,000). The lane and the reconstruction unit are within the
  specification's limits; the top's 28,582 placed cells exceed its 22,000,
  while its synthesized netlist stays under the sign-off bar of 1.5 times
  that.
- The reconstruction unit's SLVT share (27.4%) is above the plan's 24%,
  which leaves little room for the 1.12 GHz ECO.
- The top misses by 22 ps at placement on `hyp_valid`, which enters logic
  before its first flop.
- Two mutants survive (`runs/runs.rst`, section 3).
- No clock tree, routing, GDS, IR or full sign-off run yet; the scan chains
  are swapped in but not stitched.
