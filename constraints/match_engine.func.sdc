# match_engine, functional mode (times in ps, capacitance in fF)

# Core clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name fabric_clk -period 1250 [get_ports fabric_clk]
set_clock_uncertainty -setup 38 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Scan enable is tied low outside shift, so the shift paths through the scan muxes are left to the scan_shift mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The top's timing views are written with timing_views set, because a driver would be counted into every arc of the view.
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The context store macros have a typical view only, so their delays and checks carry 10% each way.
set typical_only [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -early 1.10 -cell_check $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Ingress, west edge
set_input_delay {*}$core_outside -max 360 [get_ports {in_valid in_data in_tag in_bytes in_last in_config}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_data in_tag in_bytes in_last in_config}]
set_output_delay {*}$core_outside -max 360 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Egress, east edge
set_output_delay {*}$core_outside -max 410 [get_ports {out_valid out_data}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_data}]
set_input_delay {*}$core_outside -max 410 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]

# Spill, north edge
set_output_delay {*}$fabric_outside -max 625 [get_ports {spill_valid spill_data spill_header}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {spill_valid spill_data spill_header}]
set_input_delay {*}$fabric_outside -max 625 [get_ports spill_ready]
set_input_delay {*}$fabric_outside -min 0 [get_ports spill_ready]

# Fill, north edge
set_input_delay {*}$fabric_outside -max 625 [get_ports {fill_valid fill_data fill_last}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {fill_valid fill_data fill_last}]
set_output_delay {*}$fabric_outside -max 625 [get_ports fill_ready]
set_output_delay {*}$fabric_outside -min 0 [get_ports fill_ready]

# Scan chains 0 to 99 shift on the core clock and 100 to 103 on the fabric clock.
# They carry nothing in this mode and get the budget of their clock's data ports.
set core_chains {}
for {set chain 0} {$chain < 100} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set fabric_chains {}
for {set chain 100} {$chain < 104} {incr chain} {
    lappend fabric_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 360 [get_ports $core_chains -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports $core_chains -filter "direction == input"]
set_output_delay {*}$core_outside -max 360 [get_ports $core_chains -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports $core_chains -filter "direction == output"]
set_input_delay {*}$fabric_outside -max 625 [get_ports $fabric_chains -filter "direction == input"]
set_input_delay {*}$fabric_outside -min 0 [get_ports $fabric_chains -filter "direction == input"]
set_output_delay {*}$fabric_outside -max 625 [get_ports $fabric_chains -filter "direction == output"]
set_output_delay {*}$fabric_outside -min 0 [get_ports $fabric_chains -filter "direction == output"]

# Resets
# Each raw reset asserts asynchronously and releases through the synchronizer of its own domain, so it has no
# input delay. It must still reach its synchronizer within one period of that clock, and removal is the synchronizer's job.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# Core to fabric crossings
# The spill and fill FIFOs' Gray pointers and words, and the request of the link handshake, reach the fabric side
# only through synchronizers or pointer-qualified reads. The bound keeps every pointer bit within one core period of
# the others, and hold between the unrelated clocks has no meaning.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Fabric to core crossings
# The same holds for the pointers, words and handshake acknowledge that the fabric side sends back to the core.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
