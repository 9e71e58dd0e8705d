# The 1.25 GHz speed grade txmac_1g25, included by the Makefile. Its RTL,
# flow and results go under build/1g25. Each grade-STAGE target runs the
# Makefile's STAGE target on the grade's configuration.

include grade/1g25/checks.mk

GRADE_WORK ?= $(CURDIR)/build/1g25
GRADE_PATCH ?= grade/1g25/rtl.patch
GRADE_RESULTS = $(GRADE_WORK)/flow/results/asap7/txmac/base
GRADE_FILES = $(sort $(wildcard grade/1g25/*.mk grade/1g25/*.tcl) $(GRADE_PATCH) eco/b0/rtl.patch \
	constraints/txmac_1g25_func.sdc constraints/txmac_1g25_shift.sdc)
GRADE_FLOW = FLOW_CONFIG=$(CURDIR)/grade/1g25/config.mk FLOW_WORK=$(GRADE_WORK)/flow \
	GRADE_RTL=$(GRADE_WORK)/rtl STAGE_KEY_EXTRA='$(GRADE_FILES)'

GRADE_STAGES = synth floorplan place cts grt route eco final clock-check arrival-check hold-count hold-count-final \
	power-estimate flow-checks setup-paths picture-routed
.PHONY: grade-rtl grade-files grade-files-check grade-views grade-views-commit grade-pins $(addprefix grade-,$(GRADE_STAGES))

# B0's RTL with the grade's change; an empty GRADE_PATCH gives B0's RTL
grade-rtl: $(GRADE_WORK)/rtl.patched

$(GRADE_WORK)/rtl.patched: $(wildcard rtl/*.sv) eco/b0/rtl.patch $(GRADE_PATCH)
	rm -rf $(GRADE_WORK)/rtl
	mkdir -p $(GRADE_WORK)
	cp -r rtl $(GRADE_WORK)/rtl
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(GRADE_WORK) -i $(CURDIR)/eco/b0/rtl.patch
	$(if $(GRADE_PATCH),patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(GRADE_WORK) -i $(CURDIR)/$(GRADE_PATCH))
	touch $@

$(addprefix grade-,$(GRADE_STAGES)): grade-%: grade-rtl
	$(MAKE) --no-print-directory $* $(GRADE_FLOW)

# the grade's constraints, design file and synthesis period, written from
# its locked clk period
grade-files:
	python3 grade/1g25/generate.py

grade-files-check:
	rm -rf build/grade_files
	python3 grade/1g25/generate.py --out build/grade_files > /dev/null
	status=0; \
	for file in constraints/txmac_1g25_func.sdc constraints/txmac_1g25_shift.sdc grade/1g25/period.mk design_1g25.json; do \
		cmp -s $$file build/grade_files/$$file || { echo "grade-files-check: $$file differs from what grade/1g25/generate.py writes"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "grade-files-check: pass"; exit $$status

# hand-off views of the grade, and the committed abstract and timing models
GRADE_VIEWS = VIEWS_DIR=$(CURDIR)/build/views_1g25 VIEWS_ODB=$(GRADE_RESULTS)/6_final.odb \
	VIEWS_GDS=$(GRADE_RESULTS)/6_final.gds VIEWS_FLOW_SDC=$(GRADE_RESULTS)/6_final.sdc VIEWS_SDC_PREFIX=txmac_1g25_

grade-views: grade-rtl
	$(MAKE) --no-print-directory views $(GRADE_FLOW) $(GRADE_VIEWS)

grade-views-commit: grade-rtl
	$(MAKE) --no-print-directory views-commit $(GRADE_FLOW) $(GRADE_VIEWS) COMMITTED_VIEWS=$(CURDIR)/flow/views/1g25

# 1.1's outline and pins: the grade's abstract against its committed one.
# A0's die grew with the mended RTL, so A0's abstract no longer has them.
grade-pins: build/views_1g25/txmac.lef
	python3 scripts/compare_pins.py lef flow/views/1g25/txmac.lef build/views_1g25/txmac.lef

build/views_1g25/txmac.lef:
	$(MAKE) --no-print-directory grade-views

# The grade's branch of the whole sign-off (make signoff), beside A0's flow.
# Its stages through global route run with A0's, and it routes once B0's
# change has routed (TAIL and the markers are the Makefile's).
GRADE_THREADS ?= 8
.PHONY: signoff-grade record-grade grade-final-checks

grade-final-checks: grade-rtl
	$(MAKE) --no-print-directory final-checks $(GRADE_FLOW) XPROP_ARGS='--rtl $(GRADE_WORK)/rtl' SCAN_OUT=$(CURDIR)/build/own_sims/scan_1g25

record-grade: grade-rtl b0-tb
	$(call record_run,signoff/txmac_1g25.toml,build/signoff/txmac_1g25)

signoff-grade: $(MACRO_LIB)
	status=0; \
	$(MAKE) --no-print-directory grade-rtl b0-tb && \
	$(MAKE) --no-print-directory flow-early $(GRADE_FLOW) NUM_CORES=$(GRADE_THREADS) || status=1; \
	while [ ! -e $(TAIL)/b0_eco.done ] && [ ! -e $(TAIL)/b0.status ] && [ ! -e $(TAIL)/a0.failed ]; do sleep 30; done; \
	[ $$status -ne 0 ] || $(MAKE) --no-print-directory flow-late $(GRADE_FLOW) NUM_CORES=$(GRADE_THREADS) || status=1; \
	touch $(TAIL)/grade_route.done; \
	[ $$status -eq 0 ] || exit 1; \
	$(MAKE) --no-print-directory grade-views NUM_CORES=$(GRADE_THREADS) || status=1; \
	$(MAKE) --no-print-directory grade-pins || status=1; \
	$(MAKE) --no-print-directory grade-final-checks NUM_CORES=$(GRADE_THREADS) || status=1; \
	$(MAKE) --no-print-directory grade-clock-check grade-hold-count grade-hold-count-final NUM_CORES=$(GRADE_THREADS) || status=1; \
	$(MAKE) --no-print-directory record-grade || status=1; \
	if [ -n "$(RELEASE)" ]; then \
		signoff run signoff/txmac_1g25.toml --out build/signoff/txmac_1g25_release -j $(SIGNOFF_JOBS) --release || status=1; \
	fi; \
	exit $$status

# CI: the grade's generated files, its bench at its own period, the proofs
# and the lockstep runs against B0, each with its broken-input case
.PHONY: grade-ci grade-function-ci
grade-ci: grade-files-check grade-function-ci grade-invariant grade-equiv grade-lockstep \
	grade-slot-sweep grade-invariant-bad grade-equiv-bad grade-lockstep-bad grade-slot-sweep-bad

grade-function-ci: $(MACRO_LIB) grade-rtl b0-tb
	signoff run signoff/txmac_1g25.toml --only lock,design,bench --out build/signoff/ci-grade-function -j $(NUM_CORES)
