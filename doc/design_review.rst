Kirkham-TXMAC design review
===========================

The plan of ``txmac`` was reviewed against the statement of work before
design work began, by reviewers who had no part in it, and a second
reading of the plan found four more faults. The plan for release 1.1
(leaf clock gates) was reviewed once by reading, against the statement
of work, the plan and the record of the leaf gate trials on 1.0's
placement; its findings are DR-13 to DR-16, and DR-10 is brought up to
date. The plan for release 1.2 (the 1.25 GHz speed grade ``txmac_1g25``)
was reviewed once by reading, against the statement of work, the plan,
the specification, the merge unit's RTL and the records of 1.0 and 1.1;
its findings are DR-17 to DR-21, and its minor points are listed after
the table. Each row gives the failing
case, the fix now in the design, and the bench run or flow check that
covers it. A bench run is named as the bench names it (``test=spacing``),
and its results are in the Kirkham-TXMAC verification, Results. A check
that is not built or has not been run yet is marked so. No requirement was
eased.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 32 23

   * - id
     - severity
     - failing case
     - fix in the design
     - covered by
   * - DR-1
     - serious
     - A 400G channel holds every slot and is sent 60-byte frames back to
       back. Each frame brings 84 line bytes to a 64-byte slot, so the
       residue goes 16, 40, 56, and the fourth frame needs a string of 144
       bytes and is aborted in ordinary traffic. A flag set at the third
       slot is first seen nine cycles later, and a threshold of 48 changes
       nothing. Holding back fetches at the calendar for the bytes in
       flight would keep a 400G channel far below line rate.
     - The MAC does not shape. A slot that closes a frame and leaves a
       string shorter than 64 bytes pads it with idles and sends it, so a
       channel keeps a residue between frames only after a full word. The
       packet buffer keeps the bucket contract of the Kirkham-TXMAC
       interface, Pacing contract, whose burst *B* depends on the closest
       two slots of the channel. The Kirkham-TXMAC specification, Residue
       bound, derives *B* = 48, 55 and 56 at the threshold of 56 for slots
       1 or 2, 3 or 4, and 5 or more cycles apart, and *B* = 40, 47, 48 and
       56 at 48 for slots 1 or 2, 3 or 4, 5 to 8, and 9 or more cycles
       apart. The fetch-skip flag is needed only for channels whose slots are
       at least 9 cycles apart, where at 48 it keeps the bound of 56 after
       faults. In A0 a channel that sees faults is protected at *B* of 48
       or less. An overflow that still happens aborts its frame.
     - ``test=overflow`` (the case above, both overflow traces of the
       Residue bound, abort outcome and counts), ``test=min_frames`` and
       ``test=workload`` (paced traffic, no abort), ``test=spacing``
       (spacings 1 to 7 paced to *B*), ``test=errors`` (fault channels at
       *B* = 48), ``tests/analysis/burst_bound.py --expect`` with and
       without ``--faults``. The bench runs A0 only, so the B0 bounds rest
       on the search alone.
   * - DR-2
     - serious
     - A 50G channel (slots about 8 cycles apart) sent 128-byte frames
       reaches a residue of 56 at the SOP slot of its third frame. The
       first rule set the flag inside the frame, the skipped slot had no
       word to send, and every later slot set the flag again, so the frame
       never ended.
     - The flag is set only at a slot that closes a frame and is cleared
       by the one slot that it skips. A skipped slot inside a frame
       changes nothing, because the residue cannot grow there.
     - ``test=skip_close`` (that channel and frame length, every frame
       complete with a correct FCS, the flag set only at frame close)
   * - DR-3
     - serious
     - A 200G channel on alternate slots found the loop result of the slot
       two before it in no register, and a 100G channel on every fourth
       slot read a macro address on the edge where the slot four before
       wrote it. Both gave a wrong FCS and lost or repeated bytes.
     - Every field is forwarded at the stage that uses it, for distances 1
       to 6. The regfile wrapper returns the old word when a read meets a
       write to the same address, and forwarding supplies the new one.
     - ``test=spacing`` (one channel at spacings 1 to 7 and an irregular
       calendar, every byte and FCS against the model)
   * - DR-4
     - serious
     - With a packet buffer that always answers and 1514-byte frames, a
       400G channel sent about 577 Gb/s into a 400G PCS and a 10G channel
       14.4 Gb/s. The throughput figure alone would not show it.
     - Rate is the packet buffer's job under the contract, and the PCS
       deletes idles. The throughput figure is taken with every channel
       offered 1% above its booking, and the bench checks carried against
       offered for each channel.
     - ``test=workload`` (``FIGURE line_rate_gbps``, carried rate per
       channel)
   * - DR-5
     - serious
     - A ring-only reset after the first beat of a three-beat packet left
       a fragment for the nodes downstream, every later packet was read
       one beat out of step, and writes landed on the wrong registers.
     - ``ring_in_first`` and ``ring_out_first`` mark the first beat. After
       reset the node resumes at the next first beat and drops a cut
       packet.
     - ``test=ring`` (ring reset in mid-packet, then an access in the first
       cycle after the reset ends)
   * - DR-6
     - serious
     - A counter read during a long core reset waited for an acknowledge
       forever, and a core reset as the acknowledge rose returned zero
       with good status or replayed the access after the sweep.
     - ``core_ready`` crosses to the ring domain through its own
       synchronizer, the handshake is four-phase, and an access completes
       with status 1 while the core is not ready or when ``core_ready``
       falls during it.
     - ``test=core_reset`` (core reset held through a counter read, and a
       one-cycle core reset as an access completes), ``test=reset_sweep``
   * - DR-7
     - serious
     - After a one-cycle core reset, responses to fetches issued just
       before it arrived during the init sweep and competed with it for
       the write ports, so some entries kept their old context.
     - A response is taken only for a request issued four cycles before
       and not cancelled by the reset. The init sweep has sole use of the
       context and counter write ports.
     - ``test=core_reset`` (one-cycle core reset in mid-frame, then every
       context and counter zero and the next frames correct)
   * - DR-8
     - serious
     - The sticky underrun register of B0 needs 7 flops and about 22
       gates, and about 10 more to decode the reserved address that A0
       optimizes away, about 40 cells against 30.
     - A0 keeps the decode of 0x0003, seven read-data legs with tied
       inputs, the registered underrun strobe and channel, and the
       threshold compare's sum and result as nets. Synthesis keeps them,
       and ``flow/floorplan.tcl`` protects them from the floorplan's
       dead-logic sweep. The decode then need not be built in B0, and each
       change fits from spare cells (Kirkham-TXMAC specification,
       Metal-only revision B0).
     - ``tclsh eco/b0/count.tcl`` on the synthesized netlist gives 1 cell
       (AND2) for the threshold and 24 (7 SDFHx1, 6 AO22, 6 INV, 3 NOR2,
       1 OR2, 1 AND2) for the register, and proves each gate list against
       the patched RTL. The ECO script's count on A0's routed database and the B0
       sign-off are not run yet, because neither is built.
   * - DR-9
     - serious
     - With each rail's bumps taken as single points 50 um apart, the
       macro row (about 6 mW in each 50 um square, 2.4 W/mm2) drops about
       4% against 3%.
     - Each micro-bump is modelled as its 16 um pad, with source points on
       the M9 straps under it. The drop is checked on the first placed
       design, and the mesh is made denser if it misses.
     - ``scripts/check_ir.tcl`` on the placed design, then the ``ir``
       check of ``signoff run`` on the routed design: VDD 1.45% and VSS
       1.27% (S12, S19; estimates on the typical-only macro model).
   * - DR-10
     - serious
     - The tree builder below the taps of an own trunk does not balance
       gated branches. 72 gates gave 84 ps of skew on this kit, against a
       limit of 80 ps, and one gate per calendar entry would give 80 gates
       at 40 slots (two pages).
     - Clock gates are few and large, at least 32 flops each and 10 to 30
       in all, every gated net is in the tree builder's list, and skew and
       insertion are measured at both corners at the first clock-tree
       trial.
     - ``scripts/check_clock.tcl`` at both corners after the clock
       stage: the first trial gave 136 ps of skew at the slow corner and
       92 ps at the fast one; with balanced branches 54 and 29 ps, and
       insertion still 437 ps at the slow corner (run record "Clock trunk
       and balanced branches"). Release 1.0 has 14 gates and a latency
       balance after the tree builder; its routed design R6 has 323.7 ps
       of insertion and 52.3 ps of skew at SS, 256.0 and 39.7 ps at TT and
       221.9 and 37.4 ps at FF, and the ``clocks`` check of
       ``signoff run`` passed (S12, S19). The leaf gate option of release
       1.1 departs from this plan: it clones the eight pipeline gates of
       the merge unit into 777 clones of at most 16 registers and keeps
       six gates whole, so the netlist holds several hundred clock gates.
       The clones hang on the region trees like registers, so the tree
       builder balances no gated branch of them, and the latency balance
       pads in front of them. On 1.0's placement (C25) the tree stage
       gives 326.3 ps and 62.1 ps at SS, 256.4 and 45.3 ps at TT and 222.9
       and 39.8 ps at FF (run record "Release 1.1: leaf clock gates"). Its
       routed design, rebuilt by the release run R11, has 311.0 and
       71.0 ps at SS, 249.0 and 57.2 ps at TT and 218.3 and 51.8 ps at FF
       (R11), and the ``clocks`` check passed (S25, S26).
   * - DR-11
     - minor
     - A 40 um spare grid leaves 1.7 um of margin, and with the macro rows
       some points lay 31.6 um from a cluster.
     - A grid of at most 30 um (every point within 19.7 um of a cluster
       centre before the macros), and a script that checks the distance
       over the whole core, macros included.
     - ``scripts/check_spares.tcl`` on the placed design (distance, share
       and kinds), ``scripts/check_flow_settings.tcl`` (utilization with
       the spares)
   * - DR-12
     - minor
     - A response tagged for another channel was merged into the requested
       channel's frame, and a good FCS was then added to corrupted data.
     - The tag is compared at R0. A mismatch drops the data, aborts the
       requested channel's frame, counts it as aborted and sets the sticky
       tag bit.
     - ``test=errors`` (a wrongly tagged response, the sticky bit set and
       cleared)
   * - DR-13
     - serious
     - Release 1.1 (leaf clock gates): the input port class of hold
       buffers rose with the clones from 1,829 to 2,353 at global route
       (G12), among the 512 ``pb_rsp_data`` pins on a 0.225 um pitch, and
       with it the targets of at most 5,500 hold buffers and 66,000 placed
       cells were met by about 50 buffers and 100 cells only.
     - The class is traced by ``scripts/report_arrival.tcl``: at the fast
       corner 1.0's first-stage registers were clocked 8.8 ps before the
       reference register of the port budgets (median, C18), the clones
       of C17 3.6 ps before it and up to 6.5 ps after it. The flow now
       balances the port registers' clones last, to one delay step before
       the mean arrival at the slow corner (``port_lead`` in
       ``flow/post_cts.tcl``).
     - ``make hold-count`` at global route with the input class at or
       below 1,829, then a routed run with a clean route and the class
       counts (run record "Release 1.1: leaf clock gates"). G16: 1,639 at
       global route, against 2,353 in G12; the routed trial R9 routed
       clean, and its final design has 1,976 in the class against 1.0's
       2,291. The release run R11 rebuilt R9: 1,639 at global route and
       1,976 in the final design (K1).
   * - DR-14
     - serious
     - Release 1.1: at the slow corner the statistics macros' clock led
       their write registers by 35 ps, and at the fast corner it trailed
       them (launch 190.4 ps, macro pin 197.2 ps), so the macro inputs
       needed about 50 ps of hold there. The BUFx2 pads speed up less at
       the fast corner than the gated path's BUFx12 and ICGx5 stages, and
       the macros on the region trees gave 101.3 ps of skew.
     - With leaf gates each macro is balanced last against the registers
       that write it, at both corners: it is padded with the tree's own
       BUFx12 until it leads the earliest of them by 10 ps at the fast
       corner, and never trails them at the slow one. The tree stage
       reports each macro's lead at both corners (FLW-0990), and
       ``scripts/report_arrival.tcl`` at the slow, typical and fast
       corners.
     - The tree-stage report of each macro's lead at SS and FF and skew at
       every corner (``scripts/check_clock.tcl``), then the routed run's.
       C25: every macro leads its write registers by 22.8 to 43.5 ps at
       SS and 7.2 to 13.8 ps at FF, skew 62.1, 45.3 and 39.8 ps at SS, TT
       and FF, and 364 hold buffers at the macro inputs after the tree
       against 964 in C17. On R9's final database every macro leads by
       18.4 to 42.4 ps at SS and 5.5 to 18.5 ps at FF, the skew is 71.0,
       57.2 and 51.8 ps, and the class is 411 against 1.0's 1,049. R11
       rebuilt R9's final database: the same skew at the three corners
       (R11) and 411 buffers in the class (K1).
   * - DR-15
     - serious
     - Release 1.1: the calendar page gates open only on reset or a page
       write over the ring, so 1,120 flops idle through the workload, and
       1.0 stops their whole subtree. Cloned, about 70 clones and every
       buffer above them toggle at 1.125 GHz, while the hold buffers that
       the clones remove switch only with data, so the power target can
       be missed.
     - Only gates whose cloning removes hold buffers are cloned, and the
       gates of idle registers stay whole at the top of their subtree
       (``TXMAC_LEAF_GATES_KEEP``). The set is fixed from the workload
       power estimate of the tree stage (``scripts/power_estimate.tcl``,
       with the activity of a sign-off run): the pages and the four
       statistics gates (open in 6% of the cycles) stay whole, and the
       eight pipeline gates of the merge unit are cloned.
     - The estimate on 1.0's placement (C18, C20, C21: 43.23, 42.68 and
       41.94 mW without the macros; G13 and G16 at global route: 44.76
       and 43.08 mW), then the ``power`` check of the routed 1.1 design
       below 72.4 mW, with the clock network's power beside 1.0's. S23 on
       R9: 70.6 mW, 10.7 mW of it in the clock network, against 72.4 and
       11.5 mW (S19); S25 on the release run R11 gives the same figures.
       Estimates on the typical-only macro model.
   * - DR-16
     - serious
     - Release 1.1: a clone whose test enable is on a wrong net, or still
       slewing at the first shift edge, leaves up to 16 flops unclocked in
       ``shift``. The trials compared the clones' test enables at
       ``scan_en`` = 0 only, both modes fix ``scan_en`` by case analysis,
       one scan enable net grew from 54 to 97 loads, one trial reached
       1.8 ns of slew, and no scan flush had run on a netlist with clones.
     - Each clone takes the scan enable net of one of its own flops, and
       the tree stage stops (FLW-0985) unless that net comes from
       ``scan_en`` through buffers only. A net may gain at most four
       clones; past that its clones hang on a buffer tree of their own.
       The tree stage reports the scan enable nets' largest fanout and
       worst slew (FLW-0992).
     - The scan flush through all 32 chains on the routed 1.1 netlist
       (``tests/scan/scan_shift.sh``) and ``electrical`` of
       ``signoff run`` on the routed design. F3: the flush passes on C24's
       tree netlist with its 777 clones and fails with one clone's test
       enable tied low (``--break gate-se``). On R9: the flush of the
       final netlist passes (F4), and ``electrical`` passes in S23. In the
       release run R11 the flush passes on A0's and on B0's final
       netlists, and ``electrical`` in S25 and S27.
   * - DR-17
     - serious
     - Release 1.2: scaling the port budgets with the period (355 to 320,
       445 to 400 and 400 to 360 ps) closes the block for 320 ps while the
       packet buffer still needs 355 ps, 35 ps short at SS on the shared
       bus, and the block's own sign-off cannot see it.
     - The grade keeps 355, 445 and 400 ps, which leaves 418, 328 and
       373 ps inside the block at 0.8 ns. Its constraints take them from
       A0's unchanged and change only the period.
     - ``ports`` and ``slack`` of ``signoff run signoff/txmac_1g25.toml``
       (S29, S30), and the integration notes, Release 1.2, which ask chip
       integration to confirm the budgets and the four-cycle answer at
       1.25 GHz.
   * - DR-18
     - serious
     - Release 1.2: the flow sizes the die from the synthesized area at
       48%. The grade's netlist gives another area, so the die, all 1,258
       pins and the supply bumps of the drop analysis move, while a die
       goal of 25,500 to 26,000 um2 would still pass.
     - The grade takes 1.1's die, core and rows as they are
       (``grade/1g25/floorplan.tcl``), places its pins by 1.1's script on
       that outline, and reports its utilization at floorplan against a
       ceiling of 50%. Its locked die goal is 1.1's area to 1 um2.
     - The die goal of ``signoff run`` (25,766 um2, S29); ``make grade-pins``
       (``scripts/compare_pins.py`` on the grade's abstract against 1.1's,
       R12: the outline and all 1,258 pins equal); utilization at floorplan 46.0% (G18, 48.0% with B0's RTL in
       G17).
   * - DR-19
     - serious
     - Release 1.2: the residue count and shift are carried in bytes
       although the residue is a multiple of 8 bytes. Their three low bits
       are always 0, yet three of R3's six 512-bit rotate levels and the 63
       lane compares hang on them, and 1.1's worst paths start at
       ``r2_count_q[0]``.
     - The grade carries the count and the shift in 8-byte units through
       the context, R2 and R3 (``grade/1g25/rtl.patch`` over B0's RTL).
       No registered decode was added, since the placed paths after the
       change did not call for one.
     - With B0's RTL at 0.8 ns, the 78 endpoints within 30 ps of failing
       at global route (G17, +16.7 ps) had 46 that start at
       ``r2_count_q``. With the change (G18, +22.6 ps) none of the 35
       such endpoints starts there, synthesis gave 51,305 cells against
       55,935 (G18, G17), and generic synthesis of the merge unit 40,587
       cells against 43,623.
   * - DR-20
     - serious
     - Release 1.2: the locked bench is A0's and fails on B0's function,
       and ``rtl`` and ``equiv`` compare the grade's netlist with its own
       RTL, so a wrong lane select passes both. DR-19 rests on an
       invariant across cycles through the context macros, which no
       simulation proves.
     - The multiple-of-8 invariant is proved on B0's RTL, the grade's RTL
       is proved equivalent to B0's under it, and both RTLs run in
       lockstep on every bench test. An undecided proof stays open.
     - Q1 (``make grade-invariant``): k-induction proves the invariant on
       B0's merge unit and context store, with one tracked macro word.
       Q2 (``make grade-equiv``): one inductive step proves the grade's
       merge unit and context store equal to B0's at every port under the
       state relation, with the invariant assumed (PASS in 2 min 00 s).
       Q3 (``make grade-slot-sweep``): no slot is valid before the context
       sweep, which both proofs assume. W1 (``make grade-lockstep``): both
       RTLs in lockstep on all ten tests of B0's bench at 0.8888 and
       0.8 ns, every output compared every cycle and the invariant
       asserted, no mismatch. Each has a broken copy that it fails.
       Mutants of the grade on B0's bench: 28 of 30 and 20 of 20 (S29).
   * - DR-21
     - serious
     - Release 1.2: routing costs setup (5 ps in R6, 19.9 ps in R9 before
       the repair stage), and the repair stage adds no setup buffers, so a
       database routed at about -10 ps from global route ends at about
       -15 to -40 ps and uses up an attempt.
     - The grade is routed only from a global route with at least +20 ps
       of setup at SS and no overflow.
     - G18: +22.6 ps at SS and no overflow before the route R12.
   * - RISK-1
     - risk
     - The insertion delay from the south-west clock pin to flops at the
       east edge was estimated at 330 to 380 ps against 350 ps. No failing
       case was shown.
     - A placed and buffered trunk on M6 and M7 to taps at the flops'
       centroid, with the budget of the Kirkham-TXMAC specification, Clock
       plan. It is measured at the first clock-tree trial with DR-10.
     - ``scripts/check_clock.tcl`` after the tree and on the routed
       design: 323.7 ps of insertion at SS on R6, and 326.3 ps after the
       tree with leaf gates (C25).
       ``scripts/check_flow_settings.tcl`` checks that ``clk`` lies at the
       south-west corner.
   * - SR-1
     - serious
     - A page swap takes a channel out of the calendar while its context
       still holds the end of its last frame. No slot comes to send those
       bytes, and they go out first when the channel is next booked, ahead
       of the new traffic.
     - The interface states the removal sequence. The packet buffer ends
       the channel's traffic at a frame boundary, and the channel keeps
       its slots until its bit in the channel-open registers (0x0004,
       0x0005) reads 0.
     - ``test=swap`` (removal by the sequence, the last frame complete and
       nothing sent after it)
   * - SR-2
     - serious
     - The ring has no flow control. A request sent while a node is
       sending its three-beat response reaches that node's output in the
       same cycles as the response, and one of them is lost.
     - One access outstanding on the whole ring, stated in the interface
       with the outcome of a violation. Beats that arrive while a node
       sends its response are lost, a request for a node whose own access
       is in flight is dropped, and the controller moves on after 256
       ``ring_clk`` cycles.
     - ``test=ring`` (a packet that reaches the node while it sends its
       response, the stated outcome checked)
   * - SR-3
     - serious
     - The FCS is finished at R4. A context written before then cannot
       hold the FCS bytes of a tail left in the residue, so the slot that
       later sends that tail sends wrong bytes.
     - The context is written after FCS finalization, on the edge at the
       end of cycle *n* + 10, and forwarding covers distances 1 to 6.
     - ``test=spacing`` (spacings 1 to 7, with tails left in the residue)
   * - SR-4
     - serious
     - A core reset as the ring side captures the read data of an access
       can change the held data after the acknowledge was seen, while the
       synchronized ``core_ready`` still reads high, so the access returns
       wrong data with good status.
     - After the capture the ring side waits three ``ring_clk`` cycles and
       returns good status only if its synchronized ``core_ready`` stayed
       high.
     - ``test=reset_sweep`` (one-cycle core resets stepped across the
       completion of a read)

Minor points of the release 1.2 review
--------------------------------------

The review also noted the following. R3 can move later by about 30 ps at
most, and moving it adds hold at FF on the direct R2 to R3 copies. After
DR-19 the loops were no longer the worst paths (G18), so R3 was not moved.
The clones exist only from the tree stage, so clock-gating setup and the
loop's skew are read there and at global route (``make setup-paths``, G17
and G18). The path from ``r0_bytes_q`` to the data-side CRC lies outside
the loops and may take a pipeline stage. It stood at +25.5 ps in G17 and
+28.8 ps in G18, so no stage was added. The literal 888.8 of A0's
constraints, flow settings, design file and sign-off configuration is not
used by the grade, whose files ``grade/1g25/generate.py`` writes from its
one clk period, and ``make grade-files-check`` holds them to it. Every
grade setting sits behind ``grade/1g25/config.mk``, and a grade parameter
in the merge unit would break the first hunk of B0's RTL patch, so the
grade's RTL is a patch of its own over B0's. The port registers must stay
within 40 ps of the mean arrival, which moves with the loop registers
(17.4 ps at SS in S29). The new product's PCS must confirm the 48-byte
threshold, and the context read paths rest on the macro's typical-only
model, so their figures are estimates. A0 rebuilt at the head (R13) wrote 1.1's
placement, tree, final netlist and DEF with R11's sha1, and the release
run will repeat that comparison.

Coverage that the bench does not reach
--------------------------------------

The bench does not reach four behaviours, and the Kirkham-TXMAC
verification, Known gaps, gives the reason for each. Slot-write refusal,
and a second swap request that meets a pending one, cannot be provoked
while one ring access is outstanding, because a swap takes effect before
the next access arrives. The carry of a counter into
bit 32 under a 64-bit read needs 4 GB of traffic on one channel. Scan
shift is not simulated. Two mutants of the merge unit survive, both on the
placement of an aborted tail at positions that the framing rules never
reach. No row above depends on them. The scan chains are traced through
the placed design by ``scripts/check_flow_settings.tcl`` and flushed end
to end by ``tests/scan/scan_shift.sh``.
