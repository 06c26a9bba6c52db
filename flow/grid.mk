# ------------------------------------------------------------------------------
# grid.mk            Early IR drop and sign-off feed points
# ------------------------------------------------------------------------------

GRID_WORK     = $(abspath build/grid)
GRID_RESULTS  = $(GRID_WORK)/results/asap7/tours_ipb/base
GRID_LOGS     = $(GRID_WORK)/logs/asap7/tours_ipb/base
GRID_CORES   ?= 3

# Standard-cell power for the analysis, in mW
GRID_CELL_MW ?= 15

# The feed points come from the rebuilt grid until the routed DEF is given here
GRID_SOURCES_DATABASE ?= $(GRID_WORK)/grid.odb

GRID_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(GRID_WORK) PLATFORM_DIR=$(PNR_PLATFORM) \
            OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(GRID_CORES)

.PHONY: grid-ir grid-sources

# ------------------------------------------------------------------------------
# Edge-fed IR drop
# ------------------------------------------------------------------------------
# The analysis rebuilds the grid on a copy of the placed database, so it needs
# a placed layout (make place) and never writes into the layout's own folder.
# A trial grid is judged with make grid-ir PDN_TCL=FILE.
$(GRID_RESULTS)/3_place.odb: $(PNR_RESULTS)/3_place.odb
	mkdir -p $(GRID_RESULTS)
	cp $< $@
	cp $(PNR_RESULTS)/3_place.sdc $(GRID_RESULTS)/3_place.sdc

grid-ir: $(GRID_RESULTS)/3_place.odb
	$(GRID_MAKE) run RUN_SCRIPT=$(abspath flow/grid_ir.tcl) RUN_LOG_NAME_STEM=grid_ir \
	    GRID_DIR=$(GRID_WORK) GRID_CELL_MW=$(GRID_CELL_MW) > /dev/null \
	    || { tail -20 $(GRID_LOGS)/grid_ir.log; exit 1; }
	cat $(GRID_WORK)/ir_drop.txt

# ------------------------------------------------------------------------------
# Feed points for the sign-off configuration
# ------------------------------------------------------------------------------
grid-sources:
	$(GRID_MAKE) run RUN_SCRIPT=$(abspath flow/power_sources.tcl) RUN_LOG_NAME_STEM=power_sources \
	    SOURCES_DATABASE=$(abspath $(GRID_SOURCES_DATABASE)) > /dev/null \
	    || { tail -20 $(GRID_LOGS)/power_sources.log; exit 1; }
	grep -E '^(sources\.|    \["M7"|\]$$)' $(GRID_LOGS)/power_sources.log > $(GRID_WORK)/power_sources.toml
