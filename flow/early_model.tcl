# ============================================================================
# early_model.tcl -- early timing model of one corner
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
# Clock-to-output arcs of the late model
# ----------------------------------------------------------------------------

# write_timing_model gives each output one arc, from its latest path. The
# early model is the late model with the tables of those arcs measured
# again from the earliest path, so its cell, pins, checks and clock tree
# paths stay exactly those of the late model.
set late_model $views/polecat_ms_${corner}_late.lib
set channel [open $late_model]
set late_lines [split [read $channel] "\n"]
close $channel

set arcs      {}
set pin_caps  {}
set loads     {}
set pin       ""
set direction ""
foreach line $late_lines {
    if {[regexp {^\s*pin\("(.+)"\) \{$} $line -> pin]} {
        set direction ""
        set clock ""
    } elseif {[regexp {^\s*bus\(} $line]} {
        set pin ""
    } elseif {[regexp {^\s*direction : (\w+);$} $line -> direction]} {
    } elseif {$pin ne "" && $direction eq "output" && [regexp {^\s*capacitance : ([0-9.]+);$} $line -> cap]} {
        dict set pin_caps $pin $cap
    } elseif {[regexp {^\s*related_pin : "(.+)";$} $line -> clock]} {
    } elseif {$direction eq "output" && [regexp {^\s*timing_type : (\w+);$} $line -> type]} {
        if {$type ne "rising_edge" || [dict exists $arcs $pin]} {
            error "output $pin of $late_model has a $type arc from $clock, the early model has a rule only for one rising_edge arc"
        }
        dict set arcs $pin $clock
    } elseif {$direction eq "output" && [regexp {^\s*index_1\("(.+)"\);$} $line -> index]} {
        foreach load [split [string map {" " ""} $index] ,] {
            lappend loads [format %.5f $load]
        }
        set loads [lsort -real -unique $loads]
    }
}
if {[dict size $arcs] == 0} {
    error "no clock-to-output arcs in $late_model"
}
if {[lsort [dict keys $pin_caps]] ne [lsort [dict keys $arcs]]} {
    error "the outputs of $late_model with a capacitance are not those with an arc"
}
set clocks [lsort -unique [dict values $arcs]]
puts "[dict size $arcs] clock-to-output arcs from $clocks, loads $loads fF"

# ----------------------------------------------------------------------------
# Flat timing with the block's derates
# ----------------------------------------------------------------------------

# The timer applies the SDC's derates itself, so this session needs none of
# the SDF that the late model is written from.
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
# Earliest change at every output, load by load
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
    foreach clock $clocks {
        foreach edge {rise fall} {
            set ends [find_timing_paths -rise_from [get_clocks $clock] -${edge}_to [all_outputs] \
                          -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
            foreach end $ends {
                if {[$end is_unconstrained] || [$end is_path_delay]} continue
                set port [get_full_name [$end pin]]
                if {![dict exists $arcs $port] || [dict get $arcs $port] ne $clock} continue
                dict set arrivals $port $edge $load [expr {1e12 * [$end data_arrival_time]}]
                dict set slews $port $edge $load [get_property [$end pin] slew_min_$edge]
            }
        }
    }
}
foreach port [dict keys $arcs] {
    foreach edge {rise fall} {
        if {[dict size [dict get $arrivals $port $edge]] != [llength $points]} {
            error "no earliest $edge path to $port from [dict get $arcs $port] at some loads"
        }
    }
}

# ----------------------------------------------------------------------------
# Tables no later than any load between their points
# ----------------------------------------------------------------------------

# Delay and slew rise faster than linearly with load, so the line between
# two index points can lie above the midpoint (by up to 4 ps between 46
# and 92 fF). Both points are lowered by that excess, which keeps every
# table at or below the flat timing at each point and midpoint.
set lowered 0.0
foreach table {arrivals slews} {
    dict for {port edges} [set $table] {
        dict for {edge values} $edges {
            set drops [lrepeat [llength $loads] 0.0]
            for {set i 0} {$i < [llength $loads] - 1} {incr i} {
                set low  [dict get $values [lindex $loads $i]]
                set high [dict get $values [lindex $loads $i+1]]
                set middle [dict get $values [lindex $points [expr {[llength $loads] + $i}]]]
                set excess [expr {($low + $high) / 2.0 - $middle}]
                foreach j [list $i [expr {$i + 1}]] {
                    lset drops $j [expr {max([lindex $drops $j], $excess)}]
                }
            }
            foreach load $loads drop $drops {
                dict set $table $port $edge $load [expr {[dict get $values $load] - $drop}]
                if {$table eq "arrivals"} {
                    set lowered [expr {max($lowered, $drop)}]
                }
            }
        }
    }
}
puts [format "delays lowered by up to %.2f ps for the midpoints" $lowered]

# ----------------------------------------------------------------------------
# Late model with the earliest tables
# ----------------------------------------------------------------------------

set early_model $views/polecat_ms_${corner}_early.lib
set lines [list \
    "/* [file tail $early_model]: generated by flow/early_model.tcl from [file tail $late_model]" \
    "   and flat timing of [file tail $odb] with [file tail $spef] and [file tail $sdc_file]. */"]
set renamed  0
set replaced 0
set pin      ""
foreach line $late_lines {
    if {[regexp {^library \(polecat_ms_\w+_late\) \{$} $line]} {
        lappend lines "library (polecat_ms_${corner}_early) \{"
        incr renamed
        continue
    }
    if {[regexp {^(\s*)comment\s*: "";$} $line -> indent]} {
        lappend lines "${indent}comment                        : \"Early model by flow/early_model.tcl\";"
        continue
    }
    if {[regexp {^\s*pin\("(.+)"\) \{$} $line -> pin]} {
        set table ""
    } elseif {[regexp {^\s*(cell|rise|fall)_(rise|fall|transition)\(\w+\) \{$} $line -> first second]} {
        set table [expr {$second eq "transition" ? "slew $first" : "delay $second"}]
    } elseif {[regexp {^\s*index_1\("(.+)"\);$} $line -> index]} {
        set index [split [string map {" " ""} $index] ,]
    } elseif {[regexp {^(\s*)values\(".+"\);$} $line -> indent] && [dict exists $arcs $pin] && $table ne ""} {
        lassign $table kind edge
        set source [expr {$kind eq "delay" ? $arrivals : $slews}]
        set values [lmap load $index {
            format %.5f [dict get $source $pin $edge [format %.5f $load]]
        }]
        lappend lines "${indent}values(\"[join $values ,]\");"
        set table ""
        incr replaced
        continue
    }
    lappend lines $line
}
if {$renamed != 1} {
    error "$late_model has no library group named polecat_ms_CORNER_late"
}
if {$replaced != 4 * [dict size $arcs]} {
    error "$replaced tables replaced, expected four for each of [dict size $arcs] outputs"
}

set channel [open $early_model w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "$replaced tables of [dict size $arcs] outputs written to $early_model"
