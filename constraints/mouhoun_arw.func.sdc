source /opt/signoff/sdc.tcl

# clocks
# Both waveforms start at zero, so every axi_clk edge meets a clk edge and the paths between them are timed.
create_clock -name clk -period 1119.8 [get_ports clk]
create_clock -name axi_clk -period 2239.6 [get_ports axi_clk]
set_clock_uncertainty -setup 34 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the association banks have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# descriptors, west edge
set_input_delay {*}$outside -max 504 [get_ports {desc*_valid desc*_data*}]
set_input_delay {*}$outside -min 0 [get_ports {desc*_valid desc*_data*}]
set_output_delay {*}$outside -max 504 [get_ports desc*_ready]
set_output_delay {*}$outside -min 0 [get_ports desc*_ready]

# verdicts, west edge
set_output_delay {*}$outside -max 448 [get_ports verdict*]
set_output_delay {*}$outside -min 0 [get_ports verdict*]

# icv results, east edge
set_input_delay {*}$outside -max 616 [get_ports icv*]
set_input_delay {*}$outside -min 0 [get_ports icv*]

# axi4-lite slave, north edge
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 1120 [concat $axi_inputs [get_ports axi_rst_n]]
set_input_delay {*}$axi_outside -min 0 [concat $axi_inputs [get_ports axi_rst_n]]
set_output_delay {*}$axi_outside -max 1120 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# core reset and scan, north edge
set_input_delay {*}$outside -max 560 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 560 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
