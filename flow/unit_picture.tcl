# ============================================================================
# unit_picture.tcl -- units, macros and pins of the placed block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] picture.tcl]

foreach name {ODB PNG} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}

read_libraries
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
picture_new $block

# Unit colours, by the first part of the instance name
set units {
    u_input     {230 120 60}   u_steer     {230 200 60}   g_simple    {120 200 80}
    u_complex   {60 190 170}   u_sequencer {70 140 230}   u_merge     {160 100 230}
    u_queue     {230 90 160}   u_store     {150 150 150}  u_control   {200 200 200}
}
set counts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
        || [regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} continue
    set box  [$inst getBBox]
    set unit [lindex [split [$inst getName] {/[\\}] 0]
    if {[[$inst getMaster] isBlock]} {
        set colour [expr {$unit eq "u_store" ? {110 120 150} : {150 90 120}}]
    } elseif {[dict exists $units $unit]} {
        set colour [dict get $units $unit]
        dict incr counts $unit
    } else {
        set colour {70 70 80}
        dict incr counts other
    }
    picture_paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] $colour
}
puts "Cells by unit: $counts"

# Signal pins, grown to two microns on the die edge
set grow [expr {$dbu}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set colour {255 255 0}
        picture_paint [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] $colour
    }
}

picture_write $::env(PNG)
