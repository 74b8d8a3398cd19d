# ============================================================================
# views.tcl -- hand-off views of the routed block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set_thread_count 4

set odb    [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/final.odb"}]
set views  [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$root/build/views"}]
set step   [expr {[info exists ::env(VIEW_STEP)] ? $::env(VIEW_STEP) : "layout"}]
set mode   [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
file mkdir $views

# Typical corner, TT 0.7 V 25 C, for the integrator's nominal timing
set typical_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]

if {$step in {spef model} && $corner ni {slow typical fast}} {
    error "VIEW_CORNER is slow, typical or fast, not '$corner'"
}

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

if {$step eq "layout"} {
    read_libraries
    read_db $odb
    write_abstract_lef -bloat_occupied_layers $views/polecat_ms.lef

    # Taps and fill have no signal pins and stay out of the netlist
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} continue
            set signals [lmap mterm [$master getMTerms] {
                expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
            }]
            if {[llength $signals] == 0} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/polecat_ms.v
    exit
}

# ----------------------------------------------------------------------------
# Extracted parasitics of one corner
# ----------------------------------------------------------------------------

# This session writes no database, because extraction rewrites the routed
# wires in memory. The kit has one extraction rule set, so every corner's
# SPEF is the same.
if {$step eq "spef"} {
    read_db $odb
    set wired [lmap net [[ord::get_db_block] getNets] {
        expr {[$net getWire] eq "NULL" ? [continue] : $net}
    }]
    if {[llength $wired] == 0} {
        error "$odb has no routed nets to extract"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views/polecat_ms_$corner.spef
    exit
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# The ports are read without their driving cell. With the cell,
# write_timing_model adds its delay to every arc, on top of the driver that
# the chip puts in front of each pin. SIGNOFF_MODE holds scan_en low in func,
# as sign-off does, and the SPEF comes first, so that the port budgets refer
# to the register nearest the mean arrival on extracted wires.
if {$step eq "sdc"} {
    if {$mode ni {func shift}} {
        error "VIEW_MODE is func or shift, not '$mode'"
    }
    rename set_driving_cell ""
    proc set_driving_cell {args} {}
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1

    read_libraries
    read_db $odb
    read_spef $views/polecat_ms_slow.spef
    set sdc_file $root/constraints/$mode.sdc
    read_constraints
    write_sdc -no_timestamp $views/polecat_ms_$mode.sdc
    exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

if {$step ne "model"} {
    error "VIEW_STEP is layout, spef, sdc or model, not '$step'"
}

# One corner a session. With several loaded, write_timing_model gives the
# fast model the slow clock-to-output, which would hide hold misses at the
# chip.
suppress_message STA 1212
foreach lib [concat [set ${corner}_libs] $macro_libs] {
    read_liberty $lib
}
read_db $odb
read_spef $views/polecat_ms_$corner.spef
set sdc_file $views/polecat_ms_func.sdc
read_constraints

write_timing_model -library_name polecat_ms_$corner -cell_name $design \
    $views/polecat_ms_$corner.lib
