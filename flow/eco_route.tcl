# ============================================================================
# eco_route.tcl -- detailed route of the ECO's changed nets
# ============================================================================
#
# Reads 10_1_eco.odb, whose changed nets have lost their wires, routes the
# whole block again on the guides of every net and writes 10_eco.odb.

source [file join [file dirname [info script]] eco_common.tcl]

# A stopped route resumes from its last saved database (ECO_ROUTE_FROM)
set source_odb [expr {[info exists ::env(ECO_ROUTE_FROM)] ? $::env(ECO_ROUTE_FROM) : "$build_dir/10_1_eco.odb"}]
read_eco_stage $source_odb

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set to_route 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] > 0} {
        incr to_route
    }
}
puts "Nets to route: $to_route"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# One call of up to sixteen passes. Calls in rounds do not converge: each
# starts the router's schedule again, and a second call of two passes on
# r12's routed ECO (286 markers) read 773 after its first pass. A call
# that stops with DRT-1231 (a pin with no access point, in r12 on two
# u_input register pins that the ECO had not touched, in the third pass)
# takes the wires off the nets of the pins named, gives them global
# routes again and starts once more.
proc reroute_pins {pins} {
    set block [ord::get_db_block]
    global_route -start_incremental
    set nets {}
    foreach pin $pins {
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL" || [$inst findITerm [file tail $pin]] eq "NULL"} {
            error "DRT-1231 names $pin, which is not in the database"
        }
        set net [[$inst findITerm [file tail $pin]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend nets [$net getName]
        }
    }
    global_route -end_incremental
    puts "Wires taken off for access: [join $nets {, }]"
}

# Signal nets with at least two pins
proc signal_nets {} {
    lmap net [[ord::get_db_block] getNets] {
        expr {[$net getSigType] ni {POWER GROUND}
              && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 ? $net : [continue]}
    }
}

# A database that the ECO passed through unchanged has no net to route and
# is copied: the router would otherwise sweep the whole routed block.
if {$to_route == 0} {
    puts "Nothing to route: [file tail $source_odb] copied"
    file copy -force $source_odb $build_dir/10_eco.odb
    file mtime $build_dir/10_eco.odb [clock seconds]
} else {
    # Fourteen threads when the ECO runs alone; ECO_ROUTE_THREADS pins another
    # count, with which the route repeats exactly.
    # This OpenROAD's detailed router keeps the wires of only the nets that
    # it routes (r21 kept 66 of 49,451), so every signal net is routed
    # again from its guides, as in the routed stage.
    set routed_nets [signal_nets]
    foreach net $routed_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "Signal nets to route: [llength $routed_nets]"
    set route_threads [expr {[info exists ::env(ECO_ROUTE_THREADS)] ? $::env(ECO_ROUTE_THREADS) : 14}]
    set_thread_count $route_threads
    puts "Route threads: $route_threads"
    set attempts 4
    for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
        set failed [catch {tee -variable route_log [list detailed_route \
            -output_drc           $reports/eco_drc.rpt \
            -droute_end_iter      16 \
            -drc_report_iter_step 1 \
            -verbose 1]} message]
        if {!$failed} break
        set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $route_log]
        if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt == $attempts} {
            error $message
        }
        reroute_pins [dict values $pins]
    }

    set channel [open $reports/eco_drc.rpt]
    set markers [regexp -all {violation type} [read $channel]]
    close $channel
    puts "Router markers: $markers"

    # A route that leaves a signal net without wires stops the stage
    set unwired [lmap net $routed_nets {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
    puts "Signal nets wired: [expr {[llength $routed_nets] - [llength $unwired]}] of [llength $routed_nets]"
    if {[llength $unwired] > 0} {
        error "the ECO route left [llength $unwired] nets without wires, such as [lindex $unwired 0]"
    }

    check_supplies
    write_db $build_dir/10_eco.odb
}

# ----------------------------------------------------------------------------
# Report on the extracted wires
# ----------------------------------------------------------------------------

# The routed database is written above, so extraction may rewrite the
# wires in memory here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_eco.spef
read_extracted $build_dir/10_eco.spef
report_corners "after the ECO"
puts "Slew, capacitance and fanout violations: [electrical_violations $reports/eco_electrical.rpt]"
puts "Register clock pins over $clock_pin_slew_limit ps at the typical corner: [clock_pins_over $clock_pin_slew_limit]"
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $reports/eco_setup_slow.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 > $reports/eco_hold_fast.rpt
