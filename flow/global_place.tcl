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

# The detailed route's markers follow the local pin density: in r14, bins
# of 10 um with 14 to 16 pins per um2 held 48.5 markers each after the
# second pass, bins under 8 pins per um2 about 5 (runs/r14_rebuild.rst).
# The densest bins lie in the band just above the store macros, where the
# sequencer, merge and complex decoder meet the macros' pins, and at the
# top of the pin channels between the store macro columns. Partial
# blockages keep the placer to 30% there, as in the west strip.
set store_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $store_master} {
        set box [$inst getBBox]
        lappend store_boxes [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$v / double($dbu)}}]
    }
}
set store_x0 [tcl::mathfunc::min {*}[lmap box $store_boxes {lindex $box 0}]]
set store_x1 [tcl::mathfunc::max {*}[lmap box $store_boxes {lindex $box 2}]]
set store_y0 [tcl::mathfunc::min {*}[lmap box $store_boxes {lindex $box 1}]]
set store_y1 [tcl::mathfunc::max {*}[lmap box $store_boxes {lindex $box 3}]]
set store_blockages [list [create_blockage -region [list [expr {$store_x0 - 5.0}] $store_y1 \
    [expr {$store_x1 + 5.0}] [expr {$store_y1 + 20.0}]] -max_density 30]]
foreach box $store_boxes {
    lassign $box x0 y0 x1 y1
    if {$y1 != $store_y1} continue
    set next ""
    foreach other $store_boxes {
        set other_x0 [lindex $other 0]
        if {$other_x0 >= $x1 - 0.01 && ($next eq "" || $other_x0 < $next)} {
            set next $other_x0
        }
    }
    if {$next eq "" || $next - $x1 < 1.0} continue
    lappend store_blockages [create_blockage -region [list $x1 $store_y0 $next $store_y1] -max_density 30]
}
puts "Store band and channel blockages: [llength $store_blockages]"

global_placement \
    -timing_driven \
    -routability_driven \
    -density $density

# The blockage serves the global placer alone. Left in the database, it
# would cover the endcaps of the west rows.
odb::dbBlockage_destroy $strip_blockage
foreach blockage $store_blockages {
    odb::dbBlockage_destroy $blockage
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Cells are not on rows yet, so the grid check leaves instances to the
# detailed placement stage.
check_supplies -floorplanning

write_db $build_dir/5_gplace.odb
