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

Sign-off of R2
--------------

``signoff run signoff/txmac.toml --record`` (S3, 36 minutes at 8 jobs)
passed 21 checks: lock, design, bench, coverage, mutants, gatesim, size,
equiv, structure, crossings, placement, macros, grid, routing, drc, lvs,
corners, sdc, constrained, exceptions and goals. The DRC deck ran on 55 of
the die's 273 windows and found nothing beyond the 15 rules that stock
blocks also break. ``power`` and ``ir`` could not run, and ``parasitics``
failed on 128 nets::

    error run: the parasitics do not fit the layout (instance scan_out\[5\]_buffer:A not found)
    fail SS: 128 of 69035 loaded nets have no or partial parasitics (unrouted or open?)

The 128 nets are the inputs and outputs of the 64 scan port buffers, whose
names (``scan_in[3]_buffer``) hold brackets that are not a bus index. The
flow's own final report warned about the same nets (STA-1650). The stitch
now names them ``scan_in_3_buffer``, and ``flow/port_names.tcl`` renamed
them in R2's final database, whose GDS was then streamed again. S4 repeated
parasitics, power, ir, drc, lvs, electrical, slack and clocks on it.
Parasitics, power, drc and lvs then passed.

S4's misses, which ``signoff/pending`` lists:

::

    fail setup/func/SS: -0.010493 ns (at least 0), u_merge.r0_bytes_q[6]$_DFF_P_/QN to u_merge.u_crc.r1_remainder_q[29]$_DFF_P_/D; 6 of 22490 endpoints miss
    fail hold/func/FF: -0.002819 ns (at least 0), u_stats.history_value_q[87]$_DFF_P_/QN to u_merge.r5_word_data_q[21]$_DFF_P_/SI; 1 of 22453 endpoints miss
    fail hold/shift/SS: -0.041259 ns (at least 0), scan_in[1] to u_merge.r0_data_q[9]$_DFF_P_/SI; 16 of 22485 endpoints miss
    fail drop/VDD: 3.0844 % (at most 3), 21.6 mV at u_context.u_bank5.u_macro (110.02, 110.64)
    fail drop/VSS: 4.1337 % (at most 3), 28.9 mV at u_stats.u_good_frames.u_macro (129.406, 16.08)
    fail slew/func/TT: 65.593 ps (at most 60), u_merge.pcs_ctrl[0]$_SDFF_PP0_/CLK; 6 of 10804 pins over
    fail slew/func/SS: 44 pins over; worst _56302_/A1 0.3529 ns (at most 0.32)

The worst setup path runs from the merge unit's input register through the
CRC of R1 (a buffer, an AND4, an AO21, a NOR2 and eight XOR levels, 711 ps after the flop).
Its launch clock arrives at 336.9 ps and its capture clock at 297.5 ps,
because the r0 tree was padded to the latest leaf and the capturing r1 leaf
was not, so 40 ps of the 889 ps go to skew on this path. The shift-mode
hold misses are at the first flop of each chain, because the functional
constraints that the flow repairs take ``scan_in`` out of hold. The drop is
worst at the macros, where sign-off adds the specification's 2 mW per macro
to the kit Liberty's own macro power: 106.5 of the 148.8 mW of the
workload are macro power, where the specification gives 26 mW.

=======================  ===========  ===========
figure                   S3           S4
=======================  ===========  ===========
setup WNS, func SS       -10.5 ps     -10.5 ps
hold WNS, func FF        -2.8 ps      -2.8 ps
hold WNS, shift SS       -54.9 ps     -41.3 ps
parasitics               128 nets     pass
power                    not run      148.8 mW
IR drop VDD / VSS        not run      3.08% / 4.13%
=======================  ===========  ===========

S5 repeated macros, power and ir with the register file's Liberty read
from a copy without its internal power groups (``scripts/macro_lib.awk``,
``make build/macro/fakeregfile_64x64.lib``), so that each macro counts at
the 2 mW of the specification alone. Pins and timing arcs are the kit's::

    macro_power_mw 27.77, power_mw 70.07
    drop/VDD: 1.4534 % (at most 3), 10.2 mV at clk_macro_u_context_u_bank5_u_macro (115.29, 122.31)
    drop/VSS: 1.3663 % (at most 3), 9.56 mV at clkbuf_leaf_2_u_merge.r4_clk (17.388, 93.42)

The figures rest on the macro's typical-only model and on 2 mW that no
macro view states, so they are estimates. S5 ran from a copy of
``signoff/txmac.toml`` with the macro's ``lib`` set, which is what the
configuration now holds.

S6 is the whole run again, ``signoff run signoff/txmac.toml --record`` at
6 jobs on the renamed database with the configuration of commit f9e9c1e.
It ends in SIGNOFF OPEN: 24 checks pass, and ``rtl``, ``slack``,
``clocks`` and ``electrical`` fail only on the items that
``signoff/pending`` lists, with S4's figures. It wrote
``runs/signoff.csv``::

    SIGNOFF OPEN txmac (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make views`` (H1) then wrote the hand-off views of R2 into
``build/views`` in about four minutes: ``txmac.gds``, ``txmac.lef``,
``txmac.v`` and ``txmac_pg.v``, ``txmac_slow.spef`` and
``txmac_fast.spef``, ``txmac_slow.lib`` (0.63 V, 100 C) and
``txmac_fast.lib`` (0.77 V, 0 C), and the three SDCs. They were not read
back into another tool in this run.
