# ============================================================================
# common.tcl -- paths, libraries and layer settings for the layout stages
# ============================================================================

set design       polecat_ms
set root         [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM
set build_dir    $root/build/pnr

set netlist  [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$root/build/synth/polecat_ms.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/func.sdc"}]

set_thread_count 4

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

# ----------------------------------------------------------------------------
# Routing layers and parasitics
# ----------------------------------------------------------------------------

set signal_layers M2-M7
set clock_layers  M4-M7
set supply_top    M9

proc read_libraries {} {
    suppress_message STA 1212
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty $lib
    }
}

proc read_stage {odb} {
    read_libraries
    read_db $odb
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
    set_dont_use [get_lib_cells $::dont_use_cells]
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Scan twin of a plain flip-flop (DFFHQNx2 gives SDFHx2), or empty
proc scan_twin {master_name} {
    if {[regsub {^DFF([HL])QN(x[0-9]+)_} $master_name {SDF\1\2_} twin]} {
        return $twin
    }
    return ""
}
