Calendar depth
==============

The statement of work plans about 51,000 placed cells and lets the
calendar depth ``CAL_SLOTS`` move between 40 and 160 after the first
synthesis. Run S2 (``make synth`` at commit 8716961, 80 slots, folder
``build/flow``) gave 60,291 cells, and run S1 (``make synth
CAL_SLOTS=40 FLOW_WORK=build/flow/cal40`` at commit a8de0af) gave 55,984.

From ``synth_stat.txt`` of each run::

    60291  1.1E+04 cells          (S2, 80 slots)
    55984 1.05E+04 cells          (S1, 40 slots)

The depth is worth about 110 cells a slot: two pages of seven flops an
entry, their load enables and the four read multiplexers of the pages.
The merge unit and the CRC hold about 38,000 of the cells, so no depth in
the accepted range reaches 51,000, and 40 is the nearest. ``CAL_SLOTS`` is
40 from commit 92e3421 on, and the rate grid is 10 Gb/s.

The placed count is higher again (66,172 instances at 80 slots in run P2,
with 1,680 spare cells and the tap cells). The limit of the locked
specification is 102,000 cells, twice the plan, and the excess over the
plan is listed as open. What was not tried: a narrower residue path or
fewer forwarding registers in the merge unit, which would change the
pipeline that the specification fixes.

Where the cells go
------------------

``scripts/size_breakdown.py`` counts a netlist by unit and by the flow
step that added each cell. It was run with ``/usr/bin/python3`` on the
synthesized netlist of R4 and on R4's final netlist after the repair stage
E2 (the database that S8 signed off), with that database's DEF for the
cells outside the netlist::

                                      synthesis   final (S8)
    logic (units and clock gates)        51,902      51,902
    standard cells                       55,938      67,941
    hold buffers                                      8,636
    repair and port buffers                           3,418
    clock tree without gates                          1,494
    spare cells                                       1,645
    tie cells                                 9         845

Both totals equal S8's ``synth_cells`` and ``placed_cells``. The merge unit
and its CRC hold 40,478 of the logic cells (78%), so the calendar depth
cannot bring the design near 51,000, and most of the rest is added by the
flow, hold buffers above all. The specification now plans about 68,000
placed cells and gives the table by unit (Kirkham-TXMAC specification,
Cell count). The script was seen to fail on a missing file, on a copy of
the synthesized netlist with one gate renamed ``rebuffer7`` ("matches no
naming rule"), on one with a register moved to an unknown ``u_shadow``
("belongs to no unit"), and on a DEF cut short ("no COMPONENTS section").
The unit split of the other gates rests on a rule (the unit of the nearest
register fed) and is not checked against the RTL hierarchy, which
synthesis flattens.
