# Times in ps, capacitances in fF. The mode file sets the periods and scan_enable (0 in the
# functional mode, "timed" in the scan shift mode and the layout flow, which time it as an input).

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_lane -period $lane_period [get_ports clk_lane]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

foreach clock {clk_core clk_lane clk_ring} {
  set period [get_property [get_clocks $clock] period]
  set_clock_uncertainty -setup [expr {ceil($period * 0.3) / 10.0}] [get_clocks $clock]
  set_clock_uncertainty -hold 10 [get_clocks $clock]
}

# TEST MODE
if {$scan_enable ne "timed"} {
  # Functional operation holds scan_en low.
  set_case_analysis $scan_enable [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they get twice the cells' derate.
set memory_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Lane input
set lane_inputs [get_ports {lane_valid lane_sof lane_data[*]}]
set_input_delay {*}[at_mean_arrival clk_lane] -max 2900 $lane_inputs
set_input_delay {*}[at_mean_arrival clk_lane] -min 0 $lane_inputs

# Payload
set payload_outputs [get_ports {pay_valid pay_sof pay_eof pay_fail pay_data[*]}]
set_output_delay {*}[at_mean_arrival clk_core] -max 470 $payload_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $payload_outputs

# Records
set record_outputs [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}[at_mean_arrival clk_core] -max 590 $record_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $record_outputs
set_input_delay {*}[at_mean_arrival clk_core] -max 590 [get_ports rec_ready]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports rec_ready]

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}[at_mean_arrival clk_ring] -max 5500 $ring_inputs
set_input_delay {*}[at_mean_arrival clk_ring] -min 0 $ring_inputs
set_output_delay {*}[at_mean_arrival clk_ring] -max 5500 $ring_outputs
set_output_delay {*}[at_mean_arrival clk_ring] -min 0 $ring_outputs

# Scan chains, each on the clock of its domain, with a fifth of the period outside
set chain_clocks {
  clk_core {0 1 2 3 4 5 6 7 8 9 10 11 12}
  clk_lane {13 14}
  clk_ring {15}
}
foreach {clock chains} $chain_clocks {
  set budget [expr {0.2 * [get_property [get_clocks $clock] period]}]
  set scan_inputs [get_ports [lmap chain $chains {string cat "scan_in\[$chain\]"}]]
  set scan_outputs [get_ports [lmap chain $chains {string cat "scan_out\[$chain\]"}]]
  set_input_delay {*}[at_mean_arrival $clock] -max $budget $scan_inputs
  set_input_delay {*}[at_mean_arrival $clock] -min 0 $scan_inputs
  set_output_delay {*}[at_mean_arrival $clock] -max $budget $scan_outputs
  set_output_delay {*}[at_mean_arrival $clock] -min 0 $scan_outputs
}

# Scan enable, on the core clock with a fifth of its period outside. Its paths to the lane and ring
# flops are crossings and fall under the crossing bound below.
if {$scan_enable eq "timed"} {
  set_input_delay {*}[at_mean_arrival clk_core] -max [expr {0.2 * $core_period}] [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
}

# CROSSINGS
# The clocks are asynchronous. Each crossing goes through a synchronizer or is qualified by one
# (lane FIFO Gray pointers and words, ring request and acknowledge with held data, reset flags),
# so it is bounded by one core period of the mode regardless of latency, and its hold check is
# meaningless.
set crossing_bound $core_period

# Lane FIFO write pointer, words and lane reset flag into the core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_lane] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_lane] -to [get_clocks clk_core]

# Lane FIFO read pointer and core reset flag into the lane side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_lane]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_lane]

# Ring request with its held address and data into the core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Acknowledge with held read data, and the core reset flag, into the ring node
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# RESETS
# The reset inputs are asynchronous and reach only the first stage of their synchronizer. Each
# gets an input delay on its domain's clock, so that its path is timed, and a bound of one
# period of that domain's functional clock, which overrides the clock relation.
foreach {port clock bound} {rst_core_n clk_core 1176 rst_lane_n clk_lane 5767 rst_ring_n clk_ring 10000} {
  set_input_delay {*}[at_mean_arrival $clock] 0 [get_ports $port]
  # Asynchronous input, bounded regardless of latency
  set_max_delay $bound -ignore_clock_latency -from [get_ports $port]
  # Asynchronous input, no hold relation to the clock
  set_false_path -hold -from [get_ports $port]
}
