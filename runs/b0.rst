B0 change on the routed A0
==========================

Run B1 is ``make b0`` on R2's final database, before the scan port buffers
were renamed. The patched RTL, the patched bench and the B0 netlist (A0's
synthesized netlist with the two gate lists, ``eco/b0/synth.tcl``) were
made first. On the placed database the same scripts had rewired 1 spare
AND2 for the threshold and 24 spare cells (7 scan flops) for the underrun
register, with no cell added, moved or resized, and
``signoff run signoff/txmac_b0.toml --only equiv,frozen,structure`` passed
there, with the bench patch passing 14 of 14 items on the B0 RTL and
failing on A0's.

On the routed database, ``eco/b0/eco.tcl`` rewired the spares, and the
incremental detailed route ran for about an hour, from 179 markers after
its first pass to 134 after its second, then stopped::

    [ERROR DRT-1231] Pin u_calendar.page0_q\[114\]$_DFFE_PP_/SI does not have access point
    Error: eco.tcl, 606 DRT-1231

The pin is on a scan net that the ECO did not touch. The router's known
remedy is to destroy the wires of the nets whose pins lose access as well
and route again. That step is not in ``eco/b0/eco.tcl`` yet, so B0 has no
routed database, GDS, base-layer comparison or sign-off run in this pass.

Run B2 is ``make b0`` on R4's final database (b3c7d52), with the router's
DRT-1231 answered by rerouting the named net (``eco/b0/eco.tcl``). It
rewired 1 spare AND2 for the threshold and 24 spare cells (7 scan flops
on ``clk`` leaves, in chains 9 and 13) for the underrun register. The
detailed route of the changed nets passed over the whole die at 14
threads and 28 GB, and went from 147 markers after its first pass to 0
after its sixth, with no DRT-1231 this time, so the retry was not
exercised. The antenna check found nothing. ``make b0-xor`` then found
every one of the 18 layers below M1 identical in A0's and B0's GDS::

    PASS base layers: .../base/6_final.gds and .../b0/6_final.gds are identical below M1

S9 is ``signoff run signoff/txmac_b0.toml --only
equiv,frozen,structure,placement,slack,electrical,lvs,goals`` on B2, the
checks that judge a metal-only change, since the whole run did not fit
in the time left. Equiv, frozen, structure, placement, slack (setup
+0.23 ps, hold +2.6 ps), electrical and lvs pass. No cell was added,
moved or resized, 7 freed tie cells count as removed, and 123 nets were
rerouted. Goals fails only because the two bench figures that it bounds
were not measured in a run without the bench; its three ECO bounds pass.
The bench, drc, routing, clocks, power and ir checks of B0 have not run.

Run B3 is ``make b0`` on R6's final database, inside R6's ``make
signoff``. It rewired the same cells as B2: 1 spare AND2 for the threshold
and 24 spare cells (7 scan flops on ``clk`` leaves, in chain 9) for the
underrun register. The
detailed route of the changed nets went from 232 markers after its first
pass to 0 after its sixth, at 14 threads in about an hour. The base-layer
XOR found every layer below M1 identical::

    PASS base layers: .../base/6_final.gds and .../b0/6_final.gds are identical below M1

S13 is the whole ``signoff run signoff/txmac_b0.toml --record`` that the
same command ran on B3::

    PASS  frozen       7 of 7 items passed, 321 s
    PASS  bench        14 of 14 items passed, 780 s
    PASS  clocks       16 of 16 items passed, 1067 s
    PASS  drc          3 of 3 items passed, 1242 s
    PASS  mutants      2 of 2 items passed, 1364 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS txmac_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

No cell was added, moved or resized, and ports, pins, outline, placement,
base layers and clock tree are unchanged. Setup is +21.9 ps at SS, hold
+12.6 ps at SS, +10.3 ps at TT and +5.8 ps at FF, the worst clock pin 40.4
ps at TT, power 72.3 mW and the worst drop 1.45% (estimates on the
typical-only macro model). The patched bench passed every run on B0's RTL
and netlists, and the workload gave 403.89 Gb/s and 7 cycles of latency.
That the patched bench fails on A0's RTL was shown in B1 and not run
again in this command; B4 (record "Release 1.0") ran it again on the
current bench, where a threshold run and an underrun register run both
fail on A0's RTL. A third mutant survives on B0 (a bit of the terminate
byte's constant), and the mutant score stays above its bar (90%, and
100% of the control mutants).

``make views-b0`` in the same command wrote every view but the flow SDC,
because the B0 variant's final report writes no ``6_final.sdc``. The
target now takes it from ``6_1_fill.sdc`` (5e662e8), which is A0's, and
the missing file was then made from the same build. B0's abstract and
timing models are committed in ``flow/views/b0``, and ``signoff run
signoff/txmac_b0.toml --only rebuilt,lock`` passed on them (S14). S13 ran
before they were named under ``[[rebuilt]]``.
