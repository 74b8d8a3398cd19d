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

# Fourteen of the fifteen cores by default, since the route runs alone
# (r11: 26 minutes for the first pass, 23 GB); ROUTE_THREADS pins another
# count, with which the route repeats exactly. Markers are written after every
# pass, so that where they lie can be read while the route runs. The
# passes are capped at sixteen, so that a route that stalls still writes
# its database with the markers listed (r11 took nine passes and 3 h 21
# min, 2,015 of its first pass's 23,357 markers Rect Only on the
# double-width trunks).
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 14}]
set_thread_count $route_threads
puts "Route threads: $route_threads"
detailed_route \
    -output_drc           $reports/route_drc.rpt \
    -droute_end_iter      16 \
    -drc_report_iter_step 1 \
    -save_guide_updates \
    -verbose 1

# Markers left by the router, one 'violation type' line each
set channel [open $reports/route_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "Router markers: $markers"

check_supplies
write_db $build_dir/9_route.odb
