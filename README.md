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

Release 1.0's A0 and B0 are signed off. R6, the whole flow run again from a clean
clone of b44e6fa by `make signoff`, gave SIGNOFF PASS for A0 in run S12
at commit d3d1549, with every check of `signoff/txmac.toml` run on both
modes and every corner, and the project's own checks on the same database
pass. The same command made B0 on R6 by rewiring 25 spare cells in metal
(B3), and its sign-off run S13 gave SIGNOFF PASS, with every layer below
M1 identical to A0's. With the release bars (`signoff run --release`)
on the same build, A0 and B0 pass as well (S15, S16).

Release 1.0 is commit ae7bdda. Its fresh clone, with an empty build
folder (R8), rebuilt A0's and B0's final netlists and DEF equal to R6's
and B3's byte for byte, the own checks passed, and with the release bars
A0 and B0 gave SIGNOFF PASS (S19, S20) with the figures below. Its
`make release` target stopped at the sign-off runs, because the command
refuses `--record` beside `--release`. The release bars were therefore
run by hand on the same build, and the target has been put right since
(bf83b2b). See `runs/release.rst`.

Release 1.1 is commit 132e584: leaf clock gates, with the RTL, the bench,
the outline, the pins and every target of the statement of work
unchanged. `make release` from a fresh clone of it, with an empty build
folder and an empty HOME and no step run by hand (R11, 2 h 24 min), gave
SIGNOFF PASS for A0 and B0 in their recorded runs (S25, S27) and with the
release bars (S26, S28). Against 1.0, A0 has 4,411 hold buffers in the
final design instead of 9,699 (K1), 64,743 placed cells instead of
69,885, and draws 70.64 mW on the workload (S25) instead of 72.4 mW
(S12), both estimates on the macros' typical-only model. See `runs/release_1_1.rst`.

Release 1.2 is commit 5481382: the speed grade `txmac_1g25` beside 1.1's
A0 and B0, which stay as released. The grade is B0's function at 1.25 GHz
(0.8 ns) in 1.1's die, rows and pins, with the residue count and shift
carried in 8-byte units (`grade/1g25/`). Its one routed attempt R12 met
0.8 ns at +22.1 ps. The grade's RTL is proved equal to B0's at the merge
unit and context store under a proved invariant (Q1, Q2, Q3) and runs in
lockstep with it on every bench test (W1). `make release` from a fresh
clone of 5481382, with an empty build folder and an empty HOME and no
step run by hand (R16, 3 h 25 min), gave SIGNOFF PASS for A0, B0 and the
grade in their recorded runs (S39, S41, S43) and with the release bars
(S40, S42, S44). It rebuilt A0 to R11's databases and the grade to R12's
byte for byte, B0 to R14's, and views equal to the committed ones, and
every figure in the table below came out the same. The release runs
before it: R14 (0732bea) failed A0's and B0's `rebuilt`, since their
timing views had no make rule (fixed in 59c7e0a), and R15 was stopped by
the machine's shutdown. See `runs/release_1_2.rst` and
`runs/grade_1g25.rst`.

The head mends three faults of the RTL that releases 1.0 to 1.2 share.
Its A0 (R17, S50), B0 (B6, S53) and grade (R17 with the repair stage
E9, S54) are signed off (see Status).

![routed layout](doc/img/routed_r17.png)

## Targets and results

Figures name the run that gave them (see `runs/runs.rst`). R17 is the
layout of the head's RTL by `make signoff` at 4c2e9cc, with the grade's
branch from 02e37df and the repair stage's last steps and the tail run
by hand (`runs/mends.rst`). S50 is the recorded sign-off run of its A0,
S53 the recorded run of B0, the change B6 on R17's A0, and S54 the
recorded run of the grade, whose repair stage E9 ran on R17's grade
route RG17 (see Status). The releases' figures are in `runs/release_targets.rst`.

| target | limit | A0 (R17) | B0 (B6) | grade `txmac_1g25` (R17, E9) |
|---|---|---|---|---|
| core clock, setup at SS with OCV | 0.8888 ns, slack >= 0 | met: +16.7 ps (S50) | +16.6 ps (S53) | 0.8000 ns: +12.2 ps (S54) |
| hold at SS, TT and FF | slack >= 0 | +13.2, +8.6, +3.0 ps, both modes (S50) | +12.9, +9.6, +3.1 ps (S53) | +20.4, +12.0, +3.5 ps, both modes (S54) |
| ring clock | 100 MHz, asynchronous | timed; crossings 7 of 7 (S50) | crossings 7 of 7 (S53) | crossings 7 of 7 (S54) |
| modes | `func`, `shift` at 100 MHz | both timed at SS, TT, FF; `sdc`, `constrained`, `exceptions` pass (S50) | the same (S53) | the same (S54) |
| port budgets | 355, 445, 400 ps; ring 5 ns | met; port registers within 20.1 ps of the mean arrival (S50) | met; 20.4 ps (S53) | the same delays, met; 25.6 ps, at most 40 ps at 0.8 ns (S54) |
| clock insertion, skew | <= 350 ps, <= 80 ps | 313.3/75.5 ps SS, 254.8/64.0 TT, 225.4/59.0 FF, macros counted (R17) | tree unchanged (`frozen`, S53) | 309.8/66.5 ps SS, 244.8/49.7 TT, 212.9/43.1 FF, macros counted (E9) |
| clock slew | 60 ps (sign-off) | 39.4 ps at TT (S50) | 39.4 ps (S53) | 51.6 ps at TT (S54) |
| data slew, capacitance | Liberty limits | met, `electrical` on the routed design (S50) | met (S53) | met (S54) |
| SLVT share | <= 32% of cells | 8.7% (R17) | no cell changed (S53) | 7.3% (E9) |
| outline, utilization | 1.6:1, 48% at floorplan | 1.600, 48.1%; die 25,986 um2, core 24,254 um2 (R17, S50); 1,228 pin positions differ from the releases' abstract | unchanged (S53) | 1.1's outline and pins, equal in `make grade-pins` (E9); 46.5% at floorplan (R17) |
| pin sides, clock pin | west, east, south; clk at the south-west | `scripts/check_flow_settings.tcl` on the final database (R17) | unchanged (S53) | as 1.1 (E9) |
| routing layers | signals M1 to M7 | M2 to M7; `routing`, LVS pass; DRC clean on the 55 of 273 windows run; route clean (S50, D1) | the same; ECO route clean (S53, B6) | the same; route clean after every signal net was routed again (S54, E9) |
| static IR drop | <= 3% per rail | VDD 1.28%, VSS 1.50% (S50, estimate) | 1.28%, 1.50% (S53, estimate) | VDD 1.58%, VSS 1.63% (S54, estimate) |
| power | below 72.4 mW for 1.1 | 71.32 mW, 27.8 in the macros, 11.0 in the clock network (S50, estimate) | 71.23 mW (S53, estimate) | 75.49 mW, 30.7 in the macros, 11.6 in the clock network (S54, estimate) |
| spare cells | >= 2%, within 30 um | 2.39% of 68,895, 19.56 um (R17) | 1 + 24 used, at most 30 each (B6) | 2.55% of 64,559, 19.13 um (E9) |
| latency | <= 11 cycles | 7 (S50) | 7 (S53) | 7 (S54) |
| throughput | >= 400 Gb/s | 403.91 Gb/s (S50) | 403.89 Gb/s (S53) | 404.31 Gb/s, bench at 0.8 ns (S54) |
| size | about 68,000 placed cells; 1.1 at most 66,000 | 65,092 (S50) | 65,092, none added, moved or resized (S53) | 60,767 (S54) |
| hold buffers | 1.1 at most 5,500 | 3,981 (K10) | 3,981, as A0 (K11) | 4,162 (K12) |
| coverage | 90% of lines and branches | 97.8%, 96.5% (S50) | 97.8%, 96.5% (S53) | 97.8%, 96.5% (S54) |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (S50); 19 of 20 with the timed reads of `counter_read_busy` (M4, S55) | 28 of 30, 19 of 20 (S53) | 28 of 30, 19 of 20 on B0's bench (S54) |
| gate-level bench | every run on both netlists | 24 of 24 (S50) | 24 of 24 (S53) | 24 of 24 (S54) |
| equivalence | final = synthesized = RTL | `equiv`, `rtl` pass; 32 of 10,879 registers rest on random runs (S50) | pass against B0's RTL (S53) | `equiv`, `rtl` pass; 32 of 10,692 registers rest on random runs (S54) |
| scan chains | flushed end to end | 32 chains (R17) | 32 chains on B0's final netlist (B6) | 32 chains on the grade's final netlist (E9) |
| reset | no unknown control output after reset | none, four-state (R17) | none on B0's RTL (B6) | none on the grade's RTL (E9) |

## Status

The head's RTL mends three faults that releases 1.0 to 1.2 have in A0,
B0 and the grade alike: a ring request in the first cycles after a short
ring reset was lost, a channel left in DROP read open for ever, and a
counter read could wait without bound under traffic (073530b, 3ab8994).
The bench has a test for each that fails on 1.2's RTL (runs N1, S48,
S49), and `counter_read_busy` also times reads against the update
priority of counter reads (M4). R17 laid out A0 and the grade of the
mended RTL from an empty build folder, and B0 is the metal-only change
B6 on R17's A0.

A0 routed clean but 24.8 ps short of setup at SS on its extracted wires,
and the repair stage gained two steps: a Vt step (`flow/eco_vt.tcl`)
that takes the logic cells of the paths under its margin from LVT to
SLVT on the extracted wires, and a step that routes the nets named in
the router's violations again (`flow/eco_drc.tcl`). On A0 these ran by
hand on the repair stage's database (D1, Y2), so the repair stage has
not been run whole with both steps on A0. Run whole at the head (E10),
it followed E6 line by line up to the DRC step, where it was stopped, so
a rebuild of A0 at the head may differ from R17's from that step on. P14 rebuilt A0's
placement at the head equal to R17's. S50, A0's recorded run, gave
SIGNOFF PASS with 29 checks, and S55 repeated it on the same database
with the head's bench (the timed reads of `counter_read_busy`): SIGNOFF
PASS, 29 checks, every figure of `runs/signoff.csv` as S50's, and 19 of
20 control mutants caught.

The grade routed clean (RG17). Its repair stage added 371 cells on the
extracted wires, and its route among the wires that the stage keeps left
729 violations that neither the router's later iterations nor three
rounds of routing the named nets again cleared (E8). With
`TXMAC_ECO_REROUTE=all` (bd0edc4, the grade's setting) the stage routes
every signal net again from its guides: E9 routed clean and met +12.2 ps
of setup at SS and +3.5 ps of hold at FF on the extracted wires. S54,
the grade's recorded run on E9's final database with its views committed
first, gave SIGNOFF PASS with 29 checks, `rebuilt` among them, and
`make grade-pins` found its outline and 1,258 pins equal to 1.1's.

B0 is the change B6 on R17's A0: 1 + 24 spare cells rewired, a clean
route, every layer below M1 identical to A0's, and its recorded run S53
gave SIGNOFF PASS with 30 checks, `frozen` and `rebuilt` among them.

The die grew to 203.904 by 127.44 um with the larger RTL, and the pins
moved with it, so the head's A0 and B0 are not drop-in replacements for
a release's in a chip that has placed one. The grade keeps release 1.1's
outline and pins. `doc/img/routed_r17.png` is R17's routed A0, and
`doc/img/routed_1g25_r17.png` the grade after E9. The committed views
are R17's (A0), B6's (B0) and E9's (the grade).

The RTL was frozen at commit 92e3421. The `rtl` check had called for one
register for each pair that synthesis merges, but runs L3 to L7 showed
that synthesis settings alone answer it: state machines keep their
encoding and three forwarding selects are kept apart (b24c4d4). The RTL
changes since put the seven tie cells of the register block's reserved
read leg behind a wrapper (bc937b9) and make the three mends above. An
RTL change needs a reason from a report, a review or a failing test.

Since R4 the clock leaves are bounded where the tree is built, global
route estimates the merge unit's long nets with the capacitance that
extraction gives them and repairs setup with a 25 ps margin, spare flops
are movable from global route on, and the repair stage splits a clock
leaf that the route reaches by a detour. R6 ran with all of these from a
clean clone (`runs/closure_rebuild.rst`). Routing cost it 5 ps of setup
against global route, the repair stage added 799 hold buffers and routed
them clean, and every clock pin reads at most 40.4 ps of slew at TT.
The worst hold slack still falls between global route and the routed
design (from +16.2 to -13.4 ps at SS and from +6.8 to -10.2 ps at FF),
which run T1 traced to the estimate's scatter over the many endpoints
that repair leaves at its margin.

Release 1.1 is made (132e584). Its option, clock gates cloned at the
leaves (`TXMAC_LEAF_GATES`), is on by default, so `make signoff` and
`make release` build 1.1's design; `TXMAC_LEAF_GATES=0` builds 1.0's.
The option was reworked at the cause of each finding of the design
review's DR-13 to DR-16 and judged on 1.0's placement
(`runs/release_1_1.rst`): the calendar pages and the statistics gates
stay whole, the merge unit's eight pipeline gates become 777 clones, the
first stage's clones are clocked one step before the mean arrival, and
the macros are balanced against their write registers at both corners.
At global route (G16) it had 3,814 hold buffers against 1.0's 8,900
(G13), the input port class at 1,639 against 1,829, 67,933 instances
against 72,871, setup +25.2 ps and no overflow. G16 was routed by the
flow's own stages in the routed trial R9, and the release run R11 rebuilt
it byte for byte from a fresh clone and signed off both revisions (S25 to
S28). B0 on 1.1's A0 rewired 1 + 24 spare cells (7 flops on ungated
`clk` leaves, chain 9), with no cell added, moved or resized, a clean
route, every layer below M1 identical to A0's, and the scan flush of its
final netlist passing (R11). Setup is 1.2 ps under 1.0's (+20.8 against
+22.0 ps) and hold at FF 0.4 ps over it (+6.3 against +5.9 ps); skew at
the slow corner rose from 52.3 to 71.0 ps (limit 80), because the macros
lead their write registers and the clones under the region trees are the
latest sinks. The input port class grew in the repair stage from 1,639 to
1,976 hold buffers, where 1.0's grew from 1,829 to 2,291. The repair
stage's hold repair adds them, 313 of the 369 on chains from input ports
on `pb_rsp_data`, and the worst clock pin slew of 51.4 ps at TT is on a
20-load leaf of the statistics unit's low gate, driven by a BUFx16f over
32.9 by 12.7 um (R13, `runs/grade_1g25.rst`). A0 rebuilt at the head
(R13) wrote R11's databases to the byte.

The DRC deck runs on 55 of the die's 273 windows in each sign-off run.

In release 1.0, B0 was made on R6 by the same command (run B3): 25 spare cells rewired,
no cell added, moved or resized, a clean route, and every layer below M1
identical to A0's. Its whole sign-off run S13 passed, the scan flush of
its final netlist passed (F2), and the four-state check passes on its RTL
(X2). S16 ran every check of B0 with its committed views under
`[[rebuilt]]`. Its bench fails 7 of its 10 runs on A0's RTL (B4), so both changes
show. After the release commit, `skip_close` of B0's bench gained three
closes that start a tail at index 102 of the residue, which kill the one
mutant that B0 had left beyond A0's two (M3, S18).

## Releases

| release | commit | how it is built | state |
|---|---|---|---|
| 1.0 | ae7bdda | a fresh clone of the commit with an empty build folder; `make release` there stops at the sign-off runs, since it passes `--record` beside `--release`, so run `signoff run signoff/txmac.toml --release` and `signoff run signoff/txmac_b0.toml --release` after it, as R8 did (`runs/release.rst`) | signed off: S19 (A0), S20 (B0) |
| head | main | `make signoff` from a clean checkout with an empty build folder builds A0, B0 and the grade of the mended RTL and signs off all three. It has not been run whole at the head: R17 ran it at 4c2e9cc, and the repair stage's last steps, B0's change and the grade's repair stage (E9) and tail were run by hand (`runs/mends.rst`). `TXMAC_LEAF_GATES=0` builds the mended RTL without release 1.1's leaf clock gates, which is not release 1.0 | A0 signed off (S50, S55), B0 signed off (S53), grade signed off (S54) |
| 1.2 (grade `txmac_1g25` beside 1.1's A0 and B0) | 5481382 | a fresh clone of the commit with an empty build folder and an empty HOME, then `make release`, which builds A0, B0 and the grade and signs off all three; the committed views of A0, B0 and the grade that the `rebuilt` checks compare are rebuilt equal | signed off: S39 and S40 (A0), S41 and S42 (B0), S43 and S44 (grade), in the release run R16 (`runs/release_1_2.rst`) |
| 1.1 | 132e584 | a fresh clone of the commit with an empty build folder and an empty HOME, then `make release`, with `TXMAC_LEAF_GATES` at its default of 1; the committed views of A0 and B0 that its `rebuilt` checks compare are R9's and B5's, which R11 rebuilt equal | signed off: S25 and S26 (A0), S27 and S28 (B0), in the release run R11 (`runs/release_1_1.rst`) |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `txmac` |
| `models/` | behavioural model of the `fakeregfile_64x64` macro with its LEF's pins |
| `tb/` | self-checking testbench and reference model |
| `tests/unit/` | unit benches of the merge, context, calendar, statistics and ring units |
| `tests/analysis/` | the residue bound search behind the pacing contract, the search for tails that start at index 102 of the residue, and the hold path tables and their comparison behind run T1 (`hold_scatter/`) |
| `tests/record/` | the test of the lock that keeps A0's and B0's recorded sign-off runs from rewriting `runs/signoff.csv` at once |
| `tests/cases/` | inputs that the project's own checks are seen to fail on |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and the floorplan, macro, pin, grid, scan and spare-cell hooks |
| `scripts/` | project checks: flow settings and SLVT share, spares, insertion, skew and clock pin slew, hold buffers by class, the macro-input hold buffers by pin, macro and clock lead (`scripts/trace_macro_hold.sh`, a report run by hand on A0's and the grade's final databases), port and macro clock arrival (the two clock scripts share one session per corner, `scripts/clock_session.tcl`), workload power estimate before routing, outline and pin comparison of two revisions, cells by unit, IR trial and feed points, layout picture |
| `grade/1g25/` | the 1.25 GHz speed grade: its RTL patch over B0's, flow settings and outline, the generator of its constraints and design file, the proofs against B0 (`proof/`) and the lockstep harness (`lockstep/`) |
| `eco/b0/` | the metal-only B0 change: RTL and bench patches, spare-cell gate lists, the ECO script, the B0 netlist and the base-layer XOR |
| `signoff/` | sign-off configuration; `txmac.limits.toml` is the locked specification |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD,
Yosys with `read_slang`, SymbiYosys with Yices (the grade's proofs),
Verilator 5, Icarus Verilog, KLayout (for the layout picture only),
Python 3, Tcl and GNU make. Nothing else is
installed by the project. The `build/` folder holds every product and is
never committed.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run` of lock, design, bench, mutants and coverage and the four-state reset check, the rule check of the views, beside the flow through placement; then side by side the flow, SLVT and spare checks, `signoff run --early` on the placed database, and the scan flush. Global placement runs without its timing- and routability-driven passes here. Threads: `CI_FLOW_THREADS` (8) and `CI_CHECK_THREADS` (6) |
| `make signoff` | the whole sign-off from a clean checkout: every stage to GDS with the post-route repair, then two branches side by side. A0's: the views, the own checks on the final database (`make final-checks`), the clock report after the tree, the hold buffer count, and `signoff run --record` on A0 once B0's routing has ended. B0's: the B0 change (`make b0`), the four-state check of B0's RTL, B0's views and `signoff run --record` on B0. The grade's branch runs its stages through global route beside A0's, routes after B0's change, then its views, pin comparison, own checks and recorded run; no sign-off run starts before the grade's routing has ended. `SIGNOFF_JOBS` (7) cores for each sign-off run; B0's output is in `build/tail/b0.log`, the grade's in `build/tail/grade.log` |
| `make release` | `make signoff`, then `signoff run --release` on each configuration after its recorded run (`build/signoff/txmac_release`, `build/signoff/txmac_b0_release`), since the command refuses `--record` beside `--release` |
| `make stage-key` | the key of the committed flow files, tools and settings under `build/flow/stamps`, which `make signoff` writes first. Each of its flow stages runs through `scripts/stage.sh`, which keeps a stage whose input databases and key have the same content as when it last ended well, so a stopped `make signoff` or `make release` goes on from its last whole stage |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | one flow stage each, from the saved database of the stage before; `eco` is the post-route repair, which routes the changed nets again, or every signal net with `TXMAC_ECO_REROUTE=all` (the grade's setting) |
| `make final-checks` | flow settings, SLVT share, insertion and skew, spares, scan flush and four-state check on the final database |
| `make views`, `make views-b0` | hand-off views of A0 and B0 (GDS, LEF, netlists, SPEF and Liberty at SS and FF, SDCs); `make views-rule-check` (in CI) resolves their rules for A0's and the grade's SDC prefix with the flow stood in, and must refuse a prefix without constraints (`tests/views/views_rules.sh`) |
| `make b0` | the B0 RTL and bench patches, B0 netlist, the spare-cell ECO on A0's routed database, B0 GDS and the base-layer XOR |
| `make unit` | the unit benches in `tests/unit/` |
| `make b0-bench-on-a0` | B0's patched bench on A0's RTL in a scratch copy (`eco/b0/bench_on_a0.sh`): passes only if a threshold run and an underrun register run fail there |
| `make b0-count` | the B0 spare-cell count against the synthesized netlist |
| `make scan-check`, `make xprop` | the scan flush and the four-state reset check alone; `sh tests/xprop/xprop.sh --rtl DIR` runs the latter on another RTL folder, such as B0's `build/b0/rtl`. `sh tests/scan/scan_shift.sh --break cut\|swap\|gate-se NETLIST` cuts or swaps one scan connection, or ties one clock gate clone's test enable low, and must fail |
| `make clock-check` | insertion delay, skew and the worst clock pin slew of `clk` at SS, TT and FF on the clock-tree database |
| `make hold-count` | hold buffers by class after the tree and at global route |
| `make arrival-check` | at SS, TT and FF on the clock-tree database (`CHECK_DB` for another): the port registers' clock arrival against the reference register of the port budgets, and each macro's clock lead over the registers that write it (`scripts/report_arrival.tcl`) |
| `make power-estimate` | workload power of the clock-tree database at TT with a sign-off run's activity (`ACTIVITY`, by default `build/signoff/txmac/activity/activity.tcl`), by clock network, registers, hold buffers, macros and other logic; an estimate, to compare databases of one placement (`scripts/power_estimate.tcl`) |
| `make record-a0`, `make record-b0` | the recorded sign-off run of A0 or B0 alone, under the lock that keeps the two from rewriting `runs/signoff.csv` at once; `make record-lock-test` shows the lock at work with a stand-in command (`tests/record/record_lock.sh`, in CI) |
| `make ir-sources` | the bump feed points of `signoff/txmac_power.toml` from the floorplan's grid |
| `make picture`, `make picture-routed` | `doc/img/placed.png` and `doc/img/routed.png` |
| `make grade-STAGE` | any flow stage or check above (`synth` to `final`, `clock-check`, `hold-count`, `hold-count-final`, `setup-paths`, `picture-routed` and more) on the grade, under `build/1g25`; `make grade-final-checks`, `grade-views`, `grade-pins` (its abstract against its committed one, which keeps release 1.1's outline and pins) and `record-grade` |
| `make setup-paths` | setup endpoints within `PATHS_SLACK` ps of failing after the tree and at global route, grouped by start and end unit and register, with the clock-gating checks and the clock skew of the worst paths |
| `make hold-count-final` | hold buffers by class in the final design, and the input ports' hold buffers at global route and in the final design (`scripts/hold_by_port.tcl`); `make signoff` runs it on A0, B0 (`hold-count-b0`) and the grade |
| `sh scripts/trace_macro_hold.sh [BUILD]` | a report, not part of `make signoff`: where the macro-input hold buffers of A0's and the grade's final databases sit (pin, macro, launching register, the macro's clock lead at SS and FF), with each one's SPEF, under `BUILD/trace_macro_hold`; run T3 |
| `make grade-ci` | the grade's part of CI: its generated files against `grade/1g25/generate.py`, its bench at 0.8 ns, the invariant, equivalence and slot proofs, the lockstep runs, and each one's broken case |

`make ci` is what continuous integration runs (`.ci/run`).
