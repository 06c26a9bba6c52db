# ------------------------------------------------------------------------------
# Makefile                Tours-IPB build, layout and checks
# ------------------------------------------------------------------------------

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
PYTHON    ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
export FLOW_HOME PDK_ROOT

SIGNOFF            = signoff
SIGNOFF_CONFIG     = signoff/tours_ipb.toml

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
# Model check of the line protocol, outside CI
# ------------------------------------------------------------------------------
# Each model must finish within five minutes with no error. A case in
# tests/cases/model_*.patch drops one rule from a model, which must then
# report an error. Runs are serial, since each verifier takes the threads.
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300
MODEL_DIR      = build/model
MODELS         = ipb_messages ipb_tag_pipeline
MODEL_CASES    = $(basename $(notdir $(wildcard tests/cases/model_*.patch)))

.PHONY: model model-cases
.NOTPARALLEL: model model-cases

model: $(MODELS:%=model-run-%)

model-cases: $(MODEL_CASES:%=model-case-%)
	@test -n "$(MODEL_CASES)" || { echo "FAIL model-cases: no case found"; exit 1; }

# run_model: name, source, expected result (pass or error)
define run_model
	@command -v $(RUMUR) > /dev/null || { echo "FAIL $(1): $(RUMUR) not found"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_DIR)/$(1).c $(2) > $(MODEL_DIR)/$(1).gen.log 2>&1 \
	    || { cat $(MODEL_DIR)/$(1).gen.log; echo "FAIL $(1): rumur"; exit 1; }
	@$(MODEL_CC) -O2 -mcx16 -std=c11 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread \
	    || { echo "FAIL $(1): compile"; exit 1; }
	@status=0; timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	    summary=$$(grep -E 'rules fired in' $(MODEL_DIR)/$(1).log | tr -s ' \t' ' '); \
	    found=$$(grep -A2 'error trace for the error' $(MODEL_DIR)/$(1).log | tail -n 1 | tr -s ' \t' ' '); \
	    if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$(1).log; then result=pass; \
	    elif [ $$status -eq 1 ] && [ -n "$$found" ]; then result=error; \
	    else result=broken; fi; \
	    if [ $$result = $(3) ]; then echo "PASS $(1):$${found:+$$found,}$$summary"; \
	    else echo "FAIL $(1): exit $$status, expected $(3), got $$result:$${found:+$$found,}$$summary (see $(MODEL_DIR)/$(1).log)"; exit 1; fi
endef

model-run-%: FORCE
	$(call run_model,$*,model/murphi/$*.m,pass)

model-case-%: FORCE
	@mkdir -p $(MODEL_DIR)/cases
	@patch --quiet -p1 --output=$$(realpath $(MODEL_DIR))/cases/$*.m < tests/cases/$*.patch
	$(call run_model,$*,$(MODEL_DIR)/cases/$*.m,error)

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
	$(call run_check,pin_table,$(MAKE) -s pin-table-case)
	$(call run_check,cell_classes,$(MAKE) -s cell-classes-case && $(PYTHON) checks/cell_classes.py $(FINAL_NETLIST) --macro-ends --max-hold-cells $(MAX_HOLD_CELLS) --max-cells $(MAX_CELLS))
	$(call run_check,slvt_share,$(PYTHON) checks/check_slvt_share.py $(FINAL_DEF))
	$(call run_check,four_state,$(MAKE) -s sim-four-state && $(MAKE) -s sim-four-state SIM_NETLIST=$(FINAL_NETLIST))
	$(call run_check,scan_shift,$(MAKE) -s sim-scan-shift SIM_NETLIST=$(FINAL_NETLIST))
	$(call run_check,bench_probes,$(MAKE) -s sim-bench-probes)
	$(call run_check,equivalence,$(MAKE) -s routed-equivalence ROUTED_NETLIST=$(FINAL_NETLIST))
	$(call run_check,capture_equivalence,$(MAKE) -s capture-equivalence capture-equivalence-bad CAPTURE_NETLIST=$(FINAL_NETLIST))
	$(call run_check,idle_power,$(MAKE) -s sim-activity SIM_NETLIST=$(FINAL_NETLIST) && NETLIST=$(FINAL_NETLIST) SPEF=$(FINAL_SPEF) SDC=constraints/func.sdc IDLE_VCD=build/checks/activity/idle.vcd WORKLOAD_VCD=build/checks/activity/workload.vcd sta -no_init -no_splash -exit checks/idle_power.tcl)
	@cat $(CHECK_LOG); ! grep -q '^FAIL' $(CHECK_LOG)

# ------------------------------------------------------------------------------
# Cells by class
# ------------------------------------------------------------------------------
# Hold cells, and standard cells without spare, fill, tap and decap cells, of
# the routed block. The case holds five hold cells and fourteen cells and
# must fail bounds of four and thirteen.
MAX_HOLD_CELLS = 2400
MAX_CELLS      = 54600

.PHONY: cell-classes-case power-classes
cell-classes-case:
	! $(PYTHON) checks/cell_classes.py tests/cases/cell_classes/hold_heavy.v --max-hold-cells 4 --max-cells 13 > build/checks/cell_classes_case.txt
	grep -qx 'FAIL hold cells 5 (at most 4)' build/checks/cell_classes_case.txt
	grep -qx 'FAIL standard cells in the block 14 (at most 13)' build/checks/cell_classes_case.txt

# Workload power by class from sign-off's power report of the final layout,
# and the cases of a file that lists an unknown instance and of a sum that
# misses sign-off's total
POWER_SIGNOFF ?= build/signoff/tours_ipb

power-classes:
	! $(PYTHON) checks/power_classes.py tests/cases/power_classes/unclassed tests/cases/cell_classes/hold_heavy.v --flop-power tests/cases/power_classes/flop_power.tsv > /dev/null 2>&1
	! $(PYTHON) checks/power_classes.py tests/cases/power_classes/sum_off tests/cases/cell_classes/hold_heavy.v --flop-power tests/cases/power_classes/flop_power.tsv > /dev/null 2>&1
	$(PYTHON) checks/power_classes.py $(POWER_SIGNOFF) $(FINAL_NETLIST) --work build/checks/power_classes --gates 10 --csv build/checks/power_classes.csv

# ------------------------------------------------------------------------------
# Pins held to release 1.2
# ------------------------------------------------------------------------------
# The final layout keeps release 1.2's outline, pins and pin order. The case
# moves one pin and swaps two on a copy of the final DEF, and the compare must
# then fail on exactly those pins.
PIN_TABLE     = signoff/release_1_2_pins.txt
PIN_TABLE_DEF ?= $(FINAL_DEF)
PIN_CASE_DEF  ?= build/checks/pin_table/move_and_swap.def

.PHONY: pin-table pin-table-case

pin-table:
	$(PYTHON) checks/pin_table.py compare --table $(PIN_TABLE) --def $(PIN_TABLE_DEF)

pin-table-case: pin-table
	@mkdir -p $(dir $(PIN_CASE_DEF))
	sed -f tests/cases/pin_table/move_and_swap.sed $(PIN_TABLE_DEF) > $(PIN_CASE_DEF)
	! $(PYTHON) checks/pin_table.py compare --table $(PIN_TABLE) --def $(PIN_CASE_DEF) > $(PIN_CASE_DEF:.def=.log)
	grep -q '^FAIL  pin positions, layers and shapes: 3 differences' $(PIN_CASE_DEF:.def=.log)
	grep -q '^FAIL  pin order south: 2 differences' $(PIN_CASE_DEF:.def=.log)
	grep -c '^PASS' $(PIN_CASE_DEF:.def=.log) | grep -qx 5
	@cat $(PIN_CASE_DEF:.def=.log)

# ------------------------------------------------------------------------------
# Sign-off: every stage from a clean checkout to GDS, then the command and the
# project's own checks
# ------------------------------------------------------------------------------
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run. The own
# checks run beside the command, whatever it gives, and the target fails if
# either failed.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 8

signoff: pnr-final views
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff_release.log 2>&1 & release=$$!; \
	$(MAKE) checks > build/checks_release.log 2>&1 || status=1; \
	wait $$release || status=1; \
	$(MAKE) power-classes > build/power_classes.log 2>&1 || status=1; \
	tail -n 3 build/signoff_release.log; \
	tail -n 20 build/checks_release.log; \
	tail -n 40 build/power_classes.log; \
	exit $$status
