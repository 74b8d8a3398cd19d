# ============================================================================
# clock_report.tcl -- core_clk insertion, skew and port registers
# ============================================================================

# Run from the project root:
#   openroad -no_init -exit tests/clock/clock_report.tcl
# ODB selects the database (build/pnr/final.odb by default). SPEF_SLOW and
# SPEF_FAST give extracted parasitics for SS and FF, and PORT_WINDOW a
# narrower port window in ps.

source [file join [file dirname [info script]] .. .. flow common.tcl]
set_thread_count 2

# ----------------------------------------------------------------------------
# Procs shared with the flow
# ----------------------------------------------------------------------------

# The offsets from the mean and the window come from the port balance
# step, and the port register list from common.tcl. That script changes
# the database and writes a report when sourced, so only its procs and
# window are evaluated here.
proc load_definitions {file names} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set found {}
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} continue
        if {[regexp {^\s*(?:proc|set)\s+(\S+)\s} $command -> name] && $name in $names} {
            uplevel #0 $command
            lappend found $name
        }
        set command ""
    }
    foreach name $names {
        if {$name ni $found} {
            error "$file defines no $name"
        }
    }
}

proc arrival_ps {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $times core_clk]} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    return [dict map {corner time} [dict get $times core_clk] {expr {1e12 * $time}}]
}

proc stats {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    return [list $count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

set failures {}

if {[catch {

    load_definitions $root/flow/port_clock.tcl {port_window port_offsets}
    if {[info exists ::env(PORT_WINDOW)]} {
        set port_window $::env(PORT_WINDOW)
    }

    # ------------------------------------------------------------------------
    # Database and parasitics
    # ------------------------------------------------------------------------

    set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/final.odb"}]
    if {![file readable $odb]} {
        error "cannot read $odb"
    }
    set spef_given [lmap corner {SLOW FAST} {info exists ::env(SPEF_$corner)}]
    if {$spef_given ni {{0 0} {1 1}}} {
        error "SPEF_SLOW and SPEF_FAST must be given together"
    }

    # Arc differences between the SS and FF libraries, which every stage reports
    suppress_message STA 1111

    set ::clock_tree_built 1
    read_stage $odb both
    set block [ord::get_db_block]

    # A database before the tree has no buffer on the clock port's net
    set tree 0
    foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_clock_buffer [$iterm getInst]]} {
            set tree 1
        }
    }

    if {$spef_given eq {1 1}} {
        foreach corner {slow fast} {
            set spef $::env(SPEF_[string toupper $corner])
            tee -variable log -quiet [list read_spef -corner $corner $spef]
            if {[regexp -line {^.*(not found|ERROR).*$} $log line]} {
                error "$spef does not fit the database: $line"
            }
        }
        set parasitics "extracted, $::env(SPEF_SLOW) and $::env(SPEF_FAST)"
    } else {
        set routed 0
        foreach net [$block getNets] {
            if {[llength [$net getGuides]] > 0} {
                set routed 1
                break
            }
        }
        if {$routed && ![catch {estimate_parasitics -global_routing} message]} {
            set parasitics "estimated from global routing"
        } else {
            if {$routed} {
                puts "Global route estimate unavailable: $message"
            }

            # Clock wires as the clock tree stage estimated them
            set_wire_rc -clock -layer M5
            estimate_parasitics -placement
            set parasitics "estimated from placement"
        }
    }

    puts "Database   $odb"
    puts "Parasitics $parasitics"

    if {!$tree} {
        unset_propagated_clock [all_clocks]
        set ::clock_tree_built 0
        puts "Clocks     ideal, the database has no clock tree"
        lappend failures "no clock tree in $odb, so every arrival is the ideal 0 ps"
    } else {
        puts "Clocks     propagated"
    }

    # ------------------------------------------------------------------------
    # Register clock pins
    # ------------------------------------------------------------------------

    # Arrivals are midway between the early and late latency of each
    # register's active edge, as sign-off takes the mean, with the macros
    # left out. report_clock_skew pairs early with late paths across the
    # OCV derate and so overstates the spread.
    lassign [::clock_arrival::measure core_clk] clock_name arrivals means
    set corners {slow fast}
    set corner_names {slow SS fast FF}

    puts "\n=== core_clk insertion delay over register clock pins, ps\n"
    puts [format "%-7s %9s %9s %9s %9s %9s" Corner Registers Mean Min Max Skew]
    if {[dict size $arrivals] == 0} {
        foreach corner $corners {
            puts [format "%-7s %9d %9.1f %9.1f %9.1f %9.1f" [dict get $corner_names $corner] \
                [llength [all_registers -clock_pins -clock core_clk]] 0 0 0 0]
        }
    } else {
        foreach corner $corners {
            set values [lmap {pin times} $arrivals {expr {1e12 * [dict get $times $corner]}}]
            lassign [stats $values] count low high mean
            puts [format "%-7s %9d %9.1f %9.1f %9.1f %9.1f" [dict get $corner_names $corner] \
                $count $mean $low $high [expr {$high - $low}]]
        }
    }

    # ------------------------------------------------------------------------
    # Root and capture gates
    # ------------------------------------------------------------------------

    set gates [root_gates]
    if {[llength $gates] != 7} {
        lappend failures "[llength $gates] root and capture gates found, 7 expected"
    }
    puts "\n=== Root and capture gate clock pins, ps\n"
    puts [format "%-52s %9s %9s" Gate SS FF]
    foreach gate $gates {
        if {$tree} {
            set times [arrival_ps [get_pins [$gate getName]/CLK]]
            puts [format "%-52s %9.1f %9.1f" [$gate getName] [dict get $times slow] [dict get $times fast]]
        } else {
            puts [format "%-52s %9s %9s" [$gate getName] ideal ideal]
        }
    }

    # ------------------------------------------------------------------------
    # Store macro gates and their common point
    # ------------------------------------------------------------------------

    # The next-address loop runs through the store macros, so the part of
    # each store clock below the deepest cell that all eight share carries
    # the 5% derates uncancelled (design review, row T2).
    proc clock_path_up {iterm} {
        set cells {}
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                foreach bterm [$net getBTerms] {
                    lappend cells $bterm
                }
                break
            }
            set inst [$driver getInst]
            lappend cells $inst
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                set input [$inst findITerm CLK]
            }
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        return $cells
    }
    set store_names [lsort -dictionary [lmap inst [$block getInsts] {
        set name [$inst getName]
        expr {[string match {u_store/g_macro*u_gate/gate} [string map {\\ {}} $name]] ? $name : [continue]}
    }]]
    set store_gates [lmap name $store_names {$block findInst $name}]
    if {[llength $store_gates] != 8} {
        lappend failures "[llength $store_gates] store macro gates found, 8 expected"
    }
    if {$tree && [llength $store_gates] > 0} {
        set paths [lmap gate $store_gates {clock_path_up [$gate findITerm CLK]}]
        set common ""
        foreach cell [lindex $paths 0] {
            if {[llength [lmap path $paths {expr {$cell in $path ? [continue] : $path}}]] == 0} {
                set common $cell
                break
            }
        }
        if {$common eq ""} {
            error "the store macro gates share no clock cell"
        }
        if {[string match *dbBTerm $common]} {
            set common_pin [sta::find_pin [$common getName]]
        } else {
            set common_pin [get_pins [$common getName]/[expr {[$common findITerm Y] ne "NULL" ? "Y" : "GCLK"}]]
        }
        set common_times [arrival_ps $common_pin]
        puts "\n=== Store macro gate clock pins and their common point, ps\n"
        puts [format "%-52s %9s %9s %12s" "Clock pin" SS FF "SS unshared"]
        puts [format "%-52s %9.1f %9.1f %12s" [get_full_name $common_pin] \
            [dict get $common_times slow] [dict get $common_times fast] "common"]
        foreach gate $store_gates path $paths {
            set times [arrival_ps [get_pins [$gate getName]/CLK]]
            set below [expr {[lsearch $path $common]}]
            puts [format "%-52s %9.1f %9.1f %12.1f   %d cells below the common point" \
                "[$gate getName]/CLK" [dict get $times slow] [dict get $times fast] \
                [expr {[dict get $times slow] - [dict get $common_times slow]}] $below]
        }
    }

    # ------------------------------------------------------------------------
    # Port registers against the mean
    # ------------------------------------------------------------------------

    set port_pins [port_register_clocks]
    if {[llength $port_pins] == 0} {
        error "no port register found"
    }
    if {$tree} {
        lassign [port_offsets $port_pins] offsets means_ps
    } else {
        set offsets {}
        foreach pin $port_pins {
            dict set offsets $pin {slow 0.0 fast 0.0}
        }
        set means_ps {slow 0.0 fast 0.0}
    }
    if {[dict size $offsets] != [llength $port_pins]} {
        error "[expr {[llength $port_pins] - [dict size $offsets]}] of [llength $port_pins] port registers have no core_clk arrival"
    }

    puts "\n=== Port registers against the mean, window +-$port_window ps\n"
    puts [format "%-7s %9s %9s %9s %9s" Corner Mean "Min off" "Max off" Outside]
    set outside {}
    foreach corner $corners {
        set values [lmap {pin times} $offsets {dict get $times $corner}]
        set count 0
        dict for {pin times} $offsets {
            if {abs([dict get $times $corner]) > $port_window} {
                dict set outside $pin 1
                incr count
            }
        }
        puts [format "%-7s %9.1f %9.1f %9.1f %9d" [dict get $corner_names $corner] [dict get $means_ps $corner] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $count]
    }

    puts "\n[format "%-60s %9s %9s %9s" "Port register clock pin" "SS off" "FF off" ""]"
    set rows [lmap {pin times} $offsets {list [get_full_name $pin] [dict get $times slow] [dict get $times fast] $pin}]
    foreach row [lsort -real -index 1 $rows] {
        lassign $row name slow fast pin
        puts [format "%-60s %9.1f %9.1f %9s" $name $slow $fast [expr {[dict exists $outside $pin] ? "OUTSIDE" : ""}]]
    }
    if {[dict size $outside] > 0} {
        lappend failures "[dict size $outside] of [llength $port_pins] port registers outside +-$port_window ps of the mean"
    }

} message]} {
    puts "ERROR: $message"
    puts "FAIL  clock report could not be made"
    exit 2
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL  $failure"
    }
    exit 1
}
puts "PASS  every port register within +-$port_window ps of the mean at SS and FF"
exit 0
