# ============================================================================
# skew_eco.tcl -- latest register clocks earlier by threshold swap
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

read_eco_stage $build_dir/10_eco.odb $build_dir/10_eco.spef
report_corners "routed"

set reports $build_dir/reports
file mkdir $reports

# Registers clocked more than late_limit ps after the mean at SS get their
# clock path's cells in SLVT, from the leaf up, as far as every register
# below a cell is itself later than shared_limit. A threshold swap keeps
# the cell's footprint and pins, so the routed wires stand. In r23 four
# sequencer row registers sat 63.3 ps after the mean, which the sign-off's
# port register skew of 58.8 ps fails.
set late_limit   40.0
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
set late [lmap {name entry} $offsets {expr {[lindex $entry 1] > $late_limit ? [lindex $entry 0] : [continue]}}]
puts [format "Registers later than %.0f ps after the mean at SS: %d" $late_limit [llength $late]]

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

set after [lmap {name entry} [register_offsets] {lindex $entry 1}]
puts [format "Registers later than %.0f ps after the mean at SS after the swap: %d, latest %+.1f ps" \
    $late_limit [llength [lmap offset $after {expr {$offset > $late_limit ? $offset : [continue]}}]] \
    [tcl::mathfunc::max {*}$after]]
report_corners "after the swap"

# The swap may only trade margin that the routed database has
set_case_analysis 0 [get_ports scan_en]
set setup [corner_slack slow max]
unset_case_analysis [get_ports scan_en]
set hold [expr {min([corner_slack slow min], [corner_slack fast min])}]
if {$setup < 0 || $hold < 0} {
    error [format "the swap leaves setup %.1f ps at SS and hold %.1f ps" $setup $hold]
}

check_supplies
write_db $build_dir/10_2_skew.odb
