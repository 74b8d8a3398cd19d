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

detailed_route \
    -output_drc           $reports/route_drc.rpt \
    -save_guide_updates \
    -verbose 1

# Markers left by the router, one 'violation type' line each
set channel [open $reports/route_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "Router markers: $markers"

check_supplies
write_db $build_dir/9_route.odb
