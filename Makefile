# ------------------------------------------------------------------------------
# Makefile                Tours-IPB build, layout and checks
# ------------------------------------------------------------------------------

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
PYTHON    ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
export FLOW_HOME PDK_ROOT

SIGNOFF        = signoff
SIGNOFF_CONFIG = signoff/tours_ipb.toml

.DEFAULT_GOAL := place
.PHONY: place ci signoff checks platform check-stack

# ------------------------------------------------------------------------------
# Platform: M1 to M7 stack derived from the installed kit
# ------------------------------------------------------------------------------
PLATFORM_OUT  = build/platform/asap7_m7
PLATFORM_TECH = $(PLATFORM_OUT)/lef/asap7_tech_1x_m7.lef

platform: $(PLATFORM_TECH)

$(PLATFORM_TECH): setup/derive_platform.tcl
	tclsh setup/derive_platform.tcl $(PLATFORM_OUT)

# The stack check passes on the derived LEF and fails on one with M8
check-stack: $(PLATFORM_TECH)
	tclsh checks/check_stack_lef.tcl $(PLATFORM_TECH)
	! tclsh checks/check_stack_lef.tcl tests/cases/stack_m8.lef > /dev/null

# ------------------------------------------------------------------------------
# Synthesis, equivalence, layout
# ------------------------------------------------------------------------------
include tools/tools.mk
include flow/Makefile.inc
include flow/grid.mk

place: pnr-place

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
PLACED_DEF = $(PNR_RESULTS)/3_5_place_dp.def

ci: check-tools check-stack
	$(SIGNOFF) lock
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/function
	$(MAKE) pnr-place pnr-check
	$(MAKE) equivalence EQUIV_NETLIST=$(PNR_RESULTS)/3_5_place_dp.v EQUIV_STAGES=
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early
