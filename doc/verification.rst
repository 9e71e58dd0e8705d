Kirkham-TXMAC verification
==========================

The top-level testbench ``txmac_tb`` holds one ``txmac`` (instance ``dut``,
no parameter override), a reference model of the Kirkham-TXMAC interface, a
packet buffer and a register ring controller. It is written from the
interface alone. Every output is compared with the model in every cycle
after reset has taken effect, and a run ends with ``BENCH PASS`` or
``BENCH FAIL``. Runs are selected by ``+test=NAME``, and ``clk`` takes its
period from ``+period_ns``. ``ring_clk`` runs at 10 ns. Each run has a
watchdog of 200 us of simulated time and a fixed seed taken from its name.

The bench takes ``CAL_SLOTS`` from the first good read of register 0x0000
and fails if it lies outside 40 to 160. Calendars, rates, slot addresses
and the address map follow that value, so the same bench runs on a build
with another calendar depth. The rate grid is 400 Gb/s divided by
``CAL_SLOTS``.

====================  ==============================================================
file                  contents
====================  ==============================================================
tb/txmac_model.sv     package ``txmac_model_pkg``: calendar, skip flags, framing,
                      CRC-32, deficit idle rule, counters, status, register map
                      and the burst of the pacing contract
tb/txmac_traffic.sv   package ``txmac_traffic_pkg``: packet buffer channels, their
                      pacing and the contract check
tb/txmac_tb.sv        module ``txmac_tb``: clocks, resets, checks, ring controller
                      and the runs
====================  ==============================================================

Checks in every run
-------------------

The model takes the calendar entry of each cycle, decides fetch or skip,
and processes the slot with the response that the packet buffer will
return four cycles later. ``pb_req_*`` is compared in the request cycle,
and ``pcs_*`` twelve cycles after it, including the zeros of an idle
output. Because the model sets a fetch-skip flag only at a slot that
closes a frame, the comparison of ``pb_req_*`` checks every skipped slot
against that rule. Each word seen on the PCS ports is also matched to the
oldest word due, which gives the latency from the input register to the
output register without assuming it. A parser of each channel's line
stream checks the preamble, the SFD, the FCS of every good frame, /E/
before /T/ in an aborted frame and idles between frames, and counts the
good line bytes for the throughput figure.

The packet buffer answers every request in cycle *n* + 4 and drives random
values, ``pb_rsp_valid`` included, in every other cycle, because those must
be ignored. ``scan_in`` is random with ``scan_en`` low.

The ring controller keeps one access outstanding. It programs the calendar
and reads every register only through the ring. ``ring_out`` is compared in
every ring cycle: a forwarded beat one cycle after it arrives, with the hop
count of a request decremented; an own response as three consecutive beats
(type 2, hop count 0, status, the request's address, then the data); idle
otherwise. A read answered with status 0 must give a value that the model
held in some core cycle between one ring cycle before the request was sent
and the response, excluding cycles in which the core was in reset or
sweeping, and excluding every cycle after a core reset that took effect
during the access. Status 1 and 2 carry zero data.

Resets follow the edges of the interface (Clocks and resets). On the core
side, outputs are judged normally up to the edge *e* + 2 and must be zero
after it. On the ring side, beats sampled at edges *e* + 2 to *e'* + 1 are
dropped and ``ring_out`` is zero in the cycles after them. No output is
judged before the first reset has taken effect.

Runs without core reset or faults end with a drain and an account of
every channel's frames. Each frame that the packet buffer started must be
counted exactly once as good, aborted or underrun. The line must show
exactly the model's good frames, each with a correct FCS, and exactly its
aborted tails. A frame aborted at its SOP segment is dropped whole and
never reaches the line. Counters are then read over the ring and compared
with the model.

Every slot that closes a frame is also checked for the index of *P* at
which its tail starts. Within the interface the residue inside a frame is
a multiple of 8 from 8 to 56, because a segment without EOP carries 64
bytes and every tail ends *P* on a multiple of 8. A tail therefore starts
at index 8 or later, and an aborted tail at index 56 or earlier. A slot
outside these bounds fails the run, because the two surviving mutants of
`Known gaps`_ are unchecked there. ``tests/unit/txmac_tail_place_bad.sh``
builds a copy of the bench whose packet buffer sends segments without EOP
of 60 and 56 bytes, and passes only when the check fails on both bounds.

The model also checks itself at the start of every run: the CRC of
"123456789" against 0xCBF43926, five hand-worked cases of the deficit idle
rule, back-to-back 60-byte frames (residue 16, 40, 56, then an overflow),
the FCS byte order of a 9-byte frame, the padded close of an 88-byte
frame, and both overflow traces of the Kirkham-TXMAC specification, Residue
bound, slot by slot.

Packet buffer
-------------

Every segment that a channel returns is counted against 64 line bytes for
each slot of the channel, fetched or skipped, in the bucket of the
Kirkham-TXMAC interface, Pacing contract. The fill is checked after every
slot against *B* for the channel's closest two slots. The bench declares
that spacing over the active page, the page swap and the page being
booked, and the check also takes the closest spacing that it sees, so a
declaration that is too wide shows up as a breach. A channel that is sent
faults is held to 48, the value for which revision A0 still guarantees no
overflow. A run that keeps the contract fails on any breach.

Each channel source is set up in one of three ways.

========  =====================================================================
source    behaviour
========  =====================================================================
contract  starts a frame only where the whole frame fits the bucket and
          otherwise returns an empty response, which empties it
free      starts a frame at every request between frames, and breaks the
          contract wherever the traffic is dense
script    returns a given list of frames and empty responses, in order
========  =====================================================================

The fill of a frame can rise only at its SOP segment (by 8) and at its EOP
segment, because a middle segment counts exactly 64 and a skipped slot
empties the bucket, so one test at the start of a frame is enough. A
source can also be paced at a rate in line bytes by a token count charged
at the start of each frame. In the workload it gathers up to 2,048 bytes
of tokens and then sends the gathered frames back to back, so the contract
limits the bursts. Frame lengths are uniform in a range, or drawn from a
mix (30% of 60 to 64 bytes, 20% of 65 to 511, 15% of 512 to 1,023, 35% of
1,024 to 1,518) with jumbo frames of 1,519 to 9,600 bytes at a few per
thousand. For stress, a contract source can choose frames whose EOP leaves
the fill exactly at *B*, which drives the residue to its largest values.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 34 34 20

   * - run
     - drives
     - checks
     - covers
   * - ``workload``
     - every slot booked: one 200G, one 100G and two 25G channels, three
       10G channels and 5G channels in the rest (on a grid coarser than
       5G the nearest whole number of slots), contract sources with mixed
       lengths and jumbo frames on the four fastest channels, offered 1%
       above booking in bursts, counter reads throughout a window of
       60,000 cycles
     - ``FIGURE line_rate_gbps`` (at least 400), ``FIGURE latency_cycles``
       (7), per channel the started rate against 1% above booking, the
       carried rate against started and booked, no abort, no breach, at
       least one jumbo frame, frame account and counters at the end
     - DR-4, Pacing contract, Counter reads
   * - ``min_frames``
     - one channel in every slot, contract source with 60-byte frames at
       404 Gb/s, then 60 to 67 and 64 bytes
     - carried rate of 60-byte frames, no abort, no breach, frame account
     - DR-1, Pacing contract
   * - ``spacing``
     - one channel at spacings 1 to 7 (frames up to 9,600 bytes at spacing
       1) and an irregular calendar, paced by the contract alone with two
       frames in five filling the bucket to *B*, then spacing 10 at its
       booking and unpaced; the channel keeps traffic across each swap
     - every byte, FCS and skip against the model, no abort and no breach
       within the contract, frame account
     - DR-3, Fetch-skip flag
   * - ``skip_close``
     - a 50G channel (every eighth slot) with 128-byte frames, back to back
       and then within the contract; a 100G channel (every fourth slot)
       with a script within the contract that closes a frame on a residue
       of 56 and opens a frame of three segments in the second slot after
     - flags set and slots skipped, no more skips than flags, frames still
       completing back to back, the contract broken back to back and kept
       after, no abort within the contract, the skip falling inside the
       three-segment frame and the frame good, frame account and counters
     - DR-2
   * - ``overflow``
     - a 400G channel with the specification's trace at *B* = 49, then
       back-to-back 60-byte frames and unpaced frames of 60 to 300 bytes
       from a free source; a channel in every tenth slot with the trace at
       *B* = 57, then unpaced frames of 60 to 300 bytes
     - for each trace the counts that it gives (the overflow at its last
       slot, one breach, one flag and one skip inside a frame at 400G);
       back to back both good and aborted frames and breaches; frame
       account and counters
     - DR-1, Residue bound, Overflow
   * - ``swap``
     - register map (0x0003 reads 0, writes to read-only registers ignored,
       ten unmapped addresses answered status 2), both pages active in
       turn with entries that differ between slots one address bit apart,
       the first and last slot and each with one address bit inverted read
       from both pages, two calendars with traffic, removal of
       channel 5 by the removal sequence, slot writes right after a swap
       request, channel 6 removed in mid-frame and booked again
     - page contents over the ring, status bits, open bits, the stranded
       context sent first on the new booking, counters of the removed
       channel frozen, the time from the swap request to the next write
     - SR-1, Registers, Page swap, Removing a channel
   * - ``core_reset``
     - core reset in mid-traffic with packets forwarded through it, a core
       reset held through a counter read, one-cycle core resets stepped
       across writes (slot and swap), a one-cycle core reset in mid-frame;
       an access in the first ring cycle after each reset ends
     - status 1 with zero data, no access repeated after the reset, open
       bits and all 256 counters zero after the sweep, the next frames
     - DR-6, DR-7, Reset of one domain
   * - ``reset_sweep``
     - one-cycle core resets stepped by 3.7 ns across a read, alternately of
       a counter and of an active slot
     - no wrong data with good status, both outcomes seen
     - SR-4, DR-6
   * - ``ring``
     - requests for other nodes, responses and reserved packets, stray and
       broken packets, a request while the node's access is in flight,
       one-beat packets every cycle across the node's response, ring resets
       in mid-packet and during a write, 18 reads cut by a one-cycle ring
       reset first sampled one to three cycles after the take, at six ring
       phases, each followed by a slot write whose header arrives in the
       first cycle after the reset, a long ring reset under traffic
     - forwarding and hop counts, dropped beats, the beats lost while the
       node sends, the write taken and its answer lost, the access after
       each ring reset answered with status 0 (the one after the cut write
       arrives in the second cycle after the reset), each slot write
       answered good and read back, core traffic throughout
     - DR-5, SR-2, Ring protocol, Reset of one domain
   * - ``errors``
     - underruns, ``pb_rsp_error``, wrongly tagged responses, SOP inside a
       frame and frames without SOP, each on its own channel paced by the
       contract alone at *B* = 48, and a free channel with underruns and
       bad segments, counter reads throughout
     - aborted and underrun counts, no breach on the contract channels,
       aborts on every residue from 8 to 56 (a table of aborted tails by
       residue and deficit is printed), the sticky tag bit set and cleared
       by writing 1
     - DR-12, Appended bytes, Overflow
   * - ``open_after_abort``
     - four channels in every fourth slot, each left in DROP by one fault
       (a good segment without SOP or EOP, a bad SOP segment without EOP,
       an underrun, a bad segment without EOP inside a frame) and then
       given only empty responses for 2,000 cycles; then whole frames
     - the model's state DROP with an empty residue, both open registers
       against the model and each channel's bit at 0, the aborted and
       underrun counts, the open bits at 0 after the drain, frame account
       and counters
     - Registers, Removing a channel, Framing
   * - ``counter_read_busy``
     - one channel in all 40 slots and then five channels in rotation,
       every fetch answered with a bad one-byte EOP segment, so that the
       aborted-frame store is updated in every cycle; counter reads of an
       idle and of the busy channels, a read of 0x0000, all under the
       traffic
     - every access answered within the bench's bound, each read within
       its window of model values, every counter of the channels exact
       after the traffic, no breach of the contract, frame account; eight
       reads of the busy channel's aborted count at eight ring phases, each
       served at least 15 cycles after the node took it (see below)
     - Counter reads, Ring protocol

The bench cannot see when the core receives a request, so the timed reads
of ``counter_read_busy`` count from the node's take, which is no later. A
value that counts the busy channel's slots up to cycle *n* leaves out
slots *n* + 1 and *n* + 2. The read displaces at most one of them, and the
other shows by *n* + 10 (Registers, Register reads), so the read was
served no later than that. The run fails where this is under 15 cycles
after the take. The RTL gives 21 cycles on every read at 0.8888 and at
0.8 ns, and a read that takes the port at once gives 6. Reads of the
rotating channels are not timed, and a value outside the window, which
fails the run's read check, is not timed either.

At a threshold of 56 a skip inside a frame needs two or more blind slots.
With one blind slot (spacings 5 to 8) the flag is set only on a residue of
56, so an SOP in the blind slot overflows and the skip finds the channel in
DROP. The back-to-back phase of ``skip_close`` shows exactly that, and the
skips inside frames come from the 100G and 400G scripts.

Results
-------

Run M1 is ``signoff run signoff/txmac.toml --only
design,bench,mutants,coverage -j 4``, made with the tail place check in
every run. It gives SIGNOFF PARTIAL, with the four checks passed.

==========  ======================================================================
check       result in run M1
==========  ======================================================================
design      14 of 14 items pass
bench       ten runs pass at ``CAL_SLOTS`` 40, ``line_rate_gbps`` 403.91,
            ``latency_cycles`` 7, 5.1 s of simulation in all, and 22,013 closing
            slots checked for the place of their tails
mutants     28 of 30 caught (one more proved equivalent), and 20 of 20 in control
            logic, 678 s at four jobs
coverage    98.9% of lines (791 of 800) and 98.4% of branches (302 of 307),
            372 s at four jobs
==========  ======================================================================

Continuous integration runs design, bench, mutants and coverage on every
commit (``make function-ci``), so coverage below 90% fails the build.

The same ten runs also pass with the instance built at 80 and at 160
slots, from a copy of the bench with a parameter override kept outside
sign-off. The line rate is then 403.64 and 402.87 Gb/s. These two builds
were run before the tail place check was added and have not been run
with it. The two surviving
mutants are listed under `Known gaps`_.

Assumptions
-----------

Where the interface leaves a value open, or states it more closely than
the bench judges it, the bench takes the following.

* A response comes within 40 ``ring_clk`` cycles of the request's last
  beat. The ring side sees a fall of core readiness within 5 ``ring_clk``
  cycles, so an access during which the core was in reset for longer than
  that before the response must be answered with status 1.
* The slot counter's phase is taken from the first request after the first
  swap, not from the first ready cycle.
* A read is judged against every value that the model held during the
  access (`Checks in every run`_), not against the cycle by which a slot
  shows in the registers.
* A reserved beat is always followed by a new first beat, and the
  write-only address 0x0001 is never read.

Known gaps
----------

These are not reached by the bench.

* Slot-write refusal, and a second swap request that meets a pending one.
  While one access at a time is outstanding, the next access is taken
  150 ns after a swap request (``test=swap`` prints the figure), and
  a swap is pending for at most one round, 35.6 ns at 40 slots and 142 ns
  at 160. The bench checks that the refusal bit stays clear and would accept
  a refusal where the timing allowed one.
* The 64-bit atomicity of counter reads. A carry into bit 32 needs 4 GB of
  traffic on one channel.
* Revision B0 is run from a patched copy of the bench (``eco/b0/tb.patch``,
  applied by ``make b0-tb``), with the threshold at 48 and the underrun
  register at 0x0003 read after each underrun and each reset. It passes on
  the B0 RTL and on B0's netlists in B0's whole sign-off runs (S13, and S16
  with the release bars: bench 14 of 14 items, gatesim 20 of 20, 403.89
  Gb/s). ``make b0-bench-on-a0`` runs it on A0's RTL, where 7 of the 10
  runs fail (run B4): the threshold in ``skip_close``, ``overflow``,
  ``workload`` and ``spacing``, and the underrun register in
  ``core_reset``, ``ring`` and ``errors``.

  In S13 and S16 a third mutant survived on B0: bit 1 of the terminate
  byte's constant (``rtl/txmac_merge.sv``, line 739 of B0's RTL) inverted in
  lane 106 of ``r3_append_byte``, which sends /T/ as 0xFF there. Lane 106
  holds /T/ without an idle over it only where ``r2_closing_q`` is set and
  the tail lane is exactly 102, that is, for a good tail that starts at
  index 102 of *P*. Its /T/ is then byte 42 of the residue that the
  channel's next word sends. ``tests/analysis/tail_lane.py`` searches every
  response sequence within the contract by the rules of ``burst_bound.py``
  and finds three closes that start a tail there:

  ======================  ======================
  residue before          segment
  ======================  ======================
  32, between frames      SOP and EOP, 62 bytes
  40, inside a frame      EOP, 62 bytes
  48, inside a frame      EOP, 54 bytes
  ======================  ======================

  At a threshold of 48 these are reachable on every channel except those
  with slots 1 or 2 cycles apart (*B* = 40), with and without faults. A0's
  bench reaches the place by chance in ``workload`` and ``spacing`` (six
  closes, counted in a scratch copy of the bench), and both runs fail on
  A0's RTL with the mutant. B0's old bench reached it in none of its ten
  runs.

  B0's ``skip_close`` therefore ends with the three closes, within the
  contract. A channel in every tenth slot (*B* = 56) is sent frames of 112,
  64, 62, 112, 64 and 126 bytes, so a 62-byte frame follows a residue of 32
  and an EOP of 62 bytes a residue of 40. A channel in every fourth slot
  (*B* = 47) is sent 111 bytes, an empty response, and 113, 64 and 118
  bytes, so an EOP of 54 bytes follows a residue of 48 at a fill of 41. The
  run fails unless exactly three good tails start at index 102, with no
  abort and no breach. In run M3, on scratch copies with the mutant put
  into lane 106 alone, ``skip_close`` of the new B0 bench fails on B0's RTL
  (79 mismatches) while the other nine runs pass, the old B0 bench passes
  all ten, and A0's bench fails ``workload`` and ``spacing`` on A0's RTL.
  On B0's RTL unchanged the new bench passes all ten runs, and on A0's RTL
  it fails the same seven runs as in B4. S17, ``signoff run
  signoff/txmac_b0.toml --only bench`` on a copy of the project with the new
  patch, passes 14 of 14 items (403.89 Gb/s). S18, ``signoff run
  signoff/txmac_b0.toml --only mutants`` on the same copy, catches 28 of 30
  mutants and 20 of 20 of control, and its two survivors are the two that
  survive on A0 (below). The release runs (R8) use the bench without this
  case.
  The delay between an underrun and the register's update is not checked,
  because the interface states none.
* Scan shift. ``scan_en`` stays low, and ``scan_out`` is not judged.
* An open bit that reads 1 for a channel in DROP with residue left. Such a
  channel drains at its next slot, too soon for a ring read, so
  ``open_after_abort`` judges only the bit's fall, and a design that left
  the residue out of the open bit could pass it. FRAME reading open is
  judged in ``swap``.
* A counter store saturated across a page swap. A held update whose slot
  the swap removes is reached only by the statistics unit bench
  (``tests/unit/txmac_stats_tb.sv``), and the top-level reads are bounded
  by the bench's 40 ``ring_clk`` cycles, not by the interface's figure.
* Of the three reset positions of ``ring``'s cut reads, the third (first
  sampled three cycles after the take) finds the handshake idle on the
  RTL before the first-cycle mend as well, so only the first two show that
  fault. ``pulse_ring_reset`` drives the reset with a nonblocking
  assignment at a ring edge, which bench and design sample at that same
  edge, one edge before its comment says, and the cut reads move the pin
  1 ns after the edge instead.
* A skip inside a frame within the contract on a channel with slots 5 to 8
  cycles apart, which the rules exclude at a threshold of 56 (see above).
* A control mutant of the statistics unit survives: ``held_stale[0]``
  stuck at 0 in ``held_merge`` (``rtl/txmac_stats.sv``, line 165; runs S50,
  M4, S54 on the grade and S55). It changes only a held update of the good-frame store that has
  aged ``CAL_SLOTS`` cycles, and no input of the interface makes one. An
  update is held only when a forced read displaces it, and it is written
  at the next cycle without a good-frame update or merged at the next
  update of its channel. With the calendar unchanged, the same slot comes
  back at age 39 and does one or the other. Only a page swap that takes
  effect between the forced read and that slot could leave it, and a swap
  takes effect within 40 cycles of its write, while the next access
  reaches the core some 45 cycles after the write's acknowledge and is
  forced 15 cycles later. A probe of the twelve runs at 0.8888 and 0.8 ns,
  with displays in a scratch copy of the RTL, found 28 forced reads, all
  on the aborted-frame store in ``counter_read_busy`` and all merged, and
  no held update that aged. The statistics unit bench reaches the state
  through its own ports, which the core cannot drive that way, and does
  not catch the mutant either. Forced reads of the good-frame, octet and
  underrun stores are reached by the unit bench only.
* Two mutants of the merge unit survive every run (run M1). Neither can
  change an output while the packet buffer keeps to the interface, and the
  tail place check of `Checks in every run`_ fails any run that leaves the
  bounds on which this rests. The lane of the second was read from the
  mutated netlist of run M1.

  * ``'position[6] && position < 7'h7B'`` stuck at 1 in the abort fields
    (``rtl/txmac_merge.sv``, line 116). The mutant stores -5 as the
    position of every aborted tail. The position is the residue before the
    abort, with bit 6 set where the tail reaches the new residue, so the
    real condition holds for every aborted tail that reaches the residue
    from a residue of 58 or less, and the value is then the same. Where the
    tail fits the word that its slot sends, ``tail_valid`` is stored low,
    and the position is not read until a start, an append or another abort
    writes it again. Where the tail reaches the residue from a residue of 60
    to 63, the real position is -4 to -1, and only the sign of an aborted
    tail's position is read, so the control bits are the same. The mutant is
    therefore equivalent at every output. Its only effect is on the context
    word held in the context macros, and the proof of equivalence in the
    mutants check cuts instances out, so the mutant stays a survivor. A
    residue of 60 to 63 inside a frame is excluded by the check's bound of
    56.
  * ``'error_lane || terminate_lane'`` stuck at 0 in ``r3_append_ctrl``
    (line 756). The mutant acts on lane 6 of the word, not on lanes 64 and
    up, whose control bits drive nothing. Lane 6 of an appended tail holds
    /T/ only for a tail that starts at index 2 of *P*, and /E/ only for an
    aborted tail that starts at index 3 to 6. Inside a frame the residue
    holds at least the preamble, so no tail starts below index 8, and only
    a good segment without EOP shorter than 64 bytes, which the interface
    excludes, reaches lane 6.

  Both states were forced with the short segments of
  ``tests/unit/txmac_tail_place_bad.sh``. The check fails at the first
  such slot ("tail starts at index 4 of P, below 8" and "aborted tail
  starts at index 60 of P, above 56"), and the bench without the check
  passes both. With each mutant written into a copy of the RTL by hand, the
  first still sends the same words as the RTL, and the second sends bit 6
  of ``pcs_ctrl`` low under an /E/.
