# ============================================================================
# global_place.tcl -- timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage $build_dir/4_pdn.odb
check_constraints

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Standard cells take about a third of the area that the macros leave free.
# At a target density of 0.60 the placer packed them into clusters with
# wide empty areas beside them (r03 picture), and the first detailed route
# did not converge (r07), so the target is lowered to spread them.
set density 0.50

# The decode-group inputs fill the strip along the west edge with input
# buffers, their hold buffers and the capture registers, the densest part
# of the core (r09). A partial blockage keeps the placer to a third of it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set strip_x0 [expr {[$core xMin] / double($dbu)}]
set strip_y0 [expr {[$core yMin] / double($dbu)}]
set strip_x1 [expr {$strip_x0 + 15.0}]
set strip_y1 [expr {[$core yMax] / double($dbu)}]
set strip_blockage [create_blockage -region [list $strip_x0 $strip_y0 $strip_x1 $strip_y1] -max_density 30]

global_placement \
    -timing_driven \
    -routability_driven \
    -density $density

# The blockage serves the global placer alone. Left in the database, it
# would cover the endcaps of the west rows.
odb::dbBlockage_destroy $strip_blockage

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Cells are not on rows yet, so the grid check leaves instances to the
# detailed placement stage.
check_supplies -floorplanning

write_db $build_dir/5_gplace.odb
