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
.PHONY: place ci signoff checks checks-cases platform check-stack bench-entries FORCE

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stage depends on the stamp of its inputs, which is rewritten only when
# their content changes, so that a checkout or a touch redoes nothing.
STAMP_DIR = build/stamps

define content_stamp
$(STAMP_DIR)/$(1).sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(2) > $$@.new; if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

# ------------------------------------------------------------------------------
# Platform: M1 to M7 stack derived from the installed kit
# ------------------------------------------------------------------------------
PLATFORM_OUT  = build/platform/asap7_m7
PLATFORM_TECH = $(PLATFORM_OUT)/lef/asap7_tech_1x_m7.lef

platform: $(PLATFORM_TECH)

$(eval $(call content_stamp,platform,setup/derive_platform.tcl))

$(PLATFORM_TECH): $(STAMP_DIR)/platform.sha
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
# Testbench at the accepted OPT_ENTRIES sizes
# ------------------------------------------------------------------------------
BENCH_ENTRIES ?= 16 24 32

bench-entries:
	tools/sim_bench_entries.sh --entries "$(BENCH_ENTRIES)" --out build/checks/bench_entries

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
PLACED_DEF = $(PNR_RESULTS)/3_5_place_dp.def

ci: check-tools check-stack
	$(SIGNOFF) lock
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j 8
	$(MAKE) pnr-place pnr-check
	$(MAKE) pnr-placed-netlist
	$(MAKE) equivalence EQUIV_NETLIST=$(PNR_RESULTS)/3_5_place_dp.v EQUIV_STAGES=
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only placement,macros,grid -D stage=results/asap7/tours_ipb/base/3_5_place_dp --out build/signoff/placed

# ------------------------------------------------------------------------------
# Project's own checks on the final layout
# ------------------------------------------------------------------------------
# Each check prints one PASS or FAIL line with its figure. Every check runs,
# and the target fails at the end if any of them failed. The floorplan check
# reads the placed design, since hold cells fill the keep-outs after it. It
# reads the final DEF again without the keep-outs, which holds the cell list
# to the end of the flow.
FINAL_DEF     = build/pnr/6_final.def
FINAL_GDS     = build/pnr/6_final.gds
FINAL_NETLIST = build/pnr/6_final.v
FINAL_SPEF    = build/views/tours_ipb_slow.spef
CHECK_LOG     = build/checks/summary.txt

define run_check
	@echo "== $(1)"; ( $(2) ) 2>&1 | tee build/checks/$(1).log | tail -3; \
	    if [ $${PIPESTATUS[0]} -eq 0 ]; then echo "PASS $(1)" >> $(CHECK_LOG); else echo "FAIL $(1)" >> $(CHECK_LOG); fi
endef

checks:
	mkdir -p build/checks
	rm -f $(CHECK_LOG)
	$(call run_check,floorplan,$(MAKE) -s pnr-check)
	$(call run_check,final_layout,$(PYTHON) checks/check_floorplan.py --def $(FINAL_DEF) --platform $(PNR_PLATFORM))
	$(call run_check,gds_layers,$(KLAYOUT_PYTHON) checks/check_gds_layers.py $(FINAL_GDS))
	$(call run_check,slvt_share,$(PYTHON) checks/check_slvt_share.py $(FINAL_DEF))
	$(call run_check,four_state,$(MAKE) -s sim-four-state && $(MAKE) -s sim-four-state SIM_NETLIST=$(FINAL_NETLIST))
	$(call run_check,scan_shift,$(MAKE) -s sim-scan-shift SIM_NETLIST=$(FINAL_NETLIST))
	$(call run_check,idle_power,$(MAKE) -s sim-activity SIM_NETLIST=$(FINAL_NETLIST) && NETLIST=$(FINAL_NETLIST) SPEF=$(FINAL_SPEF) SDC=constraints/func.sdc IDLE_VCD=build/checks/activity/idle.vcd WORKLOAD_VCD=build/checks/activity/workload.vcd sta -no_init -no_splash -exit checks/idle_power.tcl)
	@cat $(CHECK_LOG); ! grep -q '^FAIL' $(CHECK_LOG)

# ------------------------------------------------------------------------------
# Sign-off: every stage from a clean checkout to GDS, then the command and the
# project's own checks
# ------------------------------------------------------------------------------
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run
SIGNOFF_FLAGS ?=

signoff: pnr-final views
	-$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) checks
