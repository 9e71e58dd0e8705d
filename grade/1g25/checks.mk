# Proofs and lockstep runs of the grade against B0, included by the
# Makefile. Each target builds its own RTL copies under build/grade_checks
# and exits non-zero on a miss; a -bad target passes only when its check
# fails on a broken copy.

GRADE_CHECKS = build/grade_checks
GRADE_CHECKS_PATCH = grade/1g25/rtl.patch
GRADE_CHECKS_JOBS ?= 4

.PHONY: grade-invariant grade-equiv grade-lockstep grade-invariant-bad grade-equiv-bad grade-lockstep-bad grade-checks

grade-checks: grade-invariant grade-equiv grade-lockstep grade-invariant-bad grade-equiv-bad grade-lockstep-bad

# B0's RTL and bench, and the grade's RTL
$(GRADE_CHECKS)/b0/rtl.patched: $(wildcard rtl/*.sv) eco/b0/rtl.patch
	rm -rf $(GRADE_CHECKS)/b0/rtl
	mkdir -p $(GRADE_CHECKS)/b0
	cp -r rtl $(GRADE_CHECKS)/b0/rtl
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(GRADE_CHECKS)/b0 -i $(CURDIR)/eco/b0/rtl.patch
	touch $@

$(GRADE_CHECKS)/b0/tb.patched: $(wildcard tb/*.sv) eco/b0/tb.patch
	rm -rf $(GRADE_CHECKS)/b0/tb
	mkdir -p $(GRADE_CHECKS)/b0
	cp -r tb $(GRADE_CHECKS)/b0/tb
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(GRADE_CHECKS)/b0 -i $(CURDIR)/eco/b0/tb.patch
	touch $@

$(GRADE_CHECKS)/grade/rtl.patched: $(GRADE_CHECKS)/b0/rtl.patched $(GRADE_CHECKS_PATCH)
	rm -rf $(GRADE_CHECKS)/grade/rtl
	mkdir -p $(GRADE_CHECKS)/grade
	cp -r $(GRADE_CHECKS)/b0/rtl $(GRADE_CHECKS)/grade/rtl
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(GRADE_CHECKS)/grade -i $(CURDIR)/$(GRADE_CHECKS_PATCH)
	touch $@

# broken copies: B0 writes count + 1 into the context, and the grade places
# the preamble one lane group late in R3
$(GRADE_CHECKS)/b0_bad/rtl.patched: $(GRADE_CHECKS)/b0/rtl.patched
	rm -rf $(GRADE_CHECKS)/b0_bad
	mkdir -p $(GRADE_CHECKS)/b0_bad
	cp -r $(GRADE_CHECKS)/b0/rtl $(GRADE_CHECKS)/b0_bad/rtl
	sed -i 's/r5_context.count         = r4_fields_q.count;/r5_context.count         = r4_fields_q.count + 6'"'"'d1;/' \
		$(GRADE_CHECKS)/b0_bad/rtl/txmac_merge.sv
	grep -q "r4_fields_q.count + 6'd1;" $(GRADE_CHECKS)/b0_bad/rtl/txmac_merge.sv
	touch $@

$(GRADE_CHECKS)/grade_bad/rtl.patched: $(GRADE_CHECKS)/grade/rtl.patched
	rm -rf $(GRADE_CHECKS)/grade_bad
	mkdir -p $(GRADE_CHECKS)/grade_bad
	cp -r $(GRADE_CHECKS)/grade/rtl $(GRADE_CHECKS)/grade_bad/rtl
	sed -i 's/(r2_count_q == 3'"'"'(i \/ 8))/(r2_count_q == 3'"'"'(i \/ 8 + 1))/' $(GRADE_CHECKS)/grade_bad/rtl/txmac_merge.sv
	grep -q "r2_count_q == 3'(i / 8 + 1)" $(GRADE_CHECKS)/grade_bad/rtl/txmac_merge.sv
	touch $@

# multiple-of-8 invariant on B0 with the tracked-word macro model
grade-invariant: $(GRADE_CHECKS)/b0/rtl.patched
	sh grade/1g25/proof/invariant.sh $(GRADE_CHECKS)/b0/rtl $(GRADE_CHECKS)/invariant prove

grade-invariant-bad: $(GRADE_CHECKS)/b0_bad/rtl.patched
	status=0; \
	if sh grade/1g25/proof/invariant.sh $(GRADE_CHECKS)/b0_bad/rtl $(GRADE_CHECKS)/invariant_bad prove; then \
		echo "grade-invariant-bad: FAIL, the proof passed on B0 with count + 1"; status=1; fi; \
	if sh grade/1g25/proof/invariant.sh $(GRADE_CHECKS)/b0_bad/rtl $(GRADE_CHECKS)/invariant_bad_bmc bmc; then \
		echo "grade-invariant-bad: FAIL, no counterexample within 90 cycles"; status=1; fi; \
	grep -q "DONE (FAIL" $(GRADE_CHECKS)/invariant_bad_bmc/sby_bmc.log || { echo "grade-invariant-bad: FAIL, bmc ended without a trace"; status=1; }; \
	[ $$status -eq 0 ] && echo "grade-invariant-bad: pass, the proof fails on B0 with count + 1"; exit $$status

# grade against B0 at every port of the merge unit and context store, as one
# induction step under B0's invariant
grade-equiv: $(GRADE_CHECKS)/b0/rtl.patched $(GRADE_CHECKS)/grade/rtl.patched
	sh grade/1g25/proof/equivalence.sh $(GRADE_CHECKS)/b0/rtl $(GRADE_CHECKS)/grade/rtl \
		grade/1g25/proof/relation_grade.txt $(GRADE_CHECKS)/equiv

grade-equiv-bad: $(GRADE_CHECKS)/b0/rtl.patched $(GRADE_CHECKS)/grade_bad/rtl.patched
	if sh grade/1g25/proof/equivalence.sh $(GRADE_CHECKS)/b0/rtl $(GRADE_CHECKS)/grade_bad/rtl \
		grade/1g25/proof/relation_grade.txt $(GRADE_CHECKS)/equiv_bad; then \
		echo "grade-equiv-bad: FAIL, the broken grade passed"; exit 1; fi; \
	grep -q "SAT proof finished - model found: FAIL" $(GRADE_CHECKS)/equiv_bad/prove.log || { echo "grade-equiv-bad: FAIL, no counterexample"; exit 1; }; \
	echo "grade-equiv-bad: pass, the broken grade gives a counterexample"

# B0's bench on both RTLs in lockstep, ten tests at 0.8888 and 0.8 ns
grade-lockstep: $(GRADE_CHECKS)/b0/rtl.patched $(GRADE_CHECKS)/b0/tb.patched $(GRADE_CHECKS)/grade/rtl.patched
	sh grade/1g25/lockstep/run.sh $(GRADE_CHECKS)/b0/rtl $(GRADE_CHECKS)/grade/rtl $(GRADE_CHECKS)/b0/tb \
		$(GRADE_CHECKS)/lockstep $(GRADE_CHECKS_JOBS)

grade-lockstep-bad: $(GRADE_CHECKS)/b0/rtl.patched $(GRADE_CHECKS)/b0/tb.patched $(GRADE_CHECKS)/grade_bad/rtl.patched
	if sh grade/1g25/lockstep/run.sh $(GRADE_CHECKS)/b0/rtl $(GRADE_CHECKS)/grade_bad/rtl $(GRADE_CHECKS)/b0/tb \
		$(GRADE_CHECKS)/lockstep_bad $(GRADE_CHECKS_JOBS); then \
		echo "grade-lockstep-bad: FAIL, the broken grade ran clean"; exit 1; fi; \
	grep -l "^LOCKSTEP MISMATCH" $(GRADE_CHECKS)/lockstep_bad/runs/*.log > /dev/null \
		|| { echo "grade-lockstep-bad: FAIL, no lockstep mismatch reported"; exit 1; }; \
	echo "grade-lockstep-bad: pass, the lockstep harness reports a mismatch"

# slot_valid only once the context sweep is done, on B0's calendar, register
# block and context store from reset
.PHONY: grade-slot-sweep grade-slot-sweep-bad

# broken copy: core_ready no longer waits for the context sweep
$(GRADE_CHECKS)/b0_slot_bad/rtl.patched: $(GRADE_CHECKS)/b0/rtl.patched
	rm -rf $(GRADE_CHECKS)/b0_slot_bad
	mkdir -p $(GRADE_CHECKS)/b0_slot_bad
	cp -r $(GRADE_CHECKS)/b0/rtl $(GRADE_CHECKS)/b0_slot_bad/rtl
	sed -i 's/core_ready <= context_sweep_done \&\& stats_sweep_done;/core_ready <= stats_sweep_done;/' \
		$(GRADE_CHECKS)/b0_slot_bad/rtl/txmac_regs.sv
	grep -q "core_ready <= stats_sweep_done;" $(GRADE_CHECKS)/b0_slot_bad/rtl/txmac_regs.sv
	touch $@

# the cover run shows that the environment lets a slot through at all
grade-slot-sweep: $(GRADE_CHECKS)/b0/rtl.patched
	sh grade/1g25/proof/slot_sweep.sh $(GRADE_CHECKS)/b0/rtl $(GRADE_CHECKS)/slot_sweep prove
	sh grade/1g25/proof/slot_sweep.sh $(GRADE_CHECKS)/b0/rtl $(GRADE_CHECKS)/slot_sweep_cover cover

grade-slot-sweep-bad: $(GRADE_CHECKS)/b0_slot_bad/rtl.patched
	status=0; \
	if sh grade/1g25/proof/slot_sweep.sh $(GRADE_CHECKS)/b0_slot_bad/rtl $(GRADE_CHECKS)/slot_sweep_bad prove; then \
		echo "grade-slot-sweep-bad: FAIL, the proof passed with core_ready ahead of the sweep"; status=1; fi; \
	if sh grade/1g25/proof/slot_sweep.sh $(GRADE_CHECKS)/b0_slot_bad/rtl $(GRADE_CHECKS)/slot_sweep_bad_bmc bmc; then \
		echo "grade-slot-sweep-bad: FAIL, no counterexample within 80 cycles"; status=1; fi; \
	grep -q "DONE (FAIL" $(GRADE_CHECKS)/slot_sweep_bad_bmc/sby_bmc.log || { echo "grade-slot-sweep-bad: FAIL, bmc ended without a trace"; status=1; }; \
	[ $$status -eq 0 ] && echo "grade-slot-sweep-bad: pass, the proof fails with core_ready ahead of the sweep"; exit $$status
