# ============================================================================
# crowd.tcl -- bad inputs for the floorplan check's density rules
# ============================================================================

# Writes a copy of a placed database that the density rules of
# flow/checks/floorplan_check.tcl must fail (design review, finding R8).
# CROWD selects the copy:
#   bin    1,500 cells stacked in a 4 x 5 um box of store channel 1, at
#          (64, 34) um, so that one bin lies far over 0.60
#   band   the movable cells west of x = 46 um and east of x = 145 um moved
#          50 um into the store band, which then lies over 0.55
# Run from the project root, after make gplace:
#   CROWD=bin ODB=build/pnr/5_gplace.odb OUT=build/floorplan/bin.odb \
#       openroad -no_init -exit tests/floorplan/crowd.tcl
#   ODB=build/floorplan/bin.odb openroad -no_init -exit flow/checks/floorplan_check.tcl

set crowd $::env(CROWD)
set odb   [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/pnr/5_gplace.odb"}]
set out   $::env(OUT)
if {$crowd ni {bin band}} {
    error "CROWD is bin or band, not '$crowd'"
}
file mkdir [file dirname $out]

read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {LOCKED FIRM}} continue
    if {$crowd eq "bin"} {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        $inst setLocation [expr {int((64.0 + $moved % 4) * $dbu)}] [expr {int((34.0 + ($moved / 4) % 5) * $dbu)}]
        incr moved
        if {$moved == 1500} break
    } else {
        lassign [$inst getLocation] x y
        if {$x < 46 * $dbu} {
            $inst setLocation [expr {$x + 50 * $dbu}] $y
            incr moved
        } elseif {$x > 145 * $dbu} {
            $inst setLocation [expr {$x - 50 * $dbu}] $y
            incr moved
        }
    }
}
puts "$crowd: $moved cells moved"
write_db $out
