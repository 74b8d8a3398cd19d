# ============================================================================
# eco.tcl -- setup, hold and slew repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage $build_dir/9_route.odb both

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The kit has one extraction rule set, read by each corner.
proc extract {} {
    global platform_dir build_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/eco.spef
    }
}

extract
report_corners "routed"

set_case_analysis 0 [get_ports scan_en]
set worst_setup [expr {min([corner_slack slow max], [corner_slack fast max])}]
unset_case_analysis [get_ports scan_en]
set worst_hold  [expr {min([corner_slack slow min], [corner_slack fast min])}]
set electrical  [electrical_violations $reports/route_electrical.rpt]
puts "Slew, capacitance and fanout violations: $electrical"

# A clean routed database passes through unchanged, since rewriting it
# after extraction would drop the router's patches.
if {$worst_setup >= 0 && $worst_hold >= 0 && $electrical == 0} {
    puts "No repair needed"
    file copy -force $build_dir/9_route.odb $build_dir/10_eco.odb
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells as they were, to tell new, resized and moved cells afterwards
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_design

# Setup with scan_en held low, as in the clock tree stage
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_hold 5

# Only new and resized cells move in legalization.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins are new, resized or moved lose their wires and route again
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![dict exists $before $name] ||
            [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
            break
        }
    }
}
puts "Nets routed again: $touched"

global_route -end_incremental \
    -congestion_report_file $reports/eco_congestion.rpt

detailed_route \
    -output_drc           $reports/eco_drc.rpt \
    -verbose 1

check_supplies
write_db $build_dir/10_eco.odb

extract
report_corners "after repair"
puts "Slew, capacitance and fanout violations: [electrical_violations $reports/eco_electrical.rpt]"
