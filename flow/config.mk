TXMAC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TXMAC_FLOW := $(TXMAC_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = txmac

# flops and clock buffers take the first Vt named
export ASAP7_USE_VT = LVT SLVT

# macro views
TXMAC_MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
TXMAC_MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(TXMAC_MACRO_LEF)
export ADDITIONAL_LIBS = $(TXMAC_MACRO_LIB)
export GDS_ALLOW_EMPTY = fakeregfile.*

# timing corners, with the typical-only macro view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TXMAC_MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TXMAC_MACRO_LIB)

# the typical corner, at which sign-off judges clock pin slew, for the
# project's clock report only
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TXMAC_MACRO_LIB)

# The flow times the functional mode with scan_en left free, so that the
# shift paths between scan flops get hold repair as well.
export SDC_FILE = $(TXMAC_ROOT)/constraints/txmac_func.sdc
export TXMAC_SDC = $(SDC_FILE)
export TXMAC_SCAN_EN_FREE = 1

# synthesis
CAL_SLOTS ?= 40
export VERILOG_FILES = $(sort $(wildcard $(TXMAC_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = CAL_SLOTS $(CAL_SLOTS)
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# The stock adder map (FAx1, HAxp5) and the generic ABC pass give slow
# logic on this kit, so adders go through the liberty ABC pass only.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm

# State machines keep their RTL encoding (-nofsm), and the hook keeps three
# registers from being merged, so that the netlist pairs with the RTL
# register by register.
export SYNTH_CANONICALIZE_TCL = $(TXMAC_FLOW)/synth_keep.tcl

# floorplan
ifneq ($(wildcard $(TXMAC_FLOW)/floorplan.tcl),)
export PRE_FLOORPLAN_TCL = $(TXMAC_FLOW)/floorplan.tcl
else
export CORE_UTILIZATION = 48
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 2
endif
export POST_FLOORPLAN_TCL = $(TXMAC_FLOW)/scan_swap.tcl
ifneq ($(wildcard $(TXMAC_FLOW)/pins.tcl),)
export IO_CONSTRAINTS = $(TXMAC_FLOW)/pins.tcl
endif
ifneq ($(wildcard $(TXMAC_FLOW)/macros.tcl),)
export MACRO_PLACEMENT_TCL = $(TXMAC_FLOW)/macros.tcl
endif
ifneq ($(wildcard $(TXMAC_FLOW)/pdn.tcl),)
export PDN_TCL = $(TXMAC_FLOW)/pdn.tcl
endif

# rows stop at the macros' keep-out of 0.5 um, which keeps the rows in each
# macro pin channel wide enough for taps
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5

# routing layers, M8 and M9 for supply only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement: spares are placed after global placement, and the chains are
# stitched by location once they are there
ifneq ($(wildcard $(TXMAC_FLOW)/spares.tcl),)
export POST_GLOBAL_PLACE_TCL = $(TXMAC_FLOW)/spares.tcl
endif
export PRE_RESIZE_TCL = $(TXMAC_FLOW)/scan_stitch.tcl

# clock tree: port budgets follow the tree, so the constraints are read
# again once it is built, and timing is repaired after that
# trunk and tree roots before the tree builder, macro clock pins and
# latency balance after it
export PRE_CTS_TCL = $(TXMAC_FLOW)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TXMAC_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# Clock gates cloned for each group of their registers and clocked from
# the region trees (1, release 1.1), or one gated tree for each gate (0,
# release 1.0, which builds 1.0's tree database again). On the routed
# trial R9 leaf gates left 4,411 hold buffers in the final design against
# 1.0's 9,699, and its partial sign-off run S23 read 64,743 placed cells
# against 69,885 and 70.64 mW against 72.39 mW (estimates). Release 1.0 is
# built from its own commit, or here with TXMAC_LEAF_GATES=0.
export TXMAC_LEAF_GATES ?= 1

# With leaf gates, the gates whose registers idle through the workload stay
# whole at the top of their subtree: the calendar pages, which change only
# when the ring programs them, and the statistics unit's four gates, which
# pass 6% of the clock's edges on the workload. On 1.0's placement the workload power
# estimate of the tree stage (scripts/power_estimate.tcl) gave 42.68 mW
# without the macros with only the pages kept (C20) and 41.94 mW with the
# statistics gates kept too (C21), against 43.23 mW for 1.0's tree, for
# 211 more hold buffers after the tree (3,770 against 3,559).
export TXMAC_LEAF_GATES_KEEP ?= u_calendar.u_page*_gate.u_icg u_stats.u_*_gate.u_icg

# global route
export PRE_GLOBAL_ROUTE_TCL = $(TXMAC_FLOW)/pre_grt.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(TXMAC_FLOW)/final_rc.tcl
