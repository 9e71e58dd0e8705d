# Kirkham-TXMAC

Kirkham-TXMAC (`txmac`) is a channelized 400G Ethernet transmit MAC for one
port group of the switch, built in ASAP7 at 1.125 GHz. A calendar of
`CAL_SLOTS` slots names one of 64 channels each cycle and fetches a segment
of up to 64 bytes from the packet buffer. The channel's context (CRC
remainder, up to 63 residue bytes, deficit idle count and frame state) is
read from nine 64x64 register-file macros, updated in a one-cycle loop, and
written back. Each cycle at most one 64-byte word with per-byte control goes
to the PCS. Four more macros hold 64-bit statistics counters, read over a
daisy-chained register ring on its own 100 MHz clock.

The design is not signed off. The first full pass reached GDS (run R2),
and the whole sign-off run on it (S6, after S3 to S5 had found the scan
port names and the macro power model at fault) ends in SIGNOFF OPEN: 24
checks pass, and `rtl`, `slack`, `clocks` and `electrical` fail only on
items that `signoff/pending` lists with their figures and causes.

![routed layout](doc/img/routed.png)

## Targets and results

Figures name the run that gave them (see `runs/runs.rst`). R2 is the
routed design: the placement of P5, the clock tree of C6, global route G2
and a clean detailed route. S3 is `signoff run signoff/txmac.toml` on R2,
S4 repeats its layout and timing checks after the scan port buffers
were renamed, S5 repeats power and drop with the macros at the
specification's 2 mW each, and S6 is the whole run again on that
configuration, with the same figures.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.8888 ns, slack >= 0 | not met: -10.5 ps at 6 endpoints of the CRC loop | S4 |
| hold at SS and FF | slack >= 0 | not met: -2.8 ps at one endpoint in `func` at FF; -41.3 ps at 16 scan inputs in `shift` | S4 |
| ring clock | 100 MHz, asynchronous | timed; crossings listed and checked (7 of 7) | S3 |
| modes | `func`, `shift` at 100 MHz | both timed at SS, TT and FF; `sdc`, `constrained`, `exceptions` pass | S3 |
| port budgets | 355, 445, 400 ps; ring 5 ns | met at every corner; port registers within 25.8 ps of the mean arrival | S3 |
| clock insertion, skew | <= 350 ps, <= 80 ps | 329 ps and 48 ps at SS, 236 ps and 52 ps at FF, macros counted | R2 |
| clock slew | 60 ps (sign-off) | not met: 65.6 ps at 6 pins at TT | S4 |
| SLVT share | <= 32% of cells | 5.4% | R2 |
| outline, utilization | 1.6:1, 48% at floorplan | 1.600, 48.13% (core 196.128 x 122.580 um); 52.4% routed | P3, S3 |
| pin sides, clock pin | west, east, south; clk at the south-west | held by `scripts/check_flow_settings.tcl` on the final database | R2 |
| routing layers | signals M1 to M7 | signals on M2 to M7 only; router and LVS clean; the DRC deck clean on the 55 of 273 windows that it ran | S3 |
| static IR drop | <= 3% per rail | VDD 1.45%, VSS 1.37%, with 2 mW per macro (estimate, typical-only macro model) | S5 |
| power | | 70.1 mW at TT on the workload, 27.8 mW of it in the macros (estimate) | S5 |
| spare cells | >= 2% of instances, within 30 um | 2.26% of 72,922, farthest point 19.13 um | R2 |
| latency | <= 11 cycles | 7 | S3 |
| throughput | >= 400 Gb/s | 403.91 Gb/s | S3 |
| size | about 51,000 placed cells | 69,130 placed cells routed (58,167 at placement; 56,045 synthesized) | S3 |
| coverage | 90% of lines and branches | 98.9% lines, 98.4% branches | S3 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | S3 |
| gate-level bench | every run on both netlists | 20 of 20 | S3 |
| equivalence | final = synthesized = RTL | `equiv` passes; `rtl` fails on merged register pairs | S3 |
| scan chains | flushed end to end | 32 chains, 10,804 scan flops, on the final netlist | R2 |
| reset | no unknown control output after reset | none in a four-state simulation | R2 |

## Status

The RTL, the testbench and its reference model, the constraints, the flow
to GDS, the B0 ECO script with its bench patch, and the views target are
in place. The RTL has not changed since commit 92e3421, but it is not
frozen yet, because the `rtl` check calls for one more change: one
register for each pair that synthesis merges. The freeze follows that
change and the pass that proves it. The next work is that change, a scripted
repair stage on the routed database for the setup, hold and slew misses,
hold repair of the scan inputs in the flow, and then B0, whose ECO stopped
in detailed routing on the routed A0 (DRT-1231).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `txmac` |
| `models/` | behavioural model of the `fakeregfile_64x64` macro with its LEF's pins |
| `tb/` | self-checking testbench and reference model |
| `tests/unit/` | unit benches of the merge, context, calendar, statistics and ring units |
| `tests/analysis/` | the residue bound search behind the pacing contract |
| `tests/cases/` | inputs that the project's own checks are seen to fail on |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and the floorplan, macro, pin, grid, scan and spare-cell hooks |
| `scripts/` | project checks: flow settings and SLVT share, spares, insertion and skew, IR trial and feed points, layout picture |
| `eco/b0/` | the metal-only B0 change: RTL and bench patches, spare-cell gate lists, the ECO script, the B0 netlist and the base-layer XOR |
| `signoff/` | sign-off configuration; `txmac.limits.toml` is the locked specification |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout (for the
layout picture only), Python 3, Tcl and GNU make. Nothing else is
installed by the project. The `build/` folder holds every product and is
never committed.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run` of lock, design, bench, mutants and coverage; the four-state reset check; the flow through placement with the flow, SLVT and spare checks; `signoff run --early` on the placed database; the scan flush |
| `make signoff` | the whole sign-off from a clean checkout: every stage to GDS, the views, `signoff run` on A0, the own checks on the final database (`make final-checks`), the B0 change and `signoff run` on B0 |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | one flow stage each, from the saved database of the stage before |
| `make final-checks` | flow settings, SLVT share, insertion and skew, spares, scan flush and four-state check on the final database |
| `make views`, `make views-b0` | hand-off views of A0 and B0 (GDS, LEF, netlists, SPEF and Liberty at SS and FF, SDCs) |
| `make b0` | the B0 RTL and bench patches, B0 netlist, the spare-cell ECO on A0's routed database, B0 GDS and the base-layer XOR |
| `make unit` | the unit benches in `tests/unit/` |
| `make b0-count` | the B0 spare-cell count against the synthesized netlist |
| `make scan-check`, `make xprop` | the scan flush and the four-state reset check alone |
| `make clock-check` | insertion delay and skew of `clk` at both corners on the clock-tree database |
| `make ir-sources` | the bump feed points of `signoff/txmac_power.toml` from the floorplan's grid |
| `make picture`, `make picture-routed` | `doc/img/placed.png` and `doc/img/routed.png` |

`make ci` is what continuous integration runs (`.ci/run`).
