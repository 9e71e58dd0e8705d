Release 1.1: leaf clock gates
=============================

Release 1.1 is to recover area and power from 1.0's hold buffers with
clock gates cloned at the leaves (``TXMAC_LEAF_GATES``), with the RTL,
the bench, the outline, the pins and every target of the statement of
work unchanged. This record gives the tree-stage and global-route trials
on 1.0's placement P9 that fixed the option's settings, one for each
finding of the design review's DR-13 to DR-16, the routed trial that
followed, R9, whose sign-off run S23 passed every check that it ran, B0
made on it (B5), and the release run R11. R11 is ``make release`` from a
fresh clone of 132e584 with an empty build folder and an empty HOME: it
rebuilt R9 and B5 to the byte, and A0 and B0 gave SIGNOFF PASS in their
recorded runs (S25, S27) and with the release bars (S26, S28). Release
1.1 is commit 132e584.

Every trial started from P9 (``3_place.odb`` of R8, sha1 ``7f2f9639``,
equal to R6's) with a copy of the project at the time, in a build folder
of its own, at 4 threads for the tree and 8 for global route. Figures at
the tree stage use the clock stage's placement estimate, clock wires on
M5; those at global route its global routes. Hold buffers by class are
``scripts/count_hold_buffers.tcl``, insertion and skew
``scripts/check_clock.tcl``, port and macro arrivals
``scripts/report_arrival.tcl``, and the power estimate
``scripts/power_estimate.tcl`` with the workload activity of S19 (release
1.0's sign-off run of A0), at TT, without the macros, whose typical-only
model gives the same figure in every trial. Power figures are estimates.

The trials
----------

* C20: the option of C17 with the enable root buffers, the clone test
  enable check, the port leaves balanced to the mean arrival and the
  macros balanced against their write registers; the calendar pages kept
  whole. G14 is its global route.
* C21: C20 with the four statistics gates kept whole too.
* C22: stopped at the start of the tree stage by a script fault (the
  enable roots overwrote the list of tree roots), and run again as C24.
* C24: C21's set, the port leaves one delay step before the mean, at most
  four clones on a scan enable net, and two enable roots where the driver
  lies far from the enable tree.
* C25: C24 with the macros' lead at the slow corner held to 30 ps. G16 is
  its global route.
* C23 and C26: the option off, at the heads of C20 and of C25.

=========================  ============  =========  ======  ======  ======  ======
after the tree, on P9      C18 (1.0)     C17        C20     C21     C24     C25
=========================  ============  =========  ======  ======  ======  ======
hold buffers               6,734         4,299      3,559   3,770   2,945   3,278
macro inputs               692           964        361     364     26      364
scan shift                 974           473        490     604     608     604
between gated trees        3,315         572        524     671     672     671
input ports                1,753         2,290      2,184   2,131   1,639   1,639
gates kept whole           14            0          2       6       6       6
clones                     0             915        879     777     777     777
power estimate (mW)        43.23                    42.68   41.94   41.60   41.79
of it clock network        11.30                    11.20   10.51   10.34   10.46
of it hold buffers         1.89                     1.13    1.18    0.95    1.07
insertion, skew SS (ps)    335.7, 47.8   323.0,     323.0,  326.3,  326.3,  326.3,
                                         50.0       62.6    62.1    81.5    62.1
insertion, skew TT (ps)    262.6, 32.1   250.3,     252.2,  256.4,  256.4,  256.4,
                                         35.0       44.2    45.3    60.5    45.3
insertion, skew FF (ps)    229.3, 32.6   215.0,     216.0,  222.9,  222.9,  222.9,
                                         30.5       36.0    39.8    52.7    39.8
setup, hold (ps)           +41.5, -2.5   +36.2,     +34.2,  +43.3,  +43.3,  +43.3,
                                         +4.1       +5.1    +5.9    +6.3    +5.9
=========================  ============  =========  ======  ======  ======  ======

C18 and C17 are the record's (Closure from a clean rebuild); C18's power
estimate was made now on its database. The insertion limit is 350 ps and
the skew limit 80 ps at every corner; C24 missed the skew limit at the
slow corner, which C25 put right.

Clone set and power (DR-15)
---------------------------

On S19's workload the calendar page gates pass 0.09% and 0.14% of the
clock's edges, the four statistics gates 5.2% to 5.8%, and the merge
unit's eight pipeline gates 55% to 91% (their outputs' toggle rates
against the clock's). Cloning the pages was not
tried: their 1,120 flops idle, and C20 keeps them whole. C20 clones the
statistics gates as well and estimates 42.68 mW, 0.54 mW under 1.0's
tree; C21 keeps them whole, estimates 41.94 mW, and has 211 more hold
buffers after the tree (3,770). The statistics gates stay whole
(``TXMAC_LEAF_GATES_KEEP``): their clones would keep the tree above them
toggling for registers that are clocked in 6% of the cycles, which the
estimate prices at 0.74 mW against 0.05 mW for the hold buffers that they
remove. The eight pipeline gates are cloned.

Input port class (DR-13)
------------------------

``scripts/report_arrival.tcl`` gives the clock arrival of the 529
registers that capture ``pb_rsp_*`` against the reference register of the
port budgets (the register nearest the mean arrival, which the
constraints choose at each corner)::

    fast corner, latency less the reference's    min     median   90%     max
    C18 (1.0)                                    -11.7   -8.8     -2.6    -2.2
    C17                                          -9.7    -3.6     +6.0    +6.5
    C20 (balanced to the mean)                   -12.0   +0.2     +1.8    +2.5
    C25 (one step before the mean)               -23.2   -11.1    -9.8    -4.4

The rise of the class in C17 and G12 is that shift: 208 of the 529
registers were clocked after the reference at the fast corner, where
1.0's first-stage tree had none. Balanced to the mean at the slow corner
(C20), the clones still sat at the reference at the fast corner, and the
class stayed at 2,184 after the tree and 2,202 at global route (G14). The
flow now balances the port leaves last, one delay step (12 ps) before the
mean at the slow corner (``port_lead`` in ``flow/post_cts.tcl``), and C25
has 1,639 after the tree against 1.0's 1,753.

Macros (DR-14)
--------------

With the macros balanced last against their write registers at both
corners, each macro's lead (the earliest write register's latency less
the macro's) is::

    lead (ps), slow / fast    C18 (1.0)          C20               C24               C25
    context macros            2.7 to 29.9 /      22.4 to 32.9 /    42.2 to 53.5 /    22.8 to 34.1 /
                              -6.2 to 3.3        3.9 to 9.1        20.1 to 23.0      7.2 to 10.1
    statistics macros         14.5 to 23.8 /     23.5 to 29.8 /    38.8 to 49.7 /    27.6 to 43.5 /
                              2.9 to 6.7         10.0 to 10.3      13.4 to 21.4      8.2 to 13.8

The lead at the slow corner comes out 20 to 25 ps over the fast one's
with the BUFx12 pads too, since part of the macro's clock path is wire
from the trunk. C24 aimed at 10 ps at the fast corner in whole pads and
reached 13 to 23 ps, which took the macro input class to 26 buffers but
the skew at the slow corner to 81.5 ps, the macros being the earliest
sinks. C25 pads further where the slow corner's lead would stay over
30 ps, but never below a lead of 3 ps at the fast corner: every macro
leads its write registers at both corners, and the skew is 62.1 ps.

Test enables and scan (DR-16)
-----------------------------

Each clone takes the scan enable net of one of its own flops, and the tree
stage stops (FLW-0985) unless that net comes from ``scan_en`` through
buffers only. 1.0's scan enable nets carry up to 90 loads (89 flops and a
buffer, C18). A net that would gain more than four clones gives them a
buffer tree of their own (81 buffers in C24 and C25), so that no net
gains more than four loads. C25's tree stage reports::

    [INFO FLW-0986] clone test enables: 189 scan enable nets from scan_en, at most 91 loads each, 81 buffers for clones past 4 on a net; 16 enable root buffers
    [INFO FLW-0992] scan enable: 327 nets from scan_en, at most 91 loads, worst slew 254.4 ps at the slow corner on net8167

F3 is ``tests/scan/scan_shift.sh`` on C24's tree netlist, with its 777
clones: every one of the 32 chains shifts 200 bits through, with both
clocks and with each alone. The new ``--break gate-se`` ties one clone's
test enable low (``u_merge.u_r3_gate.u_icg_leaf_87``), and the flush then
fails with 24 mismatches, so the flush sees a clone that stays shut in
shift. ``electrical`` needs the routed design.

Clone enables
-------------

C17 left 156 slew misses after the tree, up to 950 ps. Their cause was the
enable's own driver, which synthesis sized for one clock gate (an INVx1
for ``u_merge.context_write_enable``), driving the top of the enable tree
over about 200 um. With a BUFx12f root at the centroid of the top buffers
(C20), the longest such net still reached 420 ps at its far end (204 um);
with a second root beside the driver where the two lie more than 40 um
apart (C24, C25), the enable nets' worst slew at the slow corner is
124.9 ps, and none is over the 320 ps limit (FLW-0993).

Global route
------------

G16 is C25's global route, at 8 threads, against 1.0's own stages G13
(R6) and G12 (C17's global route)::

    at global route            G13 (1.0)    G12       G14 (C20)   G16 (C25)
    hold buffers               8,900        4,652     3,811       3,814
    macro inputs               935          1,026     373         378
    scan shift                 1,337        570       579         830
    between gated trees        4,799        703       657         966
    input ports                1,829        2,353     2,202       1,639
    setup, hold (ps)           +26.6, +6.8  +26.0,    +28.2,      +25.2,
                                            +9.9      +9.5        +8.8
    instances                  72,871       68,722    68,093      67,933
    overflow                   0            0         0           0
    power estimate (mW)        44.76                              43.08
    of it clock network        11.66                              10.88
    of it hold buffers         2.35                               1.23

G16 meets DR-13's bar (input ports 1,639 against 1,829), with no overflow
and setup within 1.4 ps of G13's, so it went on to detailed routing (R9).
The power estimate at global route is 1.68 mW under G13's.

Routed trial R9
---------------

R9 is G16 routed in the trial's build folder by the flow's own stages
(``make route``, ``make eco``, ``make final``, with their thread counts).
Detailed routing took 1 h 19 min and ended clean: 541,332 um of wire and
722,682 vias (R8: 538,635 um and 737,216 vias).

The repair stage (E5) read the routed design with its own extraction::

    [INFO FLW-0952] before ECO, slow corner: worst setup slack 5.3 ps, worst hold slack -12.6 ps
    [INFO FLW-0952] before ECO, fast corner: worst setup slack 297.7 ps, worst hold slack -9.8 ps
    [WARNING FLW-0954] clock net u_merge.r1_clk_leaf_118 stays at 56.3 ps at its sinks, driven by u_merge.u_r1_gate.u_icg_leaf_118 (ICGx2_ASAP7_75t_SL)
    [INFO FLW-0960] clock net u_merge.r1_clk_leaf_118: 8 sinks over 55 ps moved to u_merge.u_r1_gate.u_icg_leaf_118_split
    [INFO FLW-0955] ECO cells: 602 added, 1 resized (1 of them clock buffers), 0 moved, 0 removed

The repair stage's leaf split thus ran on a clone in the flow: a clone
leaf that sizing could not bring under 55 ps at the slow corner (a clock
gate has no stronger buffer to swap to) was split by a copy of the clone
on the same clock, enable and test enable. It added 597 hold buffers,
against 799 in E4.

Setup at the slow corner fell from +25.2 ps at global route to +5.3 ps
once routed, before the repair stage (R6: +26.6 to +21.6 ps). The worst
path then, read on the routed
database with the repair stage's SPEF, runs from
``u_merge.r2_count_q[2]`` to ``u_merge.r3_word_data_q[413]``, through the
residue shift select's buffer tree: ``place6872`` (BUFx10) drives 96
loads and ``place6871`` (BUFx4f) 13, which takes 154.9 ps from its input
to its loads. The launch clock (a clone of the second stage, 307.7 ps)
trails the capture clock (a clone of the third stage, 260.0 ps) by
47.7 ps, as 1.0's worst path's did (48.4 ps), so the loss lies in the
routed select net, not in the clock. The repair stage repairs setup only
by sizing and pin swaps above a 5 ps margin, so it left that path
alone, but its route of the 1,200 nets that it touched took that select
net's loss back: after it the repair stage read +20.8 ps of setup and
+16.3 ps (SS) and +6.3 ps (FF) of hold, and S23 gives the same setup
figure. Before the repair stage, 1.0's worst path (``u_merge.r2_count_q[0]`` through the BUFx24
``place7236`` with 120 loads to ``u_merge.r3_residue_q[418]``, +22.0 ps
in S19) reads +25.3 ps in R9 before the repair stage: launch 322.9 ps
(1.0: 326.7 ps), capture 272.5 ps (1.0: 278.3 ps), and a data path of
778.2 ps (1.0: 784.1 ps).

Sign-off run S23 and the own checks
-----------------------------------

S23 is ``signoff run signoff/txmac.toml --only
gatesim,logic,layout,decks,timing -j 10`` on R9's final database, from
the trial's copy of the project, in 24 min 56 s::

    SIGNOFF PARTIAL txmac (not signed off): 22 passed; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, rebuilt, levels, goals, faults, record

``slack``, ``clocks``, ``electrical``, ``sdc``, ``constrained``,
``exceptions``, ``corners``, ``parasitics``, ``gatesim`` (20 of 20),
``equiv``, ``rtl``, ``structure``, ``crossings``, ``size``,
``placement``, ``macros``, ``grid``, ``routing``, ``power``, ``ir``,
``drc`` (55 of 273 windows) and ``lvs`` passed. Of those not run, the
sources' checks (design, bench, coverage, mutants) judge the RTL and the
bench, which 1.1 does not change; ``rebuilt`` would compare 1.0's
committed views with R9's and ``record`` 1.0's figures with R9's, and both
await the release. The own checks on R9's final database
(``make final-checks`` in the trial's folder, with the floorplan database
and placement reports copied in from R8, whose placement R9 shares):
flow settings and SLVT share (6.8%), spares (2.40%, the farthest point
19.13 um from a spare cell), the scan flush of all 32 chains on the final
netlist, the four-state check, and insertion and skew at three corners,
all passed. ``scripts/compare_pins.py`` finds R9's abstract equal to the
committed 1.0 abstract and R9's DEF equal to R8's in the outline and all
1,258 pins.

1.0 against 1.1
---------------

1.0 is R6 (rebuilt to the byte by R8) and its sign-off S19; 1.1 is R9 and
S23, which the release run R11 rebuilt to the byte and signed off with
the same figures (S25, K1; below). Hold buffers by class are ``scripts/count_hold_buffers.tcl``, on the
final databases with their SPEF; power is the sign-off run's on the
workload, an estimate on the typical-only macro model, and before routing
the estimate of ``scripts/power_estimate.tcl`` without the macros::

    stage and figure              1.0                         1.1
    after the tree                C18                         C25
      instances                   70,639                      67,324
      hold buffers                6,734                       3,278
        macro, scan, between,     692, 974, 3,315, 1,753      364, 604, 671, 1,639
        input ports
      setup, hold (ps)            +41.5, -2.5                 +43.3, +5.9
      insertion, skew SS (ps)     335.7, 47.8                 326.3, 62.1
      insertion, skew TT (ps)     262.6, 32.1                 256.4, 45.3
      insertion, skew FF (ps)     229.3, 32.6                 222.9, 39.8
      power estimate (mW)         43.23                       41.79
    global route                  G13                         G16
      instances                   72,871                      67,933
      hold buffers                8,900                       3,814
        macro, scan, between,     935, 1,337, 4,799, 1,829    378, 830, 966, 1,639
        input ports
      setup, hold (ps)            +26.6, +6.8                 +25.2, +8.8
      power estimate (mW)         44.76                       43.08
    routed, before repair         R6                          R9
      setup, hold SS, hold FF     +21.6, -13.4, -10.2         +5.3, -12.6, -9.8
      hold buffers added          799                         597
    final design                  R6 / S19                    R9 / S23
      instances                   73,677                      68,535
      placed cells                69,885                      64,743
      hold buffers                9,699                       4,411
        macro, scan, between,     1,049, 1,414, 4,942, 2,291  411, 933, 1,090, 1,976
        input ports
      setup SS, hold FF (ps)      +22.0, +5.9                 +20.8, +6.3
      insertion, skew SS (ps)     323.7, 52.3                 311.0, 71.0
      insertion, skew TT (ps)     256.0, 39.7                 249.0, 57.2
      insertion, skew FF (ps)     221.9, 37.4                 218.3, 51.8
      worst clock pin slew, TT    40.4 ps                     51.4 ps
      power (mW)                  72.39                       70.64
      of it clock network (mW)    11.53                       10.73
      static drop, VDD            1.45%                       1.39%

Against the figures that 1.1 must reach: 4,411 hold buffers (at most
5,500), 64,743 placed cells (at most 66,000), 70.64 mW (below 72.4 mW, an
estimate), insertion at most 311.0 ps and skew at most 71.0 ps at SS, TT
and FF (at most 350 and 80 ps), the worst clock pin at 51.4 ps at TT
against sign-off's 60 ps, setup 1.2 ps under 1.0's and hold 0.4 ps over
it, and the outline, pins and abstract's pins equal to 1.0's. The skew
at the slow corner rose from 52.3 to 71.0 ps: the macros lead their write
registers and are the earliest sinks (240.1 ps), while the clones under
the region trees are the latest (311.0 ps). The input port class grew in
the repair stage from 1,639 to 1,976, where 1.0's grew from 1,829 to 2,291.

The worst setup path of S23 at SS is 1.0's (+22.0 ps in S19) under
another endpoint: ``u_merge.r2_count_q[0]`` through ``place7241`` and the
BUFx24 ``place7236`` with 120 loads to ``u_merge.r3_residue_q[432]``,
+20.8 ps. Its launch clock arrives at 323.0 ps (1.0: 326.7 ps), its
capture clock at 272.4 ps (1.0: 278.3 ps), and its data take 782.5 ps
(1.0: 784.1 ps) with 16.1 ps of pessimism removed (1.0: 15.4 ps): the
clones moved both clocks earlier, the capture 2.2 ps more than the
launch.

Clock arrival at the ports on R9's final database with its SPEF
(``scripts/report_arrival.tcl``), less the reference register's::

    corner  mean    pb_rsp_* registers       pb_req_* registers     pcs_* registers
            (ps)    median, max (ps)         median, max (ps)       median, max (ps)
    SS      288.9   -14.9, +0.6              +1.4, +4.0             -3.6, +2.8
    TT      227.2   -11.4, -3.2              -2.5, -0.8             +0.4, +5.3
    FF      194.5   -10.8, -6.1              -5.6, -4.3             +3.1, +8.9

The mean clock arrival over the registers, from which every port budget
counts, is 289.0 ps at SS, 227.2 ps at TT and 194.5 ps at FF in S23,
against 306.3, 242.1 and 207.9 ps in S19: 17.3, 14.9 and 13.4 ps
earlier. S23's ``clocks`` check finds every port register within
24.3 ps of that mean at SS, 22.2 ps at TT and 22.0 ps at FF (the limit
is 44.4 ps; S19: 16.6, 11.3 and 14.1 ps), the earliest being the first
stage's registers, which the flow clocks one step early for their hold.

B0
--

B5 is ``make b0`` on R9's final database in the trial's folder, after
S23, by the same script and limits as B3: 48 min 44 s, its route clean
(0 violations). It rewired 1 spare cell for the threshold and 24 for the
underrun register (7 scan flops, all on ungated ``clk`` leaves of the
region trees, ``clknet_leaf_13_clk_free_1_0_regs`` and
``clknet_leaf_29_clk_free_1_0_regs``, in chain 9), against a limit of 30
each, as in B3, and the base-layer comparison of R9's and B5's GDS passed::

    fetch_skip  1 spare cells (0 flops), limit 30
    underrun    24 spare cells (7 flops), limit 30
    PASS base layers: .../6_final.gds and .../b0/6_final.gds are identical below M1

S24 is ``signoff run signoff/txmac_b0.toml --only
gatesim,logic,layout,decks,timing -j 6`` on B5, in the trial's folder:
SIGNOFF PARTIAL, 23 checks passed and none failed, ``antenna`` not
applicable, in 34 min 40 s. ``frozen`` passed (0 cells added, 0 resized,
0 moved, 116 nets rerouted), as did ``equiv``, ``rtl`` against B0's RTL,
``gatesim`` (20 of 20), ``lvs``, ``drc`` (55 of 273 windows), ``slack``,
``clocks`` and ``ir``. Its figures are S23's but for the change:

====================================  ==============  ==============
figure                                A0 (S23)        B0 (S24)
====================================  ==============  ==============
setup slack at SS                     +20.8 ps        +20.8 ps
hold slack at FF                      +6.3 ps         +6.3 ps
placed cells                          64,743          64,743
power (estimate)                      70.64 mW        70.54 mW
clock network (estimate)              10.73 mW        10.73 mW
static drop, VDD (estimate)           1.39%           1.39%
wire                                  5.4188e5 um     5.4254e5 um
port registers from the mean, SS      24.3 ps         24.3 ps
====================================  ==============  ==============

``make views-b0`` on B5 wrote B0's views in 4 min 24 s; the abstract is
A0's byte for byte. The four-state check of B0's RTL and the scan flush
of B5's final netlist were not run on the trial; the release run runs
both (below). The checks of the sources and the project (``lock``,
``design``, ``bench``, ``coverage``, ``mutants``, ``rebuilt``,
``record``) were not in S24.

Thread count
------------

C27 is C25's tree stage again at 8 threads, the flow's own count, where
the trials ran it at 4: its database equals C25's (sha1 ``dda0b0f0``).
Global route, routing, the repair stage and the final stage of the trials
ran at the flow's counts (8, 12, 14 and 8), so the routed trial is what
``make signoff`` with the option on would build from P9.

Option off
----------

With ``TXMAC_LEAF_GATES`` at 0 the tree stage on P9 wrote a database
equal to C18's: C23 at the head of C20, and C26 at the head of C25 (the
flow of the routed trial), both sha1 ``c85b625f``, as C19 before. C28
repeated it once at 84af0cf, where the option's default is 1, with
``TXMAC_LEAF_GATES=0`` on the command line: sha1 ``c85b625f`` again, in
10 min 46 s at 4 threads.

Release run
-----------

81348fe sets the option's default to 1 and commits the views of R9
(``make views``) and of B5 (``make views-b0``) under ``flow/views``, where
the ``rebuilt`` checks of the release run compare them. A first ``make
release`` from a fresh clone of it was stopped by hand 30 s into
synthesis, because B0's branch of the whole sign-off did not run the scan
flush of B0's final netlist; 84af0cf adds it.

R10 is ``make release`` from a fresh clone of 84af0cf with an empty build
folder and an empty HOME, started at 06:11:38. It ran every stage of A0:
synthesis ended at 06:15:17, the floorplan at 06:18:06, placement at
06:42:30, the tree at 06:55:44, global route at 07:12:48, detailed route
at 08:36:58, the repair stage at 09:22:32 and the final stage at 09:30:30.
Its placement and tree databases were P9's and C25's (sha1 ``7f2f9639``
and ``dda0b0f0``), its final netlist and DEF R9's byte for byte (sha1
``df61dba3`` and ``ce9ed936``), and A0's rebuilt abstract and timing views
were equal to the committed ones. The machine was shut down during the
sign-off tail, after 09:52, with B0's branch running, and R10 gave no
verdict; its build folder went with the machine.

R11 is ``make release`` from a fresh clone of 132e584, with an empty build
folder and an empty HOME, on the replacement machine, at the same thread
counts (8 for the stages, 12 for detailed route, 14 for the repair stage,
7 for each sign-off run). The commits after 84af0cf change the records,
the README and the own clock scripts, which now share
``scripts/clock_session.tcl``; no stage of the flow reads them, and the
stage keys of R11 show every stage run from nothing. The command was::

    env -i PATH=$PATH HOME=<empty folder> FLOW_HOME=$FLOW_HOME \
      PDK_ROOT=$PDK_ROOT PYTHON_EXE=$PYTHON_EXE make release

No step was run by hand. It started at 11:42:36 and ended with status 0
at 14:06:46, in 2 h 24 min 10 s::

    step                                   ended     took
    synthesis                              11:44:20   1 min 44 s
    floorplan                              11:45:30   1 min 10 s
    placement                              11:57:24  11 min 54 s
    clock tree                             12:03:36   6 min 12 s
    global route                           12:12:00   8 min 24 s
    detailed route                         12:40:52  28 min 52 s
    repair stage                           12:56:25  15 min 33 s
    final stage                            13:00:22   3 min 57 s
    A0's views                             13:02:40
    B0's change (make b0-eco)              13:15:32  15 min 10 s
    S25, A0 recorded                       13:32:24  about 17 min
    B0's views                             13:23:46
    S26, A0 with the release bars          13:48:58  16 min 34 s
    S27, B0 recorded (after S25's lock)    13:49:46  17 min 22 s
    S28, B0 with the release bars          14:06:40  16 min 54 s

Between the final stage and S25, A0's branch ran ``make final-checks``,
``make clock-check`` and ``make hold-count``; between B0's change and
S27, B0's branch ran ``make b0``, the base-layer comparison, the scan
flush of B0's final netlist, the four-state check of B0's RTL and ``make
views-b0``. Every one passed.

R11 rebuilt R9 and B5. Its placement and tree databases are P9's and
C25's (sha1 ``7f2f9639`` and ``dda0b0f0``), its final netlist and DEF are
R9's byte for byte (sha1 ``df61dba3`` and ``ce9ed936``), and A0's and B0's
rebuilt abstracts and timing views are equal to the committed ones, as the
``rebuilt`` checks of S25 to S28 found. The hold buffers by stage are
R9's: 3,278 after the tree, 3,814 at global route and 4,411 in the final
design, 597 of them from the repair stage.

Verdicts, from R11's log::

    SIGNOFF PASS txmac: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS txmac: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS txmac_b0: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS txmac_b0: 31 passed; not applicable: antenna, levels, faults

S25 and S27 are the recorded runs (``record`` writes ``runs/signoff.csv``
there and is not compared); S26 and S28 are ``signoff run --release`` on
the same build, where ``record`` compares the figures that S25 and S27
wrote (17 of 17). Both recorded runs wrote their rows into one
``runs/signoff.csv``: R11's copy holds A0's 15 rows and B0's 15 rows,
each with R11's figures, as the lock on the file provides.

Against 1.0 and the figures that 1.1 must reach (A0 of 1.0: R6 with S12,
rebuilt by R8 with S19; A0 of 1.1: R11 with S25 and S26; K1 is
``scripts/count_hold_buffers.tcl`` on R11's final database with its SPEF,
run after R11 in its folder; insertion and skew are ``scripts/check_clock.tcl``
on R11's final database with its SPEF, in ``make final-checks``)::

    figure                           bar                 1.0           1.1
    sign-off, both modes and         SIGNOFF PASS        PASS (S12,    PASS (S25,
      every corner                                       S19)          S26)
    hold buffers, final design       at most 5,500       9,699 (R6)    4,411 (K1)
      macro, scan, between trees,                        1,049, 1,414, 411, 933,
      input ports                                        4,942, 2,291  1,090, 1,976
    placed cells at sign-off         at most 66,000      69,885        64,743 (S25)
    workload power (estimate)        below 72.4 mW       72.39 mW      70.64 mW (S25)
      of it clock network                                11.53 mW      10.73 mW (S25)
      of it macros                                       27.8 mW       27.76 mW (S25)
    insertion, skew SS (ps)          350, 80             323.7, 52.3   311.0, 71.0 (R11)
    insertion, skew TT (ps)          350, 80             256.0, 39.7   249.0, 57.2 (R11)
    insertion, skew FF (ps)          350, 80             221.9, 37.4   218.3, 51.8 (R11)
    worst clock pin slew, TT         60 ps               40.4 ps       51.4 ps (S25)
    setup slack, SS                  loss at most 10 ps  +22.0 ps      +20.8 ps (S25)
    hold slack, SS, TT, FF           loss at most 10 ps  +12.5, +10.0, +18.2, +13.6,
                                                         +5.9 ps       +6.3 ps (S25)
    static drop, VDD, VSS (estimate) at most 3%          1.45%, 1.27%  1.39%, 1.34% (S25)
    port registers from the mean     44.4 ps             16.6 ps       24.3 ps (S25)
    spares                           2%, 30 um           2.23%,        2.40% of 68,535,
                                                         19.13 um      19.13 um (R11)
    outline, pins, abstract's pins   equal to 1.0's                    equal (R11)

Every figure that 1.1 must reach is met: 5,288 fewer hold buffers, 5,142 fewer
placed cells and 1.75 mW less workload power than 1.0, with setup 1.2 ps
under 1.0's and hold at FF 0.4 ps over it. ``scripts/compare_pins.py lef``
finds R11's abstracts of A0 and B0 equal to release 1.0's (ae7bdda) in the
outline and all 1,258 pins; R11's DEF is R9's, whose outline and pins the
same script found equal to R8's. S25's bench ran at 403.91 Gb/s with a
latency of 7 cycles, coverage 98.9% of lines and 98.4% of branches, and
28 of 30 mutants killed, 20 of 20 in control logic, as in 1.0; the two
survivors are 1.0's (``doc/verification.rst``).

The worst setup path at SS in S25 is S23's: ``u_merge.r2_count_q[0]``
through ``place7241`` and the BUFx24 ``place7236`` with 120 loads to
``u_merge.r3_residue_q[432]``, +20.8 ps: its launch clock arrives at
323.0 ps (1.0: 326.7 ps in S19), its capture clock at 272.4 ps (1.0:
278.3 ps), with 16.1 ps of pessimism removed (1.0: 15.4 ps).

B0 in R11 is B5 again: ``make b0-eco`` rewired 1 spare cell for the
threshold and 24 for the underrun register (7 scan flops on the ungated
``clk`` leaves ``clknet_leaf_13_clk_free_1_0_regs`` and
``clknet_leaf_29_clk_free_1_0_regs``, in chain 9), against a limit of 30
each; the base-layer comparison found A0's and B0's GDS identical on all
18 layers below M1 (0 shapes in each XOR); the scan flush of B0's final
netlist shifted all 32 chains with both clocks and with each clock alone
(0 mismatches); the four-state check found no unknown control output on
B0's RTL. S27 and S28 found ``frozen`` passing (0 cells added, 0 moved, 0
resized, 7 tie cells removed as ``signoff/txmac_b0.toml`` explains, 116
nets rerouted), setup +20.8 ps, hold +18.5, +13.8 and +6.3 ps at SS, TT
and FF, 70.54 mW (estimate), 403.89 Gb/s and 7 cycles.

The routed picture in ``doc/img/routed.png`` is ``make picture-routed`` on
R11's final DEF.
