source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1119.8 [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the window banks have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads, the clock port's in arw_partition.clock_drive.sdc
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 4 [all_outputs]

# crossings from and to the top
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 616 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 616 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
