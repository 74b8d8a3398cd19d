# ============================================================================
# route.tcl -- detailed route
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage $build_dir/8_groute.odb both

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Fourteen of the fifteen cores, since the route runs alone (r09 used ten:
# 44 minutes and 22 GB for the first pass). The passes are capped, so that
# a routed database with its markers listed is written even if the router
# does not converge: the ECO stage and the sign-off then show what is left.
set_thread_count 14
detailed_route \
    -output_drc           $reports/route_drc.rpt \
    -droute_end_iter      40 \
    -drc_report_iter_step 5 \
    -save_guide_updates \
    -verbose 1

# Markers left by the router, one 'violation type' line each
set channel [open $reports/route_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "Router markers: $markers"

check_supplies
write_db $build_dir/9_route.odb
