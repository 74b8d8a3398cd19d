# ============================================================================
# skew_eco.tcl -- latest register clocks earlier by threshold swap
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] clock_swap.tcl]

# The stage runs on the routed database with its extracted wires, ahead of
# the routed ECO, which repairs setup and hold on the swapped tree. Run
# after the ECO's own route (r23, r24), it swapped by arrival alone: on
# r24, 27 swaps cost 36.5 ps of hold at SS (-4.1 ps left), since the paths
# that the swapped registers launch lost the late clock that had held them,
# and no stage came after to repair them.
read_eco_stage $build_dir/9_route.odb $build_dir/9_route.spef
report_corners "routed"

set reports $build_dir/reports
file mkdir $reports

# Port registers (port_register_clocks in common.tcl, the set that the
# sign-off's port register skew judges) clocked more than late_limit ps
# after the mean at SS get their clock path's cells in SLVT, from the leaf
# up, as far as every register below a cell is itself later than
# shared_limit. A threshold swap keeps the cell's footprint and pins, so
# the routed wires stand. The limit is the tree stage's port window of
# 30 ps, which the clock report holds the final database to, less 5 ps for
# the ECO's own route. In r23 four sequencer row registers sat 63.3 ps
# after the mean, which the sign-off's port register skew of 58.8 ps
# fails. Only port registers are judged: on r24's routed database the same
# swap for every register over 40 ps took 27 cells, left 49 registers
# over it (the mean moved with them) and cut hold at SS from +34.3 ps to
# -3.6 ps.
set late_limit   25.0
set shared_limit 15.0

set offsets [register_offsets]
set port_names [lmap pin [port_register_clocks] {get_full_name $pin}]
set late [ports_outside $offsets $port_names $late_limit late]
puts [format "Port registers later than %.0f ps after the mean at SS: %d" $late_limit [llength $late]]

set swapped {}
foreach pin $late {
    swap_clock_path $pin late $offsets $shared_limit swapped
}

set channel [open $reports/skew_eco.rpt w]
dict for {name change} $swapped {
    puts $channel [format "%-50s %s" $name $change]
}
close $channel
puts "Clock cells swapped to SLVT: [dict size $swapped]"

set offsets_after [register_offsets]
set after [lmap name $port_names {
    expr {[dict exists $offsets_after $name] ? [lindex [dict get $offsets_after $name] 1] : [continue]}
}]
puts [format "Port registers later than %.0f ps after the mean at SS after the swap: %d, latest %+.1f ps" \
    $late_limit [llength [ports_outside $offsets_after $port_names $late_limit late]] [tcl::mathfunc::max {*}$after]]
report_corners "after the swap"

# Setup and hold after the swap are for the record: the routed ECO that
# follows repairs both on these wires.
set_case_analysis 0 [get_ports scan_en]
set setup [corner_slack slow max]
unset_case_analysis [get_ports scan_en]
set hold [expr {min([corner_slack slow min], [corner_slack fast min])}]
puts [format "After the swap: setup %.1f ps at SS, hold %.1f ps (worst corner); the routed ECO repairs them" $setup $hold]

check_supplies
write_db $build_dir/9_1_skew.odb
