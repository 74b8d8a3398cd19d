# ============================================================================
# model_tables.tcl -- late and early timing models of one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set_thread_count 4

set odb    [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/final.odb"}]
set views  [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$root/build/views"}]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {$corner ni {slow typical fast}} {
    error "VIEW_CORNER is slow, typical or fast, not '$corner'"
}
set typical_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]

# ----------------------------------------------------------------------------
# Arcs of the writer's model
# ----------------------------------------------------------------------------

# write_timing_model gives each output one arc, from its latest path, but
# its tables fall below the flat timing above about 4 fF, and it gives each
# input check a single value. Both models are its model with the tables of
# those arcs and checks measured again, the late model's arcs from the
# latest path and the early model's from the earliest, so their cell, pins,
# arcs and clock tree paths stay exactly the writer's.
set template $views/logs/polecat_ms_${corner}_template.lib
set channel [open $template]
set template_lines [split [read $channel] "\n"]
close $channel

set arcs      {}
set pin_caps  {}
set loads     {}
set checks    {}
set pin       ""
set direction ""
foreach line $template_lines {
    if {[regexp {^\s*pin\("(.+)"\) \{$} $line -> pin]} {
        set direction ""
        set clock ""
        set check ""
    } elseif {[regexp {^\s*bus\(} $line]} {
        set pin ""
    } elseif {[regexp {^\s*direction : (\w+);$} $line -> direction]} {
    } elseif {$pin ne "" && $direction eq "output" && [regexp {^\s*capacitance : ([0-9.]+);$} $line -> cap]} {
        dict set pin_caps $pin $cap
    } elseif {[regexp {^\s*related_pin : "(.+)";$} $line -> clock]} {
    } elseif {$direction eq "output" && [regexp {^\s*timing_type : (\w+);$} $line -> type]} {
        if {$type ne "rising_edge" || [dict exists $arcs $pin]} {
            error "output $pin of $template has a $type arc from $clock, this step has a rule only for one rising_edge arc"
        }
        dict set arcs $pin $clock
    } elseif {$direction eq "output" && [regexp {^\s*index_1\("(.+)"\);$} $line -> index]} {
        foreach load [split [string map {" " ""} $index] ,] {
            lappend loads [format %.5f $load]
        }
        set loads [lsort -real -unique $loads]
    } elseif {$direction eq "input" && [regexp {^\s*timing_type : (\w+);$} $line -> type]} {
        set check ""
        if {[regexp {^(setup|hold)_rising$} $type -> kind]} {
            set check [list $pin $clock $kind]
        } elseif {$type ni {min_clock_tree_path max_clock_tree_path}} {
            error "input $pin of $template has a $type arc from $clock, this step has a rule only for setup_rising and hold_rising"
        }
    } elseif {$direction eq "input" && [regexp {^\s*(rise|fall)_constraint\((\w+)\) \{$} $line -> edge table]} {
        if {$table ne "scalar"} {
            error "the $edge constraint of $pin in $template is a $table table, this step has a rule only for single values"
        }
        dict lappend checks $check $edge
    }
}
if {[dict size $arcs] == 0} {
    error "no clock-to-output arcs in $template"
}
if {[lsort [dict keys $pin_caps]] ne [lsort [dict keys $arcs]]} {
    error "the outputs of $template with a capacitance are not those with an arc"
}
set clocks [lsort -unique [dict values $arcs]]
puts "[dict size $arcs] clock-to-output arcs from $clocks, loads $loads fF"
set check_ports [lsort -unique [lmap check [dict keys $checks] {lindex $check 0}]]
puts "[dict size $checks] setup and hold checks on [llength $check_ports] inputs"

# ----------------------------------------------------------------------------
# Flat timing with the block's derates
# ----------------------------------------------------------------------------

# The timer applies the SDC's derates itself, so this session needs none of
# the SDF that the writer's model is written from.
suppress_message STA 1212
foreach lib [concat [set ${corner}_libs] $macro_libs] {
    read_liberty $lib
}
read_db $odb
set spef $views/polecat_ms_$corner.spef
read_spef $spef
set sdc_file $views/polecat_ms_func.sdc
read_constraints

# ----------------------------------------------------------------------------
# Setup and hold of every input, transition by transition
# ----------------------------------------------------------------------------

# Each check is timed from the kit's own slew points of 5 to 80 ps at the
# input and from each midpoint, setup with late data against an early
# clock and hold with early data against a late clock, as the derates give
# them. Each input has a query of its own, because one query from every
# input loses the worst paths of some AHB-Lite inputs.
set transitions {5.00000 10.00000 20.00000 40.00000 80.00000}
set transition_points $transitions
foreach low [lrange $transitions 0 end-1] high [lrange $transitions 1 end] {
    lappend transition_points [format %.5f [expr {($low + $high) / 2.0}]]
}

set constraints {}
foreach transition $transition_points {
    set_input_transition $transition [get_ports $check_ports]
    foreach port $check_ports {
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay min_max \
                          -group_path_count 10 -endpoint_path_count 1]
            foreach end $ends {
                if {[$end is_unconstrained]} continue
                set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                if {[$end min_max] eq "max"} {
                    set kind  setup
                    set value [expr {1e12 * ($data + [$end margin] - [$end target_clk_delay])}]
                } else {
                    set kind  hold
                    set value [expr {1e12 * ([$end margin] + [$end target_clk_delay] - $data)}]
                }
                set check [list $port [get_name [$end target_clk]] $kind $edge]
                if {![dict exists $constraints $check $transition] || $value > [dict get $constraints $check $transition]} {
                    dict set constraints $check $transition $value
                }
            }
        }
    }
}
set_input_transition 0 [get_ports $check_ports]
dict for {check edges} $checks {
    foreach edge $edges {
        if {![dict exists $constraints [list {*}$check $edge]]
            || [dict size [dict get $constraints [list {*}$check $edge]]] != [llength $transition_points]} {
            error "no [lindex $check 2] path from [lindex $check 0] $edge against [lindex $check 1] at some transitions"
        }
    }
}

# ----------------------------------------------------------------------------
# Parasitics of the nets to the outputs
# ----------------------------------------------------------------------------

# OpenSTA keeps each port net's reduced parasitics from the first load that
# it times, so that a later set_load gives neither the delay nor the slew of
# a fresh session. Reading a net's SPEF again clears them. Each load
# therefore reads the port nets again from a SPEF of their own, since the
# whole file takes about 12 s a read.
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
        dict set port_nets [[$bterm getNet] getName] 1
    }
}

set channel [open $spef]
set text [read $channel]
close $channel
set map_start   [string first "\n*NAME_MAP\n" $text]
set ports_start [string first "\n*PORTS\n" $text]
set nets_start  [string first "\n*D_NET " $text]
if {$map_start < 0 || $ports_start < $map_start || $nets_start < $ports_start} {
    error "$spef has no name map, ports and nets in that order"
}
set map_lines [split [string trim [string range $text $map_start+11 $ports_start]] "\n"]

set blocks {}
set offset $nets_start
foreach line $map_lines {
    if {![regexp {^(\S+) (\S+)$} $line -> index name]
        || ![dict exists $port_nets [string map {\\ ""} $name]]} continue
    set start [string first "\n*D_NET $index " $text $offset]
    if {$start < 0} {
        set start [string first "\n*D_NET $index " $text $nets_start]
    }
    if {$start < 0} {
        error "no parasitics of [string map {\\ ""} $name] in $spef"
    }
    set offset [string first "\n*END" $text $start]
    lappend blocks [string range $text $start+1 $offset+4]
}
if {[llength $blocks] != [dict size $port_nets]} {
    error "[llength $blocks] of [dict size $port_nets] output nets found in $spef"
}

set blocks [join $blocks "\n\n"]
set used {}
foreach {- index} [regexp -all -inline {(\*\d+)[: \n]} $blocks] {
    dict set used $index 1
}
set port_spef $views/logs/polecat_ms_${corner}_ports.spef
set channel [open $port_spef w]
puts $channel [string range $text 0 $map_start]
puts $channel "*NAME_MAP"
foreach line $map_lines {
    if {[dict exists $used [lindex $line 0]]} {
        puts $channel $line
    }
}
puts $channel [string range $text $ports_start+1 $nets_start]
puts $channel $blocks
close $channel
unset text blocks map_lines
puts "[dict size $port_nets] output nets written to $port_spef"

# ----------------------------------------------------------------------------
# Earliest and latest change at every output, load by load
# ----------------------------------------------------------------------------

# Table indices, then the midpoint of each pair of neighbours
set points $loads
foreach low [lrange $loads 0 end-1] high [lrange $loads 1 end] {
    lappend points [format %.5f [expr {($low + $high) / 2.0}]]
}

# A chip tool adds the model's output pin capacitance to the load that it
# looks up, so each output is timed with that much less than the index.
set arrivals {}
set slews    {}
foreach load $points {
    dict for {port cap} $pin_caps {
        set_load [expr {$load - $cap}] [get_ports $port]
    }
    read_spef $port_spef
    foreach side {min max} {
        foreach clock $clocks {
            foreach edge {rise fall} {
                set ends [find_timing_paths -rise_from [get_clocks $clock] -${edge}_to [all_outputs] \
                              -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
                foreach end $ends {
                    if {[$end is_unconstrained] || [$end is_path_delay]} continue
                    set port [get_full_name [$end pin]]
                    if {![dict exists $arcs $port] || [dict get $arcs $port] ne $clock} continue
                    dict set arrivals $side $port $edge $load [expr {1e12 * [$end data_arrival_time]}]
                    dict set slews $side $port $edge $load [get_property [$end pin] slew_${side}_$edge]
                }
            }
        }
    }
}
foreach side {min max} {
    foreach port [dict keys $arcs] {
        foreach edge {rise fall} {
            if {![dict exists $arrivals $side $port $edge]
                || [dict size [dict get $arrivals $side $port $edge]] != [llength $points]} {
                error "no $side $edge path to $port from [dict get $arcs $port] at some loads"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Tables on the safe side of every point between their own
# ----------------------------------------------------------------------------

# Shift of each index point, by how far the line between it and each
# neighbour lies on the unsafe side of the midpoint. The points list the
# index and then the midpoints in order. Sign 1 lowers a table, -1 raises it.
proc midpoint_shifts {values index points sign} {
    set shifts [lrepeat [llength $index] 0.0]
    for {set i 0} {$i < [llength $index] - 1} {incr i} {
        set low    [dict get $values [lindex $index $i]]
        set high   [dict get $values [lindex $index $i+1]]
        set middle [dict get $values [lindex $points [expr {[llength $index] + $i}]]]
        set excess [expr {$sign * (($low + $high) / 2.0 - $middle)}]
        foreach j [list $i [expr {$i + 1}]] {
            lset shifts $j [expr {max([lindex $shifts $j], $excess)}]
        }
    }
    return $shifts
}

# Delay and slew rise faster than linearly with load, so the line between
# two index points lies above the midpoint (by up to 4 ps between 46 and
# 92 fF). The early tables lower both points by that excess. The late
# tables raise both points wherever the midpoint lies above the line.
foreach side {min max} {
    set sign [expr {$side eq "min" ? 1.0 : -1.0}]
    set moved 0.0
    foreach table {arrivals slews} {
        dict for {port edges} [dict get [set $table] $side] {
            dict for {edge values} $edges {
                set shifts [midpoint_shifts $values $loads $points $sign]
                foreach load $loads shift $shifts {
                    dict set $table $side $port $edge $load [expr {[dict get $values $load] - $sign * $shift}]
                    if {$table eq "arrivals"} {
                        set moved [expr {max($moved, $shift)}]
                    }
                }
            }
        }
    }
    puts [format "%s delays moved by up to %.2f ps for the midpoints" $side $moved]
}

# A setup or hold constraint is safe where it is no smaller than the flat
# check, so both tables are raised like the late ones.
set moved 0.0
dict for {check values} $constraints {
    foreach transition $transitions shift [midpoint_shifts $values $transitions $transition_points -1.0] {
        dict set constraints $check $transition [expr {[dict get $values $transition] + $shift}]
        set moved [expr {max($moved, $shift)}]
    }
}
puts [format "setup and hold constraints moved by up to %.2f ps for the midpoints" $moved]

# ----------------------------------------------------------------------------
# Writer's model with the measured tables
# ----------------------------------------------------------------------------

# Model of one side from the template lines, with the change of each table
# against the writer's own
proc write_model {side name} {
    global template_lines arcs arrivals slews checks constraints transitions views corner odb spef sdc_file template
    set model $views/polecat_ms_${corner}_$name.lib
    set lines [list \
        "/* [file tail $model]: generated by flow/model_tables.tcl from [file tail $template] of write_timing_model" \
        "   and flat timing of [file tail $odb] with [file tail $spef] and [file tail $sdc_file]. */"]
    set renamed     0
    set templated   0
    set replaced    0
    set constrained 0
    set changes     {delay {0.0 0.0} slew {0.0 0.0} setup {0.0 0.0} hold {0.0 0.0}}
    set pin         ""
    set check       ""
    set constraint  ""
    foreach line $template_lines {
        if {[regexp {^library \(polecat_ms_\w+_late\) \{$} $line]} {
            lappend lines "library (polecat_ms_${corner}_$name) \{"
            incr renamed
            continue
        }
        if {[regexp {^(\s*)comment\s*: "";$} $line -> indent]} {
            lappend lines "${indent}comment                        : \"[string totitle $name] model by flow/model_tables.tcl\";"
            continue
        }
        if {[regexp {^(\s*)lu_table_template\(template_1\) \{$} $line -> indent]} {
            lappend lines "${indent}lu_table_template(input_transition) \{" \
                          "${indent}  variable_1 : constrained_pin_transition;" \
                          "${indent}  index_1(\"[join $transitions {, }]\");" \
                          "${indent}\}"
            incr templated
        }
        if {[regexp {^\s*pin\("(.+)"\) \{$} $line -> pin]} {
            set table ""
            set check ""
        } elseif {[regexp {^\s*(cell|rise|fall)_(rise|fall|transition)\(\w+\) \{$} $line -> first second]} {
            set table [expr {$second eq "transition" ? "slew $first" : "delay $second"}]
        } elseif {[regexp {^\s*index_1\("(.+)"\);$} $line -> index]} {
            set index [split [string map {" " ""} $index] ,]
        } elseif {[regexp {^(\s*)values\("(.+)"\);$} $line -> indent old] && [dict exists $arcs $pin] && $table ne ""} {
            lassign $table kind edge
            set source [expr {$kind eq "delay" ? $arrivals : $slews}]
            set values [lmap load $index {
                format %.5f [dict get $source $side $pin $edge [format %.5f $load]]
            }]
            foreach new $values old [split [string map {" " ""} $old] ,] {
                lassign [dict get $changes $kind] lowest highest
                dict set changes $kind [list [expr {min($lowest, $new - $old)}] [expr {max($highest, $new - $old)}]]
            }
            lappend lines "${indent}values(\"[join $values ,]\");"
            set table ""
            incr replaced
            continue
        } elseif {[regexp {^\s*related_pin : "(.+)";$} $line -> clock]} {
        } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;$} $line -> kind]} {
            set check [list $pin $clock $kind]
        } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge] && [dict exists $checks $check]} {
            set constraint [list {*}$check $edge]
            lappend lines "${indent}${edge}_constraint(input_transition) \{"
            continue
        } elseif {[regexp {^(\s*)values\("(.+)"\);$} $line -> indent old] && $constraint ne ""} {
            set kind [lindex $constraint 2]
            set values [lmap transition $transitions {
                format %.5f [dict get $constraints $constraint $transition]
            }]
            foreach new $values {
                lassign [dict get $changes $kind] lowest highest
                dict set changes $kind [list [expr {min($lowest, $new - $old)}] [expr {max($highest, $new - $old)}]]
            }
            lappend lines "${indent}index_1(\"[join $transitions {, }]\");" "${indent}values(\"[join $values ,]\");"
            set constraint ""
            incr constrained
            continue
        }
        lappend lines $line
    }
    if {$renamed != 1} {
        error "$template has no library group named polecat_ms_CORNER_late"
    }
    if {$templated != 1} {
        error "$template has no table template named template_1"
    }
    if {$replaced != 4 * [dict size $arcs]} {
        error "$replaced tables replaced, expected four for each of [dict size $arcs] outputs"
    }
    set expected [llength [concat {*}[dict values $checks]]]
    if {$constrained != $expected} {
        error "$constrained constraints replaced, expected $expected"
    }

    set channel [open $model w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
    puts "$replaced tables of [dict size $arcs] outputs and $constrained constraint tables written to $model"
    dict for {kind range} $changes {
        puts [format "  %s against the writer's: %.2f to %.2f ps" $kind {*}$range]
    }
}

write_model max late
write_model min early
