Clock tree at 40 slots
======================

Runs C3 to C5 built the clock tree on the 40-slot placement (run P5,
``make synth floorplan place`` at the commit of C3, which gave the same
61,959 instances as P3). Each ran ``make cts`` with 8 threads, and the
insertion and skew come from ``make clock-check`` on the stage's database,
with clock wires estimated on M5.

C3 changed two things against C2. Every cell of the trunk and the tree is
SLVT, and the clock gates are ICGx2 SLVT in place of ICGx1 LVT. In C2 the
ten stages from the pin to a flop took 35 to 70 ps each. ``post_cts.tcl``
also stitches each scan chain again in clock leaf order once the tree is
built. The chains keep their flops and ends, and a synchronizer's two stages
stay together. Leaf changes along the chains fell from 6,543 to 1,436.

::

    [INFO FLW-0965] scan chains by clock leaf: 6543 leaf changes before, 1436 after
    clock slow: 10686 sinks, insertion min 322.6 max 384.6 mean 339.1 ps, skew 62.0 ps (limits 350, 80) FAIL

In C3 the leaf means before the balance ran from 171 to 329 ps, yet 2,075
sinks ended above 350 ps. The whole-tree padding had taken 12 ps for the
step of a delay buffer, which gave 17 to 18 ps, so the early trees went past
the target by up to 55 ps. Hold repair placed 10,669 buffers. About 4,000 of
them were on the macros' inputs, which need 50 ps of hold at every corner.

C4 pads the trees in up to three passes, with a long step first and each
tree's measured step after it. It also clocks the macros 35 ps ahead of the
registers, because their inputs have over 250 ps of setup slack. Hold
buffers on macro inputs fell from about 4,000 to 247. Setup then missed by
17.7 ps at a clock gate's enable. The cause was a fault in the balance
script that C2 had as well: it padded each gated tree at the gate's first
input pin, which is ENA and not CLK. C2's two setup misses at clock-gate
enables came from it. C5 pads each cell at the pin that the clock arrives on.

=====  =================  ===================  ===========  ========  ========  =============
run    slow insertion     fast insertion       hold         setup     hold      hold buffers
       min / max, skew    min / max, skew      endpoints    WNS (ps)  WNS (ps)
=====  =================  ===================  ===========  ========  ========  =============
C2     383 / 437, 54      233 / 262, 29        11,141       -10.8     -44.1     13,682 (stopped)
C3     323 / 385, 62      217 / 246, 29        4,786        -2.3      -7.0      10,669
C4     not measured                            4,403        -17.7     -4.2      8,070
C5     298 / 351, 52      206 / 241, 35        4,298        +26.3     -6.2      7,019
C6     300 / 341, 42      199 / 239, 40        4,057        +29.9     -4.7      6,811
=====  =================  ===================  ===========  ========  ========  =============

C2 is the 80-slot placement and is given for comparison. The WNS columns
are the stage's own estimate after repair, with a hold margin of 10 ps.

::

    [INFO FLW-0978] clock balance: leaf means 299.6 to 347.0 ps, 32 leaves over their target
    clock slow: latest 350.7 ps at spare_c6r2_sdfhx1_0/CLK
    clock slow: 10686 sinks, insertion min 298.2 max 350.7 mean 333.3 ps, skew 52.5 ps (limits 350, 80) FAIL
    clock fast: 10686 sinks, insertion min 206.2 max 241.1 mean 222.3 ps, skew 34.9 ps (limits 350, 80) PASS

C5 misses the insertion limit by 0.7 ps at one spare flop, and 32 leaves
still end more than one delay step over the target. The whole tree of the
south-east ungated registers sat one step high. Padding one tree unloads
the trunk net that it shares with the others, so every tree gets earlier,
and the step that a tree measures reads short. A trial in which each tree
stopped a step short, without any other change, padded one tree on a step
that read far too short and put a leaf at 434 ps. In C6 each tree stops a
step short, no measured step counts as less than 15 ps (an SLVT BUFx2 gives
17 to 18 ps here), and each leaf rounds its count down. Three leaves then end over their target, and the slow
corner passes::

    [INFO FLW-0978] clock balance: leaf means 298.5 to 336.5 ps, 3 leaves over their target
    clock slow: 10686 sinks, insertion min 299.5 max 341.1 mean 326.8 ps, skew 41.6 ps (limits 350, 80) PASS
    clock fast: 10686 sinks, insertion min 198.6 max 239.0 mean 218.7 ps, skew 40.4 ps (limits 350, 80) PASS

Skew meets 80 ps at both corners in C5 and C6 with the macros counted.
Most of the hold buffers now sit
between flops of different gated trees (INVx1 and NOR2 inputs after a QN,
and D pins), where the trees differ by up to 35 ps at the fast corner.
These figures rest on placement estimates and on the macro's typical-only
model, so the routed run replaces them.
