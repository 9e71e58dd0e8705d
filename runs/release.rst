Release 1.0
===========

Release 1.0 is A0 and B0 signed off from one fresh clone of the release
commit: ``make release``, which is ``make signoff`` with the release bars
(``signoff run --release``) on both sign-off runs, from an empty build
folder and an empty HOME, with the locked reference beside the clone. This
record gives the trial of the release bars on R6's build, the two checks
that B0 had not run, and the release run R7.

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
