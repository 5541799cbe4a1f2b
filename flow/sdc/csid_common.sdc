source /opt/signoff/sdc.tcl

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# fakeram has a typical view only, so its delays get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# test ports, by the clock that takes them
set core_static_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_static_in [get_ports {scan_in[8]}]
set ring_scan_out [get_ports {scan_out[8]}]

# ring and core crossings
# Every path into a synchronizer's first stage, and every FIFO word read in the other clock, is bounded by one core
# period so that a Gray pointer and its word arrive in order, and is kept out of hold checks.
set crossing_bound 889
if {[info exists ::env(CORE_PERIOD)]} {
  set crossing_bound $::env(CORE_PERIOD)
}
set first_stages [get_pins {*_sync.stage1*/D}]
set_max_delay -ignore_clock_latency $crossing_bound -to $first_stages
set_false_path -hold -to $first_stages
set request_words [get_cells {u_ring.u_request_fifo.entries*}]
set_max_delay -ignore_clock_latency $crossing_bound -from $request_words -to [get_clocks clk]
set_false_path -hold -from $request_words -to [get_clocks clk]
set response_words [get_cells {u_ring.u_response_fifo.entries*}]
set_max_delay -ignore_clock_latency $crossing_bound -from $response_words -to [get_clocks ring_clk]
set_false_path -hold -from $response_words -to [get_clocks ring_clk]
# rst_n and ring_rst_n are asynchronous, and reach every register directly while test_mode bypasses the synchronizers
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# The resets get a start clock only, for their set_max_delay bounds. It is the bare clock, because a
# reference pin on the tree would add its latency to a bound that ignores clock latency.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
