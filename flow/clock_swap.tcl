# ============================================================================
# clock_swap.tcl -- port-register clocks moved by threshold swaps
# ============================================================================
#
# Shared by the skew stage (skew_eco.tcl) and the trim stage (trim.tcl).
# A threshold swap keeps the cell's footprint and pins, so the routed
# wires stand. Port registers (port_register_clocks in common.tcl, the set
# that the sign-off's port register skew judges) are measured against the
# mean clock arrival of core_clk at SS.

# The same cell in another threshold flavour (R, L or SL), or "" where the
# kit has none
proc flavor_twin {master flavor} {
    if {![regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$flavor" twin]} {
        return ""
    }
    return [expr {[[ord::get_db] findMaster $twin] eq "NULL" ? "" : $twin}]
}

proc master_flavor {master} {
    return [expr {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor] ? $flavor : ""}]
}

# Register clock pins of core_clk, by full name, with their pin and their
# arrival at SS less the mean, in ps
proc register_offsets {} {
    lassign [::clock_arrival::measure core_clk] name arrivals means
    set mean [dict get $means slow]
    set offsets {}
    dict for {pin corners} $arrivals {
        dict set offsets [get_full_name $pin] [list $pin [expr {1e12 * ([dict get $corners slow] - $mean)}]]
    }
    return $offsets
}

# Register clock pins below a clock net, through buffers and clock gates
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

# Port registers outside the window: side late, more than limit ps after
# the mean; side early, more than limit ps before it
proc ports_outside {offsets names limit side} {
    lmap name $names {
        if {![dict exists $offsets $name]} continue
        set offset [lindex [dict get $offsets $name] 1]
        expr {($side eq "late" ? $offset > $limit : $offset < -$limit)
              ? [lindex [dict get $offsets $name] 0] : [continue]}
    }
}

# Walks the clock path of a register clock pin from its leaf up and swaps
# each buffer and clock gate whose registers below all lie beyond
# shared_limit on the same side: to SLVT for late registers, one flavour
# slower (SL to L, L to R) for early ones. The walk stops at the first cell
# that also clocks a register inside shared_limit, or, where max_below is
# given, more than max_below registers. Swaps are recorded in the
# dictionary that swapped_var names, from instance name to "old new"
# master.
proc swap_clock_path {pin side offsets shared_limit swapped_var {max_below ""}} {
    upvar 1 $swapped_var swapped
    set net [[sta::sta_to_db_pin $pin] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![is_clock_buffer $inst] && ![string match ICG* $master]} break
        set shared 0
        set registers [registers_below [$driver getNet]]
        if {$max_below ne "" && [llength $registers] > $max_below} break
        foreach below $registers {
            set below [string map {\\ {}} $below]
            if {![dict exists $offsets $below]} {
                set shared 1
                break
            }
            set offset [lindex [dict get $offsets $below] 1]
            if {($side eq "late" && $offset <= $shared_limit) || ($side eq "early" && $offset >= -$shared_limit)} {
                set shared 1
                break
            }
        }
        if {$shared} break
        set flavor [master_flavor $master]
        if {$side eq "late"} {
            set twin [expr {$flavor in {R L} ? [flavor_twin $master SL] : ""}]
        } else {
            set twin [expr {$flavor eq "SL" ? [flavor_twin $master L] : $flavor eq "L" ? [flavor_twin $master R] : ""}]
        }
        if {$twin ne "" && ![dict exists $swapped [$inst getName]]} {
            $inst swapMaster [[ord::get_db] findMaster $twin]
            dict set swapped [$inst getName] "$master $twin"
        }
        set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
        set net [$input getNet]
    }
}
