# The 1.25 GHz speed grade txmac_1g25, included by the Makefile. Its RTL,
# flow and results go under build/1g25. Each grade-STAGE target runs the
# Makefile's STAGE target on the grade's configuration.

GRADE_WORK ?= $(CURDIR)/build/1g25
GRADE_PATCH ?= grade/1g25/rtl.patch
GRADE_RESULTS = $(GRADE_WORK)/flow/results/asap7/txmac/base
GRADE_FILES = $(sort $(wildcard grade/1g25/*.mk grade/1g25/*.tcl) $(GRADE_PATCH) eco/b0/rtl.patch \
	constraints/txmac_1g25_func.sdc constraints/txmac_1g25_shift.sdc)
GRADE_FLOW = FLOW_CONFIG=$(CURDIR)/grade/1g25/config.mk FLOW_WORK=$(GRADE_WORK)/flow \
	GRADE_RTL=$(GRADE_WORK)/rtl STAGE_KEY_EXTRA='$(GRADE_FILES)'

GRADE_STAGES = synth floorplan place cts grt route eco final clock-check arrival-check hold-count hold-count-final \
	final-checks power-estimate flow-checks setup-paths
.PHONY: grade-rtl grade-files grade-files-check $(addprefix grade-,$(GRADE_STAGES))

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
