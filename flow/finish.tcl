# ============================================================================
# finish.tcl -- fill, final database, DEF, netlist and picture
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# FINISH_ODB finishes another stage's database, such as the routed one
# while the ECO stage runs; by default the hold route's.
set ::clock_tree_built 1
read_stage [expr {[info exists ::env(FINISH_ODB)] ? $::env(FINISH_ODB) : "$build_dir/hold/10_eco.odb"}]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every gap in the rows is filled, so that wells and rails run through.
# Each threshold flavour needs its own fillers beside its cells.
set fillers [concat {*}[lmap flavor {R L SL} {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
filler_placement $fillers
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells [concat $tap_master $fillers] \
              $build_dir/final.v

report_design_area

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Signal routing over the cells, with the supply straps and fill hidden
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    $root/runs/polecat_ms_layout.png
