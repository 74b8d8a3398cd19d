# ============================================================================
# Makefile -- Polecat-MS implementation flow
# ============================================================================

SYNTH_DIR := build/synth
NETLIST   := $(SYNTH_DIR)/polecat_ms.v
RTL       := $(wildcard rtl/*.sv)

# ----------------------------------------------------------------------------
# OpenROAD-flow-scripts
# ----------------------------------------------------------------------------
# The platform sets DONT_USE_CELLS after the design configuration, so the
# list goes on the command line. DFFHQx4 is left out because it has no scan
# twin.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
THREADS   := 4
ORFS_WORK := $(CURDIR)/$(SYNTH_DIR)/orfs
ORFS       = $(MAKE) -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
               WORK_HOME=$(ORFS_WORK) \
               DONT_USE_CELLS='$(DONT_USE)' \
               NUM_CORES=$(THREADS)

.PHONY: synth clean
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(NETLIST)

$(NETLIST): $(RTL) flow/config.mk flow/synth.tcl flow/synth/report.tcl \
            constraints/func.sdc constraints/common.tcl
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_WORK)/results/asap7/polecat_ms/base/1_2_yosys.v $@
	NETLIST=$@ REPORTS=$(SYNTH_DIR)/reports sta -no_init -exit flow/synth/report.tcl \
	    > $(SYNTH_DIR)/report.log

# ----------------------------------------------------------------------------
# Floorplan, scan swap, power grid and placement
# ----------------------------------------------------------------------------
# Each stage reads the previous database from build/pnr and writes its own.
# OpenROAD runs from the project root, where the SDC finds its includes.
PNR_DIR   := build/pnr
PNR_DEPS  := flow/common.tcl constraints/func.sdc constraints/common.tcl
OPENROAD   = NETLIST=$(NETLIST) openroad -no_init -exit

# Stage script $(1), log $(2)
run_stage = mkdir -p $(PNR_DIR)/logs && \
            $(OPENROAD) flow/$(1).tcl > $(PNR_DIR)/logs/$(2).log 2>&1 || \
            { tail -20 $(PNR_DIR)/logs/$(2).log; exit 1; }

.PHONY: floorplan place check-floorplan

floorplan: $(PNR_DIR)/4_pdn.odb
place: $(PNR_DIR)/6_place.odb

$(PNR_DIR)/2_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(PNR_DEPS)
	$(call run_stage,floorplan,2_floorplan)

$(PNR_DIR)/3_scan.odb: $(PNR_DIR)/2_floorplan.odb flow/scan.tcl
	$(call run_stage,scan,3_scan)

$(PNR_DIR)/4_pdn.odb: $(PNR_DIR)/3_scan.odb flow/pdn.tcl
	$(call run_stage,pdn,4_pdn)

$(PNR_DIR)/6_place.odb: $(PNR_DIR)/4_pdn.odb flow/place.tcl
	$(call run_stage,place,6_place)

check-floorplan: $(PNR_DIR)/6_place.odb
	$(OPENROAD) flow/checks/floorplan_check.tcl

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------
clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR)

# ----------------------------------------------------------------------------
# Scan shift and four-state reset simulations
# ----------------------------------------------------------------------------
# scan-shift reads build/pnr/5_scan.odb and build/pnr/scan_chains.txt, or
# SCAN_NETLIST for a later netlist. four-state reads RTL_DIR, rtl by default.
.PHONY: scan-shift four-state

scan-shift:
	tests/scan_shift/run.sh

four-state:
	tests/four_state/run.sh
