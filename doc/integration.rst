Kirkham-TXMAC integration notes
===============================

``txmac`` is a hard block, one for each port group, that takes frame
segments from the packet buffer on its west edge and sends 64-byte words to
the PCS on its east edge. Its two revisions, A0 and B0, share footprint,
pins, clock tree and base layers. The ports and registers are specified in
the Kirkham-TXMAC interface. Each figure names its run (see Runs). R6 is
the routed A0 design and S12 its sign-off run, which passed. B0 is the
metal-only change B3 on R6, and S13 its sign-off run, which passed too.
Figures given for R6 hold for B0 unless B0's own are given.

Outline and pins
----------------

The die of the mended RTL is 203.904 by 127.440 um, with the core inset
by 3.456 um on the west and east and by 2.160 um on the south and north
(R17). Releases 1.0 to 1.2 and the grade have a die of 203.040 by
126.900 um. The pins keep their edges, layers and order in both, and the
pin script spreads them over the die's edges, so their positions move
with the die. Positions are pin centres from the die's south-west corner,
along the edge. Each signal pin is 0.024 um wide and 0.084 um deep at the
die edge, on a track of its layer, so the pitch column gives a mean step.
Buses start with bit 0 at the south or west end.

=====  ===================================================  =====  =====  =================  =================  ==========
edge   ports, from the south or west end                    count  layer  span, R17 (um)     span, R6 (um)      pitch (um)
=====  ===================================================  =====  =====  =================  =================  ==========
west   ``pb_req_valid``, ``pb_req_channel``                 7      M4     3.276 to 4.620     3.276 to 4.620     0.224
west   ``pb_rsp_valid``, ``pb_rsp_channel``,                17     M4     4.860 to 8.460     4.860 to 8.460     0.225
       ``pb_rsp_sop``, ``pb_rsp_eop``, ``pb_rsp_bytes``,
       ``pb_rsp_error``
west   ``pb_rsp_data``                                      512    M4     8.700 to 124.188   8.652 to 123.612   0.226
east   ``pcs_valid``, ``pcs_channel``                       7      M4     3.276 to 4.524     3.276 to 4.524     0.208
east   ``pcs_ctrl[i]`` then ``pcs_data[8i+7:8i]``, lane 0   576    M4     4.716 to 124.188   4.716 to 123.660   0.208
south  ``clk``                                              1      M5     3.948              3.948
south  ``rst_n``, ``scan_en``, ``scan_in[i]`` beside        66     M5     6.828 to 52.332    6.828 to 52.140    0.700
       ``scan_out[i]``
south  ``ring_clk``, ``ring_rst_n``, then valid, first and  70     M5     58.908 to 97.740   58.668 to 97.308   0.563
       data of ``ring_in`` and of ``ring_out``
north  none
=====  ===================================================  =====  =====  =================  =================  ==========

The pitch column is R17's. A PCS lane (a control bit and its byte) takes
1.872 um of the east edge, and a scan chain's two pins take 1.400 um of
the south edge (R17). Signals
use M1 to M7, and the abstract obstructs M1 to M9 over the whole outline,
so the chip routes no signal over the block.

``VDD`` and ``VSS`` are pins on M9 straps 1.6 um wide that run the full
height of the die, 8 um apart for each rail and alternating every 4 um.
The 25 ``VSS`` straps are centred from x = 4.456 to 196.456 and the 24
``VDD`` straps from x = 8.456 to 192.456 (R6 and R17). The M8 straps of the mesh
run east to west on the same pitch and show as pins at the west and east
edges, ``VSS`` centred from y = 3.16 and ``VDD`` from y = 7.16 (R6 and
R17), 16 and 15 of them in R17.

Clocking
--------

``clk`` runs at 1.125 GHz (period 0.8888 ns) and enters at the south-west
corner, where the switch's clock spine runs. The macros are clocked 35 ps
ahead of the registers (Kirkham-TXMAC specification, Clock plan). The
limits are 350 ps of insertion delay and 80 ps of skew at every corner.

======  =============  ===============  =============  ====================
corner  latest (R6)    earliest (R6)    skew (R6)      mean arrival (S12)
======  =============  ===============  =============  ====================
SS      323.7 ps       271.4 ps         52.3 ps        306.3 ps
TT      256.0 ps       216.3 ps         39.7 ps        242.1 ps
FF      221.9 ps       184.5 ps         37.4 ps        207.9 ps
======  =============  ===============  =============  ====================

A sink's arrival is the mean of its early and late arrival of the rising
edge from the ``clk`` pin, so the 5% derates cancel. The sinks are every
register and macro clock pin that ``clk`` reaches (10,685 in R6). The
insertion delay is the latest arrival and the skew the latest less the
earliest. ``make final-checks`` measured R6's final database and SPEF at
SS, TT and FF.

The chip balances its clock to the mean arrival, because every port budget
counts from it, and the port registers lie within 16.6 ps of it at every
corner (S12). The Liberty models carry the tree as clock tree path arcs.

``ring_clk`` runs at 100 MHz, asynchronous to ``clk``, into a small tree at
the ring node. Its mean arrival is 78.5 ps at SS, 59.1 ps at TT and 48.6 ps
at FF (S12), and its insertion and skew are not measured. In scan shift both
clocks run at 100 MHz. Neither clock is divided or generated inside.

Port budgets
------------

Each budget counts from the mean arrival of its clock at the block's
registers. In the SDC that reference is ``at_mean_arrival``, the ideal
edge before the clock tree and a reference pin at the mean arrival after
it. Every input, the clocks included, is driven by ``BUFx2_ASAP7_75t_L``
and every output is loaded with 4 fF in both modes. The minimum delay of
every port is 0. S12 met every budget below at SS, TT and FF.

======================================  ============  =====================  ====================
ports                                   clock         ``func``               ``shift``
======================================  ============  =====================  ====================
``pb_rsp_*``                            ``clk``       input 355 ps           input 355 ps
``pb_req_*``                            ``clk``       output 445 ps          output 445 ps
``pcs_*``                               ``clk``       output 400 ps          output 400 ps
``ring_in_*``                           ``ring_clk``  input 5 ns             input 5 ns
``ring_out_*``                          ``ring_clk``  output 5 ns            output 5 ns
``scan_in[30:0]``, ``scan_out[30:0]``   ``clk``       bounded, see below     5 ns each way
``scan_in[31]``, ``scan_out[31]``       ``ring_clk``  bounded, see below     5 ns each way
``rst_n``, ``ring_rst_n``               none          bounded, see below     bounded, see below
``scan_en``                             none          held at 0              held at 1
======================================  ============  =====================  ====================

In ``shift`` the ``clk`` period is 10 ns, and the functional ports keep
their functional budgets. In ``func`` each scan input to its chain, each
chain end to its ``scan_out`` and each reset to the first stage of its
synchronizer is bounded to 888.8 ps without clock latency and has no hold
check. The 32 chains run from ``scan_in[i]`` to ``scan_out[i]``, with the
``clk`` flops on chains 0 to 30 and the ``ring_clk`` flops on chain 31, at
most about 600 flops each. ``scan_out`` is tied to 0 in the RTL and driven
by the chains in the netlist handed off. The clock gates are open while
``scan_en`` is 1.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous. Each passes
two synchronizer flops of its own domain, so it acts from the second edge
after the first edge that samples the pin low (Kirkham-TXMAC interface,
Clocks and resets). Either may be asserted alone while the other domain
runs, and no port accepts a transfer while the logic behind it is in reset.

==============  =====================================================  =========================================
ports           ``rst_n`` alone                                        ``ring_rst_n`` alone
==============  =====================================================  =========================================
``pb_req_*``    low until the core is ready and a page is swapped in   unchanged
``pb_rsp_*``    ignored, with the responses to cancelled requests      unchanged
``pcs_*``       ``pcs_valid`` low and the rest 0                       unchanged
``ring_*``      beats forwarded, core registers answer status 1        ``ring_out_*`` 0, beats dropped
==============  =====================================================  =========================================

After core reset the init sweep takes 64 cycles, both calendar pages are
empty, and an access that the reset caught is never replayed. It is
answered with status 1, unless the reset came within four ``ring_clk``
cycles of the end of its response header and found it performed
(Kirkham-TXMAC interface, Ring protocol). After ring reset the node
resumes at the next first beat, and a core-side access in flight is
completed (a write takes effect) and its answer discarded. A request that
meets that handshake still busy waits for it and is then answered.

Registers and ring
------------------

===================  ======  ============================================================  ==========
address              access  contents                                                      revision
===================  ======  ============================================================  ==========
0x0000               R       ``CAL_SLOTS`` (40)                                            A0, B0
0x0001               W       page swap request                                             A0, B0
0x0002               R/W1C   swap pending, slot write refused, tag mismatch, active page   A0, B0
0x0003               R       sticky underrun flag (bit 6) and first channel (bits 5:0)     B0, 0 in A0
0x0004, 0x0005       R       channel open, channels 31 to 0 and 63 to 32                   A0, B0
0x0100 to 0x0127     R/W     inactive calendar page, slot *s* at 0x0100 + *s*              A0, B0
0x0200 to 0x0227     R       active calendar page                                          A0, B0
0x1000 to 0x10FF     R       counter *k* of channel *c* at 0x1000 + 4 *c* + *k*            A0, B0
===================  ======  ============================================================  ==========

Registers are 32 bits at 16-bit word addresses, and counters are read as 64
bits (Kirkham-TXMAC interface, Registers). The underrun register clears
only at core reset, and any other address returns status 2. Each node
forwards a beat one ``ring_clk`` cycle after it arrives, and the 6-bit hop
count reaches at most 64 nodes. Only one access may be outstanding on a
ring, and the controller waits for the response, or for 256 ``ring_clk``
cycles, before the next request.

Packet buffer
-------------

The packet buffer answers a request presented in cycle *n* in cycle
*n* + 4, exactly, with one segment for the channel or an empty response.
The MAC does not shape traffic. Under the bucket of each channel
(Kirkham-TXMAC interface, Pacing contract), the line bytes returned over
any run of its slots (data, plus 8 for an SOP and 16 for an EOP segment)
are at most 64 a slot plus a burst *B*, which depends on the channel's
closest two slots and on the fetch-skip threshold (56 bytes in A0, 48 in
B0). Rates are booked in steps of 10 Gb/s over the 40 slots.

=========================  ===================  ===========  ===========
closest two slots          evenly spread rates  *B*, A0      *B*, B0
=========================  ===================  ===========  ===========
9 cycles or more apart     up to 40G            56           56
5 to 8 cycles apart        50G to 80G           56           48
3 or 4 cycles apart        90G to 130G          55           47
1 or 2 cycles apart        140G to 400G         48           40
=========================  ===================  ===========  ===========

In A0 a channel that also sees bad segments, wrong tags or underruns is
protected only at *B* of 48 or less, and a segment that overflows aborts
its frame. Before a calendar change removes a channel, its traffic must end
at a frame boundary and it must keep its slots until its open bit reads 0.

Power
-----

The block is fed on its M9 straps, and its analysis assumes micro-bumps on
a 50 um pitch for each rail, each an ideal 16 um pad (Kirkham-TXMAC
specification, Power grid). The figures are at TT (0.70 V) on the
workload, with 2 mW for each of the 13 macros. They are estimates, because
the register file macro has a typical-only model. The chip's drop up to the
M9 straps adds to the block's own, and where the chip holds each rail to 3%
from bump to cell, the last two rows are what its grid may drop here.

==================================  ====================  =====
figure                              value                 run
==================================  ====================  =====
power on the workload               72.4 mW               S12
power in the macros                 27.8 mW               S12
power in the clock network          11.5 mW               S12
static drop inside the block, VDD   1.45% (10.2 mV)       S12
static drop inside the block, VSS   1.27% (8.9 mV)        S12
left of 3% for the chip, VDD        1.55% (10.8 mV)       S12
left of 3% for the chip, VSS        1.73% (12.1 mV)       S12
==================================  ====================  =====

Release 1.1: what changes
-------------------------

Release 1.1 clones the merge unit's pipeline clock gates at the leaves
(Kirkham-TXMAC design review, DR-13 to DR-16). Its figures below are
those of R11, the release run of 1.1 from a fresh clone of its commit, and
of S25, the sign-off run of R11's A0; B0's run S27 gives the same to the
0.1 ps and the same power to 0.1 mW. The outline, every pin and the
abstract's pins are 1.0's (R11's abstracts of A0 and B0 against 1.0's, all
1,258 pins, ``scripts/compare_pins.py``), so only the timing models and
the clock figures change.

======  =============  ===============  =============  ====================
corner  latest (R11)   earliest (R11)   skew (R11)     mean arrival (S25)
======  =============  ===============  =============  ====================
SS      311.0 ps       240.1 ps         71.0 ps        289.0 ps
TT      249.0 ps       191.8 ps         57.2 ps        227.2 ps
FF      218.3 ps       166.6 ps         51.8 ps        194.5 ps
======  =============  ===============  =============  ====================

The mean arrival, from which every port budget counts, is 17.3 ps earlier
at SS, 14.9 ps at TT and 13.4 ps at FF than 1.0's. The earliest sinks are
the register file macros, which lead the registers that write them. The
port registers lie within 24.3 ps of the mean at SS, 22.2 ps at TT and
22.0 ps at FF (S25, against 16.6, 11.3 and 14.1 ps in 1.0), the earliest
being the registers that capture ``pb_rsp_*`` (``u_merge.r0_data_q``),
which are clocked one delay step early for their hold. Chip integration must therefore retime the ``pb_rsp_*``,
``pb_req_*`` and ``pcs_*`` buses and the clock spine's balance point
against 1.1's models and this table, not 1.0's: the budgets stay as
stated, and count from the new mean.

==================================  ====================  =====
figure (release 1.1)                value                 run
==================================  ====================  =====
power on the workload               70.6 mW               S25
power in the macros                 27.8 mW               S25
power in the clock network          10.7 mW               S25
static drop inside the block, VDD   1.39% (9.7 mV)        S25
static drop inside the block, VSS   1.34% (9.4 mV)        S25
==================================  ====================  =====

These are estimates, as in 1.0, on the typical-only macro model.

Hand-off views
--------------

``make views`` writes the views of A0 into ``build/views``, running the
flow to its end first where the routed database is missing.
``make views-b0`` writes those of B0 into ``build/views_b0`` from the
database of ``make b0``. A single view is rebuilt by naming its file, as
in ``make build/views/txmac_slow.lib``.

===========  ========================================  =======  ================================================
view         files                                     corners  made by
===========  ========================================  =======  ================================================
layout       ``txmac.gds``                             none     the flow's ``6_final.gds``, copied
abstract     ``txmac.lef``                             none     ``write_abstract_lef -bloat_occupied_layers``
netlist      ``txmac.v``, ``txmac_pg.v``               none     ``write_verilog``, without and with supplies
parasitics   ``txmac_slow.spef``, ``txmac_fast.spef``  SS, FF   OpenRCX with the platform's rules
timing       ``txmac_slow.lib``, ``txmac_fast.lib``    SS, FF   ``write_timing_model`` on the SPEF, ``func``
constraints  ``txmac_func.sdc``, ``txmac_shift.sdc``   by mode  each mode's SDC as committed
constraints  ``txmac_flow.sdc``                        none     the flow's ``6_final.sdc``, as the flow timed it
===========  ========================================  =======  ================================================

``flow/views.tcl`` makes each view and corner in an OpenROAD session of its
own, because with both corners loaded the fast model would get the slow
corner's clock-to-output. SS is 0.63 V and 100 C and FF 0.77 V and 0 C, and
both SPEF files hold the same RC, since ASAP7 has one set of extraction
rules. A timing session reads the committed ``func`` SDC with the clock
tree built and ``scan_en`` held at 0. While it reads the SDC, the script
replaces ``set_driving_cell`` with a filter that passes only the non-clock
inputs, because ``write_timing_model`` would add a clock driver's delay to
every arc. ``clk`` and ``ring_clk`` therefore get no driving cell and the
other 598 inputs keep BUFx2, which reading the SDC this way on R4 and
writing it back confirmed. No SDC without the clock drivers is written out,
and the models cover ``func`` only. Whether they include the SDC's derates
has not been checked.

``txmac.v`` leaves out taps, fillers and decaps, and ``txmac_pg.v`` keeps
every cell for LVS. The register file macros are empty cells in the GDS,
because the kit has only their abstract. The two mode SDCs source the
sign-off command's ``at_mean_arrival`` helper. ``txmac_flow.sdc`` is
written flat, with ``scan_en`` free, zero hold budgets on the scan ports
and BUFx2 on the clocks too.

``make views-commit`` copies A0's abstract and its two timing models into
``flow/views/a0``, where they are committed, and the ``rebuilt`` check of
each sign-off run holds them equal to what ``make views`` writes. Those
in this checkout are A0's of R17 and B0's, in ``flow/views/b0``, of the
B0 change B6 on it, and S50 and S53 found them rebuilt equal. B0's
abstract equals A0's byte for byte. The releases' views are in their
commits.

Release 1.2: the speed grade txmac_1g25
---------------------------------------

The grade ``txmac_1g25`` runs ``clk`` at 0.8 ns (1.25 GHz) with B0's
function, and drops into 1.1's slot: its die, core, rows and all 1,258
pins of its abstract are 1.1's (``make grade-pins`` on R12). Its views
are made by ``make grade-views`` into ``build/views_1g25``, and its
abstract and Liberty at SS and FF, written at 0.8 ns, are committed in
``flow/views/1g25`` (in this checkout, the mended grade's of E9, below;
release 1.2's are in its commit). The figures below are of the routed attempt R12 and
its sign-off run S29. The release run R14, from a fresh clone of 0732bea,
rebuilt R12's final netlist and DEF byte for byte, wrote views equal to
the committed ones (``rebuilt`` in S35), and its sign-off runs S35 and
S36 gave the same figures. Release 1.2 is commit 5481382 (the README,
Releases): its release run R16 rebuilt the same netlist, DEF and views,
and its sign-off runs S43 and S44 gave SIGNOFF PASS with the same
figures.

======  =============  ===============  ============  =============
corner  insertion max  insertion min    skew          mean arrival
======  =============  ===============  ============  =============
SS      308.5 ps       239.7 ps         68.8 ps       285.2 ps
TT      238.5 ps       191.9 ps         46.6 ps       223.5 ps
FF      208.5 ps       167.1 ps         41.4 ps       190.7 ps
======  =============  ===============  ============  =============

The port budgets stay 355, 445 and 400 ps and count from the mean
arrival, which leaves 418, 328 and 373 ps inside the block. Every port
register lies within 17.4 ps of the mean arrival at SS, 10.6 ps at TT
and 12.5 ps at FF (limit 40 ps). The worst clock pin slew is 39.6 ps at
TT.

==================================  ====================  =====
figure                              grade                 run
==================================  ====================  =====
power on the workload               74.7 mW               S29
power in the macros, 2.23 mW each   30.7 mW               S29
power in the clock network          11.2 mW               S29
leakage                             1.8 mW                S29
static drop inside the block, VDD   1.55% (10.8 mV)       S29
static drop inside the block, VSS   1.49% (10.4 mV)       S29
==================================  ====================  =====

These are estimates on the typical-only macro model. The drop uses 1.1's
bump feed points, since the grid and outline are unchanged.

Chip integration must confirm three things for the new product. The
packet buffer and the PCS must still meet their outside parts of the
355, 445 and 400 ps budgets at 1.25 GHz, because the block was closed for
those delays and not for shorter ones. The packet buffer must still
answer a fetch in exactly four cycles, now 3.2 ns. The fetch-skip
threshold of 48 bytes must suit the new PCS's marker spacing. The
grade's equivalence to B0 also rests on the interface's rule that every
good segment but the last carries 64 bytes, which the packet buffer must
keep.

The mended RTL
--------------

The head mends three faults that releases 1.0 to 1.2 share (Kirkham-TXMAC
interface, Reset of one domain, Registers and Counter reads). Its A0 is
laid out anew as R17 and signed off in S50, and its die is larger
(Outline and pins), so it is not a drop-in replacement for a release's
A0 in a chip that has placed one. The port budgets, resets, registers
and packet buffer contract above are unchanged.

======  =============  ===============  ============  ====================
corner  latest (R17)   earliest (R17)   skew (R17)    mean arrival (S50)
======  =============  ===============  ============  ====================
SS      313.3 ps       237.8 ps         75.5 ps       290.0 ps
TT      254.8 ps       190.8 ps         64.0 ps       228.4 ps
FF      225.4 ps       166.4 ps         59.0 ps       195.7 ps
======  =============  ===============  ============  ====================

Every port register lies within 20.0 ps of the mean arrival at SS,
19.5 ps at TT and 20.1 ps at FF (S50). The worst clock pin slew is
39.4 ps at TT. ``ring_clk`` arrives at 79.9, 60.3 and 49.7 ps on the
mean at SS, TT and FF.

==================================  ====================  =====
figure                              A0                    run
==================================  ====================  =====
power on the workload               71.3 mW               S50
power in the macros                 27.8 mW               S50
power in the clock network          11.0 mW               S50
leakage                             1.8 mW                S50
static drop inside the block, VDD   1.28% (9.0 mV)        S50
static drop inside the block, VSS   1.50% (10.5 mV)       S50
==================================  ====================  =====

These are estimates on the typical-only macro model. B0's sign-off run
S53 on B6 gives mean arrivals within 0.6 ps of A0's and 71.2 mW.

The grade of the mended RTL keeps 1.1's outline and all 1,258 pins
(``make grade-pins`` on E9, the repair stage run on R17's grade route).
Its clock tree after E9, and the mean arrivals of its recorded sign-off
run S54:

======  =============  ===============  ============  ====================
corner  latest (E9)    earliest (E9)    skew (E9)     mean arrival (S54)
======  =============  ===============  ============  ====================
SS      309.8 ps       243.3 ps         66.5 ps       286.8 ps
TT      244.8 ps       195.1 ps         49.7 ps       225.7 ps
FF      212.9 ps       169.8 ps         43.1 ps       193.4 ps
======  =============  ===============  ============  ====================

Every port register lies within 25.6 ps of the mean arrival at SS,
23.1 ps at TT and 22.6 ps at FF (limit 40 ps at 0.8 ns, S54). The worst
clock pin slew is 51.6 ps at TT. ``ring_clk`` arrives at 79.6, 60.0 and
49.2 ps on the mean at SS, TT and FF.

==================================  ====================  =====
figure                              grade                 run
==================================  ====================  =====
power on the workload               75.5 mW               S54
power in the macros                 30.7 mW               S54
power in the clock network          11.6 mW               S54
leakage                             1.8 mW                S54
static drop inside the block, VDD   1.58% (11.0 mV)       S54
static drop inside the block, VSS   1.63% (11.4 mV)       S54
==================================  ====================  =====

These are estimates on the typical-only macro model. The drop uses 1.1's
bump feed points, since the grid and outline are unchanged.
