# ============================================================================
# common.tcl -- derates, port drive and crossing bounds of every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have only a typical view, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
set crossing_bound [expr {min([get_property [get_clocks core_clk] period], \
                              [get_property [get_clocks fab_clk] period])}]

# core_clk and fab_clk are asynchronous. Every path between them ends on a
# synchroniser or on data held by the toggle handshake, so it is bounded to
# one period of the faster clock and has no hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# Same bound for the fabric-to-core direction.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Both resets assert asynchronously and reach only the reset synchronisers,
# whose set pins force the internal resets (and through them dg_ready and
# rn_uop_valid) at once, so they are bounded instead of clocked and have no
# hold or removal check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
