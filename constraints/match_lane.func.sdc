# match_lane, functional mode (times in ps, capacitance in fF)

# Core clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable is tied low outside shift, so the shift paths through the scan muxes are left to the scan_shift mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The lane's timing views are written with timing_views set, because a driver would be counted into every arc of the view.
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The head bank and window macros have a typical view only, so their delays and checks carry 10% each way.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -early 1.10 -cell_check $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Feed from the column register, 6 to 12 um from the inner edge
set_input_delay {*}$core_outside -max 250 [get_ports {feed_valid feed_kind feed_data}]
set_input_delay {*}$core_outside -min 0 [get_ports {feed_valid feed_kind feed_data}]
set_output_delay {*}$core_outside -max 250 [get_ports feed_ready]
set_output_delay {*}$core_outside -min 0 [get_ports feed_ready]

# Tokens to the column register
set_output_delay {*}$core_outside -max 250 [get_ports {token_valid token_data}]
set_output_delay {*}$core_outside -min 0 [get_ports {token_valid token_data}]
set_input_delay {*}$core_outside -max 250 [get_ports token_ready]
set_input_delay {*}$core_outside -min 0 [get_ports token_ready]

# Checkpoint to the store column
set_output_delay {*}$core_outside -max 250 [get_ports {checkpoint_valid checkpoint_data}]
set_output_delay {*}$core_outside -min 0 [get_ports {checkpoint_valid checkpoint_data}]
set_input_delay {*}$core_outside -max 250 [get_ports checkpoint_ready]
set_input_delay {*}$core_outside -min 0 [get_ports checkpoint_ready]

# Restore from the register at the side of the column, which drives two lanes
set_input_delay {*}$core_outside -max 350 [get_ports {restore_valid restore_data}]
set_input_delay {*}$core_outside -min 0 [get_ports {restore_valid restore_data}]
set_output_delay {*}$core_outside -max 350 [get_ports restore_ready]
set_output_delay {*}$core_outside -min 0 [get_ports restore_ready]

# The synchronized reset comes from the column like the buses, and it also gates the ready and valid outputs
# directly, so its budget and an output's must leave room for that gate.
set_input_delay {*}$core_outside -max 250 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# Scan ports carry nothing in this mode and get the budget of a column bus.
set_input_delay {*}$core_outside -max 250 [get_ports scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in]
set_output_delay {*}$core_outside -max 250 [get_ports scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out]
