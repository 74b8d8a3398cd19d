# ============================================================================
# pdn.tcl -- power grid and its static drop before placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage $build_dir/3_scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M8 and M9 carry only supply, so they are filled to what the spacing rules
# allow (M8 is at most 2 um wide). Each rail repeats every 6 um on M8 and
# 10 um on M9, so a 16 um bump pad covers a strap of each rail wherever it
# lands.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch  5.4 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch  6.0 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 4.000 -spacing 1.000 -pitch 10.0 -offset 2.000

# V6 and V8 arrays at the generator's own pitch break the deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Denser M5 straps cross the store macros' M4 supply pins.
define_pdn_grid -name store -voltage_domains CORE -macro -cells $store_master -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid store -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.000
add_pdn_connect -grid store -layers {M4 M5}
add_pdn_connect -grid store -layers {M5 M6}

# A queue macro draws about 6 mW on 234 um2, so M5 to M7 are dense over it
# to carry the current up to the M8 mesh.
define_pdn_grid -name queue -voltage_domains CORE -macro -cells $queue_master -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid queue -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.000
add_pdn_stripe -grid queue -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.500
add_pdn_stripe -grid queue -layer M7 -width 0.544 -spacing 0.448 -pitch 2.70 -offset 0.500
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M6}
add_pdn_connect -grid queue -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid queue -layers {M7 M8}

pdngen
check_supplies -floorplanning

write_db $build_dir/4_pdn.odb
