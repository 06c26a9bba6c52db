# ------------------------------------------------------------------------------
# config.mk          Flow settings for tours_ipb on ASAP7 M1 to M7
# ------------------------------------------------------------------------------

FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPOSITORY := $(abspath $(FLOW_DIR)/..)

# ------------------------------------------------------------------------------
# Design and platform
# ------------------------------------------------------------------------------
export DESIGN_NAME      = tours_ipb
export DESIGN_NICKNAME  = tours_ipb
export PLATFORM         = asap7
export PLATFORM_DIR    ?= $(REPOSITORY)/build/platform/asap7_m7

export VERILOG_FILES    = $(sort $(wildcard $(REPOSITORY)/rtl/*.sv))
export SDC_FILE         = $(REPOSITORY)/constraints/func.sdc

# SDC_FILE is unset from the clock tree step on, so the hooks use this name
export FUNC_SDC_FILE    = $(SDC_FILE)

# LVT comes first, so it gives the flops and clock buffers. Repair may move
# cells with slack to RVT, which leaks less, and SLVT stays on paths that need it.
export ASAP7_USE_VT     = LVT RVT SLVT

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
MACRO_NAMES             = fakeram7_64x256 fakeregfile_32x46 fakeram7_256x32

# Liberty copies without internal power, made by the platform set-up
export ADDITIONAL_LEFS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/macros/$(macro).lib)
export GDS_ALLOW_EMPTY  = fake.*

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# The macros have a typical view only, which serves at both corners
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# The platform sets this list with a plain assignment, so it is overridden here.
# Flops without a scan twin stay out, as do the latches; SDFH and ICG stay in.
# Two kinds of cell on the list are placed on purpose. The HB hold cells give
# more delay for their area than buffers and are freed for hold repair alone.
# FILLERxp5 fills the one-site gaps after routing. The layout check allows
# these two and no other cell of the list.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* \
                                 DFFHQx4_* DFFLQx4_* DFFLQN* SDFL* \
                                 DFFASRHQN* ASYNC_DFFH* DHLx* DLLx*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL           = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

export PLACE_DENSITY         = 0.55

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/release_keep_outs.tcl

# ------------------------------------------------------------------------------
# Clock tree and timing repair
# ------------------------------------------------------------------------------
# Port budgets count from the built tree, so timing is repaired in POST_CTS_TCL
# once the SDC has been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# In ps. The flow's hold is an estimate ahead of extraction, so it is repaired
# to 10 ps, and global routing and the ECO round on extracted wires mend the
# few ends that then miss. At 4 ps the step saved about 2,000 cells, but the
# ECO round then met 1,837 misses on extracted wires and sign-off still found
# hold misses of up to 7.9 ps into the data macros (layout of 98487ac).
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/post_grt.tcl
