# match_engine, scan shift mode (times in ps, capacitance in fF)

# Shift clocks on both clock pins
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 300 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Scan enable is held high for the whole shift, so only the chains are timed here.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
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

# Every port has 3 ns outside, against the clock of its own domain
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Core ports, scan chains 0 to 99 among them
set core_ports {in_* out_* scan_en}
for {set chain 0} {$chain < 100} {incr chain} {
    lappend core_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 3000 [get_ports $core_ports -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports $core_ports -filter "direction == input"]
set_output_delay {*}$core_outside -max 3000 [get_ports $core_ports -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports $core_ports -filter "direction == output"]

# Fabric ports, scan chains 100 to 103 among them
set fabric_ports {spill_* fill_*}
for {set chain 100} {$chain < 104} {incr chain} {
    lappend fabric_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_input_delay {*}$fabric_outside -max 3000 [get_ports $fabric_ports -filter "direction == input"]
set_input_delay {*}$fabric_outside -min 0 [get_ports $fabric_ports -filter "direction == input"]
set_output_delay {*}$fabric_outside -max 3000 [get_ports $fabric_ports -filter "direction == output"]
set_output_delay {*}$fabric_outside -min 0 [get_ports $fabric_ports -filter "direction == output"]

# Resets
# Each raw reset asserts asynchronously and releases through the synchronizer of its own domain, so it has no
# input delay. It must still reach its synchronizer within one period of the functional clock, and removal is the
# synchronizer's job.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# Core to fabric crossings
# The two shift clocks come from one tester but every chain stays in its own domain. The crossings therefore keep
# the functional bound, which holds pointer bits within one core period of each other, and drop hold between the clocks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Fabric to core crossings
# The pointers, words and handshake acknowledge that the fabric side sends back keep the same bound and lose hold alike.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
