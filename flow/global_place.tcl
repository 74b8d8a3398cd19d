# ============================================================================
# global_place.tcl -- timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage $build_dir/4_pdn.odb
check_constraints

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set density 0.60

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
