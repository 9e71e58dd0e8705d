Release 1.0
===========

Release 1.0 is A0 and B0 signed off from one fresh clone of the release
commit: ``make release``, which is ``make signoff`` with the release bars
(``signoff run --release``) on both sign-off runs, from an empty build
folder and an empty HOME, with the locked reference beside the clone. It
is commit ae7bdda, whose fresh clone (R8) rebuilt A0 and B0 to the byte
and passed with the release bars on both (S19, S20). This record also
gives the trial of the release bars on R6's build, the two checks that B0
had not run, and the first release run R7.

Release bars on R6
------------------

Before the release run, the release bars were tried on the build that
gave S12 and S13 (R6 and B3), from a clone of e4e99ff, one configuration
after the other at 6 jobs, beside the first hour of R7:

* S15, ``signoff run signoff/txmac.toml --release -j 6``: SIGNOFF PASS,
  30 checks passed, ``record`` among them, and ``frozen``, ``antenna``,
  ``levels`` and ``faults`` not applicable. It took 47 min 36 s, and the
  whole machine used at most 14.1 GB while it ran.
* S16, ``signoff run signoff/txmac_b0.toml --release -j 6``: SIGNOFF PASS,
  31 checks passed, with ``antenna``, ``levels`` and ``faults`` not
  applicable. It took 51 min 7 s, at most 18.9 GB for the whole machine.

::

    SIGNOFF PASS txmac: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS txmac_b0: 31 passed; not applicable: antenna, levels, faults

Their figures equal S12's and S13's: setup +22.0 ps (A0) and +21.9 ps
(B0) at SS, hold +5.9 ps and +5.8 ps at FF, power 72.4 mW and 72.3 mW
(estimates on the typical-only macro model), wire 5.4019e5 um and
5.4084e5 um. The mutant survivors are the two of S12 on A0 and the three
of S13 on B0. The command's help names three things that a release judges
differently: an ``[[extra_bench]]`` does not count, a ``[[fault]]`` marked
for release runs, and an open item fails. Neither configuration has any of
them, and the release bars changed no verdict.

B0's four-state check and its bench on A0's RTL
-----------------------------------------------

X2 is ``tests/xprop/xprop.sh --rtl build/b0/rtl`` on B3's patched RTL:
Icarus from all-unknown registers through both resets, each reset alone
and ring traffic, as X1 on A0's RTL::

    XPROP checked 7961 core cycles and 705 ring cycles; data outputs unknown in 0 of them
    XPROP PASS: no control output unknown after either reset took effect

The ``--rtl`` option was seen to fail on the RTL that ``--break`` makes
(a dropped reset of ``pb_req_valid``) and on a missing folder. From
6784ffd on, ``make signoff`` runs it in B0's branch.

B4 is ``eco/b0/bench_on_a0.sh`` (``make b0-bench-on-a0``): B0's patched
bench on A0's RTL, in a scratch copy of the committed project, with the
sign-off command's ``bench`` check alone at 4 jobs. Seven of the ten runs
fail on A0's RTL. The threshold shows in four of them, where A0 fetches
a segment that B0 skips at a residue of 48, and the underrun register
in three, where A0 reads 0 at address 0x0003::

    fail run/test=skip_close: ... cycle 1368 pb_req_valid expected 0 seen 1
    fail run/test=overflow: ... cycle 7157 pb_req_valid expected 0 seen 1
    fail run/test=workload: ... cycle 11648 pb_req_valid expected 0 seen 1
    fail run/test=spacing: ... cycle 26804 pb_req_valid expected 0 seen 1
    fail run/test=core_reset: ... read of 0003 gives 0000000000000000, model had 000000000000004c
    fail run/test=ring: ... read of 0003 gives 0000000000000000, model had 000000000000005f
    fail run/test=errors: ... read of 0003 gives 0000000000000000, model had 000000000000006d
    PASS bench on A0: on .../rtl the threshold fails in overflow, skip_close and the underrun register in core_reset, errors, ring

With ``--rtl`` naming B3's patched RTL, all ten runs pass and the script
fails, as it should. Each run took about 4 min 20 s.

The first release run, R7
-------------------------

R7 is ``make release`` from a fresh clone of 6784ffd with an empty build
folder and an empty HOME, started at 10:21, with the locked reference
beside the clone. That commit runs A0's views and own checks beside B0's
change once A0's final stage has ended, and A0's sign-off run beside B0's
once B0's routing has ended. It ran beside S15, S16, B4 and a CI run, and
repeated R6 to the bit as far as it went:

==================  ===========  ==========================================================
stage               ended        result, against R6
==================  ===========  ==========================================================
placement           10:59:53     ``3_place.odb`` has R6's sha1 (7f2f9639...)
clock tree          11:14:21     ``4_cts.odb`` has R6's sha1 (c85b625f...); 6,734 hold buffers
global route        11:48:53     the same log and metrics as G13, paths aside; 2,166 hold buffers
detailed route      13:34:38     538,635 um of wire and 737,216 vias, as R6; clean; 1 h 46 min
repair stage        stopped      the same leaf sizing, the same 806 cells and the same
                                 DRT-1231 retry as E4 when it was stopped at 13:51
==================  ===========  ==========================================================

R7 was 27 minutes behind R6 by the end of global route (88 minutes from
the start, against R6's 60), and global placement alone took 22.7 minutes
against R6's 13.9. The runs beside it are not the whole cause: R8, alone
through placement, took 22.1 minutes for global placement as well, so the
machine ran slower than during R6. With B0's routing at about 64 minutes
and both sign-off runs after it, R7 would have ended after the time that
this session had left for landing, so it was stopped in the repair stage
and gave no verdict. Its global-route database differs from G13's in
sha1, while the log and metrics are G13's but for the clone's paths; the
two databases were not compared cell by cell.

The release run, R8
-------------------

R8 is ``make release`` from a fresh clone of ae7bdda with an empty build
folder and an empty HOME, with the locked reference beside the clone. From
ae7bdda on, ``make signoff`` keeps a flow stage whose input databases,
committed flow files, tools and settings have the same content as when it
last ended well (``scripts/stage.sh``). R8 started at 13:52 and was
stopped in detailed routing at 15:18 by the end of a session. The same
command, started again in the same clone at 15:37, kept the five stamped
stages and went on from detailed routing:

==================  ===========  ==========================================================
stage               ended        result, against R6
==================  ===========  ==========================================================
synthesis           13:56:30     stamp written; kept at 15:37
floorplan           13:59:39     stamp written; kept at 15:37
placement           14:30:25     ``3_place.odb`` has R6's sha1 (7f2f9639...); kept at 15:37
clock tree          14:41:20     ``4_cts.odb`` has R6's sha1 (c85b625f...); kept at 15:37
global route        15:16:51     the same metrics as G13; 2,166 hold buffers; kept at 15:37
detailed route      17:17:30     737,216 vias, as R6; clean; 1 h 39 min, 28.4 GB at most
repair stage        18:15:12     58 min
final stage         18:26:01     ``6_final.v`` and ``6_final.def`` equal to R6's, byte for byte
A0's branch         19:16        views, own checks and clock report pass; then SIGNOFF ERROR
B0's branch         19:32:23     ``b0.v``, ``6_final.v`` and ``6_final.def`` equal to B3's; the
                                 own checks pass; then SIGNOFF ERROR
==================  ===========  ==========================================================

The final GDS differs from R6's only in the header's date. The own checks
on the final database passed as in R6: flow settings, SLVT share (4,248 of
68,900 cells, 6.2%), spares, the scan flush of 32 chains, the four-state
check, and insertion and skew at SS, TT and FF (323.7 ps and 52.3 ps at
SS). B0's branch used 1 spare cell for the threshold and 24 for the
underrun register (7 flops, all in chain 9), routed the change clean and
found the two GDS identical below M1, and the four-state check passed on
B0's RTL.

Both sign-off runs then stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make release`` at ae7bdda passed ``--record`` and ``--release`` to one
run, which signoff 1.6d refuses. The trial runs S15 and S16 had used
``--release`` alone, so the fault was not seen before. ``make release``
ended with status 2 at 19:32:23. bf83b2b makes ``make release`` run the
release bars in a run of their own after each recorded run, and checks it
with a stub command that fails on the two flags together.

Release 1.0 is made by hand from the same clone, as the release steps
state them: ``make signoff`` had built every product above and run the own
checks, so each configuration was run with the release bars in an output
folder of its own, and each recorded run was made once more apart:

* S19, ``signoff run signoff/txmac.toml --release -j 6``, from 19:27:54
  beside B0's branch: SIGNOFF PASS, 30 checks passed, with ``frozen``,
  ``antenna``, ``levels`` and ``faults`` not applicable, in 44 min 17 s.
* S20, ``signoff run signoff/txmac_b0.toml --release -j 6``, from 19:58:51
  beside S19 and the recorded runs: SIGNOFF PASS, 31 checks passed, with
  ``antenna``, ``levels`` and ``faults`` not applicable, in 49 min 38 s.

::

    SIGNOFF PASS txmac: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS txmac_b0: 31 passed; not applicable: antenna, levels, faults

The figures equal S15's and S16's, and through them S12's and S13's:

==========================  ===============  ===============
figure                      A0 (S19)         B0 (S20)
==========================  ===============  ===============
setup slack at SS           +22.0 ps         +21.9 ps
hold slack at FF            +5.9 ps          +5.8 ps
power (estimate)            72.4 mW          72.3 mW
static drop (estimate)      1.45%            1.45%
wire                        5.4019e5 um      5.4084e5 um
placed cells                69,885           69,885
line rate, latency          403.91 Gb/s, 7   403.89 Gb/s, 7
mutants, control            28 of 30, 20/20  27 of 30, 20/20
``record``                  17 of 17 pass    17 of 17 pass
==========================  ===============  ===============

The recorded runs of ``make signoff``, ``signoff run CONFIG --record``
into ``build/signoff/txmac`` and ``build/signoff/txmac_b0``, started at
19:58:51 (A0, 3 jobs) and 20:16:44 (B0, 6 jobs). S22, B0's, gave SIGNOFF
PASS with 30 checks passed and ``antenna``, ``levels``, ``faults`` and
``record`` not applicable, in 44 min 33 s, and left ``runs/signoff.csv``
unchanged. S21, A0's, gave SIGNOFF PASS with 29 checks passed and
``frozen``, ``antenna``, ``levels``, ``faults`` and ``record`` not
applicable, in 77 min 24 s at 3 jobs, and left the file unchanged as
well.

Release 1.0 is therefore ae7bdda. Its products are R6's and B3's to the
byte but for the GDS header's date, and both revisions pass with the
release bars. What stays open at the release is its ``make release``
target, which does not end well at ae7bdda and has been put right since,
and B0's third mutant, which survives in S20 as in S13 and S16 because
the case that kills it (M3, S18) came after the release commit.

Counting both parts, R8 took about 5 h 21 min of wall time (13:52 to
15:18, then 15:37:31 to 19:32:23), and S19 and S20 ended 1 h 16 min after
it. Detailed routing ran twice, since the first was stopped, and took
1 h 39 min the second time, as in R6; the stamped stages were not run
again. The repair stage took 58 min against R6's 55.
