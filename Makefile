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
ECO_SIGNOFF_CONFIG = signoff/tours_ipb_eco.toml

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
# The functional ECO's patched copy of the RTL, testbench and model
ECO_SRC     = build/eco/src
ECO_PATCHES = eco/filter_turns_rtl.patch $(wildcard eco/filter_turns_tb.patch)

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
	$(MAKE) eco-src
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/eco_function -j 8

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
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run. The release
# and then its ECO are built, both configurations are signed off side by side
# with SIGNOFF_JOBS each, each configuration's own checks run whatever its
# sign-off gave, and the target fails if any of them failed.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 4

signoff: pnr-final views eco-layout eco-views eco-synth eco-picture
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff_release.log 2>&1 & release=$$!; \
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff_eco.log 2>&1 & eco=$$!; \
	wait $$release || status=1; \
	wait $$eco || status=1; \
	tail -n 3 build/signoff_release.log build/signoff_eco.log; \
	$(MAKE) checks || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Functional ECO: training turns of the filter
# ------------------------------------------------------------------------------
# The released RTL, testbench and model stay as they are. The ECO's copy is
# built in ECO_SRC by applying the patches of eco/ in order, and
# eco/design.json names that copy.
.PHONY: eco-src

$(eval $(call content_stamp,eco_src,$(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/cells/*.sv model/*.sv)))

eco-src: $(ECO_SRC)/.applied

$(ECO_SRC)/.applied: $(STAMP_DIR)/eco_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch --quiet -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# Layout: the released final database, with the new logic placed, repaired
# and routed by flow/eco_filter.tcl, then the flow's final stage and GDS
ECO_PNR_WORK = $(abspath build/eco/pnr)
ECO_RESULTS  = $(ECO_PNR_WORK)/results/asap7/tours_ipb/base
ECO_FILL_ODB = $(ECO_RESULTS)/6_1_fill.odb
ECO_GDS      = $(ECO_RESULTS)/6_final.gds
ECO_PNR_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(ECO_PNR_WORK) PLATFORM_DIR=$(PNR_PLATFORM) \
               OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES)
ECO_PICTURE  = $(ECO_PNR_WORK)/tours_ipb_eco.png

.PHONY: eco-layout eco-views eco-picture eco-checks

eco-layout: $(ECO_GDS)

$(eval $(call content_stamp,eco_layout,flow/eco_filter.tcl $(REPAIR_HOLD_TCL)))

$(ECO_FILL_ODB): $(PNR_FINAL_GDS) $(STAMP_DIR)/eco_layout.sha
	rm -rf $(ECO_PNR_WORK)
	mkdir -p $(ECO_RESULTS)
	cp $(PNR_RESULTS)/6_final.odb $(ECO_RESULTS)/release.odb
	cp $(PNR_RESULTS)/6_final.sdc $(ECO_RESULTS)/release.sdc
	cp $(PNR_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_PNR_MAKE) run RUN_SCRIPT=$(abspath flow/eco_filter.tcl) RUN_LOG_NAME_STEM=6_0_eco_filter

$(ECO_GDS): $(ECO_FILL_ODB)
	$(ECO_PNR_MAKE) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	for kind in def gds v; do ln -sf results/asap7/tours_ipb/base/6_final.$$kind $(ECO_PNR_WORK)/6_final.$$kind; done
	$(KLAYOUT_PYTHON) checks/check_gds_layers.py $@

# The ECO's cells in red on the routed block
eco-picture: $(ECO_GDS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_PNG=$(ECO_PICTURE) \
	    PICTURE_MARK=$(ECO_PNR_WORK)/reports/asap7/tours_ipb/base/eco_filter_cells.txt \
	    $(ECO_PNR_MAKE) run OPENROAD_EXE=$(shell command -v $(PICTURE_EXE)) RUN_SCRIPT=$(abspath flow/picture.tcl)

# Hand-off views of the ECO, by the release's rules on the ECO's database
# The release's rules take the ECO's fill database as the final stage's input,
# which is not remade there.
eco-views: $(ECO_GDS)
	$(MAKE) views PNR_WORK=$(ECO_PNR_WORK) VIEW_DIR=build/eco/views PNR_ECO_ODB=$(ECO_FILL_ODB) -o $(ECO_FILL_ODB)

# The project's own checks on the ECO's layout
ECO_CHECK_LOG = build/eco/checks/summary.txt

define run_eco_check
	@echo "== $(1)"; ( $(2) ) 2>&1 | tee build/eco/checks/$(1).log | tail -3; \
	    if [ $${PIPESTATUS[0]} -eq 0 ]; then echo "PASS $(1)" >> $(ECO_CHECK_LOG); else echo "FAIL $(1)" >> $(ECO_CHECK_LOG); fi
endef

eco-checks:
	mkdir -p build/eco/checks
	rm -f $(ECO_CHECK_LOG)
	$(call run_eco_check,final_layout,$(PYTHON) checks/check_floorplan.py --def $(ECO_PNR_WORK)/6_final.def --platform $(PNR_PLATFORM))
	$(call run_eco_check,gds_layers,$(KLAYOUT_PYTHON) checks/check_gds_layers.py $(ECO_GDS))
	$(call run_eco_check,slvt_share,$(PYTHON) checks/check_slvt_share.py $(ECO_PNR_WORK)/6_final.def)
	$(call run_eco_check,four_state,$(MAKE) -s sim-four-state SIM_NETLIST=$(ECO_PNR_WORK)/6_final.v SIM_OUT=build/eco/checks)
	$(call run_eco_check,scan_shift,$(MAKE) -s sim-scan-shift SIM_NETLIST=$(ECO_PNR_WORK)/6_final.v SIM_OUT=build/eco/checks)
	$(call run_eco_check,idle_power,$(MAKE) -s sim-activity SIM_NETLIST=$(ECO_PNR_WORK)/6_final.v SIM_OUT=build/eco/checks && NETLIST=$(ECO_PNR_WORK)/6_final.v SPEF=build/eco/views/tours_ipb_slow.spef SDC=constraints/func.sdc IDLE_VCD=build/eco/checks/activity/idle.vcd WORKLOAD_VCD=build/eco/checks/activity/workload.vcd sta -no_init -no_splash -exit checks/idle_power.tcl)
	$(call run_eco_check,bench_probes,$(MAKE) -s eco-bench-probes)
	$(call run_eco_check,equivalence,$(MAKE) -s eco-equivalence)
	@cat $(ECO_CHECK_LOG); ! grep -q '^FAIL' $(ECO_CHECK_LOG)
