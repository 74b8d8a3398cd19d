# ============================================================================
# skew_eco.tcl -- latest register clocks earlier by threshold swap
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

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

proc register_offsets {} {
    lassign [::clock_arrival::measure core_clk] name arrivals means
    set mean [dict get $means slow]
    set offsets {}
    dict for {pin corners} $arrivals {
        dict set offsets [get_full_name $pin] [list $pin [expr {1e12 * ([dict get $corners slow] - $mean)}]]
    }
    return $offsets
}

proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_clock_buffer $inst] || [string match ICG* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[registers_below [$output getNet]]
                }
            }
        } elseif {![[$inst getMaster] isBlock]} {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

proc fast_twin {master} {
    if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} {
        return ""
    }
    return [expr {[[ord::get_db] findMaster $twin] eq "NULL" ? "" : $twin}]
}

set offsets [register_offsets]
set port_names [lmap pin [port_register_clocks] {get_full_name $pin}]
proc port_late {offsets names limit} {
    lmap name $names {
        expr {[dict exists $offsets $name] && [lindex [dict get $offsets $name] 1] > $limit
              ? [lindex [dict get $offsets $name] 0] : [continue]}
    }
}
set late [port_late $offsets $port_names $late_limit]
puts [format "Port registers later than %.0f ps after the mean at SS: %d" $late_limit [llength $late]]

set swapped {}
foreach pin $late {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![is_clock_buffer $inst] && ![string match ICG* $master]} break
        set shared 0
        foreach below [registers_below [$driver getNet]] {
            set below [string map {\\ {}} $below]
            if {![dict exists $offsets $below] || [lindex [dict get $offsets $below] 1] <= $shared_limit} {
                set shared 1
                break
            }
        }
        if {$shared} break
        set twin [fast_twin $master]
        if {$twin ne "" && ![dict exists $swapped [$inst getName]]} {
            $inst swapMaster [[ord::get_db] findMaster $twin]
            dict set swapped [$inst getName] "$master $twin"
        }
        set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
        set net [$input getNet]
    }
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
    $late_limit [llength [port_late $offsets_after $port_names $late_limit]] [tcl::mathfunc::max {*}$after]]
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
