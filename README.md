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

The design is not signed off. The first full pass to GDS and the whole
sign-off run are in progress (see Status).

![placed layout](doc/img/placed.png)

## Targets and results

Figures name the run that gave them (see `runs/runs.rst`). Runs after P4
are on commit fa0d8af's placement (P5, identical to P3) with the clock tree
scripts of the run named.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.8888 ns, slack >= 0 | -2.6 ps after global route and repair (placement parasitics +29.9 ps after the tree) | G2, C6 |
| hold at SS and FF | slack >= 0 | -1.1 ps after global route and repair | G2 |
| ring clock | 100 MHz, asynchronous | constrained; early sign-off `sdc` and `constrained` pass | P3 |
| modes | `func`, `shift` at 100 MHz | both constrained; early sign-off passes in both | P3 |
| port budgets | 355, 445, 400 ps; ring 5 ns | in the SDC; early sign-off `sdc` passes; not timed on a routed database yet | P3 |
| clock insertion, skew | <= 350 ps, <= 80 ps | 341 ps and 42 ps at SS, 239 ps and 40 ps at FF, macros counted (placement parasitics) | C6 |
| SLVT share | <= 32% of cells | 3.8% at placement | P5 |
| outline, utilization | 1.6:1, 48% at floorplan | 1.600, 48.13% (core 196.128 x 122.580 um) | P3 |
| pin sides, clock pin | west, east, south; clk at the south-west | held by `scripts/check_flow_settings.tcl` | P5 |
| routing layers | signals M1 to M7 | global route on M2 to M7 with no overflow | G2 |
| static IR drop | <= 3% per rail | 0.95% VDD, 1.63% VSS (estimate: activity 0.5, before the clock tree, 80 slots) | I1 |
| spare cells | >= 2% of instances, within 30 um | 2.65%, farthest point 19.13 um | P3 |
| latency | <= 11 cycles | 7 | P3 |
| throughput | >= 400 Gb/s | 403.91 Gb/s | P3 |
| size | about 51,000 placed cells | 58,167 without taps (56,058 synthesized) | P3 |
| coverage | 90% of lines and branches | 98.9% lines, 98.4% branches | V2 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | P3 |
| scan chains | flushed end to end | 32 chains, 10,804 scan flops, no mismatch; chains restitched by clock leaf pass the flush too | P4 |
| reset | no unknown control output after reset | none in a four-state simulation | X1 |

## Status

The RTL, the testbench and its reference model, the constraints, the flow
to the clock tree and global route, the B0 ECO script with its bench patch,
and the views target are in place. The clock tree meets insertion and skew
at both corners on placement parasitics (C6). Logic checks on the globally
routed database (L1) pass `equiv`, `structure`, `gatesim` and `crossings`;
`rtl` fails because registers that synthesis merges are not paired (see
`signoff/pending`). Detailed routing, GDS and the whole sign-off run are
the next results. What is still missed is listed in `signoff/pending`.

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
