set_units -time ps -capacitance fF

# clocks
# The core period is the 1.125 GHz grade's 889 ps unless CORE_PERIOD gives the grade's own, and the
# port budgets below are the same shares of it at every grade.
set core_period 889
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# The flow leaves scan_en and test_mode free, so that shift paths also get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # functional mode: scan shift and test bypasses off
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source flow/sdc/csid_common.sdc

# report input, next to the uplink control decoder
set report_in [get_ports {rpt_valid rpt_data[*] rpt_last}]
set_input_delay {*}$core_clock -max [expr {round(0.40 * $core_period)}] $report_in
set_input_delay {*}$core_clock -min 0 $report_in
set_output_delay {*}$core_clock -max [expr {round(0.40 * $core_period)}] [get_ports rpt_ready]
set_output_delay {*}$core_clock -min 0 [get_ports rpt_ready]

# weight load, from the model store across the die
set weight_in [get_ports {wld_valid wld_data[*] wld_last}]
set_input_delay {*}$core_clock -max [expr {round(0.55 * $core_period)}] $weight_in
set_input_delay {*}$core_clock -min 0 $weight_in
set_output_delay {*}$core_clock -max [expr {round(0.55 * $core_period)}] [get_ports wld_ready]
set_output_delay {*}$core_clock -min 0 [get_ports wld_ready]

# eigenvector output, to the precoder in the notch
set eigen_out [get_ports {eig_valid eig_data[*] eig_last}]
set_output_delay {*}$core_clock -max [expr {round(0.35 * $core_period)}] $eigen_out
set_output_delay {*}$core_clock -min 0 $eigen_out
set_input_delay {*}$core_clock -max [expr {round(0.35 * $core_period)}] [get_ports eig_ready]
set_input_delay {*}$core_clock -min 0 [get_ports eig_ready]

# configuration ring
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 1800 $ring_in
set_input_delay {*}$ring_clock -min 0 $ring_in
set_output_delay {*}$ring_clock -max 1800 $ring_out
set_output_delay {*}$ring_clock -min 0 $ring_out

# test ports, 30% of the period of their clock
set_input_delay {*}$core_clock -max [expr {0.3 * $core_period}] $core_static_in
set_input_delay {*}$core_clock -min 0 $core_static_in
set_output_delay {*}$core_clock -max [expr {0.3 * $core_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max [expr {0.3 * 4000}] $ring_static_in
set_input_delay {*}$ring_clock -min 0 $ring_static_in
set_output_delay {*}$ring_clock -max [expr {0.3 * 4000}] $ring_scan_out
set_output_delay {*}$ring_clock -min 0 $ring_scan_out

# scan_en and test_mode are static in every mode, so the flow, which leaves them free, bounds them by the
# shift budget of 70% of 10 ns instead of a core cycle.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_max_delay -ignore_clock_latency 7000 -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}
