set_units -time ps -capacitance fF

# clocks, both at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# scan shift: chains enabled, reset synchronizers bypassed, SRAM enables held low
set_case_analysis 1 [get_ports {scan_en test_mode}]

source flow/sdc/csid_common.sdc

# every port at 30% of the shift period
set core_in [get_ports {rpt_valid rpt_data[*] rpt_last wld_valid wld_data[*] wld_last eig_ready}]
set core_out [get_ports {rpt_ready wld_ready eig_valid eig_data[*] eig_last}]
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$core_clock -max 3000 [concat $core_in $core_static_in]
set_input_delay {*}$core_clock -min 0 [concat $core_in $core_static_in]
set_output_delay {*}$core_clock -max 3000 [concat $core_out $core_scan_out]
set_output_delay {*}$core_clock -min 0 [concat $core_out $core_scan_out]
set_input_delay {*}$ring_clock -max 3000 [concat $ring_in $ring_static_in]
set_input_delay {*}$ring_clock -min 0 [concat $ring_in $ring_static_in]
set_output_delay {*}$ring_clock -max 3000 [concat $ring_out $ring_scan_out]
set_output_delay {*}$ring_clock -min 0 [concat $ring_out $ring_scan_out]
