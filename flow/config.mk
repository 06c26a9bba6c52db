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

# At 0.55 the tag array's victim choice (per-line flops and OA331 and AO32
# gates) packed so densely north-west of the first data macro that global
# routing overflowed one or two gcell edges there on every trial of the RTL
# with training turns
export PLACE_DENSITY         = 0.52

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

# In ps. Hold is repaired to no margin at the clock tree step, and global
# routing and the ECO round mend the ends that miss on their own wires. The
# macro inputs alone keep MACRO_HOLD_MARGIN more on the placement's wires,
# because sign-off reads hold into them worse than the flow does there (run
# record "Area and Power Recovery"). The ECO round reads parasitics extracted
# as sign-off extracts them, and aims every end ECO_HOLD_AIM past zero.
# Hold repair at the clock tree step keeps HOLD_SETUP_MARGIN of setup slack,
# so that hold cells on a shared port net cannot eat a port path's setup. The
# ECO round's hold repair may take setup to zero, since hold must be met
# there, and its setup repair, before and after, aims at HOLD_SETUP_MARGIN on
# parasitics that equal sign-off's, above release 1.2's +31.9 ps. Setup
# repair on the placement's and global routes' wires aims at 0: with an aim
# of 25 ps there, global routing resized 18,856 cells, 3,465 of them up, on a
# trial of the RTL of release 1.3.
export HOLD_SLACK_MARGIN      = 0
export MACRO_HOLD_MARGIN      = 6
export ECO_HOLD_AIM           = 2
export SETUP_SLACK_MARGIN     = 0
export HOLD_SETUP_MARGIN      = 35

# The ECO round raises the threshold of SLVT and LVT cells whose paths keep
# VT_RECOVERY_SLACK of setup slack (ps), and keeps VT_RECOVERY_FLOOR on every
# path. A floor of 25 ps left sign-off's setup at +18.4 ps on a trial, so the
# floor keeps 10 ps more than the ECO round's setup aim.
export VT_RECOVERY_SLACK      = 60
export VT_RECOVERY_FLOOR      = 45

# The power round gives a buffer or inverter whose pins keep
# SIZE_RECOVERY_SLACK of setup slack (ps) a smaller size while every path
# through it and through the cells it drives keeps SIZE_RECOVERY_FLOOR, and
# the slew at its loads stays within SIZE_RECOVERY_SLEW at SS. It reads
# parasitics extracted as sign-off extracts them, and keeps the floor of
# threshold recovery. With a slew limit of 250 ps, a BUFx5 made a BUFx2 drove
# 35 loads at 220 ps, and once its net was routed again the path through it
# had lost 10 ps, and sign-off's setup was +35.3 ps on that trial layout (run
# record "Lookup Training with Several Candidates").
export SIZE_RECOVERY_SLACK    = 45
export SIZE_RECOVERY_FLOOR    = 45
export SIZE_RECOVERY_SLEW     = 150

# The hold round reads parasitics extracted as sign-off extracts them, and
# raises the threshold of SLVT and LVT cells whose pins keep VT_FINAL_SLACK
# of setup slack while every path through them and through the cells they
# drive keeps VT_FINAL_FLOOR, above release 1.2's +31.9 ps.
export VT_FINAL_SLACK         = 45
export VT_FINAL_FLOOR         = 40

# The ECO round delays a clock leaf whose port registers it finds more than
# ECO_PORT_EARLY (ps) ahead of the registers' mean at SS, inside the
# specification's 30 ps for the port registers.
export ECO_PORT_EARLY         = 25

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/post_grt.tcl
