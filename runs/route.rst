First routed design
===================

Run R2 is the first full pass of the 40-slot design to GDS: the placement
of P5, the clock tree of C6 (``build/flow``), then ``make grt``, ``make
route`` and ``make final`` at 8 threads. ``signoff run signoff/txmac.toml
--record`` (run S3) and ``make final-checks`` then read the final database.

Global route (G2) had no overflow on any layer, with M2 at 44% and M3 at
39% of their tracks. Repair at global route added 2,597 hold buffers and
left setup at -2.6 ps and hold at -1.1 ps on the router's estimate::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              564711        249837           44.24%             0 /  0 /  0
    M3              781456        303389           38.82%             0 /  0 /  0
    M6              421270         91846           21.80%             0 /  0 /  0
    Total          3401030        901504           26.51%             0 /  0 /  0

Detailed routing took 2 hours 15 minutes and 26 GB, and ended clean:

=========  ==========
iteration  markers
=========  ==========
0          23,532
1          3,417
2          2,436
3          85
4 to 6     6, 4, 4
7          0
=========  ==========

Signal wires total 529,356 um: M2 117,799, M3 184,391, M4 134,102, M5
38,843, M6 52,923 and M7 1,294 um, with none on M8 or M9. The first route,
R1 on C5's tree, was stopped after its first pass (22,806 markers), because
two routers at once would not fit in memory and C6 had the better tree.

The own checks on the final database (``make final-checks``) gave:

::

    SLVT share: 3656 of 68145 cells, 5.4%
    check_flow_settings (6_final.odb): passed
    clock slow: 10686 sinks, insertion min 281.1 max 329.0 mean 311.8 ps, skew 47.8 ps (limits 350, 80) PASS
    clock fast: 10686 sinks, insertion min 184.5 max 236.2 mean 210.3 ps, skew 51.6 ps (limits 350, 80) PASS
    spares: 1645 cells in 35 clusters, 2.26% of 72922 instances (limit 2.0%)
    spares: farthest core point (33.5, 124.2) lies 19.13 um from a spare cell (limit 30.0 um)
    SCAN PASS: 32 chains, each shifted 200 bits through with its length and polarity, with both clocks and with its own clock alone
    XPROP PASS: no control output unknown after either reset took effect

The clock figures use the flow's extracted SPEF of the final database. The
scan flush first failed to build on the final netlist, because the bench's
clock gate model covered only the LVT gate that the clock stage replaces.
