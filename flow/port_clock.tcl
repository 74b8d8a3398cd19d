# ============================================================================
# port_clock.tcl -- port register clock arrival against the mean
# ============================================================================

# Sourced by the clock tree stage with both corners loaded and the clocks
# propagated, or run alone on a database with ODB set.
if {![info exists clock_tree_built]} {
    source [file join [file dirname [info script]] common.tcl]
    set ::clock_tree_built 1
    read_stage [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/7_cts.odb"}] both
    estimate_parasitics -placement
}

set port_window  30.0
set port_margin   5.0
set pad_cell     BUFx4f_ASAP7_75t_L
set pad_rounds    4
if {![info exists port_report]} {
    set port_report $build_dir/reports/port_clock.rpt
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers that capture an input or drive an output, as sign-off counts
# them: port_register_clocks in common.tcl.

# Arrival of every port register against the mean of all core_clk
# registers, in ps at each corner: {pin {corner offset}}
proc port_offsets {pins} {
    lassign [::clock_arrival::measure core_clk] name arrivals means
    set offsets {}
    foreach pin $pins {
        if {![dict exists $arrivals $pin]} continue
        dict for {corner time} [dict get $arrivals $pin] {
            dict set offsets $pin $corner [expr {1e12 * ($time - [dict get $means $corner])}]
        }
    }
    return [list $offsets [dict map {corner mean} $means {expr {1e12 * $mean}}]]
}

proc offset_summary {offsets corner} {
    set values [lmap {pin corners} $offsets {dict get $corners $corner}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# A register earlier than the window at either corner moves behind a
# buffer on its own leaf net. One buffer a round is added to each leaf
# net's early registers, so that no group is pushed past the late edge.
set port_pins [port_register_clocks]
lassign [port_offsets $port_pins] offsets means
set before $offsets

# ----------------------------------------------------------------------------
# Late registers onto earlier leaves
# ----------------------------------------------------------------------------

# A register later than the window moves to the leaf net of its own clock
# domain, within reach, whose driver output is closest to the mean at SS.
set reach 30.0
set moved 0
set slow_mean [dict get $means slow]
dict for {pin corners} $offsets {
    if {[tcl::mathfunc::max {*}[dict values $corners]] <= $port_window - $port_margin} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_offset [expr {[dict get $corners slow]}]
    foreach leaf [register_leaves [clock_domain $net]] {
        set driver [$leaf getFirstOutput]
        if {$leaf eq $net || $driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] leaf_x leaf_y
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach * [[ord::get_db_block] getDbUnitsPerMicron]} continue
        set offset [expr {[get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise] - $slow_mean}]
        if {abs($offset) < abs($best_offset) && $offset > -($port_window - 2 * $port_margin)} {
            set best $leaf
            set best_offset $offset
        }
    }
    if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        incr moved
    }
}
if {$moved > 0} {
    estimate_parasitics -placement
    lassign [port_offsets $port_pins] offsets means
}

# Late registers with no earlier leaf in reach sit below a chain of delay
# buffers that the builder added for balance, such as the one over the
# ungated registers. A chain buffer is taken out where every port register
# below it stays inside the window without it.
proc instances_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[instances_below [$output getNet]]
                }
            }
        } else {
            lappend found [$inst getName]
        }
    }
    return $found
}

proc clock_arrival_at {inst pin} {
    return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

set shortened 0
for {set round 0} {$round < 3} {incr round} {
    set port_offset {}
    dict for {pin corners} $offsets {
        dict set port_offset [string map {\\ {}} [get_full_name [$pin instance]]] [tcl::mathfunc::min {*}[dict values $corners]]
    }
    set doomed {}
    dict for {pin corners} $offsets {
        if {[tcl::mathfunc::max {*}[dict values $corners]] <= $port_window - $port_margin} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        while 1 {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} break
            set inst [$driver getInst]
            # Chains below a unit's clock gate carry the unit's prefix
            # (u_sequencer/delaybuf_73_core_clk)
            if {[string match *delaybuf_* [$inst getName]]} {
                set step [expr {[clock_arrival_at $inst Y] - [clock_arrival_at $inst A]}]
                set earliest 1e9
                foreach name [instances_below $net] {
                    set name [string map {\\ {}} $name]
                    if {[dict exists $port_offset $name]} {
                        set earliest [expr {min($earliest, [dict get $port_offset $name])}]
                    }
                }
                if {$earliest - $step > -($port_window - 2 * $port_margin)} {
                    dict set doomed $inst 1
                }
                break
            }
            set net [[$inst findITerm A] getNet]
        }
    }
    if {[dict size $doomed] == 0} break
    foreach buffer [dict keys $doomed] {
        remove_clock_buffer $buffer
        incr shortened
    }
    estimate_parasitics -placement
    lassign [port_offsets $port_pins] offsets means
}

# ----------------------------------------------------------------------------
# Early registers padded
# ----------------------------------------------------------------------------

set padded 0
for {set round 0} {$round < $pad_rounds} {incr round} {
    set early {}
    dict for {pin corners} $offsets {
        set worst [tcl::mathfunc::min {*}[dict values $corners]]
        set latest [tcl::mathfunc::max {*}[dict values $corners]]
        if {$worst < -($port_window - $port_margin) && $latest < $port_window - 2 * $port_margin} {
            dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    if {[dict size $early] == 0} break
    dict for {net pins} $early {
        insert_buffer -buffer_cell $pad_cell -net $net -load_pins $pins \
            -buffer_name port_pad_$padded -net_name port_pad_net_$padded
        incr padded
    }
    estimate_parasitics -placement
    lassign [port_offsets $port_pins] offsets means
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir [file dirname $port_report]
set channel [open $port_report w]
puts $channel [format "%-8s %10s %12s %12s %12s %12s %8s" Corner "Mean ps" "Before min" "Before max" "After min" "After max" Outside]
set port_outside 0
foreach corner [dict keys $means] {
    lassign [offset_summary $before $corner] low_before high_before
    lassign [offset_summary $offsets $corner] low high
    set outside [llength [lmap {pin corners} $offsets {
        expr {abs([dict get $corners $corner]) > $port_window ? $pin : [continue]}
    }]]
    incr port_outside $outside
    puts $channel [format "%-8s %10.1f %12.1f %12.1f %12.1f %12.1f %8d" $corner [dict get $means $corner] \
        $low_before $high_before $low $high $outside]
}
puts $channel ""
puts $channel "[llength $port_pins] port registers, $moved moved to earlier leaves, $shortened chain buffers taken out, $padded pad buffers, window $port_window ps"
puts $channel ""
puts $channel [format "%-60s %10s %10s" "Outside the window" "slow ps" "fast ps"]
dict for {pin corners} $offsets {
    if {[tcl::mathfunc::max {*}[lmap value [dict values $corners] {expr {abs($value)}}]] > $port_window} {
        puts $channel [format "%-60s %10.1f %10.1f" [get_full_name $pin] [dict get $corners slow] [dict get $corners fast]]
    }
}
close $channel
puts [exec sed -n 1,6p $port_report]
