# Committed views

The files here are generated, and are not edited by hand. `make views`
writes the abstract (`txmac.lef`) and the timing models at SS and FF
(`txmac_slow.lib`, `txmac_fast.lib`) with `flow/views.tcl` from the routed
database, and `make views-commit` copies A0's into `a0/`
(`make views-b0-commit` copies B0's into `b0/`). The `rebuilt` check of
sign-off holds each of them equal to the views that a rebuild writes.

The files in `a0/` were written by `make views` from the routed A0 of the
layout R17 (commit 98bd246), and those in `b0/` by `make views-b0` from
B0's change B6 on it (commit 3c0d51d), and those in `1g25/` by
`make grade-views` from the grade's routed database after its repair
stage E9 (copied by `make grade-views-commit`, commit 9666f4c). The views of
releases 1.0 to 1.2 are in the commits that the README's releases table
names.
