Kirkham-TXMAC interface
=======================

This document specifies what is seen at the ports and registers of
``txmac``. A testbench written from it alone must be able to predict every
output cycle by cycle, except where a rule below says that the order or the
cycle is free.

Clocks and resets
-----------------

===================  =========  ===========================================================
port                 direction  description
===================  =========  ===========================================================
``clk``              in         core clock, 1.125 GHz (period 0.8888 ns)
``rst_n``            in         core reset, active low, asynchronous to ``clk``
``ring_clk``         in         register ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``       in         ring reset, active low, asynchronous to ``ring_clk``
``scan_en``          in         scan shift enable, 0 in functional mode
``scan_in[31:0]``    in         scan chain inputs
``scan_out[31:0]``   out        scan chain outputs, held at 0 until the chains are stitched
===================  =========  ===========================================================

Each reset input is synchronized in its own domain by two flops, and the
registers behind it are reset synchronously. Let *e* be the first rising
edge of the domain's clock at which the reset input is low. The domain is
in reset from edge *e* + 2, the first edge that clears its registers. Let
*e'* be the first rising edge at which the input is high again. Edge
*e'* + 1 is the last edge that clears the registers. A reset of one domain
alone leaves the other domain running, and the rules in `Reset of one
domain`_ say what the running side sees.

Packet buffer ports
-------------------

=========================  =========  ==================================================
port                       direction  description
=========================  =========  ==================================================
``pb_req_valid``           out        fetch request for one segment
``pb_req_channel[5:0]``    out        channel of the request, 0 while ``pb_req_valid`` is low
``pb_rsp_valid``           in         a segment is returned
``pb_rsp_channel[5:0]``    in         channel tag of the segment
``pb_rsp_sop``             in         first segment of a frame
``pb_rsp_eop``             in         last segment of a frame
``pb_rsp_bytes[6:0]``      in         valid bytes, 1 to 64, always 64 unless ``pb_rsp_eop``
``pb_rsp_error``           in         the frame that the segment belongs to is bad
``pb_rsp_data[511:0]``     in         segment bytes, byte ``i`` on bits ``8i+7:8i``
=========================  =========  ==================================================

A request presented in cycle *n* is answered in cycle *n* + 4, exactly. The
packet buffer either returns one segment for the requested channel
(``pb_rsp_valid`` high) or returns nothing (``pb_rsp_valid`` low, an empty
response). Bytes ``0`` to ``pb_rsp_bytes-1`` are valid and byte 0 is first
on the line. Inputs in a cycle that does not answer a request are ignored.
A request is cancelled when core reset takes effect on or before the edge
that would capture its response (the end of cycle *n* + 4). Its response is
ignored even if core reset has ended by then.

A frame is delivered without its FCS, as 60 to 9,600 bytes. The MAC neither
pads short frames nor checks the length.

PCS ports
---------

=====================  =========  ======================================================
port                   direction  description
=====================  =========  ======================================================
``pcs_valid``          out        a 64-byte word is sent
``pcs_channel[5:0]``   out        channel of the word
``pcs_ctrl[63:0]``     out        bit ``i`` high when byte ``i`` is a control character
``pcs_data[511:0]``    out        line bytes, byte ``i`` on bits ``8i+7:8i``, byte 0 first
=====================  =========  ======================================================

While ``pcs_valid`` is low, ``pcs_channel``, ``pcs_ctrl`` and ``pcs_data``
are 0. A channel's line stream is the concatenation of the words tagged with
its number, in order.

==============  ======  =======  ===============================================
character       byte    control  use
==============  ======  =======  ===============================================
start /S/       0xFB    1        first byte of the preamble
preamble        0x55    0        preamble bytes 1 to 6
SFD             0xD5    0        preamble byte 7
terminate /T/   0xFD    1        first byte after the FCS (or after /E/)
idle /I/        0x07    1        gap and padding
error /E/       0xFE    1        replaces the four FCS bytes of an aborted frame
==============  ======  =======  ===============================================

Register ring ports
-------------------

========================  =========  ===============================================
port                      direction  description
========================  =========  ===============================================
``ring_in_valid``         in         a beat is present
``ring_in_first``         in         first beat of a packet
``ring_in_data[31:0]``    in         beat
``ring_out_valid``        out        a beat is present
``ring_out_first``        out        first beat of a packet
``ring_out_data[31:0]``   out        beat, 0 while ``ring_out_valid`` is low
========================  =========  ===============================================

``ring_out_first`` is 0 while ``ring_out_valid`` is low. All ring ports are
in the ``ring_clk`` domain.

Calendar and fetch
------------------

The calendar has two pages of ``CAL_SLOTS`` entries (40 in this build).
An entry holds a valid bit and a channel number. One page is active. A slot
counter steps through the active page, one entry a cycle, and wraps from
``CAL_SLOTS-1`` to 0 at the round boundary. The counter runs without a break
while the core is ready, so every round is exactly ``CAL_SLOTS`` cycles long.

For the entry of each cycle:

* An invalid entry gives an idle slot. Nothing is requested or sent.
* A valid entry whose channel has its fetch-skip flag clear gives a fetch:
  ``pb_req_valid`` is high with the channel.
* A valid entry whose channel has its fetch-skip flag set gives a skipped
  slot. No request is presented, the flag is cleared, and the slot is
  processed like an empty response (see `Framing`_).

Core reset makes every entry of both pages invalid and selects page 0 as
active. After core reset ends, the core becomes ready once the init sweep
has cleared every context and counter (64 cycles). The slot counter starts
at 0 in the first ready cycle, the one that starts at edge *e'* + 68 of
``clk``. No request is presented while the core is not ready.

Fetch-skip flag
^^^^^^^^^^^^^^^

Each channel has one flag. It is set by a slot that closes a frame (one
that appends a tail, good or aborted) when the channel's residue plus its
deficit idle count, after the slot, is at least ``FETCH_SKIP_BYTES`` (56 in
revision A0, 48 in B0).
The flag set by the slot of cycle *n* (the cycle in which its request was
presented, or would have been) is seen by the calendar for the first time
by the slot of cycle *n* + 9. It is cleared by the one slot that it skips.
Precisely, a set made by the slot of cycle *n* is consumed by the first
skipped slot of the channel at cycle *n* + 9 or later. The slot of cycle *m*
is skipped when an unconsumed set was made at cycle *m* - 9 or earlier, and
it consumes every such set.

Framing
-------

Each channel has a context: its state (``IDLE`` between frames, ``FRAME``
inside one, ``DROP`` while discarding the rest of a bad frame), its residue
(0 to 63 line bytes not yet sent), its deficit idle count *d* (0 to 7), its
running CRC and the length of the open frame.

A slot for channel *c* builds a byte string *P*: the residue, followed by the
bytes that the slot appends. If *P* holds 64 bytes or more, bytes 0 to 63
are sent as one word and the rest is the new residue. If *P* is shorter and
not empty, and the channel is between frames after the slot (state IDLE or
DROP), *P* is padded with idles to 64 bytes and sent, the residue becomes 0
and the deficit becomes 0. Otherwise no word is sent and *P* is the new
residue. A channel inside a frame therefore keeps its residue, and a
channel between frames keeps one only where the slot sent a full word.

Appended bytes
^^^^^^^^^^^^^^

A good segment is one with ``pb_rsp_valid`` high, ``pb_rsp_error`` low and
``pb_rsp_channel`` equal to the requested channel. A segment whose tag
differs is treated as bad for the requested channel, and it sets the sticky
tag status bit.

=========  ================================  ============================================  ========
state      slot                              appended                                      next
=========  ================================  ============================================  ========
IDLE       good SOP segment                  preamble, data, and with EOP a good tail      FRAME, or IDLE with EOP
IDLE       bad segment, or a good one        nothing; aborted count +1                     DROP, or IDLE with EOP
           without SOP
FRAME      good segment without SOP          data, and with EOP a good tail                FRAME, or IDLE with EOP
FRAME      bad segment, or any SOP segment   aborted tail; aborted count +1                DROP, or IDLE with EOP
FRAME      empty response                    aborted tail; underrun count +1               DROP
FRAME      skipped slot                      nothing                                       FRAME
DROP       good SOP segment                  as in IDLE                                    as in IDLE
DROP       any other segment                 nothing                                       DROP, or IDLE with EOP
IDLE/DROP  empty response or skipped slot    drain                                         unchanged
=========  ================================  ============================================  ========

The preamble is /S/, six bytes of 0x55 and the SFD, 8 bytes. Data is the
segment's ``pb_rsp_bytes`` bytes. A good tail is the four FCS bytes, /T/ and
the gap idles. An aborted tail is four /E/ characters, /T/ and the gap
idles. A good tail adds one to the good frame count and the frame's length
plus 4 to the good octet count.

Overflow. Where a good segment would make *P* longer than 127 bytes, it is
treated as a bad segment instead, so it aborts the frame (or, in IDLE or
DROP, is dropped and counted as aborted).

Drain. A drain appends nothing, so by the rule above a residue that is
not empty is padded with idles and sent, and a residue of 0 sends
nothing.

FCS. The FCS is the IEEE 802.3 CRC-32 of the frame's data bytes (reflected,
polynomial 0x04C11DB7, initial value 0xFFFFFFFF, complemented), sent least
significant byte first. The CRC of the ASCII string "123456789" is
0xCBF43926.

Gap and deficit idle count
^^^^^^^^^^^^^^^^^^^^^^^^^^

Every /S/ falls at an index of *P* that is a multiple of 8, which is a
multiple of 8 in the channel's line stream, because words are 64 bytes. Let
*q* be the index in *P* just after /T/. The nominal gap after /T/ is 11
idles, and *m* = (*q* + 11) mod 8 is the misalignment.

* *m* = 0: 11 idles, *d* unchanged.
* *m* > 0 and *d* + *m* <= 7: 11 - *m* idles, *d* becomes *d* + *m*.
* otherwise: 11 + 8 - *m* idles, *d* becomes *d* - (8 - *m*).

Timing of the outputs
^^^^^^^^^^^^^^^^^^^^^

The word of the slot of cycle *n* is on the PCS ports in cycle *n* + 12.
The latency from the input register (the edge at the end of cycle *n* + 4)
to the output register (the edge at the end of cycle *n* + 11) is 7
cycles. Slots are processed in cycle order, and each slot sees the context
left by every earlier slot of its channel, however close.

Pacing contract
---------------

The MAC does not shape traffic. The packet buffer paces each channel, and
the MAC can guarantee that no segment overflows (see `Framing`_) only
while the packet buffer keeps to this contract.

Each returned segment counts its data bytes, plus 8 for an SOP segment
(preamble and SFD) and 16 for an EOP segment (FCS and 12 bytes of gap), so
a frame of *L* bytes counts *L* + 24 line bytes. Over any run of
consecutive slots of one channel, fetched or skipped, the segments
returned for the channel count at most 64 bytes per slot plus a burst *B*.
*B* depends on the closest two consecutive slots of the channel, counted
in cycles across the round boundary and a page swap. The second column
gives the rates that have such slots when a booking is spread evenly over
40 slots.

=========================  ==================  ===============  ===============
closest two slots          evenly spread       *B* at 56 (A0)   *B* at 48 (B0)
=========================  ==================  ===============  ===============
9 cycles or more apart     up to 40G           56               56
5 to 8 cycles apart        50G to 80G          56               48
3 or 4 cycles apart        90G to 130G         55               47
1 or 2 cycles apart        140G to 400G        48               40
=========================  ==================  ===============  ===============

The A0 values hold while the packet buffer returns whole frames, in order
and without errors. A bad segment, a segment out of frame order or tagged
for another channel, or an underrun aborts its own frame. In A0 it can
also leave up to 8 bytes more in the channel's residue than the bucket
accounts for, and a later good frame can then overflow at any *B* above
48. A0 therefore guarantees a channel that sees such faults only with
*B* of 48 or less. The B0 values hold after faults as well.

Every *B* is below 64, so an empty response or a skipped slot empties the
bucket. A frame of one segment (60 to 64 bytes) raises the fill *f* that
it finds to *f* + *L* - 40. A longer frame, whose last segment holds *b*
bytes, raises it to *f* + 8 from its SOP segment on, and leaves
*f* + *b* - 40 after its EOP segment (0 if that is negative). From an
empty bucket no frame raises the fill above 24, so the contract admits
every frame length from 60 to 9,600 bytes at every bound, and it limits
only how closely frames follow each other.

A 400G channel booked in every slot has *B* = 48 in A0 and 40 in B0, and
at its booking it carries 44.4 line bytes a slot on average. In A0, from
an empty bucket, any two frames may follow each other in consecutive
slots. In B0 two frames of one segment may do so only when both are 60
bytes long. A frame of 61 to 64 bytes is 85 to 88 line bytes, so at the
booked rate a stream of such frames needs more than one frame every two
slots, and in B0 the packet buffer cannot offer it to a 400G or 200G
channel within the contract. In B0 the same holds for frames of 64 bytes
on a 100G channel in every fourth slot. Frames of 60 bytes in every slot
break the contract at the third frame in both revisions. Traffic that breaks the contract is handled
by the rules of `Framing`_, so a segment that would overflow aborts its
frame. The derivation is in the Kirkham-TXMAC specification, Residue
bound.

Registers
---------

Registers are 32 bits and addressed by a 16-bit word address. Counters are
64 bits and are read whole in one access.

=====================  ======  =====================================================================
address                access  contents
=====================  ======  =====================================================================
0x0000                 R       ``CAL_SLOTS`` in bits 7:0
0x0001                 W       bit 0: request a page swap at the next round boundary (write 1);
                               reads 0
0x0002                 R/W1C   bit 0 swap pending (R), bit 1 slot write refused (sticky),
                               bit 2 response tag mismatch (sticky), bit 3 active page (R)
0x0003                 R       reserved, reads 0 in A0 (B0: see below)
0x0004                 R       channel open, channels 31 to 0
0x0005                 R       channel open, channels 63 to 32
0x0100 + *s*           R/W     inactive page, slot *s*: bit 6 valid, bits 5:0 channel
0x0200 + *s*           R       active page, slot *s*
0x1000 + 4 *c* + *k*   R       counter *k* of channel *c*: 0 good frames, 1 good octets,
                               2 aborted frames, 3 underruns
=====================  ======  =====================================================================

A channel is open when its state is FRAME or its residue is not 0. A
write to a read-only register is ignored with good status. Any address not
in the table returns error status 2 with read data 0 and has no effect. Slot addresses from
``CAL_SLOTS`` to 0xFF within a page are not in the table. A sticky bit
that is set in the cycle in which a write clears it stays set.

Underrun register (B0). In revision B0, address 0x0003 reads bit 6 high
once a frame has been aborted by an underrun, and bits 5:0 hold the
channel of the first such underrun. Both clear only at core reset.

Page swap. A swap request sets swap pending. At the next round boundary
the pages exchange roles and swap pending clears. A slot write that the
core performs while swap pending is set is refused: the page is unchanged
and the sticky refusal bit is set. A second swap request while one is
pending changes nothing.

Removing a channel. A swap strands whatever a removed channel still holds
in its context, and a later booking sends it first. Before a swap removes
a channel, the packet buffer must end the channel's traffic at a frame
boundary, and the channel must keep its slots until its open bit reads 0.
An empty response or a skipped slot drains it.

Register reads. A read returns the register's value at one cycle between
the core's receipt of the request and its acknowledge. The slot of cycle
*n* shows in the counters, the open bits, the tag mismatch bit and the
underrun register by cycle *n* + 9.

Counter reads. Counter updates have priority on the counter store, and a
read is served in the first cycle in which no update needs that counter's
read port. A read that has waited 15 cycles takes the port, and the update
that it displaces is applied within two rounds and a cycle, before any
later read of that counter store is served. A counter read is therefore
acknowledged within 2 ``CAL_SLOTS`` + 12 cycles (92 at 40 slots) of the
core's receipt of the request, whatever the traffic.

Ring protocol
-------------

A packet is one to three beats. The first beat carries ``ring_in_first``.
Idle cycles may separate the beats of a packet, and each beat is forwarded
one cycle after it arrives.

==============  =======================================================
beat 0 bits     meaning
==============  =======================================================
31:30           type: 0 read request, 1 write request, 2 response, 3 reserved
29:24           hop count
23:18           0
17:16           status, in a response: 0 good, 1 core not ready, 2 no such address
15:0            register address
==============  =======================================================

A read request is one beat. A write request has a second beat with the
data. A response has three beats: the header, then read data bits 31:0,
then bits 63:32 (0 for a 32-bit register and for a write). The node sends
them in consecutive ``ring_clk`` cycles. A response header carries hop
count 0 and the request's address.

A node forwards each beat to ``ring_out`` one ``ring_clk`` cycle after it
arrives, with the hop count of a request decremented, unless the request
arrives with a hop count of 0. Such a request is taken by the node and not
forwarded, and the node later sends its response. Responses and reserved
packets are forwarded unchanged, a reserved packet, like a response, as
its first beat and at most two more. A beat without ``ring_in_first`` that does
not continue a packet is dropped, and so is a request whose beats are
broken by a new first beat.

Only one access may be outstanding on the whole ring. The controller sends
the next request only after the response to the last one has returned, or
after 256 ``ring_clk`` cycles without one. If a packet reaches a node while
it is sending a response, the arriving beats are lost. If a request for
the node arrives while the node's own access is in flight, it is dropped
and gets no response.

Access. A request taken while the ring side sees the core as not ready is
answered at once with status 1, whatever its address. Otherwise it crosses
to the core through a four-phase request and acknowledge handshake and is
performed there. After it has captured the acknowledge and the read data,
the ring side waits three more ``ring_clk`` cycles and answers with status
0 if it has seen the core ready throughout. If core reset takes
effect more than four ``ring_clk`` cycles before the end of the response
header, the answer is status 1 and the read data is 0. A core reset that
takes effect later finds the access performed, and the answer may be
status 0. A write that is answered with status 1 may or may not have taken
effect.

Reset of one domain
-------------------

Core reset alone. From edge *e* + 2 of ``clk`` until the init sweep ends,
no request is presented, every response is ignored, ``pcs_valid`` is low,
and ring accesses to core registers are answered with status 1. Core reset
clears both calendar pages, every skip flag, the status bits, and through
the sweep every context and counter. An access in flight when core reset
takes effect gets status 1 unless the reset comes within four ``ring_clk``
cycles of the end of its response header (Access, under `Ring
protocol`_), and it is never performed again after the reset.

Ring reset alone. From edge *e* + 2 to edge *e'* + 1 of ``ring_clk``,
``ring_out_valid`` is low and arriving beats are neither taken nor
forwarded. After ring reset ends, the node waits for the next first beat
and drops the rest of a packet that was cut. A core-side access in flight
is completed in the core (a write takes effect) and its answer is
discarded. A request for the node that arrives before that handshake has
returned to idle, even in the first cycle after the reset, is taken and
waits until it has. It is then performed and answered like any other.

Scan
----

In functional mode ``scan_en`` is 0 and the scan inputs are ignored. In
shift mode ``scan_en`` is 1, both clocks run at 100 MHz, and each chain
shifts from ``scan_in[i]`` to ``scan_out[i]``. Chains never mix clock
domains.
