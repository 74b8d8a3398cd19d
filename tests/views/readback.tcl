# ============================================================================
# readback.tcl -- hand-off views read back in OpenROAD and OpenSTA
# ============================================================================

set views  $::env(VIEWS)
set out    $::env(READBACK_OUT)
set check  $::env(READBACK_CHECK)
set corner [expr {[info exists ::env(READBACK_CORNER)] ? $::env(READBACK_CORNER) : "slow"}]
set mode   [expr {[info exists ::env(READBACK_MODE)] ? $::env(READBACK_MODE) : "func"}]
set side   [expr {[info exists ::env(READBACK_SIDE)] ? $::env(READBACK_SIDE) : "late"}]
set name   [expr {[info exists ::env(READBACK_NAME)] ? $::env(READBACK_NAME) : $check}]

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

proc section {title} {
    puts "\n== $title"
}

# Kit corner, voltage and temperature of each view corner
set corner_conditions {
    slow    {SS 0.63 100}
    typical {TT 0.70 25}
    fast    {FF 0.77 0}
}
if {![dict exists $corner_conditions $corner]} {
    fail "READBACK_CORNER is slow, typical or fast, not '$corner'"
}
if {$side ni {late early}} {
    fail "READBACK_SIDE is late or early, not '$side'"
}

# Port groups by clock, as the specification budgets them
set core_chains   {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_in  [lmap chain $core_chains {format "scan_in\[%d\]" $chain}]
set core_scan_out [lmap chain $core_chains {format "scan_out\[%d\]" $chain}]
set input_groups [list \
    dg_group         core_clk {dg_valid dg_inst_valid[*] dg_bytes[*] dg_length[*] dg_prefix[*]} \
    rn_credit_return core_clk {rn_credit_return[*]} \
    bf_flush         core_clk {bf_flush} \
    ahb_in           fab_clk  {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]} \
    scan_in_core     core_clk $core_scan_in \
    scan_in_fab      fab_clk  {scan_in[15]}]
set output_groups [list \
    dg_ready         core_clk {dg_ready} \
    rn_uop_valid     core_clk {rn_uop_valid[*]} \
    rn_uop           core_clk {rn_uop[*]} \
    ahb_out          fab_clk  {hreadyout hresp hrdata[*]} \
    scan_out_core    core_clk $core_scan_out \
    scan_out_fab     fab_clk  {scan_out[15]}]

# Worst port arc of a group, in ps, from the timer's own path ends. An input
# gives its setup or hold constraint against the clock port, counted as data
# delay plus library margin less capture clock latency, and an output its
# delay from the clock port. Both are what a timing model should give for
# an ideal driver at the port.
proc worst_arc {direction ports clock side} {
    if {$direction eq "in"} {
        set ends [find_timing_paths -from [get_ports $ports] -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    } else {
        set ends [find_timing_paths -to [get_ports $ports] -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    }
    set worst ""
    foreach end $ends {
        if {[$end is_unconstrained] || [$end is_path_delay]} continue
        if {[get_name [$end target_clk]] ne $clock} continue
        if {$direction eq "in"} {
            set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
            if {$side eq "max"} {
                set value [expr {$data + [$end margin] - [$end target_clk_delay]}]
            } else {
                set value [expr {[$end margin] + [$end target_clk_delay] - $data}]
            }
            set later 1
        } else {
            set value [$end data_arrival_time]
            set later [expr {$side eq "max"}]
        }
        set value [expr {1e12 * $value}]
        if {$worst eq "" || ($later && $value > $worst) || (!$later && $value < $worst)} {
            set worst $value
        }
    }
    return $worst
}

# Rows of one session's arc table: setup and hold of each input group,
# latest and earliest clock to output of each output group
proc arc_rows {} {
    set rows {}
    foreach {group clock ports} $::input_groups {
        foreach {kind side} {setup max hold min} {
            set value [worst_arc in $ports $clock $side]
            if {$value eq ""} {
                fail "no $kind path from $group ($ports) against $clock"
            }
            lappend rows $kind $group $clock $value
        }
    }
    foreach {group clock ports} $::output_groups {
        foreach {kind side} {output_max max output_min min} {
            set value [worst_arc out $ports $clock $side]
            if {$value eq ""} {
                fail "no $kind path to $group ($ports) from $clock"
            }
            lappend rows $kind $group $clock $value
        }
    }
    return $rows
}

proc write_rows {file rows} {
    set channel [open $file w]
    foreach {kind group clock value} $rows {
        puts $channel [format "%-10s %-16s %-8s %10.2f" $kind $group $clock $value]
    }
    close $channel
    foreach {kind group clock value} $rows {
        puts [format "  %-10s %-16s %-8s %10.2f ps" $kind $group $clock $value]
    }
}

# Insertion delay at the registers, midway between early and late at each
# pin as the port budgets count it. Clock gates and macros are left out, as
# the mean arrival leaves them out.
proc insertion_rows {} {
    puts [format "  %-8s %9s %11s %9s %9s %9s %11s" Clock Registers "Early min" "Mid min" "Mid mean" "Mid max" "Late max"]
    set rows {}
    foreach clock {core_clk fab_clk} {
        set mids {}
        set early {}
        set late {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set lib_cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
            if {[string match ICG* $lib_cell] || [string match fake* $lib_cell]} continue
            set low  [get_property $pin arrival_min_rise]
            set high [get_property $pin arrival_max_rise]
            lappend early $low
            lappend late $high
            lappend mids [expr {($low + $high) / 2.0}]
        }
        if {[llength $mids] == 0} {
            fail "no register clock pins on $clock"
        }
        set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
        puts [format "  %-8s %9d %11.1f %9.1f %9.1f %9.1f %11.1f" $clock [llength $mids] \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$mids] $mean \
            [tcl::mathfunc::max {*}$mids] [tcl::mathfunc::max {*}$late]]
        lappend rows min_clock_tree_path $clock $clock [tcl::mathfunc::min {*}$early] \
                     max_clock_tree_path $clock $clock [tcl::mathfunc::max {*}$late] \
                     mean_arrival $clock $clock $mean
    }
    return $rows
}

proc kit_libraries {corner} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set kit [dict get $::corner_conditions $corner]
    set libs {}
    foreach flavor {RVT LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            lappend libs $lib_dir/asap7sc7p5t_[format $group $flavor [lindex $kit 0]]
        }
    }
    return [concat $libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib]
}

# Loads of the clock-to-output check, each with its output's pin
# capacitance taken off: the late model's table indices and the midpoint of
# each pair of neighbours, so that the chip's timer looks up exactly each
# point and the middle of each segment
proc check_loads {corner} {
    set model $::views/polecat_ms_${corner}_late.lib
    if {![file exists $model]} {
        fail "no model $model for the loads of the check"
    }
    set channel [open $model]
    set lines [split [read $channel] "\n"]
    close $channel
    set caps {}
    set index {}
    set pin ""
    set direction ""
    foreach line $lines {
        if {[regexp {^\s*pin\("(.+)"\) \{$} $line -> pin]} {
            set direction ""
        } elseif {[regexp {^\s*bus\(} $line]} {
            set pin ""
        } elseif {[regexp {^\s*direction : (\w+);$} $line -> direction]} {
        } elseif {$pin ne "" && $direction eq "output" && [regexp {^\s*capacitance : ([0-9.]+);$} $line -> cap]} {
            dict set caps $pin $cap
        } elseif {$direction eq "output" && [regexp {^\s*index_1\("(.+)"\);$} $line -> values]} {
            set values [split [string map {" " ""} $values] ,]
            if {$index ne "" && $values ne $index} {
                fail "the clock-to-output tables of $model differ in their loads"
            }
            set index $values
        }
    }
    if {[llength $index] < 2 || [dict size $caps] == 0} {
        fail "no output pins with load tables in $model"
    }
    set points $index
    foreach low [lrange $index 0 end-1] high [lrange $index 1 end] {
        lappend points [expr {($low + $high) / 2.0}]
    }
    return [list [lsort -real $points] $caps]
}

# Clock to output and output transition of every output pin at each load
# of the check, one row for each side, pin, edge and load. Flat timing
# reads the output nets' SPEF again after each set_load, because OpenSTA
# otherwise keeps each net's parasitics as reduced at the first load.
proc load_rows {corner sides {port_spef ""}} {
    lassign [check_loads $corner] points caps
    set rows {}
    foreach load $points {
        dict for {port cap} $caps {
            set_load [expr {$load - $cap}] [get_ports $port]
        }
        if {$port_spef ne ""} {
            read_spef $port_spef
        }
        foreach side $sides {
            set count 0
            foreach {group clock ports} $::output_groups {
                foreach edge {rise fall} {
                    set ends [find_timing_paths -${edge}_to [get_ports $ports] -path_delay $side \
                                  -group_path_count 1000000 -endpoint_path_count 1]
                    foreach end $ends {
                        if {[$end is_unconstrained] || [$end is_path_delay]} continue
                        if {[get_name [$end target_clk]] ne $clock} continue
                        set pin [get_full_name [$end pin]]
                        lappend rows output_$side $pin $edge $load [expr {1e12 * [$end data_arrival_time]}] \
                                     slew_$side $pin $edge $load [get_property [$end pin] slew_${side}_$edge]
                        incr count
                    }
                }
            }
            if {$count != 2 * [dict size $caps]} {
                fail "$count $side clock-to-output paths at [format %.2f $load] fF, expected two for each of [dict size $caps] outputs"
            }
        }
    }
    return $rows
}

proc write_load_rows {file rows {point "Load (fF)"}} {
    set channel [open $file w]
    foreach {kind pin edge load value} $rows {
        puts $channel [format "%-10s %-20s %-4s %9.5f %10.3f" $kind $pin $edge $load $value]
    }
    close $channel
    set ranges {}
    foreach {kind pin edge load value} $rows {
        set key [list $kind [format %.2f $load]]
        if {[dict exists $ranges $key]} {
            lassign [dict get $ranges $key] count low high
            dict set ranges $key [list [incr count] [expr {min($low, $value)}] [expr {max($high, $value)}]]
        } else {
            dict set ranges $key [list 1 $value $value]
        }
    }
    puts [format "  %-10s %9s %6s %10s %10s" Kind $point Points "Least (ps)" "Most (ps)"]
    dict for {key range} $ranges {
        puts [format "  %-10s %9s %6d %10.2f %10.2f" {*}$key {*}$range]
    }
}

# Input transitions of the setup and hold check: the late model's
# constraint index and the midpoint of each pair of neighbours, which must
# span at least the 5 to 80 ps that a chip driver gives
proc check_transitions {corner} {
    set model $::views/polecat_ms_${corner}_late.lib
    if {![file exists $model]} {
        fail "no model $model for the transitions of the check"
    }
    set channel [open $model]
    set text [read $channel]
    close $channel
    set single [regexp -all {_constraint\(scalar\)} $text]
    if {$single > 0} {
        fail "$single setup and hold constraints of $model are single values, not tables by input transition"
    }
    set indices {}
    foreach {- values} [regexp -all -inline {_constraint\(\w+\) \{\s*index_1\("([^"]+)"\);} $text] {
        dict set indices [split [string map {" " ""} $values] ,] 1
    }
    if {[dict size $indices] != 1} {
        fail "[dict size $indices] different transition indices in the constraint tables of $model, expected one"
    }
    set index [lindex [dict keys $indices] 0]
    if {[lindex $index 0] > 5.0 || [lindex $index end] < 80.0} {
        fail "the constraint tables of $model span [lindex $index 0] to [lindex $index end] ps, not 5 to 80 ps"
    }
    set points $index
    foreach low [lrange $index 0 end-1] high [lrange $index 1 end] {
        lappend points [expr {($low + $high) / 2.0}]
    }
    return [lsort -real $points]
}

# Setup and hold constraint of every input at each transition of the
# check, the worst over the pin's registers, one row for each check, clock,
# pin, edge and transition. A path to an output is no check of the input.
# The check goes from the slowest edge down, the other way from the models'
# own sweep, so that timing that a sweep leaves behind cannot agree by
# chance. Each endpoint gives two paths, because a reset pin of a model is
# the endpoint of checks against both clocks.
proc transition_rows {corner} {
    set inputs [lmap port [all_inputs] {
        expr {[get_full_name $port] in {core_clk fab_clk} ? [continue] : [get_full_name $port]}
    }]
    set rows {}
    foreach transition [lsort -real -decreasing [check_transitions $corner]] {
        set_input_transition $transition [get_ports $inputs]
        set worst {}
        foreach port $inputs {
            foreach edge {rise fall} {
                foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay min_max \
                                 -group_path_count 10 -endpoint_path_count 2] {
                    if {[$end is_unconstrained] || [get_property [$end pin] direction] eq "output"} continue
                    set kind [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
                    set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                    set value [expr {1e12 * ([$end margin] + ($kind eq "setup" ? 1 : -1) * ($data - [$end target_clk_delay]))}]
                    set key [list ${kind}_[get_name [$end target_clk]] $port $edge]
                    if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
                        dict set worst $key $value
                    }
                }
            }
        }
        if {[dict size $worst] == 0} {
            fail "no setup or hold path from any input at $transition ps"
        }
        dict for {key value} $worst {
            lappend rows {*}$key $transition $value
        }
    }
    set_input_transition 0 [get_ports $inputs]
    return $rows
}

# SPEF of the nets to the output ports alone, for reading again at each load
proc write_port_spef {spef file} {
    set port_nets {}
    foreach port [all_outputs] {
        set net [get_full_name $port]
        if {[get_nets -quiet $net] eq ""} {
            fail "no net $net on output $net"
        }
        dict set port_nets $net 1
    }
    set channel [open $spef]
    set text [read $channel]
    close $channel
    set map_start   [string first "\n*NAME_MAP\n" $text]
    set ports_start [string first "\n*PORTS\n" $text]
    set nets_start  [string first "\n*D_NET " $text]
    if {$map_start < 0 || $ports_start < $map_start || $nets_start < $ports_start} {
        fail "$spef has no name map, ports and nets in that order"
    }
    set map_lines [split [string trim [string range $text $map_start+11 $ports_start]] "\n"]
    set blocks {}
    foreach line $map_lines {
        if {![regexp {^(\S+) (\S+)$} $line -> index name]
            || ![dict exists $port_nets [string map {\\ ""} $name]]} continue
        set start [string first "\n*D_NET $index " $text $nets_start]
        if {$start < 0} {
            fail "no parasitics of [string map {\\ ""} $name] in $spef"
        }
        set end [string first "\n*END" $text $start]
        lappend blocks [string range $text $start+1 $end+4]
    }
    if {[llength $blocks] != [dict size $port_nets]} {
        fail "[llength $blocks] of [dict size $port_nets] output nets found in $spef"
    }
    set blocks [join $blocks "\n\n"]
    set used {}
    foreach {- index} [regexp -all -inline {(\*\d+)[: \n]} $blocks] {
        dict set used $index 1
    }
    set channel [open $file w]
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
}

# ----------------------------------------------------------------------------
# LEF abstract, in OpenROAD
# ----------------------------------------------------------------------------

if {$check eq "lef"} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    if {[catch {read_lef $views/polecat_ms.lef} message]} {
        fail "read_lef $views/polecat_ms.lef: $message"
    }
    set master [[ord::get_db] findMaster polecat_ms]
    if {$master eq "NULL"} {
        fail "no macro polecat_ms in $views/polecat_ms.lef"
    }
    set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]

    section "LEF macro"
    puts [format "  polecat_ms  class %s  size %.3f x %.3f um" [$master getType] $width $height]
    if {[$master getType] ne "BLOCK"} {
        fail "polecat_ms is of class [$master getType], not BLOCK"
    }
    lassign $::env(READBACK_GDS_OUTLINE) gds_width gds_height
    puts [format "  GDS outline %.3f x %.3f um" $gds_width $gds_height]
    if {abs($width - $gds_width) > 0.001 || abs($height - $gds_height) > 0.001} {
        fail "LEF size $width x $height differs from the GDS outline $gds_width x $gds_height"
    }

    # Netlist ports, bit by bit, from the module's declarations
    set channel [open $views/polecat_ms.v]
    set netlist [read $channel]
    close $channel
    set ports [dict create]
    foreach {- direction msb lsb port} [regexp -all -inline -line \
            {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $netlist] {
        if {$msb eq ""} {
            dict set ports $port [string toupper $direction]
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            dict set ports "$port\[$bit\]" [string toupper $direction]
        }
    }
    if {[dict size $ports] == 0} {
        fail "no port declarations in $views/polecat_ms.v"
    }

    # Edge of each pin group, by the floorplan
    set expected_edges {dg_* west rn_* east scan_* south bf_* north h* north *_clk north *_rst_n north}
    set groups {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set pin  [$mterm getName]
        set type [$mterm getSigType]
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        set layers [lsort -unique $layers]
        if {$type in {POWER GROUND}} {
            dict set supplies $pin [list $type $layers [llength [$mterm getMPins]]]
            continue
        }
        if {![dict exists $ports $pin]} {
            fail "LEF pin $pin is not a port of the netlist"
        }
        if {[dict get $ports $pin] ne [$mterm getIoType]} {
            fail "LEF pin $pin is [$mterm getIoType], the netlist has it [dict get $ports $pin]"
        }
        dict unset ports $pin

        set box [$mterm getBBox]
        set x_min [expr {double([$box xMin]) / $dbu}]
        set x_max [expr {double([$box xMax]) / $dbu}]
        set y_min [expr {double([$box yMin]) / $dbu}]
        set y_max [expr {double([$box yMax]) / $dbu}]
        if {$x_min == 0} {
            set edge west
            set along [list $y_min $y_max]
        } elseif {abs($x_max - $width) < 0.001} {
            set edge east
            set along [list $y_min $y_max]
        } elseif {$y_min == 0} {
            set edge south
            set along [list $x_min $x_max]
        } elseif {abs($y_max - $height) < 0.001} {
            set edge north
            set along [list $x_min $x_max]
        } else {
            fail "LEF pin $pin lies inside the outline"
        }
        set expected ""
        foreach {pattern side} $expected_edges {
            if {[string match $pattern $pin]} {
                set expected $side
                break
            }
        }
        if {$edge ne $expected} {
            fail "LEF pin $pin is on the $edge edge, the floorplan puts it on the $expected edge"
        }

        regsub {\[\d+\]$} $pin {} group
        if {[dict exists $groups $group]} {
            lassign [dict get $groups $group] count - group_layers low high
            dict set groups $group [list [incr count] $edge [lsort -unique [concat $group_layers $layers]] \
                                        [expr {min($low, [lindex $along 0])}] [expr {max($high, [lindex $along 1])}]]
        } else {
            dict set groups $group [list 1 $edge $layers {*}$along]
        }
    }
    if {[dict size $ports] > 0} {
        fail "[dict size $ports] netlist ports have no LEF pin, first [lrange [dict keys $ports] 0 4]"
    }

    section "LEF pins by group"
    puts [format "  %-18s %6s  %-6s %-10s %s" Group Pins Edge Layers "Span along the edge (um)"]
    set signal_count 0
    foreach group [lsort [dict keys $groups]] {
        lassign [dict get $groups $group] count edge layers low high
        puts [format "  %-18s %6d  %-6s %-10s %8.3f to %8.3f" $group $count $edge [join $layers ,] $low $high]
        incr signal_count $count
    }
    puts "  $signal_count signal pins, each a port of the netlist"

    section "LEF supply pins"
    foreach net {VDD VSS} type {POWER GROUND} {
        if {![dict exists $supplies $net]} {
            fail "no supply pin $net in the abstract"
        }
        lassign [dict get $supplies $net] use layers ports
        puts [format "  %-4s %-6s layers %s, %d ports" $net $use [join $layers ,] $ports]
        if {$use ne $type || "M9" ni $layers} {
            fail "supply pin $net is $use on [join $layers ,], expected $type on M9"
        }
    }
    puts "\nreadback $name done"
    exit 0
}

# ----------------------------------------------------------------------------
# Liberty model, in OpenSTA
# ----------------------------------------------------------------------------

if {$check eq "model"} {
    set model $views/polecat_ms_${corner}_$side.lib
    if {[catch {read_liberty $model} message]} {
        fail "read_liberty $model: $message"
    }
    set cell [sta::find_liberty_cell polecat_ms]
    if {$cell eq "NULL" || $cell eq ""} {
        fail "no cell polecat_ms in $model"
    }

    # The corner is read from the library's header, which OpenSTA keeps
    # only as a scale factor.
    set channel [open $model]
    set text [read $channel]
    close $channel
    lassign [dict get $corner_conditions $corner] kit voltage temperature
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> model_voltage]
        || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> model_temperature]} {
        fail "$model has no nominal voltage or temperature"
    }

    section "Liberty $corner"
    puts [format "  %s, cell polecat_ms, %d timing arc sets, %.2f V, %.0f C (kit corner %s)" \
        [file tail $model] [llength [$cell timing_arc_sets]] $model_voltage $model_temperature $kit]
    if {abs($model_voltage - $voltage) > 0.001 || abs($model_temperature - $temperature) > 0.1} {
        fail "$model is at $model_voltage V and $model_temperature C, the $corner corner is $voltage V and $temperature C"
    }

    # Insertion delay that the model states for each clock
    set insertion {}
    foreach clock {core_clk fab_clk} {
        set pattern [string map [list CLOCK $clock] {pin\("CLOCK"\) \{(.*?)\n    \}}]
        if {![regexp $pattern $text -> body]} {
            fail "no pin $clock in $model"
        }
        foreach type {min_clock_tree_path max_clock_tree_path} {
            set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("(-?[0-9.]+)"\)}]
            if {![regexp $pattern $body -> value]} {
                fail "no $type rise on $clock in $model"
            }
            lappend insertion $type $clock $clock $value
        }
    }

    # A few of the model's arcs, as OpenSTA reads them
    section "Model arcs of some pins"
    foreach pin {core_clk dg_bytes[0] bf_flush hwdata[0] dg_ready rn_uop[0] hreadyout} {
        foreach set [$cell timing_arc_sets] {
            set to   [$set to]
            set from [$set from]
            if {$to eq "NULL" || [$to name] ne $pin} continue
            set edges [lmap arc [$set timing_arcs] {expr {"[$arc from_edge_name]->[$arc to_edge_name]"}}]
            puts [format "  %-12s from %-9s %-22s %s" $pin [expr {$from eq "NULL" ? "-" : [$from name]}] \
                [$set role] [join $edges " "]]
        }
    }

    # The model alone in a wrapper, with ideal drivers on its ports
    set wrapper $out/model_top_${side}_$corner.v
    set channel [open $wrapper w]
    set declarations {}
    set connections {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set range ""
        regexp {(\[[0-9]+:[0-9]+\])$} [$port bus_name] -> range
        lappend declarations "    [sta::liberty_port_direction $port] $range [$port name];"
        lappend connections "        .[$port name]([$port name])"
    }
    $iterator finish
    set names [lmap connection $connections {regsub {^\s*\.(\w+)\(.*$} $connection {\1}}]
    puts $channel "module model_top ([join $names {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "    polecat_ms block ("
    puts $channel [join $connections ",\n"]
    puts $channel "    );"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design model_top

    # Propagated clocks, as at the chip once its tree is built. With ideal
    # clocks OpenSTA takes the model's clock tree path out of every arc, so
    # that the registers inside are clocked at the port edge.
    create_clock -name core_clk -period 1176 [get_ports core_clk]
    create_clock -name fab_clk  -period 2000 [get_ports fab_clk]
    set_propagated_clock [all_clocks]
    foreach {group clock ports} $input_groups {
        set_input_delay 0 -clock $clock [get_ports $ports]
    }
    foreach {group clock ports} $output_groups {
        set_output_delay 0 -clock $clock [get_ports $ports]
    }
    set_load 4 [all_outputs]

    section "Model path through an input and an output"
    report_checks -from [get_ports {dg_bytes[0]}] -path_delay min_max
    report_checks -to [get_ports {rn_uop[0]}] -path_delay max

    section "Model port arcs ($corner, 4 fF on outputs)"
    set rows [arc_rows]
    lappend rows {*}$insertion
    write_rows $out/model_${side}_$corner.arcs $rows

    section "Model clock to output by load ($corner)"
    write_load_rows $out/model_${side}_$corner.loads [load_rows $corner [expr {$side eq "late" ? "max" : "min"}]]

    # The resets are in no port group. As in the block's SDC, a maximum delay
    # from their ports times their checks against both clocks, which have no
    # common period.
    set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
    section "Model checks by input transition ($corner)"
    write_load_rows $out/model_${side}_$corner.checks [transition_rows $corner] "Slew (ps)"

    # The early model differs from the late model only in its tables
    if {$side eq "early"} {
        set late_model $views/polecat_ms_${corner}_late.lib
        if {[catch {read_liberty $late_model} message]} {
            fail "read_liberty $late_model: $message"
        }
        set signatures {}
        foreach library [list polecat_ms_${corner}_early polecat_ms_${corner}_late] {
            set model_cell [[sta::find_liberty $library] find_liberty_cell polecat_ms]
            set rows {}
            set iterator [$model_cell liberty_port_iterator]
            while {[$iterator has_next]} {
                set port [$iterator next]
                lappend rows "port [$port name] [sta::liberty_port_direction $port]"
            }
            $iterator finish
            foreach set [$model_cell timing_arc_sets] {
                set from [$set from]
                lappend rows "arc [expr {$from eq "NULL" ? "-" : [$from name]}] [[$set to] name] [$set role]"
            }
            lappend signatures [lsort $rows]
        }
        section "Early model beside the late model"
        lassign $signatures early late
        puts "  [llength $early] pins and arc sets in the early model, [llength $late] in the late model"
        if {$early ne $late} {
            set missing [lmap row $late {expr {$row in $early ? [continue] : $row}}]
            set extra   [lmap row $early {expr {$row in $late ? [continue] : $row}}]
            fail "the early model's pins and arcs differ from the late model's: missing [lrange $missing 0 2], extra [lrange $extra 0 2]"
        }
    }
    puts "\nreadback $name done"
    exit 0
}

# ----------------------------------------------------------------------------
# Netlist with its SPEF and the mode's SDC, in OpenSTA
# ----------------------------------------------------------------------------

if {$check eq "flat"} {
    suppress_msg 1212
    foreach lib [kit_libraries $corner] {
        read_liberty $lib
    }
    if {[catch {read_verilog $views/polecat_ms.v; link_design polecat_ms} message]} {
        fail "read_verilog and link of $views/polecat_ms.v: $message"
    }

    section "Parasitics $corner"
    if {[catch {read_spef $views/polecat_ms_$corner.spef} message]} {
        fail "read_spef $views/polecat_ms_$corner.spef: $message"
    }
    report_parasitic_annotation

    # An object that the SDC names and the netlist lacks fails the read-back
    set sdc $views/polecat_ms_$mode.sdc
    sta::redirect_string_begin
    set status [catch {read_sdc $sdc} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$status} {
        fail "read_sdc $sdc: $message"
    }
    if {[regexp -line {^.*not found.*$} $log unmatched]} {
        fail "$sdc names an object that the netlist lacks: $unmatched"
    }

    section "Checks $mode $corner"
    report_checks -path_delay min_max -group_path_count 1 -format end
    report_worst_slack -max
    report_worst_slack -min
    if {$mode ne "func"} {
        puts "\nreadback $name done"
        exit 0
    }

    section "Clock insertion $corner"
    set insertion [insertion_rows]

    section "Flat port arcs ($corner, ideal drivers, 4 fF on outputs)"
    write_rows $out/flat_$corner.arcs [concat [arc_rows] $insertion]

    section "Flat clock to output by load ($corner)"
    set port_spef $out/flat_${corner}_ports.spef
    write_port_spef $views/polecat_ms_$corner.spef $port_spef
    write_load_rows $out/flat_$corner.loads [load_rows $corner {max min} $port_spef]

    section "Flat checks by input transition ($corner)"
    sta::set_thread_count 4
    write_load_rows $out/flat_$corner.checks [transition_rows $corner] "Slew (ps)"
    puts "\nreadback $name done"
    exit 0
}

# ----------------------------------------------------------------------------
# Model beside flat timing, in tclsh
# ----------------------------------------------------------------------------

if {$check ne "compare"} {
    fail "READBACK_CHECK is lef, model, flat or compare, not '$check'"
}

proc read_rows {file} {
    if {![file exists $file]} {
        fail "no arc table $file"
    }
    set channel [open $file]
    set rows [dict create]
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] eq ""} continue
        if {[llength $line] != 4 || ![string is double [lindex $line 3]]} {
            fail "unparsed line in $file: $line"
        }
        lassign $line kind group clock value
        dict set rows [list $kind $group $clock] $value
    }
    close $channel
    return $rows
}

proc read_load_rows {file} {
    if {![file exists $file]} {
        fail "no table $file"
    }
    set channel [open $file]
    set rows [dict create]
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] eq ""} continue
        if {[llength $line] != 5 || ![string is double [lindex $line 3]] || ![string is double [lindex $line 4]]} {
            fail "unparsed line in $file: $line"
        }
        lassign $line kind pin edge load value
        dict set rows [list $kind $pin $edge [format %.3f $load]] $value
    }
    close $channel
    if {[dict size $rows] == 0} {
        fail "empty table $file"
    }
    return $rows
}

# Each point of a model's load or check table beside flat timing. At each
# load the late model's clock to output and transition must be no earlier
# and no faster than the latest flat change, the early model's no later and
# no slower than the earliest. At each input transition the setup and hold
# constraints of both models must be no smaller than the flat check.
# Returns the points over the tolerance.
proc compare_points {table side corner tolerance} {
    set model [read_load_rows $::out/model_${side}_$corner.$table]
    set flat  [read_load_rows $::out/flat_$corner.$table]
    set flat_side [expr {$side eq "late" ? "max" : "min"}]
    set worst    {}
    set misses   0
    set compared 0
    dict for {key flat_value} $flat {
        lassign $key kind pin edge point
        if {$table eq "loads" && ![string match *_$flat_side $kind]} continue
        if {![dict exists $model $key]} {
            fail "the model's $table table has no $kind $edge row for $pin at $point"
        }
        incr compared
        set model_value [dict get $model $key]
        set unsafe [expr {$side eq "late" || $table eq "checks" ? $flat_value - $model_value : $model_value - $flat_value}]
        if {$unsafe > $tolerance} {
            incr misses
        }
        set type $kind
        if {$table eq "loads"} {
            set type [expr {[string match output_* $kind] ? "delay" : "transition"}]
        }
        if {![dict exists $worst $point $type] || $unsafe > [lindex [dict get $worst $point $type] 0]} {
            dict set worst $point $type [list $unsafe $pin $edge $model_value $flat_value]
        }
    }
    if {[dict size $model] != $compared} {
        fail "the model's $table table has [dict size $model] rows, flat timing $compared on its side"
    }

    if {$table eq "loads"} {
        lassign {"clock to output by load" load "Load (fF)" fF} title by heading unit
    } else {
        lassign {"setup and hold by input transition" transition "Slew (ps)" ps} title by heading unit
    }
    section "Model $side: $title beside flat timing, $corner, ps"
    puts [format "  %9s %-14s %-20s %-4s %8s %8s %8s" $heading Table Pin Edge Model Flat Unsafe]
    set overall -1e9
    foreach point [lsort -real [dict keys $worst]] {
        foreach type [lsort [dict keys [dict get $worst $point]]] {
            lassign [dict get $worst $point $type] unsafe pin edge model_value flat_value
            set mark [expr {$unsafe > $tolerance ? "  over $tolerance ps" : ""}]
            puts [format "  %9.2f %-14s %-20s %-4s %8.1f %8.1f %8.2f%s" $point $type $pin $edge $model_value $flat_value $unsafe $mark]
            if {$unsafe > $overall} {
                set overall $unsafe
                set overall_row [format "%s of %s %s at %.2f %s" $type $pin $edge $point $unit]
            }
        }
    }
    puts [format "\n  most unsafe by %s at %s: %.2f ps (%s), %d points over %.1f ps" $by $corner $overall $overall_row $misses $tolerance]
    return $misses
}

set model [read_rows $out/model_${side}_$corner.arcs]
set flat  [read_rows $out/flat_$corner.arcs]
lassign [dict get $corner_conditions $corner] kit voltage temperature

# The late model's checks and latest arcs must be no smaller than the flat
# timing. The early model, which a chip's hold analysis reads, must have
# hold checks no smaller and earliest arcs no later. A row is unsafe by how
# far it lies on the wrong side of the flat figure.
set rules {
    late  {setup at_least hold at_least output_max at_least max_clock_tree_path at_least}
    early {hold at_least output_min at_most min_clock_tree_path at_most}
}
set tolerance 2.0

section "Model [expr {$side eq "late" ? "late: checks and late arcs" : "early: hold checks and early arcs"}] beside flat timing, $corner ($kit $voltage V $temperature C), ps"
puts [format "  %-20s %-16s %-8s %8s %8s %8s" Arc Group Clock Model Flat Unsafe]
set worst -1e9
set worst_row ""
set misses 0
dict for {key flat_value} $flat {
    lassign $key kind group clock
    if {![dict exists $rules $side $kind]} continue
    if {![dict exists $model $key]} {
        fail "the model table has no $kind row for $group"
    }
    set model_value [dict get $model $key]
    if {[dict get $rules $side $kind] eq "at_least"} {
        set unsafe [expr {$flat_value - $model_value}]
    } else {
        set unsafe [expr {$model_value - $flat_value}]
    }
    set unsafe [expr {round(10.0 * $unsafe) / 10.0}]
    set mark ""
    if {$unsafe > $tolerance} {
        set mark "  over $tolerance ps"
        incr misses
    }
    puts [format "  %-20s %-16s %-8s %8.1f %8.1f %8.1f%s" $kind $group $clock $model_value $flat_value $unsafe $mark]
    if {$unsafe > $worst} {
        set worst $unsafe
        set worst_row "$kind $group"
    }
}
puts [format "\n  most unsafe at %s: %.1f ps (%s), %d rows over %.1f ps" $corner $worst $worst_row $misses $tolerance]
set load_misses  [compare_points loads $side $corner $tolerance]
set check_misses [compare_points checks $side $corner $tolerance]
if {$misses > 0} {
    fail "$misses rows of the $side model lie more than $tolerance ps on the unsafe side of the flat timing"
}
if {$load_misses > 0} {
    fail "$load_misses clock-to-output points of the $side model lie more than $tolerance ps on the unsafe side of the flat timing"
}
if {$check_misses > 0} {
    fail "$check_misses setup and hold points of the $side model lie more than $tolerance ps on the unsafe side of the flat timing"
}
puts "\nreadback $name done"
