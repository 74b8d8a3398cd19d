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

if {$step in {spef delays model} && $corner ni {slow typical fast}} {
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

if {$step ni {delays model}} {
    error "VIEW_STEP is layout, spef, sdc, delays or model, not '$step'"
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

# ----------------------------------------------------------------------------
# Derated delays
# ----------------------------------------------------------------------------

# write_timing_model leaves set_timing_derate out of every arc, but keeps
# annotated delays. Each corner's delays therefore go out as SDF in a
# session of their own, and the model's session reads them back with the
# early derate on each minimum and the late derate on each maximum. The
# model's session computes no delay before the writer runs: a port net
# reduced at the constraints' 4 fF stays in the writer's port arcs on top
# of its own load sweep.
#
# OpenSTA's SDF reader misses instances whose names hold escaped
# characters, which every name of the flattened hierarchy does. Both
# sessions rename the instances by their database id, because the model
# keeps no instance names.
foreach inst [[ord::get_db_block] getInsts] {
    $inst rename "cell_[$inst getId]"
}
set nominal_sdf $views/logs/polecat_ms_${corner}_nominal.sdf
set derated_sdf $views/logs/polecat_ms_${corner}_derated.sdf
if {$step eq "delays"} {
    write_sdf -no_timestamp -no_version -digits 3 $nominal_sdf
    exit
}

# Derates of the mode SDC
set channel [open $sdc_file]
set sdc_lines [split [read $channel] "\n"]
close $channel
set derates {cell {early 1.0 late 1.0} net {early 1.0 late 1.0}}
set master_derates {}
foreach line $sdc_lines {
    if {![string match set_timing_derate* $line]} continue
    if {[regexp {^set_timing_derate(?: -(cell|net)_delay)? -(early|late) ([0-9.]+)$} $line -> kind side value]} {
        foreach kind [expr {$kind eq "" ? {cell net} : $kind}] {
            dict set derates $kind $side $value
        }
    } elseif {[regexp {^set_timing_derate -cell_delay -(early|late) ([0-9.]+) \[get_lib_cells \{(.+)\}\]$} $line -> side value cells]} {
        foreach cell $cells {
            dict set master_derates [lindex [split $cell /] end] $side $value
        }
    } else {
        error "no rule for this derate of $sdc_file: $line"
    }
}
puts "derates: $derates, by master: $master_derates"
unset_timing_derate

set channel [open $nominal_sdf]
set sdf_lines [split [read $channel] "\n"]
close $channel

# Rise and fall values of an SDF delay, each {low high} or empty
proc delay_values {text} {
    set values [lmap {- low high} [regexp -all -inline {\((?:(-?[0-9.]+)::(-?[0-9.]+))?\)} $text] {
        expr {$low eq "" ? {} : [list $low $high]}
    }]
    return [expr {[llength $values] == 1 ? [list {*}$values {*}$values] : $values}]
}

proc format_values {values early late} {
    return [join [lmap value $values {
        expr {$value eq "" ? "()" : [format "(%.3f::%.3f)" [expr {[lindex $value 0] * $early}] \
                                                          [expr {[lindex $value 1] * $late}]]}
    }] " "]
}

# Cells that drive output ports, with the largest late delay of each
set port_drivers {}
set instance ""
foreach line $sdf_lines {
    if {[regexp {^  \(INSTANCE ?(.*)\)$} $line -> instance]} continue
    if {[regexp {^    \(INTERCONNECT (\S+) (\S+) } $line -> from to]
        && [string first / $to] < 0 && [string first / $from] > 0} {
        dict set port_drivers [lindex [split $from /] 0] 0.0
    } elseif {[regexp {\(IOPATH \S+ \S+ (.*)$} $line -> text] && [dict exists $port_drivers $instance]} {
        foreach value [delay_values $text] {
            if {$value ne "" && [lindex $value 1] > [dict get $port_drivers $instance]} {
                dict set port_drivers $instance [lindex $value 1]
            }
        }
    }
}
puts "[dict size $port_drivers] cells drive output ports"

# The reader rejects the conditions of many conditional arcs and leaves
# them at the unconditional value, which is not their earliest. Each pair
# of pins therefore gets one unconditional delay that spans all its
# conditions, as the timer takes them without constants.
#
# Timing checks stay computed, because annotated values no longer follow
# the slews of each check. The cells that drive output ports keep their
# computed delays too, because the writer counts an annotated driver's
# delay into the port arc a second time. Their late derate goes onto the
# net to the port instead.
set net_early  [dict get $derates net early]
set net_late   [dict get $derates net late]
set derated    {}
set skip       ""
set paths      {}
foreach line $sdf_lines {
    if {$skip ne ""} {
        if {$line eq $skip} {
            set skip ""
        }
        continue
    }

    # Cell, and its derates
    if {$line eq " (CELL"} {
        set cell_start [llength $derated]
    } elseif {[regexp {^  \(CELLTYPE "(.+)"\)$} $line -> cell_type]} {
        set early [dict get $derates cell early]
        set late  [dict get $derates cell late]
        if {[dict exists $master_derates $cell_type]} {
            set early [dict get $master_derates $cell_type early]
            set late  [dict get $master_derates $cell_type late]
        }
    } elseif {[regexp {^  \(INSTANCE (.+)\)$} $line -> instance] && [dict exists $port_drivers $instance]} {
        set derated [lreplace $derated[set derated {}] $cell_start end]
        set skip " )"
        continue
    } elseif {$line eq "  (TIMINGCHECK"} {
        set skip "  )"
        continue
    }

    # Wires, with the driver's late derate on a net to a port
    if {[regexp {^    \(INTERCONNECT (\S+) (\S+) (.*)$} $line -> from to text]} {
        set extra 0.0
        if {[string first / $to] < 0 && [string first / $from] > 0} {
            set extra [expr {([dict get $derates cell late] - 1.0) * [dict get $port_drivers [lindex [split $from /] 0]]}]
        }
        set values [lmap value [delay_values $text] {
            expr {$value eq "" ? {} : [list [lindex $value 0] [expr {[lindex $value 1] + $extra / $net_late}]]}
        }]
        lappend derated "    (INTERCONNECT $from $to [format_values $values $net_early $net_late])"
        continue
    }

    # Cell arcs, one envelope for each pair of pins
    if {[string match "    (COND *" $line]} continue
    if {[regexp {^     ?\(IOPATH (\S+) (\S+) (.*)$} $line -> from to text]} {
        set key [list $from $to]
        set values [delay_values $text]
        if {[dict exists $paths $key]} {
            set values [lmap old [dict get $paths $key] new $values {
                if {$old eq ""} {
                    set new
                } elseif {$new eq ""} {
                    set old
                } else {
                    list [expr {min([lindex $old 0], [lindex $new 0])}] [expr {max([lindex $old 1], [lindex $new 1])}]
                }
            }]
        }
        dict set paths $key $values
        continue
    }
    if {$line eq "   )" && [dict size $paths] > 0} {
        dict for {key values} $paths {
            lappend derated "    (IOPATH [join $key] [format_values $values $early $late])"
        }
        set paths {}
    }
    lappend derated $line
}
set channel [open $derated_sdf w]
puts -nonewline $channel [join $derated "\n"]
close $channel
unset sdf_lines derated

# The writer's clock-to-output tables fall below the flat timing above
# about 4 fF, so its model is only the template of both models of
# flow/model_tables.tcl, which measure those tables again.
read_sdf $derated_sdf
report_annotated_delay
write_timing_model -library_name polecat_ms_${corner}_late -cell_name $design \
    $views/logs/polecat_ms_${corner}_template.lib
