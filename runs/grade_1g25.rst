Release 1.2: the speed grade txmac_1g25
========================================

The grade is B0's function at 1.25 GHz (0.8 ns) in 1.1's die, rows and
pins. It is built by ``make grade-STAGE`` from B0's RTL with one more patch
(``grade/1g25/rtl.patch``), 1.1's outline (``grade/1g25/floorplan.tcl``)
and constraints that ``grade/1g25/generate.py`` writes from the clk period
of ``signoff/txmac_1g25.limits.toml``. A0's and B0's files are not
changed by any grade setting. This record gives the baseline with B0's RTL
as it stands, the one change made at its cause, the routed attempt R12
and its sign-off runs, the proofs, and the grade against 1.1's A0.

Every run below used this checkout's flow at 8 threads for synthesis to
global route and for the final stage, 12 for detailed routing and 14 for
the repair stage. Figures after the tree use the clock stage's placement
estimate, clock wires on M5, and those at global route its global routes;
both read the mode SDC with the tree built. Paths are grouped by
``make setup-paths`` (``scripts/setup_paths.tcl`` and
``scripts/setup_groups.py``), hold buffers by class by
``scripts/count_hold_buffers.tcl``, input ports' hold buffers by
``scripts/hold_by_port.tcl``, and insertion and skew by
``scripts/check_clock.tcl``. Power and drop figures rest on the
macros' typical-only model and are estimates.

Baseline
--------

B0's RTL at 0.8 ns on 1.1's floorplan (P10, C29, G17, in
``build/1g25_baseline``, ``make grade-grt GRADE_PATCH=``). Synthesis gave
55,935 cells and the floorplan 48.0% utilization. At placement, with ideal
clocks, setup was -22.7 ps. After the tree and its repair it was
+13.9 ps, and at global route +16.7 ps with no overflow and no failing
endpoint, since both stages repair setup with a 25 ps margin. The list of
causes is therefore the endpoints left within 30 ps of failing::

    G17, endpoints below 30 ps by start and end register
    start                       end                          count   worst   summed
    u_merge.r2_count_q          u_merge.r3_residue_q            28    16.7    702.6
    u_merge.r2_count_q          u_merge.r3_word_data_q          18    18.8    452.4
    u_merge.r0_bytes_q          u_merge.u_crc.r1_remainder_q     8    25.5    215.4
    u_merge.u_crc.r4_partial_q  u_merge.context_write_data       7    26.1    196.5
    u_merge.r2_tail_lane_q      u_merge.r3_residue_q             5    26.5    143.5
    pb_rsp_valid                u_merge.u_r0_gate clones         8    25.7    225.2

Of the 78 endpoints, 66 lie in the merge unit and 46 start at
``r2_count_q``. Their launch clock arrives 63 to 77 ps after the capture
clock at R3 (``clk_skew`` of the worst 20 paths), so skew adds to the
loop's delay rather than helping it. The clock-gating setup at the clones
is the R0 gate's enable from ``pb_rsp_valid``, +25.7 ps at worst on
``u_r0_gate.u_icg_leaf_6``. Global routing used 27.5% of the resources,
44.7% on M2 and 39.5% on M3, with no overflow on any layer. OpenROAD's
picture of the congestion map could not be written on this machine
(``save_image`` gave GUI-0078 offscreen and under Xvfb), so the per-layer
usage table of the global route log stands in for it.

The change: count and shift in 8-byte units
-------------------------------------------

The residue is a multiple of 8 bytes in every reachable state, so the
grade carries the residue count and the R3 shift in 8-byte units through
the context, R2 and R3 (DR-19). The context keeps its width: the count
field's upper three bits hold the units and its lower three are written
0. Three of R3's six rotate levels and the byte-wise lane compares go.
Generic synthesis of the merge unit fell from 43,623 to 40,587 cells, and
the grade's synthesis gave 51,305 cells against 55,935. No registered
decode and no pipeline stage was added, and no clock offset or Vt setting
was changed, because the paths after the change did not call for them.

With the change (P11, C30, G18 in ``build/1g25``), setup at placement was
+34.9 ps (57.6 ps better than P10), +13.7 ps after the tree and +22.6 ps
at global route with no overflow, which meets the bar for routing of at
least +20 ps. No endpoint within 30 ps starts at ``r2_count_q`` any more::

    G18, endpoints below 30 ps by start and end unit
    start               end        count   worst   summed
    u_merge             u_merge       27    22.6    748.3
    u_core_reset_sync   u_merge        6    28.7    174.5
    u_stats             u_stats        2    25.1     50.4

The worst path at global route is the CRC's ``r4_partial_q`` into
``context_write_data`` (+22.6 ps), and ``r2_shift_q`` to R3 is at +28.4
ps. The loops are no longer the worst paths, so R3 was not moved later,
and the hold on the R2 to R3 copies is unchanged in kind. The clock-gating
setup at the clones is the R7 gate's enable from the core reset
synchronizer, +28.7 ps.

Attempt R12
-----------

G18 was routed by the flow's own stages. Detailed routing took 35 min and
left setup at +22.2 ps at SS before the repair stage, 0.4 ps under global
route. The repair stage inserted 340 hold buffers (and 2 buffers for
slew), routed them clean in one round, and ended at +22.1 ps setup,
+13.2 ps hold at SS and +6.2 ps at FF. It is the only routed attempt.

S29 is ``signoff run signoff/txmac_1g25.toml`` on R12 with the grade's
views committed (``make grade-views-commit``): 29 checks passed, frozen,
antenna, levels and faults were not applicable, and ``record`` failed
because ``runs/signoff.csv`` had no row of the grade yet. S30 is the
recorded run (``make record-grade``) on the same database, which wrote
the grade's 15 rows::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txmac_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record

The release bars were first run on the grade in the release run R14
(S36, ``runs/release_1_2.rst``).

Proofs
------

The invariant and the equivalence are proved on the merge unit and the
context store, whose RTL is the only file that differs between B0 and
the grade. ``grade/1g25/proof/README.md`` gives the model and every
assumption.

====  =========================  ====================================================  ========  ========
run   target                     what it proves                                        result    time
====  =========================  ====================================================  ========  ========
Q1    ``grade-invariant``        B0's residue counts have three low bits 0 from        PASS      7 s
                                 reset (k-induction, one tracked macro word)
Q2    ``grade-equiv``            one step keeps the state relation and equal ports,    PASS      2 min 0 s
                                 with the invariant assumed
Q3    ``grade-slot-sweep``       no slot is valid before the context sweep ends        PASS      72 s
W1    ``grade-lockstep``         grade and B0 in lockstep, ten tests of B0's bench     20 of 20  2 min 41 s
                                 at 0.8888 and 0.8 ns, the invariant asserted          passed
====  =========================  ====================================================  ========  ========

Each target has a broken copy that it must fail, and does:
``grade-invariant-bad`` (B0 writes count + 1), ``grade-equiv-bad`` and
``grade-lockstep-bad`` (the preamble one lane group late in the grade),
and ``grade-slot-sweep-bad`` (core ready not waiting for the sweep).
The proofs assume functional mode and the interface's rule that every
good segment but the last carries 64 bytes. They do not cover the whole
top, and the statistics unit and the ring are outside Q3's model.

Against 1.1
-----------

1.1's figures are A0's of the release run R11 (S25, K1) and, at the
tree and global route, of C25 and G16.

==============================  ===============================  ===============================
figure                          1.1 A0                           grade (run)
==============================  ===============================  ===============================
period                          0.8888 ns                        0.8 ns
synthesized cells               56,324 (S25)                     51,292 (S29)
instances after the tree        67,324 (C25)                     57,474 (C30)
setup after the tree            +43.3 ps (C25)                   +13.7 ps (C30)
hold buffers after the tree     3,278 (C25)                      3,490 (C30)
instances at global route       67,933 (G16)                     58,206 (G18)
hold buffers at global route    3,814 (G16)                      4,000 (G18)
setup at global route           +25.2 ps (G16)                   +22.6 ps (G18)
setup routed, before repair     +5.3 ps (R9)                     +22.2 ps (R12)
hold buffers added in repair    597 (R9)                         340 (R12)
instances, final                68,535 (R11)                     63,845 (R12)
placed cells, final             64,743 (S25)                     60,053 (S29)
hold buffers, final             4,411 (K1)                       4,340 (K2)
  macro inputs                  411                              848
  scan shift                    933                              880
  between gated trees           1,090                            868
  same tree                     1                                0
  other (input ports and rest)  1,976                            1,744
setup at SS                     +20.8 ps (S25)                   +22.1 ps (S29)
hold at SS, TT, FF              +18.2, +13.6, +6.3 ps (S25)      +16.2, +11.7, +6.2 ps (S29)
insertion, skew SS              311.0, 71.0 ps (R11)             308.5, 68.8 ps (R12)
insertion, skew TT              249.0, 57.2 ps (R11)             238.5, 46.6 ps (R12)
insertion, skew FF              218.3, 51.8 ps (R11)             208.5, 41.4 ps (R12)
worst clock pin slew at TT      51.4 ps (S25)                    39.6 ps (S29)
port registers from the mean    24.3 ps (S25)                    17.4 ps at SS (S29)
SLVT share                      6.8% (R11)                       6.8%, 3,995 of 59,072 (R12)
utilization at floorplan        48.23% (R11)                     46.19% (R12)
workload power                  70.64 mW (S25)                   74.68 mW (S29)
  clock network                 10.73 mW                         11.24 mW
  macros                        27.76 mW (2 mW each)             30.75 mW (2.23 mW each)
  leakage                       1.83 mW (S37)                    1.82 mW
static drop VDD, VSS            1.39%, 1.34% (S25)               1.55%, 1.49% (S29)
spares                          2.40% of 68,535, 19.13 um        2.58% of 63,845, 19.13 um (R12)
line rate, latency              403.91 Gb/s, 7 cycles (S25)      404.31 Gb/s, 7 cycles (S29)
coverage, mutants               98.9%, 98.4%; 28/30, 20/20       98.9%, 98.4%; 28/30, 20/20 (S29)
==============================  ===============================  ===============================

K2 is ``make grade-hold-count-final`` on R12's final database with its
SPEF. 1.1's leakage, which S25's record left out, is S37's, a sign-off run
on R14's rebuild of A0, which is R11's to the byte (the record of the
release run). The grade has 3% fewer hold buffers and 7% fewer placed cells than
1.1, so neither rise needs a cause. The power rises with the clock (the
macros' 2.23 mW each, and the clock network), on the same workload.

Macro input buffers doubled (411 to 848). Run T3 traced them
(``sh scripts/trace_macro_hold.sh``, a report on release run R14's final
databases of A0 and the grade with their SPEF, at SS and FF; R14's A0 and
grade equal R11's and R12's, see the record of release 1.2). In both, 97%
of them sit on the write data inputs (``wdata_in``) of the context store's
eight banks and the statistics macros: 389 of 411 in A0, 820 of 848 in the
grade. The paths have one form in both: a scan flop's QN, then a NOR2x1
within 10 um of the pin for 527 of the about 830 pins, then the pin; 286 of
A0's buffers and 557 of the grade's sit between the flop and the NOR2,
the rest between the NOR2 and the pin. The cells and the pins are the
same; what moved is the clock. At FF the macros' clock comes before the
write data registers' by 15.6 ps on average over A0's chains and by
13.0 ps over the grade's, and the change is in three banks::

    bank    A0 chains   lead at FF (mean)   grade chains   lead at FF (mean)
    3       31          -17.2 ps            113            -4.4 ps
    4        6          -21.1 ps             85            -3.7 ps
    6        5          -24.2 ps             63            -11.4 ps
    7       12          -24.7 ps             93            -22.5 ps
    0       96          -12.3 ps            118            -13.9 ps
    1, 2, 5 165         -15 to -23 ps       171            -15 to -19 ps

With the clock of banks 3, 4 and 6 arriving 10 to 17 ps later against
their write data registers, 219 more chains there need a buffer. The lead
is the clock tree's: the macros hang on the register tree after it is
built (``clk_macro_root_*``). Which branch moved for banks 3, 4 and 6 was
not traced, nor why bank 7 has 81 more chains at a like lead.

The SS skew of 68.8 ps is 11.2 ps under the limit of 80 ps, and the worst
clock pin slew at TT 39.6 ps is 20.4 ps under 60 ps. The input ports'
hold buffers (``scripts/hold_by_port.tcl``, buffers on chains that start
at an input port) went from 1,062 after the tree to 1,225 at global route
and 1,302 in the final design. The 77 that the final design adds all come
from the repair stage's hold repair on the extracted routed design
(``flow/eco.tcl``): 54 on ``pb_rsp_data``, 13 on ``scan_in``, 5 on
``ring_in_data``, 3 on ``pb_rsp_bytes`` and one each on
``pb_rsp_channel`` and ``pb_rsp_eop``.

Release 1.1 at the head
-----------------------

R13 is ``make flow-early`` and ``make flow-late`` on A0 in this checkout
(its first stages at 5b84f4f, its last at 9804730), with no flow file,
RTL or A0 constraint changed since 132e584. It wrote R11's databases to
the byte::

    3_place.odb  7f2f9639    4_cts.odb   dda0b0f0
    6_final.v    df61dba3    6_final.def ce9ed936

K3 is ``make hold-count-final`` on R13, which now counts the final
design as a step of ``make signoff``: 4,411 hold buffers with the same
classes as K1 (macro 411, scan 933, between trees 1,090, same tree 1,
other 1,976). B0 was not rebuilt at the head, and no sign-off run was
made on R13.

The worst clock pin slew of 1.1 at TT, 51.4 ps
(``scripts/check_clock.tcl`` on R13 with its SPEF), is at
``u_stats.low_value_q[138]``, on the leaf net
``clknet_leaf_11_u_stats.low_clk``. Its driver is the tree's leaf buffer
``clkbuf_leaf_11_u_stats.low_clk`` (BUFx16f), with 20 loads spread over
32.9 by 12.7 um (``scripts/clock_pin_driver.tcl``). The statistics
unit's gates stay whole in 1.1 (``TXMAC_LEAF_GATES_KEEP``), so the tree
builder clusters the registers behind ``u_low_gate`` into leaves of its
own, and this one spans a third of the unit. In 1.0 the worst pin was
40.4 ps on a spare flop. The grade's worst pin at TT is 39.6 ps, on a
BUFx12 leaf of the statistics unit's history gate with 20 loads over
33.7 by 14.6 um. The same register, ``u_stats.low_value_q[138]``, sits
on a leaf of 21.3 by 6.8 um there.

In 1.1 the input-port class grows in the repair stage, from 1,639 at
global route (G16) to 1,976 (K1). ``scripts/hold_by_port.tcl`` on R13
counts 1,191 buffers on chains from input ports at global route and
1,560 in the final design. All 369 that it adds come from the repair
stage's hold repair (``repair_timing -hold`` in ``flow/eco.tcl``) on
the extracted routed design: 313 on ``pb_rsp_data``, 32 on ``scan_in``,
8 each on ``pb_rsp_bytes`` and ``pb_rsp_channel``, 4 on
``ring_in_data``, 2 on ``pb_rsp_error`` and one each on ``pb_rsp_sop``
and ``pb_rsp_eop``. The class count and the port count differ because
the class follows a chain's endpoints, and a port's chain can reach
other kinds of endpoint too.

Not run
-------

The baseline was not routed. The release run R14 (``runs/release_1_2.rst``)
ran the release bars on the grade (S36) and rebuilt A0, B0 and the grade
together from a fresh clone; release 1.2 was not made there, since A0's
and B0's sign-off runs in it failed ``rebuilt``. The release run R16 of
5481382 made it: all six sign-off runs gave SIGNOFF PASS (S39 to S44),
with the grade's figures above unchanged (the record of release 1.2).
