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

global_placement \
    -timing_driven \
    -routability_driven \
    -density $density

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Cells are not on rows yet, so the grid check leaves instances to the
# detailed placement stage.
check_supplies -floorplanning

write_db $build_dir/5_gplace.odb
