# ------------------------------------------------------------------------------
# tools.mk                tool names, synthesis and equivalence targets
# ------------------------------------------------------------------------------

# Executables
GATESYN      ?= gatesyn
EQCHECK      ?= eqcheck
POPPY        ?= poppy
TCLSH        ?= tclsh
OPENROAD_EXE ?= $(shell command -v laypnr)
export GATESYN EQCHECK POPPY OPENROAD_EXE

PLATFORM_OUT  ?= build/platform/asap7_m7
SYNTH_DIR     ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/tours_ipb.synth.v
SYNTH_THREADS ?= 4

# OPT_ENTRIES for a size trial. Empty keeps the RTL default, and a value is
# given to the equivalence reference too.
SYNTH_OPT_ENTRIES ?=
export SYNTH_OPT_ENTRIES

.PHONY: synth equivalence check-tools

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth: $(SYNTH_NETLIST)

$(eval $(call content_stamp,synth,tools/synth.tcl constraints/func.sdc $(sort $(wildcard rtl/*.sv))))

# The trial value is a stamp of its own, so that a change of it redoes synthesis
$(STAMP_DIR)/synth_parameters.txt: FORCE
	@mkdir -p $(STAMP_DIR)
	@echo "OPT_ENTRIES=$(SYNTH_OPT_ENTRIES)" > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha $(STAMP_DIR)/synth_parameters.txt $(PLATFORM_OUT)/lef/asap7_tech_1x_m7.lef
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl $(PLATFORM_OUT) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|ERROR|Note: \[FLOW-04[0-6]\])' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/reports/classes.txt

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# Another netlist: make equivalence EQUIV_NETLIST=FILE EQUIV_STAGES=
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES  ?= $(SYNTH_DIR)/stages
EQUIV_WORK    ?= $(SYNTH_DIR)/eqcheck

equivalence: $(EQUIV_NETLIST)
	$(TCLSH) tools/eqcheck.tcl $(EQUIV_NETLIST) "$(EQUIV_STAGES)" $(EQUIV_WORK)

# ------------------------------------------------------------------------------
# Equivalence in scan capture
# ------------------------------------------------------------------------------
# The layout's repair reads scan_mode as 0, so the routed netlist is proved
# again with scan_mode 1 and scan_en 0, in the two steps of
# routed-equivalence.
CAPTURE_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
CAPTURE_STAGES        ?= $(SYNTH_DIR)/stages
CAPTURE_NETLIST       ?= build/pnr/6_final.v
CAPTURE_RTL_DIR       ?= rtl
CAPTURE_WORK          ?= build/capture_equivalence
CAPTURE_BAD_CASE       = tests/cases/capture_gate_test_low.sed

.PHONY: capture-equivalence capture-equivalence-bad

capture-equivalence: $(CAPTURE_SYNTH_NETLIST) $(CAPTURE_NETLIST)
	EQCHECK_MODE=capture EQUIV_RTL_DIR=$(CAPTURE_RTL_DIR) $(TCLSH) tools/eqcheck.tcl \
	    $(CAPTURE_SYNTH_NETLIST) $(CAPTURE_STAGES) $(CAPTURE_WORK)/synth
	EQCHECK_MODE=capture $(TCLSH) tools/eqcheck_netlists.tcl \
	    $(CAPTURE_SYNTH_NETLIST) $(CAPTURE_NETLIST) $(CAPTURE_WORK)/layout

# A copy of the routed netlist with the tag hit gate's test enable tied low
# must pass in functional mode and end as not equal in capture, at that gate.
# No answer (exit 2) fails the target like a pass would.
CAPTURE_BAD_WORK = $(CAPTURE_WORK)/bad

capture-equivalence-bad: $(CAPTURE_SYNTH_NETLIST) $(CAPTURE_NETLIST)
	mkdir -p $(CAPTURE_BAD_WORK)
	sed -f $(CAPTURE_BAD_CASE) $(CAPTURE_NETLIST) > $(CAPTURE_BAD_WORK)/6_final.v
	test "$$(diff $(CAPTURE_NETLIST) $(CAPTURE_BAD_WORK)/6_final.v | grep -c '^>')" -eq 1
	EQCHECK_MODE=functional $(TCLSH) tools/eqcheck_netlists.tcl \
	    $(CAPTURE_SYNTH_NETLIST) $(CAPTURE_BAD_WORK)/6_final.v $(CAPTURE_BAD_WORK)/functional
	status=0; EQCHECK_MODE=capture $(TCLSH) tools/eqcheck_netlists.tcl \
	    $(CAPTURE_SYNTH_NETLIST) $(CAPTURE_BAD_WORK)/6_final.v $(CAPTURE_BAD_WORK)/capture || status=$$?; \
	if [ $$status -ne 1 ]; then echo "capture proof of the bad netlist ended with exit $$status, not 1" >&2; exit 1; fi
	grep -q 'Found difference for PO: u_core.u_tag.u_hit_gate.u_icg:' $(CAPTURE_BAD_WORK)/capture/eqcheck.log

# ------------------------------------------------------------------------------
# Installed tools
# ------------------------------------------------------------------------------
check-tools:
	@status=0; for tool in $(GATESYN) $(EQCHECK) $(POPPY) laypnr; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool" >&2; status=1; }; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Simulation runs of the project's own checks
# ------------------------------------------------------------------------------
# SIM_NETLIST empty runs the RTL where the script allows it
SIM_NETLIST ?=
SIM_OUT     ?= build/checks

.PHONY: sim-four-state sim-scan-shift sim-activity sim-bench-probes
sim-four-state:
	tools/sim_four_state.sh $(if $(SIM_NETLIST),--netlist $(SIM_NETLIST)) --out $(SIM_OUT)/four_state$(if $(SIM_NETLIST),_netlist)

sim-scan-shift:
	tools/sim_scan_shift.sh --netlist $(SIM_NETLIST) --out $(SIM_OUT)/scan_shift

sim-activity:
	tools/sim_activity.sh --netlist $(SIM_NETLIST) --out $(SIM_OUT)/activity

sim-bench-probes:
	tools/sim_bench_probes.sh --out $(SIM_OUT)/bench_probes

# ------------------------------------------------------------------------------
# Layout hooks
# ------------------------------------------------------------------------------
# Sourced by the layout's repair steps ahead of their hold repair
export REPAIR_HOLD_TCL = $(abspath tools/repair_hold.tcl)

# ------------------------------------------------------------------------------
# Equivalence of the routed netlist
# ------------------------------------------------------------------------------
# Two proofs: the synthesis netlist against the RTL, and the routed netlist
# against that synthesis register by register. Each holds scan_en and
# scan_mode at 0, since the layout's repair reads scan_mode as 0. A proof of
# the routed netlist straight against the RTL gave no answer within 1,500 s.
ROUTED_NETLIST ?= build/pnr/6_final.v
ROUTED_WORK    ?= build/routed_equivalence

.PHONY: routed-equivalence

routed-equivalence: $(SYNTH_NETLIST) $(ROUTED_NETLIST)
	EQCHECK_SCAN_MODE_LOW=1 $(TCLSH) tools/eqcheck.tcl $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(ROUTED_WORK)/synth
	$(TCLSH) tools/eqcheck_netlists.tcl $(SYNTH_NETLIST) $(ROUTED_NETLIST) $(ROUTED_WORK)/layout

# ------------------------------------------------------------------------------
# Proofs of mutant survivors
# ------------------------------------------------------------------------------
# Each listed mutant, a patch of a copy of the RTL, is synthesized and proved
# equal to the RTL with scan_en and scan_mode low, and only exit 0 passes. The
# visible mutant must end as not equal, so that a broken proof cannot pass.
MUTANT_PROOFS  ?= tests/cases/mutant_0_unused_ways.patch tests/cases/mutant_11_index_gate_test.patch
MUTANT_VISIBLE  = tests/cases/mutant_visible_unused_ways.patch
MUTANT_OUT     ?= build/mutants

.PHONY: mutant-proofs
mutant-proofs: $(PLATFORM_OUT)/lef/asap7_tech_1x_m7.lef
	tools/prove_mutants.sh --out $(MUTANT_OUT) $(MUTANT_PROOFS)
	tools/prove_mutants.sh --out $(MUTANT_OUT)/visible --expect 1 $(MUTANT_VISIBLE)
