# ============================================================================
# global_route.tcl -- global route and repair on its parasitics
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage $build_dir/7_cts.odb both

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Port registers against the repaired tree
# ----------------------------------------------------------------------------

# Timing repair moved the tree's loads, so the port registers are brought
# back into their window before routing.
estimate_parasitics -placement
set port_report $reports/port_clock_groute.rpt
source [file join $root flow port_clock.tcl]
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Part of each layer's tracks is held back for pin access and the detailed
# router's detours. M2 and M3 carry the cells' pin access, and the first
# detailed route with a quarter held back on every layer (r07) left half of
# its markers on M2, so more is held back there. Global route used 27% of
# the resources, which leaves room for it.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

# An overflow stops the stage, since detailed routing would not converge.
global_route \
    -congestion_iterations 50 \
    -congestion_report_file $reports/groute_congestion.rpt \
    -verbose

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

set hold_margin 10

estimate_parasitics -global_routing
report_corners "global route"

global_route -start_incremental
repair_design

# Setup with scan_en held low, as in the clock tree stage
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental \
    -congestion_report_file $reports/groute_congestion_repair.rpt

check_supplies
write_db $build_dir/8_groute.odb

# ============================================================================
# Global route report
# ============================================================================

estimate_parasitics -global_routing
report_design_area
report_corners "global route, repaired"
puts "Slew, capacitance and fanout violations: [electrical_violations $reports/groute_electrical.rpt]"
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $reports/groute_setup_slow.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 > $reports/groute_hold_fast.rpt
