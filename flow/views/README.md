# Committed views

The files here are generated, and are not edited by hand. `make views`
writes the abstract (`txmac.lef`) and the timing models at SS and FF
(`txmac_slow.lib`, `txmac_fast.lib`) with `flow/views.tcl` from the routed
database, and `make views-commit` copies A0's into `a0/`
(`make views-b0-commit` copies B0's into `b0/`). The `rebuilt` check of
sign-off holds each of them equal to the views that a rebuild writes.

The files in `a0/` were written by rebuild R6 (commit b44e6fa), and those
in `b0/` by the B0 change on it (run B3).
