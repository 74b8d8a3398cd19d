# ============================================================================
# eco_common.tcl -- corners, extraction and clock-pin slew for the ECO stages
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1

# The slow and fast corners for repair, as in every stage, and the typical
# one, at which the specification bounds the slew at register clock pins
# (60 ps on this kit). The macros have one typical view, which serves all.
set typical_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]

# The constraints are read after the extracted parasitics (SPEF), where a
# stage has them, so that the port budgets count from the same register as
# in sign-off (see estimate_for_constraints in common.tcl).
proc read_eco_stage {odb {spef ""}} {
    suppress_message STA 1212
    define_corners slow fast typical
    foreach {corner libs} [list slow $::slow_libs fast $::fast_libs typical $::typical_libs] {
        foreach lib [concat $libs $::macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $odb
    source $::platform_dir/setRC.tcl
    if {$spef ne ""} {
        read_extracted $spef
    }
    read_constraints
    set_dont_use [get_lib_cells $::dont_use_cells]
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    source [file join $::root flow route_layers.tcl]
    set_placement_padding -global -left $::cell_padding -right $::cell_padding
}

# Extracted parasitics from a SPEF that extract.tcl wrote in a session of
# its own, read by each corner: the kit has one extraction rule set.
# Extraction rewrites the routed wires in memory, so no session that
# extracts may write the database afterwards.
proc read_extracted {spef} {
    if {![file readable $spef]} {
        error "cannot read $spef"
    }
    foreach corner {slow fast typical} {
        read_spef -corner $corner $spef
    }
}

# Register clock pins whose slew at the typical corner exceeds a limit: a
# dictionary from the clock net to its pins' worst slew, in ps
set clock_pin_slew_limit 60.0
proc slow_clock_nets {limit} {
    set typical [sta::find_scenes typical]
    set nets {}
    foreach pin [all_registers -clock_pins] {
        set worst 0.0
        foreach vertex [$pin vertices] {
            foreach transition {rise fall} {
                set worst [expr {max($worst, [$vertex slew_scenes_string $transition $typical max 0 3])}]
            }
        }
        if {$worst > $limit} {
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {![dict exists $nets $net] || [dict get $nets $net] < $worst} {
                dict set nets $net $worst
            }
        }
    }
    return $nets
}

proc clock_pins_over {limit} {
    set count 0
    set typical [sta::find_scenes typical]
    foreach pin [all_registers -clock_pins] {
        foreach vertex [$pin vertices] {
            if {max([$vertex slew_scenes_string rise $typical max 0 3],
                    [$vertex slew_scenes_string fall $typical max 0 3]) > $limit} {
                incr count
                break
            }
        }
    }
    return $count
}
