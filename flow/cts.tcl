# ============================================================================
# cts.tcl -- clock tree, port register balance and timing repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage $build_dir/6_place.odb both

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Root gates beside the root
# ----------------------------------------------------------------------------

# The region gates and both input capture gates stand in one row just
# inside the core under the clock pin, so that each hangs off the root net
# at the same depth and its own subtree starts from the same point.

set clock_pin  [lindex [[$block findBTerm core_clk] getBPins] 0]
set clock_x    [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]
set core       [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_y     [expr {[$core yMax] - 2 * $row_height}]

set gates [root_gates]
set gate_pitch [expr {[[[lindex $gates 0] getMaster] getWidth] + 2 * [[[lindex $gates 0] getMaster] getWidth] / 3}]
set gate_x     [expr {$clock_x - [llength $gates] * $gate_pitch / 2}]
foreach gate $gates {
    $gate setLocation [expr {int($gate_x)}] $gate_y
    $gate setPlacementStatus PLACED
    set gate_x [expr {$gate_x + $gate_pitch}]
}
detailed_placement
puts "Root and capture gates beside the root: [llength $gates]"

# Synthesis maps every clock gate to an ICGx1 in the regular threshold,
# which takes about 70 ps at SS to drive the tree buffer below it. The
# queue's read registers sit behind two such gates, the deepest branch of
# the tree, and every other branch was balanced to it by delay chains on
# the ungated clock. The region, capture and leaf gates become x2 in the
# low threshold; the macro gates are sized below.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set resized_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
    $inst swapMaster $gate_master
    incr resized_gates
}
detailed_placement
puts "Clock gates resized to ICGx2_ASAP7_75t_L: $resized_gates"

# ----------------------------------------------------------------------------
# Macro gates beside their macros
# ----------------------------------------------------------------------------

# Each macro clock has its own gate. The gate moves into the pin channel
# beside the macro's clock pin, so that it drives a short wire, and is
# sized up to a low-threshold x4, since an x1 takes about 200 ps to drive
# the 25 fF clock pin at SS.
set macro_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set gate [[[$iterm getNet] getFirstOutput] getInst]
        $gate swapMaster $macro_gate
        lassign [$iterm getAvgXY] found pin_x pin_y
        set step [expr {int(($macro_halo + 1.0) * $dbu)}]
        set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
        set gate_x [expr {$side > 0 ? $pin_x + $step : $pin_x - $step - [[$gate getMaster] getWidth]}]
        $gate setLocation $gate_x [expr {$pin_y - $pin_y % $row_height}]
        $gate setPlacementStatus PLACED
        lappend macro_clocks $iterm [$iterm getNet] $gate
    }
}
detailed_placement

# The tree builder would put the macros on a tree of their own, balanced
# apart from the registers. Their clock pins are taken off before the tree
# and put back on their own gate's net after it.
foreach {iterm net gate} $macro_clocks {
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The platform's clock wire estimate is 51 ohm/um, M5 has 19.
set_wire_rc -clock -layer M5

set clock_buffer BUFx12f_ASAP7_75t_L

# Leaves are bounded in sinks and span. Clustered by the buffer's load
# alone, r11's leaves held up to 31 sinks over 100 um of M2 and M3, whose
# register pins reached 361 ps of slew at TT against 60 ps, and r12's ECO
# split 22 of them into groups of at most 12 within 20 um. Levels are
# balanced across the gates, so that gated branches get their depth below
# the gate rather than as delay chains on the ungated clock above it.
# Leaves drive at most 12 register clock pins within 20 um, about 12 fF
# with the wire, which a BUFx4f drives at about 25 ps of slew at TT on
# placement estimates. The builder's dummy loads only even out the
# leaves' loads, and toggle with them.
set leaf_buffer BUFx4f_ASAP7_75t_L

clock_tree_synthesis \
    -root_buf                     $clock_buffer \
    -buf_list                     $clock_buffer \
    -sink_clustering_buffer       $leaf_buffer \
    -sink_clustering_enable \
    -sink_clustering_size         12 \
    -sink_clustering_max_diameter 20 \
    -dont_use_dummy_load \
    -repair_clock_nets \
    -apply_ndr                    none

foreach {iterm net gate} $macro_clocks {
    $iterm connect $net
}

# ----------------------------------------------------------------------------
# Leaf buffers beside their sinks
# ----------------------------------------------------------------------------

# The builder places a leaf's buffer at a point of its branch pattern, and
# where that point falls on a macro, the buffer goes to the macro's nearest
# edge, away from the sinks that the leaf was clustered for. In r14, 35 of
# 571 clock nets had their driver 20 to 93 um from their sinks' centre,
# most of them leaves of the complex decoder's and the sequencer's gated
# clocks, whose sinks lie west of store ways 1 and 2 and whose buffers
# stood at the ways' east edge; the routed leaves reached 366 ps of slew
# at TT on the register clock pins against 60 ps, and the ECO split 16 of
# them. A leaf whose buffer lies more than leaf_reach um from the centre
# of its sinks' box is moved to that centre with its dummy loads, so that
# the long wire is the parent's, with one buffer input as its load. The
# builder names every net of the tree clknet_*.
set leaf_reach 10.0

proc leaf_of {net} {
    set sinks {}
    set dummies {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
                return {}
            }
            lappend dummies $inst
        } else {
            lappend sinks $iterm
        }
    }
    return [list $sinks $dummies]
}

set leaves_moved 0
set moved_report {}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
    lassign [leaf_of $net] sinks dummies
    if {[llength $sinks] == 0} continue
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set buffer [$driver getInst]
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {(abs($driver_x - $centre_x) + abs($driver_y - $centre_y)) / double($dbu)}]
    if {$distance <= $leaf_reach} continue
    foreach inst [concat [list $buffer] $dummies] {
        set master [$inst getMaster]
        $inst setLocation [expr {$centre_x - [$master getWidth] / 2}] \
            [expr {$centre_y - $centre_y % $row_height}]
        $inst setPlacementStatus PLACED
    }
    lappend moved_report [format "%-48s %3d sinks, %5.1f um from their centre" [$net getName] [llength $sinks] $distance]
    incr leaves_moved
}
detailed_placement
puts [join $moved_report \n]
puts "Leaf buffers moved to their sinks: $leaves_moved"

# The tree builder saw each macro gate as a sink with nothing below it, and
# clocked it either near the root or behind a long chain of delay buffers.
# Each macro gate is hung instead on the nearest net of its own clock
# domain, a register leaf or a buffer's output above it, that is clocked
# near the mean register arrival, so that its enable has the registers'
# full cycle and the macro is clocked one gate after them. What fed the
# gate before is swept. The register leaves of the ungated domain, which
# feeds the store gates, sit behind the builder's balancing chain, 83 to
# 123 ps after the mean (r05): a store macro clocked there needed over
# 200 ps of hold delay on each input, so the nets inside the chain count
# as well.
proc domain_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend nets {*}[domain_nets $output]
            }
        }
    }
    return $nets
}

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [mean_clock_arrival core_clk slow]

# Store macros read each other's addresses in one cycle (the next-address
# loop), so their clocks must agree: hung on leaves anywhere in the wide
# window, r13's eight store clocks spread over 69 ps at the tree stage
# and the loop read -145.9 ps at global route. Their gates take leaves
# within 10 ps of the register mean. Arrivals are read again after every
# move, since each gate loads its new leaf and unloads its old one (r13
# read them once, and three store gates ended 53 ps early).
set leaf_window  {-40.0 20.0}
set store_window {-10.0 10.0}

proc domain_leaves {domain} {
    set timed {}
    foreach leaf [domain_nets $domain] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} continue
        set offset [expr {[arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]] - $::register_mean}]
        lappend timed [list $leaf $offset {*}[[$driver getInst] getLocation]]
    }
    return $timed
}

# Each gate also loads the net it joins, by up to 25 ps where several
# gates share a leaf (r13 with the narrow window: four store gates on one
# leaf ended 25 to 28 ps after the mean). A move is therefore measured
# after it is made, and the next candidate is tried while the gate's
# clock lies outside its window, up to four; the gate stays on the
# candidate that came nearest.
proc window_miss {offset window} {
    return [expr {max([lindex $window 0] - $offset, $offset - [lindex $window 1], 0.0)}]
}

set rehung 0
set unhung {}
foreach {iterm net gate} $macro_clocks {
    set clock_pin [$gate findITerm CLK]
    set old [$clock_pin getNet]
    set domain [clock_domain $old]
    set window [expr {[[[$iterm getInst] getMaster] getName] eq $store_master ? $store_window : $leaf_window}]
    lassign [$gate getLocation] gate_x gate_y
    set ranked {}
    foreach entry [domain_leaves $domain] {
        lassign $entry leaf offset x y
        set cost [expr {abs($x - $gate_x) + abs($y - $gate_y) + 1e12 * [window_miss $offset $window]}]
        lappend ranked [list $cost $leaf]
    }
    if {[llength $ranked] == 0} {
        lappend unhung $gate
        continue
    }
    set best ""
    set best_miss 1e18
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 3] {
        set leaf [lindex $entry 1]
        if {[$clock_pin getNet] ne $leaf} {
            $clock_pin disconnect
            $clock_pin connect $leaf
            estimate_parasitics -placement
        }
        set miss [window_miss [expr {[arrival [$gate getName]/CLK] - $register_mean}] $window]
        if {$miss < $best_miss} {
            set best $leaf
            set best_miss $miss
        }
        if {$miss == 0.0} break
    }
    if {[$clock_pin getNet] ne $best} {
        $clock_pin disconnect
        $clock_pin connect $best
        estimate_parasitics -placement
    }
    if {$best ne $old} {
        sweep_clock_net $old
        incr rehung
        estimate_parasitics -placement
    }
    puts [format "%-48s on %-36s clock %+6.1f ps from the mean" [$gate getName] [$best getName] \
        [expr {[arrival [$gate getName]/CLK] - $register_mean}]]
}
puts "Macro gates hung on register leaves: $rehung of [expr {[llength $macro_clocks] / 3}]"

# A domain with no register of its own, such as the queue write gates
# under the merge gate, keeps the builder's chain, shortened until the
# gate is clocked no later than the mean register.
proc cone_registers {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_clock_buffer $inst] || [string match ICG* [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr count [cone_registers [$output getNet]]
                }
            }
        } elseif {![$master isBlock]} {
            incr count
        }
    }
    return $count
}

proc chain_above {gate} {
    set chain {}
    set net [[$gate findITerm CLK] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} break
        set inst [$driver getInst]
        if {[cone_registers $net] > 0} break
        if {[string match *delaybuf_* [$inst getName]]} {
            lappend chain $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

estimate_parasitics -placement
set shortened 0
for {set round 0} {$round < 3 && [llength $unhung] > 0} {incr round} {
    set doomed {}
    foreach gate $unhung {
        set late [expr {[arrival [$gate getName]/CLK] - $register_mean}]
        set chain [chain_above $gate]
        if {$late <= 0 || [llength $chain] == 0} continue
        set nearest [[lindex $chain 0] getName]
        set step [expr {max([arrival $nearest/Y] - [arrival $nearest/A], 1.0)}]
        foreach buffer [lrange $chain 0 [expr {min([llength $chain], int($late / $step)) - 1}]] {
            dict set doomed $buffer 1
        }
    }
    if {[dict size $doomed] == 0} break
    foreach buffer [dict keys $doomed] {
        remove_clock_buffer $buffer
        incr shortened
    }
    estimate_parasitics -placement
}
puts [format "Delay buffers taken off chains: %d, register mean %.1f ps" $shortened $register_mean]

# Chains still above a gate move below it where the enable allows, with
# 25 ps more margin than in the routed ECO for the change from placement
# estimates to extracted wires (r11: setup 24 ps worse extracted than at
# global route).
estimate_parasitics -placement
puts "Delay chains moved below their gates: [move_gate_chains 75.0]"

# ----------------------------------------------------------------------------
# Delay chains in small buffers
# ----------------------------------------------------------------------------

# Inside a balancing chain each buffer drives one buffer input, and the
# tree buffer spends its drive on nothing. Where a chain buffer and its
# load stand within chain_reach um, it is swapped to a small buffer, and
# swapped buffers are then taken off the chain, in up to three rounds,
# until its end keeps its arrival. Buffers with a longer wire keep the
# tree buffer, since a small one would stretch the wire's slew. At a reach
# of 3 um, r21 kept seven BUFx12f in the chain above the patch table's
# gates, whose links are 3.0 to 5.8 um long, and they drew 0.048 mW of the
# sequencer's 0.071 mW in the simple-only run.
set chain_buffer BUFx2_ASAP7_75t_L
set chain_master [[ord::get_db] findMaster $chain_buffer]
set chain_reach  6.0
proc chain_load {inst} {
    set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} { return "" }
    set load [[lindex $loads 0] getInst]
    return [expr {[string match *delaybuf_* [$load getName]] ? $load : ""}]
}
proc chain_above {end} {
    set chain {}
    set driver [[[$end findITerm A] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match *delaybuf_* [[$driver getInst] getName]] \
           && [chain_load [$driver getInst]] ne ""} {
        set chain [linsert $chain 0 [$driver getInst]]
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    return $chain
}
estimate_parasitics -placement
set ends {}
foreach inst [$block getInsts] {
    if {![string match *delaybuf_* [$inst getName]] || [chain_load $inst] ne ""} continue
    if {[llength [chain_above $inst]] == 0} continue
    dict set ends [$inst getName] [arrival [$inst getName]/A]
}
set swapped 0
foreach name [dict keys $ends] {
    foreach buffer [chain_above [$block findInst $name]] {
        lassign [$buffer getLocation] x y
        lassign [[chain_load $buffer] getLocation] load_x load_y
        if {abs($x - $load_x) + abs($y - $load_y) > $chain_reach * $dbu} continue
        $buffer swapMaster $chain_master
        incr swapped
    }
}
set removed 0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set doomed {}
    dict for {name before} $ends {
        set small [lmap buffer [chain_above [$block findInst $name]] {
            expr {[[$buffer getMaster] getName] eq $::chain_buffer ? $buffer : [continue]}
        }]
        if {[llength $small] == 0} continue
        set step 1.0
        foreach buffer $small {
            set step [expr {max($step, [arrival [$buffer getName]/Y] - [arrival [$buffer getName]/A])}]
        }
        set cut  [expr {min([llength $small], int(floor(([arrival $name/A] - $before) / $step + 0.5)))}]
        lappend doomed {*}[lrange $small 0 [expr {$cut - 1}]]
    }
    if {[llength $doomed] == 0} break
    foreach buffer $doomed {
        remove_clock_buffer $buffer
        incr removed
    }
}
detailed_placement
estimate_parasitics -placement
set drift [lmap {name before} $ends {expr {[arrival $name/A] - $before}}]
puts [format "Chain buffers in %s: %d swapped above %d chain ends, %d taken off, end arrival change %+.1f to %+.1f ps" \
    $::chain_buffer $swapped [dict size $ends] $removed \
    [tcl::mathfunc::min {*}$drift] [tcl::mathfunc::max {*}$drift]]

# ----------------------------------------------------------------------------
# Trunk rules
# ----------------------------------------------------------------------------

# Clock nets that reach no register or macro are trunks, and route at
# twice the spacing. The tree is walked from each clock port through
# buffers, inverters and gates. The width stays the layer's own: where a
# double-width wire met a via or a pin of plain width, the joined shape
# was no rectangle, which M2 to M7 forbid (r11, 1,334 Rect Only markers on
# clock nets that no router pass cleared).
proc clock_trunks {} {
    set trunks {}
    set pending {}
    foreach port {core_clk fab_clk} {
        lappend pending [[[ord::get_db_block] findBTerm $port] getNet]
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                set leaf 1
            }
        }
        if {!$leaf} {
            lappend trunks $net
        }
    }
    return $trunks
}

create_ndr -name clock_trunk -spacing *2
set trunks [clock_trunks]
foreach net $trunks {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Clock trunks on the double rule: [llength $trunks]"

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
estimate_for_constraints
read_constraints
estimate_parasitics -placement

source [file join $root flow port_clock.tcl]
report_corners "after the tree"

write_db $build_dir/7_1_tree.odb
