# ============================================================================
# stage_power.tcl -- instance power of an unrouted stage
# ============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

set odb      $::env(ODB)
set activity $::env(ACTIVITY)
set table    $::env(INSTANCES)

# ----------------------------------------------------------------------------
# Typical corner
# ----------------------------------------------------------------------------

# TT at 0.7 V and 25 C, the corner of the sign-off power check
suppress_message STA 1212
foreach flavor {RVT LVT SLVT} {
    foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz
                   OA_%s_TT_nldm_211120.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz
                   SEQ_%s_TT_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavor]
    }
}

# The power engine takes no activity behind a clocked output of a cell that
# it cannot trace through, so the macros' clock-to-output arcs are read as
# combinational from a copy beside the table. Timing is not used here.
foreach lib $macro_libs {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text {timing_type : combinational} text
    set copy [file join [file dirname $table] [file tail $lib]]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $copy
}
read_db $odb

# ----------------------------------------------------------------------------
# Wire estimates
# ----------------------------------------------------------------------------

# Global route guides where the stage has them, else placement, with clock
# wires on M5 as in the flow
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]] > 0} {
        set routed 1
        break
    }
}
if {$routed} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -global_routing
    puts "Parasitics from the global route"
} else {
    estimate_parasitics -placement
    puts "Parasitics from placement"
}

# ----------------------------------------------------------------------------
# Ports and activity
# ----------------------------------------------------------------------------

# Port drive and load of the constraints, without their clocks: a defined
# clock would run its tree ungated at the full rate, whatever the workload.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

namespace eval ::so {}
source $activity

# ----------------------------------------------------------------------------
# Instance table
# ----------------------------------------------------------------------------

set channel [open $table w]
puts $channel [join {instance cell internal_w switching_w leakage_w total_w} \t]
set pins 0
set unannotated {}
foreach inst [sta::network_leaf_instances] {
    set signals [lmap pin [get_pins -quiet -of_objects $inst] {expr {[$pin is_pwr_gnd] ? [continue] : $pin}}]
    if {[llength $signals] == 0} continue
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} {
        error "no Liberty for $cell"
    }
    puts $channel [join [list [string map {\\ {}} [get_full_name $inst]] $cell \
        {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    foreach pin $signals {
        if {[$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            lappend unannotated [get_full_name $pin]
        }
    }
}
close $channel

# The power means nothing unless the simulation set nearly every pin
set share [expr {$pins ? 100.0 * ($pins - [llength $unannotated]) / $pins : 0.0}]
puts [format "Pins with activity from the run: %.2f%% of %d" $share $pins]
if {$share < 95.0} {
    error "activity of [llength $unannotated] of $pins pins not set by $activity, first [lrange $unannotated 0 2]"
}
puts "Instance power of $odb in $table"
