# ============================================================================
# cts_repair.tcl -- timing repair on the built clock tree
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The repair runs in a session of its own on the saved tree, since
# repair_design crashed (signal 11 in dbNetwork::net) in the session that
# had built the tree and edited its nets.
set ::clock_tree_built 1
read_stage $build_dir/7_1_tree.odb both
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# ----------------------------------------------------------------------------
# Timing repair, both corners
# ----------------------------------------------------------------------------

# Setup is repaired with scan_en held low, as sign-off times the
# functional mode, because scan shift runs at 100 MHz. Hold is repaired
# with it free, so that shift paths are covered too.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# Power recovery moves cells off the critical paths to a higher threshold
# or a smaller size, keeping a setup margin at SS for the routed wires.
# Its downsizing left drivers of wide nets slow (646 ps of slew on a
# queue bank's inputs), so the design repair runs again after it.
set recover_margin 60
repair_timing -recover_power 100 -setup_margin $recover_margin
repair_design
puts [format "Setup after power recovery: %.1f ps" [corner_slack slow max]]
unset_case_analysis [get_ports scan_en]

# Each macro input needs 50 ps of hold, so hold repair may stack a few
# buffers there. A small margin covers the change to routed parasitics.
set hold_margin 10
repair_hold $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

write_db $build_dir/7_cts.odb

# ============================================================================
# Clock tree report
# ============================================================================

estimate_parasitics -placement

set reports $build_dir/reports
report_design_area
report_corners "clock tree"
puts "Slew, capacitance and fanout violations: [electrical_violations $reports/cts_electrical.rpt]"
foreach gate [root_gates] {
    puts [format "%-52s clock in %6.1f ps at SS" [$gate getName] [arrival [$gate getName]/CLK]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set macro_pin [$inst getName]/[[$iterm getMTerm] getName]
        # A delay chain moved below the gate may stand between the two
        set gate [[[clock_domain [$iterm getNet]] getFirstOutput] getInst]
        puts [format "%-52s clock in %6.1f ps at SS, gate %6.1f ps" $macro_pin [arrival $macro_pin] [arrival [$gate getName]/CLK]]
    }
}
foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner
    puts [format "core_clk mean insertion at %s: %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
}
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $reports/cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 > $reports/cts_hold_fast.rpt
