Kirkham-TXMAC integration notes
===============================

``txmac`` is a hard block, one for each port group, that takes frame
segments from the packet buffer on its west edge and sends 64-byte words to
the PCS on its east edge. It is delivered in two revisions, A0 and B0,
with the same footprint, pins and base layers. The die is 1.6 times as
wide as it is high, and its size follows from the synthesized netlist. The
estimate made before synthesis is 192.67 by 120.42 um (Kirkham-TXMAC
specification, Floorplan). What is seen at every port and register is
specified in the Kirkham-TXMAC interface, which these notes do not
repeat.

Pins
----

======  ========================================================================  =====  =====
edge    ports                                                                     count  layer
======  ========================================================================  =====  =====
west    ``pb_rsp_*`` (packet buffer data in), ``pb_req_*`` at the south end       536    M4
east    ``pcs_*`` (PCS data out)                                                  583    M4
south   ``clk`` at the west end, then ``rst_n``, ``scan_en``, ``scan_in[31:0]``   137    M5
        and ``scan_out[31:0]`` in the west quarter, then ``ring_clk``,
        ``ring_rst_n``, ``ring_in_*`` and ``ring_out_*`` west of centre
north   none
top     ``VDD`` and ``VSS`` on M9
======  ========================================================================  =====  =====

Signals use M1 to M7 inside the block. M8 and M9 carry only power, so the
chip routes no signal over the block.

Clocking
--------

``clk`` runs at 1.125 GHz (period 0.8888 ns) and enters at the south-west
corner, where the switch's clock spine runs. From the ``clk`` pin to every
register and macro clock pin, the insertion delay is at most 350 ps and the
skew at most 80 ps, at every corner. The cap lets the chip match this
block's clock to those of the packet buffer and the PCS on the shared
buses. Port budgets count from the mean clock arrival at the block's
registers, so the chip times each bus against that arrival, which the
block's Liberty model states.

``ring_clk`` runs at 100 MHz and is asynchronous to ``clk``. In scan shift
both clocks run at 100 MHz. Neither clock is divided or generated inside
the block.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous to the
clocks. Each is synchronized inside by two flops of its own domain, so it
acts from the second edge after the first edge that samples it low, and it
needs no timing from the chip beyond a clean level. Either may be asserted
alone, and the other domain keeps running (Kirkham-TXMAC interface, Reset
of one domain). No port accepts a transfer while the logic behind it is in
reset.

After core reset the block clears its contexts and counters in 64 cycles
and both calendar pages are empty, so the calendar must be written over
the ring and a page swap requested before any fetch is issued. Ring
accesses to core registers are answered with status 1 until the core is
ready.

Port budgets
------------

All data ports are timed against a ``BUFx2_ASAP7_75t_L`` driver and a 4 fF
load. The minimum outside delay of every port is 0.

======================  ==================  ============  ==========  ==================
interface               ports               clock         mode        outside delay
======================  ==================  ============  ==========  ==================
packet buffer data in   ``pb_rsp_*``        ``clk``       func        355 ps
fetch request out       ``pb_req_*``        ``clk``       func        445 ps
PCS data out            ``pcs_*``           ``clk``       func        400 ps
register ring           ``ring_in_*``,      ``ring_clk``  func        5 ns each way
                        ``ring_out_*``
scan                    ``scan_in[31:0]``,  both          shift       5 ns each way
                        ``scan_out[31:0]``
======================  ==================  ============  ==========  ==================

Registers and ring
------------------

The register map and the ring packet format are in the Kirkham-TXMAC
interface, Registers and Ring protocol. Each node forwards a beat one
``ring_clk`` cycle after it arrives. The hop count is 6 bits, so one ring
can address at most 64 nodes. Only one access may be outstanding on a
whole ring, and the controller waits for the response, or for 256
``ring_clk`` cycles, before it sends the next request. B0 adds the
underrun register at 0x0003, which reads 0 in A0.

Packet buffer
-------------

The packet buffer answers a request presented in cycle *n* in cycle
*n* + 4, exactly, with one segment for the requested channel or an empty
response. It paces each channel itself under the bucket contract of the
Kirkham-TXMAC interface, Pacing contract. The MAC does not shape. The
calendar has 40 slots, so rates are booked in steps of 10 Gb/s. The burst
*B* that the contract allows depends on the closest two slots of the
channel. It is 56 for slots at least 9 cycles apart, in both revisions,
and falls to 48 in A0 and 40 in B0 for slots 1 or 2 cycles apart, such as
those of a 400G channel. In A0 a channel that also sees bad segments,
wrong tags or underruns is protected only at *B* of 48 or less. A segment
that overflows aborts its frame. Before a calendar change removes a
channel, the packet buffer must end that channel's traffic at a frame
boundary, and the channel must keep its slots until its channel-open bit
reads 0.

Scan
----

There are 32 chains from ``scan_in[i]`` to ``scan_out[i]``. In the RTL
``scan_out`` is tied to 0, and the netlist handed off has the chains
stitched. A chain holds at most about 600 flops and never mixes ``clk`` and
``ring_clk`` flops. Shift runs with ``scan_en`` at 1 and both clocks at
100 MHz, and the clock gates are open while ``scan_en`` is 1. ``scan_en``
must be 0 in functional mode.

Power
-----

The block expects micro-bumps over it on a 50 um pitch for each rail, fed
on M9. Its analysis places VDD bumps from (25, 25) um of the die origin
and VSS bumps from (50, 50) um, and it models each bump as a 16 um pad.
The static drop inside the block is at most 3% of the supply on each
rail, with 2 mW for each of its 13 macros. That is the block's own share.
The drop of the chip's grid and bumps adds to it and must be budgeted at
the chip level. The chip's bump map replaces the assumed one when it is
known (Kirkham-TXMAC specification, Power grid).

Hand-off views
--------------

``make views`` writes the views of the routed A0 block into
``build/views``, and ``make views-b0`` those of B0 into
``build/views_b0``. Each view and corner is made in an OpenROAD session of
its own by ``flow/views.tcl``.

===========  ========================================  =============================================
view         file                                      made by
===========  ========================================  =============================================
layout       ``txmac.gds``                             the flow's ``6_final.gds``, copied
abstract     ``txmac.lef``                             ``write_abstract_lef -bloat_occupied_layers``
netlist      ``txmac.v``, ``txmac_pg.v``               ``write_verilog``, without and with supplies
parasitics   ``txmac_slow.spef``, ``txmac_fast.spef``  OpenRCX with the platform's rules
timing       ``txmac_slow.lib``, ``txmac_fast.lib``    ``write_timing_model`` on the corner's SPEF
constraints  ``txmac_func.sdc``, ``txmac_shift.sdc``,  each mode's SDC as committed, and the
             ``txmac_flow.sdc``                        flow's ``6_final.sdc`` as the flow timed it
===========  ========================================  =============================================

``txmac.v`` leaves out taps, fillers and decaps, and ``txmac_pg.v`` keeps
every cell for LVS. The models time the functional mode with the clock tree
built and ``scan_en`` at 0. The clock ports have no driving cell there,
because ``write_timing_model`` would add its delay to every arc, while the
data inputs keep the SDC's BUFx2 driver. The slow model is at SS (0.63 V,
100 C) and the fast one at FF (0.77 V, 0 C). ASAP7 has one set of
extraction rules, so both SPEF files hold the same RC. The models leave out
the SDC's derates, and the register file macros have a typical view only
and an empty cell in the GDS. Until both revisions sign off, the views come
from the best routed database, and the README says which checks are still
open.
