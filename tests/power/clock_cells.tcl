# ============================================================================
# clock_cells.tcl -- clock tree cells by level and role
# ============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

set odb   $::env(ODB)
set table $::env(CLOCK_CELLS)
read_db $odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Walk from the clock ports
# ----------------------------------------------------------------------------

# Every buffer, inverter and clock gate reached from a clock port through
# buffers, inverters and gates is a clock cell. Anything else on a clock
# net is a sink.
proc loads {net} {
    if {$net eq "NULL"} {
        return {}
    }
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The tree builder also loads nets with clock inverters (CKINVDC) as dummies
proc clock_cell {inst} {
    expr {[is_clock_buffer $inst] || [is_gate $inst] || [string match CKINV* [[$inst getMaster] getName]]}
}

# Whether a macro clock pin lies below the net through buffers alone
proc reaches_macro {net} {
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            return 1
        }
        if {[clock_cell $inst] && ![is_gate $inst] && [reaches_macro [output_net $inst]]} {
            return 1
        }
    }
    return 0
}

# Root gates are found by name, as the tree stage finds them
set root_gate_names [lmap gate [root_gates] {$gate getName}]

proc role {inst level gates sinks} {
    set name [$inst getName]
    set output [output_net $inst]
    if {[is_gate $inst]} {
        if {$name in $::root_gate_names} {
            return root_gate
        }
        return [expr {[reaches_macro $output] ? "macro_gate" : "unit_gate"}]
    }
    if {[llength [loads $output]] == 0} {
        return [expr {[string match clkload* $name] ? "dummy_load" : "unloaded_buffer"}]
    }
    if {[string match delaybuf_* [lindex [split $name /] end]]} {
        return delay_buffer
    }
    if {$level == 1} {
        return root_buffer
    }
    if {[string match port_pad_* $name]} {
        return port_pad
    }
    if {$sinks > 0} {
        return leaf_buffer
    }
    return [expr {$gates == 0 ? "trunk" : "branch_buffer"}]
}

# First cells below a delay buffer that are not delay buffers
proc chain_end {inst} {
    while 1 {
        set next ""
        set ends {}
        foreach iterm [loads [output_net $inst]] {
            set load [$iterm getInst]
            if {[string match delaybuf_* [lindex [split [$load getName] /] end]]} {
                set next $load
            } else {
                lappend ends [string map {\\ {}} [$load getName]]
            }
        }
        if {$next eq "" || [llength $ends] > 0} {
            return [join [lsort $ends] ,]
        }
        set inst $next
    }
}

set rows {}
foreach port {core_clk fab_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no clock port $port in $odb"
    }
    set pending [list [list [$bterm getNet] 0 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net level gates
        set pending [lrange $pending 1 end]
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {![clock_cell $inst]} continue
            set output [output_net $inst]
            set below [expr {$gates + [is_gate $inst]}]
            set sinks 0
            foreach load [loads $output] {
                incr sinks [expr {![clock_cell [$load getInst]]}]
            }
            set name [string map {\\ {}} [$inst getName]]
            set role [role $inst [expr {$level + 1}] $gates $sinks]
            set end [expr {$role eq "delay_buffer" ? [chain_end $inst] : "-"}]
            lappend rows [list $name [[$inst getMaster] getName] $port [expr {$level + 1}] $gates $sinks $role $end]
            if {$output ne "NULL"} {
                lappend pending [list $output [expr {$level + 1}] $below]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set channel [open $table w]
puts $channel [join {instance cell clock level gates_above sinks role chain_end} \t]
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel

set counts {}
foreach row $rows {
    dict incr counts "[lindex $row 2] [lindex $row 6]"
}
dict for {key count} $counts {
    puts [format "%-28s %6d" $key $count]
}
puts "Clock cells of $odb: [llength $rows], in $table"
