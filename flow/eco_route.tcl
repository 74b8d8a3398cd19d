# ============================================================================
# eco_route.tcl -- detailed route of the ECO's changed nets
# ============================================================================
#
# Reads 10_1_eco.odb, in which only the nets without wires carry guides,
# routes them among the routed wires and writes 10_eco.odb.

source [file join [file dirname [info script]] eco_common.tcl]
read_eco_stage $build_dir/10_1_eco.odb

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set to_route 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] > 0} {
        incr to_route
    }
}
puts "Nets to route: $to_route"
if {$to_route == 0} {
    puts "Nothing to route"
    file copy -force $build_dir/10_1_eco.odb $build_dir/10_eco.odb
    exit
}

# Fourteen threads, as in the routed stage, and two passes. In run r12 the
# first two passes took 29 and 37 minutes (2,889 and then 286 markers), and
# the third stopped after 12 minutes with DRT-1231 (no access point) on two
# register pins of u_input, which writes no database. The router repeats
# exactly at a fixed thread count, so the cap at two passes gives the
# routed database of those two passes; the markers that are left are
# listed and judged by the sign-off.
set_thread_count 14
detailed_route \
    -output_drc           $reports/eco_drc.rpt \
    -droute_end_iter      1 \
    -verbose 1

set channel [open $reports/eco_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "Router markers: $markers"

check_supplies
write_db $build_dir/10_eco.odb

# ----------------------------------------------------------------------------
# Report on the extracted wires
# ----------------------------------------------------------------------------

# The routed database is written above, so extraction may rewrite the
# wires in memory here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_eco.spef
read_extracted $build_dir/10_eco.spef
report_corners "after the ECO"
puts "Slew, capacitance and fanout violations: [electrical_violations $reports/eco_electrical.rpt]"
puts "Register clock pins over $clock_pin_slew_limit ps at the typical corner: [clock_pins_over $clock_pin_slew_limit]"
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $reports/eco_setup_slow.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 > $reports/eco_hold_fast.rpt
