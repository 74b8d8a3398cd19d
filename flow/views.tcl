# ============================================================================
# views.tcl -- hand-off views of the routed block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set_thread_count 4

set odb    [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/final.odb"}]
set views  [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$root/build/views"}]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
file mkdir $views

# ----------------------------------------------------------------------------
# Constraints, abstract and netlist, with VIEW_CORNER unset
# ----------------------------------------------------------------------------

if {$corner eq ""} {
    # The ports are read without their driving cell, and the SDC written
    # here is the one that both timing models are made from. With the cell,
    # write_timing_model adds its delay to every arc, on top of the driver
    # that the chip puts in front of each pin.
    rename set_driving_cell ""
    proc set_driving_cell {args} {}

    set ::clock_tree_built 1
    read_stage $odb
    write_sdc -no_timestamp $views/polecat_ms.sdc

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
# Libraries of one corner
# ----------------------------------------------------------------------------

if {$corner ni {slow fast}} {
    error "VIEW_CORNER is slow or fast, not $corner"
}

# One corner a session. With both loaded, write_timing_model gives the fast
# model the slow clock-to-output, which would hide hold misses at the chip.
suppress_message STA 1212
foreach lib [concat [set ${corner}_libs] $macro_libs] {
    read_liberty $lib
}
read_db $odb
set sdc_file $views/polecat_ms.sdc
read_constraints

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# A database without wires, such as a placed one for an early model, gets
# parasitics estimated from placement and no SPEF. The views target lists
# every file it expects, so a routed hand-off cannot end up without SPEF.
set wired [lmap net [[ord::get_db_block] getNets] {
    expr {[$net getWire] eq "NULL" ? [continue] : $net}
}]
if {[llength $wired] == 0} {
    puts "WARNING: $odb has no routed nets, so parasitics are estimated from placement and no SPEF is written"
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
} else {
    # The kit has one extraction rule set, so both corners' SPEF are the same.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views/polecat_ms_$corner.spef
    read_spef $views/polecat_ms_$corner.spef
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name polecat_ms_$corner -cell_name $design \
    $views/polecat_ms_$corner.lib
