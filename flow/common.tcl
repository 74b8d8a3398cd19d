# ============================================================================
# common.tcl -- paths, libraries and layer settings for the layout stages
# ============================================================================

set design       polecat_ms
set root         [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM
set build_dir    [expr {[info exists ::env(PNR_DIR)] ? [file normalize $::env(PNR_DIR)] : "$root/build/pnr"}]

set netlist  [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$root/build/synth/polecat_ms.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/func.sdc"}]

set_thread_count 8

# ----------------------------------------------------------------------------
# Technology, cells and macros
# ----------------------------------------------------------------------------

set tech_lef   $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs  [list \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $lef_dir/fakeram_256x64.lef \
    $lef_dir/fakeregfile_64x64.lef]

# Slow corner, SS 0.63 V 100 C
set slow_libs {}
foreach flavor {RVT LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        lappend slow_libs $lib_dir/asap7sc7p5t_[format $group $flavor]
    }
}
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_64x64.lib]

# Cells that repair and sizing must leave alone, as in synthesis
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set store_master fakeram_256x64
set queue_master fakeregfile_64x64
set tap_master   TAPCELL_ASAP7_75t_R
set tie_master   TIELOx1_ASAP7_75t_R
set site_name    asap7sc7p5t

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Keep-out around every macro, in rows and in the macro power grids
set macro_halo 0.5

# One free site each side of every cell in global and detailed placement.
# Abutting cells crowd their M1 pins' M2 access: the first detailed route
# without padding (r07) left half of its markers on M2, most of them
# end-of-line keep-outs. The padding is set in every stage, since the
# placers do not keep it in the database.
set cell_padding 1

# ----------------------------------------------------------------------------
# Routing layers and parasitics
# ----------------------------------------------------------------------------

set signal_layers M2-M7
set clock_layers  M4-M7
set supply_top    M9

# Slew repair aims 30% under the limit at global route and in the routed
# ECO, which both leave every signal net to be routed again. Extraction
# put x1 drivers on long single loads at up to 1.26 times their estimated
# slew, and a 30% margin holds up to 1.43 times.
set slew_margin 30

# Fast corner, FF 0.77 V 0 C, for hold from the clock tree on
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]

proc read_libraries {} {
    suppress_message STA 1212
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty $lib
    }
}

# Both corners in one session. The macros have one typical view, which
# serves both.
proc read_corner_libraries {} {
    suppress_message STA 1212
    define_corners slow fast
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::fast_libs $::macro_libs] {
        read_liberty -corner fast $lib
    }
}

# An object that the constraints name and the netlist lacks stops the run,
# as does an endpoint or a register without a clock.
proc read_constraints {} {
    tee -variable log -quiet [list read_sdc $::sdc_file]
    set unmatched [regexp -all -inline -line {^.*WARNING STA-[0-9]+.* not found.*$} $log]
    if {[llength $unmatched] > 0} {
        puts $log
        error "constraints name [llength $unmatched] objects that do not exist"
    }
}

proc check_constraints {} {
    tee -variable log -quiet {
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    }
    if {[string trim $log] ne ""} {
        puts $log
        error "timing setup is incomplete"
    }
}

# Once the tree is built, the port budgets count from the register nearest
# the mean clock arrival, which the constraints choose when they are read
# and which cannot be changed in the session. Read before any wire
# parasitics, r14's tree repair chose u_queue/rn_uop[197], and hold at FF
# read -70.9 ns of TNS on the tree database, against -58.5 ns from
# u_input/g_entry[1].bytes_q[143], chosen on placement estimates. Sign-off
# chooses on extracted wires, so each stage estimates the wires first,
# clock wires on M5 as in the tree stage.
set clock_wire_layer M5

proc estimate_for_constraints {} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_wire_rc -clock -layer $::clock_wire_layer
        estimate_parasitics -placement
    }
}

proc read_stage {odb {corners slow}} {
    if {$corners eq "both"} {
        read_corner_libraries
    } else {
        read_libraries
    }
    read_db $odb
    source $::platform_dir/setRC.tcl
    estimate_for_constraints
    read_constraints
    set_dont_use [get_lib_cells $::dont_use_cells]
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_placement_padding -global -left $::cell_padding -right $::cell_padding
}

# Hold repair may also use the kit's delay cells (HB1xp67 to HB4xp67), which
# the general rule for *xp* cells bars: each gives several buffers' delay,
# so far fewer cells are added. They are freed for hold repair alone, in
# the low and regular thresholds.
set hold_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}

proc repair_hold {margin} {
    unset_dont_use [get_lib_cells $::hold_cells]
    repair_timing -hold -hold_margin $margin
    set_dont_use [get_lib_cells $::hold_cells]
}

# Setup and hold at each corner, in ps
proc corner_slack {corner side} {
    return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
}

# Setup is read with scan_en held low, as in the functional mode, and hold
# with it free, so that shift paths count too.
proc report_corners {title} {
    puts "\n--- $title"
    set_case_analysis 0 [get_ports scan_en]
    set setup {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        dict set setup $corner [list [corner_slack $corner max] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
    }
    unset_case_analysis [get_ports scan_en]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%-5s setup %8.1f ps  tns %10.1f ps   hold %8.1f ps  tns %10.1f ps" $corner \
            {*}[dict get $setup $corner] \
            [corner_slack $corner min] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
}

# Slew, capacitance and fanout violators, one line each in the report
proc electrical_violations {file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -format end > $file
    set channel [open $file]
    set count [llength [regexp -all -inline -line {\(VIOLATED\)} [read $channel]]]
    close $channel
    return $count
}

# Every cell's supply pins on VDD and VSS, and both grids whole
proc check_supplies {args} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $type]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        error "[llength $open] supply pins off VDD and VSS, first [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        if {![check_power_grid -net $net {*}$args]} {
            error "$net grid is not connected"
        }
    }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers that capture an input or drive an output, as sign-off counts
# them: every input but the clocks and scan_en, and every output. The
# resets, scan_in and scan_out count too; scan_en is held constant in both
# modes and starts no path there, while the stages leave it free, where it
# would reach every register. Without scan_in and scan_out, r23's tree
# stage balanced 1,997 of sign-off's 2,014 core_clk port registers, and
# four chain ends such as u_sequencer/row_q[2][8] sat 63.3 ps after the
# mean at SS against the 58.8 ps limit. Only the registers of the given
# clock are returned.
proc port_register_clocks {{clock core_clk}} {
    set inputs [lmap port [all_inputs] {
        expr {[get_full_name $port] in {core_clk fab_clk scan_en} ? [continue] : $port}
    }]
    set outputs [all_outputs]
    set registers [concat \
        [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
        [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
    set register_clocks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set register_clocks [get_full_name [$pin instance]] $pin
    }
    set clocks {}
    foreach inst $registers {
        set name [get_full_name $inst]
        if {[dict exists $register_clocks $name]} {
            dict set clocks [dict get $register_clocks $name] 1
        }
    }
    return [dict keys $clocks]
}

# ----------------------------------------------------------------------------
# Clock tree walks
# ----------------------------------------------------------------------------

proc is_clock_buffer {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# Net at the top of a clock domain, reached from a clock net through
# buffers and inverters: a port's net or a clock gate's output
proc clock_domain {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Nets of one domain below its top that clock at least one register
proc register_leaves {net} {
    set leaves {}
    set direct 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_clock_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend leaves {*}[register_leaves $output]
            }
        } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
            set direct 1
        }
    }
    if {$direct} {
        lappend leaves $net
    }
    return $leaves
}

# Remove buffers left with nothing to drive, up the tree
proc sweep_clock_net {net} {
    while {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} return
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# Buffer taken out of a clock net, its loads moved to its input
proc remove_clock_buffer {buffer} {
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach load [$output getITerms] {
        if {[$load getInst] ne $buffer} {
            $load disconnect
            $load connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# Scan twin of a plain flip-flop (DFFHQNx2 gives SDFHx2), or empty
proc scan_twin {master_name} {
    if {[regsub {^DFF([HL])QN(x[0-9]+)_} $master_name {SDF\1\2_} twin]} {
        return $twin
    }
    return ""
}

# Region gates and both input capture gates, by name
proc root_gates {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        if {[string match u_gate_*/* $name] || [string match u_input/*u_gate_capture/* $name]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# ----------------------------------------------------------------------------
# Delay chains above clock gates
# ----------------------------------------------------------------------------

# The tree builder balances shallow gated branches with chains of delay
# buffers ahead of their gates, on the ungated clock, where they toggle in
# every cycle whatever the enable (in r11 the sequencer's two leaf gates
# had chains of 8 and 11 BUFx12f, 0.113 of its 0.134 mW with the gates
# closed). A chain moves below its gate: the registers keep their arrival
# and the gate's clock comes earlier by the chain's delay, so the buffers
# nearest the gate move only as far as the enable's setup slack at SS
# exceeds their delay by the margin. Returns the number of chains moved.
proc move_gate_chains {margin} {
    set moved 0
    set_case_analysis 0 [get_ports scan_en]
    foreach gate [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set gate_clock [$gate findITerm CLK]
        set gate_net   [$gate_clock getNet]
        set chain {}
        set net $gate_net
        while 1 {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match *delaybuf_* [[$driver getInst] getName]]} break
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] != 1} break
            set chain [linsert $chain 0 [$driver getInst]]
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {[llength $chain] == 0} continue

        set name     [$gate getName]
        set slack    [get_property [get_pins $name/ENA] slack_max]
        set clock_at [get_property [get_pins $name/CLK] arrival_max_rise]
        set first ""
        foreach buffer $chain {
            set delay [expr {$clock_at - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
            if {$slack - $delay >= $margin} {
                set first $buffer
                break
            }
        }
        if {$first eq ""} {
            puts [format "Chain of %d above %s stays: enable slack %.1f ps" [llength $chain] $name $slack]
            continue
        }

        set moving [expr {[llength $chain] - [lsearch $chain $first]}]
        set source [[$first findITerm A] getNet]
        set output [[$gate findITerm GCLK] getNet]
        set first_input [$first findITerm A]
        $first_input disconnect
        $gate_clock disconnect
        $gate_clock connect $source
        foreach load [$output getITerms] {
            if {[$load isInputSignal]} {
                $load disconnect
                $load connect $gate_net
            }
        }
        $first_input connect $output
        puts [format "%d of a chain of %d moved below %s: %.1f ps of delay, enable slack %.1f ps" \
            $moving [llength $chain] $name $delay $slack]
        incr moved
    }
    unset_case_analysis [get_ports scan_en]
    return $moved
}
