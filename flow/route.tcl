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
# 44 minutes and 22 GB for the first pass). The passes are capped at eight,
# so that a routed database with its markers listed is written even if the
# router does not converge: in r09 about 900 'Rect Only' markers stayed
# from the fourth pass on, while each pass still took 20 to 30 minutes.
# The ECO stage's detailed route goes on from the routed wires, and the
# sign-off then shows what is left. The markers are written every second
# pass, so that where they lie can be read while the route runs.
set_thread_count 14
detailed_route \
    -output_drc           $reports/route_drc.rpt \
    -droute_end_iter      8 \
    -drc_report_iter_step 2 \
    -save_guide_updates \
    -verbose 1

# Markers left by the router, one 'violation type' line each
set channel [open $reports/route_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "Router markers: $markers"

check_supplies
write_db $build_dir/9_route.odb
