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
# Floorplan to GDS
# ----------------------------------------------------------------------------
# Each stage reads the previous database from build/pnr and writes its own.
# OpenROAD runs from the project root, where the SDC finds its includes.
PNR_DIR   := build/pnr
PNR_DEPS  := flow/common.tcl constraints/func.sdc constraints/common.tcl
OPENROAD   = env NETLIST=$(NETLIST) openroad -no_init -exit

# Stage script $(1), log $(2), timed
run_stage = mkdir -p $(PNR_DIR)/logs && \
            /usr/bin/time -f "$(2) %e s, %M kB" -o $(PNR_DIR)/logs/$(2).time \
            $(OPENROAD) flow/$(1).tcl > $(PNR_DIR)/logs/$(2).log 2>&1 || \
            { tail -20 $(PNR_DIR)/logs/$(2).log; exit 1; }

.PHONY: floorplan gplace place drop cts groute route eco trim hold finish gds check-floorplan

floorplan: $(PNR_DIR)/4_pdn.odb
gplace:    $(PNR_DIR)/5_gplace.odb
place:     $(PNR_DIR)/6_place.odb
cts:       $(PNR_DIR)/7_cts.odb
groute:    $(PNR_DIR)/8_groute.odb
route:     $(PNR_DIR)/9_route.odb
eco:       $(PNR_DIR)/10_eco.odb
trim:      $(PNR_DIR)/10_2_trim.odb
hold:      $(PNR_DIR)/hold/10_eco.odb
finish:    $(PNR_DIR)/final.odb

$(PNR_DIR)/2_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(PNR_DEPS)
	$(call run_stage,floorplan,2_floorplan)

$(PNR_DIR)/3_scan.odb: $(PNR_DIR)/2_floorplan.odb flow/scan.tcl
	$(call run_stage,scan,3_scan)

$(PNR_DIR)/4_pdn.odb: $(PNR_DIR)/3_scan.odb flow/pdn.tcl
	$(call run_stage,pdn,4_pdn)

$(PNR_DIR)/5_gplace.odb: $(PNR_DIR)/4_pdn.odb flow/global_place.tcl
	$(call run_stage,global_place,5_gplace)

$(PNR_DIR)/5_scan.odb: $(PNR_DIR)/5_gplace.odb flow/scan_stitch.tcl
	$(call run_stage,scan_stitch,5_scan)

$(PNR_DIR)/6_place.odb: $(PNR_DIR)/5_scan.odb flow/place.tcl flow/spare_cells.tcl
	$(call run_stage,place,6_place)

$(PNR_DIR)/7_1_tree.odb: $(PNR_DIR)/6_place.odb flow/cts.tcl flow/port_clock.tcl
	$(call run_stage,cts,7_1_tree)

$(PNR_DIR)/7_cts.odb: $(PNR_DIR)/7_1_tree.odb flow/cts_repair.tcl
	$(call run_stage,cts_repair,7_cts)

$(PNR_DIR)/8_groute.odb: $(PNR_DIR)/7_cts.odb flow/global_route.tcl flow/route_layers.tcl
	$(call run_stage,global_route,8_groute)

$(PNR_DIR)/9_route.odb: $(PNR_DIR)/8_groute.odb flow/route.tcl
	$(call run_stage,route,9_route)

# Extraction runs in a session of its own, which never writes the database
$(PNR_DIR)/9_route.spef: $(PNR_DIR)/9_route.odb flow/extract.tcl
	mkdir -p $(PNR_DIR)/logs && env ODB=$< SPEF=$@ $(OPENROAD) flow/extract.tcl \
	    > $(PNR_DIR)/logs/9_extract.log 2>&1 || { tail -20 $(PNR_DIR)/logs/9_extract.log; exit 1; }

# Clock cells of the latest registers in SLVT, without a new route, ahead
# of the routed ECO, which repairs setup and hold on the swapped tree
$(PNR_DIR)/9_1_skew.odb: $(PNR_DIR)/9_route.odb $(PNR_DIR)/9_route.spef flow/skew_eco.tcl flow/eco_common.tcl \
                         flow/clock_swap.tcl
	$(call run_stage,skew_eco,9_1_skew)

$(PNR_DIR)/10_1_eco.odb: $(PNR_DIR)/9_1_skew.odb $(PNR_DIR)/9_route.spef flow/eco.tcl flow/eco_common.tcl flow/route_layers.tcl
	$(call run_stage,eco,10_1_eco)

# The ECO's route writes its database and then extracts it
$(PNR_DIR)/10_eco.odb $(PNR_DIR)/10_eco.spef &: $(PNR_DIR)/10_1_eco.odb flow/eco_route.tcl
	$(call run_stage,eco_route,10_eco)

# Threshold swaps on the routed ECO's wires: port-register clocks, power
# and hold, without a new route
$(PNR_DIR)/10_2_trim.odb: $(PNR_DIR)/10_eco.odb $(PNR_DIR)/10_eco.spef flow/trim.tcl flow/clock_swap.tcl \
                          flow/eco_common.tcl
	$(call run_stage,trim,10_2_trim)

# Hold repair on the trimmed database's extracted wires, and its route by
# the ECO's route script in the folder hold/
$(PNR_DIR)/hold/10_1_eco.odb: $(PNR_DIR)/10_2_trim.odb $(PNR_DIR)/10_eco.spef flow/hold_eco.tcl flow/eco_common.tcl
	$(call run_stage,hold_eco,10_3_hold)

$(PNR_DIR)/hold/10_eco.odb $(PNR_DIR)/hold/10_eco.spef &: $(PNR_DIR)/hold/10_1_eco.odb flow/eco_route.tcl
	mkdir -p $(PNR_DIR)/logs && /usr/bin/time -f "10_4_hold_route %e s, %M kB" -o $(PNR_DIR)/logs/10_4_hold_route.time \
	    env PNR_DIR=$(PNR_DIR)/hold $(OPENROAD) flow/eco_route.tcl > $(PNR_DIR)/logs/10_4_hold_route.log 2>&1 || \
	    { tail -20 $(PNR_DIR)/logs/10_4_hold_route.log; exit 1; }

# Fill and the final database start from FINISH_STAGE, the hold route's
# database; FINISH_STAGE=9_route finishes an earlier stage.
FINISH_STAGE ?= hold/10_eco

$(PNR_DIR)/final.odb: export FINISH_ODB = $(PNR_DIR)/$(FINISH_STAGE).odb
$(PNR_DIR)/final.odb: $(PNR_DIR)/$(FINISH_STAGE).odb flow/finish.tcl
	$(call run_stage,finish,11_finish)

# GDS by KLayout from the final DEF and the kit's cell layouts. The macros
# have no layout and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_GDS     := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(PNR_DIR)/klayout.lyt \
	    --lef-files $(KLAYOUT_LEFS) \
	    --reference-dir $(PNR_DIR)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	    -rd design_name=polecat_ms \
	    -rd in_def=$(PNR_DIR)/final.def \
	    -rd in_files="$(CELL_GDS)" \
	    -rd seal_file="" \
	    -rd out_file=$@ \
	    -rd tech_file=$(PNR_DIR)/klayout.lyt \
	    -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(PNR_DIR)/logs/12_gds.log 2>&1 || \
	    { tail -20 $(PNR_DIR)/logs/12_gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Every view has an OpenROAD session of its own: the layout views, the SPEF
# of each corner, the SDC of each mode on the slow corner's SPEF, and the
# late and early timing models of each corner from the func SDC, which has
# no driving cells. Each corner's delays are written in a session before
# write_timing_model's, and one session then measures the clock-to-output
# tables and the input checks of both models again on the flat netlist.
VIEWS_DIR    ?= build/views
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift
VIEW_FILES    = $(addprefix $(VIEWS_DIR)/polecat_ms,.gds .lef .v \
                  $(foreach mode,$(VIEW_MODES),_$(mode).sdc) \
                  $(foreach corner,$(VIEW_CORNERS),_$(corner).spef _$(corner)_late.lib _$(corner)_early.lib))

# Views script with settings $(1), log $(2), script $(3) if not views
run_views = mkdir -p $(VIEWS_DIR)/logs && \
            env ODB=$(PNR_DIR)/final.odb VIEWS=$(VIEWS_DIR) $(1) \
            $(OPENROAD) flow/$(or $(3),views).tcl > $(VIEWS_DIR)/logs/$(2).log 2>&1 || \
            { tail -20 $(VIEWS_DIR)/logs/$(2).log; exit 1; }

.PHONY: views views-check

views: $(VIEW_FILES)
	ls -l $^

$(VIEWS_DIR)/polecat_ms.lef $(VIEWS_DIR)/polecat_ms.v &: $(PNR_DIR)/final.odb flow/views.tcl
	$(call run_views,VIEW_STEP=layout,layout)

$(VIEWS_DIR)/polecat_ms_%.spef: $(PNR_DIR)/final.odb flow/views.tcl
	$(call run_views,VIEW_STEP=spef VIEW_CORNER=$*,spef_$*)

$(VIEWS_DIR)/polecat_ms_%.sdc: constraints/%.sdc constraints/common.tcl $(VIEWS_DIR)/polecat_ms_slow.spef \
        $(PNR_DIR)/final.odb flow/views.tcl
	$(call run_views,VIEW_STEP=sdc VIEW_MODE=$*,sdc_$*)

.PRECIOUS: $(VIEWS_DIR)/logs/polecat_ms_%_template.lib

$(VIEWS_DIR)/logs/polecat_ms_%_template.lib: $(VIEWS_DIR)/polecat_ms_%.spef $(VIEWS_DIR)/polecat_ms_func.sdc \
        $(PNR_DIR)/final.odb flow/views.tcl
	$(call run_views,VIEW_STEP=delays VIEW_CORNER=$*,delays_$*)
	$(call run_views,VIEW_STEP=model VIEW_CORNER=$*,model_$*)

$(VIEWS_DIR)/polecat_ms_%_late.lib $(VIEWS_DIR)/polecat_ms_%_early.lib: $(VIEWS_DIR)/logs/polecat_ms_%_template.lib \
        $(VIEWS_DIR)/polecat_ms_%.spef $(VIEWS_DIR)/polecat_ms_func.sdc $(PNR_DIR)/final.odb flow/model_tables.tcl
	$(call run_views,VIEW_CORNER=$*,model_tables_$*,model_tables)

$(VIEWS_DIR)/polecat_ms.gds: $(PNR_DIR)/final.gds
	mkdir -p $(VIEWS_DIR) && cp $< $@

# Read-back of every view in the tools, beside flat timing of the netlist.
# It reads what is in VIEWS_DIR and builds nothing.
views-check:
	VIEWS=$(VIEWS_DIR) tests/views/run.sh

# Static drop of the floorplanned grid, outside CI
drop: $(PNR_DIR)/4_pdn.odb flow/drop.tcl
	$(call run_stage,drop,4_drop)
	sed -n '/^Grid /,$$p' $(PNR_DIR)/logs/4_drop.log

# Floorplan and scan targets on a placed database, by default the one that
# CI stops at
CHECK_ODB ?= $(PNR_DIR)/5_gplace.odb

check-floorplan: $(CHECK_ODB)
	ODB=$(CHECK_ODB) $(OPENROAD) flow/checks/floorplan_check.tcl

# ----------------------------------------------------------------------------
# Pictures for runs/
# ----------------------------------------------------------------------------
# Units, macros and pins of the final database, and the markers after the
# detailed route's second pass over the placement that it started from
# (the router writes no report of its first pass)
.PHONY: pictures

pictures: $(PNR_DIR)/final.odb $(PNR_DIR)/8_groute.odb
	env ODB=$(PNR_DIR)/final.odb PNG=runs/polecat_ms_units.png \
	    $(OPENROAD) flow/unit_picture.tcl > $(PNR_DIR)/logs/picture_units.log 2>&1
	env ODB=$(PNR_DIR)/8_groute.odb DRC=$(PNR_DIR)/reports/route_drc.rpt-1.rpt \
	    PNG=runs/route_markers_second_pass.png \
	    $(OPENROAD) flow/marker_picture.tcl > $(PNR_DIR)/logs/picture_markers.log 2>&1

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------
clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR)

# ----------------------------------------------------------------------------
# Scan shift, four-state reset and power-up simulations
# ----------------------------------------------------------------------------
# scan-shift reads build/pnr/5_scan.odb and build/pnr/scan_chains.txt, or
# SCAN_NETLIST for a later netlist. four-state reads RTL_DIR, rtl by default.
# power-up reads design.json and its files under RTL_ROOT, the checkout by
# default.
.PHONY: scan-shift four-state power-up

scan-shift:
	tests/scan_shift/run.sh

four-state:
	tests/four_state/run.sh

RTL_ROOT ?= $(CURDIR)

power-up:
	RTL_ROOT=$(RTL_ROOT) tests/power_up/run.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: test

test:
	tests/ci.sh

# ----------------------------------------------------------------------------
# Power, IR feed points and targets outside the sign-off
# ----------------------------------------------------------------------------
# Both read the built databases and build none, so each fails while
# build/pnr/final.odb is missing.
.PHONY: power power-breakdown targets bumps

power:
	tests/power/run.sh

# Power by unit, clock tree level and threshold flavour of the database
# POWER_LAYOUT, final by default. Stages before the detailed route are
# measured on estimated wires.
power-breakdown:
	tests/power/breakdown.sh

targets:
	$(OPENROAD) tests/targets/targets.tcl

# Feed points of the sign-off IR check, written into signoff/ and committed
bumps: $(PNR_DIR)/2_floorplan.odb $(PNR_DIR)/4_pdn.odb flow/bumps.tcl
	$(OPENROAD) flow/bumps.tcl

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
# Every step runs even when an earlier one fails, and the target fails at the
# end if any did. The views wait for a good layout step, since their rule
# would otherwise start the failed stages again. After the layout, four
# groups run side by side, each step after the one before it in its group:
# views, their read-back and scan shift on the routed netlist; the sign-off
# run, the targets, whose drop estimate reads the full-load power that the
# run records in runs/signoff.csv, and the clock report on the run's SS and
# FF parasitics; power; and the four-state simulation. The views' sessions
# run three at a time, which puts the three corners' timing models side by
# side. Together they take about 15 cores (sign-off -j 5, power two runs of
# two, three views' sessions of up to four threads, most of them short).
# Each step writes its output to build/signoff/logs/STEP.log, and its result
# and wall time in seconds to the status file; the layout's stages have
# their own times in build/pnr/logs/*.time.
SIGNOFF_DIR    := build/signoff
SIGNOFF_STATUS := $(SIGNOFF_DIR)/status
SIGNOFF_STEPS  := 9
SIGNOFF_ARGS   ?= -j 5 --record

# Step $(1) runs command $(2) and records its result and time
signoff_step = mkdir -p $(SIGNOFF_DIR)/logs; echo "=== $(1) started $$(date +%T)"; start=$$(date +%s); \
               if $(2) > $(SIGNOFF_DIR)/logs/$(1).log 2>&1; then result=passed; else result=FAILED; fi; \
               printf '%-12s %-7s %6d s\n' $(1) $$result $$(( $$(date +%s) - start )) >> $(SIGNOFF_STATUS); \
               echo "=== $(1) $$result $$(date +%T)"

.PHONY: signoff clock-report

# Skew, insertion and port registers of the final database on the sign-off
# run's extracted parasitics at SS and FF
clock-report:
	env ODB=$(PNR_DIR)/final.odb SPEF_SLOW=$(SIGNOFF_DIR)/full/parasitics/SS.spef \
	    SPEF_FAST=$(SIGNOFF_DIR)/full/parasitics/FF.spef $(OPENROAD) tests/clock/clock_report.tcl

signoff:
	@rm -f $(SIGNOFF_STATUS)
	@$(call signoff_step,layout,$(MAKE) gds)
	@{ if grep -q '^layout *passed ' $(SIGNOFF_STATUS); then $(call signoff_step,views,$(MAKE) -j 3 views); \
	   else printf '%-12s %s\n' views 'not run' >> $(SIGNOFF_STATUS); fi; \
	   $(call signoff_step,views-check,$(MAKE) views-check); \
	   $(call signoff_step,scan-shift,env SCAN_NETLIST=$(VIEWS_DIR)/polecat_ms.v \
	       SCAN_OUT=$(SIGNOFF_DIR)/scan_shift tests/scan_shift/run.sh); } & \
	 { $(call signoff_step,signoff,signoff run signoff/polecat_ms.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/full); \
	   $(call signoff_step,targets,$(MAKE) drop targets); \
	   $(call signoff_step,clock-report,$(MAKE) clock-report); } & \
	 { $(call signoff_step,power,$(MAKE) power); } & \
	 { $(call signoff_step,four-state,$(MAKE) four-state); } & \
	 wait
	@echo; cat $(SIGNOFF_STATUS); \
	 passed=$$(grep -c '^[^ ]* *passed ' $(SIGNOFF_STATUS)); \
	 echo "$$passed passed, $$(( $(SIGNOFF_STEPS) - passed )) failed"; \
	 [ "$$passed" -eq $(SIGNOFF_STEPS) ]
