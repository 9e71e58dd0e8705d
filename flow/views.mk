# hand-off views of the routed block
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_FLOW_SDC ?= $(FLOW_RESULTS)/6_final.sdc
VIEWS_THREADS ?= 4

# placement gives early views of a database before routing, with wires
# estimated from placement
VIEWS_PARASITICS ?= extracted

# the prefix of the mode SDC files: txmac_ for A0 and B0, txmac_1g25_ for
# the grade. It is set here, above the rules, since make expands a rule's
# prerequisites where it reads the rule.
VIEWS_SDC_PREFIX ?= txmac_

# The logs are named after the views' folder (views_ for A0, views_b0_ for
# B0), so that A0's and B0's views, written side by side into the same log
# folder, keep their own logs.
VIEWS_LOG_PREFIX ?= $(notdir $(VIEWS_DIR))_

views_run = $(ORFS) run NUM_CORES=$(VIEWS_THREADS) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=$(VIEWS_LOG_PREFIX)$(2) \
	VIEWS_STEP='$(1)' VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(abspath $(VIEWS_DIR))

.PHONY: views
views: $(addprefix $(VIEWS_DIR)/txmac, .gds .lef .v _pg.v _slow.lib _slow.spef _fast.lib _fast.spef \
	_func.sdc _shift.sdc _flow.sdc)

$(VIEWS_DIR)/txmac.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/txmac.lef: $(VIEWS_ODB) flow/views.tcl
	$(call views_run,abstract,abstract)

$(VIEWS_DIR)/txmac.v $(VIEWS_DIR)/txmac_pg.v &: $(VIEWS_ODB) flow/views.tcl
	$(call views_run,netlist,netlist)

# one session for each corner, which extracts its SPEF and writes the
# Liberty model from it
$(VIEWS_DIR)/txmac_%.lib $(VIEWS_DIR)/txmac_%.spef: $(VIEWS_ODB) flow/views.tcl constraints/$(VIEWS_SDC_PREFIX)func.sdc
	$(call views_run,timing $*,$*)

# the constraints of both modes as written, and the flow's own
$(VIEWS_DIR)/txmac_%.sdc: constraints/$(VIEWS_SDC_PREFIX)%.sdc
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/txmac_flow.sdc: $(VIEWS_FLOW_SDC)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# the routed database, with its GDS and SDC
$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.sdc &:
	$(MAKE) final

# The abstract and the timing models of each revision are committed, and
# sign-off holds them equal to what this file rebuilds.
COMMITTED_VIEWS ?= $(CURDIR)/flow/views/a0

.PHONY: views-commit
views-commit: $(addprefix $(VIEWS_DIR)/txmac, .lef _slow.lib _fast.lib)
	mkdir -p $(COMMITTED_VIEWS)
	cp $^ $(COMMITTED_VIEWS)/

# The rules above resolved for A0's and the grade's prefix, with the flow
# stood in (tests/views/views_rules.sh)
.PHONY: views-rule-check
views-rule-check:
	sh tests/views/views_rules.sh
