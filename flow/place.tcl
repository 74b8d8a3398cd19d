# ============================================================================
# place.tcl -- port buffers, repair and detailed placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage $build_dir/5_scan.odb

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
global_connect

source [file join [file dirname [info script]] spare_cells.tcl]

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

write_db $build_dir/6_place.odb

# ============================================================================
# Placed timing, slow corner, func
# ============================================================================

estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports

report_design_area
report_worst_slack -max
report_tns

proc cells_of_master {name} {
    return [get_cells -hierarchical -filter "ref_name == $name"]
}

# Worst path of one class, with its slack on a summary line
proc report_class {title args} {
    global reports
    set file $reports/place_[string map {" " _} $title].rpt
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 {*}$args > $file
    set slacks [lmap path [find_timing_paths -path_delay max {*}$args] {get_property $path slack}]
    set slack [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
    puts [format "%-24s %10s ps   %s" $title $slack [file tail $file]]
}

# Root gate enables, on the ICG inside each top-level clock_gate
proc root_gate_enables {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "u_gate_*/*" [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
            lappend found [$inst getName]/ENA
        }
    }
    return [get_pins $found]
}

set store_macros [cells_of_master $store_master]
set gate_enables [root_gate_enables]

puts ""
puts "Class                         Slack   Report"
report_class "any path"
report_class "next address loop" -from $store_macros -to $store_macros
report_class "merge"             -to [get_cells u_merge/*]
report_class "input ports"       -from [all_inputs]
report_class "output ports"      -to [all_outputs]
report_class "root gate enables" -to $gate_enables
report_class "fabric to core"    -from [all_registers -clock fab_clk] -to [all_registers -clock core_clk]
report_class "core to fabric"    -from [all_registers -clock core_clk] -to [all_registers -clock fab_clk]

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Supply straps hide the cells, so the picture leaves them out.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $root/runs/polecat_ms_place.png
