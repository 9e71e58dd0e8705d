Kirkham-TXMAC specification
===========================

``txmac`` is a channelized 400G Ethernet transmit MAC for one port group of
the switch. It is one flat block in ASAP7, clocked at 1.125 GHz, with about
68,000 placed cells and 13 register-file macros of 64 words by 64 bits
(``fakeregfile_64x64``). Every cycle is one calendar slot. The slot names
one of up to 64 channels, a segment of up to 64 bytes is fetched for it from
the packet buffer, the channel's context is read, updated and written back,
and at most one 64-byte word with per-byte control goes to the PCS. What is
seen at the ports and registers is specified in the Kirkham-TXMAC
interface, which this document does not repeat. The targets are those of
the Kirkham-TXMAC statement of work.

Clocks, resets and modes
------------------------

==============  ===============  ======================  ==============  ===============================
clock           pin              period                  uncertainty     contents
==============  ===============  ======================  ==============  ===============================
``clk``         south-west       0.8888 ns in ``func``,  27 ps setup,    every unit but the ring node
                corner           10 ns in ``shift``      8 ps hold
``ring_clk``    south edge       10 ns in both modes     27 ps, 8 ps     ring node and its registers
==============  ===============  ======================  ==============  ===============================

The two clocks are asynchronous. ``rst_n`` and ``ring_rst_n`` are active
low and asynchronous at the pins. Each goes through a reset synchronizer
(``txmac_reset_sync``, two flops) in its own domain, and every register
behind it is reset synchronously, because the ASAP7 scan flops have no
reset pin. Only registers that need a reset value get one. Assertion and
release each take two edges, so a reset acts two edges after the first
edge that samples the pin low (Kirkham-TXMAC interface, Clocks and resets).

In mode ``func``, ``scan_en`` is 0. In mode ``shift``, ``scan_en`` is 1 and
both clocks run at 100 MHz. Setup is signed off at SS (0.63 V, 100 C) and
hold at SS and FF, each with 5% OCV derates on cells and nets.

Units
-----

=================  ====================  ================  ========================================================
unit               module                instance          contents
=================  ====================  ================  ========================================================
calendar engine    ``txmac_calendar``    ``u_calendar``    two pages of ``CAL_SLOTS`` entries, slot counter, round
                                                           boundary swap, 64 fetch-skip flags, request register
merge unit         ``txmac_merge``       ``u_merge``       R0 input register, forwarding, residue, deficit and
                                                           state update, alignment, CRC (``txmac_crc``), FCS,
                                                           terminate and idle insertion, output register
context store      ``txmac_context``     ``u_context``     nine ``txmac_regfile`` banks (``u_bank0`` to
                                                           ``u_bank8``), init sweep
statistics unit    ``txmac_stats``       ``u_stats``       four ``txmac_regfile`` banks, one counter kind each,
                                                           read-modify-write with forwarding, init sweep
register block     ``txmac_regs``        ``u_regs``        register decode, calendar programming, swap control,
                                                           status, core-ready, the reserved address 0x0003
ring node          ``txmac_ring``        ``u_ring``        ring packet decode and forwarding, ring side of the
                                                           handshake
=================  ====================  ================  ========================================================

The wrappers are ``txmac_regfile`` (the macro, with a read that meets a
write to the same address returning the old word), ``txmac_clock_gate``
(one ``ICGx1_ASAP7_75t_L``, test enable on ``scan_en``), ``txmac_sync``
(two flops) and ``txmac_reset_sync``. ``CAL_SLOTS`` is 40. The statement of
work accepts 40 to 160 slots and asks for the value that comes nearest
51,000 placed cells after the first synthesis. Synthesis gave 60,291 cells
at 80 slots (run S2) and 55,984 at 40 (run S1). Fewer slots give fewer
cells, so 40 is the nearest value in the range, although no value in it
reaches 51,000 (see `Cell count`_). The rate grid is 400 Gb/s divided by
``CAL_SLOTS``, 10 Gb/s.

The units meet at these internal interfaces. Cycle *n* is the cycle in
which the slot's request is presented at ``pb_req_*``.

=======================  =======================  ===========================================================
interface                direction                timing and contents
=======================  =======================  ===========================================================
slot descriptor          calendar to merge        valid, channel, fetched or skipped, in cycle *n*, delayed
                                                  four cycles in the merge unit to meet the response
skip flag set            merge to calendar        registered at the end of *n* + 6, written into the flag
                                                  array at the end of *n* + 7
context read             merge to context         576 bits, address on the edge at the end of *n* + 4, data
                                                  in *n* + 5
context write            merge to context         576 bits, on the edge at the end of *n* + 10
statistics event         merge to statistics      channel, kind and octets (length + 4), one a slot at most
counter read             register block and       request and done pulses, 64-bit data, updates first
                         statistics
status                   merge to register block  tag mismatch pulse, channel-open levels, underrun strobe and
                                                  its channel (kept as nets for B0)
calendar programming     register block and       slot write, swap request, swap pending, active page, slot
                         calendar                 read
access handshake         ring node and register   four-phase request and acknowledge (see `Register ring and
                         block                    crossings`_)
=======================  =======================  ===========================================================

``core_ready`` is registered in the register block as the core being out of
reset with both init sweeps done. The init sweeps take 64 cycles and have
sole use of the context and counter write ports.

Pipeline
--------

=======  ===============  ==========================================================================
stage    cycle            work
=======  ===============  ==========================================================================
C0       *n* - 2          slot counter and active page read give the slot's channel
C1       *n* - 1          fetch-skip flag lookup and clear, request register loaded
req      *n*              ``pb_req_*`` presented
PB       *n* + 1 to + 3   packet buffer
R0       *n* + 4          ``pb_rsp_*`` and the delayed slot descriptor captured at the end of the
                          cycle, context read address presented on the same edge
R1       *n* + 5          context read data, newest context picked, CRC data side first half
                          (segment right-aligned, XOR tree of the data with a zero remainder begun)
R2       *n* + 6          small loop: state, residue count, deficit, tail and start positions, gap,
                          overflow test, word or drain decision, skip condition, statistics event,
                          frame length. Appended bytes pre-shifted by the old residue count into 127
                          lanes. CRC data side second half. Skip set registered
R3       *n* + 7          wide loop: residue byte select and new residue. CRC loop. Final remainder
                          of an EOP slot begun
R4       *n* + 8          FCS finished (complement, byte order)
R5       *n* + 9          FCS bytes into word and residue lanes, control lanes decoded, context write
                          data registered
R6       *n* + 10         word register, context written at the end of the cycle
R7       *n* + 11         word register at the east edge, which is the output register
PCS      *n* + 12         ``pcs_*`` show the word
=======  ===============  ==========================================================================

The latency from the input register (end of *n* + 4) to the output
register (end of *n* + 11) is 7 cycles against the limit of 11.

Loops
^^^^^

Consecutive slots may belong to one channel (a 400G channel has every
slot), so three loops close in one cycle and no pipelining removes them.

* The small loop at R2 feeds its own output register back for a channel
  one slot apart. It carries about 40 bits.
* The wide loop at R3 forms the byte string *P* of the slot, where byte *i*
  is the old residue's byte *i* when *i* is below the old count and the
  pre-shifted byte *i* otherwise. The new residue is *P*\ [64..126] when a
  word is sent and *P*\ [0..62] when not. The count is known at R2, one stage
  ahead of the data, so only a per-lane select is in the loop.
* The CRC loop at R3 is ``crc = M64 * crc_old ^ D``, with ``crc_old`` =
  0xFFFFFFFF at SOP. Only the 32 by 32 matrix ``M64`` is in the loop,
  because every segment but an EOP segment holds 64 bytes. An EOP segment
  is right-aligned behind zero bytes, so the same data matrix gives ``D``,
  and its final remainder ``M_n * crc_old ^ D_n`` uses ``M_n`` built from
  the stages ``M1`` to ``M32`` outside the loop.

The skip flag forms a slower loop through the calendar, described in
`Fetch-skip flag`_.

Forwarding
^^^^^^^^^^

A slot of cycle *m* reads the context on the edge at the end of *m* + 4.
The slot of cycle *n* writes it on the edge at the end of *n* + 10, and a
read on the same edge as a write returns the old word. A slot reads the
write of the slot *d* cycles before it only when *d* is 7 or more, so every
distance from 1 to 6 is forwarded. Each field is forwarded at the stage
that uses it, from the register that holds the older slot's value in that
cycle.

===========================================  ========  =====================================================
field                                        used at   distance 1 from, distances 2 to 6 from
===========================================  ========  =====================================================
state, residue count, deficit, tail and      R2        R2 output register, then later stage copies, the write
start positions, frame length                          data register and history registers
residue bytes, running CRC                   R3        R3 output register, then the same chain
final FCS of a tail still in the residue     R5        write data register, then history registers
===========================================  ========  =====================================================

History registers after the write data register hold the newest context
until a read can see the write. Channel matches are computed from the
channel numbers known at C1 and registered one-hot, so the selects add no
compare to the loops. Writing the context after R4 is required because the
stored residue holds the final FCS of its tail, and the FCS is finished
only at R4.

Context word
^^^^^^^^^^^^

The context of a channel is 573 of the 576 bits of one address across the
nine banks (bank *k* holds bits 64\ *k* + 63 to 64\ *k*). Bit positions are
chosen in the merge unit and are not visible at any port.

======================  ======  ==============================================================
field                   bits    contents
======================  ======  ==============================================================
residue bytes           504     63 bytes of the pending line string, byte 0 first
residue count           6       0 to 63
tail position           7       index of the first FCS or /E/ byte of a tail in the residue
                                (-4 to 63), or a code for none
tail aborted            1       the tail's four bytes are /E/
start position          4       valid, and index / 8 of an /S/ in the residue
CRC                     32      running CRC of the open frame, or the final FCS of the frame
                                whose tail is still in the residue
deficit                 3       deficit idle count
state                   2       IDLE, FRAME or DROP
frame length            14      data bytes of the open frame so far
======================  ======  ==============================================================

Control flags are not stored per byte. A residue byte is a control
character when it lies in an aborted tail, at the /T/ after a tail, in the
idles from there to the /S/ or the end, or at the /S/. Frames are at least
60 bytes, so a residue holds at most one tail and one /S/, and *P* holds at
most two tails and one /S/.

The gap rule ends every tail at an index of *P* that is a multiple of 8.
An SOP segment that is not also EOP appends 72 bytes, a middle segment 64,
a drain empties the residue, and a word takes 64 bytes. The residue is
therefore always a multiple of 8, at most 56 bytes.

Fetch-skip flag
---------------

A slot that closes a frame (appends a tail, good or aborted) sets its
channel's flag when residue plus deficit after the slot is at least
``FETCH_SKIP_BYTES``. The threshold is a hard-wired constant, 56 in A0 and
48 in B0, so that B0 can change it in metal. Because the residue is a
multiple of 8 and the deficit at most 7, the test is the same as residue
at least ``FETCH_SKIP_BYTES`` for both values.

The set is registered at the end of R2 (*n* + 6) and written into the flag
array at the end of *n* + 7. The C1 lookup in cycle *n* + 8 sees it, so the
request of cycle *n* + 9 is the first one that it skips. The slots of
cycles *n* + 1 to *n* + 8 are fetched blind. A channel whose slots are at
least 9 cycles apart has no blind slot, and one with slots *s* cycles apart
has 8 / *s* (rounded down). The lookup clears the flag that it finds set,
and a set written on the same edge survives (``flag_next = (flag & ~clear)
| set``).

A skipped slot is handled like an empty response. Between frames it drains
the residue, and inside a frame it changes nothing, because inside a frame
the residue cannot grow.

Residue bound
-------------

A good segment whose slot would make *P* longer than 127 bytes aborts its
frame (Kirkham-TXMAC interface, Framing). This section derives the largest
burst *B* of the packet buffer's pacing contract (Kirkham-TXMAC interface,
Pacing contract) for which no such overflow can happen. Notation for one
slot of one channel:

* *r*, *d*: residue and deficit before the slot, *d'* the deficit after it,
  and *X* = *r* + *d*.
* *c*: the segment's line bytes as the contract counts them (data, plus 8
  with SOP, plus 16 with EOP), 0 for an empty response or a skipped slot.
* *U*: the bucket fill before the slot, the largest sum of (*c* - 64) over
  the runs of the channel's slots that end with the previous slot, or 0.
  The contract is *U* + *c* - 64 <= *B*, and the fill after the slot is the
  larger of 0 and *U* + *c* - 64.
* *V* = *X* - *U*, the part of residue and deficit that the bucket does
  not account for.

A tail appends 4 + 1 + (11 - (*d'* - *d*)) bytes, so a segment appends
*c* - (*d'* - *d*) bytes and *P* = *X* + *c* - *d'*. With the contract,
*c* <= 64 + *B* - *U*, so

    *P* <= *V* + 64 + *B* - *d'*.

The residue is a multiple of 8, and so is every *P* that ends with a tail
or an SOP segment, so an overflow means *P* >= 128. A middle segment gives
*P* = *r* + 64, at most 120, so only SOP and EOP segments can overflow.
Every bound derived below is less than 64, so an empty response or a
skipped slot always empties the bucket. A slot changes *V* as follows:

* A slot that sends a full word leaves *X* + *c* - 64, and the fill grows
  by at least *c* - 64, so *V* does not grow. SOP and middle segments
  always send a full word.
* A closing slot whose *P* is shorter than 64 pads it and sends it, and so
  does a drain of a residue that is not empty. *X* becomes 0, so *V* <= 0.
* An empty response between frames with no residue leaves *X* = *d*, so
  *V* <= 7.
* A skipped slot inside a frame leaves *X* as it is and empties the
  bucket, so *V* rises to *X*.

Channels without blind slots
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

When every two slots of the channel are at least 9 cycles apart, a flag
set at a closing slot skips the next slot of the channel, which finds the
channel between frames and drains it. No skipped slot falls inside a
frame, so *V* <= 7 before every slot and *P* <= 71 + *B* - *d'*. No slot
overflows when *B* <= 56, at either threshold. The flag plays no part in
this argument. The bound is exact. With *B* = 57, seven slots overflow at
either threshold:

====  ============  ====  =====  ==============  =====  ====  ==============  ============
slot  response      *c*   fill   state, r, d     *q*    gap   *P*             state, r, d
                                 before                                       after
====  ============  ====  =====  ==============  =====  ====  ==============  ============
1     SOP, 64       72    8      IDLE, 0, 0                   72, word        FRAME, 8, 0
2     EOP, 47       63    7      FRAME, 8, 0     60     4     64, word        IDLE, 0, 7
3     empty         0     0      IDLE, 0, 7                   0               IDLE, 0, 7
4     SOP, 64       72    8      IDLE, 0, 7                   72, word        FRAME, 8, 7
5     EOP, 49       65    9      FRAME, 8, 7     62     18    80, word        IDLE, 16, 0
6     SOP+EOP, 64   88    33     IDLE, 16, 0     93     11    104, word       IDLE, 40, 0
7     SOP+EOP, 64   88    57     IDLE, 40, 0     117    11    128, overflow
====  ============  ====  =====  ==============  =====  ====  ==============  ============

The fill is the bucket fill after the slot, *q* the index of *P* just
after /T/, and *m* = (*q* + 11) mod 8 the misalignment of the gap rule.
Slots 1 to 3 leave a deficit of 7 with an empty bucket, so *V* = 7. At
slot 2, *m* = 7 fits into the deficit, the gap is 4 and *P* fills exactly
one word, and the empty response of slot 3 finds no residue to drain. At
slot 5, *m* = 1 does not fit, so the gap is 18 and the deficit returns to
0 while *V* stays 7. Each frame of 64 bytes in one segment then adds 24 to
both the residue and the fill, and slot 7 reaches *P* = 7 + 64 + 57 = 128.
The residue after slot 6 is 40, below either threshold, so no flag is set.

Channels with blind slots
^^^^^^^^^^^^^^^^^^^^^^^^^

A channel with two slots 8 or fewer cycles apart is still fetched in the
slots that follow a set before the flag takes effect (8 / *s* blind slots
for slots *s* cycles apart, rounded down), so the skip can fall inside a
later frame. The skip then returns a whole slot to the bucket while the
residue stays, and a following EOP can overflow with a small fill.

A flag needs residue plus deficit of at least the threshold after a
closing slot, which means a residue of 56 at 56 and of at least 48 at 48.
With *V* <= 7 that takes a fill of at least 49 at 56 and 41 at 48. At
smaller bursts no flag is ever set, and the argument for channels without
blind slots holds. *B* = 48 at 56 and *B* = 40 at 48 therefore protect a
channel at every spacing. Above these bursts the bound depends on the
number of blind slots:

* One blind slot (every two slots at least 5 cycles apart). The skip falls
  inside a frame only when the blind slot opens one with an SOP segment.
  After a residue of 56 that SOP makes *P* = 128 itself and needs a fill of
  57. After a residue of 48 (a set at 48 only) it needs a fill of 49. So
  no skip falls inside a frame at *B* <= 56 at 56 or *B* <= 48 at 48, and
  these are the bounds. At 48 with *B* = 49 the skip falls into a frame
  opened from a residue of 48, and an EOP of 56 bytes makes
  *P* = 56 + 72 = 128.
* Two blind slots (at least 3 cycles apart). Suppose *V* <= 8 before a set.
  Then an SOP in the first blind slot needs a fill of at least 56 at 56 and
  48 at 48, so at *B* <= 55 and *B* <= 47 that slot is an empty response
  and drains the channel. The second blind slot may open a frame with a
  residue of 8, and the skip inside it raises *V* to 8 and no further. So
  *V* <= 8 holds throughout, *P* <= 72 + *B* - *d'* stays below 128, and
  the bounds are 55 at 56 and 47 at 48. At 56 with *B* = 56, the frame
  opened from a residue of 8 leaves *V* = 8, and two frames of 64 bytes in
  one segment later reach *P* = 8 + 64 + 56 = 128. At 48 with *B* = 48, a
  first skip raises *V* to 8, after which a set at a residue of 48 allows
  an SOP in the first blind slot, and the second skip keeps a residue of 56
  with an empty bucket.
* Four or more blind slots (slots 1 or 2 cycles apart). Between a set and
  its skip the channel can drain, build a residue of 40 again and open a
  frame, so the skip keeps a residue of 48 with an empty bucket, and an EOP
  of 64 bytes reaches *P* = 128 with a fill of 16. Only the bursts that
  never set a flag are safe, 48 at 56 and 40 at 48.

The 400G case at 56 with *B* = 49:

=======  ============  ====  =====  ==============  ==============  ============
slot     response      *c*   fill   state, r, d     *P*             state, r, d
                                    before                          after
=======  ============  ====  =====  ==============  ==============  ============
1        SOP, 64       72    8      IDLE, 0, 0      72, word        FRAME, 8, 0
2        EOP, 47       63    7      FRAME, 8, 0     64, word        IDLE, 0, 7
3        empty         0     0      IDLE, 0, 7      0               IDLE, 0, 7
4        SOP, 64       72    8      IDLE, 0, 7      72, word        FRAME, 8, 7
5        EOP, 41       57    1      FRAME, 8, 7     72, word        IDLE, 8, 0
6        SOP+EOP, 64   88    25     IDLE, 8, 0      96, word        IDLE, 32, 0
7        SOP+EOP, 64   88    49     IDLE, 32, 0     120, word       IDLE, 56, 0
8        empty         0     0      IDLE, 56, 0     56, padded      IDLE, 0, 0
9 to 12  empty         0     0      IDLE, 0, 0      0               IDLE, 0, 0
13       SOP+EOP, 60   84    20     IDLE, 0, 0      80, word        IDLE, 16, 4
14       SOP+EOP, 60   84    40     IDLE, 16, 4     104, word       IDLE, 40, 0
15       SOP, 64       72    48     IDLE, 40, 0     112, word       FRAME, 48, 0
16       skipped       0     0      FRAME, 48, 0    48              FRAME, 48, 0
17       EOP, 64       80    16     FRAME, 48, 0    128, overflow
=======  ============  ====  =====  ==============  ==============  ============

Slots 1 to 5 leave *V* = 7 as in the first table, and slots 6 and 7 raise
the residue to 56 with a fill of 49, which sets the flag. Slot 8 drains
the residue, and slots 9 to 12 only pass time. The set reaches the
calendar at slot 16. By then slots 13 and 14 have built a residue of 40
again (the gap rule moves 4 bytes into the deficit and back) and slot 15
has opened a frame. The skip at slot 16 keeps the residue of 48 and
empties the bucket, so the EOP of slot 17 makes *P* = 48 + 80 = 128 with a
fill of only 16. Without the flag this channel would be safe up to
*B* = 56, so for clean traffic the flag only lowers the bound, and only
for channels with blind slots.

Faults
^^^^^^

A bad segment, a segment out of frame order or tagged for another channel,
and an underrun either abort a frame or are dropped. Between frames they
append nothing and act as a drain. Inside a frame they append an aborted
tail, and the bucket counts at most the segment, or nothing for an
underrun. Because the residue is a multiple of 8, the aborted tail always
takes the nominal gap of 11 and *P* = *r* + 16. A residue of 48 or less
inside a frame then leaves *X* of at most *d* after the slot, so *V* <= 7.
A residue of 56 leaves a residue of 8, and after an underrun an empty
bucket, so *V* can reach 8 + *d*, up to 15, and a later good frame can
overflow at *B* = 49 (*P* = 15 + 64 + 49 - 0).

A residue of 56 inside a frame needs a residue of 48 at its SOP. At 56 a
residue of 48 sets no flag, and it needs a fill of 41 + *d*, so the SOP
needs at least 49. At *B* <= 48 no fault raises *V* above 7 in A0 and no
flag is set, while at *B* = 49 a run of underruns raises *d* to 7 before
the last one (``--faults --trace 56 9 49``, 39 slots). A0 therefore
protects a channel whose traffic has faults only at *B* <= 48, at every
spacing. At 48 the residue of 48 sets the flag at the slot that leaves
it, so a channel without blind slots is drained before the SOP, and for
channels with blind slots the fills that exclude an SOP in a blind slot
above also exclude this one. B0 keeps its bounds after faults. With
faults the flag at 48 is what keeps the bound of channels without blind
slots at 56.

What the contract admits
^^^^^^^^^^^^^^^^^^^^^^^^

An SOP segment counts 72, a middle segment 64 and an EOP segment *b* + 16,
and a frame of one segment counts *L* + 24. From a fill *f*, a frame of
one segment therefore leaves *f* + *L* - 40, and a longer frame holds
*f* + 8 until its EOP and leaves *f* + *b* - 40. The largest fill that
one frame reaches from an empty bucket is 24, below every bound. The
consequences for frame lengths and for a 400G channel are stated with the
contract in the Kirkham-TXMAC interface, Pacing contract.

Check by enumeration
^^^^^^^^^^^^^^^^^^^^

``tests/analysis/burst_bound.py`` searches every response sequence of one
channel within the contract and reports the largest burst without an
overflow. With ``--expect`` it compares its results with the values
derived above and fails on any difference, and ``--faults`` adds the
responses of `Faults`_::

    python3 tests/analysis/burst_bound.py --expect 56:1-2:48 56:3-4:55 56:5-9:56 48:1-2:40 48:3-4:47 48:5-8:48 48:9:56
    python3 tests/analysis/burst_bound.py --faults --expect 56:1-9:48 48:1-2:40 48:3-4:47 48:5-8:48 48:9:56

``--trace THRESHOLD SPACING BURST`` prints the shortest sequence that
overflows, as in the tables above (``--trace 56 9 57`` and
``--trace 56 1 49``). The output of the two searches follows. The spacing
is in cycles, and "spacing at least" means every sequence of spacings from
that value up.

.. code-block:: text

   largest burst B with no residue overflow, clean traffic, generated by tests/analysis/burst_bound.py
   spacing  blind  B at 56  B at 48  B at 56, spacing at least  B at 48, spacing at least
         1      8       48       40                        48                        40
         2      4       48       40                        48                        40
         3      2       55       47                        55                        47
         4      2       55       47                        55                        47
         5      1       56       48                        56                        48
         6      1       56       48                        56                        48
         7      1       56       48                        56                        48
         8      1       56       48                        56                        48
         9      0       56       56                        56                        56

.. code-block:: text

   largest burst B with no residue overflow, any response, generated by tests/analysis/burst_bound.py
   spacing  blind  B at 56  B at 48  B at 56, spacing at least  B at 48, spacing at least
         1      8       48       40                        48                        40
         2      4       48       40                        48                        40
         3      2       48       47                        48                        47
         4      2       48       47                        48                        47
         5      1       48       48                        48                        48
         6      1       48       48                        48                        48
         7      1       48       48                        48                        48
         8      1       48       48                        48                        48
         9      0       48       56                        48                        56

The search follows the framing rules of the interface in states IDLE,
FRAME and DROP, with the flag, its lag of 9 cycles and its set and clear
rule, skipped slots, and every bucket fill reachable within the contract.
Without ``--faults`` the packet buffer returns whole frames in order:
SOP segments of 64 bytes, frames of one segment (60 to 64 bytes), middle
segments, EOP segments of 1 to 64 bytes, and empty responses between
frames. With ``--faults`` every such segment may also be bad or out of
frame order in any state, and an empty response may fall inside a frame.
A bad segment counts nothing, which covers a segment tagged for another
channel however the packet buffer counts it. The search keeps the lowest
fill reached for each state, which is exact because a lower fill allows
every move that a higher one allows. Spacings above 9 behave as 9, and a
mix of spacings covers a page swap or uneven slots. The search does not
model resets, which clear the context, other channels, whose contexts are
separate, the PCS, or the frame length limit of 9,600 bytes (a longer
frame only adds middle segments, which change neither *V* nor the fill).
It checks the rules of the interface, not the RTL.

Register ring and crossings
---------------------------

Ring packets carry 32 bits a beat, with ``ring_in_first`` on the first
beat. The node forwards every beat one ``ring_clk`` cycle after it arrives
and decrements the hop count of a request, unless the request arrives with
a hop count of 0, in which case the node takes it. No strap input is
needed. Only one access may be outstanding on the whole ring, because the
ring has no flow control and a node that is sending its response would
otherwise collide with forwarded beats.

A taken request for a core register crosses to ``clk`` through one
four-phase handshake. The crossings are these.

=========================================  =============  =========================================================
signals                                    direction      scheme
=========================================  =============  =========================================================
``access_request``                         ring to core   two-flop synchronizer
``access_write``, ``access_address``,      ring to core   held while ``access_request`` is high, used after its
``access_write_data``                                     synchronized rise
``access_acknowledge``, ``core_ready``     core to ring   two-flop synchronizers
``access_status``, ``access_read_data``    core to ring   held while ``access_acknowledge`` is high
``rst_n``, ``ring_rst_n``                  pin to domain  reset synchronizers
=========================================  =============  =========================================================

Every path between the domains is bounded with ``set_max_delay
-ignore_clock_latency`` to one ``clk`` period (0.8888 ns) in both
directions, with its hold check removed, so held data settles before the
synchronized qualifier that admits it. ``scan_en`` is constant in each mode.

After the ring side has captured the acknowledge and the read data, it
waits three ``ring_clk`` cycles and returns good status only if its
synchronized ``core_ready`` stayed high. A core reset that corrupts the
held data also drops ``core_ready`` on the same ``clk`` edge, and the
synchronizer shows the fall no later than the second ``ring_clk`` edge
after the capture. After a core reset, the register block takes no request
until it has seen ``access_request`` low. The handshake has no ring reset, so
that an access cut by a ring reset still completes in the core. A request
that the node takes before that handshake has returned to idle is kept in
a stage register, since the core may still be sampling the cut access's
held fields, and it is raised from the stage once the handshake is idle.

Counter reads are atomic over 64 bits. Updates have priority on each
counter bank's read port, and a read takes the first cycle in which its
bank has no update, or the port itself after 15 cycles (Kirkham-TXMAC
interface, Registers). The update that it displaces is held and goes into
the bank in the next free cycle, or merges with the next update of its
channel, which its slot brings a round later. One that a page swap left
without its slot is exchanged for the next update once a round has
passed, and that one drains a round later, so the bank is clear of held
updates within two rounds and a cycle, and a read waits for that. Calendar writes go only to the inactive page, and a
swap takes effect at the next round boundary. Removing a channel from the
calendar strands whatever its context still holds, so the interface
requires the packet buffer to end the channel's traffic at a frame
boundary and the channel to keep its slots until its open bit reads 0.

Cell count
----------

The design holds about 68,000 placed cells, which replaces the first plan
of about 51,000. The routed design R6 holds 69,885 standard cells and the
13 macros at sign-off (run S12). The plan counted the logic alone, and at
40 slots the logic is already 52,251 cells. The other 17,634 placed cells
are hold buffers, repair and port buffers, the clock tree, the spare
cells, tie cells and three buffers left from synthesis, and the hold
buffers are more than half of them. The flow removes the other 4,061
buffers of synthesis.

The merge unit with its CRC holds 40,833 of the 52,251 logic cells (78%),
far more than the two fifths that the first plan expected, and none of it
depends on the calendar depth. The calendar is 3,434 cells at 40 slots and
grows by about 110 cells a slot, so no depth in the accepted range brings
the design to 51,000 cells.

=======================================================  ===============  =============
cells                                                    synthesis of R6  R6 final, S12
=======================================================  ===============  =============
context forwarding, residue and history registers        16,663           16,658
512-bit data pipeline                                    15,698           15,703
CRC and FCS                                              7,341            7,341
merge control (state, count and deficit loop, events)    1,131            1,132
statistics unit                                          5,497            5,497
calendar engine                                          3,434            3,433
context store (init sweep)                               617              617
register block, ring node, synchronizers                 1,856            1,856
clock gates                                              14               14
**logic**                                                **52,251**       **52,251**
tie cells                                                9                845
buffers of synthesis                                     4,064            3
clock trunk                                                               3
clock roots and macro clock buffers                                       24
clock tree buffers (``clkbuf_*``)                                         693
clock dummy loads (``clkload*``)                                          183
clock balance buffers (``clk_delay_*``)                                   1,051
hold buffers (``hold*``)                                                  9,699
repair buffers (``place*``, ``rebuffer*`` and others)                     2,234
port buffers (``input*``, ``output*``, scan ports)                        1,254
spare cells                                                               1,645
**standard cells**                                       **56,324**       **69,885**
macros                                                   13               13
=======================================================  ===============  =============

The first three rows of the merge unit are named by their registers. The
context row holds the residue registers of R1 to R4, the field registers
of R1, R3 and R4, the context write data, the history register and the
forwarding matches and selects. The data row holds the input data, the
data registers of R1 and R2, the word registers of R3 to R6 with their
control lanes, and the output register. The CRC row holds ``u_crc`` with
the FCS registers and lanes of R1 to R5. The control row holds the rest of
the merge unit, the R2 field register among it.

Registers, clock gates, macros and the cells that the flow adds are
counted by instance name. The other gates of synthesis carry only a
number, so each is counted with the unit of the nearest register that it
feeds, counted in gates with buffers passed through, and with the unit of
most of its loads where several are equally near. Eight gates kept for
the metal-only revision feed no register and go with the unit that names
their output net. The two columns differ by six gates that this rule
places with another unit once the flow has buffered their loads: five
move from the context row to the data row and one from the calendar to
merge control. Which gates they are was not traced.

Of the routed design's tie cells, 838 drive tied macro pins, one cell for
each pin (the 832 write mask bits and the six unused context bits), and 7
are the reserved read-data legs of the register block. 298 cells have a
different size than in synthesis, the scan swap not counted, which changes
no count. The database of R6 also holds 1,175 tap cells and 2,604 row end
cells, which are not in the netlist and not in the placed count, and
40,718 filler and 52,002 decap cells, which are counted nowhere.

``scripts/size_breakdown.py`` makes both columns and stops on a cell that
no rule places::

    python3 scripts/size_breakdown.py build/flow/results/asap7/txmac/base/1_2_yosys.v
    python3 scripts/size_breakdown.py build/flow/results/asap7/txmac/base/6_final.v \
        --def build/flow/results/asap7/txmac/base/6_final.def \
        --reference build/flow/results/asap7/txmac/base/1_2_yosys.v

Floorplan
---------

The outline is a rectangle with an aspect ratio of 1.6, wide east to west,
at 48% utilization at floorplan. ``flow/floorplan.tcl`` computes it from
the synthesized netlist before the stock floorplan step, from four areas:
the standard cells, the growth of every flop into the scan flop of the
same edge and drive, spare cells at 2.5% of the instances at the mean cell
size, and the 13 macros. The core height is rounded to an even number of
rows of 0.27 um and the width to whole sites of 0.054 um. The die adds
8 rows (2.16 um) north and south and 1.6 times that (3.456 um) east and
west, so the die keeps the ratio as well. The script reports its figures
on the ``outline:`` lines of the floorplan log, and it stops if the flow's
own outline variables are set. The table gives R4's figures, which the
other sizes in this specification use, and those of R17, the layout of
the mended RTL, whose larger netlist gives a larger die.

===============================================  ========================  ========================
item                                             R4 floorplan              R17 floorplan
===============================================  ========================  ========================
standard cells of the synthesized netlist         7,525.6 um2 (55,938,      7,638.2 um2 (56,909,
                                                  10,661 flops)             10,804 flops)
scan swap of the flops                            777.2 um2                 787.6 um2
spare cells at the mean cell size                 188.2 um2 (1,399)         191.0 um2 (1,423)
13 macros of 8.36 x 28.00 um                      3,043.0 um2               3,043.0 um2
total                                             11,534.0 um2              11,659.8 um2
core height, rows of 0.27 um                      122.580 um (454)          123.120 um (456)
core width, 1.6 x height, sites of 0.054 um       196.128 um (3,632)        196.992 um (3,648)
utilization at floorplan                          48.0%                     48.1%
die                                               203.040 x 126.900 um      203.904 x 127.440 um
===============================================  ========================  ========================

The outline is set by the synthesized netlist, so the cells that the flow
adds later fill the space that 48% leaves. In the routed design the cells,
macros, tap and row end cells cover 12,511 um2 of the 24,041 um2 core, a
utilization of 52% (R4's final database, fillers and decaps not counted).
The floorplan allows for 1,399 spare cells, and the 35 clusters of R4 hold
1,645, because every cluster holds the whole set of 47 cells.

Data flows from west to east.

==============  ===============================================================================
region          contents
==============  ===============================================================================
west band       ``pb_rsp_*`` input registers against the west edge, CRC data side, calendar
                engine in the south-west next to the ``pb_req_*`` pins
north, centre   nine context macros in one row against the north edge, the loop stages R1
                to R5 directly below them
east band       word assembly, FCS insertion, R6 and the output register against the east
                edge
south           ring pins and ring node west of centre, register block, four statistics
                macros in two facing pairs east of the centre
==============  ===============================================================================

Macros
^^^^^^

``flow/macros.tcl`` finds the macros by instance name, places them and
locks them before the stock macro placer runs. The signal pins of a macro
are on M4 at its west edge, so a facing pair is one macro in MY and one in
R0 with a pin channel of 15.3 um between them. Only R0 and MY are used,
which keeps the M4 pins in M4's preferred direction. Each macro is moved
onto the site grid and to the nearest height at which every M4 pin lies on
an M4 track, downward in the north row and upward in the south row.

============  ================================  ===================================  ======================
group         place                             west to east                         length
============  ================================  ===================================  ======================
context       against the north edge, centred   one macro in R0, then four pairs     9 x 8.36 + 4 x 15.3
(nine)        on the core                       (MY, R0) with their backs together   = 136.44 um
statistics    against the south edge, from      two pairs (MY, R0) with their backs  4 x 8.36 + 2 x 15.3
(four)        the core's centre eastward        together                             = 64.04 um
============  ================================  ===================================  ======================

The single context macro at the west end faces west, into the open core.
Every macro has a hard keep-out of 0.5 um, and the rows stop at the same
distance (the flow's macro row halo), so the rows in a pin channel are
14.3 um wide. A soft blockage over each channel holds placement there to
50% density, which leaves room for the buffers at the macro pins. The
script stops when a macro belongs to neither group, lies outside the core
or overlaps another. Signals use M1 to M7, and the router works on M2 to
M7. M8 and M9 carry power only.

Pins
^^^^

``flow/pins.tcl`` places every signal pin by name, spread evenly over its
span in the order of the table, at the die edge. It stops on any port that
the plan leaves out, because the stock pin placer would scatter it. Spans
on the south edge are measured from the core's west edge.

=====  ================================================================  =====  =====  =================================
edge   pins, in order                                                    count  layer  span
=====  ================================================================  =====  =====  =================================
west   ``pb_req_*`` at the south end, then ``pb_rsp_*``, data last        536    M4     core height less 1 um at each end
east   ``pcs_valid``, ``pcs_channel``, then each ``pcs_ctrl[i]``         583    M4     core height less 1 um at each end
       followed by its data byte
south  ``clk``                                                           1      M5     first 1 um of the core, west end
south  ``rst_n``, ``scan_en``, each ``scan_in[i]`` beside                66     M5     3 um to a quarter of the core
       ``scan_out[i]``                                                                 width
south  ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``       70     M5     28% to 48% of the core width
=====  ================================================================  =====  =====  =================================

With R4's core, the west edge has one pin for every 4.7 M4 tracks and the
east edge one for every 4.3.

Clock plan
----------

The clock enters at the south-west corner, but most flops sit in the east,
in the loop stages and the output stages. A placed and buffered trunk on M6
and M7 carries ``clk`` from the pin to taps at the flops' centroid, about 180 um
away (estimate). The tree builder works below the taps, with every gated
net in its list. The macro clock pins hang on the register tree.

Clock gates are few and large, 10 to 30 in the design, each gating at
least 32 flops (a calendar page, a stage's data register, a counter
pipeline), because the tree builder balances gated branches only coarsely.
Flops are LVT. The trunk, the tree buffers, the delay buffers of the
balance and the clock gates are SLVT, which takes about 13% off each stage
at the slow corner for a few hundred cells. SLVT is at most 32% of cells.

==============================  ========  ========
part                            latency   skew
==============================  ========  ========
trunk, pin to taps              130 ps    15 ps
tree below the taps             170 ps    50 ps
reserve                         50 ps     15 ps
limit, every corner             350 ps    80 ps
==============================  ========  ========

The split is a budget, not an estimate. Insertion delay and skew are
measured at both corners at the first clock-tree trial, before the trunk
script is settled. The registers at the packet buffer and PCS ports must
lie within 30 ps of the mean arrival, because the port budgets count from
the mean. ``ring_clk`` has a small local tree from its pin to the ring node
and is held to the same limits.

``flow/clock_trunk.tcl`` builds the trunk and the tree roots before the
tree builder runs, and ``flow/post_cts.tcl`` hangs the macros on their own
buffers and balances the branches at the slow corner. The balance pads
whole trees first and then single leaves, at the pin where the clock
arrives, up to the latest leaf. The macros are clocked 35 ps ahead of the
registers, because their inputs need 50 ps of hold at every corner and
have over 250 ps of setup slack. Those 35 ps count against the skew limit.
Leaves hold at most 20 sinks within 25 um, which keeps every sink within
36 um of its leaf buffer (run C9). Wider leaves put their far sinks over
the 60 ps clock pin slew limit at TT once routed, because the leaf wires
run on M2 and M3 near their sinks, while the tree stage estimates them on
M5 and read 13 ps less there (runs C8 and S8).
``scripts/check_clock.tcl`` measures insertion delay and skew over every
register and macro clock pin, and reports the worst clock pin slew, at
SS, TT and FF, one corner a session. The trials are in the
run records "Clock trunk and balanced branches" and "Clock tree at 40
slots". On placement parasitics the slow corner gives 341 ps of insertion
and 42 ps of skew, and the fast corner 239 ps and 40 ps (run C6).

Power grid
----------

``flow/pdn.tcl`` builds one grid for the core and one over the macros.

===========  ========  ========  ===============================================================
layer        width     pitch     use
===========  ========  ========  ===============================================================
M1, M2       0.018 um  each row  rails along the rows
M5           0.12 um   5.4 um    straps over the core, joined to the rails directly
M6           0.288 um  5.4 um    straps
M7           0.544 um  10.8 um   straps that lift the M6 straps to the mesh
M8, M9       1.6 um    8.0 um    mesh to the die edge, supply only, with the supply pins on M9
M5, macros   0.12 um   2.0 um    straps over every macro to its M4 supply pins, joined to M6
===========  ========  ========  ===============================================================

The script sets the cut pitch of the M6 to M7 and the M8 to M9 vias,
because the generator's own arrays break the V6 spacing rule and fail the
GDS check at V8.

For the IR analysis each rail is fed from micro-bumps on a 50 um grid,
VDD from (25, 25) um of the die origin and VSS from (50, 50) um
(``scripts/ir_sources.tcl``). Each bump is modelled as its 16 um pad, with
source points every 2 um along the M9 straps of its net under the pad.
Until the chip's bump map is known, this grid stands in for it.
``scripts/check_ir.tcl`` runs the static analysis on a placed database
with 2 mW for each macro and an activity of 0.5 on every net until the
workload gives one, and it moves the switching power of each clock gate
to the flops of its branch, where the tree's buffers will stand. The
platform gives M8 and M9 no resistance, so the script sets 0.01 kohm/um on
both.

The static drop must be at most 3% on each rail, which is 21 mV at the
typical supply of 0.70 V. It is shared as 7 mV for the M8 and M9 mesh,
7 mV for the M5 to M7 straps with their vias, and 7 mV for the rails. The
macro row is the densest load (estimated at 6 mW in each 50 um square), so
the drop is first checked on the first placed design and the mesh is made
denser if it misses. This limit is the block's own share. The chip's drop
from the bumps outward adds to it.

Sign-off adds ``power.macro_mw`` to whatever the macro's Liberty states,
and the kit's register file view carries about 6 mW of internal power of
its own at this clock. Sign-off therefore reads a copy of that view without
internal power (``scripts/macro_lib.awk``), so that each macro draws the
2 mW of the specification. On the first routed design the workload then
gives 70.1 mW, and the drop is 1.45% on VDD and 1.37% on VSS (run S5, an
estimate on the typical-only macro model). With the kit view's power as
well, the drop was 3.08% and 4.13% (run S4).

Scan and spare cells
--------------------

Flops are swapped to scan flops after the floorplan (``flow/scan_swap.tcl``)
and stitched by location after global placement into 32 chains
(``flow/scan_stitch.tcl``, ``scan_in[31:0]``, ``scan_out[31:0]``). A chain
holds at most about 600 flops, never mixes ``clk`` and ``ring_clk`` flops,
and never ends on a synchronizer's first stage. The 10,801 scan flops of
R4, the 140 spare flops among them, give about 340 a chain. Once the clock tree is built,
``flow/post_cts.tcl`` orders each chain again by clock leaf, keeping its
flops and its ends, so that neighbours in a chain share a leaf and the
shift paths need few hold buffers. In mode ``shift`` the clock gates
are open through their test enable.

``flow/spares.tcl`` places the spare cells after global placement. The
core is divided into tiles of at most 30 um on a side, and one cluster is
placed around the centre of each, on the nearest free sites, clear of the
macros and their keep-outs. R4's core of 196.128 by 122.580 um gives
7 columns and 5 rows, 35 clusters, and its farthest point lies 19.13 um
from a spare cell, macros included. Every cluster holds the set
below, and gates in the order of the set are added to every cluster until
the spares reach 2.5% of all instances, against the limit of 2%.

==============================================  =======
cell                                            count
==============================================  =======
scan flop (SDFHx1)                              4
NAND2, NOR2, INV                                6 each
AND2, OR2, XOR2                                 4 each
AO21, AO22, OA21                                3 each
TIEHI                                           1
TIELO                                           3
==============================================  =======

The spares take the threshold voltage of the tap cells. Their inputs are
tied low, shared over the three tie-low cells of the cluster, and the
flops' clock pins join ``clk``, so the tree builder puts them on its
leaves and the stitch takes them into the chains. The cells are fixed
where they are placed, so detailed placement moves the other cells around
them. The gates and the tie nets are marked against repair, and the flops
are left unmarked because the tree builder stops at a marked flop.
``scripts/check_spares.tcl`` checks on a placed database that every
cluster holds every kind, that the spares are at least 2% of the
instances, and that every point of the core, macros included, lies within
30 um of a spare cell.

Metal-only revision B0
----------------------

B0 is made from A0's routed database with every layer below M1 unchanged.
It lowers ``FETCH_SKIP_BYTES`` from 56 to 48, once the PCS's final
alignment-marker spacing confirms it, and it makes the reserved address
0x0003 read the sticky underrun register (Kirkham-TXMAC interface,
Registers). Each change uses at most 30 spare cells, flops included, and
no cell is added or moved. The new flops are spare flops, which A0
already has on ``clk`` leaves and in scan chains.

The RTL change is ``eco/b0/rtl.patch``, and each change has a gate list of
spare cells (``eco/b0/fetch_skip_spares.v``, ``eco/b0/underrun_spares.v``).
``tclsh eco/b0/count.tcl NETLIST`` checks on a synthesized A0 netlist that
every net a change needs is present and driven as its gate list expects,
proves each gate list equal to the patched RTL, and counts its cells, which
must all be of the spare types. On the trial netlist it gives:

====================  ==============================================  =====  =====
change                spare cells                                     flops  limit
====================  ==============================================  =====  =====
threshold 48          1 (AND2)                                        0      30
underrun register     24 (7 SDFHx1, 6 AO22, 6 INV, 3 NOR2, 1 OR2,     7      30
                      1 AND2)
====================  ==============================================  =====  =====

The threshold change is one gate because residue plus deficit is a six-bit
sum, which is at least 48 exactly when its bits 5 and 4 are set (see
`Fetch-skip flag`_). A0 keeps the nets that the two changes connect to.

==================================  ==============  ======================================================
net                                 unit            use in B0
==================================  ==============  ======================================================
``select_reserved_q``               register block  registered decode of 0x0003
``reserved_value[6:0]``             register block  seven read-data legs, tied low in A0, driven by the
                                                    new flops in B0
``reserved_leg[6:0]``               register block  the legs gated by the decode into the read data
``underrun_strobe``,                merge unit      underrun strobe and its channel, registered, into the
``underrun_channel[5:0]``                           register block, where they set and load the new register
``r2_residue_plus_deficit[5:0]``    merge unit      the sum that the threshold compares
``r2_skip_threshold``               merge unit      the compare's result, cut from its driver and driven
                                                    by the new AND2
==================================  ==============  ======================================================

The nets carry the ``keep`` attribute through synthesis.
``flow/floorplan.tcl`` marks them do-not-touch, because the stock
floorplan step's dead-logic sweep would otherwise remove the drivers of
those that A0 does not use, and it stops when it finds fewer than 18 of
them.

``eco/b0/eco.tcl`` makes the change on A0's routed database. It maps each
gate list onto spare cells near the nets it joins, reconnects their pins,
and reroutes only the nets whose pins changed. Where the detailed router
stops with DRT-1231 on a pin of a net that kept its wires, that net loses
its wires too and the route runs again. B0's sign-off configuration
(``signoff/txmac_b0.toml``) compares B0's layout with A0's synthesized
netlist carrying the gate lists (``eco/b0/synth.tcl``), and holds every
cell and its place to A0 under ``[frozen]``. ``eco/b0/base_layers.py``
compares every layer below M1 of the two GDS files.

Synthesis and repair
--------------------

Synthesis maps adders through the Liberty ABC pass (``-noabc``, no adder
map), because the stock adder cells and the generic pass gave slow logic
on this kit. State machines keep their RTL encoding (``-nofsm``), and
``flow/synth_keep.tcl`` keeps the R0 forwarding selects apart from
``r0_match_q``, whose bits they equal. Recoded or merged, these registers
left the ``rtl`` check unable to pair the netlist with the RTL (run
record "Netlist pairing with the RTL").

Setup repair after the clock tree keeps 10 ps of margin. At global route
the estimate takes the wire capacitance per micron that extraction gave
the merge unit's long nets in R4 on M2 and M4 to M7, 10 to 23% over the
platform's table, because the channels under the macro row couple those
nets more than the table allows for. With the table alone, routing cost
R4 31 ps of setup against its global route (run record "Closure from a
clean rebuild"). Setup repair there keeps 25 ps of margin, because the
estimate still scatters by about 14 ps an endpoint and the worst endpoint
of R5 lost 23 ps. With that margin R6 lost 5 ps. Repair overfixes slew by 15% and
capacitance by 10%, because routing once put 44 pins over the slew limit.
Hold repair keeps 10 ps throughout. Routing then moves the hold slack of
the endpoints near that margin by a standard deviation of about 4 ps, so
the worst of them fall below zero and the repair stage after routing adds
about 800 hold buffers (R6), fewer than a wider margin at global route
would (run record "Closure from a clean rebuild", Hold lost in routing). Spare flops are movable from global
route on, so that repair can buffer the nets that reach them. After detailed routing, ``flow/eco.tcl`` repairs slew,
capacitance, clock leaf slew, setup and hold once more on extracted
parasitics. It adds hold buffers and resizes cells, but adds no setup
buffers, because the resizer cannot buffer along a routed net's guides
(RSZ-0074). Only new and resized cells are legalized, and only the nets
whose pins changed or moved are routed again. The extraction runs in a
session of its own, since OpenRCX rewrites the wires of the session's
database and the router then fails on nets that the repair never touched.

Sizes and margins
-----------------

================================  ==========================================  =====================
quantity                          derivation                                  margin
================================  ==========================================  =====================
raw throughput                    512 bits x 1.125 GHz = 576 Gb/s             1.44 x 400 Gb/s
bytes a slot                      64 against 44.4 line bytes booked           19.6 bytes a slot
                                  (10 Gb/s x 40 x 0.8888 ns / 8)
latency, R0 to output register    7 cycles                                    4 cycles under 11
latency, request to word          12 cycles (13.3 ns)
placed cells                      52,251 logic (synthesis of R6) and 17,634   32,115 under 102,000
                                  added by the flow = 69,885 (S12)
context                           573 bits                                    3 of 576 free
frame length field                14 bits, 9,600 bytes                        16,383
================================  ==========================================  =====================

Port budgets count from the mean clock arrival at the registers, with the
setup uncertainty of 27 ps taken from the period.

============================  ============  ==========  ==============================================
interface                     ports         outside     inside
============================  ============  ==========  ==============================================
packet buffer data in         ``pb_rsp_*``  355 ps      506.8 ps, pin to R0 register
fetch request out             ``pb_req_*``  445 ps      416.8 ps, request register to pin
PCS data out                  ``pcs_*``     400 ps      461.8 ps, output register to pin
register ring, both ways      ``ring_*``    5 ns        4,973 ps at 10 ns
scan, in ``shift``            ``scan_*``    5 ns        4,973 ps at 10 ns
============================  ============  ==========  ==============================================

The inside budgets still carry the 5% OCV derate, the clock-to-output and
setup of the register, and the ``BUFx2_ASAP7_75t_L`` driver or 4 fF load
at the pin. This is why the port registers sit against their edges and
near the mean clock arrival. The minimum outside delays are 0, so the
input paths also need enough delay to meet hold with 8 ps of uncertainty.
