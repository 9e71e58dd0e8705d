# The grade is A0's flow with B0's function and its own RTL, period and
# outline. Every setting below stays behind this file, so that A0's and
# B0's databases are those of release 1.1.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk
GRADE_DIR := $(TXMAC_ROOT)/grade/1g25
include $(GRADE_DIR)/period.mk

# B0's RTL with the grade's change, made by make grade-rtl
GRADE_RTL ?= $(TXMAC_ROOT)/build/1g25/rtl
export VERILOG_FILES = $(sort $(wildcard $(GRADE_RTL)/*.sv))

# synthesis and constraints at the grade's period
export ABC_CLOCK_PERIOD_IN_PS = $(TXMAC_PERIOD_PS)
export SDC_FILE = $(TXMAC_ROOT)/constraints/txmac_1g25_func.sdc
export TXMAC_SDC = $(SDC_FILE)

# 1.1's outline and pins, with a ceiling on utilization at floorplan
export PRE_FLOORPLAN_TCL = $(GRADE_DIR)/floorplan.tcl
export TXMAC_UTILIZATION_MAX = 50

# The repair stage routes every signal net again from its guides (see
# flow/eco.tcl), since on this outline the router could not place the
# repair's hold buffers among the kept wires.
export TXMAC_ECO_REROUTE = all
