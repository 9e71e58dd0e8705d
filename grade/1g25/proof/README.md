# Proofs of the grade against B0

The grade's merge unit carries the residue count and shift in 8-byte units.
That is correct only if B0's byte count has its three low bits at 0 in every
reachable state. Two runs check this from the repository root through
`grade/1g25/checks.mk`. The first is an invariant proof on B0's RTL. The second
is an equivalence of B0's and the grade's merge unit with their context stores,
done as one induction step that takes the invariant as an assumption.

## Model

The merge unit, CRC unit, clock gates, context store and register file wrappers
are B0's RTL and the grade's RTL as patched. Two things are replaced:

| item | model |
|---|---|
| `fakeregfile_64x64` | `tracked_regfile.sv`: the word at one arbitrary, fixed address is held exactly, with the macro's registered read that samples before the write. A read of any other address returns a free word |
| `ICGx1_ASAP7_75t_L` | a black box, removed by `gate_enable.py`, which moves each flop behind it to an enable flop on `clk` with enable `ENA | SE` |

The clock-gate rewrite is exact for a latch that is open while `clk` is low.
The tracked-word model is sound for the invariant because the tracked address is
arbitrary. If some channel's stored count were the first to break the
invariant, the run that tracks that channel reaches the same state, and up to
that cycle every other stored word still met the invariant. The free words of
bank 7 (context bits 511:448) may therefore be assumed to have bits 58:56
(count bits 506:504) at 0.

## Environment

| assumption | reason |
|---|---|
| `rst` in the first cycle | proof from reset |
| `scan_en` low | functional mode |
| `slot_valid` only when the context sweep is done | proved by `grade-slot-sweep`, see below |
| `pb_rsp_bytes[2:0]` is 0 when `pb_rsp_valid` is high and `pb_rsp_eop` is low | the packet buffer sends 64 bytes in every segment but the last (doc/interface.rst) |

The slot assumption follows from a short chain of registers. In
`txmac_calendar.sv`, `slot_valid` is `c0_valid_q` one cycle later, and
`c0_valid_q` is at most `core_ready` one cycle later. In `txmac_regs.sv`,
`core_ready` is `context_sweep_done && stats_sweep_done` one cycle later.
All three registers and `sweep_done_q` of the context store are cleared by the
same core reset, and `sweep_done_q` stays set until that reset.

`grade-slot-sweep` proves it on B0's calendar, register block and context
store, which produce `slot_valid`, `core_ready` and `context_sweep_done`, with
the macro model and clock-gate rewrite above. `rst` is assumed high in the
first cycle and `scan_en` low in every cycle. Every other input of the three
units is free, and so is `rst` after the first cycle. The free inputs include
`stats_sweep_done`, the merge unit's context and skip-flag ports, and the
register ring's access and counter ports. The reset synchronizer is left out,
so `rst` is less constrained than in the top. The asserted property is that in
every cycle after the first, a high `slot_valid` implies a high
`context_sweep_done`. `smtbmc yices` in prove mode with depth 12 passes by
k-induction, and a cover run reaches a high `slot_valid` 108 cycles after
reset, which shows that the assumptions let slots through. The first cycle is
left out because the calendar then holds power-up values. The merge unit reads
`slot_valid` only into `delay_valid_q`, which `rst` clears, so that cycle has no
effect on it.

The gate on `core_ready` in the calendar is not needed for the property. Reset
clears both calendar pages, and before `core_ready` the register block takes
no access, so no page can be written or swapped. A copy without that gate
passes the proof. The broken copy of `grade-slot-sweep-bad` therefore sets
`core_ready` from `stats_sweep_done` alone, and its `bmc` run finds a slot 44
cycles after reset, while the sweep takes 64.

## Invariant proof

`invariant.sv` asserts three low bits of 0 in these places:

* the tracked context word once the sweep has passed its address
* the context read data when R0 holds a slot
* `r1_fields_q.count`, `r2_fields_q.count`, `r3_fields_q.count` and `r4_fields_q.count`, each when its stage holds a slot
* `r2_count_q` and `r2_shift_q` when R2 holds a slot
* `write_data_q` when R5 holds a slot
* `history_q` one cycle later

It also asserts the two lemmas of `lemmas.svh`, which the equivalence step
assumes:

| lemma | statement on B0 |
|---|---|
| `LEMMA_READ_AFTER_SWEEP` | the context is read (`delay_valid_q[3]`) only when `sweep_done_q` is set |
| `LEMMA_WHOLE_GROUPS` | when R1 holds a good slot without EOP, `r1_bytes_q[2:0]` and `r1_start_bytes_q[2:0]` are 0 |

Stage registers without reset hold power-up values until the first slot
passes, so each assertion is qualified by its stage's valid bit. The run is
`smtbmc yices` in prove mode with depth 12 and a time-out of 1500 s, and it
passes by k-induction in about 7 s. Any result other than PASS fails the
target. Task `bmc` (depth 90) is used by the bad-input target to find a
concrete trace, which needs about 75 cycles because the sweep alone takes 64.

## Equivalence

The equivalence is an induction on the state relation R between B0 and the
grade. R holds in the state after reset, and from every state pair in R that
meets B0's invariant, with the same inputs, the next pair is in R again and
every port of the two merge units and context stores is equal.

| register | relation |
|---|---|
| `r1_fields_q` to `r4_fields_q`, `r2_count_q`, `r2_shift_q` | B0 holds the grade's value with three 0 bits appended to the count |
| `write_data_q`, `history_q` | equal, except that B0's bits 506:504 are 0 and the grade's are not related |
| tracked macro word | as `write_data_q` (bank 7) or equal (other banks), once the sweep has written it |
| macro read register | as above, when R0 holds a slot |
| every other register of both copies | equal by name |

The grade writes bits 506:504 of the context word as 0 and never reads them,
so they are left out of R and of the compare of `context_write_data`.

`equivalence.sv` instantiates both copies on the same inputs with the
environment above, assumes both lemmas on B0's copy, and asserts equality at
every port. Every bank of both copies tracks the same address. `relate.py`
takes the flattened miter and removes each of B0's registers and free values,
driving it from the grade's twin through `relation_grade.txt`. A qualified
register is driven from a free input when its qualifier is low. The next value
of each removed register is asserted related to the next value of its twin,
under the qualifier of the next cycle. The grade's registers become free
inputs, so the check is combinational, and the state pair meets R by
construction. Identical logic of the two copies merges in `opt_merge`, and
`sat -prove-asserts -set-assumes` of yosys decides what is left. Two
satisfiability calls before it show that the assumptions leave some state
pair, with `rst` free and with `rst` high. A result other than "no model found"
fails the target, and a model is written as `counterexample.vcd`.

The step checks every bank word at once, because the tracked address is free.
A read of another address stands for a swept word, since reads come only after
the sweep (`LEMMA_READ_AFTER_SWEEP`), so it is taken equal in both copies with
B0's count bits 506:504 at 0.

### State after reset

The proof starts after the first reset cycle. It assumes that every register
without a reset then holds the same value in both copies, with B0's count
carriers at the grade's value followed by three 0 bits. The macro contents are
not assumed, because R relates a word only after the sweep has written it.
Registers with a reset take their reset values, which the step shows to be
related because `rst` is free in it. Outputs during the first reset cycle are
not compared. B0's invariant holds from that cycle on, so the step may assume
it in every later cycle.

### What the result covers

The proof covers the merge unit and the context store with the macro model. It
does not cover the full top `txmac`. Instead `equivalence.sh` checks that every
other RTL file is identical in B0 and the grade, so the rest of the top sees
equal ports. The result rests on the tracked-word model, the clock-gate
rewrite, the slot assumption, the `pb_rsp_bytes` rule, functional mode and the
equal values of registers without reset after reset, and it takes B0's
invariant from the invariant run.

## Results

| target | result | time |
|---|---|---|
| `grade-invariant` | PASS, k-induction | 7 s |
| `grade-equiv` | PASS, SAT | 2 min |
| `grade-equiv-bad` | counterexample on the grade with the preamble one lane group late | 45 s |
| `grade-slot-sweep` | PASS, k-induction, and a slot reached at cycle 108 | 1 s, and 71 s for the cover run |
| `grade-slot-sweep-bad` | counterexample at cycle 44 with `core_ready` ahead of the sweep | 6 s |

Logs are in `build/grade_checks/equiv/prove.log`,
`build/grade_checks/equiv_bad/prove.log`,
`build/grade_checks/slot_sweep/sby_prove.log`,
`build/grade_checks/slot_sweep_cover/sby_cover.log` and
`build/grade_checks/slot_sweep_bad_bmc/sby_bmc.log`.
