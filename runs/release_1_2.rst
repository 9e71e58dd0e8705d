Release 1.2: the release runs R14 to R16
========================================

Release 1.2 adds the speed grade ``txmac_1g25`` beside release 1.1's
A0 and B0, built and signed off together by ``make release`` from a fresh
clone with an empty build folder and an empty HOME. Release 1.2 is commit
5481382, made by the release run R16: A0, B0 and the grade gave SIGNOFF
PASS in their recorded runs and with the release bars, every database
came out as in R14, and every own check passed. This record gives R16
first, then the release run R14 of commit 0732bea, the fault that it found
in the rules that write A0's and B0's timing views, the fix (59c7e0a),
the sign-off runs made by hand on R14's databases after the fix, and the
release run R15, which the machine's shutdown stopped.

Release run R16
---------------

R16 is ``make release`` from a fresh clone of 5481382 in ``/tmp``, with
its build folder a link to an empty folder under ``/var/cache`` and an
empty HOME, at the Makefile's thread counts, by the command given under
R14 below. No step was run by hand. It started at 08:02:43 and ended at
11:27:20 with status 0, in 3 h 24 min 37 s. Times are the results' and
reports' file times, and a sign-off run's start is the time of the first
file in its folder::

    step                                       ended      took
    synthesis, A0 / grade                      08:04:17 / 08:04:08
    floorplan, A0 / grade                      08:05:24 / 08:05:12
    placement, A0 / grade                      08:15:40 / 08:14:45
    clock tree, A0 / grade                     08:21:52 / 08:20:26
    global route, A0 / grade                   08:29:23 / 08:28:05
    A0 detailed route                          08:59:03   29 min 40 s
    A0 repair stage                            09:15:25   16 min 22 s
    A0 final stage (GDS at 09:19:18)           09:15:44
    B0's change (GDS at 09:36:58)              09:33:25   about 18 min
    grade detailed route                       10:02:26   about 29 min
    grade repair stage                         10:18:00   15 min 34 s
    grade final stage (GDS at 10:21:31)        10:18:19
    S39, A0 recorded                           10:37:26   10:21:34 on, 15 min 52 s
    S40, A0 with the release bars              10:54:17   10:37:31 on, 16 min 46 s
    S41, B0 recorded (after S39's lock)        10:54:46   10:37:31 on, 17 min 15 s
    S42, B0 with the release bars              11:11:30   10:54:54 on, 16 min 36 s
    S43, grade recorded (after S41's lock)     11:11:12   10:54:54 on, 16 min 18 s
    S44, grade with the release bars           11:27:16   11:11:17 on, 15 min 59 s

R16 took 54 minutes less than R14, which shared its last half hour with
the runs S37 and S38; no other run shared the machine with R16. A0's
views were written from 09:19 to 09:21, B0's from 09:40 to 09:43 and the
grade's from 10:21 to 10:23.

What R16 rebuilt, against R14 and the committed views:

* A0: ``3_place.odb`` ``7f2f9639``, ``4_cts.odb`` ``dda0b0f0``,
  ``6_final.v`` ``df61dba3``, ``6_final.def`` ``ce9ed936``, R11's to the
  byte.
* B0: final netlist ``df730e00`` and DEF ``767f42d5``, R14's.
* The grade: ``3_place.odb`` ``afa2ed73``, ``4_cts.odb`` ``474f173b``,
  ``6_final.v`` ``03b8beec``, ``6_final.def`` ``f4a15b46``, R12's.
* The abstracts and the Liberty models at SS and FF of A0, B0 and the
  grade equal the committed ones in ``flow/views/a0``, ``flow/views/b0``
  and ``flow/views/1g25`` byte for byte (``cmp``).
* ``runs/signoff.csv`` came out of the recorded runs unchanged (``git
  diff`` in the clone empty), and the clone's working tree was clean.

Hold buffers in the final design by class (``make hold-count-final``,
``hold-count-b0``, ``grade-hold-count-final``, steps of R16)::

    run   design   total   macro   scan   between trees   same tree   other
    K7    A0       4,411   411     933    1,090           1           1,976
    K8    B0       4,411   411     933    1,090           1           1,976
    K9    grade    4,340   848     880    868             0           1,744

K7 and K8 equal K1, K4 and K5; K9 equals K2 and K6. The same steps
counted 3,278 at the tree stage and 3,814 at global route on A0, and
3,490 and 4,000 on the grade.

The own checks in R16 all passed, as listed for R14 below: on A0 the flow
settings, the clock report (insertion 311.0, 249.0 and 218.3 ps and skew
71.0, 57.2 and 51.8 ps at SS, TT and FF), the spares, the scan flush of
the final netlist through 32 chains and the four-state check; on B0 the
base-layer comparison, the scan flush of B0's final netlist and the
four-state check of B0's RTL; on the grade ``make grade-pins``, the clock
report (insertion 308.5, 238.5 and 208.5 ps, skew 68.8, 46.6 and 41.4 ps)
and ``make grade-final-checks``.

Verdicts, from R16's log::

    S39  SIGNOFF PASS txmac: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    S40  SIGNOFF PASS txmac: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    S41  SIGNOFF PASS txmac_b0: 29 passed; not applicable: lock, antenna, levels, faults, record
    S42  SIGNOFF PASS txmac_b0: 30 passed; not applicable: lock, antenna, levels, faults
    S43  SIGNOFF PASS txmac_1g25: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    S44  SIGNOFF PASS txmac_1g25: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``record`` compared 17 of 17 figures in S40, S42 and S44, and the
recorded runs wrote the values that were there. ``lock`` was not
applicable in R16's six runs, as the command reported, because the clone
in ``/tmp`` had no copy of the locked limits where the command looks for
it; R14's clone had one, and ``lock`` passed there. S45, S46 and S47 are
``signoff run signoff/CONFIG.toml --only lock`` in R16's clone once the
locked limits were in place, for A0, B0 and the grade: each gave
``PASS lock`` (3 of 3, 2 of 2 and 3 of 3 items).

Every figure that the README and the grade's record give from R14, S25
to S28 and R12 came out the same in R16, to the digits given (S39 to
S44, K7 to K9): for the grade setup +22.1 ps at SS, hold +16.2, +11.7
and +6.2 ps at SS, TT and FF, port registers 17.4 ps from the mean at
SS, worst clock pin slew 39.6 ps at TT, static drop 1.55% (estimate),
60,053 placed cells, 74.68 mW on the workload with 11.24 mW in the clock
network, 30.75 mW in the macros and 1.82 mW of leakage (estimates),
404.31 Gb/s at a latency of 7 cycles, mutants 28 of 30 and control
mutants 20 of 20, coverage 98.9% of lines and 98.4% of branches; for A0
setup +20.8 ps, hold +18.2, +13.6 and +6.3 ps, 64,743 placed cells and
70.64 mW (estimate) with 1.83 mW of leakage (S39, S40).

Release run R14
---------------

R14 is ``make release`` from a fresh clone of 0732bea in ``/tmp``, with
its build folder a link to an empty folder and an empty HOME, at the
Makefile's thread counts (8 for the stages of A0 and the grade, 12 for
detailed routing, 14 for the repair stage and for B0's change, 4 for each
view, 7 for each sign-off run). The command was::

    env -i PATH=$PATH HOME=<empty folder> FLOW_HOME=$FLOW_HOME \
      PDK_ROOT=$PDK_ROOT PYTHON_EXE=$PYTHON_EXE make release

No step was run by hand. It started at 23:33:07 and ended at 03:52:04 with
status 2, in 4 h 18 min 57 s. Times are the results' and reports' file times::

    step                                       ended      took
    synthesis, A0 / grade                      23:35:11 / 23:34:59
    floorplan, A0 / grade                      23:36:33 / 23:36:19
    placement, A0 / grade                      23:49:18 / 23:48:03
    clock tree, A0 / grade                     23:55:59 / 23:54:33
    global route, A0 / grade                   00:05:16 / 00:04:07
    A0 detailed route                          00:41:13   35 min 57 s
    A0 repair stage                            01:01:27   20 min 14 s
    A0 final stage                             01:06:23    4 min 56 s
    B0's change (make b0-eco)                  01:26:30   20 min 7 s
    grade detailed route                       02:01:27   34 min 57 s
    grade repair stage                         02:17:41   16 min 14 s
    grade final stage                          02:21:30    3 min 49 s
    S33, B0 recorded                           02:39:57   about 18 min
    S31, A0 recorded (after S33's lock)        02:58:40   about 19 min
    S34, B0 with the release bars              02:59:01   about 19 min
    S35, grade recorded (after S31's lock)     03:25:50   27 min 10 s
    S32, A0 with the release bars              03:24:35   25 min 55 s
    S36, grade with the release bars           03:51:58   26 min 8 s

A0's stages and the grade's through global route ran side by side, as
did A0's tail and the grade's, with the grade routing after B0's change
as the Makefile orders. S32, S35 and S36 shared the machine with S37 and
S38 (below) from 03:22 on, 14 to 28 threads on 15 cores, and took 26 to
27 minutes against the 18 to 19 of S31, S33 and S34. The grade waited 1 h 22 min between its global
route and its detailed route for A0's routing and B0's change.

What R14 rebuilt
----------------

A0 is R11's to the byte: ``3_place.odb`` ``7f2f9639``, ``4_cts.odb``
``dda0b0f0``, ``6_final.v`` ``df61dba3`` and ``6_final.def``
``ce9ed936``, as in R11 and R13. B0's change rewired 1 spare cell for
the threshold and 24 for the underrun register (7 scan flops on the
ungated ``clk`` leaves ``clknet_leaf_13_clk_free_1_0_regs`` and
``clknet_leaf_29_clk_free_1_0_regs``, in chain 9), as in R11. B0's final
netlist is sha1 ``df730e00`` and its DEF ``767f42d5``; R11's B0 sha1 was
not recorded, so these are the first recorded. B0's sign-off runs wrote
and compared every figure of R11's (S34: ``record`` 17 of 17), and the
recorded runs S31 and S33 left ``runs/signoff.csv`` unchanged.

The grade is R12's to the byte: ``3_place.odb`` ``afa2ed73``,
``4_cts.odb`` ``474f173b``, ``6_final.v`` ``03b8beec`` and
``6_final.def`` ``f4a15b46``. Its global-route database differs from
R12's only in the paths that the database holds (76 bytes; the stage's
log is the same line for line but for the paths and run time). Its repair
stage inserted 340 hold buffers and 2 buffers for slew and ended at
+22.1 ps setup, +13.2 ps hold at SS and +6.2 ps at FF (flow), as R12.

Hold buffers in the final design by class (``make hold-count-final``,
``hold-count-b0``, ``grade-hold-count-final``, steps of R14)::

    run   design   total   macro   scan   between trees   same tree   other
    K4    A0       4,411   411     933    1,090           1           1,976
    K5    B0       4,411   411     933    1,090           1           1,976
    K6    grade    4,340   848     880    868             0           1,744

K4 equals K1 and K3, and K6 equals K2.

The own checks in R14 all passed: on A0, ``make final-checks`` (flow
settings, clock, spares, the scan flush of the final netlist, the
four-state check), ``make clock-check`` and the hold counts; on B0, the
base-layer comparison (A0's and B0's GDS identical below M1), the scan
flush of B0's final netlist and the four-state check of B0's RTL; on the
grade, ``make grade-pins`` (outline 203.04 by 126.9 um and all 1,258
pins equal to A0's committed abstract), ``make grade-final-checks`` and
its clock report and hold counts.

Verdicts
--------

From R14's log::

    S31  SIGNOFF FAIL txmac (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
    S32  SIGNOFF FAIL txmac (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults
    S33  SIGNOFF FAIL txmac_b0 (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record
    S34  SIGNOFF FAIL txmac_b0 (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, faults
    S35  SIGNOFF PASS txmac_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record
    S36  SIGNOFF PASS txmac_1g25: 30 passed; not applicable: frozen, antenna, levels, faults

Each A0 and B0 run failed only ``rebuilt``::

    ERROR rebuilt      1 of 2 items passed, 0 s
            error run: rebuilt.built: there is no file build/views_b0/txmac_*.lib

The fault: A0's and B0's timing views had no rule
-------------------------------------------------

``make views`` and ``make views-b0`` stopped at once in R14::

    make[4]: *** No rule to make target '/tmp/rel12/build/views/txmac_slow.lib', needed by 'views'.  Stop.

``flow/views.mk`` names the mode SDC that the timing views read as a
prerequisite, ``constraints/$(VIEWS_SDC_PREFIX)func.sdc``, and set
``VIEWS_SDC_PREFIX ?= txmac_`` below that rule. make expands a rule's
prerequisites where it reads the rule, so for A0 and B0 the prerequisite
was ``constraints/func.sdc``, which does not exist, and the pattern rule
did not apply. The grade passes the prefix on the command line and had
its rule. The prefix came in with the grade's views (0a0ce31); no run
between that commit and R14 wrote A0's or B0's views, and CI does not
write views, so nothing showed it before.

59c7e0a sets the prefix above the rules. ``make views-rule-check``
(``tests/views/views_rules.sh``, now in CI's ``sources`` part) resolves
the rules for A0's and the grade's prefix with the flow stood in by
``true`` and empty files for the database, and must see make refuse a
prefix without constraints. On 0732bea's ``flow/views.mk`` it fails with
the same message as R14; on 59c7e0a it passes.

After the fix, on R14's databases
---------------------------------

These runs were made by hand, in R14's clone with ``flow/views.mk`` of
59c7e0a and R14's build folder, and are not a release run. ``make
views`` and ``make views-b0`` wrote A0's and B0's views side by side from 03:17:33 to 03:20:44; the
abstracts and the Liberty models at SS and FF are byte for byte the
committed ones in ``flow/views/a0`` and ``flow/views/b0`` (``cmp``).
S37 and S38 are ``signoff run signoff/txmac.toml --release`` and
``signoff run signoff/txmac_b0.toml --release`` on them, side by side at
7 cores each, S38 from 03:22:23 to 03:48:17 and S37 from 03:29:57 to
03:55:18. ``rebuilt`` passed in both, and ``record`` compared 17 of 17
figures with R11's rows::

    S37  SIGNOFF PASS txmac: 30 passed; not applicable: frozen, antenna, levels, faults
    S38  SIGNOFF PASS txmac_b0: 31 passed; not applicable: antenna, levels, faults

A first attempt at those views from a second, fresh clone of 59c7e0a
with R14's build folder linked in was stopped by the machine: its files
were newer than B0's database, so make began B0's change again beside
three sign-off runs, and the kernel killed the router for lack of memory
(28 GB). It wrote nothing into B0's results; the log of R14's B0 change
under ``build/b0/flow/logs`` was overwritten, and R14's own log of it
(``build/tail/b0.log``) stands.

The grade in R14 against 1.1
----------------------------

S35 wrote the grade's 15 rows of ``runs/signoff.csv`` with the values
that S30 had written, and S31 and S33 A0's and B0's with S25's and S27's:
the file came out of R14 unchanged. The grade's figures below are R14's
(S35, S36, K6 and the steps of R14 named), each beside 1.1's A0 (S25, R11
and K1, which R14's S31 and K4 repeat) and the statement of work's bar::

    figure                        bar                   1.1 A0                 grade in R14
    sign-off, both modes, every   SIGNOFF PASS, and     PASS (S25, S26)        PASS (S35, S36)
      corner                      with the release bars
    period                        0.8 ns                0.8888 ns              0.8 ns
    setup at SS                   at least 0            +20.8 ps (S25)         +22.1 ps (S35)
    hold at SS, TT, FF            at least 0            +18.2, +13.6, +6.3 ps  +16.2, +11.7, +6.2 ps (S35)
    port registers from the mean  40 ps                 24.3 ps (S25)          17.4 ps at SS, 10.6 TT, 12.5 FF (S35)
    insertion, skew SS            350, 80 ps            311.0, 71.0 ps (R11)   308.5, 68.8 ps (R14)
    insertion, skew TT            350, 80 ps            249.0, 57.2 ps (R11)   238.5, 46.6 ps (R14)
    insertion, skew FF            350, 80 ps            218.3, 51.8 ps (R11)   208.5, 41.4 ps (R14)
    worst clock pin slew, TT      60 ps                 51.4 ps (S25)          39.6 ps (S35)
    SLVT share                    at most 32%           6.8% (R11)             6.8%, 3,995 of 59,072 (R12, equal to R14)
    static drop VDD, VSS          at most 3%, 2.23 mW   1.39%, 1.34% (S25)     1.55%, 1.49% (S35, estimate)
                                  macros
    die, rows, pins, abstract     equal to 1.1's        1,258 pins             equal, 1,258 pins (R14, grade-pins)
    utilization at floorplan      at most 50%           48.23% (R11)           46.19% (R14)
    spares                        2%, 30 um             2.40% of 68,535,       2.58% of 63,845, 19.13 um (R14)
                                                        19.13 um
    line rate, latency            400 Gb/s, 11 cycles   403.91 Gb/s, 7 (S25)   404.31 Gb/s, 7 at 0.8 ns (S35)
    hold buffers, final           rise of 10% needs     4,411 (K1)             4,340 (K6)
      macro, scan, between,       a cause               411, 933, 1,090,       848, 880, 868, 0, 1,744
      same tree, other                                  1, 1,976
    placed cells                  rise of 10% needs     64,743 (S25)           60,053 (S35)
                                  a cause
    workload power (estimate)     reported              70.64 mW (S25)         74.68 mW (S35)
      clock network, leakage                            10.73 mW, 1.83 mW      11.24 mW, 1.82 mW
      macros                                            27.76 mW               30.75 mW
    mutants, control mutants      85%, 70%              28/30, 20/20 (S25)     28/30, 20/20 (S35)
    coverage, lines, branches     90%                   98.9%, 98.4% (S25)     98.9%, 98.4% (S35)
    gate-level bench, electrical  pass                  pass (S25)             pass (S35)
    scan flush, 32 chains         pass                  pass (R11)             pass on the grade's final netlist (R14)
    four-state check              pass                  pass (R11)             pass on the grade's RTL (R14)

1.1's leakage, 1.83 mW, is S37's (above), on R14's A0, which is R11's
to the byte; S25's record left it out. The margins that the review of 1.1 asked for: SS skew 68.8 ps is 11.2 ps
under the limit (1.1: 9.0 ps), and the worst clock pin slew at TT,
39.6 ps, is 20.4 ps under it (1.1: 8.6 ps). The grade has 71 fewer hold
buffers (1.6%) and 4,690 fewer placed cells (7.2%) than 1.1's A0, so no
rise needs a cause; its macro-input class doubled (411 to 848), which run
T3 traced after R14 to the clock of three context store banks arriving 10
to 17 ps later against their write data registers than in A0 (the grade's
record). The SLVT share is counted on R12's
final database, which R14's equals in netlist and DEF.

Release run R15, stopped by the machine
---------------------------------------

R15 was ``make release`` from a fresh clone of dae2bff, made as R14 was.
It started at 04:43:31 and was stopped at about 07:30, before any
sign-off run had ended, when the machine was shut down; its build folder
and log did not survive, so it gave no verdict. The figures below were
read from its results while it ran and are not used elsewhere in the
records. A0's stages ended at 04:45:34 (synthesis), 04:47:02
(floorplan), 05:00:47 (placement), 05:10:02 (clock tree), 05:19:17
(global route), 05:59:10 (detailed route), 06:22:37 (repair stage) and
06:23:04 (final stage), and its ``3_place.odb``, ``4_cts.odb``,
``6_final.v`` and ``6_final.def`` were R11's to the byte. A0's views
(06:27 to 06:31) and B0's (06:57 to 07:00) were the committed ones; B0's
final netlist and DEF were R14's. A0's final hold count was 4,411 in K1's
classes. The grade's placement and clock tree databases were R12's, and
its detailed route ended at 07:24:30.

Proofs and lockstep runs
------------------------

The proofs and the lockstep runs of the grade are not steps of ``make
release``; they ran as listed in the grade's record (Q1 to Q3, W1) and in
CI's grade part, which ran their targets with their broken cases and
passed in CI17 at 0732bea and CI18 at 06ba19b.
