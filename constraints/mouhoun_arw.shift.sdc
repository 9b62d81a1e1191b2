source /opt/signoff/sdc.tcl

# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 34 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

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
set clock_ports [get_ports {clk axi_clk}]

# axi ports and the axi_clk scan chain on the axi clock
set axi_inputs [concat [get_ports -filter "direction == input" s_axi_*] [get_ports {axi_rst_n scan_in[8]}]]
set axi_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports {scan_out[8]}]]
set_input_delay {*}$axi_outside -max 4000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 4000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# every other port on the core clock
set core_inputs [delete_from_list [all_inputs] [concat $clock_ports $axi_inputs]]
set core_outputs [delete_from_list [all_outputs] $axi_outputs]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
