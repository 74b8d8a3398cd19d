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

source [file join $root flow route_layers.tcl]

# An overflow stops the stage, since detailed routing would not converge.
global_route \
    -congestion_iterations 50 \
    -congestion_report_file $reports/groute_congestion.rpt \
    -verbose

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

# Margins from the gap between global-route estimates and extracted wires
# in r11: setup read +0.1 ps here and -24.1 ps extracted, hold at FF +9.1
# and -14.8 ps, and 85 slews over the limit appeared at routing. The hold
# margin covers most of the 24 ps gap and leaves the rest to the routed
# ECO: at 30 ps (r13) 3,547 endpoints fell under the margin at FF, the
# repair took about an hour and 4,400 buffers more than r11, crowding M2,
# and still stopped at -27.4 ps (RSZ-0064).
# Setup read +23.8 ps here in r21 and -17.6 ps extracted, a gap of 41 ps
# on the merge's wire-bound inputs, so the margin is 50 ps.
set setup_margin 50
set hold_margin  20

estimate_parasitics -global_routing
report_corners "global route"

# Setup is repaired on signal wires 1.25 times the platform's estimate,
# hold on the estimate itself. In r23 the worst routed path lost 69 ps
# against its global-route estimate, mostly at x1 drivers whose routed
# nets came out 1.3 to 1.75 times their estimated capacitance, and setup
# read +50.0 ps here and -8.1 ps extracted. With the scaled wires r24 read
# +81.0 ps here on the plain estimate and +78.0 ps extracted.
set platform_rc {}
set channel [open $platform_dir/setRC.tcl]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)$} $line -> layer resistance capacitance]} {
        dict set platform_rc $layer [list $resistance $capacitance]
    }
}
close $channel
if {[dict size $platform_rc] != 6} {
    error "setRC.tcl gives [dict size $platform_rc] of the six signal layers M2 to M7"
}
proc scale_signal_rc {factor} {
    dict for {layer values} $::platform_rc {
        lassign $values resistance capacitance
        set_layer_rc -layer $layer -resistance [expr {$resistance * $factor}] \
            -capacitance [expr {$capacitance * $factor}]
    }
    estimate_parasitics -global_routing
}
set setup_wire_factor 1.25

global_route -start_incremental
repair_design -slew_margin $slew_margin

# Setup with scan_en held low, as in the clock tree stage. Hold is repaired
# with plain buffers here: with the delay cells, 359 hold buffers put four
# HB4 cells on the steering-to-template path and left setup at -273.6 ps
# once they were legalized and routed.
scale_signal_rc $setup_wire_factor
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
scale_signal_rc 1.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental \
    -congestion_report_file $reports/groute_congestion_repair.rpt

# Setup again on the legalized and routed repair, keeping the hold buffers
estimate_parasitics -global_routing
report_corners "global route, first repair"
global_route -start_incremental
scale_signal_rc $setup_wire_factor
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
scale_signal_rc 1.0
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
