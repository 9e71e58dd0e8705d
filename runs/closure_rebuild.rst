Closure from a clean rebuild
============================

R4 left A0 open on clock pin slew alone (S8), with +0.13 ps of setup that
the repair stage had won back after routing cost the merge unit about
31 ps, and with 8,636 hold buffers in 67,941 placed cells. Each class was
traced to its cause on R4's own databases, the fixes were judged after the
clock tree or at global route on R4's placement P7, and the whole flow was
then run again from a fresh clone with an empty build folder (R5). R5
failed on one clock leaf, whose fix R6 then carried through the same
command to a clean sign-off.

Clock pin slew
--------------

The tree builder was given leaf clusters of 30 sinks within 40 um, but it
did not hold the diameter. In C8 the widest leaf spanned 85 um and the
farthest sink lay 52 um from its buffer. The slowest pin at sign-off,
``u_merge.r3_residue_q[30]``, hung 47 um from ``clkbuf_leaf_4_u_merge.r3_clk``.
The flow's estimate after the tree read 48.7 ps at TT there, against 62.1 ps
in sign-off, because the leaf wires are routed on M2 and M3 near their
sinks and the clock stage estimates them on M5.

=====  ================================  ======  =============  ===============  =========  =============  ============
run    leaf clusters (sinks, diameter)   leaves  widest leaf    farthest sink    TT slew    hold buffers   setup (SS)
=====  ================================  ======  =============  ===============  =========  =============  ============
C8     30, 40 um                         358     85.4 um        51.6 um          48.7 ps    7,070          +17.5 ps
C9     20, 25 um                         546     54.3 um        35.2 um          38.1 ps    6,046          +13.3 ps
C10    16, 20 um                         684     51.3 um        33.3 um                     6,981          +17.3 ps
=====  ================================  ======  =============  ===============  =========  =============  ============

All three start from P7 (R4's placement) and read the slew with
``make clock-check`` after the tree. C10 left 23 leaves over the balance
target, with leaf means up to 377 ps at SS against the 350 ps insertion limit,
so C9's setting went into the flow (ef1fea5). Its sinks stay within 36 um
of their leaf buffer, and fewer sinks share each leaf's spread, which also took 1,024 hold
buffers off the tree stage. The repair stage's leaf step stays as a safety
net. The message of ef1fea5 gives the widest leaf
as 47 um, which was read from the leaves with the farthest sinks only.
The widest of all spans 54.3 um.

Setup lost in routing
---------------------

G5 and R4's routed database before repair were timed again the way the
flow times them, the routed one from its own OpenRCX extraction, and both
gave the flow's figures back (+10.2 ps and -21.1 ps at SS). Both clock
edges arrive 25 to 34 ps earlier after routing and move together to within
9 ps, so the clock is not the cause. The data paths of the 24 worst
endpoints, in the residue loop (``r3_residue_q``) and the data-side CRC
(``u_crc.r1_remainder_q``), are 21 to 53 ps slower, mostly in wire delay.

Two kinds of net make the difference. The shift select of the residue
loop ends in ``net7311``, 99 loads on M2 and M3 from one BUFx10. The router
chains its pins along the guide, so the far loads sit behind 2.36 kohm
against the estimate's 1.61 kohm, and that net alone costs 26 to 30 ps on
14 of the 24 worst endpoints. The long nets on M4 to M6 under the context
macro row keep their global route layers and lengths to within 4%, but
extraction gives them 13% more capacitance, two thirds of it coupling::

    G5    99   64.34   75.54   60.81  628.17 v place7312/Y (BUFx10_ASAP7_75t_L)
                      177.77   55.78  683.95 v _85091_/A (AND2x2_ASAP7_75t_L)
    R4    99   61.10   60.62   59.70  601.90 v place7312/Y (BUFx10_ASAP7_75t_L)
                      234.35   76.17  678.07 v _85091_/A (AND2x2_ASAP7_75t_L)

Fitted over the loop's nets, extraction gives these capacitances against
the platform's layer table, which the global route estimate uses:

=====  ===================  ====================
layer  table (fF/um)        extracted (fF/um)
=====  ===================  ====================
M2     0.185                0.223
M3     0.154                0.154
M4     0.189                0.210
M5     0.172                0.188
M6     0.176                0.216
=====  ===================  ====================

With those values set by ``set_layer_rc`` before the estimate, G5 read
-20.9 ps against the routed -21.1 ps, and a setup repair with a 10 ps
margin on that estimate brought it to +8.7 ps by changing 86 cells. Per
endpoint the fitted estimate still scatters by about 14 ps. The table went
into the global route stage with a 15 ps margin (37e4ce0). Over the whole
design the stock estimate is not optimistic (two-pin nets read 14% high),
so the fitted table makes repair at global route do some work that routing
would not need. A fanout bound on the select tree was tried on G5 alone
and failed (1,403 buffers added, -210.8 ps), and was not pursued.

With the fitted table, repair at global route met a net that reached a
spare flop's scan input and stopped (G6, on C9, RSZ-3006), because the spare flops
were marked do-not-touch at global route after G4's DPL-0033. They are now
made movable there instead (ddd1da8)::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'spare_c6r0_sdfhx1_3/SI' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_in_28_inside

Hold buffers
------------

``scripts/count_hold_buffers.tcl`` (``make hold-count``) follows each hold
buffer chain to the endpoint with the least hold slack and classes it. On
R4 the counts were:

==========================================  =============  =============  =============
class                                       C8 (tree)      G5 (global)    E2 (final)
==========================================  =============  =============  =============
macro inputs                                1,009          1,336          1,413
scan shift (``SI``)                         801            1,037          1,045
functional, between gated trees             3,223          4,130          4,110
functional, same tree                       2              2              2
input ports ``pb_rsp_*`` to ``r0_clk``      2,019          2,039          2,039
input ports ``ring_in_*``                   16             27             27
total                                       7,070          8,571          8,636
==========================================  =============  =============  =============

The largest class joins the merge unit's pipeline stages (r6 to r7 1,082
buffers at G5, r3 to r4 1,005, r4 to r5 728, r1 to r2 603). The trees'
mean latencies agree to within 10 ps at both corners, so no tree is offset
as a whole and the balance tracks across corners. The buffers come from
the leaf spread inside each tree, about 20 ps either way, and from the 5%
derates on the clock path below the trunk, which pessimism removal cannot
credit once launch and capture hang on different clock gates. On
``u_merge.r6_word_data_q[32]`` to ``u_merge.pcs_data[32]`` at FF the credit
is 10.1 ps, the trunk alone, against 194.2 ps of launch and 237.2 ps of
capture arrival. The input port class is the cost of the zero minimum
input delay that the interface sets, against the port registers' late
clock.

Smaller leaves (C9) answer the first cause. The second needs the gated
registers to share their tree further down. In C11 every clock gate was
cloned for each group of at most 16 of its registers within 20 um, and the
clones were clocked from the region trees like registers. The class fell
from 2,499 buffers to 355 after the tree:

==========================================  =============  =============
class (after the tree, P7)                  C9             C11
==========================================  =============  =============
macro inputs                                653            819
scan shift                                  961            512
functional, between gated trees             2,499          355
input ports                                 1,933          2,174
total                                       6,046          3,860
clock balance buffers                       951            2,024
clock gates                                 14             1,063
==========================================  =============  =============

The latency balance then padded each clone on its own, so C11 saved 64
cells in all (6,947 hold, balance and gate cells against 7,011).

The tree builder files each clone's clock pin as a macro sink and builds
the clones a tree of their own beside one for the ungated registers. Its
own balance adds delay only where a sink's Liberty gives an insertion
delay, which the kit's clock gates lack. Before padding, clones under one
leaf buffer differed by 0.8 ps on average and clones under different ones
by up to 40 ps, so padding each clone was wasted. Four more trials from P7
built on C11:

* C13 clusters the clones like registers (20 within 25 um) and pads each
  branch of a region tree on its own.
* C14 balances to the latency that 97% of the leaves reach, not to the
  latest leaf.
* C15 pads in front of the cell that drives each leaf, so that clones under
  one buffer share their padding, and gives each gate's enable a buffer for
  every 12 clones within 30 um. Without those, the enable of
  ``u_merge.context_write_enable`` reached 133 clones and set the worst
  setup path in C13 (438 ps of net delay, +8.1 ps).
* C16 pads once a 12 ps step fits, and gives clones of more than 10
  registers an ICGx5, which brought the worst TT clock pin slew back from
  47 ps to 38 ps.

==========================  ======  ======  ======  ======  ======  ======
after the tree, P7          C9      C11     C13     C14     C15     C16
==========================  ======  ======  ======  ======  ======  ======
macro inputs                653     819     287     144     146     136
scan shift                  961     512     424     453     423     459
between gated trees         2,499   355     338     382     347     455
input ports                 1,933   2,174   2,298   2,228   2,181   2,114
hold buffers                6,046   3,860   3,349   3,207   3,097   3,164
balance buffers             951     2,024   1,188   1,037   789     489
clock gates                 14      1,063   1,063   1,063   1,063   1,063
enable buffers              0       0       0       0       159     159
insertion, SS (ps)          324.4           321.9   316.6   315.9   314.5
skew, SS (ps)               54.2            56.7    53.4    52.6    51.2
insertion, FF (ps)          221.2           217.8   214.9   214.9   214.7
skew, FF (ps)               32.0            42.0    41.1    41.1    40.9
clock pin slew, TT (ps)     38.1            47.1    46.8    46.8    38.1
setup (ps)                  +13.3   +9.1    +8.1    +7.9    +14.9   +11.6
==========================  ======  ======  ======  ======  ======  ======

C14 and C16 went on through global route (G9 and G10), against G7, which
is C9 through global route with the flow's settings:

==========================  ======  ======  ======
at global route             G7      G9      G10
==========================  ======  ======  ======
macro inputs                1,082   218     211
scan shift                  1,241   600     593
between gated trees         3,291   504     648
input ports                 1,942   2,239   2,123
hold buffers                7,556   3,561   3,575
setup (ps)                  +14.4   +16.0   +17.1
hold (ps)                   +8.0    +8.5    +8.3
instances                   71,057  67,659  67,270
overflow                    0       0       0
==========================  ======  ======  ======

The leaf gates halve the hold buffers and take about 3,800 instances off
the design. ``signoff run`` with ``--only equiv,structure,crossings`` on a
copy of the configuration that names G10's database passed all three
(L8), with the clones' scan enables compared at ``scan_en`` = 0 only::

    PASS  structure    6 of 6 items passed, 47 s
    PASS  equiv        6 of 6 items passed, 69 s
    PASS  crossings    7 of 7 items passed, 90 s

They are not in the flow of the rebuild below, which was already running,
and nothing past global route has been run with them. The clones' scan
enable raises that net's fanout, which ``electrical`` has not judged, and
FF skew is 9 ps higher than C9's. They are the next change to the flow.

The trial scripts of C11 to C16 were not kept, so the leaf gates were
written again as a flow option, ``TXMAC_LEAF_GATES`` (5ee41f8), and run on
R6's placement P9 (C17 and G12). Each clone takes at most 16 registers
within 20 um, ICGx5 above 10, and its scan enable from the scan enable net
of one of its own flops, since buffering it from the gate's own net
reached 1.8 ns of slew at the tree stage. The balance aims at the 97%
leaf and pads in front of a driver that feeds only leaves. Against R6's
own stages (C18 and G13):

=========================  ================  ================  ===========  ===========
figure                     C18 (R6)          C17               G13 (R6)     G12
=========================  ================  ================  ===========  ===========
hold buffers               6,734             4,299             8,900        4,652
macro inputs               692               964               935          1,026
scan shift                 974               473               1,337        570
between gated trees        3,315             572               4,799        703
input ports                1,753             2,290             1,829        2,353
balance buffers            1,051             503
clock gates                14                915
enable buffers             0                 293
insertion, skew SS (ps)    335.7, 47.8       323.0, 50.0
insertion, skew TT (ps)    262.6, 32.1       250.3, 35.0
insertion, skew FF (ps)    229.3, 32.6       215.0, 30.5
slew SS, TT, FF (ps)       43.3, 38.7, 37.4  49.7, 38.5, 37.2
setup, hold (ps)           +41.5, -2.5       +36.2, +4.1       +26.6, +6.8  +26.0, +9.9
instances                  70,639            68,274            72,871       68,722
overflow                                                       0            0
=========================  ================  ================  ===========  ===========

The between-trees class falls from 4,799 to 703 at global route, as in
G10. Two classes rose. At FF the statistics macros' clock trails their
write registers (launch 190.4 ps, macro pin 197.2 ps) despite their 35 ps
lead at SS, because the macros are padded with BUFx2 cells, which speed up
less at FF than the gated registers' BUFx12 and ICGx5 stages. Keeping the
macros on the region trees took the total to 3,807 but left 101.3 ps of
skew at SS and four macro leaves at 80 to 94 ps of slew, and was dropped.
The rise of the input port class was not traced. The enables' buffers
left 156 slew misses after the tree (33 in C18), up to 950 ps at the
second level under ``u_r6``, which repair at global route mended with 95
buffers. The largest scan enable net grew from 54 to 97 loads, which
``electrical`` has not judged, because it needs routed wires and ran only
on G12's global route (L9: extraction found no routed net). On G12
``signoff run`` with ``--only equiv,structure,crossings`` passed all three
(L9), with the clones' scan enables compared at ``scan_en`` = 0 only.

With ``TXMAC_LEAF_GATES`` at 0 the tree stage on P9 wrote a database equal
to C18's (C19, the same sha1 ``c85b625f``), so the option leaves the
signed-off flow as it was. Its default stays 0 until a routed run uses
it. The repair stage's leaf split copies a clock gate where a leaf's
driver is one, which was run only in a scratch session on G12.

Hold repair in the repair stage of R4 (E2) had stopped twice with RSZ-3009
at ``u_merge.r1_data_q[14]``. Its driver also feeds ``spare_c1r1_sdfhx1_2/SI``,
a do-not-touch spare flop whose scan hop read 7.4 ps of hold against the
10 ps margin. The resizer drops do-not-touch loads before it inserts a
buffer, is left with none, and the error ends the whole repair, so 295
endpoints stayed between 7.4 and 10 ps. The spare flops are movable from
global route on, which removes the cause (ddd1da8).

The flow's fast corner
----------------------

STA-1140 says only that each corner reads the macro's Liberty once more.
In a session loaded as the flow loads it, with R4's final SPEF, both
corners carry the macro's setup and hold checks (50 ps) and its read
clock-to-output (218 ps). Without the macro's file in ``FAST_LIB_FILES``
the session stops with STA-1112, so the corner lists stay as they are.
These figures rest on the macro's typical-only model and are estimates.

Rebuild R5
----------

R5 is ``make signoff`` from a fresh clone of f839192 with an empty build
folder and an empty HOME, started at 21:37. A first start at 37e4ce0 was
stopped in placement once G6 had shown the RSZ-3006 stop, so that the fix
for it (ddd1da8) went in. The flow pins its thread counts: 8 for every
stage, 12 for the detailed route and 14 for the repair stage.

=================  ============  ===========  ==============================================================
stage              time          peak memory  result
=================  ============  ===========  ==============================================================
synthesis          3 min 25 s    0.6 GB       56,324 cells
floorplan          2 min 0 s     0.9 GB
placement (P8)     24 min 38 s   1.4 GB       61,975 instances
clock tree (C12)   9 min 19 s    1.8 GB       setup +41.5 ps, hold -2.5 ps, 6,734 hold buffers
global route (G8)  25 min 44 s   2.6 GB       setup +15.3 ps, hold +6.8 ps, 2,166 hold buffers, no overflow,
                                              648,573 um, 72,866 instances
detailed route     1 h 42 min    28.4 GB      clean, 538,646 um of wire, 736,633 vias
repair stage (E3)  about 69 min  28.1 GB      745 cells added; 586 routing violations left
=================  ============  ===========  ==============================================================

The capacitance table and the margins took the routed design's setup
from R4's -21.1 ps to -7.9 ps before the repair stage, and the repair
stage ended at +6.8 ps. Hold fell much further than in R4. Global route
read +13.1 ps at SS and +6.8 ps at FF, and the routed design -13.4 ps and
-9.9 ps, where R4 had kept +7.9 ps and 0.0 ps::

    [INFO FLW-0952] before ECO, slow corner: worst setup slack -7.9 ps, worst hold slack -13.4 ps
    [INFO FLW-0952] before ECO, fast corner: worst setup slack 275.9 ps, worst hold slack -9.9 ps
    [INFO RSZ-0046] Found 700 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 740 hold buffers.
    [WARNING FLW-0958] detailed route left 586 violations, see 5_4_eco_drc.rpt
    [INFO FLW-0952] after ECO, slow corner: worst setup slack 6.8 ps, worst hold slack 11.6 ps
    [INFO FLW-0952] after ECO, fast corner: worst setup slack 275.8 ps, worst hold slack 3.8 ps

The detailed route of the repair stage stopped twice with DRT-1231 on a
scan enable pin next to new cells, and its retry routed those nets again.
It then stayed at 586 violations (297 shorts, 183 end-of-line keep-outs,
60 spacing) from its 5th to its 64th iteration. 72 of them involve
``pb_rsp_data`` nets at the west edge, where hold buffers of the input
port class went in among 512 pins on a 0.225 um pitch, and most of the
rest lie in the merge unit's centre. Hold buffers added after routing do
not fit there.

The capacitance table explains little of the hold loss. G8 timed again
with the platform's table reads +7.6 ps at SS and +5.3 ps at FF, against
+13.1 ps and +6.8 ps with the fitted one, so routing still costs 15 to
21 ps of hold against the stock estimate. Its cause was traced later on
R6 (run T1, below). A
hold margin of 25 ps at global route was tried on C9 (G11) and was
dropped, because its repair had added 6,474 hold buffers, four times G7's
1,510, and was still going when it was stopped. Global route keeps a setup margin of 25 ps (f5aaffa),
which cost G11 6 buffers and 148 resized cells.

One clock leaf, ``clknet_leaf_11_u_stats.low_clk``, reads 92.9 ps at SS
at five sinks about 20 um from its buffer and 33 ps at the other fifteen,
so the route reaches those five by a detour. Sizing its buffer up to
BUFx24 left 87.8 ps. The repair stage now moves such sinks to a buffer of
their own (c912f11). On R5's routed database it splits that leaf and
moves its five sinks, but no routed run has used it yet.

Sign-off of R5
--------------

S10 is the ``signoff run signoff/txmac.toml --record`` that ``make
signoff`` ran on R5's final database. It failed on the clock pin slew
alone, at the leaf above, and 26 checks passed::

    FAIL  clocks       14 of 16 items passed, 1506 s
            fail slew/func/TT: 85.441 ps (at most 60), u_stats.low_value_q[138]$_DFF_P_/CLK; 5 of 10801 pins over
    PASS  slack        36 of 36 items passed, 286 s
    PASS  routing      6 of 6 items passed, 1437 s
    PASS  drc          3 of 3 items passed, 1191 s
            note: the deck ran on 55 of the die's 273 windows; --seed draws others
    SIGNOFF FAIL txmac (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` was not applicable, because the clone had no locked reference
beside it. The 586 markers of the repair stage's route are not among the
rules that ``routing`` judges, and the DRC deck found none that it judges
on the windows that it ran. That was read from the verdicts only, and the
markers' places were not compared with the deck's windows.

==============================  ====================  ====================
figure                          R4 (S8, E2)           R5 (S10, E3)
==============================  ====================  ====================
setup, SS                       +0.13 ps              +6.8 ps
hold, worst corner              +2.9 ps (FF)          +3.8 ps (FF)
setup before the repair stage   -21.1 ps              -7.9 ps
hold before the repair stage    0.0 ps (FF)           -13.4 ps (SS)
clock pin slew, TT              62.1 ps, 2 pins       85.4 ps, 5 pins
hold buffers after the tree     7,070                 6,734
hold buffers at global route    8,571                 8,900
hold buffers after repair       8,636                 9,640
placed cells at sign-off        67,941                68,834
wire length                     530,252 um            540,012 um
power at TT                     69.7 mW               72.4 mW (estimate)
drop, VDD / VSS                 1.44 / 1.27%          1.46 / 1.27% (estimate)
insertion, skew at SS           333.0, 47.6 ps        325.5, 52.6 ps
insertion, skew at TT                                 259.5, 42.8 ps
insertion, skew at FF           225.0, 36.6 ps        224.5, 39.7 ps
detailed route                  2 h 2 min, 8 threads  1 h 43 min, 12 threads
repair stage                    38 min                about 69 min
==============================  ====================  ====================

``make hold-count`` in the same command classed R5's hold buffers:

==========================================  =============  =============
class                                       C12 (tree)     G8 (global)
==========================================  =============  =============
macro inputs                                692            935
scan shift                                  974            1,337
functional, between gated trees             3,315          4,799
input ports ``pb_rsp_*`` to ``r0_clk``      1,735          1,811
input ports ``ring_in_*``                   18             18
total                                       6,734          8,900
==========================================  =============  =============

Against R4's C8 the tree stage placed 336 fewer, but global route added
2,166 against G5's 1,501, so the total rose from 8,571 to 8,900. The cause
of that rise was not traced. The between-trees class stays the largest,
which the leaf gate trials address.

The project's own checks on R5 (``make final-checks``) pass: flow
settings with 48.23% utilization at the floorplan and an SLVT share of
6.1% of 68,834 cells, insertion and skew at SS, TT and FF, spare cells at
2.23% of 73,611 instances with every point within 19.13 um, the scan flush
through all 32 chains of the final netlist, and the four-state check. On
the tree's placement estimate the worst clock pin slew read 38.7 ps at TT
(C12), so the detour leaf shows only once routed.

Rebuild R6
----------

R6 is ``make signoff`` from a fresh clone of b44e6fa with an empty build
folder and an empty HOME, started at 03:11, with the locked reference
beside the clone. Its flow differs from R5's by three changes that no
routed run had used: global route repairs setup with a 25 ps margin
(f5aaffa), the repair stage splits a clock leaf that stays over the slew
limit (c912f11), and its route retries up to 12 rounds against DRT-1231
(f8e218a). Placement and the tree are R5's to the bit (C18 repeats C12).

==================  ===========  ===========  =================================================================
stage               time         peak memory  result
==================  ===========  ===========  =================================================================
synthesis           3 min        0.4 GB       56,324 cells
floorplan           2 min        0.9 GB
placement (P9)      26 min       1.4 GB       61,975 instances
clock tree (C18)    8 min 27 s   1.8 GB       setup +41.5 ps, hold -2.5 ps, 6,734 hold buffers
global route (G13)  26 min 54 s  2.6 GB       setup +26.6 ps, 2,166 hold buffers, no overflow, 72,871 instances
detailed route      1 h 39 min   27.5 GB      clean, 538,635 um of wire, 737,216 vias, 12 threads
repair stage (E4)   55 min       28.9 GB      806 cells added (799 hold buffers), 2 leaves split, clean route
final report        6 min        2.7 GB
==================  ===========  ===========  =================================================================

The setup margin held: global route read +26.6 ps and the routed design
+21.6 ps before the repair stage, a loss of 5 ps against R5's 23 ps. The
same leaf as in R5 routed by a detour, and the repair stage split it and
one of the same unit's gated leaves::

    [INFO FLW-0952] before ECO, slow corner: worst setup slack 21.6 ps, worst hold slack -13.4 ps
    [INFO FLW-0952] before ECO, fast corner: worst setup slack 277.6 ps, worst hold slack -10.2 ps
    [WARNING FLW-0954] clock net clknet_leaf_11_u_stats.low_clk stays at 85.4 ps at its sinks, driven by clkbuf_leaf_11_u_stats.low_clk (BUFx24_ASAP7_75t_SL)
    [INFO FLW-0960] clock net clknet_leaf_11_u_stats.low_clk: 5 sinks over 55 ps moved to clkbuf_leaf_11_u_stats.low_clk_split
    [INFO FLW-0960] clock net clknet_leaf_11_u_stats.u_write_gate.gated_clk: 2 sinks over 55 ps moved to clkbuf_leaf_11_u_stats.u_write_gate.gated_clk_split
    [INFO RSZ-0032] Inserted 799 hold buffers.
    [WARNING FLW-0957] round 1: u_merge.r2_residue_q\[97\]$_DFF_P_/SE has no access point, net net7936 is routed again
    [INFO FLW-0958] detailed route clean after 2 round(s)
    [INFO FLW-0952] after ECO, slow corner: worst setup slack 22.0 ps, worst hold slack 11.8 ps
    [INFO FLW-0952] after ECO, fast corner: worst setup slack 277.1 ps, worst hold slack 4.8 ps

The repair stage's route was clean this time, where E3 had stopped at 586
markers. The DRT-1231 retry ran once and served.

Hold lost in routing
--------------------

R5 lost 15 to 21 ps of hold between global route and routing, and R6
lost the same (G13 +16.2 ps at SS and +6.8 ps at FF, the routed design
-13.4 ps and -10.2 ps before the repair stage). In run T1 the 20,316
worst hold paths of each were timed one corner a session, G13 with the
flow's global route estimate and the routed database with the repair
stage's own extraction, and matched by endpoint (20,072 at SS, 20,077 at
FF). Both clock edges and the data arrive 30 to 50 ps earlier once
routed, and they move together: over all matched endpoints the hold slack
moves by a median of -1.9 ps at SS and -0.7 ps at FF.

The loss lies in the tail. At FF 3,188 endpoints were within 15 ps at
global route, most of them left at the repair's 10 ps margin, and routing
moved them by +0.6 ps on average with a standard deviation of 4.2 ps; the
worst 1% lost 10.4 ps or more. With that many endpoints at the margin,
the estimate's scatter alone takes the worst of them to -10.7 ps, so the
loss is not a bias that a better table would remove. At SS the six
endpoints below 0 ps are scan hops in the statistics, calendar and
register units, whose data paths became 18 to 59 ps faster once routed
while their capture clock moved 33 to 53 ps earlier::

    dslack  ddata  dlaunch  dcapture  endpoint (SS, routed slack)
    -27.7   -32.2  -44.9    -51.0     u_stats.low_value_q[58]/SI     -11.5
    -32.3   -18.5  -44.9    -32.8     u_calendar.page0_q[279]/SI      -9.4
    -51.5   -59.3  -44.9    -53.4     u_stats.low_value_q[85]/SI      -3.7

A wider margin at global route would pay for the whole tail (G11 had
added 6,474 buffers at 25 ps and was still going), while the repair stage
after routing fixes only the endpoints that really fail (740 buffers in
E3, 799 in E4), so the flow keeps that split.

The scripts of T1 are in ``tests/analysis/hold_scatter``:
``hold_paths.tcl`` writes the table of one database at one corner (T1
ran it four times, G13 with its global route and the routed database with
the SPEF that the repair stage extracts), and ``hold_scatter.py`` matches
two tables and prints the figures above. T1's four tables were still in
that session's build folder; ``hold_scatter.py`` read them again (T2) and
gave every figure of this section: 20,072 and 20,077 endpoints matched,
medians of -1.9 and -0.7 ps, the 3,188 fast-corner endpoints within 15 ps
moving by +0.6 ps on average with a standard deviation of 4.2 ps, the
worst 1% by -10.4 ps or more, the worst at -10.7 ps, and the three rows of
the table. ``hold_paths.tcl`` is T1's script with its one absolute path
made relative to the repository; it has not been run again since, and
the tables are not committed (about 4 MB each).

Sign-off of R6
--------------

S11 is the ``signoff run signoff/txmac.toml --record`` that ``make
signoff`` ran on R6's final database. Every item passed, ``lock``
included, but ``clocks`` failed on the pending row that R5's miss had
left, since nothing failed under it any more::

    FAIL  clocks       16 of 17 items passed, 1133 s
            fail pending/slew/*/TT: nothing fails under the pending row txmac:clocks:slew/*/TT: remove the row
    SIGNOFF FAIL txmac (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The row was removed (d3d1549), A0's views from R6 were committed under
``[[rebuilt]]`` (cf39262), and S12 ran the whole ``signoff run
signoff/txmac.toml --record`` again on R6's build from a clone of
d3d1549, with the locked reference beside it::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  slack        36 of 36 items passed, 276 s
    PASS  clocks       16 of 16 items passed, 1533 s
    PASS  drc          3 of 3 items passed, 1768 s
            note: the deck ran on 55 of the die's 273 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 1770 s
    SIGNOFF PASS txmac: 29 passed; not applicable: frozen, antenna, levels, faults, record

It took 32 minutes at 12 jobs beside B0's repair stage. Its figures equal
S11's, and ``runs/signoff.csv`` holds them. The worst clock pin reads
40.4 ps at TT (``spare_c1r0_sdfhx1_2/CLK``), setup +22.0 ps at SS, and
hold +12.5 ps at SS, +10.0 ps at TT and +5.9 ps at FF, in both modes.

``make final-checks`` in R6's command passed: flow settings with 48.23%
utilization at the floorplan and an SLVT share of 6.2% of 68,900 cells,
insertion and skew at every corner, spare cells at 2.23% of 73,677
instances with every point within 19.13 um, the scan flush through all 32
chains of the final netlist, and the four-state check.

==============================  ====================  ====================  ====================
figure                          R4 (S8, E2)           R5 (S10, E3)          R6 (S12, E4)
==============================  ====================  ====================  ====================
setup, SS                       +0.13 ps              +6.8 ps               +22.0 ps
hold, SS / TT / FF              +2.9 ps (FF)          +12.9 / +9.1 / +3.8   +12.5 / +10.0 / +5.9
setup before the repair stage   -21.1 ps              -7.9 ps               +21.6 ps
hold before the repair stage    0.0 ps (FF)           -13.4 ps (SS)         -13.4 ps (SS)
clock pin slew, worst           62.1 ps TT, 2 pins    85.4 ps TT, 5 pins    40.4 ps TT, none over
hold buffers after the tree     7,070                 6,734                 6,734
hold buffers at global route    8,571                 8,900                 8,900
hold buffers after repair       8,636                 9,640                 9,699
placed cells at sign-off        67,941                68,834                69,885
wire length                     530,252 um            540,012 um            540,187 um
power at TT                     69.7 mW               72.4 mW (estimate)    72.4 mW (estimate)
drop, VDD                       1.44%                 1.46% (estimate)      1.45% (estimate)
insertion, skew at SS           333.0, 47.6 ps        325.5, 52.6 ps        323.7, 52.3 ps
insertion, skew at TT                                 259.5, 42.8 ps        256.0, 39.7 ps
insertion, skew at FF           225.0, 36.6 ps        224.5, 39.7 ps        221.9, 37.4 ps
detailed route                  2 h 2 min, 8 threads  1 h 43 min, 12        1 h 39 min, 12
repair stage                    38 min                about 69 min          55 min
routing markers after repair                          586                   0
==============================  ====================  ====================  ====================

The insertion and skew are ``make final-checks`` on the final database and
its SPEF, and the slew of R6 is S12's. The hold buffers of R6 at the tree
and at global route equal R5's, because the stages up to the tree are
identical and global route's setup margin added no hold buffer. The
leaf gates (C17, G12) have not been through a routed run.
