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

The design is not signed off. R5, the whole flow run again from a clean
clone by `make signoff`, passes every check of its sign-off run but one
(run S10, SIGNOFF FAIL): five clock pins of one leaf read 85.4 ps of slew
at TT against 60 ps, because the route reaches them by a detour. That miss
now stands in `signoff/pending` with its cause. Setup, hold, data slew,
routing, DRC on the windows that the deck ran, LVS, drop and power pass,
and the final netlist is proved equal to the RTL.

![routed layout](doc/img/routed.png)

## Targets and results

Figures name the run that gave them (see `runs/runs.rst`). R5 is the
routed design of commit f839192, built by `make signoff` from a fresh
clone with an empty build folder: placement P8, clock tree C12, global
route G8, a clean detailed route, and the post-route repair stage E3. S10
is the `signoff run signoff/txmac.toml --record` of that command, and
`make final-checks` ran the project's own checks on the same database.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.8888 ns, slack >= 0 | met: +6.8 ps | S10 |
| hold at SS, TT and FF | slack >= 0 | met: +3.8 ps at FF, +9.1 ps at TT, +12.9 ps at SS, in both modes | S10 |
| ring clock | 100 MHz, asynchronous | timed; crossings listed and checked (7 of 7) | S10 |
| modes | `func`, `shift` at 100 MHz | both timed at SS, TT and FF; `sdc`, `constrained`, `exceptions` pass | S10 |
| port budgets | 355, 445, 400 ps; ring 5 ns | met at every corner; port registers within 16.4 ps of the mean arrival | S10 |
| clock insertion, skew | <= 350 ps, <= 80 ps | 325.5 ps and 52.6 ps at SS, 259.5 ps and 42.8 ps at TT, 224.5 ps and 39.7 ps at FF, macros counted | R5 |
| clock slew | 60 ps (sign-off) | not met: 85.4 ps at 5 pins of one leaf at TT | S10 |
| data slew, capacitance | Liberty limits | met | S10 |
| SLVT share | <= 32% of cells | 6.1% | R5 |
| outline, utilization | 1.6:1, 48% at floorplan | 1.600, 48.23% (die 25,766 um2, core 24,041 um2) | R5, S10 |
| pin sides, clock pin | west, east, south; clk at the south-west | held by `scripts/check_flow_settings.tcl` on the final database | R5 |
| routing layers | signals M1 to M7 | signals on M2 to M7 only; `routing` and LVS pass; the DRC deck clean on the 55 of 273 windows that it ran. The repair stage's own route reported 586 markers (E3) | S10, E3 |
| static IR drop | <= 3% per rail | VDD 1.46%, VSS 1.27%, with 2 mW per macro (estimate, typical-only macro model) | S10 |
| power | | 72.4 mW at TT on the workload, 27.8 mW of it in the macros (estimate) | S10 |
| spare cells | >= 2% of instances, within 30 um | 2.23% of 73,611, farthest point 19.13 um | R5 |
| latency | <= 11 cycles | 7 | S10 |
| throughput | >= 400 Gb/s | 403.91 Gb/s | S10 |
| size | about 68,000 placed cells (corrected from 51,000) | 68,834 placed cells routed (61,975 instances at placement; 56,324 synthesized) | R5, P8 |
| coverage | 90% of lines and branches | 98.9% lines, 98.4% branches | S10 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20; the two survivors settled by testbench checks | S10, M1 |
| gate-level bench | every run on both netlists | 20 of 20 | S10 |
| equivalence | final = synthesized = RTL | `equiv` and `rtl` pass; 32 of 10,768 registers of `rtl` rest on random runs (the CRC remainder) | S10 |
| scan chains | flushed end to end | 32 chains, 10,801 flops on the final netlist | R5 |
| reset | no unknown control output after reset | none in a four-state simulation | R5 |

## Status

The RTL was frozen at commit 92e3421. The `rtl` check had called for one
register for each pair that synthesis merges, but runs L3 to L7 showed
that synthesis settings alone answer it: state machines keep their
encoding and three forwarding selects are kept apart (b24c4d4). The one
RTL change since puts the seven tie cells of the register block's
reserved read leg behind a wrapper, like the design's other library cells
(bc937b9). An RTL change needs a reason from a report, a review or a
failing test.

Since R4 the clock leaves are bounded where the tree is built, global
route estimates the merge unit's long nets with the capacitance that
extraction gives them, and spare flops are movable from global route on.
R5 ran with these from a clean clone (`runs/closure_rebuild.rst`). Its
clock check still fails at one leaf whose far sinks the route reaches by
a detour. Hold fell 15 to 27 ps from global route to the routed design,
for a cause not yet traced, and the 740 hold buffers that the repair
stage then added left its route with 586 markers, although `routing`,
`drc` and `lvs` pass. The flow has three changes that no routed run has
used yet: the repair stage splits such a leaf (c912f11), global route
repairs setup with 25 ps of margin (f5aaffa), and the repair stage routes
up to 12 rounds against DRT-1231 (f8e218a). Clock gates cloned at the leaves halved
the hold buffers at global route in trials (C16, G10) and are the next
change. S10's `lock` check was not applicable, because the clone had no
locked reference beside it.

B0 was made on R4 (run B2): 25 spare cells rewired, no
cell added, moved or resized, a clean route, and every layer below M1
identical to A0's. Of B0's sign-off, only the checks that judge a
metal-only change have run (S9: equiv, frozen, structure, placement,
slack, electrical and LVS pass); its bench, DRC, routing, clock, power
and drop checks have not.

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
| `scripts/` | project checks: flow settings and SLVT share, spares, insertion, skew and clock pin slew, hold buffers by class, cells by unit, IR trial and feed points, layout picture |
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
| `make ci` | the test command: `signoff run` of lock, design, bench, mutants and coverage and the four-state reset check, beside the flow through placement; then side by side the flow, SLVT and spare checks, `signoff run --early` on the placed database, and the scan flush. Global placement runs without its timing- and routability-driven passes here. Threads: `CI_FLOW_THREADS` (8) and `CI_CHECK_THREADS` (6) |
| `make signoff` | the whole sign-off from a clean checkout: every stage to GDS with the post-route repair, the views, `signoff run --record` on A0, the own checks on the final database (`make final-checks`), the clock report after the tree, the hold buffer count, the B0 change and `signoff run --record` on B0 |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | one flow stage each, from the saved database of the stage before; `eco` is the post-route repair |
| `make final-checks` | flow settings, SLVT share, insertion and skew, spares, scan flush and four-state check on the final database |
| `make views`, `make views-b0` | hand-off views of A0 and B0 (GDS, LEF, netlists, SPEF and Liberty at SS and FF, SDCs) |
| `make b0` | the B0 RTL and bench patches, B0 netlist, the spare-cell ECO on A0's routed database, B0 GDS and the base-layer XOR |
| `make unit` | the unit benches in `tests/unit/` |
| `make b0-count` | the B0 spare-cell count against the synthesized netlist |
| `make scan-check`, `make xprop` | the scan flush and the four-state reset check alone |
| `make clock-check` | insertion delay, skew and the worst clock pin slew of `clk` at SS, TT and FF on the clock-tree database |
| `make hold-count` | hold buffers by class after the tree and at global route |
| `make ir-sources` | the bump feed points of `signoff/txmac_power.toml` from the floorplan's grid |
| `make picture`, `make picture-routed` | `doc/img/placed.png` and `doc/img/routed.png` |

`make ci` is what continuous integration runs (`.ci/run`).
