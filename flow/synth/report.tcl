# ============================================================================
# report.tcl -- slow-corner timing, cells and Vt share of the netlist
# ============================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set reports $::env(REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Design at SS
# ----------------------------------------------------------------------------
foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*]] {
        read_liberty $lib
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_verilog $::env(NETLIST)
link_design polecat_ms
read_sdc constraints/func.sdc

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -format end > $reports/setup_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/hold_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
check_setup -verbose > $reports/check_setup.txt

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
foreach clock {core_clk fab_clk} {
    report_checks -path_delay max -to [get_clocks $clock] -format summary
}

# ----------------------------------------------------------------------------
# Cells by unit and by Vt
# ----------------------------------------------------------------------------
set units [dict create]
set vts   [dict create]
set total_cells 0
set total_area  0.0
set clock_gates 0
set flip_flops  0
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    set lib_cell [get_property $inst liberty_cell]
    set name [get_full_name $inst]
    set unit [expr {[string first / $name] < 0 ? "(top)" : [lindex [split $name /] 0]}]
    set area [get_property $lib_cell area]
    dict incr units $unit
    set cell_name [get_name $lib_cell]
    if {[string match ICG* $cell_name]} {
        incr clock_gates
    } elseif {[string match DFF* $cell_name]} {
        incr flip_flops
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell_name -> flavour]} {
        dict incr vts $flavour
    } else {
        dict incr vts macro
    }
    incr total_cells
    set total_area [expr {$total_area + $area}]
}

set out [open $reports/cells.txt w]
puts $out [format "%-28s %8s" unit cells]
foreach unit [lsort [dict keys $units]] {
    puts $out [format "%-28s %8d" $unit [dict get $units $unit]]
}
puts $out [format "%-28s %8d" total $total_cells]
puts $out ""
puts $out [format "%-28s %8s %7s" flavour cells share]
set macros [expr {[dict exists $vts macro] ? [dict get $vts macro] : 0}]
set standard_cells [expr {$total_cells - $macros}]
foreach flavour {L R SL} {
    set count [expr {[dict exists $vts $flavour] ? [dict get $vts $flavour] : 0}]
    puts $out [format "%-28s %8d %6.1f%%" ${flavour}VT $count [expr {100.0 * $count / $standard_cells}]]
}
puts $out [format "%-28s %8d" macros $macros]
puts $out ""
puts $out [format "%-28s %8d" flip-flops $flip_flops]
puts $out [format "%-28s %8d" "clock gates" $clock_gates]
puts $out [format "cell area %.1f um2, macros included" $total_area]
close $out
puts [exec cat $reports/cells.txt]
