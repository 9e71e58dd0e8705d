Three mends of the RTL: layout run R17 and its sign-off
=======================================================

Three faults were shown at the ports of ``txmac`` on A0, B0 and the grade
``txmac_1g25`` alike, each with input that the Kirkham-TXMAC interface
allows. Each is mended at its cause in the RTL that all three share, the
bench has a test for each that fails before the mend, and A0, B0 and the
grade were laid out again from a clean build folder (R17) and signed off
against the same targets. B0 is still the metal-only change of A0.

Faults and mends
----------------

Ring reset. The ring node took a request for itself only with the
handshake idle, and the handshake has no ring reset, so that an access cut
by a ring reset still completes in the core. A request in the first ring
cycles after a short ring reset was therefore neither taken nor forwarded
and never answered. The node now takes it, keeps its fields in a stage
register while the core may still be sampling the cut access's fields,
and raises the request from the state HOLD once the handshake is idle
(``rtl/txmac_ring.sv``, 073530b).

Open bit. A channel in DROP with an empty residue read open, and DROP ends
only at an EOP segment or a good SOP segment, so the removal sequence of
the interface never ended after an aborted frame or an underrun. The open
bit is now state FRAME or residue not 0 (``rtl/txmac_merge.sv`` and the
grade's patch, 073530b). The framing table and the counts are unchanged.

Counter reads. A read waited for a cycle in which its counter store had no
update, which never comes when the store is updated in every cycle, and
the node then dropped every later request. After 15 cycles of waiting a
read now takes the read port, and the update that it displaces is held.
The held update goes in at the next cycle without an update, or merges
with the next update of its channel, which its slot brings one round
later. One whose slot a page swap removed is exchanged for the next update
once a round has passed, and that one drains a round later. A read waits
while an update is held, so no read sees a store without it
(``rtl/txmac_stats.sv``, 073530b, with the age limit taken from
``CAL_SLOTS`` in 3ab8994).

Tests
-----

The unit benches changed with the mends (073530b, 3ab8994). The ring
bench expected the request during a cut handshake to be dropped and now
expects it answered, for a read and for a write. The statistics bench
drives an update in every cycle with one, five and 40 channels in turn,
across a change of the channels as after a page swap, and with reads back
to back, and bounds every read at 2 x 40 + 8 cycles. Its run U1 on 3ab8994
passed with 10,053 checks: 406 held updates merged, 9 exchanged and 3
drained, the slowest read under saturation 47 cycles.

The top-level bench (02cc47a) has two new runs and a new part of
``ring`` (Kirkham-TXMAC verification, Runs), since the bench may hold
twelve runs at most. N1 ran the three on the RTL of d52155b, before the
mends, with the new bench at 0.8888 ns::

    ring               BENCH FAIL (36 mismatches)
      mismatch at 12316.300 ns: no response to 0100 after 256 ring cycles
      mismatch at 12316.300 ns: write of 0100 in the first ring cycle after a ring reset first sampled at take + 1 answered 0 with status 0
      mismatch at 12456.300 ns: register 0100 reads 0000000000000000, expected 0000000000000041
    open_after_abort   BENCH FAIL (6 mismatches)
      mismatch at 8476.300 ns: read of 0005 gives 0000000008002000, model had 0000000000000000 to 0000000000000000 during the access
      mismatch at 8476.300 ns: channel 13 reads open in DROP with an empty residue
    counter_read_busy  BENCH FAIL (36 mismatches)
      mismatch at 9456.300 ns: no response to 1056 after 256 ring cycles
      mismatch at 12046.300 ns: no response to 0000 after 256 ring cycles

In ``ring`` 12 of the 18 writes after a cut read went unanswered there,
all at the first two reset positions. The other ten runs pass on that RTL
with the new bench. On 3ab8994, S48 (``signoff run signoff/txmac.toml
--only design,bench``) and S49 (the same for B0, with the rebased patch
of B0's bench) passed 16 of 16 items each, at 403.91 and 403.89 Gb/s.

Layout run R17
--------------

R17 is ``make signoff`` at 4c2e9cc in the working copy, with the build
folder emptied first, started at 22:55 with the recorded sign-off runs
stood in (``record_run=true``), so that they run once the new views are
committed. Two starts before it, at 21:39 and 21:46, were stopped: the
first to give the statistics unit ``CAL_SLOTS`` (3ab8994), and its grade
branch kept running into the second's folders, so both were stopped and
the folder emptied. No figure here comes from them.

R17's grade branch stopped in placement with FLW-0962: the placement's
timing repair had put a buffer after the inverter between the core reset
synchronizer's two stages, and the scan stitch looked through one cell
only. The search now follows up to four (02e37df), and on R17's A0
placement it names the same second stage for each of the five
synchronizers as before, so A0's chains are unchanged. The grade's branch
was started again from synthesis at 23:30 with the fix.

L9 is ``--only rtl`` on R17's synthesized A0 netlist (a copy of
``signoff/txmac.toml`` with ``files.odb`` set to ``1_synth.odb``): PASS,
7 of 7 items, 32 of 35,000 compare points resting on 20,000 random
cycles, as before the mends.

==========  ============  ==========================  ==========================
run         stage         A0                          grade
==========  ============  ==========================  ==========================
P12, P13    placement     +49.7 ps                    +31.5 ps
C31, C32    clock tree    +16.8 ps, hold +5.7 ps,     +14.4 ps, hold +4.8 ps,
                          3,241 hold buffers          3,406 hold buffers
G19, G20    global route  -2.7 ps, no overflow,       +11.2 ps, no overflow,
                          496 hold buffers            287 hold buffers
==========  ============  ==========================  ==========================

A0's worst path at global route runs from ``u_merge.r2_count_q[0]``
through three buffers to a NAND2x2 that takes 136 ps, and on to
``u_merge.r3_residue_q[15]``. A0's detailed route took 67 minutes and
ended with no violation. On the extracted wires the repair stage then
read::

    [INFO FLW-0952] before ECO, slow corner: worst setup slack -24.8 ps, worst hold slack 2.9 ps
    [INFO FLW-0952] before ECO, fast corner: worst setup slack 265.6 ps, worst hold slack -0.1 ps

Routing cost A0 22 ps of setup against global route, where R6 lost 5.
The stage's setup repair, on estimated wires, found no violation, and it
added 247 hold buffers. Its detailed route met DRT-1231 in its first two
rounds (a scan enable pin without an access point) and was in its third
at 02:25.

The repair stage therefore gains a last step (``flow/eco_vt.tcl``): on
the extracted wires, the logic cells of paths under 5 ps of setup slack at
the slow corner go from LVT to SLVT, round by round, until the worst slack
reaches the margin. The two flavors have the same footprint and pins, so
no wire or cell moves, and clock cells, flops and clock gates keep theirs.
Y1 ran the step on R17's routed A0 before the repair stage
(``5_3_fillcell.odb`` with that stage's extraction), without writing the
database::

    [INFO FLW-0963] Vt round 1: 121 cells to SLVT, worst setup slack was -24.8 ps
    [INFO FLW-0952] after the Vt swap, slow corner: worst setup slack 15.4 ps, worst hold slack 2.9 ps
    [INFO FLW-0952] after the Vt swap, fast corner: worst setup slack 283.7 ps, worst hold slack -0.1 ps

Hold did not move. E6 is the repair stage that followed.

The repair stage's own route needed three rounds, the first two stopped by
DRT-1231, and the third ran 64 iterations and left 426 violations (333
metal spacing and 67 shorts, on M1 and M2 over the whole die, 192 of them
against the VDD and VSS rails and many against clock nets). On its
extracted wires the stage then read +10.5 ps of setup and +13.2 ps of hold
at SS, +3.1 ps of hold at FF, and no slew or capacitance violation, so the
Vt step, applied to its database in a session of its own, found no path
under its margin and changed nothing. The stage's own route therefore
gains a further step (``flow/eco_drc.tcl``): the signal nets named in the
router's report lose their wires and are routed again, up to three rounds.
D1 ran that step on E6's database in a session of its own, with the fill
cells in place, and then Y2 extracted the result and ran the Vt step on
it, as the stage does after its route::

    [INFO FLW-0964] DRC round 1: 104 nets routed again, 0 violations left
    [INFO FLW-0952] after ECO, slow corner: worst setup slack 3.2 ps, worst hold slack 13.2 ps
    [INFO FLW-0952] after ECO, fast corner: worst setup slack 288.9 ps, worst hold slack 3.0 ps
    [INFO FLW-0963] Vt round 1: 16 cells to SLVT, worst setup slack was 3.2 ps
    [INFO FLW-0952] after the Vt swap, slow corner: worst setup slack 16.7 ps, worst hold slack 13.2 ps
    [INFO FLW-0952] after the Vt swap, fast corner: worst setup slack 288.9 ps, worst hold slack 3.0 ps

Y2's database is R17's A0 repair result (``5_route.odb``), and the flow's
final stage ran on it. The repair stage was not run again whole with both
steps in it, so a rebuild runs the DRC step before the fill cells rather
than after them, and whether it then gives the same database was not
checked. ``doc/img/routed_r17.png`` is R17's routed A0.

A0's own checks on R17's final database (``make final-checks``,
``clock-check``, ``hold-count``, ``hold-count-final``) all passed:

* clock at SS, TT and FF: insertion at most 313.3, 254.8 and 225.4 ps,
  skew 75.5, 64.0 and 59.0 ps (limits 350 and 80), 10,803 sinks
* SLVT share 8.7% (5,569 of 64,107 cells)
* spares 2.39% of 68,895 instances, the farthest core point 19.56 um from
  a spare cell
* the scan flush of the final netlist through 32 chains, and the
  four-state check of the RTL
* K10, hold buffers in the final design: 3,981 in 2,806 chains (macro
  input 382, scan 894, between trees 966, same tree 8, other 1,731)

The floorplan sizes the die from the cell area, so the mended RTL's die
is 203.904 x 127.44 um against release 1.2's 203.04 x 126.9 um (aspect
1.600 both), and the pins, which follow the placement, moved:
``scripts/compare_pins.py`` finds 1,228 differences against release 1.2's
abstract. R17's A0 is therefore not a drop-in replacement for release
1.2's in a chip that has placed it. Its views are committed (98bd246).

S50 is A0's recorded sign-off run on R17 (``make record-a0``, started
at 03:51 with nothing else running). When this record was written, 45
minutes in, it had passed 24 checks, and it ended at 04:44::

    SIGNOFF PASS txmac: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: bench_line_rate_gbps=403.91 bench_latency_cycles=7 synth_cells=56896 die_area_um2=25986
      core_area_um2=24254 power_mw=71.321 period_ns=0.8888 setup_slack_ns=0.016674 hold_slack_ns=0.002991

The power figure rests on the macros' typical-only model and is an
estimate. The run wrote its 15 figures to ``runs/signoff.csv``.

S50's mutants check passed its bars, but two control mutants of the
statistics unit survive the bench, beside the merge unit's two known
survivors: ``'!event_update_q[lane] || read_forced'`` stuck at 1 in
``read_issue`` (a read takes the port at once even with an update in its
lane, displacing the update), and ``held_stale[0]`` stuck at 0 in
``held_merge`` (a stale held update merges instead of being exchanged).
Both leave every count right and change only when a read is served, which
the bench judges against a window of values. The unit bench
(``tests/unit/txmac_stats_tb.sv``) was not run on either. They want a
better test, which was not written.

B0's change on R17's A0 was started and stopped by hand in its routing
at 03:51, so that A0's recorded sign-off run could have the machine's
memory; B0 is not made. The grade is placed, clocked and globally routed
(G20) and not routed.

A stronger test of counter reads
--------------------------------

The read priority mutant is now caught. ``counter_read_busy`` reads the
busy channel's aborted count eight times, at eight ring phases, and fails
a read served less than 15 cycles after the node's take (Kirkham-TXMAC
verification, Runs). The RTL gives 21 cycles on every read at 0.8888 and
0.8 ns, the mutant 6. S51 and S52 (``--only design,bench`` on A0 and on
B0's patched bench) pass 16 of 16 items, with 5.45 s of simulation for
all twelve runs on A0. M4 (``--only mutants`` on A0) catches 28 of 30
and 19 of 20 control mutants in 10 minutes::

    95,control,caught,test=counter_read_busy,"rtl/txmac_stats.sv:161: '!event_update_q[lane] || read_forced' stuck at 1 ...
    run counter_read_busy: busy reads read by 21 to 21 cycles after their takes, 15 needed

The mutant ``held_stale[0]`` stuck at 0 in ``held_merge`` survives, and
no input of the interface reaches it: a held update ages to ``CAL_SLOTS``
only where a page swap takes effect between a forced read and its slot's
next visit, and a swap takes effect before the next access reaches the
core. A probe of every run with displays in a scratch copy of the RTL
found 28 forced reads, all merged, and no held update that aged. The
verification plan lists it. The record above said that both mutants
leave every count right; the second would count a good frame twice if
its state were reached.

P14 is A0's placement stage run again at a720051 from R17's floorplan,
with the scan stitch fix of 02e37df: its database equals P12's
(sha1 ``23bc864e``), so the fix leaves A0 as it was.

The grade on R17
----------------

The grade's detailed route (RG17) took 1 h 22 min at 12 threads and
26.0 GB and ended with no violation. Its repair stage E7 read on the
extracted wires::

    [INFO FLW-0952] before ECO, slow corner: worst setup slack -3.7 ps, worst hold slack -8.2 ps
    [INFO FLW-0952] before ECO, fast corner: worst setup slack 201.5 ps, worst hold slack -6.8 ps

It added 367 hold buffers and 4 slew buffers, and its route met DRT-1231
in its first round and left 729 violations after the second. The DRC
step's first round then stopped with DRT-1231 on a scan enable pin, which
that step did not handle, so the stage failed after 88 minutes and wrote
no database. Both routes now share the loop that destroys such a net's
wires and routes again (897f4bf), and the stage was run again (E8).

E8 ran the stage again at 897f4bf and repeated E7 to the line up to the
DRC step: the same repair, the same DRT-1231 in the first route's first
round and 729 violations after its second. The DRC step's first round
met DRT-1231 again, routed on past it, and left 771 violations::

    [INFO FLW-0964] DRC round 1: 560 nets routed again, 771 violations left

They are 328 shorts, 198 end-of-line keep-outs, 171 metal spacing, 39
cut spacing and 35 others. 202 of them lie within 10 um of the west
edge, 126 on ``pb_rsp_*`` nets (cut spacing on V3 at the input pins,
x = 0.108 um, among them) and 81 against VDD or VSS. The other 569 lie
over the whole die, 1 to 62 in each 10 um column, and most of them are
shorts and spacing between two signal nets on M2 and M3, so crowding at
the west edge does not explain them. Where A0's route
left 426 violations, one round on 104 nets cleared them (D1); here the
same nets come back. The second and third rounds routed 570 nets each and left 771
violations both times. The stage then extracted the wires and read, with
8 cells taken to SLVT by the Vt step::

    [INFO FLW-0952] after the Vt swap, slow corner: worst setup slack 18.2 ps, worst hold slack 19.2 ps
    [INFO FLW-0952] after the Vt swap, fast corner: worst setup slack 201.8 ps, worst hold slack 7.9 ps

So the grade meets timing on its extracted wires, but its route is not
clean. Its final stage was started and stopped by hand, so that the
machine was free for CI, and the grade's views, own checks and sign-off
have not run.

The grade's repair stage with every net routed again (E9)
---------------------------------------------------------

In E8 the count of violations stood still from the route's fifth
iteration to its 64th and through three DRC rounds, while the nets named
in them were routed again each round. The router found no way round the
new cells among the wires that the stage keeps, and the same nets came
back. ``TXMAC_ECO_REROUTE = all`` (bd0edc4, set in the grade's
configuration only) takes the wires off every signal net after the
repair, and the router builds them all again from the guides of the
first global route, with those of the changed nets renewed. A0 and B0
keep the default, which routes only the changed nets again.

E9 ran the stage so at bd0edc4, alone at 14 threads, from RG17's
database. The repair before the route was E8's to the line (371 cells:
367 hold buffers, 4 slew buffers). The route ended clean after six
iterations (22,274, 3,139, 2,465, 102, 15, 0), in 62 min 54 s at 27.9 GB
at most, with 523,126 um of wire against RG17's 522,698, so the DRC step
did not run. On the extracted wires, with 17 cells taken to SLVT by the
Vt step::

    [INFO FLW-0952] after ECO, slow corner: worst setup slack 2.2 ps, worst hold slack 20.4 ps
    [INFO FLW-0952] after ECO, fast corner: worst setup slack 200.5 ps, worst hold slack 3.5 ps
    [INFO FLW-0952] after the Vt swap, slow corner: worst setup slack 12.2 ps, worst hold slack 20.4 ps
    [INFO FLW-0952] after the Vt swap, fast corner: worst setup slack 200.5 ps, worst hold slack 3.5 ps

The whole stage took 71 min. Against E8, whose kept wires gave +7.9 ps
of hold at FF, the new wires leave +3.5 ps: the hold repair was judged
on RG17's wires, and every net then got new ones.

The grade's tail then ran by hand on E9's database, in this order:
``make grade-final``, ``grade-views``, ``grade-pins`` (outline and 1,258
pins equal to the committed abstract, which keeps 1.1's),
``grade-final-checks`` (flow settings, SLVT share 7.3%, spares, the scan
flush of 32 chains and the four-state check on the grade's RTL, all
passing), ``grade-clock-check``, ``grade-hold-count`` and
``grade-hold-count-final`` (K12: 4,162 hold buffers in 3,042 chains,
835 at macro inputs, 789 on scan shift paths, 823 between trees and
1,715 others, all on paths from input ports), the layout picture
``doc/img/routed_1g25_r17.png`` and ``grade-views-commit``. The views were
committed (9666f4c) before S54, the grade's recorded sign-off run
(``make record-grade`` at 12 jobs, 36 min, alone on the machine)::

    SIGNOFF PASS txmac_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record

It gave setup +12.2 ps at SS, hold +20.4, +12.0 and +3.5 ps at SS, TT and
FF in both modes, 404.31 Gb/s and latency 7 on the bench at 0.8 ns,
60,767 placed cells and 75.49 mW (an estimate), with ``rebuilt`` finding
the committed views equal and its mutants check catching 28 of 30 and
19 of 20. Its figures are in ``runs/signoff.csv``.

B0 on R17
---------

B6 is B0's change on R17's final A0 database (``make b0-eco``, then
``make b0``), alone on the machine. It rewired 1 + 24 spare cells: the fetch-skip
threshold gate, and the underrun register's 24 cells with its 7 flops on
two ``clk`` leaves, in scan chains 9 and 14. No cell was added, moved or
resized. Its route took 23 min 44 s of the change's 29 min 34 s, at 14
threads and 29.1 GB at most, and ended with no violation after four
passes (240, 127, 126, 0). B0's layers below M1 are identical to A0's::

    PASS base layers: .../base/6_final.gds and .../b0/6_final.gds are identical below M1

K11 counts B0's hold buffers as A0's K10 (3,981 in 2,806 chains). The scan
flush of B0's final netlist passes through 32 chains, the four-state
check passes on B0's RTL, and B0's abstract equals A0's byte for byte.
B0's views are committed from ``make views-b0``.

S53 is B0's recorded sign-off run (``make record-b0`` at four jobs,
09:20 to 10:37, beside the grade's repair stage E8, with B6's views
committed first)::

    SIGNOFF PASS txmac_b0: 30 passed; not applicable: antenna, levels, faults, record

It gave setup +16.6 ps at SS, hold +12.9, +9.6 and +3.1 ps at SS, TT and
FF, 403.89 Gb/s, latency 7 and 71.23 mW (an estimate), with ``frozen``
finding no change to ports, pins, outline, placement, base layers or the
clock tree, and ``rebuilt`` finding the committed views equal. Its
mutants check caught 28 of 30 and 19 of 20, the survivors being the
merge unit's two and ``held_stale[0]`` (above). Its figures are in
``runs/signoff.csv``.

A0's record with the head's bench
---------------------------------

S50 ran before the timed reads of ``counter_read_busy`` joined the bench.
S55 (``make record-a0`` at 12 jobs, 30 min, alone on the machine,
started at c10beda, with only documents changed while it ran) ran A0's
recorded sign-off again on R17's final database::

    SIGNOFF PASS txmac: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every figure that it writes to ``runs/signoff.csv`` came out as S50's
(setup +16.7 ps, hold +3.0 ps, 71.32 mW as an estimate, 403.91 Gb/s), so
the file is unchanged, and its mutants check caught 28 of 30 and 19 of 20.

A0's repair stage run whole (E10)
---------------------------------

E10 ran A0's repair stage whole at 9936125 (``make eco`` with the flow
folder in a scratch copy holding R17's ``5_3_fillcell.odb`` and
``5_1_grt.sdc``), alone at 14 threads, to see whether the stage that
``make signoff`` runs gives R17's A0, whose DRC and Vt steps ran by hand
(D1, Y2). Every timing, repair, route round and violation line of its
log equalled E6's, through the route's 64th iteration and its 426
violations. It was stopped by hand as its DRC step began, 1 h 44 min in,
so that the session could end between runs. Whether the DRC step in the
same session gives D1's result is not known.

State at this record
--------------------

Closed: the three mends, their tests, the documents, the scan stitch fix,
the repair stage's Vt and DRC steps and its option to route every net
again, A0's layout with its own checks, views and sign-off (S50, and S55 with the head's bench), B0's
change with its own checks, views and sign-off (S53), and the grade's
repair stage, own checks, views and sign-off (E9, S54). The read
priority mutant is caught (M4, S53, S54).

Open: A0's repair stage has been run whole only up to its DRC step (E10,
equal to E6 so far), so a rebuild at the head may differ from R17's A0
from the DRC step on, and
``make signoff`` has not been run whole at the head. The stale
held-update mutant survives, out of the ports' reach.
