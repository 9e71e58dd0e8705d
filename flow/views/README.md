# Committed views

The files here are generated, and are not edited by hand. `make views`
writes the abstract (`txmac.lef`) and the timing models at SS and FF
(`txmac_slow.lib`, `txmac_fast.lib`) with `flow/views.tcl` from the routed
database, and `make views-commit` copies A0's into `a0/`
(`make views-b0-commit` copies B0's into `b0/`). The `rebuilt` check of
sign-off holds each of them equal to the views that a rebuild writes.

The files in `a0/` are release 1.1's: they were written by `make views`
from the routed trial R9, built with leaf clock gates from the flow files
of commit 0169387, and those in `b0/` by `make views-b0` from the B0 change
on it (run B5). Release 1.0's, from rebuild R6 and the B0 change B3, are
in its commit ae7bdda. The release run of 1.1, R11, rebuilt both equal
from a fresh clone of 132e584, and its `rebuilt` checks (runs S25 to S28)
passed.
