# ============================================================================
# func.sdc -- functional mode, core 850 MHz and fabric 500 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name fab_clk  -period 2000 [get_ports fab_clk]

set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fab_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source constraints/common.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Sign-off holds scan shift off in this mode. The implementation flow reads
# the same file with scan_en free, so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside  [at_mean_arrival fab_clk]

# Decode groups from the adjacent length decoder
set decode_inputs [get_ports {dg_valid dg_inst_valid[*] dg_bytes[*] dg_length[*] dg_prefix[*]}]
set_input_delay  {*}$core_outside -max 530 $decode_inputs
set_input_delay  {*}$core_outside -min 0   $decode_inputs
set_output_delay {*}$core_outside -max 530 [get_ports dg_ready]
set_output_delay {*}$core_outside -min 0   [get_ports dg_ready]

# Rename port
set rename_outputs [get_ports {rn_uop_valid[*] rn_uop[*]}]
set_input_delay  {*}$core_outside -max 590 [get_ports {rn_credit_return[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {rn_credit_return[*]}]
set_output_delay {*}$core_outside -max 590 $rename_outputs
set_output_delay {*}$core_outside -min 0   $rename_outputs

# Flush from the branch unit
set_input_delay  {*}$core_outside -max 650 [get_ports bf_flush]
set_input_delay  {*}$core_outside -min 0   [get_ports bf_flush]

# AHB-Lite control port
set control_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set control_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay  {*}$fab_outside -max 800 $control_inputs
set_input_delay  {*}$fab_outside -min 0   $control_inputs
set_output_delay {*}$fab_outside -max 800 $control_outputs
set_output_delay {*}$fab_outside -min 0   $control_outputs

# Scan ports. Chains 0 to 14 run on core_clk and chain 15 on fab_clk, and
# scan_en reaches registers of both clocks.
set core_scan_inputs  [get_ports {scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]
                                   scan_in[5]  scan_in[6]  scan_in[7]  scan_in[8]  scan_in[9]
                                   scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0]  scan_out[1]  scan_out[2]  scan_out[3]  scan_out[4]
                                   scan_out[5]  scan_out[6]  scan_out[7]  scan_out[8]  scan_out[9]
                                   scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max 530 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max 590 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs
set_input_delay  {*}$fab_outside  -max 530 [get_ports {scan_in[15]}]
set_input_delay  {*}$fab_outside  -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$fab_outside  -max 590 [get_ports {scan_out[15]}]
set_output_delay {*}$fab_outside  -min 0   [get_ports {scan_out[15]}]
set_input_delay  {*}$core_outside -max 530 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0   [get_ports scan_en]
set_input_delay  {*}$fab_outside  -max 530 -add_delay [get_ports scan_en]
set_input_delay  {*}$fab_outside  -min 0   -add_delay [get_ports scan_en]
