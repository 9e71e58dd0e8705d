FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
CAL_SLOTS ?= 40

FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/txmac/base

# The platform sets DONT_USE_CELLS itself, so the whole list goes on make's
# command line. DFFHQx4 has no scan twin. The scan flops are barred only in
# synthesis, so that later stages can size the ones that the swap puts in.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) \
	CAL_SLOTS=$(CAL_SLOTS) \
	DONT_USE_CELLS='$(1)'
ORFS = $(call orfs,$(LAYOUT_DONT_USE))

.PHONY: setup-paths hold-count-final hold-count-b0 power-estimate arrival-check b0-bench-on-a0 release signoff-tail signoff-a0 signoff-b0 views-b0-commit hold-count synth floorplan place cts grt route eco final signoff final-checks views-b0 picture-routed flow-ci place-ci flow-checks ci function-ci early-ci spares-check unit b0-count scan-check xprop picture clock-check ir-sources

# Each stage starts again from the saved database of the stage before, and
# builds that one first only when it is missing.
synth:
	$(call orfs,$(SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys do-1_synth

floorplan: | $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

place: | $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-place

cts: | $(FLOW_RESULTS)/3_place.odb
	$(ORFS) do-cts

# global route alone, to judge overflow and timing before detailed routing
grt: | $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-grt

# Detailed route and filler cells from the saved global route. The router
# runs alone, at a thread count of its own that its memory allows.
ROUTE_THREADS ?= 12
route: | $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell NUM_CORES=$(ROUTE_THREADS)

# Repair of slew, setup and hold on the extracted routed design, and the
# changed nets routed again. The router passes over the whole die even for
# a few thousand nets, so this stage runs alone at a thread count of its own.
ECO_THREADS ?= 14
eco: | $(FLOW_RESULTS)/5_3_fillcell.odb
	$(ORFS) run NUM_CORES=$(ECO_THREADS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc

final: | $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-final
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/port_names.tcl RUN_LOG_NAME_STEM=port_names
	$(ORFS) do-gds

$(FLOW_RESULTS)/1_synth.odb:
	$(MAKE) synth

$(FLOW_RESULTS)/2_floorplan.odb:
	$(MAKE) floorplan

$(FLOW_RESULTS)/3_place.odb:
	$(MAKE) place

$(FLOW_RESULTS)/4_cts.odb:
	$(MAKE) cts

$(FLOW_RESULTS)/5_1_grt.odb:
	$(MAKE) grt

$(FLOW_RESULTS)/5_3_fillcell.odb:
	$(MAKE) route

$(FLOW_RESULTS)/5_route.odb:
	$(MAKE) eco

# CI: every stage through placement run again, then the checks on the
# placed design. The stage metrics reports are left out to save time, and
# global placement runs without its timing- and routability-driven passes,
# which took it from 2 to 19 minutes. The checks judge constraints, the
# floorplan, taps, supplies and chains, which those passes do not change.
flow-ci: place-ci
	$(MAKE) flow-checks

CI_PLACE = SKIP_REPORT_METRICS=1 GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
place-ci:
	$(MAKE) synth $(CI_PLACE)
	$(MAKE) floorplan $(CI_PLACE)
	$(MAKE) place $(CI_PLACE)

flow-checks: | $(FLOW_RESULTS)/3_place.odb
	CHECK_MODE=func $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_flow_setup.tcl RUN_LOG_NAME_STEM=check_flow_setup_func
	CHECK_MODE=shift $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_flow_setup.tcl RUN_LOG_NAME_STEM=check_flow_setup_shift
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_flow_settings.tcl RUN_LOG_NAME_STEM=check_flow_settings
	$(MAKE) spares-check

spares-check: | $(FLOW_RESULTS)/3_place.odb
	ODB_FILE=$(FLOW_RESULTS)/3_place.odb openroad -no_init -exit $(CURDIR)/scripts/check_spares.tcl

# The checks that need only the sources run beside the flow through
# placement, and the three checks on the placed database then run side by
# side. Each part writes its own log under build/ci, and the logs are
# printed whole at the end, so that the parts' lines never interleave. CI
# fails if any part failed or did not run.
CI_FLOW_THREADS ?= 8
CI_CHECK_THREADS ?= 6
CI_LOGS = build/ci
CI_PARTS = sources grade place flow-checks early scan

ci_part = echo "ci: $(1) started"; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory $(2) > $(CI_LOGS)/$(1).log 2>&1; \
	status=$$?; \
	echo "$$status $$(($$(date +%s) - start))" > $(CI_LOGS)/$(1).status; \
	echo "ci: $(1) ended with status $$status"

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@($(call ci_part,sources,-k function-ci xprop record-lock-test views-rule-check NUM_CORES=$(CI_CHECK_THREADS))) & \
	($(call ci_part,grade,-k grade-ci GRADE_CHECKS_JOBS=2 NUM_CORES=2)) & \
	$(call ci_part,place,place-ci NUM_CORES=$(CI_FLOW_THREADS)); \
	if [ $$status -eq 0 ]; then \
		($(call ci_part,flow-checks,flow-checks NUM_CORES=$(CI_CHECK_THREADS))) & \
		($(call ci_part,early,early-ci NUM_CORES=$(CI_CHECK_THREADS))) & \
		$(call ci_part,scan,scan-check); \
	fi; \
	wait
	@failed=""; \
	for part in $(CI_PARTS); do \
		[ -f $(CI_LOGS)/$$part.log ] && { echo "==== $$part: $(CI_LOGS)/$$part.log"; cat $(CI_LOGS)/$$part.log; }; \
	done; \
	echo "==== ci summary"; \
	for part in $(CI_PARTS); do \
		if [ -f $(CI_LOGS)/$$part.status ]; then \
			read status seconds < $(CI_LOGS)/$$part.status; \
		else \
			status="not run"; seconds=0; \
		fi; \
		[ "$$status" = 0 ] && result=pass || { result=FAIL; failed="$$failed $$part"; }; \
		printf '%-12s %-4s %5d s  (status %s)\n' $$part $$result $$seconds "$$status"; \
	done; \
	[ -z "$$failed" ] || { echo "ci: FAIL:$$failed"; exit 1; }; \
	echo "ci: PASS"

# The kit's register file view carries its own internal power, which
# sign-off would add to the specification's 2 mW per macro, so sign-off
# reads a copy without it. Timing arcs and pins are unchanged.
MACRO_LIB = build/macro/fakeregfile_64x64.lib

$(MACRO_LIB): scripts/macro_lib.awk
	mkdir -p $(dir $@)
	awk -f scripts/macro_lib.awk $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib > $@

function-ci: $(MACRO_LIB)
	signoff run signoff/txmac.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function -j $(NUM_CORES)

early-ci: $(MACRO_LIB) | $(FLOW_RESULTS)/3_place.odb
	signoff run signoff/txmac.toml --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/ci-early -j $(NUM_CORES)

# insertion delay and skew of clk at the slow and the fast corner
clock-check: | $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock.tcl RUN_LOG_NAME_STEM=check_clock

# clock arrival at the port registers against the reference register of
# the port budgets, and each macro's clock lead over its write registers,
# at the slow, typical and fast corners after the tree
arrival-check: | $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_arrival.tcl RUN_LOG_NAME_STEM=report_arrival

# workload power estimate of the tree stage's database, with the activity
# of a sign-off run (ACTIVITY), to choose which clock gates are cloned
ACTIVITY ?= $(CURDIR)/build/signoff/txmac/activity/activity.tcl
power-estimate: | $(FLOW_RESULTS)/4_cts.odb
	ACTIVITY=$(ACTIVITY) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/power_estimate.tcl RUN_LOG_NAME_STEM=power_estimate

# hold buffers by class after the tree and at global route
hold-count: | $(FLOW_RESULTS)/5_1_grt.odb
	ODB_FILE=$(FLOW_RESULTS)/4_cts.odb $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/count_hold_buffers.tcl RUN_LOG_NAME_STEM=hold_count_cts
	ODB_FILE=$(FLOW_RESULTS)/5_1_grt.odb HOLD_PARASITICS=global_routing $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/count_hold_buffers.tcl RUN_LOG_NAME_STEM=hold_count_grt

# setup endpoints within PATHS_SLACK ps of failing after the tree and at
# global route, grouped by start and end unit and register
PATHS_SLACK ?= 0
PATHS_DIR = $(FLOW_WORK)/paths
setup-paths: | $(FLOW_RESULTS)/5_1_grt.odb
	mkdir -p $(PATHS_DIR)
	PATHS_DB=$(FLOW_RESULTS)/4_cts.odb PATHS_PARA=placement PATHS_SLACK=$(PATHS_SLACK) PATHS_OUT=$(PATHS_DIR)/cts.csv \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/setup_paths.tcl RUN_LOG_NAME_STEM=setup_paths_cts
	PATHS_DB=$(FLOW_RESULTS)/5_1_grt.odb PATHS_PARA=grt PATHS_SLACK=$(PATHS_SLACK) PATHS_OUT=$(PATHS_DIR)/grt.csv \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/setup_paths.tcl RUN_LOG_NAME_STEM=setup_paths_grt
	python3 scripts/setup_groups.py $(PATHS_DIR)/cts.csv --margin $(PATHS_SLACK) > $(PATHS_DIR)/cts.txt
	python3 scripts/setup_groups.py $(PATHS_DIR)/grt.csv --margin $(PATHS_SLACK) > $(PATHS_DIR)/grt.txt
	cat $(PATHS_DIR)/cts.txt $(PATHS_DIR)/grt.txt

# the same in the final design, with its extracted parasitics, and the
# input ports' hold buffers at global route and in the final design
hold-count-final: | $(FLOW_RESULTS)/6_final.odb
	ODB_FILE=$(FLOW_RESULTS)/6_final.odb HOLD_PARASITICS=$(FLOW_RESULTS)/6_final.spef $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/count_hold_buffers.tcl RUN_LOG_NAME_STEM=hold_count_final
	HOLD_EARLY_DB=$(FLOW_RESULTS)/5_1_grt.odb HOLD_LATE_DB=$(FLOW_RESULTS)/6_final.odb openroad -no_init -exit scripts/hold_by_port.tcl

# chains flushed on the placed netlist, and no unknown control output
# after reset in a four-state simulation of the RTL
scan-check: | $(FLOW_RESULTS)/3_place.odb
	sh tests/scan/scan_shift.sh

xprop:
	sh tests/xprop/xprop.sh

unit:
	sh tests/unit/txmac_unit_tests.sh
	sh tests/unit/txmac_context_run.sh
	sh tests/unit/txmac_merge_run.sh
	sh tests/unit/txmac_tail_place_bad.sh

# B0's patched bench on A0's RTL, which must fail in a threshold run and in
# an underrun register run
b0-bench-on-a0:
	sh eco/b0/bench_on_a0.sh $(NUM_CORES)

b0-count: | $(FLOW_RESULTS)/1_2_yosys.v
	tclsh eco/b0/count.tcl $(FLOW_RESULTS)/1_2_yosys.v

$(FLOW_RESULTS)/1_2_yosys.v:
	$(MAKE) synth

# feed points of the supply bumps for the sign-off drop analysis, from the
# power grid of the floorplan
ir-sources: | $(FLOW_RESULTS)/2_floorplan.odb
	mkdir -p build/ir_sources
	ODB_FILE=$(FLOW_RESULTS)/2_floorplan.odb IR_SOURCES_DIR=build/ir_sources openroad -no_init -exit scripts/ir_sources.tcl
	cp build/ir_sources/ir_sources.toml signoff/txmac_power.toml

# layout picture of the placed design for the README
picture: | $(FLOW_RESULTS)/3_place.odb
	mkdir -p build/picture
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def build/picture/placed.def' | openroad -no_init -exit
	klayout -zz -r scripts/layout_picture.py -rd def=build/picture/placed.def -rd out=doc/img/placed.png

# the same of the routed design, with its wires on M4 to M7
PICTURE_ROUTED ?= doc/img/routed.png
picture-routed: | $(FLOW_RESULTS)/6_final.odb
	klayout -zz -r scripts/layout_picture.py -rd def=$(FLOW_RESULTS)/6_final.def -rd out=$(PICTURE_ROUTED) -rd wires=1

# cores for each of the two sign-off runs, A0's and B0's, which run side by
# side at the end of the whole sign-off
SIGNOFF_JOBS ?= 7

# With RELEASE set, each configuration runs once more with the release bars
# after its recorded run. The command refuses --record beside --release,
# since a release compares its figures with the record.
RELEASE ?=

# The whole sign-off: every stage from a clean checkout to GDS, then A0's
# views, sign-off run and own checks beside B0's change, views and sign-off
# run. The checks all run, and the target fails at the end if any failed.
signoff: $(MACRO_LIB)
	rm -rf $(TAIL)
	mkdir -p $(TAIL)
	($(MAKE) --no-print-directory signoff-grade > $(TAIL)/grade.log 2>&1; echo $$? > $(TAIL)/grade.status) & \
	status=0; \
	$(MAKE) --no-print-directory flow-early && $(MAKE) --no-print-directory flow-late || { touch $(TAIL)/a0.failed; status=1; }; \
	[ $$status -ne 0 ] || $(MAKE) --no-print-directory signoff-tail GRADE_BRANCH=1 || status=1; \
	wait; \
	echo "==== the grade's branch: $(TAIL)/grade.log"; cat $(TAIL)/grade.log; \
	[ "$$(cat $(TAIL)/grade.status 2>/dev/null)" = 0 ] || { echo "signoff: the grade's branch failed"; status=1; }; \
	exit $$status

# the stages through global route, and from there to the final database
flow-early: $(MACRO_LIB) stage-key
	$(call stage,synth,,1_synth.odb 1_synth.sdc 1_2_yosys.v)
	$(call stage,floorplan,1_synth.odb 1_synth.sdc,2_floorplan.odb 2_floorplan.sdc)
	$(call stage,place,2_floorplan.odb 2_floorplan.sdc,3_place.odb 3_place.sdc)
	$(call stage,cts,3_place.odb 3_place.sdc,4_cts.odb 4_cts.sdc)
	$(call stage,grt,4_cts.odb 4_cts.sdc,5_1_grt.odb 5_1_grt.sdc)

flow-late: $(MACRO_LIB) stage-key
	$(call stage,route,5_1_grt.odb 5_1_grt.sdc,5_2_route.odb 5_3_fillcell.odb)
	$(call stage,eco,5_3_fillcell.odb 5_1_grt.sdc,5_route.odb 5_route.sdc)
	$(call stage,final,5_route.odb 5_route.sdc,6_final.odb 6_final.gds 6_final.sdc 6_final.spef 6_final.v 6_final.def)

# Stage stamps of the whole sign-off (scripts/stage.sh): a stage is kept
# when the content of the databases that it reads, of the committed files
# that the flow reads, the tools' versions and the settings below are what
# they were when it last ended well, and runs again otherwise. A run that
# was stopped therefore goes on from its last whole stage when it is
# started again, and a checkout laid anew over a kept build folder keeps
# what its content allows.
STAMPS = $(FLOW_WORK)/stamps
FLOW_INPUT_FILES = Makefile flow/config.mk $(sort $(filter-out flow/views.tcl,$(wildcard flow/*.tcl)) $(filter-out constraints/txmac_1g25_%,$(wildcard rtl/*.sv constraints/*.sdc))) $(STAGE_KEY_EXTRA)
stage = STAGE_STAMPS=$(STAMPS) sh scripts/stage.sh $(1) "$(addprefix $(FLOW_RESULTS)/,$(2))" \
	"$(addprefix $(FLOW_RESULTS)/,$(3))" $(MAKE) --no-print-directory $(1)

.PHONY: stage-key flow-early flow-late
stage-key:
	mkdir -p $(STAMPS)
	set -e; { \
	  sha1sum $(FLOW_INPUT_FILES); \
	  openroad -version; \
	  yosys -V; \
	  find $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts $(FLOW_HOME)/platforms/asap7 -maxdepth 1 -type f | sort | xargs sha1sum; \
	  echo 'NUM_CORES=$(NUM_CORES) ROUTE_THREADS=$(ROUTE_THREADS) ECO_THREADS=$(ECO_THREADS) CAL_SLOTS=$(CAL_SLOTS) TXMAC_LEAF_GATES=$(TXMAC_LEAF_GATES) TXMAC_LEAF_GATES_KEEP=$(TXMAC_LEAF_GATES_KEEP)'; \
	  echo 'SYNTH_DONT_USE=$(SYNTH_DONT_USE) LAYOUT_DONT_USE=$(LAYOUT_DONT_USE)'; \
	} > $(STAMPS)/common.txt
	sha1sum < $(STAMPS)/common.txt | cut -c1-40 > $(STAMPS)/common.key

# the same, then the release bars on both configurations
release:
	$(MAKE) signoff RELEASE=1

# After A0's final stage, two branches run side by side. B0's branch starts
# with its routed change, which needs about 31 GB; A0's branch meanwhile
# writes A0's views and runs the own checks, which need a few GB, and waits
# for the change's routing to end before its sign-off run, since a sign-off
# run beside that routing would not fit in 47 GB. B0's branch goes on with
# the base-layer comparison, the scan flush of B0's final netlist, the
# four-state check of B0's RTL, B0's views
# and its sign-off run. B0's output is in build/tail/b0.log, printed at the
# end.
TAIL = build/tail
signoff-tail: $(MACRO_LIB)
	mkdir -p $(TAIL)
	rm -f $(TAIL)/b0*
	($(MAKE) --no-print-directory signoff-b0 > $(TAIL)/b0.log 2>&1; echo $$? > $(TAIL)/b0.status) & \
	status=0; \
	$(MAKE) --no-print-directory signoff-a0 || status=1; \
	wait; \
	echo "==== B0's branch: $(TAIL)/b0.log"; cat $(TAIL)/b0.log; \
	[ "$$(cat $(TAIL)/b0.status 2>/dev/null)" = 0 ] || { echo "signoff-tail: B0's branch failed"; status=1; }; \
	[ $$status -eq 0 ] || echo "signoff-tail: A0's branch or B0's branch failed"; \
	exit $$status

# The recorded runs of A0 and B0 both rewrite runs/signoff.csv when they
# end, and they run side by side in the whole sign-off, so each holds a
# lock for the whole of its run (flock, from util-linux) and the second
# starts when the first has ended. Neither can then write the file from a
# copy that it read before the other wrote. tests/record/record_lock.sh
# shows two such runs with and without the lock, with a stand-in for the
# command that rewrites the file slowly. RECORD_LOCK empty runs without it.
RECORD_LOCK ?= build/signoff/record.lock
record_run = $(if $(RECORD_LOCK),mkdir -p $(dir $(RECORD_LOCK)) && flock $(RECORD_LOCK)) \
	signoff run $(1) --out $(2) -j $(SIGNOFF_JOBS) --record

.PHONY: record-a0 record-b0 record-lock-test
record-lock-test:
	sh tests/record/record_lock.sh

record-a0:
	$(call record_run,signoff/txmac.toml,build/signoff/txmac)

record-b0:
	$(call record_run,signoff/txmac_b0.toml,build/signoff/txmac_b0)

# Within the whole sign-off the grade routes once B0's change has routed,
# and no sign-off run starts before the grade's routing has ended, since a
# sign-off run beside routing would not fit in 47 GB.
GRADE_BRANCH ?=
wait_grade_route = $(if $(GRADE_BRANCH),while [ ! -e $(TAIL)/grade_route.done ] && [ ! -e $(TAIL)/grade.status ]; do sleep 30; done;)

signoff-a0:
	status=0; \
	$(MAKE) views || status=1; \
	$(MAKE) final-checks || status=1; \
	$(MAKE) clock-check || status=1; \
	$(MAKE) hold-count || status=1; \
	$(MAKE) hold-count-final || status=1; \
	while [ ! -e $(TAIL)/b0_eco.done ] && [ ! -e $(TAIL)/b0.status ]; do sleep 30; done; \
	$(wait_grade_route) \
	$(MAKE) --no-print-directory record-a0 || status=1; \
	if [ -n "$(RELEASE)" ]; then \
		signoff run signoff/txmac.toml --out build/signoff/txmac_release -j $(SIGNOFF_JOBS) --release || status=1; \
	fi; \
	exit $$status

signoff-b0:
	status=0; \
	$(MAKE) b0-eco || status=1; \
	touch $(TAIL)/b0_eco.done; \
	$(MAKE) b0 || status=1; \
	$(MAKE) hold-count-b0 || status=1; \
	sh tests/scan/scan_shift.sh $(B0_RESULTS)/6_final.v || status=1; \
	sh tests/xprop/xprop.sh --rtl $(B0_RTL) || status=1; \
	$(MAKE) views-b0 || status=1; \
	$(wait_grade_route) \
	$(MAKE) --no-print-directory record-b0 || status=1; \
	if [ -n "$(RELEASE)" ]; then \
		signoff run signoff/txmac_b0.toml --out build/signoff/txmac_b0_release -j $(SIGNOFF_JOBS) --release || status=1; \
	fi; \
	exit $$status

final-checks: | $(FLOW_RESULTS)/6_final.odb
	status=0; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_flow_settings.tcl RUN_LOG_NAME_STEM=check_flow_settings_final CHECK_DB=6_final.odb || status=1; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock.tcl RUN_LOG_NAME_STEM=check_clock_final CHECK_DB=6_final.odb CHECK_SPEF=$(FLOW_RESULTS)/6_final.spef || status=1; \
	ODB_FILE=$(FLOW_RESULTS)/6_final.odb openroad -no_init -exit $(CURDIR)/scripts/check_spares.tcl || status=1; \
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_WORK)/reports/asap7/txmac/base SCAN_OUT=$(SCAN_OUT) sh tests/scan/scan_shift.sh $(FLOW_RESULTS)/6_final.v || status=1; \
	sh tests/xprop/xprop.sh $(XPROP_ARGS) || status=1; \
	exit $$status

include flow/views.mk
include eco/b0/b0.mk
include grade/1g25/grade.mk

# the same views of B0, whose flow SDC is A0's, since the final report of
# the B0 variant writes no 6_final.sdc
views-b0:
	$(MAKE) views VIEWS_DIR=$(CURDIR)/build/views_b0 VIEWS_ODB=$(B0_RESULTS)/6_final.odb \
		VIEWS_GDS=$(B0_RESULTS)/6_final.gds VIEWS_FLOW_SDC=$(B0_RESULTS)/6_1_fill.sdc

# B0's final design, with the extraction of its own final report
hold-count-b0: | $(B0_RESULTS)/6_final.gds
	ODB_FILE=$(B0_RESULTS)/6_final.odb HOLD_PARASITICS=$(B0_RESULTS)/6_final.spef $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/count_hold_buffers.tcl RUN_LOG_NAME_STEM=hold_count_b0

views-b0-commit:
	$(MAKE) views-commit VIEWS_DIR=$(CURDIR)/build/views_b0 VIEWS_ODB=$(B0_RESULTS)/6_final.odb \
		VIEWS_GDS=$(B0_RESULTS)/6_final.gds VIEWS_FLOW_SDC=$(B0_RESULTS)/6_1_fill.sdc \
		COMMITTED_VIEWS=$(CURDIR)/flow/views/b0
