# ============================================================================
# shift.sdc -- scan shift mode, both clocks at 100 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk  -period 10000 [get_ports fab_clk]

set_clock_uncertainty -setup 300 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold  8   [get_clocks {core_clk fab_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source constraints/common.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift opens every clock gate and selects the scan input of every register.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside  [at_mean_arrival fab_clk]

# Core clock ports, with scan chains 0 to 14
set core_inputs [get_ports {dg_valid dg_inst_valid[*] dg_bytes[*] dg_length[*] dg_prefix[*]
                            rn_credit_return[*] bf_flush
                            scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]
                            scan_in[5]  scan_in[6]  scan_in[7]  scan_in[8]  scan_in[9]
                            scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {dg_ready rn_uop_valid[*] rn_uop[*]
                             scan_out[0]  scan_out[1]  scan_out[2]  scan_out[3]  scan_out[4]
                             scan_out[5]  scan_out[6]  scan_out[7]  scan_out[8]  scan_out[9]
                             scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside -max 3000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# Fabric clock ports, with scan chain 15
set fab_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]
                            scan_in[15]}]
set fab_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[15]}]
set_input_delay  {*}$fab_outside -max 3000 $fab_inputs
set_input_delay  {*}$fab_outside -min 0    $fab_inputs
set_output_delay {*}$fab_outside -max 3000 $fab_outputs
set_output_delay {*}$fab_outside -min 0    $fab_outputs

# scan_en reaches registers of both clocks
set_input_delay  {*}$core_outside -max 3000 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0    [get_ports scan_en]
set_input_delay  {*}$fab_outside  -max 3000 -add_delay [get_ports scan_en]
set_input_delay  {*}$fab_outside  -min 0    -add_delay [get_ports scan_en]
