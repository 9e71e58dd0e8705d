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
