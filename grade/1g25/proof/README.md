# Proofs of the grade against B0

The grade's merge unit carries the residue count and shift in 8-byte units,
which is correct only if B0's byte count has its three low bits at 0 in every
reachable state. Two sby runs cover this: an invariant proof on B0's RTL and
a miter of B0's and the grade's merge unit with their context stores. Both run
from the repository root through `grade/1g25/checks.mk`.

## Model

The merge unit, CRC unit, clock gates, context store and register file wrappers
are B0's RTL as patched. Two things are replaced:

| item | model |
|---|---|
| `fakeregfile_64x64` | `tracked_regfile.sv`: the word at one arbitrary, fixed address is held exactly, with the macro's registered read that samples before the write. A read of any other address returns a free word |
| `ICGx1_ASAP7_75t_L` | a black box, removed by `gate_enable.py`, which moves each flop behind it to an enable flop on `clk` with enable `ENA | SE` |

The tracked-word model is sound for the count field because the tracked
address is arbitrary. If some channel's stored count were the first to break
the invariant, the run in which that channel is tracked reaches the same state,
and up to that cycle every other stored word still met the invariant. So the
free words of bank 7 (context bits 511:448) may be assumed to have bits 58:56
(count bits 506:504) at 0. The free words of the other banks are not
constrained, so they only add behaviour. The clock-gate rewrite is exact for a
latch that is open while `clk` is low.

## Environment

| assumption | reason |
|---|---|
| `rst` in the first cycle | proof from reset |
| `scan_en` low | functional mode |
| `slot_valid` only when the context sweep is done | the calendar raises `slot_valid` two registers after `core_ready`, which follows the sweep, and `rst` clears all three |
| `pb_rsp_bytes[2:0]` is 0 when `pb_rsp_valid` is high and `pb_rsp_eop` is low | the packet buffer sends 64 bytes in every segment but the last (doc/interface.rst) |

The slot assumption rests on reading the calendar and register block. It is
not proved formally.

## Invariant proof

`invariant.sv` asserts three low bits of 0 in these places:

* the tracked context word once the sweep has passed its address
* the context read data when R0 holds a slot
* `r1_fields_q.count`, `r2_fields_q.count`, `r3_fields_q.count` and `r4_fields_q.count`, each when its stage holds a slot
* `r2_count_q` and `r2_shift_q` when R2 holds a slot
* `write_data_q` when R5 holds a slot
* `history_q` one cycle later

Stage registers without reset hold power-up values until the first slot
passes, so each assertion is qualified by its stage's valid bit. Without that
qualification the invariant does not hold. The run is `smtbmc yices` in prove
mode with depth 12 and a time-out of 1500 s. Any result other than PASS fails
the target. Task `bmc` (depth 90) is used by the bad-input target to find a
concrete trace, which needs about 75 cycles because the sweep alone takes 64.

## Equivalence miter

`equivalence.sv` instantiates both merge units and both context stores on the
same inputs, under the environment above. The two copies of each bank track
the same address, and their free words are equal, except in bank 7, where the
grade's count field (bits 509:507) equals B0's count >> 3. `relate.py` ties
every flop of B0's copy to the flop of the same name and width in the grade.
The flops that carry the count are related by `relation_grade.svh` instead:
`r1_fields_q` to `r4_fields_q`, `r2_count_q`, `r2_shift_q`, `write_data_q`,
`history_q` and the bank 7 words. The relation is assumed at power-up,
together with B0's count bits 2:0 at 0 there, because the grade cannot hold
any other value. It is asserted in every later cycle, as are the invariant on
B0 and equality at every port of the two merge units. The context write data
is compared under the same relation. `equivalence.sh` first checks that every
RTL file other than `txmac_merge.sv` is identical in both copies, since the
rest of the top is only argued to be equal by that identity.
