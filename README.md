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

The head mends three faults of the RTL and is not yet signed off (see
Status).

![routed layout](doc/img/routed.png)

## Targets and results

Figures name the run that gave them (see `runs/runs.rst`). Release 1.0:
R6 is the routed design of commit b44e6fa, built by `make signoff` from a
fresh clone with an empty build folder (placement P9, clock tree C18,
global route G13, a clean detailed route, the repair stage E4); S12 is
the whole sign-off run of A0 on it with the committed views under
`[[rebuilt]]`, and S13 B0's on the B0 change B3. `make final-checks` ran
the project's own checks on the same database. Release 1.0's runs S19
and S20, on R8's build of ae7bdda, give the same figures in every row that
they measure.

Release 1.1: R11 is `make release` from a fresh clone of 132e584, which
rebuilt the routed trial R9 and its B0 change B5 byte for byte; S25 and
S27 are the whole recorded sign-off runs of its A0 and B0, S26 and S28 the
same with the release bars, and K1 the hold buffers of R11's final
database by class. The picture above is R11's routed design.

The grade: R12 is the routed attempt, with the RTL patch and flow files of d17df4b, on global
route G18 (`build/1g25`), S29 and S30 its sign-off runs, and K2 its
final-design hold buffers by class (`runs/grade_1g25.rst`). Its picture is
`doc/img/routed_1g25.png`. Figures of the grade that differ from 1.1's in
kind are the period (0.8 ns) and the macros' power (2.23 mW each). The release run R16 of release 1.2 gave every
figure of the 1.1 and grade columns again (S39 to S44, K7 to K9,
`runs/release_1_2.rst`).

| target | limit | 1.0 A0 | 1.0 B0 | 1.1 A0 | 1.1 B0 | grade `txmac_1g25` |
|---|---|---|---|---|---|---|
| core clock, setup at SS with OCV | 0.8888 ns, slack >= 0 | met: +22.0 ps (S12) | +21.9 ps (S13) | +20.8 ps (S25) | +20.8 ps (S27) | 0.8000 ns: +22.1 ps (S29) |
| hold at SS, TT and FF | slack >= 0 | +12.5, +10.0, +5.9 ps, both modes (S12) | +12.6, +10.3, +5.8 ps (S13) | +18.2, +13.6, +6.3 ps, both modes (S25) | +18.5, +13.8, +6.3 ps (S27) | +16.2, +11.7, +6.2 ps, both modes (S29) |
| ring clock | 100 MHz, asynchronous | timed; crossings 7 of 7 (S12) | crossings pass (S13) | crossings 7 of 7 (S25) | crossings 7 of 7 (S27) | crossings 7 of 7 (S29) |
| modes | `func`, `shift` at 100 MHz | both timed at SS, TT, FF; `sdc`, `constrained`, `exceptions` pass (S12) | the same (S13) | the same (S25) | the same (S27) | the same (S29) |
| port budgets | 355, 445, 400 ps; ring 5 ns | met; port registers within 16.6 ps of the mean arrival (S12) | met; 16.7 ps (S13) | met; 24.3 ps (S25) | met; 24.3 ps (S27) | the same delays, met; 17.4 ps (S29) |
| clock insertion, skew | <= 350 ps, <= 80 ps | 323.7/52.3 ps SS, 256.0/39.7 TT, 221.9/37.4 FF, macros counted (R6) | tree unchanged (`frozen`, S13) | 311.0/71.0 ps SS, 249.0/57.2 TT, 218.3/51.8 FF, macros counted (R11) | tree unchanged (`frozen`, S27) | 308.5/68.8 ps SS, 238.5/46.6 TT, 208.5/41.4 FF (R12) |
| clock slew | 60 ps (sign-off) | 40.4 ps at TT (S12) | 40.4 ps (S13) | 51.4 ps at TT (S25) | 51.4 ps (S27) | 39.6 ps (S29) |
| data slew, capacitance | Liberty limits | met (S12) | met (S13) | met, `electrical` on the routed design (S25) | met (S27) | met (S29) |
| SLVT share | <= 32% of cells | 6.2% (R6) | no cell changed (S13) | 6.8% (R11) | no cell changed (S27) | 6.8% (R12) |
| outline, utilization | 1.6:1, 48% at floorplan | 1.600, 48.23%; die 25,766 um2, core 24,041 um2 (R6, S12) | unchanged (S13) | 1.600, 48.23%; outline and 1,258 pins of the abstract equal to 1.0's (R11, `scripts/compare_pins.py`) | unchanged; abstract equal to 1.0's (R11) | 1.1's outline, rows and 1,258 pins (`make grade-pins`); 46.19% at floorplan, at most 50% (R12) |
| pin sides, clock pin | west, east, south; clk at the south-west | `scripts/check_flow_settings.tcl` on the final database (R6) | unchanged (S13) | `scripts/check_flow_settings.tcl` on the final database; pins equal to 1.0's (R11) | unchanged (S27) | as 1.1 (R12) |
| routing layers | signals M1 to M7 | M2 to M7; `routing`, LVS pass; DRC clean on the 55 of 273 windows run; route clean (S12, E4) | the same; ECO route clean (S13, B3) | the same; route clean (S25, R11) | the same; ECO route clean (S27, R11) | the same; route clean (S29, R12) |
| static IR drop | <= 3% per rail | VDD 1.45%, VSS 1.27% (S12, estimate) | 1.45%, 1.27% (S13, estimate) | VDD 1.39%, VSS 1.34% (S25, estimate) | 1.39%, 1.34% (S27, estimate) | 1.55%, 1.49% with 2.23 mW macros (S29, estimate) |
| power | below 72.4 mW for 1.1 | 72.4 mW, 27.8 in the macros, 11.5 in the clock network (S12, estimate) | 72.3 mW (S13, estimate) | 70.64 mW, 27.8 in the macros, 10.7 in the clock network (S25, estimate) | 70.54 mW (S27, estimate) | 74.68 mW, 30.7 in the macros, 11.2 in the clock network (S29, estimate) |
| spare cells | >= 2%, within 30 um | 2.23% of 73,677, 19.13 um (R6) | 1 + 24 used, at most 30 each (B3) | 2.40% of 68,535, 19.13 um (R11) | 1 + 24 used, at most 30 each (R11) | 2.58% of 63,845, 19.13 um (R12) |
| latency | <= 11 cycles | 7 (S12) | 7 (S13) | 7 (S25) | 7 (S27) | 7 (S29) |
| throughput | >= 400 Gb/s | 403.91 Gb/s (S12) | 403.89 Gb/s (S13) | 403.91 Gb/s (S25) | 403.89 Gb/s (S27) | 404.31 Gb/s, bench at 0.8 ns (S29) |
| size | about 68,000 placed cells; 1.1 at most 66,000 | 69,885 (S12); 61,975 at placement (P9) | 69,885, none added, moved or resized (S13) | 64,743 (S25) | 64,743, none added, moved or resized (S27) | 60,053 (S29) |
| hold buffers | 1.1 at most 5,500 | 9,699 (R6) | as A0 | 4,411 (K1, `scripts/count_hold_buffers.tcl` on the final database) | as A0 | 4,340 (K2) |
| coverage | 90% of lines and branches | 98.9%, 98.4% (S12) | 98.9%, 98.4% (S13) | 98.9%, 98.4% (S25) | 98.9%, 98.4% (S27) | 98.9%, 98.4% (S29) |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (S12, M1) | 27 of 30, 20 of 20; 28 of 30 with the case added after the release (S13, S18) | 28 of 30, 20 of 20 (S25) | 28 of 30, 20 of 20 (S27) | 28 of 30, 20 of 20 on B0's bench (S29) |
| gate-level bench | every run on both netlists | 20 of 20 (S12) | 20 of 20 (S13) | 20 of 20 (S25) | 20 of 20 (S27) | 20 of 20 (S29) |
| equivalence | final = synthesized = RTL | `equiv`, `rtl` pass; 32 of 10,768 registers rest on random runs (S12) | pass against B0's RTL (S13) | `equiv`, `rtl` pass (S25) | pass against B0's RTL (S27) | `equiv`, `rtl` pass (S29); equal to B0's RTL under the proved invariant (Q1, Q2) and in lockstep (W1) |
| scan chains | flushed end to end | 32 chains, 10,801 flops (R6) | 32 chains, 7 rewired flops in chain 9 (F2) | 32 chains, 10,801 flops, with the clones (R11) | 32 chains on B0's final netlist (R11) | 32 chains on the grade's final netlist (R12) |
| reset | no unknown control output after reset | none, four-state (R6) | none on B0's RTL (X2) | none, four-state (R11) | none on B0's RTL (R11) | none on the grade's RTL (R12) |

## Status

Only A0 is signed off at the head. Its RTL mends three faults that release 1.2
has in A0, B0 and the grade alike: a ring request in the first cycles
after a short ring reset was lost, a channel left in DROP read open for
ever, and a counter read could wait without bound under traffic
(073530b, 3ab8994). The bench has a test for each that fails on 1.2's RTL
(runs N1, S48, S49). The layout run R17 of the mended RTL is under way:
A0 routed clean but 24.8 ps short of setup at SS on its extracted wires,
and the repair stage gained a Vt step for it (`flow/eco_vt.tcl`), which
on the routed database took 121 cells to SLVT and gave +15.4 ps (trial
Y1). The repair stage then met 10.5 ps of setup, but its route left 426
violations. A step that routes the nets in them again
(`flow/eco_drc.tcl`) cleared them (D1), and with 16 more cells in SLVT
R17's A0 reads +16.7 ps of setup at SS and +3.0 ps of hold at FF on its
extracted wires (Y2, `doc/img/routed_r17.png`). Its own checks pass,
and its recorded sign-off run S50 gave SIGNOFF PASS (29 checks; setup
+16.7 ps, hold +3.0 ps, 71.32 mW on the workload, an estimate). The die grew
to 203.904 by 127.44 um with the larger RTL and the pins moved, so R17's
A0 is not pin-compatible with release 1.2's. B0 is not made on it, and
the grade is globally routed only. A0's committed views are R17's, and B0's and the grade's are still
release 1.2's, so their `rebuilt` checks fail at the head. The figures
below are the releases' (`runs/mends.rst`).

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
| 1.0 at the head | main | `make release TXMAC_LEAF_GATES=0`, with release 1.0's views of ae7bdda in `flow/views` (the committed ones are 1.1's, which its `rebuilt` check would not find equal). Since ae7bdda the flow's files have changed only in the option's branches of the clock stage's scripts, and the tree stage on 1.0's placement still writes 1.0's tree database (C26 and, at 84af0cf, C28: sha1 `c85b625f`); B0's bench gained the `skip_close` case (M3), and each recorded run holds the lock on `runs/signoff.csv` | not run whole at the head |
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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | one flow stage each, from the saved database of the stage before; `eco` is the post-route repair |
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
| `make grade-STAGE` | any flow stage or check above (`synth` to `final`, `clock-check`, `hold-count`, `hold-count-final`, `setup-paths`, `picture-routed` and more) on the grade, under `build/1g25`; `make grade-final-checks`, `grade-views`, `grade-pins` (its abstract against A0's) and `record-grade` |
| `make setup-paths` | setup endpoints within `PATHS_SLACK` ps of failing after the tree and at global route, grouped by start and end unit and register, with the clock-gating checks and the clock skew of the worst paths |
| `make hold-count-final` | hold buffers by class in the final design, and the input ports' hold buffers at global route and in the final design (`scripts/hold_by_port.tcl`); `make signoff` runs it on A0, B0 (`hold-count-b0`) and the grade |
| `sh scripts/trace_macro_hold.sh [BUILD]` | a report, not part of `make signoff`: where the macro-input hold buffers of A0's and the grade's final databases sit (pin, macro, launching register, the macro's clock lead at SS and FF), with each one's SPEF, under `BUILD/trace_macro_hold`; run T3 |
| `make grade-ci` | the grade's part of CI: its generated files against `grade/1g25/generate.py`, its bench at 0.8 ns, the invariant, equivalence and slot proofs, the lockstep runs, and each one's broken case |

`make ci` is what continuous integration runs (`.ci/run`).
