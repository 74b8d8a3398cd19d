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
# Cleaning
# ----------------------------------------------------------------------------
clean:
	rm -rf $(SYNTH_DIR)
