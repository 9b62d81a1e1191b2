# The clock port's driver stays out of the mode files, since the flow writes the partition's timing views from them and every arc of a view would carry its delay.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
